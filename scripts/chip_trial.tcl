set passed 0
set failed 0

proc give_up {message} {
  puts "FAIL $message"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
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

proc summary {problems} {
  set text [join [lrange $problems 0 4] {; }]
  if {[llength $problems] > 5} {
    append text " ([llength $problems] in all)"
  }
  return $text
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

proc read_commands {file} {
  set input [open $file]
  set commands {}
  set command ""
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*#} $line]} continue
    append command " " [string trimright $line "\\"]
    if {[string index $line end] ne "\\"} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $input
  return $commands
}

require {STAGE OUT_DIR BLOCK_SDC}
set out $::env(OUT_DIR)
set block_name srio_exerciser
set instance u_$block_name

if {$::env(STAGE) eq "layout"} {

  require {TECH_LEF CELL_LEF BLOCK_LEF PLL_LEF CELL_LIBS NETLIST RC_TCL MARGIN KEEPOUT KEEPOUT_CLOCK THREADS}
  require_files [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(BLOCK_LEF) $::env(PLL_LEF) $::env(CELL_LIBS) \
    $::env(NETLIST) $::env(RC_TCL) $::env(BLOCK_SDC)]
  set_thread_count $::env(THREADS)

  # DESIGN
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(BLOCK_LEF)
  read_lef $::env(PLL_LEF)
  foreach file $::env(CELL_LIBS) {
    read_liberty $file
  }
  if {[info exists ::env(CTS_BLOCK_LIB)]} {
    read_liberty $::env(CTS_BLOCK_LIB)
  }
  read_verilog $::env(NETLIST)
  link_design chip_trial
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  proc to_um {value} {
    return [expr {double($value) / $::dbu}]
  }

  # FLOORPLAN
  # The margin is a whole number of rows and of both track pitches, so the block's pins stay on the tracks that
  # it was built with.
  set macro [[$block findInst $instance] getMaster]
  set width [to_um [$macro getWidth]]
  set height [to_um [$macro getHeight]]
  set margin $::env(MARGIN)
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site CoreSite
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  source $::env(RC_TCL)

  # BLOCK AND KEEP-OUT
  place_inst -name $instance -origin [list $margin $margin] -orientation R0 -status FIRM
  cut_rows
  lassign $::env(KEEPOUT) keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set keepout [list [expr {$margin + $keepout_x0}] [expr {$margin + $keepout_y0}] \
                    [expr {$margin + $keepout_x1}] [expr {$margin + $keepout_y1}]]
  puts "floorplan: die $die_width x $die_height um, block at ($margin, $margin), keep-out [join $keepout { }]"

  # CLOCK ROOT
  # The buffer that stands for the PLL's output sits in the square's south-west corner. Rows are cut under the
  # whole block, so it is placed by hand on the row grid and fixed.
  lassign $keepout square_x0 square_y0 square_x1 square_y1
  set root [$block findInst u_$::env(KEEPOUT_CLOCK)_root]
  if {$root eq "NULL"} {
    give_up "no u_$::env(KEEPOUT_CLOCK)_root in the top netlist"
  }
  set root_x [expr {round(($square_x0 + 40) / 0.48) * 0.48}]
  set root_y [expr {round(($square_y0 + 40) / 3.78) * 3.78}]
  place_inst -name u_$::env(KEEPOUT_CLOCK)_root -origin [list $root_x $root_y] -orientation R0 -status FIRM

  # The crossing pair sits halfway up the east and west margins.
  set row_y [expr {round($die_height / 2 / 3.78) * 3.78}]
  foreach {name x} [list crossing_west [expr {round($margin / 4 / 0.48) * 0.48}] \
                         crossing_east [expr {round(($die_width - $margin * 3 / 4) / 0.48) * 0.48}]] {
    if {[$block findInst $name] eq "NULL"} {
      give_up "no $name in the top netlist"
    }
    place_inst -name $name -origin [list $x $row_y] -orientation R0 -status FIRM
  }

  # TOP PINS
  # A top pin faces the block pin that it feeds, on the die edge beyond it. The keep-out clock enters from the
  # east edge level with the buffer, so its wire crosses the square below the stand-in.
  set block_inst [$block findInst $instance]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] eq $block_inst} {
        set target [$iterm getBBox]
      }
    }
    if {$target eq ""} {
      set y [expr {round(($root_y + 1.89) / 0.42) * 0.42}]
      place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.3}
      continue
    }
    set x [to_um [expr {([$target xMin] + [$target xMax]) / 2}]]
    set y [to_um [expr {([$target yMin] + [$target yMax]) / 2}]]
    if {abs($x - $margin) < 2} {
      place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.3}
    } elseif {$y < $margin + 2} {
      place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.3 1.0}
    } elseif {$y > $margin + $height - 2} {
      place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -pin_size {0.3 1.0}
    } else {
      place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.3}
    }
  }

  # PLACEMENT
  global_placement -density 0.6 -pad_left 1 -pad_right 1

  # PLL STAND-IN
  # The stand-in takes the square's north-east corner, 20 um inside its edges. It is placed after global
  # placement, which takes the block's whole rectangle as occupied and diverges with a second macro inside it.
  set pll [odb::dbInst_create $block [[ord::get_db] findMaster pll_standin] u_pll_standin]
  set pll_size [to_um [[$pll getMaster] getWidth]]
  place_inst -name u_pll_standin -origin [list [expr {$square_x1 - 20 - $pll_size}] [expr {$square_y1 - 20 - $pll_size}]] \
    -orientation R0 -status FIRM
  detailed_placement

  # CLOCK TREES
  # With the block's model loaded, the tree builder reads its clock tree arcs and delays the chip registers' trees
  # to match the block's own insertion. The block's clock pins stay on short trees of their own.
  foreach command [read_commands $::env(BLOCK_SDC)] {
    if {[regexp {^create_clock } $command]} {
      eval $command
    }
  }
  set_wire_rc -clock -layer Metal4
  clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable
  detailed_placement
  report_cts

  # CHIP POWER GRID
  # TopMetal1 stripes up the east and west margins and TopMetal2 lines along the north and south margins form two
  # rings, VDD outside VSS. The block's supply pins are TopMetal2 straps that end 1.24 um or more inside the
  # outline, under its obstruction, where pdngen does not reach. Each strap end within 20 um of the east or
  # west edge is therefore joined by a TopMetal2 stub of its own net from the margin stripe to 2 um into the pin,
  # where the abstract leaves that way open.
  foreach {name type} {VDD POWER VSS GROUND} {
    if {[set net [$block findNet $name]] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set supply_wire($name) [odb::dbSWire_create $net ROUTED]
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  proc um {value} {
    return [expr {round($value * $::dbu)}]
  }
  proc supply_box {net layer x0 y0 x1 y1 shape} {
    odb::dbSBox_create $::supply_wire($net) [$::tech findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1] $shape
  }
  proc supply_vias {net x0 y0 x1 y1} {
    set via [$::tech findVia TopVia2EWNS]
    for {set x [expr {$x0 + 1.0}]} {$x <= $x1 - 1.0 + 1e-6} {set x [expr {$x + 2.0}]} {
      for {set y [expr {$y0 + 1.0}]} {$y <= $y1 - 1.0 + 1e-6} {set y [expr {$y + 2.0}]} {
        odb::dbSBox_create $::supply_wire($net) $via [um $x] [um $y] STRIPE
      }
    }
  }

  set ring_width 10.0
  set ring_offset {VDD 10.0 VSS 30.0}
  foreach net {VDD VSS} {
    set low [dict get $ring_offset $net]
    set west [list $low [expr {$low + $ring_width}]]
    set east [list [expr {$die_width - $low - $ring_width}] [expr {$die_width - $low}]]
    set south [list $low [expr {$low + $ring_width}]]
    set north [list [expr {$die_height - $low - $ring_width}] [expr {$die_height - $low}]]
    set stripe($net,west) $west
    set stripe($net,east) $east
    foreach side [list $west $east] {
      supply_box $net TopMetal1 [lindex $side 0] $low [lindex $side 1] [expr {$die_height - $low}] RING
    }
    foreach side [list $south $north] {
      supply_box $net TopMetal2 $low [lindex $side 0] [expr {$die_width - $low}] [lindex $side 1] RING
      foreach column [list $west $east] {
        supply_vias $net [lindex $column 0] [lindex $side 0] [lindex $column 1] [lindex $side 1]
      }
    }
  }

  set top_obstructions {}
  foreach obstruction [$macro getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
      lappend top_obstructions [lmap value [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] {to_um $value}]
    }
  }
  proc channel_open {x0 y0 x1 y1} {
    foreach box $::top_obstructions {
      lassign $box left bottom right top
      if {max($x0, $left) < min($x1, $right) && max($y0, $bottom) < min($y1, $top)} {
        return 0
      }
    }
    return 1
  }

  set reach 20.0
  set joins {VDD 0 VSS 0}
  foreach mterm [$macro getMTerms] {
    set net [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
        set x0 [expr {$margin + [to_um [$box xMin]]}]
        set x1 [expr {$margin + [to_um [$box xMax]]}]
        set y0 [expr {$margin + [to_um [$box yMin]]}]
        set y1 [expr {$margin + [to_um [$box yMax]]}]
        if {$x0 - $margin <= $reach && [channel_open 0 [expr {$y0 - $margin}] [expr {$x0 - $margin + 2.0}] [expr {$y1 - $margin}]]} {
          lassign $stripe($net,west) stripe_x0 stripe_x1
          supply_box $net TopMetal2 $stripe_x0 $y0 [expr {$x0 + 2.0}] $y1 STRIPE
          supply_vias $net $stripe_x0 $y0 $stripe_x1 $y1
          dict incr joins $net
        }
        if {$margin + $width - $x1 <= $reach && [channel_open [expr {$x1 - $margin - 2.0}] [expr {$y0 - $margin}] $width [expr {$y1 - $margin}]]} {
          lassign $stripe($net,east) stripe_x0 stripe_x1
          supply_box $net TopMetal2 [expr {$x1 - 2.0}] $y0 $stripe_x1 $y1 STRIPE
          supply_vias $net $stripe_x0 $y0 $stripe_x1 $y1
          dict incr joins $net
        }
      }
    }
  }
  puts "power grid: stubs drawn [join [lmap {net count} $joins {string cat $net " " $count}] {, }]"

  # ROUTING
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2-Metal5 0.05
  global_route -congestion_report_file $out/congestion.rpt

  # The chip's own long nets (the crossing net and the trees in the margins) need diodes, which the block's pins
  # do not, so the repair is made before the check below.
  repair_antennas
  file delete $out/route_drc.rpt
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set repairs 0
  while {[check_antennas] > 0 && $repairs < 3} {
    repair_antennas
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
    incr repairs
  }
  puts "antenna repairs after detailed routing: $repairs"

  # FILL
  # Without fill the N-wells of neighbouring cells stand closer than the kit's spacing (NW.b, NW.b1). Decap cells
  # are left out, since they break M1.b.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $out/chip_trial.odb
  write_def $out/chip_trial.def

  set violations [detailed_route_num_drvs]
  judge detailed_route [expr {$violations == 0 && [file exists $out/route_drc.rpt]}] \
    "$violations violations after the last iteration ([expr {[file exists $out/route_drc.rpt] ? "report written" : "no report"}])"
  write_db $out/chip_trial.odb

} elseif {$::env(STAGE) eq "checks"} {
  require {KEEPOUT KEEPOUT_CLOCK}
  require_files $out/chip_trial.odb
  read_db $out/chip_trial.odb
}

if {$::env(STAGE) in {layout checks}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set block_inst [$block findInst $instance]
  set origin [$block_inst getOrigin]
  lassign $origin origin_x origin_y
  set macro [$block_inst getMaster]
  set outline [list $origin_x $origin_y [expr {$origin_x + [$macro getWidth]}] [expr {$origin_y + [$macro getHeight]}]]
  set keepout {}
  foreach value $::env(KEEPOUT) offset [list $origin_x $origin_y $origin_x $origin_y] {
    lappend keepout [expr {round($value * $dbu) + $offset}]
  }
  set routing_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }

  # Boxes are {layer x0 y0 x1 y1} in database units.
  proc overlap {a b} {
    expr {max([lindex $a 1], [lindex $b 1]) < min([lindex $a 3], [lindex $b 3])
          && max([lindex $a 2], [lindex $b 2]) < min([lindex $a 4], [lindex $b 4])}
  }
  proc touch {a b} {
    set dx [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    set dy [expr {min([lindex $a 4], [lindex $b 4]) - max([lindex $a 2], [lindex $b 2])}]
    expr {[lindex $a 0] eq [lindex $b 0] && $dx >= 0 && $dy >= 0 && $dx + $dy > 0}
  }
  proc clip {a b} {
    list [lindex $a 0] [expr {max([lindex $a 1], [lindex $b 1])}] [expr {max([lindex $a 2], [lindex $b 2])}] \
      [expr {min([lindex $a 3], [lindex $b 3])}] [expr {min([lindex $a 4], [lindex $b 4])}]
  }
  proc inside {a b} {
    expr {[lindex $a 1] >= [lindex $b 1] && [lindex $a 2] >= [lindex $b 2]
          && [lindex $a 3] <= [lindex $b 3] && [lindex $a 4] <= [lindex $b 4]}
  }
  proc box_text {box} {
    format "%s (%.2f %.2f %.2f %.2f)" [lindex $box 0] {*}[lmap value [lrange $box 1 end] {expr {$value / double($::dbu)}}]
  }

  # Wire shapes of a net: each piece is a list of boxes that are one conductor, a via being one piece.
  proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return $pieces
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          set piece {}
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
              lappend piece [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$point x]}] \
                [expr {[$box yMin] + [$point y]}] [expr {[$box xMax] + [$point x]}] [expr {[$box yMax] + [$point y]}]]
            }
          }
          lappend pieces $piece
        } else {
          lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
      }
    }
    return $pieces
  }

  proc terminal_boxes {object} {
    set boxes {}
    if {[string match *dbITerm* $object]} {
      foreach {layer rect} [join [$object getGeometries]] {
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    } else {
      foreach bpin [$object getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return $boxes
  }

  # PLACEMENT
  # The legalizer takes the block's whole rectangle as occupied, the keep-out square included, so it reports the
  # cell in the square. Only a report that names a cell other than that one and the block fails.
  set root [$block findInst u_$::env(KEEPOUT_CLOCK)_root]
  set exempt [list [$root getName] $instance]
  file delete $out/placement.json
  set problems {}
  if {[catch {check_placement -verbose -report_file_name $out/placement.json} message]} {
    if {![file readable $out/placement.json]} {
      lappend problems "$message without a report"
    } else {
      set input [open $out/placement.json]
      set report [read $input]
      close $input
      set categories [regexp -all -inline {"(\w+_failures)"} $report]
      foreach {-> category} $categories {
        set start [string first "\"$category\"" $report]
        set end [string length $report]
        foreach {-> other} $categories {
          set at [string first "\"$other\"" $report]
          if {$at > $start && $at < $end} {
            set end $at
          }
        }
        foreach {-> sources} [regexp -all -inline {"sources":\s*\[([^\]]*)\]} [string range $report $start $end]] {
          set names [lmap {-> name} [regexp -all -inline {"name":\s*"([^"]+)"} $sources] {set name}]
          if {![llength $names] || [llength [lmap name $names {expr {$name in $exempt ? [continue] : $name}}]]} {
            lappend problems "$category: [join $names {, }]"
          }
        }
      }
      if {![llength $categories]} {
        lappend problems "$message, and no category in the report"
      }
    }
  }
  judge placement [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [summary $problems] \
    : "[llength [$block getInsts]] instances legal, the keep-out cell apart, which overlaps only the block's rectangle"}]

  # CONNECTIVITY
  # Every net with two or more terminals must be one conductor from terminal to terminal: wire boxes join where
  # they overlap or share an edge on one layer, and a via joins its layers. A terminal joins where a wire box
  # touches one of its shapes.
  set unrouted {}
  set open {}
  set block_nets 0
  set landed 0
  set abutted {}
  set pin_shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals $iterm
    }
    foreach bterm [$net getBTerms] {
      lappend terminals $bterm
    }
    if {[llength $terminals] < 2} continue
    set name [$net getName]
    set pieces [wire_pieces $net]
    set to_block {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $block_inst} {
        lappend to_block $iterm
        dict lappend pin_shapes $name {*}[terminal_boxes $iterm]
      }
    }
    if {[llength $to_block]} {
      incr block_nets
    }
    if {![llength $pieces]} {
      lappend unrouted $name
      continue
    }
    foreach terminal $terminals {
      lappend pieces [terminal_boxes $terminal]
    }
    set count [llength $pieces]
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
    }
    proc root_of {i} {
      upvar parent parent
      while {$parent($i) != $i} {
        set parent($i) $parent($parent($i))
        set i $parent($i)
      }
      return $i
    }
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {[root_of $i] == [root_of $j]} continue
        foreach a [lindex $pieces $i] {
          foreach b [lindex $pieces $j] {
            if {[touch $a $b]} {
              set parent([root_of $j]) [root_of $i]
              break
            }
          }
          if {[root_of $i] == [root_of $j]} break
        }
      }
    }
    set first [root_of [expr {$count - [llength $terminals]}]]
    for {set i [expr {$count - [llength $terminals]}]} {$i < $count} {incr i} {
      if {[root_of $i] != $first} {
        lappend open $name
        break
      }
    }
    array unset parent

    # A block pin is landed on where a wire box overlaps it, and only abutted where they share an edge.
    foreach iterm $to_block {
      set on_pin 0
      foreach piece [lrange $pieces 0 end-[llength $terminals]] {
        foreach a $piece {
          foreach b [terminal_boxes $iterm] {
            if {[lindex $a 0] eq [lindex $b 0] && [overlap $a $b]} {
              set on_pin 1
            }
          }
        }
      }
      if {$on_pin} {
        incr landed
      } else {
        lappend abutted [[$iterm getMTerm] getName]
      }
    }
  }
  judge routed [expr {[llength $unrouted] == 0}] \
    [expr {[llength $unrouted] ? "no wire on [summary $unrouted]" : "every net with two or more terminals has a wire"}]
  judge connected [expr {[llength $open] == 0 && $block_nets == 355}] \
    [expr {[llength $open] ? "open: [summary $open]" : "every net joins all its terminals, $block_nets of them reach block pins"}]
  puts "FIGURE block_pins_landed $landed"
  puts "FIGURE block_pins_abutted [llength $abutted]"
  if {[llength $abutted]} {
    puts "NOTE the chip wire only abuts [llength $abutted] block pins, for example [summary [lrange $abutted 0 2]]"
  }
  puts "routing: [expr {$block_nets}] nets reach the block"

  # ABSTRACT OBSTRUCTIONS
  # The integration notes promise every layer from Metal1 to TopMetal2 obstructed over the outline less the
  # keep-out square, and nothing of the block inside the square.
  set guarded_layers [lrange $routing_layers [lsearch $routing_layers Metal1] [lsearch $routing_layers TopMetal2]]
  set guarded {}
  foreach layer $guarded_layers {
    lappend guarded [list $layer [lindex $outline 0] [lindex $outline 1] [lindex $outline 2] [lindex $keepout 1]]
    lappend guarded [list $layer [lindex $outline 0] [lindex $keepout 1] [lindex $keepout 0] [lindex $outline 3]]
  }
  set obstructions {}
  foreach obstruction [$macro getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    lappend obstructions [list $layer [expr {[$obstruction xMin] + $origin_x}] [expr {[$obstruction yMin] + $origin_y}] \
      [expr {[$obstruction xMax] + $origin_x}] [expr {[$obstruction yMax] + $origin_y}]]
  }
  # Openings round the pin shapes, at the layer's minimum spacing for a signal pin and 2 um for a supply shape.
  # A supply shape's opening may run on along it to the outline, as the integration notes give for the inner
  # ring sides.
  set openings {}
  foreach mterm [$macro getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set margin_dbu [expr {$supply ? round(2.0 * $dbu) : round(0.21 * $dbu)}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set opening [list [[$box getTechLayer] getName] [expr {[$box xMin] + $origin_x - $margin_dbu}] \
          [expr {[$box yMin] + $origin_y - $margin_dbu}] [expr {[$box xMax] + $origin_x + $margin_dbu}] \
          [expr {[$box yMax] + $origin_y + $margin_dbu}]]
        if {$supply && [$box getDX] >= [$box getDY]} {
          lset opening 1 [lindex $outline 0]
          lset opening 3 [lindex $outline 2]
        } elseif {$supply} {
          lset opening 2 [lindex $outline 1]
          lset opening 4 [lindex $outline 3]
        }
        lappend openings $opening
      }
    }
  }
  set uncovered {}
  set opened 0
  foreach layer $guarded_layers {
    # Area of the guarded region on this layer that the obstructions cover, on a grid of their edges
    set xs {}
    set ys {}
    set boxes [lsearch -all -inline -index 0 $obstructions $layer]
    set layer_openings [lsearch -all -inline -index 0 $openings $layer]
    foreach box [concat $boxes $layer_openings [lsearch -all -inline -index 0 $guarded $layer]] {
      lappend xs [lindex $box 1] [lindex $box 3]
      lappend ys [lindex $box 2] [lindex $box 4]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set missing 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set cell [list $layer $x0 $y0 $x1 $y1]
        set needed 0
        foreach region [lsearch -all -inline -index 0 $guarded $layer] {
          if {[inside $cell $region]} {
            set needed 1
          }
        }
        if {!$needed} continue
        set covered 0
        foreach box $boxes {
          if {[inside $cell $box]} {
            set covered 1
          }
        }
        if {$covered} continue
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        set open 0
        foreach box $layer_openings {
          if {[inside $cell $box]} {
            set open 1
            break
          }
        }
        if {$open} {
          set opened [expr {$opened + $area}]
        } else {
          set missing [expr {$missing + $area}]
        }
      }
    }
    if {$missing > 0} {
      lappend uncovered [format "%s has %.0f um2 unobstructed" $layer $missing]
    }
  }
  set square [list {} {*}$keepout]
  foreach box $obstructions {
    if {[overlap $box $square]} {
      lappend uncovered "obstruction [box_text $box] enters the keep-out"
    }
  }
  judge abstract_obstruction [expr {[llength $uncovered] == 0}] [expr {[llength $uncovered] ? [summary $uncovered] \
    : [format "%s obstructed over the outline less the keep-out, but for %.0f um2 of openings round the pins" [join $guarded_layers {, }] $opened]}]

  # CHIP WIRES AND CELLS OVER THE BLOCK
  # No chip wire or via may enter the guarded region, except on the pin shape of its own net.
  set intrusions {}
  set in_square {}
  foreach net [$block getNets] {
    set name [$net getName]
    set own_pins [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
    foreach piece [wire_pieces $net] {
      foreach box $piece {
        foreach region [lsearch -all -inline -index 0 $guarded [lindex $box 0]] {
          if {![overlap $box $region]} continue
          set part [clip $box $region]
          set allowed 0
          foreach pin $own_pins {
            if {[lindex $pin 0] eq [lindex $box 0] && [inside $part $pin]} {
              set allowed 1
            }
          }
          if {!$allowed} {
            lappend intrusions "$name [box_text $part]"
          }
        }
        if {[overlap $box $square]} {
          set part [clip $box $square]
          dict lappend in_square $name [expr {(max([lindex $part 3] - [lindex $part 1], [lindex $part 4] - [lindex $part 2])) / double($dbu)}]
        }
      }
    }
  }
  set outline_box [list {} {*}$outline]
  foreach inst [$block getInsts] {
    if {$inst eq $block_inst} continue
    set box [$inst getBBox]
    set cell [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[overlap $cell $outline_box] && ![inside $cell $square]} {
      lappend intrusions "cell [$inst getName] [box_text $cell]"
    }
  }
  judge no_wire_over_block [expr {[llength $intrusions] == 0}] \
    [expr {[llength $intrusions] ? "[summary $intrusions]" : "no chip cell, wire or via inside the outline on [lindex $guarded_layers 0] to [lindex $guarded_layers end] outside the keep-out, apart from the block's own pins"}]

  # KEEP-OUT SQUARE IN USE
  set box [$root getBBox]
  set root_box [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set on_grid [expr {[$box xMin] % $site_width == 0 && [$box yMin] % $row_height == 0}]
  set clear 1
  foreach inst [$block getInsts] {
    if {$inst eq $root || $inst eq $block_inst} continue
    set other [$inst getBBox]
    if {[overlap $root_box [list {} [$other xMin] [$other yMin] [$other xMax] [$other yMax]]]} {
      set clear 0
    }
  }
  set length 0
  dict for {name lengths} $in_square {
    set length [expr {$length + [tcl::mathop::+ {*}$lengths]}]
  }
  judge keepout_in_use [expr {[inside $root_box $square] && $on_grid && $clear && $length > 0}] \
    [format "%s (%s) in the square at (%.2f %.2f), %s, %s; %.1f um of chip wire of %d nets (%s) in the square" \
      [$root getName] [[$root getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {$on_grid ? "on the row and site grid" : "off the row and site grid"}] \
      [expr {$clear ? "overlapping no chip cell" : "overlapping a chip cell"}] \
      $length [dict size $in_square] [join [lsort [dict keys $in_square]] {, }]]

  # STAND-IN IN THE SQUARE
  # The stand-in must lie inside the square and clear of the block's footprint, which is the abstract's OVERLAP
  # shapes, or its whole rectangle where it has none, as a placer takes it.
  set footprint {}
  foreach obstruction [$macro getObstructions] {
    if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
      lappend footprint [list {} [expr {[$obstruction xMin] + $origin_x}] [expr {[$obstruction yMin] + $origin_y}] \
        [expr {[$obstruction xMax] + $origin_x}] [expr {[$obstruction yMax] + $origin_y}]]
    }
  }
  set footprint_text "the block's OVERLAP outline ([llength $footprint] shapes)"
  if {![llength $footprint]} {
    set footprint [list $outline_box]
    set footprint_text "the block's rectangle (no OVERLAP shapes in the abstract)"
  }
  set pll [$block findInst u_pll_standin]
  if {$pll eq "NULL"} {
    judge keepout_macro 0 "no u_pll_standin in the chip"
  } else {
    set box [$pll getBBox]
    set pll_box [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set problems {}
    if {![inside $pll_box $square]} {
      lappend problems "it is not inside the square"
    }
    foreach shape $footprint {
      if {[overlap $pll_box $shape]} {
        lappend problems "it overlaps $footprint_text at [box_text [clip $pll_box $shape]]"
      }
    }
    if {[$pll getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "it is [$pll getPlacementStatus], not fixed"
    }
    judge keepout_macro [expr {[llength $problems] == 0}] [format "u_pll_standin (%s, %.2f x %.2f um) at (%.2f %.2f): %s" \
      [[$pll getMaster] getName] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[llength $problems] ? [join $problems {; }] : "inside the square and clear of $footprint_text"}]]
  }

  # CHIP POWER GRID
  # A supply's chip shapes are grouped into conductors as the signal wires are, and its grid is the conductor
  # with the most shapes. A block supply pin shape is joined where a shape of its own net's grid overlaps it.
  # Inside the outline a chip supply shape may not touch the abstract's obstruction or a pin of the other net.
  set supply_pins {}
  foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_pins [list [$mterm getName] [list [[$box getTechLayer] getName] [expr {[$box xMin] + $origin_x}] \
          [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]]
      }
    }
  }
  set problems {}
  set joins {}
  set joined_pins {}
  if {![llength $supply_pins]} {
    lappend problems "the abstract has no supply pin shape"
  }
  foreach name [lsort -unique [lmap pin $supply_pins {lindex $pin 0}]] {
    dict set joins $name 0
    dict set joined_pins $name 0
    set net [$block findNet $name]
    set pieces {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            set via_box [$via getBBox]
            set dx [expr {([$sbox xMin] + [$sbox xMax] - [$via_box xMin] - [$via_box xMax]) / 2}]
            set dy [expr {([$sbox yMin] + [$sbox yMax] - [$via_box yMin] - [$via_box yMax]) / 2}]
            set piece {}
            foreach box [$via getBoxes] {
              if {[[$box getTechLayer] getType] eq "ROUTING"} {
                lappend piece [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                  [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
              }
            }
            lappend pieces $piece
          } else {
            lappend pieces [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
          }
        }
      }
    }
    if {![llength $pieces]} {
      lappend problems "$name has no chip grid"
      continue
    }

    # Conductors, sweeping the pieces in order of their west edge
    set count [llength $pieces]
    unset -nocomplain parent
    for {set i 0} {$i < $count} {incr i} {
      set parent($i) $i
      set piece_east($i) [tcl::mathfunc::max {*}[lmap box [lindex $pieces $i] {lindex $box 3}]]
      set piece_west($i) [tcl::mathfunc::min {*}[lmap box [lindex $pieces $i] {lindex $box 1}]]
    }
    set sorted [lmap item [lsort -integer -index 1 [lmap i [array names parent] {list $i $piece_west($i)}]] {lindex $item 0}]
    for {set k 0} {$k < $count} {incr k} {
      set i [lindex $sorted $k]
      for {set l [expr {$k + 1}]} {$l < $count} {incr l} {
        set j [lindex $sorted $l]
        if {$piece_west($j) > $piece_east($i)} break
        if {[root_of $i] == [root_of $j]} continue
        foreach a [lindex $pieces $i] {
          foreach b [lindex $pieces $j] {
            if {[touch $a $b]} {
              set parent([root_of $j]) [root_of $i]
              break
            }
          }
          if {[root_of $i] == [root_of $j]} break
        }
      }
    }
    set sizes {}
    for {set i 0} {$i < $count} {incr i} {
      dict incr sizes [root_of $i]
    }
    set grid [lindex [lsort -integer -decreasing -stride 2 -index 1 $sizes] 0]

    foreach pin $supply_pins {
      lassign $pin pin_net pin_box
      set joined 0
      for {set i 0} {$i < $count} {incr i} {
        foreach box [lindex $pieces $i] {
          if {[lindex $box 0] ne [lindex $pin_box 0] || ![overlap $box $pin_box]} continue
          if {$pin_net ne $name} {
            lappend problems "$name [box_text $box] overlaps a $pin_net pin shape"
          } elseif {[root_of $i] == $grid} {
            incr joined
          }
        }
      }
      if {$pin_net eq $name} {
        dict incr joins $name $joined
        if {$joined} {
          dict incr joined_pins $name
        } else {
          lappend problems "$name [box_text $pin_box] is not joined"
        }
      }
    }

    foreach piece $pieces {
      foreach box $piece {
        foreach region [lsearch -all -inline -index 0 $guarded [lindex $box 0]] {
          if {![overlap $box $region]} continue
          set part [clip $box $region]
          foreach obstruction [lsearch -all -inline -index 0 $obstructions [lindex $box 0]] {
            if {[overlap $part $obstruction]} {
              lappend problems "$name [box_text [clip $part $obstruction]] is on the abstract's obstruction"
            }
          }
        }
      }
    }
    array unset parent
  }
  dict for {name count} $joins {
    puts "FIGURE power_joins_$name $count"
  }
  set shapes {}
  foreach pin $supply_pins {
    dict incr shapes [lindex $pin 0]
  }
  judge power_grid [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [summary $problems] \
    : [join [lmap {name count} $joins {format "%s %d of %d pin shapes joined at %d places" $name [dict get $joined_pins $name] [dict get $shapes $name] $count}] {, }]}]

  # ANTENNAS
  # The block pins carry the abstract's antenna areas, so the chip's wire up to each pin is judged against them.
  file delete $out/antenna.rpt
  set violations [check_antennas -report_file $out/antenna.rpt]
  set over {}
  if {[file readable $out/antenna.rpt]} {
    set input [open $out/antenna.rpt]
    foreach {-> name} [regexp -all -inline -line {^Net: (\S+)} [read $input]] {
      set to_block [llength [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm getInst] eq $block_inst ? 1 : [continue]}}]]
      lappend over [expr {$to_block ? "$name (block pin)" : $name}]
    }
    close $input
  }
  set block_pin_nets [llength [lsearch -all $over "* (block pin)"]]
  judge antennas [expr {$violations == 0 && [llength $over] == 0 && [file exists $out/antenna.rpt]}] \
    [format "%d nets over the ratio, %d of them on block pins (%s)%s" $violations $block_pin_nets \
      [expr {[file exists $out/antenna.rpt] ? "report written" : "no report"}] [expr {[llength $over] ? ": [summary $over]" : ""}]]

  # OUTPUTS FOR TIMING
  if {$::env(STAGE) eq "layout"} {
    write_verilog -remove_cells pll_standin $out/chip_trial_routed.v
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/chip_trial.spef
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

if {$::env(STAGE) eq "timing"} {
  require {CORNER CELL_LIBS LATE_LIB EARLY_LIB NETLIST SPEF PORT_MAP MEAN_ARRIVAL}
  require_files [concat $::env(CELL_LIBS) $::env(LATE_LIB) $::env(EARLY_LIB) $::env(NETLIST) $::env(SPEF) \
    $::env(PORT_MAP) $::env(BLOCK_SDC)]
  set corner $::env(CORNER)
  suppress_msg 1010

  # DESIGN
  # The late view serves the max paths and the early view the min paths. Their arcs hold the block's own
  # derates, so the block instance gets 1.0 and the chip's derates apply to the chip cells and wires only.
  foreach file $::env(CELL_LIBS) {
    read_liberty $file
  }
  read_liberty -max $::env(LATE_LIB)
  read_liberty -min $::env(EARLY_LIB)
  read_verilog $::env(NETLIST)
  link_design chip_trial
  read_spef $::env(SPEF)

  # CONSTRAINTS
  # The block's functional SDC of this corner is read command by command in an interpreter of its own, and
  # what names only clocks and the chip's top ports (clocks and resets) is kept: clocks, uncertainty, derates,
  # the reset bound and the driving cells. Port delays of the block give way to the chip registers.
  set top_ports [lmap port [get_ports *] {get_full_name $port}]
  set kept {}
  set dropped 0
  proc record {command args} {
    set objects_ok 1
    foreach arg $args {
      foreach item [expr {[llength $arg] == 2 && [lindex $arg 0] in {ports pins cells clocks} ? [list $arg] : $arg}] {
        if {[llength $item] != 2 || [lindex $item 0] ni {ports pins cells clocks}} continue
        if {[lindex $item 0] in {pins cells} || ([lindex $item 0] eq "ports" && [lindex $item 1] ni $::top_ports)} {
          set objects_ok 0
        }
      }
    }
    if {$command eq "current_design" || !$objects_ok} {
      incr ::dropped
      return
    }
    set words [list $command]
    foreach arg $args {
      if {[llength $arg] == 2 && [lindex $arg 0] in {ports clocks}} {
        lappend words "\[get_[lindex $arg 0] {[lindex $arg 1]}\]"
      } elseif {[llength $arg] > 0 && [llength [lindex $arg 0]] == 2 && [lindex $arg 0 0] in {ports clocks}} {
        lappend words "\[list [join [lmap item $arg {string cat "\[get_[lindex $item 0] {[lindex $item 1]}\]"}]]\]"
      } else {
        lappend words $arg
      }
    }
    lappend ::kept [join $words]
  }
  set sandbox [interp create]
  foreach kind {ports pins cells clocks} {
    $sandbox eval [list proc get_$kind {args} "list $kind \[lindex \$args end\]"]
  }
  foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                   set_driving_cell set_load set_input_delay set_output_delay set_case_analysis set_max_delay
                   set_min_delay set_false_path set_multicycle_path} {
    interp alias $sandbox $command {} record $command
  }
  $sandbox eval {rename unknown {}}
  if {[catch {$sandbox eval [list source $::env(BLOCK_SDC)]} message]} {
    give_up "$::env(BLOCK_SDC) is not read: $message"
  }
  interp delete $sandbox
  set output [open $out/chip_trial_$corner.sdc w]
  puts $output [join $kept "\n"]
  close $output
  read_sdc $out/chip_trial_$corner.sdc
  set_timing_derate -cell_delay -early 1.0 [get_cells $instance]
  set_timing_derate -cell_delay -late 1.0 [get_cells $instance]
  puts "constraints: [llength $kept] commands kept from the block's SDC, $dropped left out"
  find_timing_paths -path_delay min_max

  # PORT MAP
  set pins {}
  set input [open $::env(PORT_MAP)]
  foreach line [split [string trim [read $input]] "\n"] {
    if {![regexp {^(\S+) (input|output) (clock|constant|asynchronous|launch|capture) (\S+)$} $line -> pin direction kind value]} {
      give_up "$::env(PORT_MAP): line not read: $line"
    }
    dict set pins $pin [list $direction $kind $value]
  }
  close $input

  # Latest (max) or earliest (min) arrival in ns of the rising edge of a clock at a pin
  proc clock_arrival {pin clock side} {
    set time ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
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

  # Worst setup (max) and hold (min) slack in ns of the chip paths into a block input or out of a block output
  proc pin_slacks {name direction} {
    set slacks {max none min none}
    set through [expr {$direction eq "input" ? "-to" : "-through"}]
    foreach end [find_timing_paths $through [get_pins $::instance/$name] -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set side [$end min_max]
      set slack [expr {[$end slack] * 1e9}]
      if {[dict get $slacks $side] eq "none" || $slack < [dict get $slacks $side]} {
        dict set slacks $side $slack
      }
    }
    return $slacks
  }

  # COVERAGE
  # Every block pin must be on a constrained path: a clock pin reached by its clock, a data pin timed for setup
  # and hold, a reset pin for setup only (its hold is false in the block's SDC), and a pin held by case
  # analysis tied to its value and on no path.
  set problems {}
  set constants {}
  dict for {name entry} $pins {
    lassign $entry direction kind value
    set pin [get_pins $instance/$name]
    switch $kind {
      clock {
        if {[clock_arrival $pin $value max] eq ""} {
          lappend problems "$value does not reach $name"
        }
      }
      constant {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {![string match sg13g2_tie* $cell] || [llength [find_timing_paths -through $pin -path_delay min_max]]} {
          lappend problems "$name is not held by a tie cell alone"
        }
        lappend constants "$name ($cell)"
      }
      default {
        set slacks [pin_slacks $name $direction]
        set sides [expr {$kind eq "asynchronous" ? {max} : {max min}}]
        foreach side $sides {
          if {[dict get $slacks $side] eq "none"} {
            lappend problems "$name has no constrained [expr {$side eq "max" ? "setup" : "hold"}] path"
          }
        }
      }
    }
  }
  # OpenSTA lists the reset pins as unconstrained endpoints because their ports carry no clock. Each is bounded
  # by the SDC's maximum delay, so a listed reset pin passes where a bounded setup path was found above.
  with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
  set listed {}
  foreach line [split $unconstrained "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      lappend listed $endpoint
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} [string trim $line]]} {
      lappend problems "check_setup line not read: [string trim $line]"
    }
  }
  set bounded {}
  foreach endpoint $listed {
    set name [string range $endpoint [string length $instance/] end]
    if {[string match $instance/* $endpoint] && [dict exists $pins $name] && [lindex [dict get $pins $name] 1] eq "asynchronous"} {
      lappend bounded $name
    } else {
      lappend problems "$endpoint is unconstrained"
    }
  }
  judge constrained_$corner [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [summary $problems] \
    : "[dict size $pins] block pins on constrained paths or clocked; held constant: [join $constants {, }]; bounded by the maximum delay alone: [join $bounded {, }]"}]

  # PORT GROUPS
  # The routed trees are timed first. The chip registers' clock is then set, as ideal latency on their clock
  # pins, to the block pin's arrival (a chip tree balanced to the pin), and to that arrival plus the block's
  # mean clock arrival from the integration notes.
  set groups {phy_rx phy_rx_data* phy_tx phy_tx_data* host_in host_in_* host_out host_out_* ring_in ring_in_*
              ring_out ring_out_* resets rst_*_n scan scan_*}
  set register_pins {}
  set block_arrival {}
  dict for {name entry} $pins {
    lassign $entry direction kind value
    if {$kind in {launch capture}} {
      dict lappend register_pins $value [get_pins [string map {[ _ ] {}} ${kind}_$name]/CLK]
    } elseif {$kind eq "clock"} {
      foreach side {min max} {
        dict set block_arrival $value $side [clock_arrival [get_pins $instance/$name] $value $side]
      }
    }
  }
  set mean_arrival {}
  foreach item $::env(MEAN_ARRIVAL) {
    lassign [split $item =] clock value
    dict set mean_arrival $clock $value
  }
  set register_arrival {}
  dict for {clock clock_pins} $register_pins {
    dict set register_arrival $clock [list [tcl::mathfunc::min {*}[lmap pin $clock_pins {clock_arrival $pin $clock min}]] \
      [tcl::mathfunc::max {*}[lmap pin $clock_pins {clock_arrival $pin $clock max}]]]
  }
  foreach setup {routed pin notes} {
    if {$setup ne "routed"} {
      dict for {clock clock_pins} $register_pins {
        if {![dict exists $mean_arrival $clock]} {
          give_up "no mean arrival for $clock"
        }
        foreach side {min max} {
          set latency [dict get $block_arrival $clock $side]
          if {$setup eq "notes"} {
            set latency [expr {$latency + [dict get $mean_arrival $clock]}]
          }
          set_clock_latency -$side [format %.4f $latency] $clock_pins
        }
      }
    }
    foreach {group pattern} $groups {
      set worst {max none min none}
      set worst_pin {max - min -}
      set count 0
      dict for {name entry} $pins {
        lassign $entry direction kind value
        if {![string match $pattern $name] || $kind in {constant clock}} continue
        incr count
        set slacks [pin_slacks $name $direction]
        foreach side {max min} {
          set slack [dict get $slacks $side]
          if {$slack ne "none" && ([dict get $worst $side] eq "none" || $slack < [dict get $worst $side])} {
            dict set worst $side $slack
            dict set worst_pin $side $name
          }
        }
      }
      if {!$count} {
        give_up "no block pin in the group $group"
      }
      puts [format "SLACK %s %s %s pins %d setup %s (%s) hold %s (%s)" $corner $setup $group $count \
        {*}[concat {*}[lmap side {max min} {list [expr {[dict get $worst $side] eq "none" ? "none" \
          : [format %+.3f [dict get $worst $side]]}] [dict get $worst_pin $side]}]]]
    }
  }
  foreach clock [dict keys $block_arrival] {
    puts [format "ARRIVAL %s %s block pin %.3f to %.3f ns, chip registers %s" $corner $clock \
      [dict get $block_arrival $clock min] [dict get $block_arrival $clock max] \
      [expr {[dict exists $register_arrival $clock] ? [format "%.3f to %.3f ns" {*}[dict get $register_arrival $clock]] : "none"}]]
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}
