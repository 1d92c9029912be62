# FUNCTIONAL ECO
# Carries the register changes of the patched RTL into release 1.1's routed database. ECO_CHANGES lists them,
# as scripts/eco_changes.py found them between the two synthesized netlists: registers whose reset pin moves
# from a tie cell to their domain's reset, and registers that synthesis split from a twin that keeps its name.
# Every other cell keeps its master and place, and only the nets whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_SPEF_DIR)/$file.spef
  if {![file exists $spef]} {
    error "eco: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
source $::env(ECO_CHANGES)

proc report_state {label} {
  puts "eco: --- $label ---"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.0
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.0
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# NAMES
# The database escapes the brackets of bus bits, the netlists do not.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: the database has no cell $name"
  }
  return $inst
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]]
}

proc pin_inst {pin} {
  set inst [[ord::get_db_block] findInst [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst eq "NULL"} {
    set inst [find_inst [join [lrange [split $pin /] 0 end-1] /]]
  }
  return $inst
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

report_state "before"

# SNAPSHOT
proc snapshot {} {
  set cells [dict create]
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins $name/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set pins [$bterm getName] [$net getName]
    }
  }
  return [list $cells $pins]
}

# The nets whose pins changed or moved between two snapshots.
proc touched_nets {before after} {
  lassign $before cells0 pins0
  lassign $after cells1 pins1
  set nets [dict create]
  dict for {pin net} $pins1 {
    if {![dict exists $pins0 $pin] || [dict get $pins0 $pin] ne $net} {
      dict set nets $net 1
      if {[dict exists $pins0 $pin]} {
        dict set nets [dict get $pins0 $pin] 1
      }
    }
  }
  dict for {pin net} $pins0 {
    if {![dict exists $pins1 $pin]} {
      dict set nets $net 1
    }
  }
  set block [ord::get_db_block]
  dict for {name state} $cells1 {
    if {![dict exists $cells0 $name] || [dict get $cells0 $name] ne $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  set existing {}
  foreach name [dict keys $nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend existing $name
    }
  }
  return $existing
}

# Legalises new and changed cells only: every cell that the snapshot holds unchanged is locked meanwhile.
proc place_changed {before} {
  lassign $before cells0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells0 $name] &&
        [dict get $cells0 $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set ::eco_touched {}
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  lappend ::eco_touched {*}$names
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# BUFFER TREES
# The nets of the buffer tree below a root net, each with the location of its driver.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend nets [list $net [[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# The root of the buffer tree that a net belongs to.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The tree net nearest to a point that can take a number of further loads under the fanout limit of 8.
proc nearest_with_room {nets point loads} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach entry $nets {
    lassign $entry net location
    if {[fanout $net] + $loads > 8} {
      continue
    }
    lassign $location nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Joins a group of pins to a tree: straight to a net with room for all of them within 100 um of their centre,
# else through a new buffer at their centre, fed from the nearest net with room for one more load.
set ::eco_buffers 0
proc join_tree {root pins label} {
  set block [ord::get_db_block]
  set insts {}
  foreach iterm $pins {
    lappend insts [$iterm getInst]
  }
  set point [centre $insts]
  set nets [tree_nets $root]
  lassign [nearest_with_room $nets $point [llength $pins]] net distance
  if {$net ne "NULL" && $distance <= [ord::microns_to_dbu 100.0]} {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: $label: [llength $pins] pins on [$net getName], [ord::dbu_to_microns $distance] um away"
    return
  }
  lassign [nearest_with_room $nets $point 1] parent distance
  if {$parent eq "NULL"} {
    error "eco: $label: no net of the tree below [$root getName] has room for a buffer"
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $master eco_reset_buffer_$::eco_buffers]
  set output [odb::dbNet_create $block eco_reset_net_$::eco_buffers]
  incr ::eco_buffers
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco: $label: [llength $pins] pins on new buffer [$buffer getName] fed from [$parent getName],\
    [ord::dbu_to_microns $distance] um away"
}

# A tie cell left without loads goes, with its net.
proc remove_dead_tie {net} {
  if {$net eq "NULL" || [fanout $net] > 0} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "eco: [$net getName] lost its loads but is not a tie cell's net"
  }
  set inst [$driver getInst]
  puts "eco: tie cell [$inst getName] removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

# SPLIT REGISTERS
# Synthesis merges equal registers. A register that the patched RTL gives a reset no longer equals its twin
# without one, so it comes back as a cell of its own: on the twin's clock, data and scan-enable nets, with its
# own output for every load that is not the twin's (the far side's synchronizer, reached through hold buffers,
# and the next cell of the twin's scan chain).
remove_fillers

# WIRES OF RELEASE 1.1
# A copy of every signal net's wire, so that nets that the ECO does not touch can be given back their wires once
# routed. The detailed router rewrites some nets far from any change: on the first run of this script 56 of the
# 65 nets that it changed were untouched, most of them clock nets whose pin segments lost their taper, and the
# clock arrivals that moved took 0.6 ps from the worst hold slack at the fast corner.
set kept_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set kept_wires [$net getName] $copy
}

set before [snapshot]
global_route -start_incremental

proc sinks_behind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set sinks {}
    foreach next [[[$inst findITerm X] getNet] getITerms] {
      if {[$next isInputSignal]} {
        lappend sinks {*}[sinks_behind $next]
      }
    }
    return $sinks
  }
  return [list $iterm]
}

set groups [dict create]
foreach split $eco_splits {
  lassign $split name master twin_name reset keep
  set twin [find_inst $twin_name]
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: $name is in the database already"
  }
  set keep_names {}
  foreach register $keep {
    lappend keep_names [[find_inst $register] getName]
  }
  set cell [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  $cell setLocation {*}[$twin getLocation]
  $cell setPlacementStatus PLACED
  foreach pin {CLK D} {
    [$cell findITerm $pin] connect [[$twin findITerm $pin] getNet]
  }
  set output_name [db_name [regsub {\$_DFF_\w+$} $name ""]]
  if {[$block findNet $output_name] ne "NULL"} {
    error "eco: the database has a net $output_name already"
  }
  set output [odb::dbNet_create $block $output_name]
  [$cell findITerm Q] connect $output
  [$cell findITerm SCD] connect $output
  set twin_output [[$twin findITerm Q] getNet]
  set moved 0
  foreach iterm [$twin_output getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set kept 0
    set sinks [sinks_behind $iterm]
    foreach sink $sinks {
      if {[[$sink getMTerm] getName] eq "D" && [lsearch -exact $keep_names [[$sink getInst] getName]] >= 0} {
        incr kept
      }
    }
    if {$kept && $kept != [llength $sinks]} {
      error "eco: [[$iterm getInst] getName] feeds both the twin's and the new register's loads"
    }
    if {!$kept} {
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
  }
  if {!$moved} {
    error "eco: no load of [$twin getName] moved to $name"
  }
  set enable_root [tree_root [[$twin findITerm SCE] getNet]]
  lassign [nearest_with_room [tree_nets $enable_root] [$twin getLocation] 1] enable distance
  if {$enable eq "NULL"} {
    error "eco: no scan-enable net has room for $name"
  }
  [$cell findITerm SCE] connect $enable
  puts "eco: $name split from [$twin getName] with $moved loads, scan enable [$enable getName]\
    [ord::dbu_to_microns $distance] um away"
  set side [lindex [split [lindex [split $name .] 1] _] 0]
  dict lappend groups [list $reset [lindex [split $name .] 0].$side] [$cell findITerm RESET_B]
}

# RESET PINS
# Each moved register takes its domain's reset. The pins are joined to the domain's reset tree in groups, one
# for each side of each FIFO. The registers keep their cell names: the patched netlist ends them in $_DFF_PN0_
# for $_DFF_P_, synthesis's note of the new cell type, and a renamed cell reads as removed and added in the
# frozen placement and clock tree.
set ties {}
foreach move $eco_resets {
  lassign $move old_name new_name reset
  set inst [find_inst $old_name]
  set iterm [$inst findITerm RESET_B]
  lappend ties [$iterm getNet]
  $iterm disconnect
  set side [lindex [split [lindex [split $new_name .] 1] _] 0]
  dict lappend groups [list $reset [lindex [split $new_name .] 0].$side] $iterm
}
dict for {key pins} $groups {
  lassign $key reset label
  set root [$block findNet $reset]
  if {$root eq "NULL"} {
    error "eco: the database has no reset net $reset"
  }
  join_tree $root $pins "$label ($reset)"
}
set removed 0
foreach net $ties {
  incr removed [remove_dead_tie $net]
}
puts "eco: [llength $eco_resets] reset pins moved, [llength $eco_splits] registers split, $removed tie cells removed"

# NEW RESET ARCS
# Recovery and removal at every moved or added reset pin, on the sign-off parasitics of release 1.1 with the
# new wires estimated.
proc report_reset_arcs {label} {
  set pins {}
  foreach move $::eco_resets {
    lappend pins [sta_pin [[find_inst [lindex $move 0]] findITerm RESET_B]]
  }
  foreach split $::eco_splits {
    lappend pins [sta_pin [[find_inst [lindex $split 0]] findITerm RESET_B]]
  }
  puts "eco: --- reset arcs, $label ---"
  report_checks -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -format end
  report_checks -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -format end
}

# PLACE AND ROUTE THE CHANGES
place_changed $before
set after [snapshot]
set nets [touched_nets $before $after]
puts "eco: [llength $nets] nets touched, wires of [destroy_wires $nets] removed: [lsort $nets]"
global_route -end_incremental
route
report_reset_arcs "routed, release 1.1's parasitics for untouched nets"

# ANTENNAS AFTER THE REROUTE
# A gate over the ratio takes the next drive of its cell, and its net is routed again, up to three times.
proc larger_drive {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    return ""
  }
  set drives {}
  foreach cell [get_lib_cells -quiet ${stem}*] {
    if {[regexp "^${stem}(\\d+)$" [get_property $cell name] -> d] && $d > $drive} {
      lappend drives $d
    }
  }
  if {![llength $drives]} {
    return ""
  }
  return ${stem}[lindex [lsort -integer -unique $drives] 0]
}

proc resize {inst why} {
  set old [[$inst getMaster] getName]
  set new [larger_drive $old]
  if {$new eq ""} {
    puts "eco: [$inst getName] ($old) has no larger drive for $why"
    return 0
  }
  replace_cell [get_cells [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [$inst getName]]] $new
  puts "eco: [$inst getName] $old -> $new for $why"
  return 1
}

proc antenna_victims {report} {
  if {![check_antennas -report_file $report]} {
    return {}
  }
  set text [read [set channel [open $report]]]
  close $channel
  set pin ""
  set victims {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && [lsearch -exact $victims $pin] < 0} {
      lappend victims $pin
    }
  }
  if {![llength $victims]} {
    error "eco: check_antennas found violations that $report does not name"
  }
  return $victims
}

proc antenna_rounds {label} {
  for {set round 0} {$round < 3} {incr round} {
    set victims [antenna_victims $::env(REPORTS_DIR)/5_eco_antenna_${label}_$round.log]
    if {![llength $victims]} {
      break
    }
    set before [snapshot]
    global_route -start_incremental
    set count 0
    foreach pin $victims {
      incr count [resize [pin_inst $pin] "the antenna ratio at $pin"]
    }
    if {!$count} {
      global_route -end_incremental
      break
    }
    place_changed $before
    set nets [touched_nets $before [snapshot]]
    puts "eco: antenna round $label $round: wires of [destroy_wires $nets] nets removed"
    global_route -end_incremental
    route
  }
}
antenna_rounds first

# HOLD AND SLEW ON THE NEW WIRES
# The routed result is extracted again with the flow's own rules, in a session of its own on a copy of the
# database, and read for both corners. A hold miss with under 0.02 ns to spare at a pin of a touched net gets a
# delay cell at that pin, and a slew miss on a touched net a larger driver; each round is routed and checked
# again, up to two rounds.
proc routed_parasitics {round} {
  set stem $::env(RESULTS_DIR)/5_eco_routed_$round
  write_db $stem.odb
  set script [open $stem.tcl w]
  puts $script "read_db $stem.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $stem.spef"
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_splash -no_init -threads 1 $stem.tcl > $::env(LOG_DIR)/5_4_eco_extract_$round.log 2>@1
  if {![file exists $stem.spef]} {
    error "eco: the extraction of round $round wrote no $stem.spef"
  }
  file delete $stem.odb $stem.tcl
  return $stem.spef
}

set ::eco_hold_cells 0
proc repair_touched {touched} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  set changed 0
  foreach iterm $pins {
    set pin [sta_pin $iterm]
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < 0.02} {
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < 1.2} {
        puts "eco: hold at [get_full_name $pin] ($hold ns) left, setup slack $setup"
        continue
      }
      set n $::eco_hold_cells
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco_reset_hold_$n \
        -net_name eco_reset_hold_net_$n
      puts "eco: hold at [get_full_name $pin] ($hold ns): delay cell eco_reset_hold_$n"
      incr ::eco_hold_cells
      incr changed
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set net [[[pin_inst $name] findITerm [lindex [split $name /] end]] getNet]
      if {$net ne "NULL" && [lsearch -exact $touched [$net getName]] >= 0} {
        incr changed [resize [[$net getFirstOutput] getInst] "slew at $name"]
      }
    }
  }
  return $changed
}

set all_touched $nets
for {set round 0} {$round < 2} {incr round} {
  set spef [routed_parasitics $round]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_state "routed, round $round (the flow's extraction)"
  report_reset_arcs "round $round (the flow's extraction)"
  set before [snapshot]
  global_route -start_incremental
  if {![repair_touched $all_touched]} {
    global_route -end_incremental
    break
  }
  place_changed $before
  set nets [touched_nets $before [snapshot]]
  lappend all_touched {*}$nets
  puts "eco: repair round $round: wires of [destroy_wires $nets] nets removed"
  global_route -end_incremental
  route
  antenna_rounds repair_$round
}
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/5_eco_routed_*.spef]
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.log

# UNTOUCHED NETS
# Every net that no step touched gets its wire of release 1.1 back, unless its pins lie within 10 um of a
# touched net's, where the router may have moved it to make room.
proc pin_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set rect [$iterm getBBox]
    set box [merge_box $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  foreach bterm [$net getBTerms] {
    set rect [$bterm getBBox]
    set box [merge_box $box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  return $box
}

proc merge_box {box other} {
  if {![llength $box]} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

set margin [ord::microns_to_dbu 10.0]
set regions {}
foreach name [lsort -unique $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [set box [pin_box $net]]]} {
    lassign $box x0 y0 x1 y1
    lappend regions [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
set restored 0
set near 0
dict for {name copy} $kept_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $::eco_touched $name] >= 0} {
    odb::dbWire_destroy $copy
    continue
  }
  set box [pin_box $net]
  if {![llength $box]} {
    error "eco: net $name has a wire but no pins"
  }
  lassign $box x0 y0 x1 y1
  set close 0
  foreach region $regions {
    lassign $region u0 v0 u1 v1
    if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
      set close 1
      break
    }
  }
  if {$close} {
    odb::dbWire_destroy $copy
    incr near
    continue
  }
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $copy attach $net
  incr restored
}
puts "eco: wires of release 1.1 given back to $restored untouched nets, $near nets near a touched net keep the router's"
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna_final.log

# FINISH
report_state "after (the last extraction; wires of the last round's nets are new)"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
