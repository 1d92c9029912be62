read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal2]

# First signal pin on the south edge
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box getTechLayer] eq $layer && [$box yMin] == 0} break
}

# Scan flip-flop on the pin, the only kit cell with Metal2 shapes. It is turned R90 so that its 3.78 um side
# lies across the pins, which are 5.76 um apart, and covers this pin's cut-out alone.
set master [[ord::get_db] findMaster sg13g2_sdfbbp_1]
set inst [odb::dbInst_create $block $master planted_in_cutout]
$inst setOrient R90
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$master getHeight] / 2}] 0
$inst setPlacementStatus PLACED
set outline [$inst getBBox]
puts "planted: [$master getName] at [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] over [$bterm getName]"
write_db $::env(BAD_ODB)
