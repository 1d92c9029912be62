Release 1.2 sources: unit benches and sign-off of the function
==============================================================

Release 1.2 gives the read position of ``async_fifo`` an asynchronous clear from the read side's own reset. The write
position and both Gray pointers keep only their synchronous clears, from the delayed own reset or the far reset at
their own clock edges. rtl/ is unchanged. ``make eco-rtl`` writes the patched copy to build/eco/source/rtl and
build/eco/design.json, which names it. We ran every unit bench and sign-off's function groups on that copy at commit
7296041, with this record's bench and make changes in the work tree.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - command
     - verdict
     - time
   * - ``make eco-units`` (``make test-units RTL_DIR=build/eco/source/rtl UNITS_BUILD=build/eco/units``, then
       ``make eco-fifo-powerup eco-fifo-powerup-selftest``)
     - pass
     - 34 s
   * - ``make test-units UNITS_BUILD=build/eco/units_rtl`` (rtl/)
     - pass
     - 27 s
   * - ``signoff run signoff/srio_exerciser_reset.toml --only lock,design,bench -j 4 --out build/eco/so_bench2``
     - PARTIAL, 3 passed
     - 91 s
   * - ``signoff run signoff/srio_exerciser_reset.toml --only coverage,mutants -j 4 --out build/eco/so_cov2``
     - PARTIAL, 2 passed
     - 7 min 14 s

The unit benches reused the Verilator object folders of earlier runs in the same build folders. The first form's
runs took 2 min 31 s and 2 min 28 s beside a place-and-route run at 8 threads. These runs shared the machine with the
ECO's synthesis and flow runs.

Unit benches
------------

No unit bench other than the power-up bench needed a change. Each figure is the same on both copies.

.. list-table::
   :header-rows: 1

   * - target
     - rtl/
     - patched copy
   * - test-infra: sync_2ff, async_fifo 12, async_fifo 8, reg_ring
     - 11, 58349, 60630, 6669 passed
     - 11, 58349, 60630, 6669 passed
   * - test-infra-selftest
     - fails as it must
     - fails as it must
   * - test-core, test-checker
     - 305, 661 passed
     - 305, 661 passed
   * - test-link-rx (with its planted fault), test-link-tx
     - 11408, 261024 passed
     - 11408, 261024 passed
   * - test-pcs: codec, pcs link seeds 1 to 3
     - 2584 checks, 70052 / 70058 / 70052 columns
     - 2584 checks, 70052 / 70058 / 70052 columns
   * - occ-sim
     - 47829 passed
     - 47829 passed
   * - eco-fifo-powerup, depths 12 and 8
     - not run
     - 1507, 1507 passed

Power-up bench
--------------

The power-up bench (tests/units/async_fifo_powerup_tb.sv) powers one FIFO up with the write reset alone and one with
the read reset alone, with both clocks stopped. 0.5 ns after the reset falls it checks the read position and read
flags, or the write flags alone, since the write position has no asynchronous clear and stays unknown until the
first write edge. After the first own edges it checks both write positions and all four Gray pointers, and 320 ns
after the clocks start, just before the release, every position and flag of both FIFOs. For a reset of one side in
traffic it checks the read position and the flags cleared at once, the write position unchanged until the next write
edge and cleared at that edge, the far side's far-reset flag set after its second edge and the far side cleared at its
third, and again every side 320 ns after the reset fell. 30 words pass before and after. A run that has not finished
by 20 us fails.

``make eco-fifo-powerup-selftest`` runs the bench on release 1.1's FIFO. It must fail exactly two checks, both on the
read position:

.. code-block:: text

   FAIL at 1.000 ns: case 1 at power-up: read position xxxxx
   FAIL at 1379.376 ns: case 1 as the read reset falls: read position 00110
   1505 passed, 2 failed
   eco-fifo-powerup-selftest: release 1.1's FIFO failed on its read position, as it must

We saw each new check fail once on a changed copy in build/eco/units/bench_checks. The first form of the patch fails
on the write position's hold alone (1506 passed, 1 failed). A FIFO whose write position is not cleared while its own
reset is held fails at the first edge and 320 ns into the reset (97 failures). A FIFO whose rd_far_reset follows the
delayed own reset alone fails 5 checks, among them the one two read edges after the write reset. A copy of the bench
with the time limit at 2 us stops with its failure line.

.. code-block:: text

   FAIL at 1379.376 ns: case 0 as the write reset falls: write position moved from 01001 to 00000 before a write edge
   FAIL at 330.000 ns: case 0 320 ns into the reset: write position xxxxx
   FAIL at 1394.000 ns: case 0 two read edges after the write reset: rd_far_reset 0
   FAIL at 2000.000 ns: time limit, the sequence did not finish

Sign-off
--------

The report lines of the two runs on the patched copy:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 90 s
   figures: bench_tx_gbps=7.995 bench_rx_gbps=7.995 bench_recovery_cycles=10

   PASS  coverage     3 of 3 items passed, 152 s
           note: 20 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 433 s
           note: survivor 21 (all): .../eco/source/rtl/sync_2ff.sv:17: u_reg_ring.u_core_sender.u_far_reset_sync.stage1 is never reset
           note: survivor 107 (control): .../eco/source/rtl/link_tx.sv:1256: u_link_tx.status_due is never reset

Release 1.1's figures are those of its release run (*Release sign-off and clean rebuilds*), read from that run's
report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first form
     - release 1.2
   * - bench runs, tx / rx Gb/s, recovery cycles
     - 9 pass, 7.995 / 7.995, 10
     - 9 pass, 7.995 / 7.995, 10
     - 9 pass, 7.995 / 7.995, 10
   * - lines covered
     - 2514 of 2594 (96.916%)
     - 2522 of 2602 (96.925%)
     - 2518 of 2598 (96.921%)
   * - branches covered
     - 1103 of 1159 (95.168%)
     - 1107 of 1163 (95.185%)
     - 1105 of 1161 (95.177%)
   * - mutants, all
     - 29 of 30 caught, 1 equivalent
     - 29 of 30 caught, 1 equivalent
     - 29 of 30 caught, 1 equivalent
   * - mutants, control
     - 19 of 20 caught
     - 19 of 20 caught
     - 19 of 20 caught

The 4 lines and 2 branches of the new clear block are covered, and the lists of uncovered lines and branches and of
mutants and their verdicts are the same as the first form's. The two survivors are the ones of release 1.1 (*Mutants
that survive sign-off's draw*), with the same reasons, and ``make test-infra-selftest`` still catches survivor 21 on
the patched copy. We made no test change for them. The lock group now has two items, because the configuration takes
the block's name and so is also held to the block's locked limits.

First form of the patch
-----------------------

The first form also cleared the write positions asynchronously. It passed every run above, with 1481 of 1481 checks
of the power-up bench at both depths, a self-test that failed on four position checks, and the sign-off figures in the
table. These benches did not find what was wrong with it. A reset asserted just before a pushing write edge can reach
the position flops before wr_ready and move the memory's write address under the push, so the word lands on an unread
slot that the far side reads before its own clear starts (case R20 of *SRIO link exerciser: design review*). That was
found by working the reset timing through the RTL and then shown in an RTL model with 0.3 ns of reset skew, 13 packets
with a wrong word in 9,269 resets and none with release 1.1's FIFO. The benches run zero-delay RTL, in which the reset
clears wr_ready at the same instant as the position, so no push is ever in flight when the address moves. The power-up
bench's new hold check fails on the first form, but it tests that the write position has no asynchronous clear, not
the race itself.

Not run
-------

- Any run with reset skew or on a netlist. The race above needs one, and none of these benches models it.
- Sign-off's draw is the release 1.1 list, mutant for mutant, and none of its mutants touches the new clear. A mutant
  that removes it is release 1.1's FIFO, which only the power-up bench catches. No other seed was drawn.
- The top-level bench runs in two-state logic, so it cannot see an unknown position. The four-state check of the
  change is the power-up bench, and the ECO netlist's four-state simulation is a separate run.
- The power-up self-test runs at depth 12 only.
- The netlist and layout groups of the configuration (gatesim, equiv, rtl, frozen, goals, timing and the rest),
  ``make bench-random`` on the patched copy, ``make ci-eco-signoff`` (the same groups as the first sign-off run above,
  into build/eco/ci_signoff) and ``make ci`` as a whole.
