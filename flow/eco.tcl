# ROUTED REPAIR
# One incremental round on the routed database, timed on the sign-off command's own parasitics of that layout
# (ECO_SPEF_DIR): clock pins over the slew limit, antenna ratio by sizing or a buffer ahead of the gate,
# capacitance and setup by sizing, a buffer at each output port that also feeds logic, and hold by delay cells.
# Cells that are not edited keep their places, and only the nets whose pins changed or moved lose their wires and
# are routed again; every other wire stays as the full route left it.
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

proc report_state {label} {
  puts "eco: --- $label ---"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.0
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.0
  report_check_types -max_slew -max_capacitance -violators
}

# Names in the database may carry escaped brackets already.
proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_pins [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]]
}

# A report's instance name, found in the database with or without escaped brackets.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc pin_inst {pin} {
  set inst [find_inst [join [lrange [split $pin /] 0 end-1] /]]
  if {$inst eq "NULL"} {
    error "eco: a report names $pin, which the database lacks"
  }
  return $inst
}

report_state "before"

# SNAPSHOT
# Each cell's master, place and orientation, and the net on each of its pins and on each port, so that the nets
# that an edit touched can be found afterwards.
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
  return [dict keys $nets]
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

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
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

remove_fillers
set before [snapshot]
global_route -start_incremental

# CLOCK SLEW
# A register clock pin whose slew exceeds 0.18 ns at the slow corner (the specification allows 0.15 ns at
# typical, and slow reads 1.23 to 1.26 times typical on these nets) sits at the end of a long leaf wire: on the
# third layout, leaf buffers stood in one channel of the retry SRAM column with their loads in the next channel,
# up to 330 um away across an SRAM. No pin gets a deeper tree, since the latest clk_link pin of that layout was
# such a pin and the skew had 57 ps to spare. For each leaf net with such pins:
# - if all its clock pins are over, the leaf buffer moves, with the tree builder's dummy loads (clkload*), to
#   the centre of their bounding box;
# - else those pins move to a new buffer at the centre of their bounding box, on the net that feeds the leaf
#   buffer where that net has a free load under the fanout limit of 8 (same depth), else on the net one level
#   further up (one buffer less; on the third layout the leaf's parent drove 8 leaf buffers).
# SRAM clock pins are not moved: moving one changes its lead on the registers beside it, which the plan holds
# to 0.3 ns. A leaf buffer that also drives an SRAM clock pin stays where it is.
set slew_limit 0.18
set master [$db findMaster sg13g2_buf_16]
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $slew_limit} {
      dict lappend offenders [$net getName] [list $iterm $slew]
    }
  }
}

# The cell that drives a net, or NULL for a port.
proc driving_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# The net that feeds a buffer's input, or NULL.
proc feeding_net {inst} {
  if {$inst eq "NULL"} {
    return NULL
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

proc box_centre {iterms} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

set slew_buffers 0
set slew_moves 0
dict for {name loads} $offenders {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set sinks [lmap iterm [$net getITerms] {
    expr {[lsearch -exact {CLK A_CLK} [[$iterm getMTerm] getName]] >= 0 ? $iterm : [continue]}
  }]
  set over [lmap load $loads {lindex $load 0}]
  set worst [format %.3f [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]]
  set source NULL
  if {[llength $over] < [llength $sinks]} {
    set parent [feeding_net $driver]
    if {$parent ne "NULL" && [llength [$parent getITerms]] <= 8} {
      set source $parent
      set depth "same depth"
    } elseif {$parent ne "NULL" && [set grandparent [feeding_net [driving_inst $parent]]] ne "NULL" &&
              [llength [$grandparent getITerms]] <= 8} {
      set source $grandparent
      set depth "one buffer less"
    }
  }
  if {$source ne "NULL"} {
    set buffer [odb::dbInst_create $block $master eco_clock_slew_$slew_buffers]
    $buffer setLocation {*}[box_centre $over]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_clock_slew_net_$slew_buffers]
    $output setSigType CLOCK
    foreach iterm $over {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    puts "eco: clock slew up to $worst ns on [llength $over] of [llength $sinks] clock pins of $name:\
          new buffer on [$source getName], $depth"
    incr slew_buffers
  } elseif {[llength $over] == [llength $sinks]} {
    lassign [box_centre $over] x y
    set moved [list $driver]
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend moved [$iterm getInst]
      }
    }
    foreach inst $moved {
      $inst setLocation $x $y
    }
    puts "eco: clock slew up to $worst ns on [llength $over] of [llength $sinks] clock pins of $name:\
          [$driver getName] and [expr {[llength $moved] - 1}] dummy loads move to ([ord::dbu_to_microns $x],\
          [ord::dbu_to_microns $y])"
    incr slew_moves
  } else {
    puts "eco: clock slew up to $worst ns on [llength $over] of [llength $sinks] clock pins of $name\
          left: no free load on the two nets above it"
  }
}
puts "eco: clock slew: $slew_buffers new buffers, $slew_moves leaf buffers moved"

# CAPACITANCE
# A driver over its capacitance limit at the slow corner takes the next drive of its function; the retry
# write-data registers that feed the SRAMs' data inputs are such drivers.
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

sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
set resized 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit cap slack]} {
    incr resized [resize [pin_inst $name] "$cap pF (limit $limit)"]
  }
}
puts "eco: $resized drivers resized for capacitance"

# SLEW
# A pin over its slew limit at the slow corner: the cell that drives its net takes the next drive of its
# function, up to three steps, until the pin meets the limit. On the first layout at the outline a drive-4
# channel buffer drove 490 um of wire (393 fF) into an SRAM data input, at 1.31 ns against 0.595, and sizing for
# capacitance alone left it.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set found {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      lappend found [list $name $limit $slew]
    }
  }
  return $found
}

proc slew_driver {pin} {
  set inst [pin_inst $pin]
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  if {$iterm eq "NULL"} {
    error "eco: $pin has no pin in the database"
  }
  if {[$iterm isOutputSignal]} {
    return $inst
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

set slew_resized 0
for {set step 0} {$step < 3} {incr step} {
  set violators [slew_violators]
  if {![llength $violators]} {
    break
  }
  set done {}
  foreach violator $violators {
    lassign $violator pin limit slew
    set driver [slew_driver $pin]
    if {$driver eq "NULL"} {
      puts "eco: slew $slew ns at $pin (limit $limit) left: a port drives it"
      continue
    }
    if {[lsearch -exact $done $driver] >= 0} {
      continue
    }
    lappend done $driver
    incr slew_resized [resize $driver "slew $slew ns at $pin (limit $limit)"]
  }
}
foreach violator [slew_violators] {
  puts "eco: slew [lindex $violator 2] ns at [lindex $violator 0] left (limit [lindex $violator 1])"
}
puts "eco: $slew_resized resizes for slew"

# ANTENNAS
# A gate near or over the antenna ratio takes the next drive of its cell, whose larger input gate lowers the ratio
# whatever the wires: on the third layout the router's repair put five diodes on one such net in five rounds and
# left the ratio at the gate unchanged, since the long Metal2 piece at that gate reached none of them below
# Metal3.
# The router's checker sums the metal from Metal2 up and leaves out the Metal1 of the pins, which the kit's deck
# counts; on r4_eco the deck read each of the four gates that it failed 0.75 to 6.54 above the checker, one gate
# with 195.22 here and 201.76 there. A gate is therefore repaired once its cumulative ratio reaches
# ANTENNA_SHARE of the limit, from the checker's full report (every pin of every net, some 220 MB at this size),
# which awk reads. Only limits with no diffusion credit bind: a gate whose driver joins it below a layer is
# allowed thousands there.
set ::antenna_share 0.95
proc antenna_victims {report} {
  set violations [check_antennas -verbose -report_file $report]
  if {![file exists $report]} {
    error "eco: check_antennas wrote no $report"
  }
  set found [exec awk -v share=$::antenna_share {
    /^  Pin:/ { pin = $2; next }
    /Cumulative area ratio:/ {
      ratio = $4
      if ((getline line) <= 0) { exit 2 }
      if (line ~ /Required ratio: +[0-9.]+ \(Cumulative area\)/) {
        split(line, field, " ")
        limit = field[3] + 0
        if (limit > 0 && ratio + 0 >= share * limit) { print pin, ratio, limit }
      }
    }
  } $report]
  set victims {}
  set worst {}
  foreach {pin ratio limit} $found {
    if {[dict exists $worst $pin] && [dict get $worst $pin] >= $ratio} {
      continue
    }
    if {![dict exists $worst $pin]} {
      lappend victims $pin
    }
    dict set worst $pin $ratio
  }
  foreach pin $victims {
    puts "eco: antenna ratio [dict get $worst $pin] at $pin"
  }
  if {$violations > 0 && ![llength $victims]} {
    error "eco: check_antennas found $violations violations that $report does not name"
  }
  # The full report is large; the victims are in the log.
  file delete $report
  return $victims
}

# A macro input has no larger drive. It gets a diode beside the pin instead, outside the strip kept clear along
# the macro's pin edge, as the flow gives the SRAMs' signal pins. The clock pins have none from the flow, and a
# leaf buffer moved for clock slew can leave a long wire into one.
# A cell with no larger drive, such as a hold delay cell at the end of a channel net, gets a buffer in front of
# the pin, whose larger input gate takes the wire. Every delay cell has the same input gate, so another one would
# not help.
set ::eco_diodes 0
set ::eco_antenna_buffers 0
proc protect_gate {pin} {
  set why "the antenna ratio at $pin"
  set inst [pin_inst $pin]
  if {![[$inst getMaster] isBlock]} {
    if {[resize $inst $why]} {
      return 1
    }
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    lassign [$inst getLocation] x y
    set n $::eco_antenna_buffers
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta_pin $iterm] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_antenna_buffer_$n -net_name eco_antenna_net_$n
    puts "eco: buffer eco_antenna_buffer_$n in front of $pin for $why"
    incr ::eco_antenna_buffers
    return 1
  }
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set strip [ord::microns_to_dbu 7.0]
  set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] + $strip : [$box yMin] - $strip - [$diode getHeight]}]
  set cell [odb::dbInst_create $block $diode eco_diode_$::eco_diodes]
  incr ::eco_diodes
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  puts "eco: diode [$cell getName] beside $pin for $why"
  return 1
}

foreach pin [antenna_victims $::env(REPORTS_DIR)/5_eco_antenna_in.log] {
  protect_gate $pin
}

# SETUP
# Sizing only, on the sign-off parasitics: no cell moves far and no new net appears.
repair_timing -setup -setup_margin 0.05 -sequence sizeup -verbose
report_worst_slack -max

# PORT BUFFERS
# An output port whose net is driven by logic and also feeds logic (a scan chain's last register, say) gets a
# buffer of its own, placed beside the port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {![llength $loads] || ($driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]])} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "eco: port $name not found by the timer"
  }
  set port [sta::get_port_pin $port]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 5000)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $port -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  puts "eco: port $name shared its net with [llength $loads] loads and gets a buffer"
  incr port_buffers
}

# An input port whose net reaches logic directly gets a buffer beside the port for those loads; antenna diodes
# stay on the port's net. On r3 the scan stitching had joined scan_in[5] straight to its chain's first flop, and
# on r1 only a hold buffer of the flow's repair stood between them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic {}
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
      continue
    }
    lappend loads $iterm
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      lappend logic $iterm
    }
  }
  if {![llength $logic]} {
    continue
  }
  set name [string map {\\[ [ \\] ]} [$bterm getName]]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 5000)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  puts "eco: input port $name reached [llength $logic] logic pins directly and gets a buffer"
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# HOLD
# Misses with 0.02 ns to spare at the fast corner get a delay cell right at their endpoint pin (or output port),
# so only that load is slowed, where the endpoint has setup slack for it (a delay cell costs up to 1 ns at slow).
set ::eco_hold_cells 0
proc repair_hold {} {
  set added 0
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.02 -format end
  set report [sta::redirect_string_end]
  set names {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name slack]} {
      continue
    }
    if {[lsearch -exact $names $name] >= 0} {
      continue
    }
    lappend names $name
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] >= 0} {
      # A bus pin of a macro (A_DIN[10]) is found only by its plain name.
      set pin [get_pins -quiet $escaped]
      if {$pin eq ""} {
        set pin [get_pins $name]
      }
    } else {
      set pin [sta::get_port_pin [get_ports $escaped]]
    }
    set setup [get_property $pin slack_max]
    if {$setup < 1.2} {
      puts "eco: hold at $name ($slack ns) left, setup slack $setup"
      continue
    }
    set cell [expr {$slack < -0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set n $::eco_hold_cells
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_pin_$n -net_name eco_hold_pin_net_$n
    puts "eco: hold at $name ($slack ns): $cell at the pin"
    incr ::eco_hold_cells
    incr added
  }
  puts "eco: $added delay cells at load pins"
  return $added
}
repair_hold

# PLACE AND ROUTE THE CHANGES
place_changed $before
set after [snapshot]
set nets [touched_nets $before $after]
puts "eco: [llength $nets] nets touched, wires of [destroy_wires $nets] removed: [lrange [lsort $nets] 0 40]"
global_route -end_incremental
route

# ANTENNAS AFTER THE REROUTE
# The same repair for gates that the new wires leave over the ratio, with their nets routed again, up to three
# times.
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
      incr count [protect_gate $pin]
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

# HOLD ON THE NEW WIRES
# Every step above times the layout on sign-off's extraction of the database before the repair, which new and
# rerouted wires do not match. On the first layout at the outline, a clock net whose pins the slew step had
# changed was routed again with 0.25 ns of slew at an SRAM clock pin at the fast corner, and ten inputs of that
# SRAM then missed hold by 0.08 ns at sign-off, unseen here. So the routed result is extracted again, with the
# flow's own rules as its final report uses them, read for both corners, and hold is repaired as above, routed
# and checked again, up to two rounds. The extraction runs in a session of its own on a copy of the database:
# extract_parasitics drops the router's patches from the database it runs on, and a repair that extracted in
# its own session left 16,668 Metal2 wires under the minimum area.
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

for {set round 0} {$round < 2} {incr round} {
  set spef [routed_parasitics $round]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_state "routed, round $round (the flow's extraction)"
  set before [snapshot]
  global_route -start_incremental
  if {![repair_hold]} {
    global_route -end_incremental
    break
  }
  place_changed $before
  set nets [touched_nets $before [snapshot]]
  puts "eco: hold round $round: wires of [destroy_wires $nets] nets removed"
  global_route -end_incremental
  route
  antenna_rounds hold_$round
}
file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/5_eco_routed_*.spef]
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.log

# FINISH
report_state "after (the last extraction; wires of the last round's nets are new)"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
