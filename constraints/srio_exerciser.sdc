source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_link -period 8.000 [get_ports clk_link]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -setup 0.240 [get_clocks clk_link]
set_clock_uncertainty -setup 1.200 [get_clocks {clk_ring scan_clk}]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
set core_clock_select [get_pins -of_objects [get_cells u_core_occ*u_clock_mux*] -filter "direction == input && name == S"]
set link_clock_select [get_pins -of_objects [get_cells u_link_occ*u_clock_mux*] -filter "direction == input && name == S"]
set ring_clock_select [get_pins -of_objects [get_cells u_ring_clock_mux*] -filter "direction == input && name == S"]

switch $sdc_mode {
  func {
    # Functional mode: test_mode and scan_en are held low
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # Both controllers pass their functional clock
    set_case_analysis 0 $core_clock_select
    set_case_analysis 0 $link_clock_select
    # The register ring runs on clk_ring
    set_case_analysis 0 $ring_clock_select
  }
  flow {
    # The flow leaves the clock selects free, so that every register sees its functional clock and scan_clk,
    # and hold is repaired on the shift paths as well. The muxes never pass both kinds at once.
    set_clock_groups -logically_exclusive -group scan_clk -group {clk_core clk_link clk_ring}
    # test_mode is static in every mode
    set_false_path -from [get_ports test_mode]
  }
  shift {
    # Scan shift: test_mode is high, and scan_en and the resets are timed against scan_clk
    set_case_analysis 1 [get_ports test_mode]
    # Both controllers pass scan_clk while scan_en is high
    set_case_analysis 1 $core_clock_select
    set_case_analysis 1 $link_clock_select
    # The register ring runs on scan_clk in test mode
    set_case_analysis 1 $ring_clock_select
  }
  capture {
    # At-speed capture: test_mode is high and scan_en low
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # Both controllers give pulses of their functional clock
    set_case_analysis 0 $core_clock_select
    set_case_analysis 0 $link_clock_select
    # The register ring stays on scan_clk through capture
    set_case_analysis 1 $ring_clock_select
  }
  default {
    error "sdc_mode must be func, flow, shift or capture"
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT GROUPS
set phy_inputs   [get_ports phy_rx_data*]
set phy_outputs  [get_ports phy_tx_data*]
set host_inputs  [get_ports {host_in_data* host_in_valid host_in_last host_out_ready}]
set host_outputs [get_ports {host_out_data* host_out_valid host_out_last host_in_ready}]
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set test_inputs  [get_ports {test_mode scan_en}]
set reset_inputs [get_ports {rst_core_n rst_link_n rst_ring_n}]

set scan_enable_sync [get_pins {u_core_occ.u_scan_en_sync.stage1*/D u_link_occ.u_scan_en_sync.stage1*/D}]

if {$sdc_mode eq "shift"} {

  # SHIFT PORT BUDGETS
  set outside [at_mean_arrival scan_clk]
  set data_inputs [concat $phy_inputs $host_inputs $ring_inputs $test_inputs $reset_inputs [get_ports scan_in*]]
  set data_outputs [concat $phy_outputs $host_outputs $ring_outputs [get_ports scan_out*]]
  set_input_delay {*}$outside -max 10.0 $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max 10.0 $data_outputs
  set_output_delay {*}$outside -min 0.0 $data_outputs

  # scan_en reaches each controller through a synchronizer in its functional clock. The bound is the pin budget
  # of 10 ns plus one link period, because the input delay counts into it.
  set_max_delay 18.0 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_sync
  set_false_path -hold -from [get_ports scan_en] -to $scan_enable_sync

} else {

  # PHY
  set outside [at_mean_arrival clk_link]
  set_input_delay {*}$outside -max 2.8 $phy_inputs
  set_input_delay {*}$outside -min 0.5 $phy_inputs
  set_output_delay {*}$outside -max 3.2 $phy_outputs
  set_output_delay {*}$outside -min 0.4 $phy_outputs
  if {$sdc_mode eq "flow"} {
    # The PHY clocks its data at the clk_link pin, not at our mean arrival. The flow budgets receive hold and
    # transmit setup from the pin, which costs delay cells on every receive bit (design review S3).
    set_input_delay -clock clk_link -min 0.5 $phy_inputs
    set_output_delay -clock clk_link -max 3.2 $phy_outputs
  }

  # HOST STREAMS
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 3.75 $host_inputs
  set_input_delay {*}$outside -min 0.0 $host_inputs
  set_output_delay {*}$outside -max 3.75 $host_outputs
  set_output_delay {*}$outside -min 0.0 $host_outputs

  # REGISTER RING
  # In capture the ring registers run on scan_clk, so the ring ports are timed against it.
  set ring_clock [expr {$sdc_mode eq "capture" ? "scan_clk" : "clk_ring"}]
  set outside [at_mean_arrival $ring_clock]
  set_input_delay {*}$outside -max 20.0 $ring_inputs
  set_input_delay {*}$outside -min 0.0 $ring_inputs
  set_output_delay {*}$outside -max 20.0 $ring_outputs
  set_output_delay {*}$outside -min 0.0 $ring_outputs

  # TEST PORTS
  # Outside shift each chain's end registers run on their own domain clock, so its scan_in and scan_out are
  # budgeted at a quarter of that clock's period.
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 10.0 $test_inputs
  set_input_delay {*}$outside -min 0.0 $test_inputs
  foreach {chains clock budget} {
    {0 1 2 3} clk_core 1.880
    {4 5 6}   clk_link 2.000
    {7}       ring     10.000
  } {
    if {$clock eq "ring"} {
      set clock $ring_clock
    }
    set outside [at_mean_arrival $clock]
    foreach chain $chains {
      set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
      set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
      set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
  }
}

if {$sdc_mode eq "flow"} {

  # SHIFT BUDGETS IN THE FLOW
  # Every port also gets its shift budget against scan_clk, so that the flow repairs shift hold at the ports.
  # The reset pins keep their functional bound, which counts their input delay, so they get none for setup.
  set outside [at_mean_arrival scan_clk]
  set data_inputs [concat $phy_inputs $host_inputs $ring_inputs [get_ports scan_in*]]
  set data_outputs [concat $phy_outputs $host_outputs $ring_outputs [get_ports scan_out*]]
  set_input_delay {*}$outside -max 10.0 -add_delay $data_inputs
  set_input_delay {*}$outside -min 0.0 -add_delay $data_inputs
  set_output_delay {*}$outside -max 10.0 -add_delay $data_outputs
  set_output_delay {*}$outside -min 0.0 -add_delay $data_outputs
  set_input_delay {*}$outside 0.0 $reset_inputs

  # scan_en to the controllers' synchronizers, bounded as in shift. The clock groups cut scan_clk from the
  # functional clocks, so the bound counts from input delays in those clocks. Other scan_en paths get a
  # loose bound for the same reason.
  set_input_delay -clock clk_core -max 10.0 -add_delay [get_ports scan_en]
  set_input_delay -clock clk_link -max 10.0 -add_delay [get_ports scan_en]
  set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_en]
  set_max_delay 18.0 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enable_sync
  set_false_path -hold -from [get_ports scan_en] -to $scan_enable_sync
}

# RESETS
switch $sdc_mode {
  func {
    # The reset pins are asynchronous, bounded to a quarter of the scan_clk period
    set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
  }
  flow {
    # As in func, but removal stays timed against scan_clk, as in shift
    set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
  }
  capture {
    # The tester holds every reset inactive through a capture
    set_case_analysis 1 $reset_inputs
  }
}

if {$sdc_mode ne "shift"} {

  # CROSSINGS
  # The four clocks are unrelated. Every crossing keeps a bound counted without clock latency and has no hold
  # check. In shift mode every register in a chain runs on scan_clk, so these paths are timed as ordinary ones.

  # Gray pointers into the core clock: below the link period less skew, so no bit overtakes the next change
  set link_to_core_gray [get_pins {u_c2l_fifo.u_rd_gray_sync.stage1*/D u_l2c_fifo.u_wr_gray_sync.stage1*/D}]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_link] -to $link_to_core_gray
  set_false_path -hold -from [get_clocks clk_link] -to $link_to_core_gray

  # Gray pointers and the count of freed response entries into the link clock, bounded alike
  set core_to_link_gray [get_pins {u_c2l_fifo.u_wr_gray_sync.stage1*/D u_l2c_fifo.u_rd_gray_sync.stage1*/D
                                   u_link_rx.u_freed_sync.stage1*/D}]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_link_gray
  set_false_path -hold -from [get_clocks clk_core] -to $core_to_link_gray

  # Far resets of both FIFOs, synchronized within one period of the receiving clock. The far-reset
  # synchronizers are named together because synthesis merges the two that share a clock.
  set far_reset_sync [get_pins u_*_fifo.u_*_far_reset_sync.stage1*/D]
  set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_link] -to $far_reset_sync
  set_false_path -hold -from [get_clocks clk_link] -to $far_reset_sync

  # The far resets in the other direction
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $far_reset_sync
  set_false_path -hold -from [get_clocks clk_core] -to $far_reset_sync

  # FIFO words are read only after the Gray pointer shows them, so they get one read period
  set core_to_link_words [get_cells u_c2l_fifo.memory*]
  set_max_delay 8.0 -ignore_clock_latency -from $core_to_link_words -to [get_clocks clk_link]
  set_false_path -hold -from $core_to_link_words -to [get_clocks clk_link]

  # Link-to-core FIFO words, bounded alike at one core period
  set link_to_core_words [get_cells u_l2c_fifo.memory*]
  set_max_delay 7.518 -ignore_clock_latency -from $link_to_core_words -to [get_clocks clk_core]
  set_false_path -hold -from $link_to_core_words -to [get_clocks clk_core]

  # Configuration requests, held words and the ring reset reach the core receiver within one core period
  set ring_to_core [get_cells u_reg_ring.u_core_receiver.*]
  set_max_delay 7.518 -ignore_clock_latency -from [get_clocks $ring_clock] -to $ring_to_core
  set_false_path -hold -from [get_clocks $ring_clock] -to $ring_to_core

  # The same into the link receiver within one link period
  set ring_to_link [get_cells u_reg_ring.u_link_receiver.*]
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $ring_clock] -to $ring_to_link
  set_false_path -hold -from [get_clocks $ring_clock] -to $ring_to_link

  # Acknowledges, far resets and held status words from the core reach the ring within one ring period
  set core_to_ring [get_cells {u_reg_ring.u_core_sender.u_*_sync.stage1* u_reg_ring.core_status_copy*}]
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
  set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring

  # The same from the link
  set link_to_ring [get_cells {u_reg_ring.u_link_sender.u_*_sync.stage1* u_reg_ring.link_status_copy*}]
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_link] -to $link_to_ring
  set_false_path -hold -from [get_clocks clk_link] -to $link_to_ring
}
