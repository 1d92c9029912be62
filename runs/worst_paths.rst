Worst paths of the first routed layout
======================================

Run: ``signoff run signoff/srio_exerciser.toml -D variant=fp2`` on flow variant ``fp2`` (sign-off configuration of
commit 5d19ed1), timing group, extracted parasitics, one corner at a time. The typical corner is left out of the
table; its misses lie between the two.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - from
     - to
   * - func
     - slow
     - setup
     - -0.439
     - u_retry_store.bank_data[0][50]
     - u_retry_store.rd_data[50]
   * - func
     - fast
     - hold
     - -0.207
     - u_retry_store.bank_data[0][141]
     - u_retry_store.bank_data[0][142] (SCD)
   * - func
     - slow
     - hold
     - +0.041
     - u_link_tx.retry_wr_data[8]
     - u_retry_store.u_sram_0.u_macro
   * - func
     - fast
     - setup
     - +2.346
     - host_out_ready
     - u_host_if.skid_data[32]
   * - capture
     - slow and fast
     - setup, hold
     - as func
     - as func
     - as func
   * - shift
     - slow
     - setup
     - -5.440
     - scan_en
     - u_core_occ.u_scan_en_sync.stage1 (bound of 18 ns)
   * - shift
     - slow
     - hold
     - -0.800
     - u_reg_ring.u_core_sender.request
     - u_reg_ring.u_core_receiver.u_request_sync.stage1
   * - shift
     - fast
     - hold
     - -0.443
     - u_reg_ring.u_core_sender.request
     - u_reg_ring.u_core_receiver.u_request_sync.stage1

Functional setup
----------------

The read registers of the retry store now stand beside their macro pins, so each drives the 784 um back to the
bank mux itself. The resizer left the longest of these nets unbuffered (0.38 pF on a sg13g2_sdfrbpq_1), and the
launch clock comes through a trunk buffer that drives seven taps:

.. code-block:: text

     7  652.9067    0.1167    0.3374    1.3059 ^ clock_trunk_link_37_fanout_1_cell/X (sg13g2_buf_16)
     1   18.3581    0.0596    0.6146    1.9205 ^ clock_tap_link_40_cell/X (sg13g2_buf_16)
                    0.0384    0.0045    2.2459 ^ u_retry_store.bank_data[0][50]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     2  382.4579    2.4048    1.9133    4.1592 ^ u_retry_store.bank_data[0][50]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     2  221.0456    1.6136    2.4401    6.5994 v _137881_/Y (sg13g2_inv_1)
                                        9.6451   data arrival time
                                        9.2064   data required time
                                       -0.4387   slack (VIOLATED)

The routed repair (``make eco``) buffers such nets. The trunk buffer is also the cause of the 0.868 ns clk_link skew
in *Project checks on the layouts before the outline*, and the next clock tree must split it.

Shift mode
----------

The flow times the functional mode only and leaves scan_en and test_mode free, so nothing repairs the shift
paths. scan_en reaches the core controller at the north-east corner through the scan enable tree of about 11,500
pins. In shift mode every register runs on scan_clk, so the register ring's handshake into the core and link
domains becomes a scan_clk path with a hold check. Both need the shift constraints in the flow's repair.

Worst paths of the repaired third layout
========================================

Run: ``signoff run signoff/srio_exerciser.toml -D variant=fp16_eco -j 12 --record`` on the repaired third layout
(*Incremental routed repair of the third layout*), sign-off configuration of commit 9c07551. Capture mode gives the
same figures as func.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - from
     - to
   * - func
     - slow
     - setup
     - +0.106
     - u_retry_store.u_sram_0 A_DOUT[53]
     - u_retry_store.bank_data[0][53]
   * - func
     - fast
     - hold
     - +0.031
     - u_checker.u_tid_table.seed[10][22]
     - u_checker.u_tid_table.seed[13][25] (SCD)
   * - func
     - fast
     - removal
     - +0.395
     - u_link_reset.u_release.q
     - u_link_rx.freed_seen[0] (RESET_B)
   * - func
     - fast
     - output hold
     - +0.164
     - u_link_tx.retry_count[5]
     - scan_out[4]
   * - shift
     - slow
     - setup
     - +2.803
     - u_core_occ.state[0]
     - u_core_occ.state[0]
   * - shift
     - fast
     - hold
     - +0.031
     - u_checker.u_tid_table.seed[10][22]
     - u_checker.u_tid_table.seed[13][25] (SCD)
   * - shift
     - fast
     - output hold
     - +0.058
     - u_link_tx.retry_count[5]
     - scan_out[4]

The worst setup path now starts at an SRAM read. The read data crosses from the macro's pin edge through five
wire buffers to the bank register in the next channel, and the launch clock reaches SRAM 0 through the tap
clock_tap_link_38, which since the repair also drives the new buffer of five bank registers in the channel above:

.. code-block:: text

     2  151.2321    0.0889    0.5363    1.7947 ^ clock_tap_link_38_cell/X (sg13g2_buf_16)
     8  178.4152    0.0898    0.1932    1.9879 ^ clkbuf_0_clock_tap_link_38/X (sg13g2_buf_16)
     2   36.1708    0.0373    0.1452    2.1331 ^ clkbuf_3_5__f_clock_tap_link_38/X (sg13g2_buf_16)
                    0.0500    0.0038    2.1370 ^ u_retry_store.u_sram_0.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
     2   17.4278    0.0848    5.4772    7.6142 ^ u_retry_store.u_sram_0.u_macro/A_DOUT[53] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   ...
                                        0.1056   slack (MET)
