read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Metal3 port on the east edge, halfway up the keep-out square
set net [odb::dbNet_create $block planted_in_keepout]
set bterm [odb::dbBTerm_create $net planted_in_keepout]
$bterm setIoType INPUT
set bpin [odb::dbBPin_create $bterm]
set y [expr {[$die yMax] - 200000}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal3] [expr {[$die xMax] - 1000}] $y [$die xMax] [expr {$y + 300}]
$bpin setPlacementStatus PLACED
write_db $::env(BAD_ODB)
