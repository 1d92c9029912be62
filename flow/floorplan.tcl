set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Rounds a coordinate in microns to the 5 nm manufacturing grid, in database units.
proc on_grid {value} {
  set grid [expr {[ord::microns_to_dbu 0.005]}]
  return [expr {int(round([ord::microns_to_dbu $value] / double($grid))) * $grid}]
}

# KEEP-OUT
# The north-east 400 x 400 um of the die holds the chip's PLL and loop filter: no cell, wire or strap.
set keepout_west [expr {[$die xMax] - [ord::microns_to_dbu 400.0]}]
set keepout_south [expr {[$die yMax] - [ord::microns_to_dbu 400.0]}]
odb::dbBlockage_create $block $keepout_west $keepout_south [$die xMax] [$die yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_west $keepout_south [$die xMax] [$die yMax]
}

# SRAMS
set ::srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    dict set ::srams [$inst getName] $inst
  }
}

proc sram {pattern} {
  set found [dict filter $::srams key $pattern]
  if {[dict size $found] != 1} {
    error "floorplan: expected one SRAM matching $pattern, found [dict keys $found]"
  }
  return [lindex [dict values $found] 0]
}

# Places an SRAM by its lower-left corner in microns, fixed, and returns its top edge.
proc place_sram {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [on_grid $x] [on_grid $y]
  $inst setPlacementStatus FIRM
  return [expr {$y + [microns [[$inst getMaster] getHeight]]}]
}

# SRAM COLUMN
# Seven SRAMs stand against the east edge under the keep-out. Pairs face one shared channel (MX below, R0
# above) and their backs abut. Every net of a macro runs east-west along its channel, so the channel width comes
# from the nets at its mouth: 204 for a retry pair (shared DIN, ADDR and controls, and both macros' read data),
# 218 where the link transmitter's repair buffers split some, 139 for RS4 and 267 for the script pair. Metal3 and
# Metal5 give 4.76 tracks per um east to west, of which the router keeps 3.2 after its layer adjustments, and a
# channel is loaded to about half of that, so the channels are 140, 140, 100 and 160 um.
set sram_width [microns [[[sram *u_retry_store*u_sram_0*] getMaster] getWidth]]
set column_west [expr {[microns [$core xMax]] - $sram_width}]
set column_east [microns [$core xMax]]
# Macros that meet back to back put their edge Metal2 50 nm apart (M2.b), so their backs stand 2 um apart with
# a placement blockage between.
set y [microns [$core yMin]]
set channels {}
set back_gap 2.0
foreach {pattern orientation channel} {
  *u_retry_store*u_sram_0* MX 140.0
  *u_retry_store*u_sram_1* R0 back
  *u_retry_store*u_sram_2* MX 140.0
  *u_retry_store*u_sram_3* R0 back
  *u_retry_store*u_sram_4* MX 100.0
  *u_script_store*u_sram_0* MX 160.0
  *u_script_store*u_sram_1* R0 0.0
} {
  set y [place_sram [sram $pattern] $column_west $y $orientation]
  if {$channel eq "back"} {
    odb::dbBlockage_create $block [on_grid $column_west] [on_grid $y] [on_grid $column_east] [on_grid [expr {$y + $back_gap}]]
    set y [expr {$y + $back_gap}]
  } elseif {$channel > 0} {
    lappend channels [list $y [expr {$y + $channel}]]
    set y [expr {$y + $channel}]
  }
}
if {[ord::microns_to_dbu $y] > $keepout_south} {
  error "floorplan: the SRAM column reaches [format %.2f $y] um, above the keep-out at [microns $keepout_south] um"
}

# Logic between the column and the keep-out could reach the script channel only round the column's west end,
# since the macros block Metal1 to Metal4, so no cell is placed there.
odb::dbBlockage_create $block [on_grid $column_west] [on_grid $y] [$core xMax] $keepout_south

# CAPTURE STORE
# It sits on the north edge west of the keep-out with its pins facing south to the checker. The 60 um gap
# to the keep-out takes the clk_core pin and the core clock controller.
set capture [sram *u_capture_store*u_sram*]
set capture_height [microns [[$capture getMaster] getHeight]]
set capture_x [expr {[microns $keepout_west] - 60.0 - $sram_width}]
set capture_y [expr {[microns [$core yMax]] - $capture_height}]
place_sram $capture $capture_x $capture_y R0

if {[dict size $::srams] != 8} {
  error "floorplan: expected 8 SRAMs, found [dict size $::srams]"
}

# CHANNELS
# The placer would fill the channels with logic and choke their mouths. Soft blockages keep global placement
# out, while legalization may still put the bank registers and pin buffers there.
foreach channel $channels {
  lassign $channel bottom top
  set blockage [odb::dbBlockage_create $block [on_grid $column_west] [on_grid $bottom] \
    [on_grid $column_east] [on_grid $top]]
  $blockage setSoft
}

# A 5 um strip along each pin edge stays clear of cells, so every SRAM pin can be reached on Metal2. The strip
# reaches 3 um past both ends: cells at the corners of the capture store's pin edge left under 1.8 um of PWell
# between their NWell and the macro's (NW.b1).
set corner [ord::microns_to_dbu 3.0]
foreach inst [dict values $::srams] {
  set box [$inst getBBox]
  set west [expr {max([$box xMin] - $corner, [$core xMin])}]
  set east [expr {min([$box xMax] + $corner, [$core xMax])}]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block $west [$box yMax] $east [expr {[$box yMax] + [ord::microns_to_dbu 5.0]}]
  } else {
    odb::dbBlockage_create $block $west [expr {[$box yMin] - [ord::microns_to_dbu 5.0]}] $east [$box yMin]
  }
}

