Sign-off run on the first routed layout
=======================================

Run: ``signoff run signoff/srio_exerciser.toml -D variant=fp2 -j 8`` on flow variant ``fp2`` (GDS of 05:55), with
the sign-off configuration of commit 5d19ed1, started at 05:57. Checks in the order they ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it said
   * - lock, design, size, structure, equiv, bench, antenna, coverage, crossings, grid, placement, macros
     - pass
     -
   * - electrical
     - error
     - our ``[[timing.macro_pin]]`` entry ``*/u_macro/A_DOUT*`` matched no pin: flat names join with a dot. Fixed in
       the configuration (``*.u_macro/A_DOUT*``), not yet run again.
   * - parasitics, corners, sdc, gatesim, power, ir, mutants, rtl, lvs
     - pass
     - ir: static, with ideal supplies on the TopMetal2 pins
   * - slack
     - open
     - func setup -0.439 ns at slow (7 endpoints), func hold -0.207 ns at fast (2 endpoints), shift-mode setup,
       hold, output hold and removal misses (*Worst paths of the first routed layout*)
   * - clocks
     - open
     - port skew 0.580 ns on ``u_link_tx.retry_wr_data[3]`` (limit 0.5), clock-pin slew 351 ps at typical on 16 pins
       (limit 150)
   * - routing
     - fail
     - only its stale pending row (the global route row of the first placement) failed; the layout's items passed.
       The row is removed.
   * - drc
     - not finished at the time of this record
     - the deck's back-end table had ended with 2,580 M2.b errors, 1,290 along each seam where two retry macros meet
       back to back (case S11 of *SRIO link exerciser: design review*); the other tables were still running

The verdict therefore cannot be better than SIGNOFF FAIL on this layout. The sign-off run has not been repeated on a
layout with the fixes committed since (channels unchanged, backs 2 um apart, the macro pin entry).
