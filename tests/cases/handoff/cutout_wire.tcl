read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal3]

# First signal pin on the west edge
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box getTechLayer] eq $layer && [$box xMin] == 0} break
}

# Routed Metal3 wire of its own net running just above the pin, inside its cut-out
set net [odb::dbNet_create $block planted_in_cutout]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 500 [expr {[$box yMax] + 150}]
$encoder addPoint 3000 [expr {[$box yMax] + 150}]
$encoder end
puts "planted: planted_in_cutout above [$bterm getName]"
write_db $::env(BAD_ODB)
