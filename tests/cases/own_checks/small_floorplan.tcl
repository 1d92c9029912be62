set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set block [odb::dbBlock_create $chip small_floorplan]
set units [$block getDbUnitsPerMicron]
# A core of 1,000 um keeps one flop under 0.01 points of utilization, well inside the check's tolerance.
$block setDieArea [odb::new_Rect 0 0 [expr {1010 * $units}] [expr {1010 * $units}]]

# ROWS
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
set sites [expr {1000 * $units / [$site getWidth]}]
set rows [expr {1000 * $units / [$site getHeight]}]
for {set row 0} {$row < $rows} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block row_$row $site [expr {5 * $units}] [expr {5 * $units + $row * [$site getHeight]}] $orient HORIZONTAL $sites [$site getWidth]
}
$block setCoreArea [$block computeCoreArea]

# KEEP-OUT
set core [$block getCoreArea]
odb::dbBlockage_create $block [expr {[$core xMax] - 20 * $units}] [expr {[$core yMax] - 20 * $units}] [$core xMax] [$core yMax]

# SCAN FLOPS
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
set free_area [expr {double([$core dx]) * [$core dy] / $units / $units - 400.0}]
set count [expr {round($::env(UTILIZATION) / 100.0 * $free_area / $cell_area)}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master flop_$i
}

write_db $::env(OUTPUT)
