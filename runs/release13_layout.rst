Layout of release 1.3
=====================

Release 1.2 left three faults: the order of configuration words on the ring, the response time-out after a change
of TIMEOUT, and a scan flop of its ECO in no chain. The first two are repaired in rtl/ (*Configuration order and
the response time-out after TIMEOUT 0*). The TID fix changes an enable in each of the table's 32 entries and the
ring fix adds a register set to each sender, so the layout was built again by the flow instead of being changed by
a functional ECO. rtl/async_fifo.sv now carries release 1.2's asynchronous clear of the read positions, and the
flow stitches every scan flop.

The run is variant r4 on the released die, with the flow inputs of commit 1cc1e64, ``make final FLOW_VARIANT=r4``
at 8 threads, and its routed repair ``make eco FLOW_VARIANT=r4`` into r4_eco. The die was kept: the repaired RTL
gives 1,206,561 um2 of cells at the floorplan and ``make own-utilization`` reads 53.01%, inside its 0.02 points.

.. list-table::
   :header-rows: 1

   * - stage
     - r3 (release 1.2's run of it)
     - r4
   * - cells at the floorplan (um2)
     - 1,206,039
     - 1,206,561
   * - scan flops in the chains
     - 11,472 (and one in no chain after the ECO)
     - 11,491, every one in a chain
   * - worst slack after detailed placement (ns)
     - 0.00
     - +0.14
   * - worst slack at global route (ns), overflow
     - +0.08, 0
     - +0.12, 0
   * - detailed route, violations
     - 41 min, 0
     - 25 min, 0
   * - worst setup and hold slack at the end of the flow (flow's extraction, ns)
     - +0.17, -0.06
     - +0.03, -0.07
   * - routed repair, worst setup and hold after it (flow's extraction, ns)
     - +0.17, +0.04
     - +0.21, +0.04

The routed repair of r4 added one port buffer (scan_out[4] shared its net with three loads) and nine delay cells at
SRAM data inputs for hold (``eco: hold at u_retry_store.u_sram_0.u_macro/A_DIN[30] (-0.07 ns): sg13g2_dlygate4sd1_1
at the pin``), needed no clock, capacitance or slew change, and rerouted the touched nets in 27 minutes. One new
delay cell has no larger drive to take for its antenna ratio (``eco: eco_hold_pin_240229 (sg13g2_dlygate4sd1_1) has
no larger drive for the antenna ratio``), which sign-off's antenna check judges.

``make handoff FLOW_VARIANT=r4_eco`` traced the chains in the final database (``scan: 8 chains traced with 11491
flops, 11491 scan registers in the design``, chains of 1,410, 1,410, 1,410, 1,410, 1,822, 1,822, 1,821 and 386
flops), wrote the description from them and passed ``handoff-check: 42 passed, 0 failed``. Against release 1.2's
views the abstract differs only in the pins' antenna areas: outline, pins, obstructions and supply shapes are the
same. The timing models differ in about 5,000 of 5,553 values, since every path inside is new, and most at
host_in_data[4], whose setup constraint at slow is 1.63 ns larger.

``signoff run signoff/srio_exerciser.toml -j 8 --record`` on r4_eco at commit bbd9a9b ended in ``SIGNOFF FAIL
srio_exerciser (not signed off): 29 passed; failed: antenna``, with ``channel_net_44338785 on Metal2 at
eco_hold_pin_240229/A (ratio 200.47, at most 200.00)``; slack passed 57 of 57, ``rebuilt`` 7 of 7 with the new
views. ``make own-checks`` passed but for ``own-antenna-strict`` (``FIGURE antenna_strict_items 40``, at four
gates), and ``make own-sims`` passed (33,193 four-state checks, 9,676 in the power-up run, the FIFO checks and the
models); the scan shift simulation flushed all eight chains.

Antenna repair
--------------

The four gates that the strict deck failed had ratios of 200.42 to 203.31 there. The router's checker, which the
repair reads, gave them 194.54 to 200.47, because it sums the metal from Metal2 up and the deck also counts the
pins' Metal1 (3.87 of the ratio at the host_in delay cells):

.. list-table::
   :header-rows: 1

   * - gate
     - deck (cumulative, no diode)
     - router's checker
   * - eco_hold_pin_240229/A (delay cell at an SRAM data input)
     - 203.31
     - 200.47
   * - _136369_/A1 (o21ai_1)
     - 200.42
     - 199.67
   * - hold40186/A (delay cell at host_in_data[57])
     - 201.76
     - 195.22
   * - hold40174/A (delay cell at host_in_data[47])
     - 201.08
     - 194.54

The repair (commit b5444e2) now reads the checker's full report, every pin of every net (221 MB, 11 s at 4 threads),
and treats every gate whose cumulative ratio without diffusion credit reaches 95% of the limit. On r4's final
database 13 gates reached it. A gate with a larger drive takes it, and one without, a delay cell or an o21ai_1, gets
a sg13g2_buf_2 in front of it, whose input gate is 0.213 um2 against 0.109. ``make eco`` on r4 ran again in 33
minutes, with the GDS:

.. code-block:: text

   eco: hold40186 (sg13g2_dlygate4sd3_1) has no larger drive for the antenna ratio at hold40186/A
   eco: buffer eco_antenna_buffer_2 in front of hold40186/A for the antenna ratio at hold40186/A
   eco: _136218_ sg13g2_inv_1 -> sg13g2_inv_2 for the antenna ratio at _136218_/A
   eco: antenna ratio 200.47 at eco_hold_pin_240235/A
   eco: antenna ratio 221.20 at _146071_/A2
   eco: --- after (the last extraction; wires of the last round's nets are new) ---
   worst slack max 0.21
   worst slack min 0.04

The repair resized 6 gates and buffered 6 before the first reroute. The reroute left two gates over: the delay
cell that the hold step had again put at the end of the same channel net, and an o21ai_1 input whose net was
rerouted. Both got a buffer, and the second check after their reroute found none. In all, the repair added one port
buffer (scan_out[4]), 8 delay cells at SRAM data inputs and 8 antenna buffers, and resized 9 cells (6 for antennas,
3 for setup).

.. list-table::
   :header-rows: 1

   * - check
     - r4_eco at bbd9a9b
     - r4_eco at b5444e2
   * - sign-off antenna
     - 1 net over (200.47)
     - 0 nets
   * - ``make own-antenna-strict``
     - 40 items at 4 gates
     - 0 items
   * - setup, hold in sign-off (ns)
     - +0.124, +0.023
     - +0.124, +0.023
   * - cell area in sign-off (um2)
     - 1,430,460
     - 1,430,540
   * - power in sign-off (mW)
     - 155.02
     - 155.02

``make handoff FLOW_VARIANT=r4_eco`` passed ``handoff-check: 42 passed, 0 failed`` and traced 11,491 flops in 8
chains again. The abstract changed only in the antenna areas of four host_in pins. host_in setup at slow stays
+0.241 ns at the models, and flat.

``signoff run signoff/srio_exerciser.toml -j 8 --record`` with the inputs of b5444e2:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 192 s
   PASS  slack        57 of 57 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  lvs          10 of 10 items passed, 1199 s
   SIGNOFF PASS srio_exerciser: 30 passed; not applicable: frozen, levels, faults, record

Every other check passed too. ``make own-antenna-strict`` gave ``FIGURE antenna_strict_items 0``, and the other own
checks and ``make own-sims`` passed with the figures of the first r4_eco: skew 0.282 and 0.302 ns, insertion 2.388
and 2.172 ns at slow, PHY receive hold +0.401 ns at the pin, utilization 53.01%, 0 TopMetal2 spacing violations,
the eight chains flushed with no flop error, 47,829 controller checks, 33,193 and 9,676 four-state checks.

With the chip trial's mean arrivals set to sign-off's of r4_eco (clk_core 2.108, clk_link 1.909 and clk_ring 0.870
ns at slow), ``make chip-trial`` at commit c88573e passed 24 of 24 on release 1.3's views, the worst hold +0.067 ns
at fast on phy_tx_data, and ``make chip-trial-selftest`` 10 of 10.
