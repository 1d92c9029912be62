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

proc add_buffer {name point input} {
  lassign [clear_point {*}$point] x y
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
# puts fewer buffers on obstacles.
proc route_trunk {input from to prefix last_name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {round(double($length) / $::trunk_spacing)}]
  if {$last_name ne ""} {
    set count [expr {max(1, $count)}]
  }
  if {$count == 0} {
    return $input
  }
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
  foreach point $points {
    incr ::trunk_count
    set name [expr {$point eq [lindex $points end] && $last_name ne "" ? $last_name : "${prefix}_$::trunk_count"}]
    set net [add_buffer $name $point $net]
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

  # TRUNK
  # Each tap takes at most 512 register sinks, so the tree builder needs no more than three levels of
  # eight below it.
  set depth [expr {int(ceil(log([llength $sinks] / 512.0) / log(2)))}]
  lassign [$mux getLocation] x y
  incr ::trunk_count
  set net [add_buffer clock_trunk_${domain}_$::trunk_count [list $x $y] $root]
  set target [centroid $sinks]
  set net [route_trunk $net [list $x $y] $target clock_trunk_$domain ""]
  set first_tap [llength $::clock_taps]
  set ::trunk_nets {}
  set ::trunk_outliers {}
  build_trunk $net $target $sinks $depth $domain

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
