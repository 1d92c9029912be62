# ROUTED REPAIR
# One round on the routed database: slew, capacitance and fanout, clock nets over the fanout limit, and hold
# with margin, timed on the routed wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  read_spef $::env(RESULTS_DIR)/5_eco.spef
}

# BEFORE
extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK SLEW
# A register or SRAM clock pin whose slew on the routed wires exceeds 0.16 ns at the slow corner (about 0.13 ns at typical, where
# the specification allows 0.15 ns: slow reads 1.23 times typical on these nets) moves, with the other such
# pins of its net, to a new buffer at their centre. The buffer hangs on the net that feeds the leaf buffer, so
# that those pins keep their depth, where that net has a free load under the fanout limit of 8; else on the
# leaf net itself, one buffer deeper.
set slew_limit 0.16
set master [[ord::get_db] findMaster sg13g2_buf_16]
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    # Sinks only (register and SRAM clock pins): the tree's own buffers keep their places.
    if {$iterm eq $driver || [lsearch -exact {CLK A_CLK} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    # Instance names in the database may carry escaped brackets already.
    set pin [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      dict lappend offenders [$net getName] [list $iterm $slew]
    }
  }
}
set slew_buffers 0
dict for {name loads} $offenders {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set points [lmap load $loads {lrange [[lindex $load 0] getAvgXY] 1 2}]
  set buffer [odb::dbInst_create $block $master eco_clock_slew_$slew_buffers]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
                      [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block eco_clock_slew_net_$slew_buffers]
  $output setSigType CLOCK
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  set source $net
  if {$parent ne "NULL" && [llength [$parent getITerms]] <= 8} {
    set source $parent
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  puts "eco: clock slew up to [format %.3f [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]] ns on\
        [llength $loads] pins of $name, new buffer on [$source getName]"
  incr slew_buffers
  # A leaf buffer left without loads goes, with its net: the router stops on a driver that no guide visits
  # (DRT-0222).
  if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    puts "eco: [$driver getName] drives nothing now and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "eco: $slew_buffers clock buffers for the clock slew"
global_connect

# REPAIR
remove_fillers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set master [[ord::get_db] findMaster sg13g2_buf_16]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set buffer [odb::dbInst_create $block $master eco_clock_buffer_$count]
    set output [odb::dbNet_create $block eco_clock_net_$count]
    $output setSigType CLOCK
    lassign [[lindex $group 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr count
  }
}
puts "eco: $count clock buffers for the fanout limit"
global_connect

estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement

# HOLD AT LOAD PINS
# repair_timing can leave a few hold misses that it finds no buffer position for (RSZ-0064), such as a scan
# hop between two retry bank registers whose Q also drives the bank mux. Each miss left gets a delay cell right
# at its endpoint pin, so only that load is slowed. Misses are read from the timer's endpoint report, since
# property queries on its path ends crashed after a round of edits.
set added 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.05 -format end
  set report [sta::redirect_string_end]
  set pins {}
  set names {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]} {
      continue
    }
    if {[lsearch -exact $names $name] >= 0} {
      continue
    }
    lappend names $name
    # An output port (scan_out against its budget) takes the delay cell at the port itself.
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] >= 0} {
      set pin [get_pins $escaped]
    } else {
      set pin [sta::get_port_pin [get_ports $escaped]]
    }
    # A delay cell costs up to 1 ns of setup at the slow corner.
    set setup [get_property $pin slack_max]
    if {$setup < 1.2} {
      puts "eco: hold at $name left, setup slack $setup"
      continue
    }
    lappend pins [list $pin $slack]
  }
  if {![llength $pins]} {
    break
  }
  foreach entry $pins {
    lassign $entry pin slack
    set cell [expr {$slack < -0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_pin_$added -net_name eco_hold_pin_net_$added
    incr added
  }
  detailed_placement
  puts "eco: hold round $round, [llength $pins] delay cells at load pins"
}
puts "eco: $added delay cells at load pins in all"

# REROUTE
# The router reads the wires that it left at SRAM and block pins as non-orthogonal and stops (DRT-1010) when it
# routes a changed net beside them, so the whole block is routed again from a fresh global route.
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
puts "eco: wires of $nets nets removed"
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
