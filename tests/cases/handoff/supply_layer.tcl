read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

# Second VDD pin over the net's own TopMetal1 strap at x 78.24 um. No other net's shape lies within its cut-out
# there, so only the supply layer check can stop the run.
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox xMin] > 50000 && [$sbox xMax] < 100000} {
      set strap $sbox
    }
  }
}
set bpin [odb::dbBPin_create [$block findBTerm VDD]]
odb::dbBox_create $bpin $layer [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
$bpin setPlacementStatus FIRM
puts "planted: VDD pin on TopMetal1 at [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]"
write_db $::env(BAD_ODB)
