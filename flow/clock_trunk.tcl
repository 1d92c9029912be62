set ::trunk_block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
# A trunk buffer drives about 800 um of wire. At the slow corner a buf_16 stage costs more than that much wire,
# and buffers every 400 um made the trunk slower.
set ::trunk_spacing [ord::microns_to_dbu 800.0]
set ::trunk_count 0
set core [$::trunk_block getCoreArea]
set ::trunk_core [list [$core xMin] [$core yMin] [expr {[$core xMax] - [$::trunk_master getWidth]}] \
                    [expr {[$core yMax] - [$::trunk_master getHeight]}]]

# OBSTACLES
# Trunk buffers keep 10 um off the macros and out of the hard blockages. Wires may cross both on Metal5.
set ::trunk_obstacles {}
set halo [ord::microns_to_dbu 10.0]
foreach inst [$::trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$::trunk_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# SRAM CHANNELS
# The soft blockages that span the SRAM column mark its channels.
set tolerance [ord::microns_to_dbu 1.0]
set ::column_west {}
foreach inst [$::trunk_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && abs([$box xMax] - [$core xMax]) <= $tolerance} {
    if {$::column_west eq "" || [$box xMin] < $::column_west} {
      set ::column_west [$box xMin]
    }
  }
}
set ::trunk_channels {}
foreach blockage [$::trunk_block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && $::column_west ne "" && abs([$box xMin] - $::column_west) <= $tolerance &&
      abs([$box xMax] - [$core xMax]) <= $tolerance} {
    lappend ::trunk_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc channel_of {x y} {
  set index 0
  foreach channel $::trunk_channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# DELAY ESTIMATES
# Both are fitted to the global-route timing of the trunk at the slow corner. A trunk stage costs 0.11 ns for the
# buffer and 0.19 ns per mm of wire before it. Below a tap, the tree builder's levels cost more as the tap grows.
proc stage_delay {length} {
  expr {0.11 + 0.19e-3 * [ord::dbu_to_microns $length]}
}

proc tree_delay {count} {
  set table {32 0.28 43 0.32 89 0.46 171 0.50 342 0.60 512 0.65}
  lassign $table last_size last_delay
  if {$count <= $last_size} {
    return $last_delay
  }
  foreach {size delay} [lrange $table 2 end] {
    if {$count <= $size} {
      set fraction [expr {(log($count) - log($last_size)) / (log($size) - log($last_size))}]
      return [expr {$last_delay + ($delay - $last_delay) * $fraction}]
    }
    set last_size $size
    set last_delay $delay
  }
  return $last_delay
}

proc inside_obstacle {x y} {
  foreach box $::trunk_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Moves a point to the nearest edge of any obstacle that holds it, and into the core.
proc clear_point {x y} {
  lassign $::trunk_core core_x0 core_y0 core_x1 core_y1
  for {set step 0} {$step < 4} {incr step} {
    set x [expr {min(max($x, $core_x0), $core_x1)}]
    set y [expr {min(max($y, $core_y0), $core_y1)}]
    set box [inside_obstacle $x $y]
    if {$box eq ""} {
      break
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach {distance point} [list [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
                                   [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]] {
      lassign $point px py
      if {$px < $core_x0 || $px > $core_x1 || $py < $core_y0 || $py > $core_y1} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

proc add_buffer {name point input length} {
  lassign [clear_point {*}$point] x y
  dict set ::estimate $name [expr {[dict get $::estimate [$input getName]] + [stage_delay $length]}]
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::trunk_block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Buffers evenly spaced on an L-shaped path, the last at the end point. The path turns at the corner that
# puts fewer buffers on obstacles. A branch point always gets its buffer, even after a short hop. Without it the
# branch's children were routed from a point where no buffer stood, and 19 taps of clk_core ended on one net.
proc route_trunk {input from to prefix last_name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, round(double($length) / $::trunk_spacing))}]
  set best {}
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
    set points {}
    set blocked 0
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {double($length) * $index / $count}]
      if {$along <= $first} {
        set fraction [expr {$first > 0 ? $along / $first : 1.0}]
        set point [list [expr {round($x0 + ($xc - $x0) * $fraction)}] [expr {round($y0 + ($yc - $y0) * $fraction)}]]
      } else {
        set fraction [expr {($along - $first) / double($length - $first)}]
        set point [list [expr {round($xc + ($x1 - $xc) * $fraction)}] [expr {round($yc + ($y1 - $yc) * $fraction)}]]
      }
      lappend points $point
      if {[inside_obstacle {*}$point] ne ""} {
        incr blocked
      }
    }
    if {$best eq "" || $blocked < [lindex $best 0]} {
      set best [list $blocked $points]
    }
  }
  set net $input
  set points [lindex $best 1]
  set previous $from
  foreach point $points {
    incr ::trunk_count
    set name [expr {$point eq [lindex $points end] && $last_name ne "" ? $last_name : "${prefix}_$::trunk_count"}]
    set hop [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set net [add_buffer $name $point $net $hop]
    set previous $point
    if {$name ne $last_name} {
      lappend ::trunk_nets [list $net {*}$point]
    }
  }
  return $net
}

proc centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

proc half_perimeter {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halves the sinks at the median in x or in y, whichever gives the smaller boxes round the halves.
proc split_sinks {sinks} {
  set best {}
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set size [expr {[half_perimeter [lindex $halves 0]] + [half_perimeter [lindex $halves 1]]}]
    if {$best eq "" || $size < [lindex $best 0]} {
      set best [list $size $halves]
    }
  }
  return [lindex $best 1]
}

# A group of sinks becomes a tap at the planned depth, unless outlying sinks stretch its box beyond 800 um
# (width plus height). It is then halved again, so that the outliers do not slow the whole group's tree.
proc is_tap {sinks depth} {
  expr {$depth <= 0 && [half_perimeter $sinks] <= [ord::microns_to_dbu 800.0]}
}

# A branch point drives one trunk for each half of its sinks, down to the taps, whose nets take the sinks. A half
# of fewer than 32 sinks that is still too spread out for a tap is left for the outlying trunks.
proc build_trunk {net point sinks depth domain} {
  if {[is_tap $sinks $depth]} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend ::clock_taps [$net getName]
    lappend ::tap_estimates [list [dict get $::estimate [$net getName]] [llength $sinks]]
    return
  }
  foreach half [split_sinks $sinks] {
    if {[llength $half] < 32 && ![is_tap $half [expr {$depth - 1}]]} {
      lappend ::trunk_outliers $half
      continue
    }
    set target [centroid $half]
    set last_name [expr {[is_tap $half [expr {$depth - 1}]] ? "clock_tap_${domain}_[llength $::clock_taps]" : ""}]
    set branch [route_trunk $net $point $target clock_trunk_$domain $last_name]
    build_trunk $branch $target $half [expr {$depth - 1}] $domain
  }
}

# FAST CLOCK DOMAINS
set ::clock_taps {}
set ::clock_sram_pins {}
foreach {port controller domain} {clk_core u_core_occ core clk_link u_link_occ link} {
  set mux ""
  set gate ""
  foreach inst [$::trunk_block getInsts] {
    if {[string match "$controller.u_clock_mux.*" [$inst getName]]} {
      set mux $inst
    }
    if {[string match "$controller.u_clock_gate.*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate $inst
    }
  }
  if {$mux eq "" || $gate eq ""} {
    error "clock trunk: no clock mux or gate found in $controller"
  }
  set root [[$mux findITerm X] getNet]

  # The controller's own flops stay on the port clock behind one buffer, apart from the register tree.
  set port_net [[$::trunk_block findBTerm $port] getNet]
  set flops {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] > 8} {
    error "clock trunk: $port drives [llength $flops] controller pins, more than one buffer may take"
  }
  set controller_net [odb::dbNet_create $::trunk_block clock_${domain}_controller]
  $controller_net setSigType CLOCK
  set sinks [lmap iterm $flops {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $controller_net
  }
  set controller_buffer [odb::dbInst_create $::trunk_block $::trunk_master clock_${domain}_controller]
  $controller_buffer setLocation {*}[clear_point {*}[centroid $sinks]]
  $controller_buffer setPlacementStatus PLACED
  [$controller_buffer findITerm A] connect $port_net
  [$controller_buffer findITerm X] connect $controller_net

  # SRAM clock pins leave the tree builder, which would give them a macro tree of their own, and join the
  # register tree once it is built.
  set sinks {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $mux} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend ::clock_sram_pins [list [$inst getName] [[$iterm getMTerm] getName] $domain]
      $iterm disconnect
    } else {
      lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }

  # Registers in an SRAM channel are kept apart for a trunk of their own.
  set channel_sinks [lrepeat [llength $::trunk_channels] {}]
  set logic_sinks {}
  foreach sink $sinks {
    set index [channel_of {*}[lrange $sink 1 2]]
    if {$index < 0} {
      lappend logic_sinks $sink
    } else {
      lset channel_sinks $index [linsert [lindex $channel_sinks $index] end $sink]
    }
  }

  # TRUNK
  # Each tap takes at most 512 register sinks, so the tree builder needs no more than three levels of
  # eight below it.
  set depth [expr {int(ceil(log([llength $logic_sinks] / 512.0) / log(2)))}]
  lassign [$mux getLocation] x y
  incr ::trunk_count
  set ::estimate [dict create [$root getName] 0.0]
  set net [add_buffer clock_trunk_${domain}_$::trunk_count [list $x $y] $root 0]
  set target [centroid $logic_sinks]
  set net [route_trunk $net [list $x $y] $target clock_trunk_$domain ""]
  set first_tap [llength $::clock_taps]
  set ::trunk_nets {}
  set ::trunk_outliers {}
  set ::tap_estimates {}
  build_trunk $net $target $logic_sinks $depth $domain

  # OUTLYING SINKS
  # Small groups of sinks far from the rest take a trunk of their own from the nearest trunk buffer with a
  # free load, rather than one through the branch points of the larger group that they were sorted into.
  set groups $::trunk_outliers
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] > 1 && ![is_tap $group 0]} {
      lappend groups {*}[split_sinks $group]
      continue
    }
    # A trunk buffer takes at most three loads. One that drove seven taps (650 fF) put 0.7 ns into their
    # branch and 0.87 ns of skew into clk_link.
    set target [centroid $group]
    set best {}
    foreach limit {3 7} {
      foreach entry $::trunk_nets {
        lassign $entry source sx sy
        set distance [expr {abs($sx - [lindex $target 0]) + abs($sy - [lindex $target 1])}]
        if {[llength [$source getITerms]] <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $source $sx $sy]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    lassign $best distance source sx sy
    set tap [route_trunk $source [list $sx $sy] $target clock_trunk_$domain "clock_tap_${domain}_[llength $::clock_taps]"]
    build_trunk $tap $target $group 0 $domain
  }

  # SRAM CHANNELS
  # Each channel's registers hang on one entry buffer just west of its mouth, and on taps inside that channel
  # only. A tap that spanned two channels put 0.53 ns into its own tree. The entry is fed from the trunk buffer
  # with one or two loads whose estimated arrival, carried through the entry and the taps' shallow trees, lands
  # nearest the mean estimated arrival of the other registers.
  set total 0.0
  set count 0
  foreach tap $::tap_estimates {
    lassign $tap tap_arrival size
    set total [expr {$total + ($tap_arrival + [tree_delay $size]) * $size}]
    incr count $size
  }
  set goal [expr {$total / $count}]
  foreach channel $::trunk_channels group $channel_sinks {
    if {![llength $group]} {
      continue
    }
    lassign $channel cx0 cy0 cx1 cy1
    set mouth [clear_point [expr {$::column_west - [ord::microns_to_dbu 20.0]}] [expr {($cy0 + $cy1) / 2}]]
    set pieces [list $group]
    if {[llength $group] > 1} {
      set pieces [split_sinks $group]
    }
    while {1} {
      set wide [lsearch -exact [lmap piece $pieces {expr {[llength $piece] > 1 && ![is_tap $piece 0]}}] 1]
      if {$wide < 0} {
        break
      }
      set pieces [lreplace $pieces $wide $wide {*}[split_sinks [lindex $pieces $wide]]]
    }
    set below 0.0
    foreach piece $pieces {
      set hop [expr {abs([lindex [centroid $piece] 0] - [lindex $mouth 0]) + abs([lindex [centroid $piece] 1] - [lindex $mouth 1])}]
      set below [expr {$below + ([stage_delay $hop] + [tree_delay [llength $piece]]) * [llength $piece]}]
    }
    set below [expr {$below / [llength $group]}]

    set best {}
    foreach entry $::trunk_nets {
      lassign $entry source sx sy
      set loads [expr {[llength [$source getITerms]] - 1}]
      if {$loads < 1 || $loads > 2} {
        continue
      }
      set length [expr {abs($sx - [lindex $mouth 0]) + abs($sy - [lindex $mouth 1])}]
      set stages [expr {max(1, round(double($length) / $::trunk_spacing))}]
      set arrival [expr {[dict get $::estimate [$source getName]] + $stages * [stage_delay 0] + [stage_delay $length] - [stage_delay 0] + $below}]
      # A buffer that already drives two loads is slowed by a third.
      set cost [expr {abs($arrival - $goal) + ($loads == 2 ? 0.02 : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $source $sx $sy $arrival]
      }
    }
    if {$best eq ""} {
      error "clock trunk: no trunk buffer of $domain can feed the channel at [ord::dbu_to_microns $cy0] um"
    }
    lassign $best cost source sx sy arrival
    incr ::trunk_count
    set entry_net [route_trunk $source [list $sx $sy] $mouth clock_trunk_$domain clock_trunk_${domain}_$::trunk_count]
    foreach piece $pieces {
      set tap [route_trunk $entry_net $mouth [centroid $piece] clock_trunk_$domain "clock_tap_${domain}_[llength $::clock_taps]"]
      build_trunk $tap [centroid $piece] $piece 0 $domain
    }
    puts [format "clock trunk %s: channel at %.0f um, %d sinks on %d taps, fed from %s, %.2f ns estimated against %.2f ns" \
            $domain [ord::dbu_to_microns [expr {($cy0 + $cy1) / 2}]] [llength $group] [llength $pieces] [$source getName] $arrival $goal]
  }

  # Branch buffers whose groups all went to outlying trunks are left without loads.
  set removed 1
  while {$removed} {
    set removed 0
    foreach entry $::trunk_nets {
      set net [lindex $entry 0]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $entry]
        set removed 1
        break
      }
    }
  }
  puts "clock trunk $domain: [llength $sinks] sinks on taps $first_tap to [expr {[llength $::clock_taps] - 1}]"
}

global_connect

# The tree builder works below the taps only, and builds the ring clock and scan_clk from their roots.
set other_nets {}
foreach inst [$::trunk_block getInsts] {
  if {[string match u_ring_clock_mux.* [$inst getName]]} {
    lappend other_nets [[[$inst findITerm X] getNet] getName]
  }
}
lappend other_nets [[[$::trunk_block findBTerm scan_clk] getNet] getName]
if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
  error "clock trunk: CTS_ARGS must hold the tree builder's flags"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::clock_taps $other_nets}"
puts "clock trunk: clock_tree_synthesis $::env(CTS_ARGS)"
