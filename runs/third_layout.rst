Third layout: scan enable, read registers, routed repair
========================================================

Variants fp15 and fp16 carry the fixes that the sign-off run on fp9 called for (*Sign-off run on the second layout*);
the routed repair stage (``make eco``) then takes up what is left on the routed database. Each variant was built with
``make final FLOW_VARIANT=<variant>`` from synthesis on, fp15 at 6 threads and fp16 at 8.

fp15 (commit 81d5c45)
---------------------

Scan shift enable gated by test_mode (case S12 of *SRIO link exerciser: design review*), SRAM pin-edge strips 3 um
past each end (case S13), hold margin 0.05 ns, capacitance and slew margins 30% and 20%, no buffer removal; fp12's
clock tree script.

- Global route: 0 overflow, setup +0.005 ns, hold -0.254 ns left at u_pcs_tx.phy_tx_data[75] SCD
  (``[WARNING RSZ-0064] Unable to repair all hold checks within margin.``).
- Detailed route: 0 violations after the antenna round (``Number of violations = 0``).
- Full sign-off run, ``signoff run signoff/srio_exerciser.toml -D variant=fp15 -j 6 --out build/so_fp15``, sign-off
  configuration of commit 5da83f8, 40 minutes: SIGNOFF FAIL, 25 checks passed; failed drc (only for its stale
  pending row); open slack, clocks, electrical, record.

.. list-table::
   :header-rows: 1

   * - check
     - result on fp15
     - against fp9
   * - gatesim
     - pass, 18 of 18 runs on the synthesized and final netlists
     - test=resets failed on fp9's layout netlists (case S12 fixed)
   * - drc
     - no marker: ``nothing fails under the pending row srio_exerciser:drc: remove the row``
     - 2 NW.b1 (case S13 fixed)
   * - slack
     - setup met in every mode and corner (worst +0.008 ns); hold -0.047 ns at slow on
       u_capture_store A_DIN[62] from u_checker.capture_write_data[62], -0.036 ns at fast on
       u_pcs_tx.phy_tx_data[75] SCD, one endpoint each; shift output hold -0.028 ns at fast on scan_out[4]
     - setup -0.253 ns, hold -0.121 ns on 36 endpoints
   * - clocks
     - clock-pin slew 248.7 ps at typical on 27 of 11,488 pins (u_retry_store.bank_data[0][284] to [286] the
       worst, on a leaf net whose parent was full); port skew passes
     - 225.3 ps on 19 pins
   * - electrical
     - 5 pins over their capacitance limit at slow, the worst bank_data[0][184] Q at 619.9 fF (limit 600) and
       u_link_tx.retry_wr_data[59] Q at 311 fF (limit 300); slew 1.245 ns at slow on
       u_retry_store.u_sram_2 A_DIN[29] (limit 0.595 ns); fanout within 8
     - 30 pins up to 449.7 fF, fanout 13
   * - mutants
     - pass, 93.3% of all, 85% of control mutants
     -

fp16 (commit 2b6ed4b)
---------------------

As fp15, with the read registers beside the retry macros at drive 2 and each clock leaf buffer that stands across
an SRAM from all its loads moved to their centre.

- Clock tree step: ``clock slew: 56 registers moved off leaf nets that cross an SRAM, 2 side buffers, 10 leaf
  buffers moved to their loads``; ``read registers: 502 moved beside their pins, 502 of them to drive 2``.
- Global route: 0 overflow, setup +0.015 ns, hold -0.156 ns within the 0.05 ns margin left at one SCD pin
  (RSZ-0064).
- Detailed route: five antenna rounds, 104 minutes at 8 threads, 0 violations.
- The routed repair's own extraction on the final database: setup +0.01 ns, hold 0.00 ns, clock-pin slew up to
  0.191 ns at slow on 21 pins of 5 leaf nets (0.305 ns on fp15).

Sign-off run on fp16
--------------------

Run: ``signoff run signoff/srio_exerciser.toml -D variant=fp16 -j 6 --record``, sign-off configuration of commit
b445ddf, 46 minutes, beside the repair run at 8 threads. Verdict: SIGNOFF FAIL, 24 checks passed; failed antenna,
and drc and record only on their stale pending rows (both rows are removed); open slack, clocks, electrical. The
run wrote runs/signoff.csv (16 figures).

.. list-table::
   :header-rows: 1

   * - check
     - result on fp16
   * - gatesim, drc, lvs, routing, mutants, rtl and the rest
     - pass (DRC: no marker; gate simulation: 18 of 18 runs)
   * - slack
     - func and capture setup -0.122 ns at slow on 9 endpoints, u_link_tx.compensation_second Q to
       u_retry_store.bank_data[0][249] D and its neighbours: the select reaches the bank registers through
       place31078, max_cap39146, place31048 to place31044 (drive 1 and 2, place31044 at 1.085 ns with 188 fF) and
       channel_buffer_52138905; hold -0.009 ns at fast on u_checker.capture_write_data[45] SCD from
       u_capture_store.read_register[42], in func, shift and capture
   * - clocks
     - clock-pin slew 167.4 ps at typical on 15 of 11,488 pins, the worst u_retry_store.bank_data[0][157]; port
       skew passes
   * - electrical
     - capacitance 322.3 and 311.1 fF at slow (limit 300) on u_link_tx.retry_wr_data[62] and [63] Q; port_buffers:
       scan_out[4] meets logic with no buffer between (the last flop of chain 4 also drives logic)
   * - antenna
     - net35558 on Metal2 at channel_buffer_42038804/A, ratio 225.99 (limit 200); the detailed route's last
       antenna round had reported ``Found 1 antenna violations``

Routed repair
-------------

The repair stage (``make eco FLOW_VARIANT=<variant>``, flow/eco.tcl) extracts the routed database and, in one
round, moves register and SRAM clock pins with over 0.16 ns of slew at slow to a new buffer at their centre,
repairs slew, capacitance and fanout with the flow's margins, repairs hold with a 0.05 ns margin, puts a delay
cell at each endpoint pin or output port still below that margin, and routes the block again.

Two repair runs were made:

- fp16_eco, first run (commit 3bcb623): 5 clock buffers for 21 clock pins at up to 0.191 ns, 27 buffers for
  slew, capacitance and fanout, 15 hold buffers, no delay cell at load pins, then a fresh global route. The detailed
  route stopped at its start: ``[ERROR DRT-0222] Pin clkbuf_leaf_47_clock_tap_core_17/X is not visited by any
  guide``, and likewise for clkbuf_4_15__f_clock_tap_link_37. All loads of those two leaf nets had moved to the new
  buffers, so the leaf buffers drove nothing. Fix (commit b445ddf): a leaf buffer left without loads is removed with
  its net. The second run removed exactly those two (``eco: clkbuf_4_15__f_clock_tap_link_37 drives nothing now and
  is removed``).
- fp15_eco (commit 3bcb623 for its first steps): 8 clock buffers for 29 pins at up to 0.274 ns, 39 buffers for
  slew, capacitance and fanout, 20 hold buffers, a fresh global and detailed route to 0 violations, 200 antenna
  diodes and a second detailed route to 0 violations, 3 antenna nets left. The run then stopped before writing its
  database (``Error: eco.tcl, 202 invalid command name "IR)/5_eco_drc.rpt"``): the script had been edited while
  the run was going, and OpenROAD reads a sourced script as it runs, so it read the rest of the edited file at a
  shifted offset. The run's first attempt stopped in the same way after 3 minutes. Its last extraction before the
  stop read setup -0.08 ns and hold -0.08 ns at the flow's corners, capacitance 0.37 pF on two bank register
  outputs of drive 1 (limit 0.30 pF) and slew 0.77 ns on u_retry_store.u_sram_4 A_DIN[58] (limit 0.60 ns): the
  repairs are made on the placement estimate, and the new route undid part of them. No sign-off run was made
  on it.

fp16_eco, second run (commit b445ddf), finished to GDS; its extraction at the end read setup +0.03 ns and hold
0.00 ns, with 246 antenna diodes and 4 antenna nets left. ``signoff run signoff/srio_exerciser.toml -D
variant=fp16_eco -j 10 --only timing,antenna --out build/so_fp16_eco`` (13 minutes; no full sign-off run):

.. list-table::
   :header-rows: 1

   * - check
     - fp16
     - fp16_eco
   * - setup, slow
     - -0.122 ns, 9 endpoints
     - -0.143 ns, 9 endpoints (u_link_tx.link_active to the same bank registers)
   * - hold, fast
     - -0.009 ns, 1 endpoint
     - -0.008 ns, the same endpoint
   * - clock-pin slew, typical
     - 167.4 ps, 15 pins
     - 172.4 ps, 5 pins (u_retry_store.bank_data[0][284] the worst)
   * - capacitance, slow
     - 322.3 fF, 2 pins
     - 353.1 fF on wire40602, a buffer that the repair added
   * - slew on SRAM data inputs, slow
     - within limits
     - 1.665 ns on u_retry_store.u_sram_4 A_DIN[60] (limit 0.595 ns), 4 pins
   * - antenna
     - 1 net, ratio 226
     - 4 nets, up to 222

Diagnosis: the repair is made on the placement estimate and then the whole block is routed again, so the new
route reshapes nets that the repair did not touch: the write-data nets to the retry SRAMs came out longer, clock
pins over the limit went from 15 to 5 while the worst rose from 167.4 to 172.4 ps, and the setup and hold misses stayed. The
routed repair as it stands does not converge on this block. What is left for it, from these runs: an incremental
repair that keeps the untouched wires and times with sign-off's own parasitics, as the kit notes describe for a
metal-only change; larger drive on the select chain behind u_link_tx.compensation_second; a port buffer at each
scan output in the scan stitch; an antenna diode at the nets that the router's rounds leave.

The variant folder fp16_eco now holds the incremental repair of fp16, which replaced this database and was
signed off (*Incremental routed repair of the third layout*).
