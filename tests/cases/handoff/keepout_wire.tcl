read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Metal5 strap of a new net across the middle of the keep-out square
set net [odb::dbNet_create $block planted_in_keepout]
set swire [odb::dbSWire_create $net ROUTED]
set y [expr {[$die yMax] - 200000}]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal5] [expr {[$die xMax] - 350000}] $y \
  [expr {[$die xMax] - 50000}] [expr {$y + 2000}] STRIPE
write_db $::env(BAD_ODB)
