Layout at the outline with the channel-entry clock trunk
========================================================

Runs: flow variant ``r3`` to GDS (``make final`` at 8 threads), with r1's placement and the clock trunk of
*Clock trunk branch points* (section Channel entries), whose scripts went into flow/ unchanged at commit c0d85b7.
Then two versions of its routed repair ``r3_eco`` (``make eco FLOW_VARIANT=r3``), the hand-off views, ``signoff
run`` with ``--record`` on each, and the project's own checks. The die, floorplan and placement are those of r1
(*Layout at the specification's outline*), with a die of 2,113.92 x 1,920.24 um (4,059,234 um2) and 53.00%
utilization at the floorplan.

Clock trees, global and detailed route
--------------------------------------

r3's placement is r1's to the byte (equal MD5 sums of 3_place.odb), so only the trees differ. At global route the
flow's estimate gave clk_core 0.376 ns and clk_link 0.245 ns of skew (r1: 0.865 and 0.481). Global route ended with
no overflow. At its fifth iteration its report held 88 overflow markers (r1: 295), at the script pair's column
(x 1,630 to 1,690 um, y 1,290 to 1,400 um) and at the entry of the RS0 and RS1 channel. The map below was drawn from
that report with ``python3 scripts/congestion_map.py
build/flow/reports/ihp-sg13g2/srio_exerciser/r3/congestion-5.rpt runs/congestion_r3.png 2113.92 1920.24``.

.. figure:: congestion_r3.png

   Overflow markers of r3's global route at its fifth iteration (scripts/congestion_map.py, 4 um a pixel, north up,
   darker red for more overflow).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          252206        147858           58.63%             0 /  0 /  0
   Metal3          488629        241011           49.32%             0 /  0 /  0
   Metal4          623984        118823           19.04%             0 /  0 /  0
   Metal5          823033        131285           15.95%             0 /  0 /  0
   Total          2187852        638977           29.21%             0 /  0 /  0

The detailed router took 90 minutes at 8 threads (r1: 48), with 20,098, 4,980, 4,283 and 65 violations after its
first four iterations, then antenna rounds, and ended with none and no antenna violation. The flow's final report
gave setup +0.17 ns on its own extraction, no slew or capacitance violation, and hold misses of up to 0.06 ns at
SRAM inputs.

First repair and its sign-off
-----------------------------

On sign-off's extraction of r3 the repair found setup +0.09 ns, hold -0.07 ns at fast (a scan data input of the
checker, and SRAM data inputs of the script and capture stores by up to 0.03 ns), no clock pin over 0.18 ns of slew
and no pin over its slew limit. It sized 2 registers for capacitance, buffered scan_out[4] and put 14 delay cells at
hold endpoints. The repair at commit c0d85b7 then extracted the routed result in its own session, found one more
endpoint at 0.00 ns (u_script_store.u_sram_1.u_macro/A_DIN[42]), added a delay cell and routed again; the second
extraction gave hold +0.04 ns and setup +0.17 ns. The hand-off views were built (``make handoff-check``: 28 passed)
and ``signoff run signoff/srio_exerciser.toml -D variant=r3_eco -j 8 --record`` ran at commit c0d85b7 (40 minutes):

.. code-block:: text

   OPEN  electrical   27 of 28 items passed, 910 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5] [open: ...]
   FAIL  slack        57 of 58 items passed, 922 s
         fail pending/*: nothing fails under the pending row srio_exerciser:slack: remove the row
   PASS  lvs          10 of 10 items passed, 1797 s
   FAIL  drc          3 of 5 items passed, 1915 s
         fail rule/M2.a: 1 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' at (2039.30, 908.08) in srio_exerciser
         fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (506.00, 694.07) ...
   FAIL  routing      5 of 9 items passed, 1995 s
         fail rules/Min_Area/Metal2: 16668 in .../routing/violations.txt: _000024_ at 828.000 1536.360 um ...
         fail rules/Min_Area/Metal3: 1945 ...
         fail rules/Min_Area/Metal4: 427 ...
         fail rules/Metal_Spacing/Metal2: 5 ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL srio_exerciser (not signed off): 26 passed; failed: routing, drc, slack; open: electrical

Timing closed in every mode and corner: setup +0.0907 ns at slow, hold +0.0173 ns at fast, clock-pin slew at most
80.7 ps at typical (r1_eco: 117.5 ps). The slack check failed only because the pending row of r1_eco's hold misses
had nothing left to cover. Three faults of the repair came to light:

- Routing. ``extract_parasitics`` drops the router's patches from the database that it runs on, and the repair had
  extracted inside its own session before writing the database, so every patch was lost: 16,668 Metal2, 1,945
  Metal3 and 427 Metal4 wires under the minimum area in the router's check, and four Metal2 width and spacing
  errors in the kit's deck, none of them on a net that the repair had touched. The extraction now runs in a
  session of its own on a copy of the database, and the repair's database keeps its patches.
- Port buffers. scan_in[5] reaches the SCD pin of its chain's first flop (u_link_tx.ack_queue[6][7]) with only an
  antenna diode on its net. The chains are stitched after global placement, after the flow has buffered its
  ports; on r1 a hold buffer of the flow's repair happened to stand on that net, so the check passed there. The
  repair now gives an input port whose net reaches logic a buffer beside the port for its loads, and leaves the
  diodes on the port's net.
- The pending rows of r1_eco (hold and slew) no longer apply and are removed.

The repair's line ``wires of 0 removed`` on r3 means that none of the nets it had changed still had a wire when it
came to destroy them (on r1_eco it removed 50). The router routed every changed net again, and the router's and
sign-off's checks judge the result. A probe at commit 3f3aa53 ran the repair's script on r3's final database up
to that line, in a scratch variant at 2 threads, and printed whether six of the changed nets (the resized flop's
data, clock-side and output nets, a channel net, scan_in[5]) still had a wire after each step. All six kept their
wires through the clock-slew step, the sizing for capacitance, the antenna step and ``repair_timing``; the nets of
the two resized flops and scan_in[5] had lost theirs after the port buffers, and every one after the hold step.
So OpenROAD itself takes the wires off the changed nets when the first buffer is inserted with incremental global
routing open, and again at each later insertion; the repair's own removal finds nothing left. The line is
therefore no measure of what is routed again. We did not find the OpenROAD call that removes them. The script is
not changed after the release run; the removal step stays as a fallback.

The repair's slew step (new at commit c0d85b7) was also run alone on r1's final database, where RS2's A_DIN[36] was
over its limit: it took channel_buffer_45438895 from sg13g2_buf_4 to sg13g2_buf_8 and sg13g2_buf_16 and left 0.86
ns against 0.595 ns. A 490 um wire of 1.6 kOhm needs a repeater, which the step does not add. r3 has no such pin.

Second repair and sign-off
--------------------------

``make eco FLOW_VARIANT=r3`` at commit 19b1e84 (40 minutes at 8 threads) made the same changes on sign-off's
extraction, and buffered scan_in[5] as well (sizing for capacitance 2, port buffers 2, delay cells 14, then one
more after the first extraction of the routed result; the second found hold +0.04 ns and setup +0.17 ns). Its
extractions ran in their own sessions (logs 5_4_eco_extract_0 and _1) and the router ended with no violation and
no antenna violation. ``make handoff FLOW_VARIANT=r3_eco`` (17 minutes) passed ``make handoff-check`` 28 of 28, and
``make handoff-views`` copied the abstract and models to views/. Then, at commit 19b1e84 with signoff/pending
empty, ``signoff run signoff/srio_exerciser.toml -D variant=r3_eco -j 8 --record`` (32 minutes, beside the
project's own checks):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 550 s
   PASS  slack        57 of 57 items passed, 558 s
   PASS  clocks       27 of 27 items passed, 908 s
   PASS  routing      6 of 6 items passed, 1111 s
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  lvs          10 of 10 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1925 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=4.0592e+06 ... power_mw=157.23 period_ns=7.518 setup_slack_ns=0.090747 hold_slack_ns=0.017298 ...
   SIGNOFF PASS srio_exerciser: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote the figures to runs/signoff.csv. A run that records cannot use the release bars. Two later runs
on r3_eco applied them, one at commit de2a9a1 on the main build's layout and the release run from a clean checkout
of 3f3aa53 (*Release sign-off and clean rebuilds*). Both ended in SIGNOFF PASS with 31 checks passed and all 18
recorded figures equal. Worst paths of the recorded run:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - path
   * - setup, func and capture, slow
     - +0.0907
     - u_retry_store.u_sram_3.u_macro/A_DOUT[54] to u_retry_store.bank_data[0][246]
   * - hold, every mode, fast
     - +0.0173
     - u_host_if.load_data[113] to u_script_store.u_sram_1.u_macro/A_DIN[49]
   * - hold, func, slow and typical
     - +0.0738, +0.0493
     - u_checker.capture_write_data[51] to u_capture_store.u_sram.u_macro/A_DIN[51]
   * - output hold, func, fast
     - +0.161
     - u_link_tx.retry_count[5] to scan_out[4]
   * - setup, shift, slow
     - +2.534
     - u_core_occ.state[1] to u_core_occ.state[0]
   * - output hold, shift, fast
     - +0.101
     - u_link_tx.retry_count[5] to scan_out[4]

The closest electrical figures are slew 0.5753 ns at slow on the capture store's A_DIN[23] (limit 0.5952) and
capacitance 294.7 fF on place35494/X (limit 300). Clock-pin slew is 80.7 ps at typical, port skew at most 0.119
ns in functional mode and 1.160 ns of the 1.2 ns allowed for scan_clk in shift. Static IR drop is 0.111% on VDD
and 0.100% on VSS; power 157.2 mW on the workload at typical. LVS compared 471,973 instances, 81,858 nets and 357
ports.

The items of the size, equivalence, coverage and mutant checks in the run's report (report.json), with the long
lists of uncovered lines cut short:

.. code-block:: text

   size      cells: 56530 cells (at most 96000), buffers and ties aside; 64000 planned
   equiv     outputs: 165 of 165 outputs proved equal to the synthesised netlist
             registers: 11490 of 11490 registers' next states proved equal to the synthesised netlist
             note: compared only with scan_en = 0
             note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   coverage  lines: 96.916 % (at least 90), 2514 of 2594 covered; ...
             branches: 95.168 % (at least 90), 1103 of 1159 covered; ...
   mutants   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see ...
             control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see ...
             note: survivor 21 (all): rtl/sync_2ff.sv:17: u_reg_ring.u_core_sender.u_far_reset_sync.stage1 is never reset
             note: survivor 107 (control): rtl/link_tx.sv:1256: u_link_tx.status_due is never reset

The size check's figures are 56,530 logic cells (logic_cells), 11,488 registers (registers) and 120,769 cells in
the synthesized netlist (synth_cells). Equivalence of the final netlist with the synthesized one was proved with
scan_en at 0 only, so the scan outputs were not compared. The chains are checked in shift by the scan shift
simulation below.

Project checks
--------------

``make own-signoff FLOW_VARIANT=r3_eco OWN_SPEF_DIR=build/handoff_extraction/r3_eco/parasitics`` (sign-off's
extraction, made by ``make handoff``) at commit 19b1e84, 53 minutes beside the sign-off run; every check passed:

.. code-block:: text

   FIGURE clock_skew_clk_core_func_slow_ns 0.314
   FIGURE clock_insertion_clk_core_func_slow_ns 2.466
   FIGURE clock_skew_clk_link_func_slow_ns 0.270
   FIGURE clock_insertion_clk_link_func_slow_ns 2.138
   FIGURE phy_input_hold_slack_func_slow_ns 0.179
   FIGURE phy_output_setup_slack_func_slow_ns 1.566
   FIGURE tm2_spacing_violations 0
   FIGURE antenna_strict_items 0
   FIGURE floorplan_utilization_pct 53.00
   own-checks: all passed
   occ: 47829 passed, 0 failed
   xprop: 33193 passed, 0 failed
   pass link_messages: 465801 states, 1649914 rules fired in 9s.
   pass tx_pipeline: 1436720 states, 4629574 rules fired in 130s.

The scan shift simulation flushed all 8 chains (11,472 flops) with no flop in error. At typical and fast the
trees are tighter (clk_core 0.193 and 0.136 ns, clk_link 0.174 and 0.124 ns of skew). The PHY receive hold at the
clk_link pin, +0.179 ns at slow, is the smallest PHY margin (r1_eco: +0.467 ns at fast); we did not read its
paths to find what moved it.

Model check self-test
---------------------

``make handoff-check-selftest FLOW_VARIANT=r3_eco`` ran on the hand-off of r3_eco with the scripts of commit
1cc2bb2 (1 minute 33 seconds, flat results of the hand-off reused). It writes the models with the hand-off script
of commit 409b4c0, which leaves the 5% derates out of the arcs, and times them against flat timing. Both corners
failed as they must (2 passed, 12 failed each), and so did a missing view. The plain models were optimistic by the
following amounts, in ps (the model's slack above the flat one at the worst port, or the model's insertion inside
the flat range):

.. list-table::
   :header-rows: 1

   * - group
     - slow
     - fast
   * - phy_rx_data
     - 235.3
     - 100.3
   * - phy_tx_data
     - 277.6
     - 113.4
   * - host_in
     - 234.5
     - 99.5
   * - host_out
     - 308.3
     - 125.0
   * - ring_in
     - 225.1
     - 87.1
   * - ring_out
     - 319.5
     - 128.3
   * - scan_in
     - 296.8
     - 103.0
   * - scan_out
     - 226.9
     - 96.8
   * - resets
     - 2,319.1
     - 1,013.5
   * - clk_core insertion
     - 78.7
     - 34.7
   * - clk_link insertion
     - 54.5
     - 23.0
   * - clk_ring insertion
     - 74.5
     - 28.5

Lines of the self-test's log:

.. code-block:: text

   selftest: the plain model at slow_1p08V_125C failed as it must
     FAIL model_optimism_host_out_slow_ps: the model's slack is 308.3 ps above the flat one (hold at host_out_data[14])
     FAIL model_optimism_ring_out_slow_ps: the model's slack is 319.5 ps above the flat one (hold at ring_out_data[9])
     FAIL model_optimism_resets_slow_ps: the model's slack is 2319.1 ps above the flat one (setup at rst_core_n)
     FAIL model_insertion_clk_core_slow_ps: the model's insertion is 78.7 ps inside the flat range
     2 passed, 12 failed
   selftest: the plain model at fast_1p32V_m40C failed as it must
     FAIL model_optimism_ring_out_fast_ps: the model's slack is 128.3 ps above the flat one (hold at ring_out_data[9])
     FAIL model_optimism_resets_fast_ps: the model's slack is 1013.5 ps above the flat one (setup at rst_core_n)
     2 passed, 12 failed
   selftest: a missing view failed as it must

Against the earlier layouts
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fp16_eco (4.168 mm2)
     - r1_eco (4.059 mm2)
     - r3_eco (4.059 mm2)
   * - utilization at the floorplan
     - 51.52%
     - 53.00%
     - 53.00%
   * - setup WNS, slow, sign-off
     - +0.106 ns
     - +0.091 ns
     - +0.091 ns
   * - TNS
     - 0
     - 0
     - 0
   * - hold, fast, sign-off
     - +0.031 ns
     - -0.080 ns (12 endpoints)
     - +0.017 ns
   * - global route overflow
     - 0
     - 0
     - 0 (88 markers at the fifth iteration, r1 295)
   * - DRC, sign-off
     - 0
     - 0
     - 0
   * - detailed route violations
     - 0 (104 min)
     - 0 (48 min)
     - 0 (90 min), and 0 after the repair's reroutes
   * - electrical
     - pass
     - one slew miss
     - pass
   * - skew clk_core / clk_link, slow, own check
     - 0.507 / 0.556 ns
     - 0.510 / 0.437 ns
     - 0.314 / 0.270 ns
   * - insertion clk_core / clk_link, slow
     - 2.490 / 2.208 ns
     - 2.444 / 2.199 ns
     - 2.466 / 2.138 ns
   * - clock-pin slew, typical, sign-off
     - not in this record
     - 117.5 ps
     - 80.7 ps
   * - power, test=workload, typical
     - 157.3 mW
     - 157.5 mW
     - 157.2 mW
   * - wire length, sign-off
     - 4,731,770 um
     - 4,688,890 um
     - 4,653,443 um
   * - sign-off verdict
     - SIGNOFF PASS (commit 7e178ed)
     - SIGNOFF FAIL (28 passed)
     - SIGNOFF PASS (30 passed)
