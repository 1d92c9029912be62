read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal2]

# First signal pin on Metal2 and the first net without a port
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box getTechLayer] eq $layer} break
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} break
}

# Metal2 strap of that net alongside the pin, closer than the layer's spacing
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer [$box xMax] [$box yMin] [expr {[$box xMax] + 200}] [$box yMax] STRIPE
puts "planted: [$net getName] beside [$bterm getName]"
write_db $::env(BAD_ODB)
