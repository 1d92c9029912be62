read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set master [[$block findInst u_srio_exerciser] getMaster]

# Every input pin of the abstract keeps its gate, but of 0.0001 um2
set changed 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || ![$mterm hasDefaultAntennaModel]} continue
  [$mterm createDefaultAntennaModel] addGateAreaEntry 0.0001
  incr changed
}
puts "gate areas changed: $changed"
write_db $::env(BAD_ODB)
