# The placer's own result is kept, so the hooks below can be rerun from it alone.
write_db [file join $::env(RESULTS_DIR) 3_3_place_gp_plain.odb]

source [file join [file dirname [info script]] controllers.tcl]
source [file join [file dirname [info script]] read_registers.tcl]
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains [file join $::env(RESULTS_DIR) srio_exerciser.scan_chains]

# The stitched nets leave the placement parasitics stale, which the resizer refuses (EST-0104).
estimate_parasitics -placement
source [file join [file dirname [info script]] channel_buffers.tcl]
estimate_parasitics -placement
