Layout at the specification's outline
=====================================

Runs: flow variant ``r1`` from synthesis to GDS (``make final``, 8 threads, commit 0951666 for placement and the
clock tree, flow inputs unchanged since), its routed repair ``r1_eco`` (``make eco``), the hand-off views and
``signoff run`` on r1_eco, and the project's own checks. The earlier layouts used a die sized from the first flat
synthesis, 2,141.28 x 1,946.70 um, which gives 51.52% utilization with the frozen RTL. The
specification holds the outline at 53%, at most 4.06e6 um2.

Die
---

The die is derived in *SRIO link exerciser: plan*, section Outline, from the frozen netlist's floorplan:
1,206,039 um2 of standard cells after scan replacement and 745,444 um2 of SRAM, at 53%, W:H 1.1 and a 30.24 um core
margin. The core is 492 rows by 4,278 sites, and the die 2,113.92 x 1,920.24 um (4,059,234 um2).

.. code-block:: text

   == utilization build/flow/results/ihp-sg13g2/srio_exerciser/r1/2_floorplan.odb
   scan flops 11472, other flops 16
   keep-out 369.8 x 369.8 um inside the core
   cells 1206039 um2, SRAMs 745444 um2, core 3818906 um2, keep-out 136722 um2
   FIGURE floorplan_utilization_pct 53.00

``make own-utilization`` now holds 53% within 0.02 points, which covers the rounding to whole sites (at most 0.007
points). On the old die it fails, as does CI's floorplan check:

.. code-block:: text

   FIGURE floorplan_utilization_pct 51.52
   FAIL utilization 51.52% is outside 52.98 to 53.02% (target 53%)
   FAIL utilization: 51.52% at the floorplan, outside 53 +- 0.02%

Floorplan
---------

flow/floorplan.tcl and flow/pins.tcl place the SRAM column, the capture store, the pins and the controllers by
query from the die and core, so nothing in them changed. The column is 1,375 um high in the 1,490 um under the
keep-out, which leaves 115 um (141 um before) without cells above it. The capture store keeps its 60 um gap to the
keep-out.

We counted the nets at each channel entry again on r1 (``make channel-nets``), on the placer's own result and after
the flow's channel buffering, read register and tie cell moves:

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - first placement, read, write and clock nets
     - after the channel steps
     - load (Metal3 and Metal5, 4.76 tracks per um)
     - fp16 after the channel steps
   * - RS0 and RS1
     - 140
     - 205
     - 344
     - 51.6%
     - 332
   * - RS2 and RS3
     - 140
     - 246
     - 392
     - 58.8%
     - 391
   * - RS4
     - 100
     - 140
     - 174
     - 36.5%
     - 169
   * - script pair
     - 160
     - 266
     - 308
     - 40.4%
     - 312

The placer's own result also has 123 to 365 tie nets per channel, which the flow moves to the macro pins. The
counts after the channel steps include the read registers' hold-enable nets (93 and 96 in the retry pairs) and the
scan-enable tree. The RS2 and RS3 write count is higher than the plan's 218 because the resizer split the retry
write data into two trees, one for RS0 to RS2 and one for RS3 and RS4. Every count lies within 12 nets of fp16's,
whose channels routed without overflow, so the widths stay.

Placement and global route
--------------------------

Global placement found 53.1% of its free area used and raised the target density from 0.50 to 0.54 (51.3% and 0.52
on fp16). The picture of the placement below was drawn from r1's 3_place.odb with ``make picture FLOW_VARIANT=r1
PICTURE_STAGE=3_place``.

.. figure:: placed_layout.png

   Placed layout of r1 (scripts/layout_picture.py). r3 has the same placement.

Global route ended with no overflow after 14 extra iterations, as on fp16. At the fifth iteration its
report held 295 overflow markers, most of them over the column at the script pair (x 1,600 to 1,800 um, y 1,200 to
1,400 um) and at the RS0 and RS1 channel, and a few at the entry of the RS2 and RS3 channel. The map below was drawn
from that report with ``python3 scripts/congestion_map.py
build/flow/reports/ihp-sg13g2/srio_exerciser/r1/congestion-5.rpt runs/congestion_r1.png 2113.92 1920.24``.

.. figure:: congestion_r1.png

   Overflow markers of r1's global route at its fifth iteration (scripts/congestion_map.py, 4 um a pixel, north up,
   darker red for more overflow).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          252206        148829           59.01%             0 /  0 /  0
   Metal3          488629        243005           49.73%             0 /  0 /  0
   Metal4          623984        120390           19.29%             0 /  0 /  0
   Metal5          823033        131643           15.99%             0 /  0 /  0
   Total          2187852        643867           29.43%             0 /  0 /  0

Setup at global route met with +0.08 ns to spare (fp16: -0.02 ns), and hold with +0.03 ns. The clock trees and a
trial of another trunk are in *Clock trunk branch points*.

Detailed route
--------------

The router took 48 minutes at 8 threads (fp16: 104 minutes). Its first passes ran as on fp16 (20,378, 4,771, 3,923
and 87 violations after the first four iterations, against 19,996, 4,758, 3,927 and 53) and ended with none. Global
route's antenna repair left 17 nets for the router, and the check after the second router pass found none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The flow's own report at the end gives setup met with +0.02 ns on its estimated parasitics.

Routed repair
-------------

The repair stopped twice on r1, and both causes are fixed in flow/eco.tcl:

- Its hold step reads endpoint names from a timing report and escapes their brackets for the timer. That finds a
  register whose instance name holds brackets, but not the SRAM bus pins that missed hold on r1
  (``u_retry_store.u_sram_0.u_macro/A_DIN[10]``, -0.04 ns at fast), and the run ended with
  ``[ERROR STA-2200] get_property object is null``. The step now tries the plain name where the escaped one finds
  nothing.
- Its clock-slew step moved the leaf buffer that drives RS4's clock pin, and the new wire left that pin over the
  antenna ratio (420 against 200). The step resized the gate of each antenna victim, which an SRAM pin does not
  allow, so the violation stayed to the end. A macro pin now gets a diode beside it instead, outside the strip kept
  clear along the macro's pin edge, and its net is routed again.

The repair sized 5 cells for setup and 3 for capacitance, moved 4 leaf buffers and added 3 for clock-pin slew,
resized 4 cells and added one diode for antennas, put 21 delay cells at hold endpoints (20 of them SRAM inputs of
RS0 and RS1), and rerouted 50 nets and then 3 more for antennas.

Sign-off
--------

``signoff run signoff/srio_exerciser.toml -D variant=r1_eco -j 6 --record`` at commit a497387 (55 minutes, beside
the detailed route of r3):

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_retry_store.u_sram_2.u_macro/A_DIN[36] 1.309 ns (at most 0.5952)
   FAIL  slack        54 of 57 items passed
         fail hold/func/fast_1p32V_m40C: -0.079522 ns (at least 0), u_link_tx.retry_wr_addr[2]$_DFF_P_/Q to
              u_retry_store.u_sram_4.u_macro/A_ADDR[2]; 12 of 23518 endpoints miss, by 0.3469 ns in all
   SIGNOFF FAIL srio_exerciser (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record

Every other check passed, die_area_um2 at 4.0592e6 um2 among the goals. ``--record`` wrote the run's figures to
runs/signoff.csv, and a run with ``--release`` cannot write them, so the release bars were not applied.

- Hold. RS4's clock pin hangs at the end of a leaf wire that the repair's clock-slew step left long (0.098 ns of
  wire and 0.25 ns of slew at the pin at fast), and the diode that the repair then put on that pin adds load. The
  SRAM's hold time follows its clock slew, 0.41 ns here. The repair's hold step had timed these paths before the
  moves, with the old parasitics of the changed nets. The twelve misses in func and capture are ten RS4 inputs and A_DIN[55] of RS0 and RS1, at -0.003 to -0.080 ns.
  Shift adds four host_in_data inputs, by up to 9 ps.
- Slew. RS2's A_DIN[36] is driven by channel_buffer_45438895 (sg13g2_buf_4) at the entry of the RS2 and RS3 channel over
  490 um (393 fF, 1.6 kOhm). The same net stands in r1's extraction before the repair, whose electrical step sizes
  drivers for capacitance only.

Both are listed in signoff/pending. The fix is a repair that sizes for slew as well, and that times hold again
after its clock moves on parasitics of the rerouted nets, or the tree of r3, which needs fewer moves.
Both were listed in signoff/pending until r3_eco, with the tree of r3, passed sign-off without them
(*Layout at the outline with the channel-entry clock trunk*).

Project checks
--------------

On r1_eco with sign-off's extraction (``make own-checks``, ``make occ-sim``, ``make xprop-sim``, ``make model``),
all pass: skew clk_core 0.510 ns and clk_link 0.437 ns, insertion 2.444 and 2.199 ns at slow; PHY pins receive
hold +0.467 ns (fast), transmit setup +1.034 ns (slow); TopMetal2 spacing 0 violations; no gate over the antenna
ratio without diode credit; utilization 53.00%; all 8 chains flush through 11,472 flops; 47,829 controller checks;
33,193 four-state checks; both Murphi models. ``make handoff-check`` passed 28 of 28 items on the views of r1_eco,
and ``make handoff-check-selftest`` saw the models of commit 409b4c0 and a missing view fail.

Against the earlier layout
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fp16_eco (4.168 mm2)
     - r1_eco (4.059 mm2)
   * - utilization at the floorplan
     - 51.52%
     - 53.00%
   * - setup WNS, slow, sign-off
     - +0.106 ns
     - +0.091 ns
   * - TNS
     - 0
     - 0
   * - hold, fast, sign-off
     - +0.031 ns
     - -0.080 ns (12 endpoints)
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0 (104 min)
     - 0 (48 min)
   * - DRC, LVS
     - pass
     - pass
   * - electrical
     - pass
     - one slew miss
   * - skew clk_core / clk_link, slow
     - 0.507 / 0.556 ns
     - 0.510 / 0.437 ns
   * - insertion clk_core / clk_link, slow
     - 2.490 / 2.208 ns
     - 2.444 / 2.199 ns
   * - power, test=workload, typical
     - 157.3 mW
     - 157.5 mW
   * - wire length, sign-off
     - 4,731,770 um
     - 4,688,890 um
