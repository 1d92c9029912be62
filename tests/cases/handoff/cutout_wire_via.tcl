read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal3]

# First signal pin on the west edge
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box getTechLayer] eq $layer && [$box xMin] == 0} break
}

# Routed Metal2 to Metal3 via of a new net just above the pin, inside its cut-out
set net [odb::dbNet_create $block planted_in_cutout]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
$encoder addPoint 500 [expr {[$box yMax] + 150}]
$encoder addTechVia [[ord::get_db_tech] findVia Via2_XX]
$encoder end
puts "planted: via at 500 [expr {[$box yMax] + 150}] above [$bterm getName]"
write_db $::env(BAD_ODB)
