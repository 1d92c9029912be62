read_db $::env(GOOD_ODB)
[[ord::get_db_block] findBTerm VDD] setSigType SIGNAL
write_db $::env(BAD_ODB)
