foreach name {ODB_FILE LIB_FILES SPEF_FILE MODE CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# PARASITICS
# Sign-off's extraction is read first, as sign-off does, because the port budgets refer to the register nearest
# the mean clock arrival at this corner.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF_FILE)] 1]
sta::set_path_divider $divider
read_spef $::env(SPEF_FILE)
sta::set_path_divider /

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $out/srio_exerciser_${mode}_$corner.sdc

if {$mode ne "func"} {
  exit
}

# TIMING MODEL
# write_timing_model sets the SDC's derates aside while it builds a model, so its arcs hold nominal delays. Its
# model gives the arcs, pin capacitances and output load tables, and every value in them is measured again below
# on the flat layout with the derates, as sign-off times it. The late view holds the latest clock-to-output
# delays and the early view the earliest, and both hold the same setup, hold and clock tree values.
set raw $out/srio_exerciser_$corner.raw
suppress_message STA 1010
write_timing_model -library_name srio_exerciser_$corner $raw
set input [open $raw]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

# SUPPLY PINS
# write_timing_model lists VDD and VSS as plain inputs. They become pg_pin groups with a voltage map at the
# corner's voltage, as in the kit's SRAM models, so that a chip timer does not take them for signal inputs.
set text [join $lines "\n"]
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff: the model has no nominal voltage"
}
set edits [regsub -line {^\s*nom_voltage\s*:.*$} $text "&\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set plain [format {( *)pin\("%s"\) \{\s*direction : input;\s*capacitance : 0\.0000;\s*\}} $name]
  set supply [format "\\1pg_pin(\"%s\") {\n\\1  voltage_name : %s;\n\\1  pg_type : %s;\n\\1}" $name $name $type]
  incr edits [regsub $plain $text $supply text]
}
if {$edits != 3} {
  error "handoff: the model has no voltage or no plain VDD and VSS pins to replace"
}

# Every signal pin refers to the supply pair
set pins [regsub -all -line {^( *)pin\("[^"]+"\) \{\n\s*direction : \w+;$} $text \
  "&\n\\1  related_power_pin : VDD;\n\\1  related_ground_pin : VSS;" text]
if {$pins != [llength [regexp -all -inline -line {^\s*pin\(} $text]]} {
  error "handoff: $pins of the model's pins took the supply pins"
}

# AREA
# write_timing_model counts the area of the block's cells. The model gives the abstract's footprint instead,
# which is the die less the keep-out square at the northeast corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "handoff: no keep-out obstruction at the northeast corner"
}
set square_microns [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set footprint [expr {([$die dx] * [$die dy] - [$keepout getDX] * [$keepout getDY]) / $square_microns}]
if {![regsub -line {^(\s*area :) \S+\s*;?\s*$} $text [format {\1 %.4f;} $footprint] text]} {
  error "handoff: the model has no area"
}
set lines [split $text "\n"]

set pin_capacitance {}
set open_pin ""
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set open_pin [expr {$group eq "pin" ? $name : ""}]
  } elseif {[regexp {^\s*capacitance : (\S+);} $line -> value] && $open_pin ne ""} {
    dict set pin_capacitance $open_pin $value
    set open_pin ""
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Keep the larger (max) or smaller (min) of a value and the one under key
proc keep {name side key value} {
  upvar 1 $name table
  if {![dict exists $table {*}$key] || [tcl::mathfunc::$side $value [dict get $table {*}$key]] == $value} {
    dict set table {*}$key $value
  }
}

# Clock arrivals at a pin in ns after the clock's source edge, as {clock source_edge pin_edge side} -> time
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
          set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
          keep found $side [list [list $clock $source_edge $pin_edge $side]] $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# CLOCK PORTS
set clock_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_port [get_name $clock] [get_full_name $source]
  }
}
set clock_ports [dict values $clock_port]

# SETUP AND HOLD AT THE INPUTS
# Data delays count from the external arrival at the port and clock latencies from the clock's source edge, so
# both still hold the delay of the SDC's driving cell into the port net. Setup is the data delay less the early
# clock latency plus the setup time, and hold the late latency less the data delay plus the hold time. A
# set_max_delay path keeps no clock latency, which is exact for -ignore_clock_latency and safe otherwise.
set checks {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach input_edge {rise fall} {
    foreach end [find_timing_paths -${input_edge}_from $port -path_delay min_max -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      set clock_edge [$end target_clk_edge]
      if {$clock_edge eq "NULL"} {
        continue
      }
      set clock [get_name [$clock_edge clock]]
      set capture [expr {[$clock_edge transition] eq "^" ? "rise" : "fall"}]
      set external [get_property [lindex [get_property $end points] 0] arrival]
      set data [expr {[$end data_arrival_time] * 1e9 - $external}]
      set latency [expr {[$end target_clk_delay] * 1e9}]
      set margin [expr {[$end margin] * 1e9}]
      if {[$end min_max] eq "min"} {
        keep checks max [list $name $clock $capture hold $input_edge clocked] [expr {$latency - $data + $margin}]
      } elseif {[$end is_path_delay]} {
        keep checks max [list $name $clock $capture setup $input_edge unclocked] [expr {$data + $margin}]
      } else {
        keep checks max [list $name $clock $capture setup $input_edge clocked] [expr {$data - $latency + $margin}]
      }
    }
  }
}

# CLOCK TO OUTPUT
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach output_edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $output_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] && $clock ne "unclocked"} {
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $launch]) * 1e9}]
          keep outputs $side [list $name $clock $launch $output_edge $side] $time
        }
      }
      $paths finish
    }
  }
}

# CLOCK TREE
set tree {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  dict for {key time} [clock_arrivals $pin] {
    lassign $key clock source_edge pin_edge side
    if {$pin_edge eq $source_edge} {
      keep tree $side [list $clock $source_edge $side] $time
    }
  }
}

# DRIVERS AT THE PINS
# A chip timer drives the model's lumped pin capacitance, while flat timing drives the port net's RC. Every
# input port net is therefore made a lumped load of the model's pin capacitance, and the driving cell's delay
# found there is taken off each value that counts from that port. The arcs are then exact for the SDC's driving
# cell, and the port net's own wire delay stays in the model.
set port_loads {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![dict exists $checks $name] && $name ni $clock_ports} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  if {![llength $loads] || ![dict exists $pin_capacitance $name]} {
    error "handoff: no load or no model capacitance at $name"
  }
  dict set port_loads $name [lindex $loads 0]
  sta::set_pi_model $name 0 0 [dict get $pin_capacitance $name]
  foreach load $loads {
    sta::set_elmore $name [get_full_name $load] 0
  }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set driver {}
dict for {name load} $port_loads {
  if {$name in $clock_ports} {
    dict for {key time} [clock_arrivals $load] {
      lassign $key clock source_edge pin_edge side
      if {$pin_edge eq $source_edge} {
        dict set driver $name $source_edge $side $time
      }
    }
    continue
  }
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set external ""
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e9}]
        if {$external eq "" || [tcl::mathfunc::$side $time $external] == $time} {
          set external $time
        }
      }
      $paths finish
      set arrival [get_property $load arrival_${side}_$edge]
      if {$external ne "" && abs($arrival) < 1e6} {
        dict set driver $name $edge $side [expr {$arrival - $external}]
      }
    }
  }
}

# Setup counts the data from the late driver delay and the clock from the early one, hold the other way round
dict for {name by_clock} $checks {
  dict for {clock by_capture} $by_clock {
    dict for {capture by_kind} $by_capture {
      set clock_driver [dict get $driver [dict get $clock_port $clock] $capture]
      dict for {kind by_edge} $by_kind {
        dict for {edge by_type} $by_edge {
          set data_driver [dict get $driver $name $edge]
          set values {}
          dict for {type value} $by_type {
            if {$kind eq "hold"} {
              lappend values [expr {$value - [dict get $clock_driver max] + [dict get $data_driver min]}]
            } elseif {$type eq "clocked"} {
              lappend values [expr {$value - [dict get $data_driver max] + [dict get $clock_driver min]}]
            } else {
              lappend values [expr {$value - [dict get $data_driver max]}]
            }
          }
          dict set checks $name $clock $capture $kind $edge [tcl::mathfunc::max {*}$values]
        }
      }
    }
  }
}
dict for {name by_clock} $outputs {
  dict for {clock by_launch} $by_clock {
    dict for {launch by_edge} $by_launch {
      dict for {edge by_side} $by_edge {
        dict for {side value} $by_side {
          dict set outputs $name $clock $launch $edge $side \
            [expr {$value - [dict get $driver [dict get $clock_port $clock] $launch $side]}]
        }
      }
    }
  }
}
dict for {clock by_edge} $tree {
  dict for {edge by_side} $by_edge {
    dict for {side value} $by_side {
      dict set tree $clock $edge $side [expr {$value - [dict get $driver [dict get $clock_port $clock] $edge $side]}]
    }
  }
}

# Linear interpolation in a table, extrapolated beyond its ends as the timer does
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $axis $i+1]} {
    incr i
  }
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# VIEWS
# An output table keeps the shape of the buffer's load curve and is scaled so that it gives the measured delay at
# the load that the SDC sets, which the timer looks up at that load plus the pin's own capacitance.
foreach view {late early} {
  set side [expr {$view eq "late" ? "max" : "min"}]
  set output [open $out/srio_exerciser_${corner}_$view.lib w]
  puts $output "/* Generated by make handoff (flow/handoff_timing.tcl): srio_exerciser in functional mode at $corner,\
    $view view with on-chip variation */"
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line]} {
      set line "library (srio_exerciser_${corner}_$view) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_sense : (\S+);} $line -> sense]} {
      if {$sense ne "positive_unate"} {
        error "handoff: $pin has a $sense clock tree arc, which this script does not measure"
      }
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> axis]} {
      set axis [split [string map {" " ""} $axis] ","]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values]} {
      set values [split $values ","]
      regexp {rise|fall} $table edge
      switch -regexp -matchvar match -- $type {
        {^(setup|hold)_(rising|falling)$} {
          set capture [expr {[lindex $match 2] eq "rising" ? "rise" : "fall"}]
          set key [list $pin $related $capture [lindex $match 1] $edge]
          if {![dict exists $checks {*}$key]} {
            error "handoff: no measured [lindex $match 1] at $pin against $related"
          }
          set values [list [dict get $checks {*}$key]]
        }
        {^(rising|falling)_edge$} {
          if {$table in {cell_rise cell_fall}} {
            set launch [expr {[lindex $match 1] eq "rising" ? "rise" : "fall"}]
            set key [list $pin $related $launch $edge $side]
            if {![dict exists $outputs {*}$key]} {
              error "handoff: no measured $view delay from $related to $pin"
            }
            set load [expr {$capacitance + [sta::port_ext_pin_cap [get_ports $pin] $side] * 1e12}]
            set scale [expr {[dict get $outputs {*}$key] / [interpolate $axis $values $load]}]
            set values [lmap value $values {expr {$value * $scale}}]
          }
        }
        {^(min|max)_clock_tree_path$} {
          set key [list [lindex [dict keys [dict filter $clock_port value $pin]] 0] $edge [lindex $match 1]]
          if {![dict exists $tree {*}$key]} {
            error "handoff: no measured clock tree delay for $pin"
          }
          set values [list [dict get $tree {*}$key]]
        }
        default {
          error "handoff: the model has a $type arc at $pin, which this script does not measure"
        }
      }
      set line "$indent[format {values("%s");} [join [lmap value $values {format %.5f $value}] ,]]"
    }
    puts $output $line
  }
  close $output
}
file delete $raw
