# Usage: openroad -exit -no_init scripts/check_chains.tcl with CHAINS_ODB and CHAINS_FILE set in the environment,
# and CHAINS_WRITE to write the traced chains as a description.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach variable {CHAINS_ODB CHAINS_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] scan_chains.tcl]

puts "scan: chains of $::env(CHAINS_ODB) against $::env(CHAINS_FILE)"
set described [read_chain_description $::env(CHAINS_FILE)]
if {![file isfile $::env(CHAINS_ODB)]} {
  fail "scan: the database $::env(CHAINS_ODB) is missing"
} else {
  read_db $::env(CHAINS_ODB)
  set traced [check_scan_chains [ord::get_db_block] $described]
}

# HAND-OFF DESCRIPTION
# Written only when every rule holds, so that a failed check leaves no description behind.
if {[info exists ::env(CHAINS_WRITE)] && $::env(CHAINS_WRITE) ne ""} {
  file delete $::env(CHAINS_WRITE)
  if {![llength $failures]} {
    write_chain_description $::env(CHAINS_WRITE) $traced
    puts "scan: traced chains written to $::env(CHAINS_WRITE)"
  }
}

if {[llength $failures]} {
  puts "check_chains: [llength $failures] failures"
  exit 1
}
puts "check_chains: clean"
