proc fail {message} {
  error $message
}
source [file join [file dirname [info script]] .. .. .. scripts scan_chains.tcl]
set described [read_chain_description $::env(GOOD_CHAINS)]

set first [dict get $described 1 flops]
dict set described 1 flops [dict get $described 2 flops]
dict set described 2 flops $first
write_chain_description $::env(BAD_CHAINS) $described
