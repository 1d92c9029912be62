read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal3]

# First signal pin on the west edge, moved 10 um into the block
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box getTechLayer] eq $layer && [$box xMin] == 0} break
}
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x0 + 10000}] $y0 [expr {$x1 + 10000}] $y1
$bpin setPlacementStatus PLACED
puts "planted: [$bterm getName] moved inward"
write_db $::env(BAD_ODB)
