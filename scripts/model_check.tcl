set passed 0
set failed 0

proc give_up {message} {
  puts "FAIL $message"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      give_up "$name is not set"
    }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      give_up "$file is missing"
    }
  }
}

# Worst setup (max) and hold (min) slack in ns of the paths from an input or to an output
proc port_slacks {port} {
  set slacks {max none min none}
  set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach end [find_timing_paths $through $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set side [$end min_max]
    set slack [expr {[$end slack] * 1e9}]
    if {[dict get $slacks $side] eq "none" || $slack < [dict get $slacks $side]} {
      dict set slacks $side $slack
    }
  }
  return $slacks
}

# Latest (max) and earliest (min) arrival in ns of the rising edge of a clock at a pin
proc clock_arrival {pin clock side} {
  set time ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      set value [expr {[$path arrival] * 1e9}]
      if {$time eq "" || [tcl::mathfunc::$side $time $value] == $value} {
        set time $value
      }
    }
  }
  $paths finish
  return $time
}

require {STAGE CORNER LIB_FILES FLAT_RESULT PORT_GROUPS}
set corner $::env(CORNER)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1010
} else {
  suppress_msg 1010
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}

if {$::env(STAGE) eq "flat"} {

  # FLAT TIMING
  # The routed database, whose antenna diodes the netlist leaves out, sign-off's SPEF and the hand-off's flat SDC
  # of functional mode at this corner, which carries the 5% derates.
  require {ODB_FILE SPEF_FILE SDC_FILE BOUNDARY_SDC}
  require_files [list $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]
  read_db $::env(ODB_FILE)
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF_FILE)] 1]
  sta::set_path_divider $divider
  read_spef $::env(SPEF_FILE)
  sta::set_path_divider /
  if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    give_up "$::env(SDC_FILE): $message"
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # A driver without parasitics counts only where its net has a load
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || [$pin net] eq "NULL"} {
      continue
    }
    set pins [[$pin net] pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr unannotated
        break
      }
    }
    $pins finish
  }
  if {$unannotated > 0} {
    give_up "$::env(SPEF_FILE) leaves $unannotated driven nets without parasitics"
  }

  # CONSTRAINTS AT THE BOUNDARY
  # The flat SDC is read again command by command in an interpreter of its own. What names only ports and clocks
  # is kept for the wrapper, and what names an inner pin or cell is left to the model. A port delay counts from
  # the reference pin's clock arrival, late for -max and early for -min as the timer takes it, so that arrival is
  # added to an input delay and taken from an output delay.
  set kept {}
  set left 0
  set constant {}
  proc object_kinds {value} {
    if {[llength $value] == 2 && [lindex $value 0] in {ports pins cells nets clocks}} {
      return [lindex $value 0]
    }
    set kinds {}
    foreach item $value {
      if {[llength $item] != 2 || [lindex $item 0] ni {ports pins cells nets clocks}} {
        return {}
      }
      lappend kinds [lindex $item 0]
    }
    return $kinds
  }
  proc object_names {value} {
    if {[llength [object_kinds $value]] == 1} {
      return [lindex $value 1]
    }
    return [lmap item $value {lindex $item 1}]
  }
  proc sdc_text {value} {
    if {[llength $value] == 2 && [lindex $value 0] in {ports clocks}} {
      return "\[get_[lindex $value 0] {[lindex $value 1]}\]"
    }
    if {[object_kinds $value] ne ""} {
      return "\[list [join [lmap item $value {sdc_text $item}]]\]"
    }
    return $value
  }
  proc record {command args} {
    set inner 0
    foreach arg $args {
      foreach kind [object_kinds $arg] {
        if {$kind in {pins cells nets}} {
          set inner 1
        }
      }
    }
    switch -- $command {
      current_design {
        return
      }
      set_input_delay -
      set_output_delay {
        set at [lsearch $args -reference_pin]
        if {$at >= 0} {
          set pin [get_pins [lindex $args $at+1 1]]
          set clock [lindex $args [lsearch $args -clock]+1 1]
          set side [expr {"-max" in $args ? "max" : ("-min" in $args ? "min" : "")}]
          if {$side eq "" || "-clock_fall" in $args} {
            error "$command with a reference pin but without -min or -max, or on a falling edge"
          }
          set latency [clock_arrival $pin $clock $side]
          if {$latency eq ""} {
            error "$clock does not reach [lindex $args $at+1 1]"
          }
          set args [lreplace $args $at $at+1]
          set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
          set args [lreplace $args 0 0 [format %.6f [expr {[lindex $args 0] + $sign * $latency}]]]
          set inner 0
        }
      }
      set_case_analysis {
        if {!$inner} {
          lappend ::constant {*}[object_names [lindex $args end]]
        }
      }
      create_clock - set_clock_uncertainty - set_propagated_clock - set_timing_derate - set_driving_cell -
      set_load - set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      }
      default {
        error "$command is not read"
      }
    }
    if {$inner} {
      incr ::left
      return
    }
    lappend ::kept [join [list $command {*}[lmap arg $args {sdc_text $arg}]]]
  }
  set sandbox [interp create]
  foreach kind {ports pins cells nets clocks} {
    $sandbox eval [list proc get_$kind {args} "list $kind \[lindex \$args end\]"]
  }
  foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                   set_driving_cell set_load set_input_delay set_output_delay set_case_analysis set_max_delay
                   set_min_delay set_false_path set_multicycle_path} {
    interp alias $sandbox $command {} record $command
  }
  $sandbox eval {rename unknown {}}
  if {[catch {$sandbox eval [list source $::env(SDC_FILE)]} message]} {
    give_up "$::env(SDC_FILE) is not read: $message"
  }
  interp delete $sandbox
  set output [open $::env(BOUNDARY_SDC) w]
  puts $output [join $kept "\n"]
  close $output
  puts "boundary: [llength $kept] commands kept for the wrapper, $left left to the model"

  # PORTS AND CLOCKS
  set output [open $::env(FLAT_RESULT) w]
  set count 0
  foreach group $::env(PORT_GROUPS) {
    foreach port [get_ports -quiet [lindex [split $group =] 1]] {
      set name [get_full_name $port]
      if {$name in $constant} {
        puts $output "constant $name"
      }
      set slacks [port_slacks $port]
      puts $output "port $name setup [dict get $slacks max] hold [dict get $slacks min]"
      incr count
    }
  }
  set register_clock_pins [get_pins -hierarchical * -filter "is_register_clock==1"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    foreach pin $register_clock_pins {
      set early [clock_arrival $pin $name min]
      set late [clock_arrival $pin $name max]
      if {$early ne "" && ($earliest eq "" || $early < $earliest)} {
        set earliest $early
      }
      if {$late ne "" && ($latest eq "" || $late > $latest)} {
        set latest $late
      }
    }
    if {$latest ne ""} {
      puts $output "insertion $name min $earliest max $latest"
    }
  }
  close $output
  puts "flat: $count ports and [llength $register_clock_pins] register clock pins at $corner"
  exit
}

# TIMING MODEL IN A WRAPPER
# The late view is read for max paths and the early view for min paths. The wrapper has the block's ports, and
# the boundary constraints of the flat SDC drive and load them as in flat timing. The model's arcs already hold
# the derates, so the block instance gets none of its own.
require {LATE_LIB EARLY_LIB BOUNDARY_SDC ROLE TOLERANCE_PS WORK_DIR}
require_files [list $::env(LATE_LIB) $::env(EARLY_LIB) $::env(FLAT_RESULT) $::env(BOUNDARY_SDC)]
set role $::env(ROLE)
set tolerance $::env(TOLERANCE_PS)
read_liberty -max $::env(LATE_LIB)
read_liberty -min $::env(EARLY_LIB)

set input [open $::env(LATE_LIB)]
set lines [split [read $input] "\n"]
close $input
set widths {}
set ports {}
set tree {}
set current ""
foreach line $lines {
  if {[regexp {^\s*type \("(\S+)"\)} $line -> type]} {
  } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
  } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
    dict set widths $type "\[$from:$to\]"
  } elseif {[regexp {^\s*bus\("(\S+)"\)} $line -> current]} {
    dict set ports $current {}
  } elseif {[regexp {^\s*bus_type : (\S+);} $line -> type]} {
    dict set ports $current width [dict get $widths $type]
  } elseif {[regexp {^\s*pin\("(\S+)"\)} $line -> current]} {
    if {[string match {*\[*} $current]} {
      set current ""
    } else {
      dict set ports $current width ""
    }
  } elseif {[regexp {^\s*direction : (\S+);} $line -> direction] && $current ne ""} {
    dict set ports $current direction $direction
  } elseif {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    set tree_side $side
  } elseif {[regexp {^\s*cell_rise\(scalar\)} $line] && [info exists tree_side]} {
    set tree_rise 1
  } elseif {[regexp {^\s*values\("(\S+)"\);} $line -> value] && [info exists tree_rise]} {
    dict set tree $current $tree_side $value
    unset tree_side tree_rise
  }
}
if {![dict size $ports]} {
  give_up "$::env(LATE_LIB) has no ports"
}
file mkdir $::env(WORK_DIR)
set wrapper [file join $::env(WORK_DIR) wrapper_$corner.v]
set output [open $wrapper w]
puts $output "module srio_exerciser_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  puts $output "  [dict get $port direction] [dict get $port width] $name;"
}
puts $output "  srio_exerciser u_block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design srio_exerciser_wrapper
if {[catch {read_sdc $::env(BOUNDARY_SDC)} message]} {
  give_up "$::env(BOUNDARY_SDC): $message"
}
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late 1.0 [get_cells u_block]

# FLAT RESULTS
set flat {}
set constant {}
set insertion {}
set input [open $::env(FLAT_RESULT)]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> name setup hold]} {
    dict set flat $name [list max $setup min $hold]
  } elseif {[regexp {^constant (\S+)$} $line -> name]} {
    lappend constant $name
  } elseif {[regexp {^insertion (\S+) min (\S+) max (\S+)$} $line -> clock early late]} {
    dict set insertion $clock [list min $early max $late]
  } else {
    give_up "$::env(FLAT_RESULT): line not read: $line"
  }
}
close $input

# PORT GROUPS
# Every port of a group is timed on both sides. The model is optimistic where its slack is above the flat one.
proc judge {name optimism message} {
  puts [format "FIGURE %s %.2f" $name $optimism]
  if {$optimism > $::tolerance} {
    puts "FAIL $name: $message"
    incr ::failed
  } else {
    incr ::passed
  }
}

proc slack_text {value} {
  expr {$value eq "none" ? "none" : [format %+.3f $value]}
}

foreach group $::env(PORT_GROUPS) {
  lassign [split $group =] label pattern
  set names [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
  if {![llength $names]} {
    puts "FAIL model_optimism_${label}_${role}_ps: no port matches $pattern"
    incr failed
    continue
  }
  set worst {flat {max none min none} model {max none min none}}
  set optimism -1e9
  set problems {}
  set timed 0
  foreach name $names {
    if {![dict exists $flat $name]} {
      lappend problems "$name is missing from the flat results"
      continue
    }
    set model [port_slacks [get_ports $name]]
    foreach side {max min} {
      set flat_slack [dict get $flat $name $side]
      set model_slack [dict get $model $side]
      foreach view {flat model} {
        set slack [set ${view}_slack]
        if {$slack ne "none" && ([dict get $worst $view $side] eq "none" || $slack < [dict get $worst $view $side])} {
          dict set worst $view $side $slack
        }
      }
      if {$flat_slack eq "none" && $model_slack eq "none"} {
        continue
      }
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        lappend problems "$name is timed for [expr {$side eq "max" ? "setup" : "hold"}] only [expr {$flat_slack eq "none" ? "on the model" : "flat"}]"
        continue
      }
      incr timed
      set difference [expr {($model_slack - $flat_slack) * 1000.0}]
      if {$difference > $optimism} {
        set optimism $difference
        set worst_port "[expr {$side eq "max" ? "setup" : "hold"}] at $name"
      }
    }
  }
  set untimed {}
  foreach name $names {
    if {$name ni $constant} {
      lappend untimed $name
    }
  }
  puts [format "%s %s: %d ports, setup flat %s model %s, hold flat %s model %s" $label $role [llength $names] \
    [slack_text [dict get $worst flat max]] [slack_text [dict get $worst model max]] \
    [slack_text [dict get $worst flat min]] [slack_text [dict get $worst model min]]]
  if {[llength $problems]} {
    puts "FAIL model_optimism_${label}_${role}_ps: [lindex $problems 0] ([llength $problems] such)"
    incr failed
  } elseif {$timed == 0 && [llength $untimed] == 0} {
    puts "FIGURE model_optimism_${label}_${role}_ps none"
    puts "  every port is held constant by case analysis in this mode, and neither view times it"
    incr passed
  } elseif {$timed == 0} {
    puts "FAIL model_optimism_${label}_${role}_ps: no path is timed at [lindex $untimed 0], which is not constant"
    incr failed
  } else {
    judge model_optimism_${label}_${role}_ps $optimism "the model's slack is [format %.1f $optimism] ps above the flat one ($worst_port)"
  }
}

# CLOCK INSERTION
# The model's clock tree arcs count from its clock pin, so the wrapper's own arrival at the pin is added. The
# model is optimistic where its latest insertion is below the flat one or its earliest above.
dict for {clock times} $insertion {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set name [get_full_name $source]
  if {![dict exists $tree $name max] || ![dict exists $tree $name min]} {
    puts "FAIL model_insertion_${clock}_${role}_ps: the model has no clock tree arcs at $name"
    incr failed
    continue
  }
  set pin [get_pins u_block/$name]
  set late [expr {[clock_arrival $pin $clock max] + [dict get $tree $name max]}]
  set early [expr {[clock_arrival $pin $clock min] + [dict get $tree $name min]}]
  puts [format "%s %s: insertion flat %.3f to %.3f ns, model %.3f to %.3f ns" $clock $role \
    [dict get $times min] [dict get $times max] $early $late]
  set optimism [expr {max([dict get $times max] - $late, $early - [dict get $times min]) * 1000.0}]
  judge model_insertion_${clock}_${role}_ps $optimism "the model's insertion is [format %.1f $optimism] ps inside the flat range"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
