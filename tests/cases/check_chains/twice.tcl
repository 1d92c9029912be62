proc fail {message} {
  error $message
}
source [file join [file dirname [info script]] .. .. .. scripts scan_chains.tcl]
set described [read_chain_description $::env(GOOD_CHAINS)]

set flop [lindex [dict get $described 0 flops] 0]
dict with described 3 {
  lappend flops $flop
}
write_chain_description $::env(BAD_CHAINS) $described
set file [open $::env(PLANTED) w]
puts $file $flop
close $file
