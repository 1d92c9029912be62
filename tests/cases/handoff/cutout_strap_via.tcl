read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal2]

# First signal pin on the south edge
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box getTechLayer] eq $layer && [$box yMin] == 0} break
}

# Metal2 to Metal3 via of a new special net just east of the pin, inside its cut-out
set net [odb::dbNet_create $block planted_in_cutout]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
set x [expr {[$box xMax] + 150}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set via [odb::dbSBox_create $swire [[ord::get_db_tech] findVia Via2_XX] $x $y STRIPE]
puts "planted: via [$via xMin] [$via yMin] [$via xMax] [$via yMax] beside [$bterm getName]"
write_db $::env(BAD_ODB)
