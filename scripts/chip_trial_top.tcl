set passed 0
set failed 0

proc give_up {message} {
  puts "FAIL $message"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

proc summary {problems} {
  set text [join [lrange $problems 0 4] {; }]
  if {[llength $problems] > 5} {
    append text " ([llength $problems] in all)"
  }
  return $text
}

proc judge {name ok message} {
  if {$ok} {
    puts "PASS $name: $message"
    incr ::passed
  } else {
    puts "FAIL $name: $message"
    incr ::failed
  }
}

proc read_text {file} {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "$file is missing"
  }
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}

foreach name {BLOCK_LEF BLOCK_LIBS BLOCK_NETLIST BLOCK_SDC KEEPOUT_CLOCK CROSSING_CLOCK FLOP PLL_SIZE OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set block srio_exerciser

# Each view gives a dict of ports: name -> {direction, bits}. A scalar has the bit list {-}.
proc add_bit {viewVar name direction bit} {
  upvar $viewVar view
  if {[dict exists $view $name direction] && [dict get $view $name direction] ne $direction} {
    dict set view $name direction mixed
  } else {
    dict set view $name direction $direction
  }
  set bits [expr {[dict exists $view $name bits] ? [dict get $view $name bits] : {}}]
  dict set view $name bits [lappend bits $bit]
}

proc split_bit {pin} {
  if {[regexp {^(\S+)\[(\d+)\]$} $pin -> name bit]} {
    return [list $name $bit]
  }
  return [list $pin -]
}

# ABSTRACT
set abstract {}
set supplies {}
set clock_use {}
set in_macro 0
set pin ""
foreach line [split [read_text $::env(BLOCK_LEF)] "\n"] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    set in_macro [expr {$macro eq $block}]
  } elseif {!$in_macro} {
    continue
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set direction ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    set direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    dict set clock_use $pin $use
    if {$use in {POWER GROUND}} {
      dict set supplies $pin $use
    } else {
      lassign [split_bit $pin] name bit
      add_bit abstract $name $direction $bit
    }
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
    set pin ""
  }
}
if {![dict size $abstract]} {
  give_up "$::env(BLOCK_LEF) has no signal pin of $block"
}

# TIMING MODELS
# A bus is given by its type's range, and its bits are listed again as pins of their own.
proc liberty_ports {file supplies} {
  set ports {}
  set ranges {}
  set current ""
  set plain {}
  set pg_types {}
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^\s*type \("(\S+)"\)} $line -> type]} {
    } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
    } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
      dict set ranges $type [list $from $to]
    } elseif {[regexp {^\s*bus\("(\S+)"\)} $line -> current]} {
      set kind bus
    } elseif {[regexp {^\s*bus_type : (\S+);} $line -> type]} {
      if {![dict exists $ranges $type]} {
        error "$file: bus $current has an unknown type $type"
      }
      dict set ports $current range [dict get $ranges $type]
    } elseif {[regexp {^\s*pg_pin\("(\S+)"\)} $line -> current]} {
      set kind supply
      set supply $current
    } elseif {[regexp {^\s*pg_type : (\S+);} $line -> pg_type] && [info exists supply]} {
      dict set pg_types $supply $pg_type
    } elseif {[regexp {^\s*pin\("(\S+)"\)} $line -> current]} {
      set kind pin
    } elseif {[regexp {^\s*direction : (\S+);} $line -> direction] && $current ne ""} {
      if {$kind eq "pin" && [dict exists $supplies $current]} {
        lappend plain $current
      } elseif {$kind ne "supply"} {
        lassign [split_bit $current] name bit
        if {$kind eq "pin"} {
          add_bit ports $name $direction $bit
        } else {
          dict set ports $current bus_direction $direction
        }
      }
      set current ""
    }
  }
  return [list $ports $plain $pg_types]
}

# NETLIST
proc netlist_ports {file block} {
  set ports {}
  set in_module 0
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> module]} {
      set in_module [expr {$module eq $block}]
    } elseif {$in_module && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        add_bit ports $name $direction -
      } else {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          add_bit ports $name $direction $bit
        }
        dict set ports $name range [list $msb $lsb]
      }
    }
  }
  return $ports
}

# PORT LISTS
# Every view must give the same ports with the same directions and bit ranges as the abstract.
proc describe {port} {
  set bits [lsort -integer [lsearch -all -inline -not [dict get $port bits] -]]
  if {[llength $bits] == 0} {
    return "[dict get $port direction] scalar"
  }
  return "[dict get $port direction] \[[lindex $bits end]:[lindex $bits 0]\] ([llength $bits] bits)"
}

proc compare_ports {label reference view} {
  set problems {}
  dict for {name port} $reference {
    if {![dict exists $view $name]} {
      lappend problems "$name ([describe $port]) is missing"
    } elseif {[describe $port] ne [describe [dict get $view $name]]} {
      lappend problems "$name is [describe [dict get $view $name]], the abstract has [describe $port]"
    } elseif {[dict exists $view $name range]} {
      lassign [dict get $view $name range] from to
      set bits [lsort -integer [dict get $port bits]]
      if {[lsort -integer [list $from $to]] ne [list [lindex $bits 0] [lindex $bits end]]} {
        lappend problems "$name has the range \[$from:$to\]"
      } elseif {[dict exists $view $name bus_direction] && [dict get $view $name bus_direction] ne [dict get $port direction]} {
        lappend problems "$name is a bus of direction [dict get $view $name bus_direction]"
      }
    }
  }
  foreach name [dict keys $view] {
    if {![dict exists $reference $name]} {
      lappend problems "$name ([describe [dict get $view $name]]) is not in the abstract"
    }
  }
  set count 0
  dict for {name port} $reference {
    incr count [llength [dict get $port bits]]
  }
  judge port_list_$label [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [summary $problems] : "[dict size $reference] ports, $count bits, as in the abstract"}]
}

set supply_problems {}
foreach file $::env(BLOCK_LIBS) {
  if {[catch {liberty_ports $file $supplies} result]} {
    give_up "$file is not read: $result"
  }
  lassign $result ports plain pg_types
  compare_ports [file rootname [file tail $file]] $abstract $ports
  dict for {name use} $supplies {
    set wanted [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]
    if {$name in $plain} {
      lappend supply_problems "$name is a plain pin in [file tail $file]"
    } elseif {![dict exists $pg_types $name]} {
      lappend supply_problems "$name is missing from [file tail $file]"
    } elseif {[dict get $pg_types $name] ne $wanted} {
      lappend supply_problems "$name is [dict get $pg_types $name] in [file tail $file]"
    }
  }
}
compare_ports netlist $abstract [netlist_ports $::env(BLOCK_NETLIST) $block]
judge supply_pins [expr {[dict size $supplies] == 2}] \
  "the abstract gives [join [lmap {name use} $supplies {string cat $name " " [string tolower $use]}] {, }]"

# PORT CLOCKS
# The functional constraints give each data port its clock through its port delay. Ports held by case analysis
# are tied to their value, and inputs with no clock must be bounded by a maximum delay, as the resets are.
set commands {}
set command ""
foreach line [split [read_text $::env(BLOCK_SDC)] "\n"] {
  if {[regexp {^\s*#} $line]} continue
  append command " " [string trimright $line "\\"]
  if {[string index $line end] ne "\\"} {
    lappend commands [string trim $command]
    set command ""
  }
}
set clocks {}
set port_clock {}
set constant {}
set bounded {}
foreach command $commands {
  if {[regexp {^create_clock .*-name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
    dict set clocks $port $clock
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $command -> side clock port]} {
    dict set port_clock $port $clock 1
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $command -> value port]} {
    dict set constant $port $value
  } elseif {[regexp {^set_max_delay } $command] && ![regexp {get_(pins|cells)} $command]} {
    foreach {-> port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $command] {
      dict set bounded $port 1
    }
  }
}


set roles {}
set problems {}
dict for {name port} $abstract {
  foreach bit [dict get $port bits] {
    set pin [expr {$bit eq "-" ? $name : "$name\[$bit\]"}]
    set direction [dict get $port direction]
    if {[dict exists $clocks $pin]} {
      dict set roles $pin [list clock [dict get $clocks $pin] $direction]
    } elseif {[dict exists $constant $pin]} {
      dict set roles $pin [list constant [dict get $constant $pin] $direction]
    } elseif {[dict exists $port_clock $pin] && [dict size [dict get $port_clock $pin]] == 1} {
      dict set roles $pin [list [expr {$direction eq "input" ? "launch" : "capture"}] [dict keys [dict get $port_clock $pin]] $direction]
    } elseif {[dict exists $port_clock $pin]} {
      lappend problems "$pin has the clocks [dict keys [dict get $port_clock $pin]]"
    } elseif {$direction eq "input" && [dict exists $bounded $pin]} {
      dict set roles $pin [list asynchronous - $direction]
    } else {
      lappend problems "$pin has no clock"
    }
  }
}
set counts {}
dict for {pin role} $roles {
  dict incr counts [lindex $role 0]
}
judge port_clocks [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [summary $problems] : [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]}]
if {$failed} {
  puts "$passed passed, $failed failed"
  exit 1
}

# TOP NETLIST
# Every data pin of the block gets a chip register on its clock, a launching one toggled by its own Q_N on an
# input and a capturing one on an output. Each register's reset is tied off by a cell of its own, since only its
# timing is tried, and a port held by case analysis is tied to its value.
# The clock named KEEPOUT_CLOCK reaches the block and its registers through a buffer that stands for the PLL's
# output in the keep-out square.
set keepout_clock $::env(KEEPOUT_CLOCK)
set top_ports {}
set clock_nets {}
dict for {pin role} $roles {
  lassign $role kind value
  if {$kind eq "clock"} {
    lappend top_ports $pin
    dict set clock_nets $value [expr {$pin eq $keepout_clock ? "${pin}_root" : $pin}]
  } elseif {$kind eq "asynchronous"} {
    lappend top_ports $pin
  }
}
if {![dict exists $clocks $keepout_clock]} {
  give_up "$keepout_clock is not a clock port"
}

proc register_name {kind pin} {
  return "${kind}_[string map {[ _ ] {}} $pin]"
}

set output [open [file join $::env(OUT_DIR) chip_trial.v] w]
puts $output "module chip_trial ([join $top_ports {, }]);"
foreach pin $top_ports {
  puts $output "  input $pin;"
}
dict for {name port} $abstract {
  set bits [lsort -integer [lsearch -all -inline -not [dict get $port bits] -]]
  if {[llength $bits]} {
    puts $output "  wire \[[lindex $bits end]:[lindex $bits 0]\] $name;"
  } elseif {$name ni $top_ports} {
    puts $output "  wire $name;"
  }
}
puts $output "  wire ${keepout_clock}_root;"
puts $output ""
puts $output "  sg13g2_buf_8 u_${keepout_clock}_root (.A($keepout_clock), .X(${keepout_clock}_root));"
puts $output ""
set map [open [file join $::env(OUT_DIR) port_map.txt] w]
set connections {}
dict for {pin role} $roles {
  lassign $role kind value direction
  lassign [split_bit $pin] name bit
  switch $kind {
    clock {
      dict set connections $name [dict get $clock_nets $value]
    }
    constant {
      set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set port [expr {$value ? "L_HI" : "L_LO"}]
      puts $output "  $cell tie_$name (.$port\($name\));"
      dict set connections $name $name
    }
    asynchronous {
      dict set connections $name $name
    }
    launch {
      set register [register_name launch $pin]
      puts $output "  wire ${register}_next, ${register}_reset_n;"
      puts $output "  sg13g2_tiehi tie_$register (.L_HI(${register}_reset_n));"
      puts $output "  $::env(FLOP) $register (.CLK([dict get $clock_nets $value]), .D(${register}_next), .RESET_B(${register}_reset_n), .Q($pin), .Q_N(${register}_next));"
      dict set connections $name $name
    }
    capture {
      set register [register_name capture $pin]
      puts $output "  wire ${register}_reset_n;"
      puts $output "  sg13g2_tiehi tie_$register (.L_HI(${register}_reset_n));"
      puts $output "  $::env(FLOP) $register (.CLK([dict get $clock_nets $value]), .D($pin), .RESET_B(${register}_reset_n), .Q(), .Q_N());"
      dict set connections $name $name
    }
  }
  puts $map "$pin $direction $kind $value"
}
close $map

# A chip register in the east margin drives one in the west margin. Their net would run straight across the
# block if the abstract let it, so it shows whether the router keeps to the obstruction.
set crossing_clock [dict get $clock_nets $::env(CROSSING_CLOCK)]
puts $output ""
puts $output "  wire crossing_next, crossing_data, crossing_east_reset_n, crossing_west_reset_n;"
puts $output "  sg13g2_tiehi tie_crossing_east (.L_HI(crossing_east_reset_n));"
puts $output "  $::env(FLOP) crossing_east (.CLK($crossing_clock), .D(crossing_next), .RESET_B(crossing_east_reset_n), .Q(crossing_data), .Q_N(crossing_next));"
puts $output "  sg13g2_tiehi tie_crossing_west (.L_HI(crossing_west_reset_n));"
puts $output "  $::env(FLOP) crossing_west (.CLK($crossing_clock), .D(crossing_data), .RESET_B(crossing_west_reset_n), .Q(), .Q_N());"
puts $output ""
puts $output "  $block u_$block ([join [lmap {name net} $connections {string cat ".$name" "($net)"}] {, }]);"
puts $output "endmodule"
close $output

# PLL STAND-IN
# A bare block with every layer obstructed, placed in the keep-out square by the layout stage. It has no pins,
# so it stays out of the netlist and the timing.
set size $::env(PLL_SIZE)
set output [open [file join $::env(OUT_DIR) pll_standin.lef] w]
puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $output "MACRO pll_standin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;\n  SYMMETRY X Y ;\n  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  puts $output "    LAYER $layer ;\n      RECT 0 0 $size $size ;"
}
puts $output "  END\nEND pll_standin\n\nEND LIBRARY"
close $output

# VIEWS FOR THE CHIP'S TOOLS
# These are judged after the netlist is written, so that a layout can still be tried on such views.
set signal_clocks [lmap pin [dict keys $clocks] {expr {[dict exists $clock_use $pin] && [dict get $clock_use $pin] ne "CLOCK" ? $pin : [continue]}}]
judge clock_pins [expr {[llength $signal_clocks] == 0}] [expr {[llength $signal_clocks] \
  ? "[join $signal_clocks {, }] are USE [dict get $clock_use [lindex $signal_clocks 0]] in the abstract" \
  : "[join [dict keys $clocks] {, }] are USE CLOCK in the abstract"}]
judge supply_models [expr {[llength $supply_problems] == 0}] [expr {[llength $supply_problems] ? [summary $supply_problems] \
  : "[join [lmap {name use} $supplies {string cat $name " " [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]}] { and }] pg_pin in all [llength $::env(BLOCK_LIBS)] timing models"}]

puts "top: [llength $top_ports] top ports, [llength [dict keys [dict filter $roles script {pin role} {expr {[lindex $role 0] in {launch capture}}}]]] chip registers"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
