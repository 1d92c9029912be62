read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[$block findInst u_srio_exerciser] getMaster]

# VDD strap of the abstract that stops 40 um short of both edges, between the straps at y 1458.24 and 1488.24
set pin [odb::dbMPin_create [$master findMTerm VDD]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] [expr {40 * $dbu}] [expr {round(1473.24 * $dbu)}] \
  [expr {round(2073.92 * $dbu)}] [expr {round(1477.24 * $dbu)}]
write_db $::env(BAD_ODB)
