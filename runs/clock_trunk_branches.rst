Clock trunk branch points
=========================

Runs: clock tree and global route of flow variant ``r1`` (commit 0951666, the trunk as committed) and of ``r2``
(the same placement, with the change below in flow/clock_trunk.tcl), both at 8 threads. Tree figures come from
``make clock-tree-grt`` (the project's skew and insertion script on the flow's global-route estimate, func mode,
slow corner). That estimate ranks trees against each other. It is not a sign-off figure: on fp16 it gave clk_core
1.016 ns of skew where sign-off's extraction of the repaired layout later gave 0.507 ns.

Cause
-----

clk_link had 44 ps of skew margin on fp16_eco (0.556 ns). Its sinks split into three groups by arrival at
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - branch
     - tap outputs (ns)
     - sinks (ns)
   * - west, 9 taps
     - 1.286 to 1.308
     - 1.716 to 1.879
   * - east, 8 taps
     - 1.414 to 1.440
     - 1.860 to 1.949
   * - retry channels, 7 taps
     - 1.507 to 1.799
     - 1.812 to 2.208

The trunk builder places no buffer on a hop shorter than 400 um, and then routes the branch's children from a point
where no buffer stands. On the east side of clk_link this left 15 taps on one trunk net. The fanout step in
flow/cts.tcl split them into groups of 8 and 7, which put one stage more on the east taps only, and one buffer in
the RS2/RS3 channel drove the seven retry taps spread over 680 x 435 um, four of them in the RS0/RS1 channel beyond
two macros. That stage cost 0.49 to 0.54 ns against about 0.19 ns for an 800 um trunk stage. The earliest sink, a
PCS receive register, sits near the clk_link root.

On r1 the same happens in both domains: clock_trunk_core_3 takes 19 loads (split 8, 8 and 3) and
clock_trunk_link_37 takes 15 (split 8 and 7).

Trial
-----

In r2 every branch point gets its buffer, however short the hop, so that every trunk net drives two loads. The
result was mixed:

.. list-table::
   :header-rows: 1

   * - run
     - clk_core skew
     - clk_core insertion
     - clk_link skew
     - clk_link insertion
     - setup WNS at global route
     - overflow
   * - fp16 (old die)
     - 1.016
     - 3.019
     - 0.568
     - 2.315
     - -0.02
     - 0
   * - r1
     - 0.865
     - 2.798
     - 0.481
     - 2.209
     - 0.00 (worst +0.08)
     - 0
   * - r2, a buffer at every branch point
     - 0.481
     - 2.570
     - 0.670
     - 2.658
     - 0.00 (worst +0.07)
     - 0

clk_core gains 0.38 ns of skew and 0.23 ns of insertion, because its 19 taps no longer hang behind one split net.
clk_link loses 0.19 ns. Its retry taps now sit seven trunk stages below the mux (two of them 800 um repeaters)
against four on the west side, and the tree below tap_38, which spans the retry channels, adds another 0.53 ns with
a 0.19 ns leaf wire to bank_data[0][214].

Channel entries
---------------

A second trial kept a buffer at every branch point and took the registers in each SRAM channel out of the median
split. Each channel gets one entry buffer 20 um west of the channel and taps inside that channel only, fed from the
trunk buffer whose estimated arrival lands the channel's sinks nearest the mean of the others. Three faults of the
tree steps in flow/cts.tcl also came to light: dummy loads that are buffers with an open output hid some leaf nets
from the clock-slew step, a cut leaf net left its buffer across an SRAM from the loads that stayed, and RS4's clock
pin joined a leaf net across RS3. The trials ran on r1's placement in a work area of their own at 4 threads, and
the last (s2b) again as variant ``r3`` in the main build at 8 threads, with the same figures:

.. list-table::
   :header-rows: 1

   * - run
     - clk_core skew
     - clk_core insertion
     - clk_link skew
     - clk_link insertion
     - setup WNS at global route
     - overflow
   * - s2c, channel entries
     - 0.479
     - 2.535
     - 0.384
     - 2.317
     - 0.00 (worst +0.08)
     - 0
   * - s2a, and leaf buffers moved to loads across an SRAM
     - 0.370
     - 2.516
     - 0.379
     - 2.312
     - 0.00 (worst +0.18)
     - 0
   * - s2b and r3, and SRAM clock pins kept off nets across another SRAM
     - 0.376
     - 2.464
     - 0.245
     - 2.177
     - 0.00 (worst +0.08)
     - 0

These scripts came after r1 had been routed. r3 was then routed, repaired and signed off, and its scripts went
into flow/ unchanged at commit c0d85b7 (*Layout at the outline with the channel-entry clock trunk*).

Decision
--------

We routed r1 before the channel-entry trials. Its clk_link estimate is 87 ps better than fp16's, which on fp16 came within 12 ps of sign-off's
figure, and its clk_core estimate is 0.15 ns better than fp16's. r2's clk_link estimate is over the 0.6 ns limit.
On r1_eco, sign-off's extraction gave clk_core 0.510 ns and clk_link 0.437 ns of skew at slow (0.507 and
0.556 ns on fp16_eco), so clk_link gained 119 ps of margin. The channel-entry trunk is the next step for clk_core.

After r1_eco's sign-off failed on hold behind the repair's clock moves, r3 was routed and repaired. On sign-off's
extraction of r3 the repair found no clock pin over 0.18 ns of slew, so it moved nothing in the trees, and on
r3_eco sign-off's extraction gave clk_core 0.314 ns and clk_link 0.270 ns of skew at slow (``make
own-clock-tree``), with insertion 2.466 and 2.138 ns and clock-pin slew of 80.7 ps at typical (sign-off). The
estimates at global route had been 62 ps worse for clk_core and 25 ps better for clk_link. r3 is the released
variant (*Layout at the outline with the channel-entry clock trunk*).
