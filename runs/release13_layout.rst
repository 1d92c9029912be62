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
models); the scan shift simulation flushed all eight chains. The repair now buffers a gate that has no larger
drive (commit bbd9a9b), which was not run again in this session.
