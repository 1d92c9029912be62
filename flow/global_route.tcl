# Crowded Metal2 slows the detailed router most, so it is held back hardest.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source [file join [file dirname [info script]] sram_antennas.tcl]
