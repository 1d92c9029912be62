read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# RS0 turned to R0
foreach inst [$block getInsts] {
  if {[string match *u_retry_store*u_sram_0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# One flop moved into the keep-out
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    $inst setLocation [expr {[$die xMax] - 100000}] [expr {[$die yMax] - 100000}]
    break
  }
}

# The first flops of chains 0 and 7 change places in the database, so each chain mixes core and ring flops
set chains [read [open $::env(SCAN_CHAINS)]]
regexp {chain 0 [^\n]*\n\s+(\S+)\n\s+(\S+)} $chains -> core_flop core_next
regexp {chain 7 [^\n]*\n\s+(\S+)\n\s+(\S+)} $chains -> ring_flop ring_next
proc scan_sink {block flop next} {
  set sink [[$block findInst $next] findITerm SCD]
  while {[[[$sink getNet] getFirstOutput] getInst] ne [$block findInst $flop]} {
    set sink [[[[$sink getNet] getFirstOutput] getInst] findITerm A]
  }
  return $sink
}
set core_sink [scan_sink $block $core_flop $core_next]
set ring_sink [scan_sink $block $ring_flop $ring_next]
set core_input [[[$block findInst $core_flop] findITerm SCD] getNet]
set ring_input [[[$block findInst $ring_flop] findITerm SCD] getNet]
foreach {iterm net} [list \
  [[$block findInst $core_flop] findITerm SCD] $ring_input \
  [[$block findInst $ring_flop] findITerm SCD] $core_input \
  $core_sink [[[$block findInst $ring_flop] findITerm Q] getNet] \
  $ring_sink [[[$block findInst $core_flop] findITerm Q] getNet]] {
  $iterm disconnect
  $iterm connect $net
}
write_db $::env(OUT)/broken.odb

# The first ring flop listed in chain 0 too
set out [open $::env(OUT)/broken.scan_chains w]
foreach line [split $chains "\n"] {
  puts $out $line
  if {[string match "chain 0 *" $line]} {
    puts $out "  $ring_flop"
  }
}
close $out
