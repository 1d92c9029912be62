foreach name {ODB_FILE CELL_LEF OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set out $::env(OUT_DIR)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]

# KEEP-OUT
# The floorplan puts a routing obstruction on every layer over the keep-out. Its box is taken from the top layer.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "handoff: no keep-out obstruction at the northeast corner"
}
set keepout_west [ord::dbu_to_microns [$keepout xMin]]
set keepout_south [ord::dbu_to_microns [$keepout yMin]]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# CLOCK PINS
# The abstract takes USE from the block terminal, which stays SIGNAL on the clock ports. Each port whose net is
# a clock net is marked as a clock here, in this session only.
set clock_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
    lappend clock_pins [$bterm getName]
  }
}
if {![llength $clock_pins]} {
  error "handoff: no port on a clock net"
}

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, then the keep-out is cut out of each
# blockage so that the chip can place its PLL and loop filter there.
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
set input [open $out/abstract.lef]
set lines [split [read $input] "\n"]
close $input

# PIN ANTENNA AREAS
# Each pin gets the metal of the block's wire behind it and the gate and diffusion area of the cells on its net,
# from the kit's cell abstracts, so that the chip's router can check the wire it brings to the pin.
set cell_area {}
set input [open $::env(CELL_LEF)]
foreach line [split [read $input] "\n"] {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set pin ""
  } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area] && $pin ne ""} {
    dict set cell_area $macro/$pin $kind $area
  }
}
close $input

# Metal and via cuts of the block's own wire from a pin to its cells, by layer
set square_microns [expr {pow([$block getDbUnitsPerMicron], 2)}]
proc wire_area {net} {
  set areas {metal {} cut {}}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set boxes [list $shape]
      set kind metal
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend boxes $box
          }
        }
        set kind cut
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $areas $kind $layer]} {
          dict set areas $kind $layer 0.0
        }
        dict set areas $kind $layer [expr {[dict get $areas $kind $layer] + [$box getDX] * [$box getDY] / $::square_microns}]
      }
    }
  }
  return $areas
}

set pin_area {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $cell_area $key]} continue
    if {[dict exists $cell_area $key GATE]} {
      set gate [expr {$gate + [dict get $cell_area $key GATE]}]
    }
    if {[dict exists $cell_area $key DIFF]} {
      set diff [expr {$diff + [dict get $cell_area $key DIFF]}]
    }
  }
  dict set pin_area [$bterm getName] [list $gate $diff [wire_area $net]]
}

# PIN CUT-OUTS
# Every pin shape, the supply straps included, is cut out of its layer's obstruction with the layer's minimum
# spacing round it, so that a chip router can reach a pin from beyond the die edge and along its length.
set dbu [$block getDbUnitsPerMicron]
set die_width [$die xMax]
set die_height [$die yMax]
set cutouts {}
set depth {}
set unreachable {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set signal [expr {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$signal && $x0 > 0 && $y0 > 0 && $x1 < $die_width && $y1 < $die_height} {
        lappend unreachable [$bterm getName]
      }
      set cut [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
                 [expr {min($die_width, $x1 + $spacing)}] [expr {min($die_height, $y1 + $spacing)}]]

      # The inner ring sides stop short of the die edge, so their cut-out runs on along them to the edge, where
      # that stays out of the keep-out, to give the chip grid a way in.
      if {!$signal} {
        if {$x1 - $x0 >= $y1 - $y0} {
          lset cut 0 0
          if {[lindex $cut 3] <= [$keepout yMin]} {
            lset cut 2 $die_width
          }
        } else {
          lset cut 1 0
          if {[lindex $cut 2] <= [$keepout xMin]} {
            lset cut 3 $die_height
          }
        }
      }
      if {[lindex $cut 2] > [$keepout xMin] && [lindex $cut 3] > [$keepout yMin]} {
        error "handoff: the cut-out of [$bterm getName] on [$layer getName] enters the keep-out"
      }
      set name [$layer getName]
      dict lappend cutouts $name [list {*}$cut [$net getName]]
      set reach [expr {min([lindex $cut 2], [lindex $cut 3], $die_width - [lindex $cut 0], $die_height - [lindex $cut 1])}]
      if {![dict exists $depth $name] || $reach > [dict get $depth $name]} {
        dict set depth $name $reach
      }
    }
  }
}
if {[llength $unreachable]} {
  error "handoff: signal pins away from the die edge: [join $unreachable {, }]"
}

# Block shapes of other nets inside the cut-outs
proc exposed {layer x0 y0 x1 y1 net} {
  global cutouts depth die_width die_height
  if {![dict exists $cutouts $layer]
      || min($x0, $y0, $die_width - $x1, $die_height - $y1) >= [dict get $depth $layer]} {
    return {}
  }
  set found {}
  foreach cut [dict get $cutouts $layer] {
    lassign $cut cx0 cy0 cx1 cy1 owner
    if {$owner ne $net && $x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
      lappend found "$net on $layer at [format {%.3f %.3f} [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]\
        in the cut-out of $owner"
    }
  }
  return $found
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The abstract draws no block shape in the keep-out, so the database must hold none there either.
proc in_keepout {shape} {
  global keepout
  expr {[$shape xMax] > [$keepout xMin] && [$shape yMax] > [$keepout yMin]
        && [$shape xMin] < [$keepout xMax] && [$shape yMin] < [$keepout yMax]}
}

set exposures {}
set keepout_shapes {}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          set layers [via_layers $via]
        } else {
          set layers [[$shape getTechLayer] getName]
        }
        foreach layer $layers {
          lappend exposures {*}[exposed $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name]
        }
        if {[in_keepout $shape]} {
          lappend keepout_shapes "$name on [join $layers /]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [[$sbox getTechLayer] getName]
      }
      foreach layer $layers {
        lappend exposures {*}[exposed $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name]
      }
      if {[in_keepout $sbox]} {
        lappend keepout_shapes "$name on [join $layers /]"
      }
    }
  }
}

# An instance counts with its whole outline on every layer that its master draws on.
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $master_layers $master_name]} {
    set layers {}
    foreach box [$master getObstructions] {
      lappend layers [[$box getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    dict set master_layers $master_name [lsort -unique [lmap layer $layers {
      expr {[dict exists $cutouts $layer] ? $layer : [continue]}
    }]]
  }
  set box [$inst getBBox]
  if {[in_keepout $box]} {
    lappend keepout_shapes "instance [$inst getName]"
  }
  set layers [dict get $master_layers $master_name]
  if {![llength $layers]} continue
  foreach layer $layers {
    lappend exposures {*}[exposed $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $exposures]} {
  error "handoff: [llength $exposures] block shapes inside pin cut-outs, first [lindex $exposures 0]"
}
if {[llength $keepout_shapes]} {
  error "handoff: [llength $keepout_shapes] block shapes in the keep-out, first [lindex $keepout_shapes 0]"
}

# OUTLINE LESS THE KEEP-OUT
# The same two boxes replace the outline on every blocked layer and are added as OVERLAP shapes, so that a chip
# placer can put cells in the keep-out square.
set outline [list [list 0 0 $width $keepout_south] [list 0 $keepout_south $keepout_west $height]]

proc microns {value} {
  return [regsub {\.?0+$} [format %.3f [ord::dbu_to_microns $value]] ""]
}

# A layer's obstruction as rectangles in horizontal bands, from the outline less the keep-out and the cut-outs.
# Equal neighbouring bands are merged, so a layer without cut-outs keeps the two boxes of the outline.
proc obstruction_rects {cuts} {
  global keepout die_width die_height
  set edges [list 0 [$keepout yMin] $die_height]
  foreach cut $cuts {
    lappend edges [lindex $cut 1] [lindex $cut 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  set open_bottom 0
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set right [expr {$bottom < [$keepout yMin] ? $die_width : [$keepout xMin]}]
    set holes {}
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        lappend holes [list $x0 $x1]
      }
    }
    set spans {}
    set x 0
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole x0 x1
      if {$x0 > $x} {
        lappend spans [list $x [expr {min($x0, $right)}]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }
    set spans [lmap span $spans {expr {[lindex $span 0] < [lindex $span 1] ? $span : [continue]}}]
    if {$spans ne $open} {
      foreach span $open {
        lappend rects [list [lindex $span 0] $open_bottom [lindex $span 1] $bottom]
      }
      set open $spans
      set open_bottom $bottom
    }
  }
  foreach span $open {
    lappend rects [list [lindex $span 0] $open_bottom [lindex $span 1] $die_height]
  }
  return $rects
}

set cut 0
set overlap 0
set annotated 0
set obstruction 0
set output [open $out/srio_exerciser.lef w]
puts $output "# Generated by make handoff (flow/handoff.tcl) from the final layout of srio_exerciser"
foreach line $lines {
  if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    set current $pin
  } elseif {[regexp {^\s+OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> obstruction_layer]} {
  } elseif {$obstruction && [regexp {^\s+END\s*$} $line]} {
    puts $output "    LAYER OVERLAP ;"
    foreach box $outline {
      puts $output [format "     RECT %g %g %g %g ;" {*}$box]
    }
    set obstruction 0
    incr overlap
  }
  if {[regexp {^\s+USE (SIGNAL|CLOCK) ;} $line] && [dict exists $pin_area $current]} {
    lassign [dict get $pin_area $current] gate diff wire
    puts $output $line
    dict for {layer area} [dict get $wire metal] {
      puts $output [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
    }
    foreach layer [lsort -dictionary [dict keys [dict get $wire cut]]] {
      puts $output [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" [dict get $wire cut $layer] $layer]
    }
    if {$diff > 0} {
      puts $output [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
      puts $output "    ANTENNAMODEL OXIDE1 ;"
      puts $output [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    incr annotated
    continue
  }
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
    set cuts [expr {[dict exists $cutouts $obstruction_layer] ? [dict get $cutouts $obstruction_layer] : {}}]
    foreach box [obstruction_rects $cuts] {
      puts $output "${indent}RECT [join [lmap value $box {microns $value}]] ;"
    }
    incr cut
  } else {
    puts $output $line
  }
}
close $output
file delete $out/abstract.lef
if {$annotated != [dict size $pin_area]} {
  error "handoff: [dict size $pin_area] signal pins, but $annotated found in the abstract"
}
if {$cut == 0} {
  error "handoff: the abstract has no outline blockage to cut the keep-out from"
}
if {$overlap != 1} {
  error "handoff: OVERLAP shapes written $overlap times"
}

# ABSTRACT READ BACK
# Every pin shape must be clear of its layer's obstruction, the supplies must be on TopMetal2 with their use, and
# no shape of any kind may enter the keep-out square.
set keepout_box [list $keepout_west $keepout_south $width $height]
set pin_rects {}
set obstruction_rects {}
set supply_use {}
set section ""
set input [open $out/srio_exerciser.lef]
foreach line [split [read $input] "\n"] {
  if {[regexp {^\s+PIN\s+(\S+)} $line -> section]} {
  } elseif {[regexp {^\s+OBS\s*$} $line]} {
    set section OBS
  } elseif {[regexp {^\s+USE\s+(\S+)\s*;} $line -> use]} {
    dict set supply_use $section $use
  } elseif {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$x0 < [lindex $keepout_box 2] && [lindex $keepout_box 0] < $x1 && $y0 < [lindex $keepout_box 3]
        && [lindex $keepout_box 1] < $y1} {
      error "handoff: $section has a shape on $layer in the keep-out: $x0 $y0 $x1 $y1"
    }
    if {$section eq "OBS"} {
      dict lappend obstruction_rects $layer [list $x0 $y0 $x1 $y1]
    } elseif {$section ne ""} {
      lappend pin_rects [list $section $layer $x0 $y0 $x1 $y1]
    }
  }
}
close $input
set supply_shapes 0
foreach pin_rect $pin_rects {
  lassign $pin_rect pin layer x0 y0 x1 y1
  if {$pin in {VDD VSS}} {
    if {$layer ne "TopMetal2"} {
      error "handoff: $pin has a shape on $layer"
    }
    incr supply_shapes
  }
  foreach box [dict get $obstruction_rects $layer] {
    lassign $box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      error "handoff: the obstruction on $layer covers $pin"
    }
  }
}
if {[dict get $supply_use VDD] ne "POWER" || [dict get $supply_use VSS] ne "GROUND"} {
  error "handoff: VDD and VSS are not USE POWER and USE GROUND"
}
set cut_count [join [lmap layer [dict keys $cutouts] {format "%s %d" $layer [llength [dict get $cutouts $layer]]}] ", "]
puts "handoff: keep-out [join $keepout_box] cut from $cut layer blockages and left out of the OVERLAP shapes,\
  antenna areas on $annotated pins, USE CLOCK on [join $clock_pins {, }]"
puts "handoff: pin shapes cut out of the obstructions ($cut_count), [llength $pin_rects] pin shapes clear of them,\
  $supply_shapes of them VDD and VSS on TopMetal2, no other net's shape exposed, nothing in the keep-out"

# NETLIST WITH SUPPLIES
# Every instance is kept, decoupling and fill cells too, so that a chip LVS finds the whole layout.
write_verilog -include_pwr_gnd $out/srio_exerciser.pg.v
