Incremental routed repair of the third layout
=============================================

The routed repair stage (``make eco``, flow/eco.tcl) was rewritten after the runs of *Third layout: scan enable, read
registers, routed repair*, whose diagnosis was that the old stage repaired on the placement estimate and then routed
the whole block again, so that the new route undid its work. The stage now works as 'signoff help closing' describes
for an ECO round on a routed block:

- ``make eco FLOW_VARIANT=fp16`` first has the sign-off command extract the routed layout
  (``signoff run ... --only parasitics --out build/eco_parasitics/fp16``; again only when the final database's
  content changes), and the stage reads those parasitics for the slow and fast corners with ``read_spef -corner``.
  With them the flow's timer read the same misses as sign-off on fp16: setup -0.12 ns on the same 9 endpoints,
  hold -0.01 ns at u_checker.capture_write_data[45] SCD, 322 and 311 fF on the two write-data registers.
- It removes the fillers, starts an incremental global route, makes the edits below, legalises only new and
  changed cells (every other cell is LOCKED meanwhile), removes the wires of only the nets whose pins changed or
  moved, ends the incremental global route and runs the detailed router on the routed database. Every other wire
  stays as the full route left it.
- Edits, each from a sign-off item of fp16:

  - clock-pin slew: register clock pins over 0.18 ns at slow (sign-off's limit is 0.15 ns at typical; slow reads
    1.23 to 1.26 times typical here). All pins of such a leaf net over: the leaf buffer moves to the centre of
    their bounding box. Some over: they move to a new buffer on the net above the leaf buffer if it has a free
    load under the fanout limit of 8, else one net further up. No pin is put deeper in the tree, since the latest
    clk_link pin of fp16 (u_retry_store.bank_data[0][157], 2.229 ns at slow) was one of these pins and the skew
    had 57 ps to spare.
  - antenna: a gate over the ratio takes the next drive of its cell, whose larger input gate lowers the ratio.
    fp16's net35558 already carried five diodes from the router's five repair rounds, stacked above
    channel_buffer_42038804, and the ratio at that gate's Metal2 piece stayed at 225.99.
  - capacitance: a driver over its limit takes the next drive (sg13g2_sdfrbpq_1 to _2 for the two write-data
    registers).
  - setup: ``repair_timing -setup -setup_margin 0.05 -sequence sizeup``, on sign-off's parasitics: 9 cells of the
    select chain from u_link_tx.compensation_second resized, no new net.
  - port buffer: an output port driven by logic whose net also feeds logic (scan_out[4], the last register of
    chain 4) gets a buffer beside the port.
  - hold: each endpoint within 0.02 ns of a hold miss at fast gets a delay cell at its pin.

First incremental run (variant fp16_inc)
----------------------------------------

A development copy of the stage, which moved every leaf buffer with pins over the limit to the centre of the bounding
box of all its clock pins, ran on fp16's final database at 8 threads in 16 minutes. 45 nets were touched. The detailed
route on the routed database did not stop (the DRT-1010 error of *First route of the full design* did not appear) and
ended clean:

.. code-block:: text

   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0199]   Number of violations = 233.
   [INFO DRT-0199]   Number of violations = 226.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

After ``do-6_report do-gds``, ``signoff run signoff/srio_exerciser.toml -D variant=fp16_inc -j 6 --only
timing,antenna --out build/so_fp16_inc`` (sign-off's timing and antenna checks only) read:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 127 s
           fail pending/*: nothing fails under the pending row srio_exerciser:antenna: remove the row
   FAIL  electrical   28 of 29 items passed, 421 s
           fail pending/*: nothing fails under the pending row srio_exerciser:electrical: remove the row
   FAIL  slack        57 of 58 items passed, 427 s
           fail pending/*: nothing fails under the pending row srio_exerciser:slack: remove the row
   OPEN  clocks       24 of 27 items passed, 926 s
           fail slew/func/typ_1p20V_25C: 190.11 ps (at most 150), u_retry_store.bank_data[0][164]$_DFFE_PP_/CLK; 5 of 11488 pins over
   figures: period_ns=7.518 setup_slack_ns=0.094069 hold_slack_ns=0.031258 ...

Setup went from -0.122 to +0.094 ns, hold from -0.009 to +0.031 ns; the antenna, capacitance and port-buffer
items were gone. Three of the four clock leaf nets were mended (slew 0.033 to 0.041 ns at slow on the flow's
reading of sign-off's parasitics). The fourth, clknet_3_5__leaf_clock_tap_link_38, drives two SRAM clock pins in
the channel below SRAM 1 and five bank registers in the channel above SRAM 2; the centre of all seven lay inside
SRAM 1, and legalisation put the buffer back in its old channel, so the five registers rose to 190.11 ps at
typical (0.234 ns at slow). Fix: SRAM clock pins are never moved and a leaf buffer that drives one stays; those
five pins take a new buffer in their own channel, on the tap net clock_tap_link_38 (one buffer less, since the
leaf's parent already drives 8 leaf buffers).

Repair of fp16 by make eco (variant fp16_eco)
---------------------------------------------

Run: ``make eco FLOW_VARIANT=fp16 NUM_CORES=8`` at commit 9ad7075 with that clock rule, on fp16's final database
(flow commit 2b6ed4b). The stage took 17 minutes and the final report and GDS 12 more. It moved two leaf buffers
to their registers, gave two groups of register clock pins a new buffer (one on clknet_3_6_0_clock_tap_link_37 at
the same depth, one on clock_tap_link_38 with one buffer less), resized the two write-data registers, the
antenna gate and 9 cells of the select chain, added the scan_out[4] port buffer and one delay cell, and touched
44 nets. The detailed route again ended at 0 violations and 0 antenna nets.

Sign-off run: ``signoff run signoff/srio_exerciser.toml -D variant=fp16_eco -j 12 --record``, sign-off
configuration of commit 9c07551 (no pending row), 30 minutes:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 411 s
   PASS  gatesim      18 of 18 items passed, 611 s
   PASS  electrical   28 of 28 items passed, 784 s
   PASS  slack        57 of 57 items passed, 813 s
   PASS  clocks       27 of 27 items passed, 1044 s
   PASS  lvs          10 of 10 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 1801 s
   figures: ... setup_slack_ns=0.1056 hold_slack_ns=0.030898 ...
   SIGNOFF PASS srio_exerciser: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - fp16
     - fp16_eco
   * - setup, slow
     - -0.122 ns, 9 endpoints
     - +0.106 ns (SRAM 0 A_DOUT[53] to bank_data[0][53])
   * - hold, fast
     - -0.009 ns, 1 endpoint
     - +0.031 ns (a scan hop in the TID table)
   * - clock-pin slew, typical
     - 167.4 ps, 15 pins over 150 ps
     - 138.5 ps, none over
   * - capacitance, slow
     - 322.3 fF, 2 pins over 300 fF
     - 275.8 fF, none over
   * - port buffers
     - scan_out[4] without one
     - none missing
   * - antenna
     - 1 net at 225.99
     - none
   * - DRC, LVS, gate simulation
     - pass
     - pass

The project's own checks on fp16_eco, with that run's parasitics, are in *Project checks on the layouts before the
outline*. Skew in clk_link rose from 0.543 to 0.558 ns at slow (limit 0.6 ns), and the latest clk_link pin is now
u_retry_store.bank_data[0][166] at 2.234 ns, so the margin is 42 ps.

Not done: ``make signoff`` was not run end to end from a clean checkout. fp16 itself was built from commit
2b6ed4b by ``make final``, and the repair and sign-off above are the steps that ``make signoff`` adds. A clean clone
of commit 6c066e9, whose flow inputs equal 2b6ed4b's apart from the repair stage, rebuilt fp16 with ``make place``
and ``make final`` at 8 threads in about two and a half hours. Its databases from the floorplan to the clock tree, its
6_final.odb and its 6_final.v have the same MD5 sums as fp16's, and its detailed route reported the same
violation counts and antenna rounds. Its 5_1_grt.odb differs in bytes while the global-route log is the same
apart from the paths and the database's checksum. The repair and sign-off were not run on the clone.
