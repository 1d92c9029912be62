Release 1.2 sources: unit benches and sign-off of the function
==============================================================

Release 1.2 gives the binary read and write positions of ``async_fifo`` an asynchronous clear from their own side's
reset, and leaves the Gray pointers without one. rtl/ is unchanged. ``make eco-rtl`` writes the patched copy to
build/eco/source/rtl and build/eco/design.json, which names it. We ran every unit bench and sign-off's function groups
on that copy at commit 37803b8, with the make changes of commits 88b1f9e to f81d830 in the work tree.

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
     - 2 min 31 s
   * - ``make test-units UNITS_BUILD=build/eco/units_rtl`` (rtl/)
     - pass
     - 2 min 28 s
   * - ``signoff run signoff/srio_exerciser_reset.toml --only lock,design,bench -j 4 --out build/eco/so_bench``
     - PARTIAL, 3 passed
     - 82 s
   * - ``signoff run signoff/srio_exerciser_reset.toml --only coverage,mutants -j 4 --out build/eco/so_cov``
     - PARTIAL, 2 passed
     - 7 min 6 s
   * - ``make ci-eco-signoff`` with HOME set to an empty folder
     - PARTIAL, 3 passed
     - 81 s

Every run shared the machine with a place-and-route run at 8 threads.

Unit benches
------------

No unit bench failed on the patched sources, so no bench needed a change. Each figure is the same on both copies,
because the FIFO bench draws its traffic from the same unseeded stream and never looks at a position before the first
clock edge. With RTL_DIR and UNITS_BUILD unset, ``make -n`` prints the same commands as release 1.1's makefiles for
every unit, synthesis and bench target.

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
     - 1481, 1481 passed

The power-up bench (tests/units/async_fifo_powerup_tb.sv) powers one FIFO up with the write reset alone and one with
the read reset alone, and checks the own side's position and flags 0.5 ns after the reset falls, before any clock
edge. It then checks the Gray pointers after the first own edge, and for a reset of one side in traffic the own side
cleared at once and the far side at its third clock edge. ``make eco-fifo-powerup-selftest`` runs it on release 1.1's
FIFO, which fails on exactly the four position checks:

.. code-block:: text

   FAIL at 1.000 ns: case 0 at power-up: write position xxxxx
   FAIL at 1.000 ns: case 1 at power-up: read position xxxxx
   FAIL at 1386.894 ns: case 0 as the write reset falls: write position 01001
   FAIL at 1386.894 ns: case 1 as the read reset falls: read position 00110
   1477 passed, 4 failed
   eco-fifo-powerup-selftest: release 1.1's FIFO failed on its positions, as it must

Two failures came up while the bench was written. In its first form the far side ran from power-up with no reset,
and the FIFO's own Gray step assertion reported three errors per FIFO at the far side's first edges, because its
history was unknown. The far reset now falls 1.5 ns after the own one, before the clocks start, and the far clear is
tested in traffic. Icarus 13 also returned 1 from ``$isunknown`` on a concatenation of known hierarchical references, so the bench
compares the XOR reduction with ``1'bx`` instead.

Sign-off
--------

The report lines of the two runs on the patched copy:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 81 s
   figures: bench_tx_gbps=7.995 bench_rx_gbps=7.995 bench_recovery_cycles=10

   PASS  coverage     3 of 3 items passed, 140 s
           note: 20 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 425 s
           note: survivor 21 (all): .../eco/source/rtl/sync_2ff.sv:17: u_reg_ring.u_core_sender.u_far_reset_sync.stage1 is never reset
           note: survivor 107 (control): .../eco/source/rtl/link_tx.sv:1256: u_link_tx.status_due is never reset

Release 1.1's figures are those of its release run (*Release sign-off and clean rebuilds*), read from that run's
report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - patched copy
   * - bench runs, tx / rx Gb/s, recovery cycles
     - 9 pass, 7.995 / 7.995, 10
     - 9 pass, 7.995 / 7.995, 10
   * - lines covered
     - 2514 of 2594 (96.916%)
     - 2522 of 2602 (96.925%)
   * - branches covered
     - 1103 of 1159 (95.168%)
     - 1107 of 1163 (95.185%)
   * - mutants, all
     - 29 of 30 caught, 1 equivalent
     - 29 of 30 caught, 1 equivalent
   * - mutants, control
     - 19 of 20 caught
     - 19 of 20 caught

The 8 lines and 4 branches of the two new clear blocks are all covered, and the lists of uncovered lines and branches are the same
as release 1.1's. The two survivors are the ones of release 1.1 (*Mutants that survive sign-off's draw*), with the
same reasons, and ``make test-infra-selftest`` still catches survivor 21 on the patched copy. We made no test change
for them.

The lock group has one item here against two in the release run. Its ``limits`` item looks for locked limits named
after the configuration, and none is named srio_exerciser_reset. The configuration includes
signoff/srio_exerciser.limits.toml, which the ``files`` item found equal to its locked copy.

Not run
-------

- Sign-off's draw is the release 1.1 list, mutant for mutant, and none of its mutants touches the new clear. A
  mutant that removes the clear is release 1.1's FIFO, which only the power-up bench catches. No other seed was
  drawn.
- The top-level bench runs in two-state logic, so it cannot see an unknown position. The four-state check of the
  change is the power-up bench, and the ECO netlist's four-state simulation is a separate run.
- The netlist and layout groups of the configuration (gatesim, equiv, rtl, frozen, goals, timing and the rest), and
  ``make bench-random`` on the patched copy.
- ``make ci`` as a whole. Only the new step, ``make ci-eco-signoff``, was run.
