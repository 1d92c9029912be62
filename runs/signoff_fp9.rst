Sign-off run on the second layout
=================================

Run: ``signoff run signoff/srio_exerciser.toml -D variant=fp9 -j 6`` on flow variant ``fp9`` (*Second layout: shift in
the flow, clock tree rework*), sign-off configuration of commit 6a71da9 (the kit's extra DRC rules left out), started
at 11:58, 33 minutes. Verdict: SIGNOFF FAIL, failed gatesim and record, open drc, slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it said
   * - lock, design, size, structure, equiv, placement, bench, crossings, coverage, grid, antenna, parasitics,
       corners, constrained, exceptions, sdc, routing, power, ir, lvs, mutants, rtl, goals
     - pass
     - routing passes now that its stale pending row is gone
   * - slack
     - open
     - func setup -0.253 ns at slow on 2 endpoints (retry bank register to read register, as on fp2); hold
       -0.121 ns at slow and -0.050 ns at typical on the capture store's A_DIN pins, -0.115 ns at fast on retry
       A_ADDR pins (36 endpoints); shift mode shows the same hold misses and nothing else
   * - clocks
     - open
     - clock-pin slew 225.3 ps at typical on 19 retry bank registers (limit 150 ps); port skew passes
   * - electrical
     - open
     - 30 pins over their capacitance limit at slow, the worst u_retry_store.bank_data[0][115] Q at 449.7 fF
       (limit 300 fF); 35 pins over their slew limit at slow (2.884 ns against 2.507 ns), all on those nets;
       fanout 13 on place30185 (limit 8)
   * - drc
     - open
     - M2.b is gone (case S11 of *SRIO link exerciser: design review*). 2 markers of NW.b1 (PWell width 1.8 um between NWell regions of different
       nets) at (896.84, 1796.67) and (1681.24, 1796.67), the lower corners of the capture store, where a dummy
       clock load and a hold buffer stand against them
   * - gatesim
     - fail
     - final netlist, test=resets, every start: "host: last is 0 on word 3 of a record" at 84,228.8 ns, in the
       200 ns after test_mode falls with scan_en still high
   * - record
     - error
     - runs/signoff.csv has no row yet

Gate simulation
---------------

The same run fails on the netlists of the variant's placement (3_place) and clock tree (4_cts), and passes on the
synthesized one. At the end of the resets run the bench leaves shift mode by lowering test_mode 200 ns before
scan_en, with the functional clocks running. The scan flops took scan_en directly as their shift enable, so for
those 200 ns every register shifted its chain. In the synthesized netlist each scan flop's SCD is its own Q, so
nothing changes there, and the chain order of fp2 happened to leave no word on the host port. The RTL has no
chains. The shift enable is now scan_en AND test_mode (commit 81d5c45), built into variant fp15.

Repair
------

The read registers' nets to the bank mux stayed under 300 fF in the global route's estimate and reached 450 fF
once routed, which also gives the two setup misses. Buffer removal in timing repair joined loads behind one buffer
up to a fanout of 13. The flow now repairs capacitance and slew with margins of 30% and 20% and skips buffer
removal. The SRAM input hold lost up to 0.15 ns from global to detailed route. A hold margin of 0.1 ns made
global routing overflow (variant fp13, GRT-0116), so the margin is 0.05 ns.
