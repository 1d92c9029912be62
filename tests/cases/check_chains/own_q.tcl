proc fail {message} {
  error $message
}
source [file join [file dirname [info script]] .. .. .. scripts scan_chains.tcl]
set described [read_chain_description $::env(GOOD_CHAINS)]
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Bit 3 of the core-to-link FIFO's read position, the register that the ECO of release 1.2 split off, or
# another bit where synthesis merged it. The database escapes the brackets of its name.
set register ""
foreach pattern {{u_c2l_fifo.rd_position\\\[3\\\]*} u_c2l_fifo.rd_position*} {
  dict for {chain entry} $described {
    set flops [dict get $entry flops]
    set position [lsearch -glob [lrange $flops 0 end-1] $pattern]
    if {$register eq "" && $position >= 0} {
      set register [lindex $flops $position]
      set next [lindex $flops $position+1]
      set owner $chain
    }
  }
}
if {$register eq ""} {
  error "no read position register of u_c2l_fifo lies inside a chain"
}
set inst [$block findInst $register]

# The next flop's scan path, buffers and delay cells included, moves to the register's scan input
set sink [[$block findInst $next] findITerm SCD]
for {set depth 0} {$depth < 64} {incr depth} {
  set driver [[$sink getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "the scan path of $next is undriven"
  }
  if {[$driver getInst] eq $inst} break
  set sink [[$driver getInst] findITerm A]
}
$sink disconnect
$sink connect [[$inst findITerm SCD] getNet]

[$inst findITerm SCD] disconnect
[$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
write_db $::env(BAD_ODB)

dict set described $owner flops [lsearch -all -inline -not -exact [dict get $described $owner flops] $register]
write_chain_description $::env(BAD_CHAINS) $described
set file [open $::env(PLANTED) w]
puts $file $register
close $file
puts "planted: $register out of chain $owner, its SCD on its own Q"
