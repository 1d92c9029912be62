read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
set box [[$block findInst u_srio_exerciser] getBBox]
set y [expr {(([$box yMin] + [$box yMax]) / 2 / 420) * 420}]

# Wire of its own net across the block on Metal5, halfway up
set net [odb::dbNet_create $block planted_over_block]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {[$box xMin] + 100000}] $y
$encoder addPoint [expr {[$box xMax] - 100000}] $y
$encoder end
write_db $::env(BAD_ODB)
