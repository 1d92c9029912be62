Runs
====

One row per flow run of the full design. Figures come from the flow's own reports at the stage reached, at the slow
corner with the flow's estimated parasitics, unless the cell marks them as sign-off's (for example "in sign-off").
runs/signoff.csv holds the figures of the last recorded sign-off run and is written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GRT overflow
     - DRC
     - area (um2)
     - record
   * - rtl, placement
     - e197f74
     - detailed placement
     - -0.97
     - -23.4
     - not measured
     - not run
     - not run
     - 2,098,310 (cells and SRAMs)
     - first_placement.rst
   * - rtl, clock tree
     - e197f74
     - clock tree with repair
     - -4.08
     - -349.0
     - 414 hold buffers inserted
     - not run
     - not run
     - not read
     - first_placement.rst

   * - fp2, placement
     - 454ce32
     - detailed placement with one setup repair
     - -0.00
     - -0.00
     - not measured (ideal clocks)
     - 0 after 13 iterations (clock nets left out)
     - not run
     - 2,016,941 (design area at global placement)
     - channels.rst

   * - fp2, clock tree
     - 2d486c9
     - clock tree on planned trunks, post-tree repair
     - +0.003 after repair (-0.60 before)
     - 0.0
     - 267 hold buffers inserted
     - not run
     - not run
     - 2,148,638 (design area, 55%)
     - first_route.rst
   * - fp2, global route
     - 2d486c9
     - global route with repair
     - +0.01
     - 0.0
     - -0.547 left on one scan path (flow, two corners loaded)
     - 0
     - not run
     - not read
     - first_route.rst
   * - fp2, detailed route and final
     - f1ff707
     - GDS
     - +0.11 (flow); -0.439 func setup in sign-off
     - 0.0 (flow)
     - -0.207 at fast in sign-off
     - 0
     - 0 (router); deck in the sign-off record
     - 2,167,065 (design area, 55%)
     - first_route.rst, own_checks.rst

   * - fp4, placement
     - ffc2f3d
     - detailed placement with one setup repair (macro backs 2 um apart)
     - -0.05
     - not read
     - not measured (ideal clocks)
     - not run
     - not run
     - not read
     - check-floorplan clean

   * - fp5, placement
     - 6a71da9
     - detailed placement with one setup repair; flow constraints time shift
     - +0.008 (-1.619 before repair)
     - 0.0
     - not measured (ideal clocks)
     - not run
     - not run
     - 2,150,403 (design area at the tree, 55%)
     - second_layout.rst
   * - fp5, fp6, clock tree
     - 6a71da9
     - stopped in the tree step: the early-tap loop delayed every tap for 12 rounds
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - second_layout.rst
   * - fp7, fp11, clock tree
     - working tree between 66292e3 and 9c853e4
     - clock tree with repair (experiments on fp5's placement)
     - +0.03
     - 0.0
     - 388 to 391 hold buffers inserted, +0.032
     - not run
     - not run
     - not read
     - second_layout.rst
   * - fp9, final
     - 66292e3 with the tree script of fp7 less its halving (working tree, see the record)
     - GDS
     - +0.35 (flow); -0.253 func setup in sign-off
     - 0.0 (flow)
     - -0.121 at slow, -0.115 at fast in sign-off (SRAM input pins)
     - 0
     - 0 (router), 0 antenna
     - 2,176,490 (design area, 55%)
     - second_layout.rst
   * - fp13, global route
     - 81d5c45 settings with hold margin 0.1
     - stopped at global route (GRT-0116 congestion)
     - not read
     - not read
     - not read
     - overflow
     - not run
     - not read
     - second_layout.rst
   * - fp14, final
     - 81d5c45 settings on fp12's tree
     - GDS
     - +0.31 (flow); -0.425 func setup in sign-off (timing group only)
     - 0.0 (flow)
     - every hold item met in sign-off
     - 0
     - 0 (router), 0 antenna
     - not read
     - second_layout.rst
   * - fp15, final
     - 81d5c45
     - GDS
     - +0.152 (flow); +0.008 in sign-off
     - 0.0
     - -0.077 (flow); -0.047 in sign-off, 1 endpoint a corner
     - 0
     - 0 (router); no DRC marker in sign-off
     - 2,182,360 (cells and SRAMs)
     - third_layout.rst
   * - fp16, final
     - 2b6ed4b
     - GDS
     - +0.006 (flow)
     - 0.0
     - +0.002 (flow)
     - 0
     - 0 (router, after 5 antenna rounds)
     - 2,181,550 (cells and SRAMs)
     - third_layout.rst
   * - fp15_eco
     - 3bcb623
     - routed repair, stopped before writing its database (script edited during the run)
     - -0.08 (repair's extraction)
     - not read
     - -0.08 (repair's extraction)
     - not read
     - 0 (router), 3 antenna nets
     - not read
     - third_layout.rst
   * - fp16_eco, full reroute (its database was later replaced)
     - b445ddf
     - GDS; sign-off timing and antenna only
     - +0.03 (repair's extraction); -0.143 in sign-off
     - not read
     - 0.00 (repair's extraction); -0.008 in sign-off
     - not read
     - 0 (router), 4 antenna nets in sign-off
     - not read
     - third_layout.rst

   * - fp16_inc, incremental repair (development copy of the stage)
     - 9ad7075 (all but the clock rule)
     - GDS; sign-off timing and antenna only
     - +0.06 (repair, before routing); +0.094 in sign-off
     - 0.0
     - +0.03 (repair, before routing); +0.031 in sign-off
     - not read (incremental route of 45 nets)
     - 0 (router), 0 antenna nets
     - 2,181,756 (cells and SRAMs)
     - routed_repair.rst
   * - fp16_eco, incremental repair
     - 9ad7075
     - GDS; full sign-off, SIGNOFF PASS
     - +0.19 (flow's final report); +0.106 in sign-off
     - 0.0
     - +0.031 in sign-off
     - not read (incremental route of 44 nets)
     - 0 (router); DRC, LVS and antenna pass in sign-off
     - 2,181,801 (cells and SRAMs)
     - routed_repair.rst
   * - fp16 and fp16_eco again, ``make signoff`` in a clean clone
     - c302d0d
     - GDS; full sign-off, SIGNOFF PASS; own checks pass
     - +0.106 in sign-off
     - 0.0
     - +0.031 in sign-off
     - 0 (as fp16)
     - 0 (router); DRC, LVS and antenna pass in sign-off
     - 2,181,801 (cells and SRAMs)
     - release_signoff.rst
   * - fp16_eco, hand-off views and ``signoff run --release``
     - 8d5bd55
     - full sign-off, SIGNOFF PASS (31 passed, rebuilt included)
     - +0.106 in sign-off
     - 0.0
     - +0.031 in sign-off
     - 0 (as fp16)
     - 0 (router); DRC, LVS and antenna pass in sign-off
     - 2,181,801 (cells and SRAMs)
     - release_signoff.rst
   * - fp16 and fp16_eco again, ``make signoff`` in a clean clone, hand-off views included
     - 409b4c0
     - GDS; views; full sign-off, SIGNOFF PASS (31 passed); own checks pass
     - +0.106 in sign-off
     - 0.0
     - +0.031 in sign-off
     - 0 (as fp16)
     - 0 (router); DRC, LVS and antenna pass in sign-off
     - 2,181,801 (cells and SRAMs)
     - release_signoff.rst
   * - r1, die at the outline (4.059 mm2), clock tree and global route
     - 0951666
     - global route
     - 0.00 (worst +0.08)
     - 0.0
     - +0.03
     - 0 (14 extra iterations)
     - not run
     - 2,180,252 (cells and SRAMs)
     - outline_53.rst
   * - r2, r1's placement, a buffer at every trunk branch point
     - trial, not committed
     - global route
     - 0.00 (worst +0.07)
     - 0.0
     - +0.05
     - 0
     - not run
     - 2,178,115 (cells and SRAMs)
     - clock_trunk_branches.rst
   * - r1 to GDS
     - 0951666 (flow inputs of a497387 but the repair)
     - GDS
     - 0.00 (worst +0.02)
     - 0.0
     - not read
     - 0
     - 0 (48 min at 8 threads)
     - not read
     - outline_53.rst
   * - r1_eco, routed repair and ``signoff run --record``
     - a497387
     - GDS; sign-off, SIGNOFF FAIL (28 passed; slack, electrical); own checks pass
     - +0.091 in sign-off
     - 0.0
     - -0.080 in sign-off (12 endpoints, fast)
     - 0 (as r1)
     - 0 (router); DRC, LVS and antenna pass in sign-off
     - 1,435,460 of cells (sign-off); die 4,059,234
     - outline_53.rst
   * - r3, r1's placement with the channel-entry trunk
     - c0d85b7 (scripts committed unchanged after the run)
     - GDS
     - +0.17 (flow report, own extraction)
     - 0.0
     - -0.06 (flow report, SRAM inputs)
     - 0
     - 0 (90 min at 8 threads)
     - 3,542,373 (flow report, cells and fill)
     - outline_r3.rst
   * - r3_eco, first routed repair and ``signoff run --record``
     - c0d85b7
     - GDS; sign-off, SIGNOFF FAIL (26 passed; routing, drc, slack's stale pending row; electrical open)
     - +0.091 in sign-off
     - 0.0
     - +0.017 in sign-off
     - 0 (as r3)
     - 16,668 Metal2 min-area misses in sign-off's routing check (patches lost at extraction); 4 in DRC
     - 1,431,875 of cells (sign-off)
     - outline_r3.rst
   * - r3_eco, second routed repair and ``signoff run --record``
     - 19b1e84, record at 1cc2bb2
     - GDS; sign-off, SIGNOFF PASS (30 passed); own checks pass
     - +0.091 in sign-off
     - 0.0
     - +0.017 in sign-off
     - 0 (as r3)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - 1,431,890 of cells (sign-off); die 4,059,234
     - outline_r3.rst
   * - release run: ``make signoff`` from a clean checkout, r3 and r3_eco rebuilt
     - 3f3aa53
     - GDS, views; sign-off with the release bars, SIGNOFF PASS (31 passed, record 18 of 18); own checks pass with the same figures
     - +0.091 in sign-off
     - 0.0
     - +0.017 in sign-off
     - 0 (as r3)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - databases and netlists equal to the main build's
     - release_signoff.rst
   * - release run of release 1.1: ``make signoff`` from a clean checkout, r3 and r3_eco rebuilt, views of 1.1
     - 0aa5438
     - GDS, views; sign-off with the release bars, SIGNOFF PASS (31 passed, rebuilt 7 of 7, record 18 of 18); chip
       trial 24 of 24; own checks pass with the same figures
     - +0.091 in sign-off
     - 0.0
     - +0.017 in sign-off
     - 0 (as r3)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - databases and netlists equal to release 1.0's
     - release_signoff.rst
   * - r3_reset, first form of the change (read and write positions), ``make eco-reset``
     - 7a28dc3
     - GDS; equivalence passed, frozen failed on the 16 renamed flops; withdrawn after review case R20
     - +0.17 (flow's extraction)
     - 0.0
     - +0.04 (flow's extraction)
     - incremental
     - 0 (router)
     - 16 reset pins, 2 flops and 4 buffers added, 16 tie cells removed
     - eco_reset.rst
   * - r3_reset, final form, first sign-off
     - 7296041
     - GDS, views; sign-off failed on one goal, nets_rerouted 75 (at most 60); own checks pass
     - +0.091 in sign-off
     - 0.0
     - +0.0167 in sign-off
     - incremental
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - 3 cells added, 8 removed, 75 nets rerouted
     - eco_reset.rst
   * - r3_reset, final form with untouched wires given back, ``signoff run --release``
     - 776b16d
     - GDS, views; SIGNOFF PASS with the release bars; own checks pass
     - +0.091 in sign-off
     - 0.0
     - +0.017 in sign-off
     - incremental
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - 3 cells added, 8 removed, 21 nets rerouted
     - eco_reset.rst
   * - release run of release 1.2: ``make signoff`` from a clean checkout, r3, r3_eco and r3_reset rebuilt
     - 37fe38c
     - GDS, views; SIGNOFF PASS with the release bars (32 passed, rebuilt 7 of 7, record 18 of 18); chip trial 24 of
       24; own checks pass; 2 h 38 min
     - +0.091 in sign-off
     - 0.0
     - +0.017 in sign-off
     - 0 (as r3)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - r3 and r3_eco equal to release 1.1's MD5 sums; make check-chains fails (one flop in no chain)
     - release_signoff.rst
   * - r4 trials with earlier forms of the ring fix, die recomputed from the first synthesis (2,109.12 um wide)
     - trial, not committed
     - global route, stopped when the RTL changed
     - -0.02 (second form)
     - -0.15
     - not measured
     - 0
     - not run
     - 1,201,516 of cells at the floorplan and 53.00% (first form); the final RTL gives 1,206,561 and 53.14% there
     - config_timeout_repair.rst

   * - r4, the repaired RTL (config order, TID restart, FIFO read clear) on the released die
     - 1cc1e64
     - GDS (global route +0.12, no overflow)
     - +0.03 (flow report, own extraction)
     - 0.0
     - -0.07 (flow report, SRAM inputs)
     - 0
     - 0 (detailed route 25 min at 8 threads)
     - 2,175,741 (flow report, cells and SRAMs), 53.01% at the floorplan
     - release13_layout.rst
   * - r4_eco, the routed repair of r4
     - bbd9a9b
     - GDS, views; SIGNOFF FAIL in ``--record`` (29 passed, antenna failed at one gate, 200.47); strict antenna
       check 40 items
     - +0.124 in sign-off
     - 0.0
     - +0.023 in sign-off
     - incremental
     - 0 (router); DRC, LVS and routing pass in sign-off
     - 1,430,460 cells in sign-off
     - release13_layout.rst
   * - r4_eco, the repair run again with gates treated from 95% of the antenna limit
     - b5444e2
     - GDS, views; SIGNOFF PASS in ``--record`` (30 passed); strict antenna check 0 items; handoff-check 42 of 42;
       chip trial 24 of 24 at c88573e
     - +0.124 in sign-off
     - 0.0
     - +0.023 in sign-off
     - incremental
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - 1,430,540 cells in sign-off
     - release13_layout.rst
   * - release run of release 1.3: ``make signoff`` from a clean checkout, r4 and r4_eco rebuilt
     - ab55ecd
     - GDS, views; SIGNOFF PASS with the release bars (31 passed, rebuilt 7 of 7, record 18 of 18); chip trial 24 of
       24; own checks pass; 2 h 13 min
     - +0.124 in sign-off
     - 0.0
     - +0.023 in sign-off
     - 0 (as r4)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - r4 and r4_eco equal to the main build's MD5 sums
     - release_signoff.rst
   * - release run of release 1.3 on a replaced machine: ``make signoff`` from a clean checkout, r4 and r4_eco
       rebuilt
     - b738d9e
     - GDS, views; SIGNOFF PASS with the release bars (31 passed, rebuilt 7 of 7, record 18 of 18); chip trial 24 of
       24; own checks pass; 2 h 7 min; ``signoff run --release`` of b20e972 on the same build also PASS (31)
     - +0.124 in sign-off
     - 0.0
     - +0.023 in sign-off
     - 0 (as r4)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - 1,430,541.9 cells in sign-off (record 18 of 18)
     - release_signoff.rst
   * - release run of release 1.3 on a machine without rumur: ``make signoff`` from a clean checkout, which
       installs rumur first, r4 and r4_eco rebuilt
     - 499726c
     - GDS, views; SIGNOFF PASS with the release bars (31 passed, rebuilt 7 of 7, record 18 of 18); chip trial 24 of
       24; own checks and both protocol models pass; 3 h 24 min
     - +0.124 in sign-off
     - 0.0
     - +0.023 in sign-off
     - 0 (as r4)
     - 0 (router); DRC, LVS, routing and antenna pass in sign-off
     - r4 and r4_eco equal to the MD5 sums of the release run of b738d9e
     - release_signoff.rst

Records of single findings: l2c_fifo_depth.rst (bench), first_synthesis.rst (synthesis count), chip_trial.rst
(the views of r3_eco placed, routed and timed in a chip top, ``make chip-trial``), chip_trial_drc.rst (the kit's DRC
on that chip top with the block's GDS merged in, ``make chip-trial-drc``), mutant_survivors.rst (the two
mutants that survive sign-off's draw), eco_reset_rtl.rst (release 1.2's sources under the unit benches and
sign-off's function groups), eco_reset_race.rst (the reset race of review case R20 and its checks).
