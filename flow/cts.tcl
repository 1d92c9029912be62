# The port budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SRIO_SDC_FILE)
estimate_parasitics -placement

# Walks a fast domain's tree from its controller's mux through the buffers. Gives the tree nets as
# {net x y loads arrival} and the register clock pins as {x y arrival tap}.
proc walk_clock_tree {controller} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "$controller.u_clock_mux.*" [$inst getName]]} {
      set mux $inst
    }
  }
  set tree_nets {}
  set registers {}
  set queue [list [list [[$mux findITerm X] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net tap
    set queue [lrange $queue 1 end]
    if {[string match clock_tap_* [$net getName]]} {
      set tap [$net getName]
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $tap]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers [list {*}[lrange [$iterm getAvgXY] 1 2] [get_property $pin arrival_max_rise] $tap]
      }
    }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend tree_nets [list $net {*}[lrange [$driver getAvgXY] 1 2] $loads [get_property $pin arrival_max_rise]]
  }
  return [list $tree_nets $registers]
}

# FANOUT
# Where the tree builder's levels collapse under a small tap, or trunk branches meet, one buffer can drive more
# than the kit's fanout limit of 8. Its loads are then split along the wider side of their box into groups of 8,
# each behind a buffer of its own.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  return $loads
}

# Splits a clock net's loads along the wider side of their box into groups of at most size, each behind a
# buffer of its own at the group's centre.
proc split_clock_net {net size suffix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set loads [clock_loads $net]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name [$net getName]_${suffix}_[expr {$first / $size}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
                        [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  }
}

set split 1
while {$split} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= 9} {
      continue
    }
    if {[llength [clock_loads $net]] <= 8} {
      continue
    }
    split_clock_net $net 8 fanout
    set split 1
  }
}
global_connect
estimate_parasitics -placement

# CLOCK SLEW
# The tree builder can put registers on both sides of an SRAM on one leaf net. Its wire then runs round the
# macro, which gave 350 ps of clock slew at typical on the first routed layout (limit 150 ps) while the
# placement estimate showed 100 ps. Such a net is cut at its widest gap, and each register of the smaller side
# moves to the nearest leaf net of its domain on its own side that has a free load and arrives within 0.1 ns
# of its own (0.2 ns within 200 um, where no closer one is found). The rest get a leaf buffer of their own.
# On variant fp14, 14 registers still had up to 175 ps where their leaf buffer stood across the macro.
# Halving such nets behind new buffers instead added 0.3 ns of insertion.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {points macro_boxes} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

# Leaf nets of the two fast domains drive registers and dummy loads only: {net x y arrival domain}
set domain_of {}
foreach controller {u_core_occ u_link_occ} {
  lassign [walk_clock_tree $controller] tree_nets registers
  foreach tree_net $tree_nets {
    dict set domain_of [[lindex $tree_net 0] getName] $controller
  }
}
set leaf_nets {}
foreach net [$block getNets] {
  if {![dict exists $domain_of [$net getName]] || [llength [clock_loads $net]] < 1} {
    continue
  }
  # The tree builder's dummy loads include buffers, whose outputs are left open.
  set leaf 1
  foreach load [clock_loads $net] {
    set inst [[lindex $load 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      set leaf 0
      break
    }
  }
  set driver [$net getFirstOutput]
  if {!$leaf || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  lappend leaf_nets [list $net {*}[lrange [$driver getAvgXY] 1 2] [get_property $pin arrival_max_rise] \
                          [dict get $domain_of [$net getName]]]
}

set moved 0
set side_buffers 0
set relocated 0
set stranded {}
foreach entry $leaf_nets {
  lassign $entry net dx dy arrival domain
  set loads [clock_loads $net]
  set load_points [lmap load $loads {lrange $load 1 2}]
  if {![crosses_macro [concat [list [list $dx $dy]] $load_points] $macro_boxes]} {
    continue
  }

  # A leaf buffer on the far side of an SRAM from all its loads moves to their centre, so that only its input
  # wire runs round the macro.
  if {![crosses_macro $load_points $macro_boxes]} {
    set driver [[$net getFirstOutput] getInst]
    $driver setLocation [expr {round([tcl::mathop::+ {*}[lmap point $load_points {lindex $point 0}]] / double([llength $load_points]))}] \
                        [expr {round([tcl::mathop::+ {*}[lmap point $load_points {lindex $point 1}]] / double([llength $load_points]))}]
    incr relocated
    continue
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $index $loads]
  set cut 1
  set widest -1
  for {set position 1} {$position < [llength $loads]} {incr position} {
    set gap [expr {[lindex $loads $position $index] - [lindex $loads [expr {$position - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $position
    }
  }
  set first [lrange $loads 0 [expr {$cut - 1}]]
  set second [lrange $loads $cut end]
  set movers [expr {[llength $first] <= [llength $second] ? $first : $second}]
  foreach load $movers {
    lassign $load iterm x y
    set best {}
    foreach {window reach} {0.1 100.0 0.2 200.0} {
      foreach candidate $leaf_nets {
        lassign $candidate other ox oy other_arrival other_domain
        if {$other eq $net || $other_domain ne $domain || abs($other_arrival - $arrival) > $window ||
            [llength [$other getITerms]] > 8} {
          continue
        }
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance > [ord::microns_to_dbu $reach] || ($best ne "" && $distance >= [lindex $best 0])} {
          continue
        }
        if {[crosses_macro [list [list $ox $oy] [list $x $y]] $macro_boxes]} {
          continue
        }
        set best [list $distance $other]
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      lappend stranded $load
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved
  }

  # Where the loads that stay all lie across the SRAM from their leaf buffer, the buffer moves to them. On r1 the
  # leaf buffers of the registers between the column and the keep-out stood in the script channel below, and
  # their 300 um wires over the SRAM gave the latest clk_core sinks.
  set staying {}
  foreach load [clock_loads $net] {
    if {[lsearch -exact -index 0 $stranded [lindex $load 0]] < 0} {
      lappend staying [lrange $load 1 2]
    }
  }
  if {[llength $staying] && ![crosses_macro $staying $macro_boxes] &&
      [crosses_macro [concat [list [list $dx $dy]] $staying] $macro_boxes]} {
    [[$net getFirstOutput] getInst] setLocation \
      [expr {round([tcl::mathop::+ {*}[lmap point $staying {lindex $point 0}]] / double([llength $staying]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap point $staying {lindex $point 1}]] / double([llength $staying]))}]
    incr relocated
  }

  # Registers that found no such net get a leaf buffer of their own on their side, fed from the net that
  # feeds the leaf buffer, so that they keep its depth.
  if {![llength $stranded]} {
    continue
  }
  set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    puts "clock slew: [llength $stranded] registers left on [$net getName], its parent net is full"
    set stranded {}
    continue
  }
  set name [$net getName]_side
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap load $stranded {lindex $load 1}]] / double([llength $stranded]))}] \
                      [expr {round([tcl::mathop::+ {*}[lmap load $stranded {lindex $load 2}]] / double([llength $stranded]))}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach load $stranded {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $output
  incr side_buffers
  set stranded {}
}
global_connect
puts "clock slew: $moved registers moved off leaf nets that cross an SRAM, $side_buffers side buffers, $relocated leaf buffers moved to their loads"
estimate_parasitics -placement

# EARLY TAPS
# A tap with few sinks gets a shallow tree or none, so its sinks would arrive well ahead of the rest. Buffers
# in series at its root bring its earliest sink to within 0.4 ns of the latest sink of the domain. A tap whose
# own latest sink lies within one buffer (0.12 ns) of the domain's latest keeps its depth, or the loop would
# chase a tap whose sinks spread by more than 0.4 ns.
foreach controller {u_core_occ u_link_occ} {
  for {set round 0} {$round < 12} {incr round} {
    lassign [walk_clock_tree $controller] tree_nets registers
    set latest [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 2}]]
    set earliest {}
    set tap_latest {}
    foreach register $registers {
      lassign $register x y arrival tap
      if {![dict exists $earliest $tap] || $arrival < [dict get $earliest $tap]} {
        dict set earliest $tap $arrival
      }
      if {![dict exists $tap_latest $tap] || $arrival > [dict get $tap_latest $tap]} {
        dict set tap_latest $tap $arrival
      }
    }
    set early {}
    dict for {tap arrival} $earliest {
      if {$tap ne "" && $arrival < $latest - 0.4 && [dict get $tap_latest $tap] < $latest - 0.12} {
        lappend early $tap
      }
    }
    if {![llength $early]} {
      break
    }
    foreach tap $early {
      set net [$block findNet $tap]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
      set name ${tap}_delay_$round
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation {*}[[$block findInst $tap] getLocation]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
    }
    global_connect
    puts "early taps: one more buffer at [llength $early] taps of $controller's tree"
    estimate_parasitics -placement
  }
  lassign [walk_clock_tree $controller] tree_nets registers
  set arrivals [lmap register $registers {lindex $register 2}]
  puts [format "early taps: %s's registers from %.3f to %.3f ns" $controller \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# SRAM CLOCK PINS
# Each SRAM clock pin joins one of the 16 nearest tree nets of its domain with a free load, the one whose
# arrival lies nearest 0.15 ns ahead of the 32 registers nearest to the pin. An early SRAM clock helps the
# read path and the hold on the SRAM inputs, and 0.3 ns ahead is the most that the domain's skew allows.
# A tree net across another SRAM is taken only when no other is free. A leaf net 331 um away in the channel
# below, with its wire over RS3, made the clock pin of RS4 the latest sink of clk_link.
foreach {controller domain} {u_core_occ core u_link_occ link} {
  lassign [walk_clock_tree $controller] tree_nets registers
  foreach sram_pin $::clock_sram_pins {
    lassign $sram_pin inst_name pin_name pin_domain
    if {$pin_domain ne $domain} {
      continue
    }
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm $pin_name]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set box [$sram getBBox]
    set other_boxes [lsearch -all -inline -not -exact $macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    set by_distance [lsort -real -index 0 [lmap register $registers {
      lassign $register rx ry arrival
      list [expr {abs($rx - $x) + abs($ry - $y)}] $arrival
    }]]
    set near [lmap register [lrange $by_distance 0 31] {lindex $register 1}]
    set mean [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
    set free {}
    set across {}
    foreach candidate $tree_nets {
      lassign $candidate net nx ny loads arrival
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      set entry [list [expr {abs($nx - $x) + abs($ny - $y)}] $net $arrival]
      if {[crosses_macro [list [list $nx $ny] [list $x $y]] $other_boxes]} {
        lappend across $entry
      } else {
        lappend free $entry
      }
    }
    if {![llength $free]} {
      set free $across
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $free] 0 15] {
      lassign $candidate distance net arrival
      set error [expr {abs($mean - 0.15 - $arrival)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $arrival $distance]
      }
    }
    lassign $best error net arrival distance
    $iterm connect $net
    puts [format "SRAM clock: %s on %s at %.0f um, %.3f ns ahead of the registers around it" \
            $inst_name [$net getName] [ord::dbu_to_microns $distance] [expr {$mean - $arrival}]]
  }
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement

source [file join [file dirname [info script]] unique_names.tcl]
