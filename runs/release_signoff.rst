Release sign-off and clean rebuilds
===================================

Release run of release 1.3 at commit 499726c, on a machine without rumur
------------------------------------------------------------------------

The machine had been replaced again and had no rumur, the program that the protocol models need. A fresh clone of
commit 499726c, with its own empty build folder, ran ``make signoff`` without arguments on 2026-12-30, with nothing
installed by hand. Its first step, ``make packages``, printed ``packages: installing rumur with apt-get``; the tool
check then printed ``signoff: every tool found``. Beside it, from 00:45 to 01:55, ``.ci/run`` ran in a clone of its
own with an empty HOME at 4 threads and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - r4: synthesis to GDS (CI beside it for 70 minutes)
     - 02:28
     - 1 hour 43 minutes
   * - routed repair r4_eco (``make eco``)
     - 03:17
     - 49 minutes
   * - hand-off views of r4_eco (``handoff-check: 42 passed, 0 failed``, ``check_chains: clean``)
     - 03:38
     - 21 minutes
   * - side by side: ``signoff run`` with the release bars, the chip-level trial and its self-test, the own checks
       and the simulations, the protocol models among them
     - 04:09
     - 31 minutes

The command started at 00:44:42 UTC and ended with exit status 0 after 3 hours 24 minutes: SIGNOFF PASS with the
release bars, 31 passed (not applicable: frozen, levels, faults), with ``rebuilt`` 7 of 7 and ``record`` 18 of 18,
so every figure of runs/signoff.csv was measured again at the same value. Beside it ``chip-trial: 24 passed, 0
failed``, ``chip-trial-selftest: 10 passed, 0 failed``, the strict antenna check at 0 items, ``own-checks: all
passed``, and every simulation passing, the protocol models with ``pass link_messages: 465801 states`` and ``pass
tx_pipeline: 1436720 states``. The scan chain check traced 11,491 flops in 8 chains.

.. code-block:: text

   figures: bench_tx_gbps=7.995 bench_rx_gbps=7.995 bench_recovery_cycles=10 synth_cells=1.193e+05
     die_area_um2=4.0592e+06 core_area_um2=3.8189e+06 cell_area_um2=1.4305e+06 wire_length_um=4.6154e+06
     power_mw=155.02 period_ns=7.518 setup_slack_ns=0.12361 hold_slack_ns=0.023103 timed_endpoints=87729
     exceptions=39 excepted_endpoints=3718 max_delays_ns=89.518
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

MD5 sums of this build, the same as those of the release run of b738d9e below:

.. code-block:: text

   db4d36e020ab76343bde5d28a8fcaf86  r4/6_final.odb
   47a761f76cea4b01b6edc58fe8c524e7  r4/6_final.v
   a1c956c560a3182cb04b33706c6e236f  r4/1_2_yosys.v
   c98711586f6ed80d847818b3f2801c08  r4_eco/6_final.odb
   edb5cf880d8902ea3dd8b9e28ab87441  r4_eco/6_final.v

The log also holds one ``SIGNOFF PARTIAL`` line: the extraction alone (``--only parasitics``), which ``make eco`` runs
on r4's routed database to time its repair, and not a sign-off.

Release run of release 1.3 at commit b738d9e
--------------------------------------------

The machine had been replaced, so nothing of the earlier builds was left. A fresh clone of commit b738d9e, with its
own empty build folder, ran ``make signoff`` without arguments on 2026-12-29, after rumur, time, bc, patch,
python3-docutils and iverilog were installed from Debian's packages. Beside it ran testbench builds at 3 threads
and, from 16:40 until before 17:35, ``make ci`` in a clone of its own at 4 threads.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - r4: synthesis to GDS
     - 17:37
     - 57 minutes
   * - routed repair r4_eco (``make eco``)
     - 18:13
     - 36 minutes
   * - hand-off views of r4_eco (``handoff-check: 42 passed, 0 failed``, ``check_chains: clean``)
     - 18:28
     - 15 minutes
   * - side by side: ``signoff run`` with the release bars, the chip-level trial and its self-test, the own checks
       and the simulations
     - 18:47
     - 19 minutes

The command started at 16:40:22 UTC and ended with exit status 0 after 2 hours 7 minutes: SIGNOFF PASS with the
release bars, 31 passed (not applicable: frozen, levels, faults), with ``rebuilt`` 7 of 7 and ``record`` 18 of 18,
so every figure of runs/signoff.csv was measured again at the same value. Beside it ``chip-trial: 24 passed, 0
failed``, ``chip-trial-selftest: 10 passed, 0 failed``, the strict antenna check at 0 items and ``own-checks: all
passed``, with every simulation passing. The scan chain check traced 11,491 flops in 8 chains.

MD5 sums of this build, for later rebuilds to compare against:

.. code-block:: text

   db4d36e020ab76343bde5d28a8fcaf86  r4/6_final.odb
   47a761f76cea4b01b6edc58fe8c524e7  r4/6_final.v
   a1c956c560a3182cb04b33706c6e236f  r4/1_2_yosys.v
   c98711586f6ed80d847818b3f2801c08  r4_eco/6_final.odb
   edb5cf880d8902ea3dd8b9e28ab87441  r4_eco/6_final.v

The builds of earlier sessions were gone with the old machine, so these sums were not compared with the release
run of ab55ecd. ``record`` and ``rebuilt`` are the comparison that was made.

Commit b20e972 changes only the testbench, the plan and the records, none of them an input of the layout. The same
clone was checked out at b20e972 and ran ``signoff run signoff/srio_exerciser.toml -j 8 --release`` on the same
build:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        18 of 18 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  slack        57 of 57 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

Every other check passed as well. Lines 97.39%, branches 95.81%, mutants 29 of 30 and 19 of 20 with the two
survivors of earlier runs, setup +0.124 ns and hold +0.023 ns, as before.

An earlier form of the commit, with the time-out periods as a thirteenth bench run (51ab2aa), failed that sign-off
at its design check (``fail bench/runs: 13 runs (at most 12)``) and was stopped there.

Release run of release 1.3 at commit ab55ecd
--------------------------------------------

A fresh clone of commit ab55ecd, with its own empty build folder, ran ``make signoff`` without arguments on
2026-12-29. The command found every tool, built r4 at 8 threads and its routed repair r4_eco, wrote the hand-off
views of r4_eco with the chain and model checks, and ran side by side ``signoff run signoff/srio_exerciser.toml -j 8
--release``, the chip-level trial with its self-test, the own checks and the simulations. Beside it ran, on the
main build, a sign-off of r4_eco with the release bars at 4 threads until about 05:45 and ``make ci`` in a clone of
its own at 4 threads from 05:45 to 06:17, so the machine was oversubscribed at times.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - r4: synthesis to GDS
     - 06:22
     - 63 minutes
   * - routed repair r4_eco (``make eco``)
     - 06:57
     - 35 minutes
   * - hand-off views of r4_eco (``make handoff``, ``handoff-check: 42 passed, 0 failed``, ``check_chains: clean``)
     - 07:13
     - 16 minutes
   * - side by side: ``signoff run`` with the release bars, the chip-level trial and its self-test, the own checks
       and the simulations
     - 07:32
     - 19 minutes

The command started at 05:19:36 UTC and ended with exit status 0 after 2 hours 13 minutes. The sign-off run (log
lines as printed):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        18 of 18 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  slack        57 of 57 items passed, 348 s
   PASS  clocks       27 of 27 items passed, 641 s
   PASS  gatesim      24 of 24 items passed, 810 s
   PASS  drc          3 of 3 items passed, 838 s
   PASS  lvs          10 of 10 items passed, 851 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

The other checks (lock, design, size, structure, equiv, placement, crossings, coverage, grid, parasitics,
electrical, corners, macros, constrained, exceptions, sdc, power, routing, ir, mutants, rtl) passed as well.
``rebuilt`` found the committed abstract and six timing models equal to those just built, and ``record`` all 18
figures of runs/signoff.csv equal. The configuration freezes nothing, since r4 is a new run of the flow.

Beside sign-off: ``chip-trial: 24 passed, 0 failed`` and ``chip-trial-selftest: 10 passed, 0 failed``;
``FIGURE antenna_strict_items 0``; skew 0.282 and 0.302 ns and insertion 2.388 and 2.172 ns at slow, utilization
53.01%, 0 TopMetal2 spacing violations; the scan shift simulation flushed all eight chains with no flop error; the
controller simulation (47,829 checks), the four-state runs (33,193 and 9,676 checks), the FIFO reset sweep
(122,221 checks) and fan-in check, and both Murphi models passed.

6_final.odb, 6_final.v and 1_2_yosys.v of r4 and r4_eco have the same MD5 sums as the main build's, whose recorded
sign-off wrote runs/signoff.csv, and so have the hand-off netlist, chain description, abstract and functional
constraints. The commits after ab55ecd change documents and records only.

Release run of release 1.2 at commit 37fe38c
--------------------------------------------

A fresh clone of commit 37fe38c, with its own empty build folder on a replaced machine, ran ``make signoff`` without
arguments on 2026-12-28. The command found every tool (rumur was installed from its Debian package first), built r3
at 8 threads and its repair r3_eco, checked both against release 1.1's MD5 sums (``make release11-check``), applied
the patch, synthesized it, carried the ECO into r3_reset (``make eco-reset``), wrote its views and then ran side by
side ``signoff run signoff/srio_exerciser_reset.toml -j 8 --release``, the chip-level trial with its self-test, the
own checks and the simulations. Beside it ran, on the main build, layout runs of release 1.3 at 8 threads and
testbench builds at 3, so the machine was oversubscribed at times.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - r3: synthesis to GDS (detailed route 41 minutes)
     - 20:00
     - 82 minutes
   * - routed repair r3_eco (``make eco``)
     - 20:25
     - 25 minutes
   * - ``make release11-check``, the patched sources, their synthesis and ``make eco-reset`` into r3_reset
     - 20:43
     - 18 minutes
   * - hand-off views of r3_reset (``make handoff``, ``handoff-check: 42 passed, 0 failed``)
     - 20:53
     - 10 minutes
   * - side by side: ``signoff run`` with the release bars, the chip-level trial and its self-test, the own checks
       and the simulations
     - 21:16
     - 23 minutes

The command started at 18:38 UTC and ended with exit status 0 after 2 hours 38 minutes. The sign-off run (log
lines as printed, notes shortened to those that say what was not checked):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  bench        15 of 15 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  frozen       6 of 6 items passed, 341 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 8 changes
   PASS  slack        57 of 57 items passed, 353 s
   PASS  routing      6 of 6 items passed, 697 s
   PASS  clocks       27 of 27 items passed, 737 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  gatesim      18 of 18 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  lvs          10 of 10 items passed, 1132 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 1215 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srio_exerciser: 32 passed; not applicable: levels, faults

The other checks (design, size, structure, antenna, placement, coverage, crossings, grid, parasitics, electrical,
corners, macros, power, constrained, exceptions, sdc) passed as well, with power 157.24 mW as on the main build.
``rebuilt`` found release 1.2's committed abstract and six timing models equal to those just built, and
``record`` all 18 figures of runs/signoff.csv equal. The two mutant survivors are those of earlier runs.

Beside sign-off: ``chip-trial: 24 passed, 0 failed`` and ``chip-trial-selftest: 10 passed, 0 failed``;
``own-checks: all passed`` with skew 0.314 and 0.270 ns and insertion 2.466 and 2.138 ns at slow, utilization
53.00%, 8 chains flushed (1,410, 1,410, 1,410, 1,410, 1,822, 1,821, 1,821 and 368 flops) and the new reset pins at
+2.675 ns recovery and +1.122 ns removal at worst; 47,829 controller checks, 33,193 four-state checks, 9,676 checks
of the power-up run, ``xprop-powerup-release11`` failing on release 1.1's netlist as it must (5,759 failures), the
reset-race sweep (122,221 checks), the fan-in check and both Murphi models.

``make release11-check`` passed inside the run, so r3 and r3_eco were rebuilt with release 1.1's MD5 sums. The main
build of release 1.2 was lost with the replaced machine, so r3_reset's database and netlists were compared with
nothing but the committed views.

The same database fails the chain rule that release 1.3 adds: ``make check-chains`` on r3_reset's 6_final.odb and
chain description gives ``FAIL scan: u_c2l_fifo.rd_position\[3\]$_DFF_PN0_ is in no chain, its SCD tied to its own
Q`` and ``scan: 8 chains traced with 11472 flops, 11473 scan registers in the design``. The release run itself
does not run that check, and its scan shift simulation, which reads the chain description, passed.

Release run at commit 0aa5438
-----------------------------

Release 1.1 changes only the hand-off views of r3_eco, so its release run had to rebuild the same layout and
write the new views from it. A fresh clone of commit 0aa5438, with its own empty build folder, ran ``make signoff``
without arguments. The command first found every tool it calls (``signoff: every tool found``), then built flow
variant r3 at 8 threads, the routed repair into r3_eco and ``make handoff``, and then ran side by side ``signoff
run signoff/srio_exerciser.toml -D variant=r3_eco -j 8 --release``, the chip-level trial with its self-test, the own
checks and the simulations. It started at 17:17 UTC on 2026-12-27. Beside it ran, at up to 6 threads, the kit's DRC
of the chip trial and the self-tests of the abstract checks on the main build.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - synthesis, floorplan, placement, clock trees, global route
     - 18:14
     - 57 minutes
   * - detailed route (four antenna rounds)
     - 19:38
     - 84 minutes
   * - fill, final report and GDS
     - 19:49
     - 11 minutes
   * - routed repair (``make eco``)
     - 20:45
     - 56 minutes
   * - hand-off views (``make handoff``: sign-off's extraction of r3_eco, views, ``make handoff-check`` 42 of 42)
     - 21:07
     - 22 minutes
   * - side by side: ``signoff run`` with the release bars, the chip-level trial and its self-test, the own checks
       in their three groups, the controller and four-state simulations and the Murphi models
     - 21:44
     - 37 minutes

The sign-off run (log lines as printed; notes shortened to those that say what was not checked):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  bench        15 of 15 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 205 s
           note: compared only with scan_en = 0
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  electrical   28 of 28 items passed, 967 s
   PASS  slack        57 of 57 items passed, 1042 s
   PASS  gatesim      18 of 18 items passed, 1360 s
   PASS  clocks       27 of 27 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1511 s
           note: static, with ideal supplies: VSS over its 33 pin shapes on TopMetal2; VDD over its 33 pin shapes on TopMetal2
   PASS  routing      6 of 6 items passed, 1539 s
   PASS  mutants      2 of 2 items passed, 1832 s
           note: survivor 21 (all): rtl/sync_2ff.sv:17: u_reg_ring.u_core_sender.u_far_reset_sync.stage1 is never reset
           note: survivor 107 (control): rtl/link_tx.sv:1256: u_link_tx.status_due is never reset
   PASS  lvs          10 of 10 items passed, 2199 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2391 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=157.23 period_ns=7.518 setup_slack_ns=0.090747 hold_slack_ns=0.017298 timed_endpoints=87543 ...
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

The other checks (design, size, structure, antenna, crossings, grid, placement, parasitics, macros, corners, power,
constrained, exceptions, sdc, rtl, goals) passed as well. ``record`` found all 18 figures of runs/signoff.csv equal,
and ``rebuilt`` found the committed abstract and six timing models of release 1.1 equal to those that the clone had
just built.

The clone's build was compared with release 1.0's clean build (the run at 3f3aa53 below) file by file (MD5):

- r3 and r3_eco: 1_2_yosys.v, 6_final.odb, 6_final.v and the scan chain description equal; r3's 2_floorplan.odb,
  3_place.odb, 4_cts.odb, 5_1_grt.odb and 5_2_route.odb equal as well.
- Both pairs of 6_final.gds, and the hand-off GDS, hash alike once the dates in their library and cell headers are
  set to zero (a short Python reading of the GDS records, not kept in the repository).
- Hand-off: both netlists, the scan chain description and the nine SDC files equal; the three SPEF files equal but
  for their ``*DATE`` line. The abstract and the six models differ from release 1.0's only as the views of release
  1.1 do, and equal the committed ones. The manifest names commit 0aa5438 with no local change.

So release 1.1 is the layout of release 1.0 with the views under ``views/``.

Beside sign-off, every other step passed:

- ``make handoff``: the abstract checks (``pin shapes cut out of the obstructions (Metal2 162, Metal3 193, TopMetal2
  66), 421 pin shapes clear of them, 66 of them VDD and VSS on TopMetal2, no other net's shape exposed, nothing in
  the keep-out``) and ``handoff-check: 42 passed, 0 failed`` at slow, typical and fast.
- ``chip-trial: 24 passed, 0 failed``, with ``PASS power_grid: VDD 33 of 33 pin shapes joined at 58 places, VSS 33
  of 33 pin shapes joined at 59 places``, the PLL stand-in clear of the OVERLAP outline and no antenna violation,
  and ``chip-trial-selftest: 10 passed, 0 failed``, release 1.0's abstract and models among the bad inputs.
- ``own-checks: all passed``, with each of the 67 FIGURE lines of release 1.0's run at the same value (skew 0.314
  and 0.270 ns, insertion 2.466 and 2.138 ns, PHY receive hold +0.179 ns at slow, TopMetal2 spacing 0, no gate over
  the antenna limit without diode credit, utilization 53.00%, 8 scan chains flushed). 47,829 controller checks and
  33,193 four-state checks passed, and both Murphi models.

The whole command took 4 hours 27 minutes (``real 266m42``, 17:17 to 21:44) against 5 hours 26 minutes for release
1.0, because the steps after the views now run side by side. No make target failed. Not run in this release run:
``make chip-trial-drc`` (about 50 minutes, recorded in *Kit DRC of the chip-level trial* at a later commit, which
adds fill cells to the trial's margins) and the self-tests of the abstract and model checks, which ran on the main
build.

Release run at commit 3f3aa53
-----------------------------

A fresh clone of commit 3f3aa53, with its own empty build folder, ran ``make signoff`` without arguments: flow
variant r3 at 8 threads, the routed repair into r3_eco, ``make handoff``, ``signoff run signoff/srio_exerciser.toml
-D variant=r3_eco -j 8 --release`` and the project's own checks. It started at 03:45 UTC on 2026-12-27; for its
first 15 minutes a model check at one thread and a probe of the repair script at two threads ran beside it
on the main build; nothing else ran.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - synthesis, floorplan, placement, clock trees, global route
     - 04:42
     - 57 minutes
   * - detailed route (four antenna rounds)
     - 06:12
     - 90 minutes
   * - fill, final report and GDS
     - 06:22
     - 10 minutes
   * - routed repair (``make eco``: sign-off's extraction of r3, repair, reroute, two extractions of the rerouted
       layout, GDS)
     - 07:13
     - 51 minutes
   * - hand-off views (``make handoff``: sign-off's extraction of r3_eco, views, ``make handoff-check`` 28 of 28)
     - 07:32
     - 19 minutes
   * - ``signoff run`` with the release bars
     - 08:13
     - 41 minutes
   * - own checks, controller and four-state reset simulations, Murphi models
     - 09:11
     - 58 minutes

The sign-off run (log lines as printed; notes shortened to those that say what was not checked):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 300 s
           note: compared only with scan_en = 0
   PASS  electrical   28 of 28 items passed, 1062 s
   PASS  slack        57 of 57 items passed, 1070 s
   PASS  gatesim      18 of 18 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 1536 s
   PASS  routing      6 of 6 items passed, 1720 s
   PASS  clocks       27 of 27 items passed, 1768 s
   PASS  lvs          10 of 10 items passed, 1983 s
   PASS  mutants      2 of 2 items passed, 2033 s
           note: survivor 21 (all): rtl/sync_2ff.sv:17: u_reg_ring.u_core_sender.u_far_reset_sync.stage1 is never reset
           note: survivor 107 (control): rtl/link_tx.sv:1256: u_link_tx.status_due is never reset
   PASS  drc          3 of 3 items passed, 2226 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          6 of 6 items passed, 2439 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tx_gbps=7.995 bench_rx_gbps=7.995 bench_recovery_cycles=10 synth_cells=1.2077e+05
   die_area_um2=4.0592e+06 core_area_um2=3.8189e+06 cell_area_um2=1.4319e+06 wire_length_um=4.6534e+06
   power_mw=157.23 period_ns=7.518 setup_slack_ns=0.090747 hold_slack_ns=0.017298 timed_endpoints=87543
   exceptions=39 excepted_endpoints=3720 max_delays_ns=89.518
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

The other checks (design, size, structure, placement, crossings, antenna, grid, macros, power, parasitics,
corners, constrained, exceptions, sdc) passed as well. Every figure equals the README's table and runs/signoff.csv
(die 4,059,234 um2, setup +0.0907 ns, hold +0.0173 ns, power 157.23 mW, 120,769 synthesized cells), and ``record``
found all 18 equal. ``rebuilt`` found the committed abstract and six timing models equal to those that the clone
had just built.

The clone's build and the main build's were compared file by file (MD5):

- r3: 1_2_yosys.v, 5_1_grt.odb, 5_2_route.odb, 6_final.odb, 6_final.v and 6_final.sdc equal; earlier, during the
  run, 1_synth.odb to 4_cts.odb equal as well.
- r3_eco: 1_2_yosys.v, 6_final.odb, 6_final.v and 6_final.sdc equal.
- Both 6_final.gds files hash alike once the dates in their library and cell headers are set to zero (a short
  Python reading of the GDS records, not kept in the repository).
- Hand-off: the abstract LEF, both netlists, the scan chain description, the nine SDC files and the six timing
  models equal; the three SPEF files differ only in their ``*DATE`` line.

So the release run rebuilt exactly the layout that the README reports, and the views that views/ holds.

The project's checks that ``make signoff`` runs after the command all passed, and each of their 67 FIGURE lines
equals the main build's on r3_eco: skew 0.314 ns (clk_core) and 0.270 ns (clk_link) and insertion 2.466 and 2.138 ns
at slow, PHY receive hold +0.179 ns and transmit setup +1.566 ns at slow, TopMetal2 spacing 0 violations, no gate
over the antenna limit without diode credit, utilization 53.00%, all 8 scan chains flushed with no flop error,
47,829 controller checks, 33,193 four-state checks on the routed netlist, and both Murphi models.

The whole command took 5 hours 26 minutes (``real 326m20``, 03:45 to 09:11) and ended with exit status 0.

Release bars on r3_eco at commit de2a9a1
----------------------------------------

After the recorded run on r3_eco (*Layout at the outline with the channel-entry clock trunk*), ``signoff run
signoff/srio_exerciser.toml -D variant=r3_eco -j 8 --release --out build/so_release_main`` ran at commit de2a9a1 on
the main build's layout (30 minutes). It applied the release bars and compared every recorded figure with
runs/signoff.csv:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 444 s
   PASS  routing      6 of 6 items passed, 1004 s
   PASS  lvs          10 of 10 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

The release run above followed. The sections below are about the earlier layout fp16_eco.


Sign-off at commit 8d57a9a
--------------------------

The bench gained the scan_clk check of the resets run after the recorded sign-off run on fp16_eco, so we ran the
whole command again at commit 8d57a9a on the same layout, without ``--record``:
``signoff run signoff/srio_exerciser.toml -D variant=fp16_eco -j 6 --out build/so_head`` (45 minutes, beside a
flow run at 8 threads). It compared every recorded figure with runs/signoff.csv and the locked limits with their
copies in signoff/.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 266 s
   PASS  slack        57 of 57 items passed, 889 s
   PASS  gatesim      18 of 18 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  mutants      2 of 2 items passed, 2403 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.1056 hold_slack_ns=0.030898 timed_endpoints=87544 ...
   SIGNOFF PASS srio_exerciser: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the recorded one to the six digits that runs/signoff.csv keeps. The mutant check caught 29 of 30 over all modules (1 more proved
equivalent) and 19 of 20 in control logic, against 28 and 19 before the new check.

Clean rebuild with make signoff
-------------------------------

A fresh clone of commit c302d0d, with its own empty build folder, ran the documented command
``make signoff FLOW_VARIANT=fp16 NUM_CORES=8 SIGNOFF_ARGS="-j 8"``. The flow inputs (rtl/, flow/, constraints/,
mk/flow.mk) are the same at c302d0d and at this record's commit. The run started at 03:30 and took:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis, floorplan, placement, clock trees, global route
     - 58 minutes
   * - detailed route (five antenna rounds)
     - 1 hour 45 minutes
   * - fill, final report and GDS
     - 11 minutes
   * - routed repair (``make eco``: sign-off's extraction, repair, reroute of the touched nets, GDS)
     - 33 minutes
   * - ``signoff run``
     - 36 minutes
   * - own checks, controller and four-state reset simulations, Murphi models
     - 20 minutes

The sign-off run ended as on the main build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 777 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  lvs          10 of 10 items passed, 2120 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.1056 hold_slack_ns=0.030898 timed_endpoints=87544 ...
   SIGNOFF PASS srio_exerciser: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that ``make signoff`` runs after the command all passed, with the figures of the main build:
skew 0.512 ns (clk_core) and 0.558 ns (clk_link) and insertion 2.518 and 2.234 ns at slow, PHY receive hold
+0.212 ns and transmit setup +1.582 ns at slow, TopMetal2 spacing 0 violations, utilization 51.52%, all 8 scan
chains flushed with no flop error, 47,829 controller checks, 5,740 four-state checks, and both Murphi models. The
whole command took 4 hours 24 minutes (``real 263m34``) and ended with exit status 0. The antenna deck without
diode credit (``make own-antenna-strict``) is newer than c302d0d and did not run in the clone.

The clone's fp16 6_final.odb and 6_final.v, and its fp16_eco 1_2_yosys.v, 6_final.odb and 6_final.v, have the
same MD5 sums as those of the main build. The GDS files differ only in the dates of their library and cell
headers: with those fields zeroed, both pairs hash alike. The layout that the clean rebuild signed off is
therefore the one that the sign-off at commit 8d57a9a passed with the newer bench.

The clone used the bench of c302d0d, in which the core controller's clock-mux select mutant still survived (28 of
30 caught over all modules); the newer bench was not run on the clone.

Release run with the hand-off views
-----------------------------------

``make handoff FLOW_VARIANT=fp16_eco`` wrote the views of fp16_eco, then the signed-off layout, to build/handoff, and
the abstract and the three functional timing models were committed in views/. Sign-off's ``rebuilt`` check compares
the committed files with those just built, so the configuration gained two ``[[rebuilt]]`` entries. With the views
built at commit 8d5bd55 (the manifest names that commit with no local change), we ran the release form of the command
on the same layout: ``signoff run signoff/srio_exerciser.toml -D variant=fp16_eco --release -j 6 --out
build/so_release`` (49 minutes, beside the own checks at 2 threads and a clean rebuild at 8).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        57 of 57 items passed, 925 s
   PASS  lvs          10 of 10 items passed, 2053 s
   PASS  gatesim      18 of 18 items passed, 2355 s
   PASS  drc          3 of 3 items passed, 2639 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2711 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.1056 hold_slack_ns=0.030898 timed_endpoints=87544 ...
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

Every recorded figure is unchanged, and the mutant survivors are the two listed in the README. ``rebuilt`` is the one
check that moved from not applicable to passed. The views were read back once from the command line. OpenROAD read the
abstract with the kit's technology LEF (357 pins, 14 obstruction shapes), and OpenSTA read the three Liberty files
without an error. No chip-level tool has used them.

After that run the abstract gained each pin's partial metal area by layer, the metal of the block's wire from the
pin to its cells. ``make handoff`` was run again on the same layout and ``make handoff-views`` copied the new
abstract; the timing models came out byte-identical. ``signoff run ... --only rebuilt`` then passed 4 of 4, and
OpenROAD read the new abstract without a warning. The rest of the release run was not repeated, since no other
input of it changed.

Clean rebuild at commit 409b4c0
-------------------------------

A fresh clone of commit 409b4c0, the first commit with ``make handoff`` in ``make signoff``, ran the documented
command with its own empty build folder: ``make signoff FLOW_VARIANT=fp16 NUM_CORES=8 SIGNOFF_ARGS="-j 8"``. It
started at 09:15, beside the release run and the own checks of the main build for the first hour.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - synthesis, floorplan, placement, clock trees, global route
     - 10:28
   * - detailed route (five antenna rounds)
     - 12:09
   * - fill, final report and GDS
     - 12:20
   * - routed repair (``make eco``)
     - 12:55
   * - hand-off views (``make handoff``, sign-off's extraction included)
     - 13:05
   * - ``signoff run``
     - 13:36
   * - own checks, controller and four-state reset simulations, Murphi models
     - 14:36

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        57 of 57 items passed, 597 s
   PASS  gatesim      18 of 18 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 1492 s
   PASS  lvs          10 of 10 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.1056 hold_slack_ns=0.030898 timed_endpoints=87544 ...
   SIGNOFF PASS srio_exerciser: 31 passed; not applicable: frozen, levels, faults

The clone's fp16 6_final.odb and 6_final.v, and its fp16_eco 1_2_yosys.v, 6_final.odb and 6_final.v, have the
same MD5 sums as the main build's, and both GDS files hash alike once the dates in their library and cell
headers are zeroed. The clone's views were compared by ``rebuilt`` with its own committed ones, those of 409b4c0,
whose abstract still lacked the pins' partial metal areas. The mutant survivors are the two listed in the README.
The project's checks that ``make signoff`` runs after the command all passed, with the figures of the main build:
skew 0.507 ns (clk_core) and 0.556 ns (clk_link) at slow, PHY receive hold +0.242 ns at slow, TopMetal2 spacing 0
violations, no gate over the antenna limit without diode credit, utilization 51.52%, all 8 scan chains flushed
with no flop error, 47,829 controller checks, 5,740 four-state checks and both Murphi models. At 409b4c0 the
four-state simulation still ran on the synthesized netlist; its later forms ran on the main build only. The whole
command took 5 hours 20 minutes and ended with exit status 0.
