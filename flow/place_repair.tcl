# SETUP REPAIR
# The resizer's buffering after global placement is not timing driven, and it drove the retry bank registers'
# hold enable through a chain of the smallest buffers. One setup pass here, before legalization, gives the
# clock tree a placement that meets timing with ideal clocks. Hold waits for the tree.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
