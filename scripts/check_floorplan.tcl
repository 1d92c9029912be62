# Usage: openroad -exit scripts/check_floorplan.tcl with FLOORPLAN_ODB, PLACED_ODB, SCAN_CHAINS and
# FLOW_CONFIG set in the environment.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# FLOW SETTINGS
set config [read [open $::env(FLOW_CONFIG)]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer] || $top_layer ne "Metal5"} {
  fail "layers: MAX_ROUTING_LAYER must be Metal5 in $::env(FLOW_CONFIG)"
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells after scan replacement plus SRAMs, over the core less the part of the keep-out inside it.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set um [$floorplan_db getDbuPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set kx1 [expr {[$die xMax] - 400 * $um}]
set ky1 [expr {[$die yMax] - 400 * $um}]
set kx2 [$die xMax]
set ky2 [$die yMax]

set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $um / $um}]
  if {[string match sg13g2_df* [$master getName]] && ![string match u_*_occ.* [$inst getName]]} {
    incr plain_flops
  }
}
set inside_x [expr {max(0, min($kx2, [$core xMax]) - max($kx1, [$core xMin]))}]
set inside_y [expr {max(0, min($ky2, [$core yMax]) - max($ky1, [$core yMin]))}]
set free_area [expr {(double([$core dx]) * [$core dy] - double($inside_x) * $inside_y) / $um / $um}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization at the floorplan: %.2f%% (%.0f um2 of cells and SRAMs over %.0f um2)" \
  $utilization $cell_area $free_area]
# Whole rows and sites put the core within 0.007 points of the target.
if {abs($utilization - 53.0) > 0.02} {
  fail [format "utilization: %.2f%% at the floorplan, outside 53 +- 0.02%%" $utilization]
}
if {$plain_flops > 0} {
  fail "scan: $plain_flops flops outside the clock controllers are not scan flops"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.1) > 0.005} {
  fail [format "outline: width over height is %.3f, not 1.1" $aspect]
}

# PLACED DESIGN
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# KEEP-OUT
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
    fail "keep-out: cell [$inst getName] lies inside it"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx1 $ky1 $kx2 $ky2]} {
        fail "keep-out: [$net getName] has a [[$box getTechLayer] getName] strap inside it"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bbox [$wire getBBox]
    if {$bbox ne "NULL" && [overlaps $bbox $kx1 $ky1 $kx2 $ky2]} {
      fail "keep-out: signal net [$net getName] is routed into it"
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $blocked} {
    fail "keep-out: no $layer routing blockage covers it"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2 && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "keep-out: no placement blockage covers it"
}

# SRAMS
# From the south: RS0 to RS4 of the retry store, then the two script store halves, with channels of 140, 140,
# 100 and 160 um and backs 2 um apart.
set um [[ord::get_db] getDbuPerMicron]
set column {
  *u_retry_store*u_sram_0* MX 140
  *u_retry_store*u_sram_1* R0 2
  *u_retry_store*u_sram_2* MX 140
  *u_retry_store*u_sram_3* R0 2
  *u_retry_store*u_sram_4* MX 100
  *u_script_store*u_sram_0* MX 160
  *u_script_store*u_sram_1* R0 {}
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  fail "srams: found [llength $srams], expected 8"
}
proc find_sram {srams pattern} {
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set below ""
set gap_above_below 0
foreach {pattern orientation channel} $column {
  set inst [find_sram $srams $pattern]
  if {$inst eq ""} {
    fail "srams: none matches $pattern"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "srams: [$inst getName] is [$inst getOrient], expected $orientation"
  }
  if {[$box xMax] != [$core xMax]} {
    fail "srams: [$inst getName] does not stand against the east edge of the core"
  }
  if {[$box yMax] > $ky1} {
    fail "srams: [$inst getName] reaches into the keep-out"
  }
  if {$below eq ""} {
    if {[$box yMin] != [$core yMin]} {
      fail "srams: [$inst getName] does not start the column at the south edge of the core"
    }
  } else {
    set gap [expr {([$box yMin] - [[$below getBBox] yMax]) / double($um)}]
    if {abs($gap - $gap_above_below) > 0.01} {
      fail [format "srams: %.2f um between [$below getName] and [$inst getName], expected %s" $gap $gap_above_below]
    }
  }
  set below $inst
  set gap_above_below $channel
}
set capture [find_sram $srams *u_capture_store*u_sram*]
if {$capture eq ""} {
  fail "srams: no capture store SRAM"
} else {
  set box [$capture getBBox]
  if {[$capture getOrient] ne "R0"} {
    fail "srams: the capture store is [$capture getOrient], expected R0 with its pins facing south"
  }
  if {[$box yMax] != [$core yMax] || [$box xMax] > $kx1} {
    fail "srams: the capture store is not on the north edge west of the keep-out"
  }
}

# PINS
# Every pin sits on the edge and layer of its interface: PHY south of the core on Metal2 and west of the
# SRAM column, host streams in the north half of the west edge, ring, clk_ring and resets in the middle,
# test pins in the south half, all on Metal3, and clk_core on the north edge next to the keep-out.
set column_west [[[find_sram $srams *u_retry_store*u_sram_0*] getBBox] xMin]
set height [$die dy]
set lane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pins: $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  switch -glob $name {
    phy_* - clk_link {
      set expected south
      set band [list 0 $column_west]
      if {[regexp {^phy_[rt]x_data\[(\d+)\]$} $name -> bit]} {
        dict lappend lane_x [expr {$bit / 20}] $x
      } else {
        set clk_link_x $x
      }
    }
    clk_core {
      set expected north
      set band [list [expr {$kx1 - 100 * $um}] $kx1]
    }
    host_* {
      set expected west
      set band [list [expr {$height / 2}] $height]
    }
    ring_* - clk_ring - rst_* {
      set expected west
      set band [list [expr {$height / 4}] [expr {3 * $height / 4}]]
    }
    test_mode - scan_* {
      set expected west
      set band [list 0 [expr {$height / 2}]]
    }
    default {
      set expected unlisted
      set band {0 0}
    }
  }
  set along [expr {$edge in {south north} ? $x : $y}]
  set expected_layer [expr {$expected eq "west" ? "Metal3" : "Metal2"}]
  if {$edge ne $expected} {
    fail "pins: $name is on the $edge edge, expected $expected"
  } elseif {$along < [lindex $band 0] || $along > [lindex $band 1]} {
    fail "pins: $name lies outside its stretch of the $edge edge"
  } elseif {$layer ne $expected_layer} {
    fail "pins: $name is on $layer, expected $expected_layer"
  }
}
for {set lane 0} {$lane < 3} {incr lane} {
  if {[dict exists $lane_x $lane] && [dict exists $lane_x [expr {$lane + 1}]]} {
    if {[tcl::mathfunc::max {*}[dict get $lane_x $lane]] > [tcl::mathfunc::min {*}[dict get $lane_x [expr {$lane + 1}]]]} {
      fail "pins: PHY lane $lane does not lie wholly west of lane [expr {$lane + 1}]"
    }
  }
}
if {[info exists clk_link_x] && [dict exists $lane_x 1] && [dict exists $lane_x 2]} {
  if {$clk_link_x < [tcl::mathfunc::max {*}[dict get $lane_x 1]] || $clk_link_x > [tcl::mathfunc::min {*}[dict get $lane_x 2]]} {
    fail "pins: clk_link does not lie between PHY lanes 1 and 2"
  }
}

# SCAN CHAINS
# Traced in the placed database and held against the chain description that the stitching wrote
source [file join [file dirname [info script]] scan_chains.tcl]
check_scan_chains $block [read_chain_description $::env(SCAN_CHAINS)]

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
