Project checks on the layouts before the outline
================================================

Flow variant ``fp2`` is the first full layout of srio_exerciser: placement with the widened SRAM channels (commit
454ce32), the clock trees on planned trunks, detailed route with no violation left, and 6_final.odb and 6_final.gds
written at 05:47 and 05:55. We ran ``make own-checks FLOW_VARIANT=fp2`` on it with the check scripts as committed
with this record. The timing checks read sign-off's parasitics (max RC at slow, nominal at typical, min RC at fast),
which a sign-off run of the same layout had written shortly before. A first pass had used our own nominal
extraction, and both are given.

Before the final layout we rehearsed every check on the clock-tree and global-route databases of the same run, with
the placer's and the global router's parasitic estimates for the timing scripts.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - figure
     - verdict
   * - clock trees
     - 6_final.odb
     - clk_link skew 0.868 ns at slow, 0.685 ns at typical
     - fail
   * - PHY ports at the clock pin
     - 6_final.odb
     - receive hold -1.162 ns at slow, -0.566 ns at typical, -0.249 ns at fast
     - fail
   * - TopMetal2 spacing
     - 6_final.gds
     - 0 runs closer than 5 um (67 polygons, 4 with parts wider than 5 um)
     - pass
   * - utilization
     - 2_floorplan.odb
     - 51.52% (target 53%, accepted 51 to 55%)
     - pass
   * - scan shift
     - 6_final.odb, netlist by write_verilog
     - 8 of 8 chains flushed, no flop wrong
     - pass
   * - clock-tree slew
     - 6_final.odb
     - the SDC sets no clock-path transition limit
     - not applicable

The utilization counts 1,206,030 um2 of cells after scan replacement and 745,444 um2 of SRAM over a core of
3,924,847 um2 less 136,722 um2 of keep-out. The scan chains hold 1,410 flops each in the core domain (chains 0 to
3), 1,822, 1,821 and 1,821 in the link domain and 368 in the ring domain, and each repeated its input after exactly
its length in 3,660 shift cycles. The simulation took six minutes.

Clock trees
-----------

Insertion is the latest rising arrival at a sink, counted from the clock port with the 5% late derate. Skew is the
spread of those arrivals over every register and SRAM clock pin of the domain, the controllers' own flops left out
(5,643 sinks on clk_core, 5,469 on clk_link). Functional and capture modes give the same figures, because both pass
the functional clock through the controllers.

.. list-table::
   :header-rows: 1

   * - domain
     - corner
     - insertion (ns)
     - skew (ns)
     - insertion, nominal RC (ns)
     - skew, nominal RC (ns)
   * - clk_core
     - slow
     - 2.597
     - 0.554
     - 2.488
     - 0.505
   * - clk_core
     - typical
     - 1.762
     - 0.436
     - 1.762
     - 0.436
   * - clk_core
     - fast
     - 1.271
     - 0.359
     - 1.337
     - 0.394
   * - clk_link
     - slow
     - 2.588
     - **0.868**
     - 2.479
     - **0.804**
   * - clk_link
     - typical
     - 1.780
     - **0.685**
     - 1.780
     - **0.685**
   * - clk_link
     - fast
     - 1.294
     - 0.556
     - 1.370
     - **0.610**

The limits are 2.7 ns of insertion and 0.6 ns of skew. clk_link's latest sinks are the retry bank registers of the
lowest channel, and its earliest are in the link receiver and the PCS receiver (u_link_rx.crc[12],
u_pcs_rx.decoded[11]). The late path runs through one trunk fanout buffer that drives seven taps, and the stage to
the tap of the bank registers takes 0.61 ns at slow:

.. code-block:: text

     7    0.586    0.108    0.284    9.118 ^ clock_trunk_link_37_fanout_1_cell/X (sg13g2_buf_16)
     1    0.018    0.062    0.612    9.730 ^ clock_tap_link_36_cell/X (sg13g2_buf_16)
     8    0.191    0.094    0.151    9.881 ^ clkbuf_0_clock_tap_link_36/X (sg13g2_buf_16)

The lines are from the slow corner with nominal RC. Splitting that fanout buffer's load, or driving tap 36 from its
own trunk branch, would shorten the late side. clk_core's insertion at slow is 0.10 ns under its limit with
sign-off's parasitics and 0.21 ns with nominal RC, so insertion follows the RC corner closely.

PHY ports at the clock pin
--------------------------

The PHY budgets (input 0.5 to 2.8 ns, output 0.4 to 3.2 ns) are applied against clk_link at its port with the tree
propagated, as case S3 of *SRIO link exerciser: design review* asks. Slacks in ns, functional and capture alike:

.. list-table::
   :header-rows: 1

   * - corner
     - receive setup
     - receive hold
     - transmit setup
     - transmit hold
   * - slow
     - 6.070
     - **-1.162**
     - 1.569
     - 2.528
   * - typical
     - 5.672
     - **-0.566**
     - 2.708
     - 1.715
   * - fast
     - 5.451
     - **-0.249**
     - 3.342
     - 1.261

The worst receive hold path runs from phy_rx_data[25] to the PHY receive register
u_pcs_rx.g_lane[1].rx_word[5]. Receive data may change 0.5 ns after the edge at the pin, while the register's clock
arrives a full insertion delay later, and the flow has not yet added the delay cells that S3 calls for. Sign-off's
port budgets count from the mean clock arrival and do not see this. Transmit setup keeps 1.57 ns at slow.

Fixes to the checks
-------------------

- Icarus refused the first netlist written from the clock-tree database::

    final.v:241377: error: 'clknet_0_clock_tap_core_10_fanout_0' has already been declared in this scope.

  The trunk hooks named fanout buffers after the net they drive, which the database accepts and Verilog does not.
  The scan simulation now renames such nets in the session that writes its netlist. The flow renames the cells
  itself from commit f1ff707 on, after fp2's clock tree was built.
- Both timing scripts read any SPEF that is newer than the database. They now also fail when the SPEF leaves a net
  with loads unannotated, which a SPEF of another layout does. The self-test cuts a SPEF after 100 nets to show it.
- Without sign-off's parasitics the scripts extracted nominal RC for every corner, which read clk_core's insertion
  at slow 0.11 ns lower than sign-off's extraction. They now scale the flow's nominal extraction to the corner
  (1.11 at slow, 1.00 at typical, 0.89 at fast), which reads 2.649 ns there, slightly above sign-off's 2.597 ns.
  At fast it reads clk_link's skew as 0.512 ns against sign-off's 0.556 ns, so there it errs the other way, and
  sign-off's parasitics stay the ones to judge by.
- The clock tree check also runs at the typical corner, where clk_link fails too.
- The PHY self-test's bad budget of 7.9 ns left receive setup at +0.351 ns at fast on this layout, because the
  capture edge comes one insertion delay after the pin. It is now 12 ns, more than a period, and all four
  directions fail.

``make own-checks-selftest FLOW_VARIANT=fp2`` fails every check on its bad input and passes the legal TopMetal2 and
53% floorplan cases.

Not checked
-----------

- The scan simulation has zero delay apart from 100 ps from clock to output, so it shows the chains' order and
  connection, not shift timing, which sign-off times in shift mode.
- Utilization is measured on the floorplan, where the target applies, not on the final layout.
- The clock-tree slew scan did not run, because the SDC sets no clock-path transition limit.

Second layout (variant fp9)
---------------------------

We ran ``make own-clock-tree own-phy-timing FLOW_VARIANT=fp9`` with the parasitics of the sign-off run in *Sign-off
run on the second layout* (kept aside as build/fp9_parasitics, since the next run empties sign-off's folder) and one
thread, and ``make own-scan-sim own-tm2-spacing FLOW_VARIANT=fp9``. Utilization was not run again (the floorplan's
area is unchanged). The scan shift simulation flushed all 8 chains (11,472 flops, no flop error, 7 minutes), and the
TopMetal2 spacing rule found no violation among 67 polygons. Clock and PHY figures, worst of func and capture, which
agree:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - limit
   * - clk_core skew (ns)
     - 0.445
     - 0.280
     - 0.189
     - 0.6
   * - clk_link skew (ns)
     - 0.499
     - 0.417
     - 0.357
     - 0.6
   * - clk_core insertion (ns)
     - 2.511
     - 1.620
     - 1.118
     - 2.7
   * - clk_link insertion (ns)
     - 2.209
     - 1.499
     - 1.084
     - 2.7
   * - PHY receive hold at the pin (ns)
     - +0.187
     - +0.252
     - +0.310
     - >= 0
   * - PHY transmit setup at the pin (ns)
     - +1.561
     - +2.697
     - +3.332
     - >= 0

All 48 items pass. The PHY receive hold, -1.162 ns on fp2, is met by the delay cells that the flow's constraints
now call for.

Third layout (variant fp16)
---------------------------

We ran ``make own-clock-tree own-phy-timing FLOW_VARIANT=fp16 OWN_THREADS=1`` with the parasitics of the sign-off run
on fp16 (*Third layout: scan enable, read registers, routed repair*, kept aside as build/fp16_parasitics), and ``make
own-scan-sim own-tm2-spacing FLOW_VARIANT=fp16``. Utilization was not run again (the floorplan's area is unchanged).
The scan shift simulation flushed all 8 chains (11,472 flops, no flop error), and the TopMetal2 spacing rule found no
violation. Worst of func and capture, which agree:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - limit
   * - clk_core skew (ns)
     - 0.543
     - 0.413
     - 0.330
     - 0.6
   * - clk_link skew (ns)
     - 0.543
     - 0.434
     - 0.365
     - 0.6
   * - clk_core insertion (ns)
     - 2.559
     - 1.722
     - 1.234
     - 2.7
   * - clk_link insertion (ns)
     - 2.229
     - 1.515
     - 1.095
     - 2.7
   * - PHY receive hold at the pin (ns)
     - +0.202
     - +0.253
     - +0.305
     - >= 0
   * - PHY transmit setup at the pin (ns)
     - +1.574
     - +2.593
     - +3.187
     - >= 0

All 48 items pass. Skew rose from 0.445 and 0.499 ns (fp9) to 0.543 ns in both domains, with the registers moved
between leaf nets and the leaf buffers moved to their loads; the margin to 0.6 ns is 57 ps.

Repaired third layout (variant fp16_eco, signed off)
----------------------------------------------------

We ran ``make own-clock-tree own-phy-timing FLOW_VARIANT=fp16_eco OWN_THREADS=1`` with the parasitics of the sign-off
run on fp16_eco (*Incremental routed repair of the third layout*, kept aside as build/fp16_eco_parasitics), ``make
own-scan-sim own-tm2-spacing own-utilization FLOW_VARIANT=fp16_eco`` and ``make occ-sim model``. The scan shift
simulation flushed all 8 chains (11,472 flops, no flop error) through the new port buffer on scan_out[4], TopMetal2
spacing found no violation, utilization at the floorplan is 51.52%, the controller simulation passed 47,829 checks and
the Murphi models passed. The four-state reset simulation (``make xprop-sim``), which did not compile in Icarus
Verilog 13 on the RTL, now runs on the synthesized netlist: 5,740 checks with no unknown output, and 2,559 failures
with the ring reset left unasserted (``INJECT_FAULT=1``). Run on the routed netlist outside make, it found scan_out
bits 0, 1, 3, 5 and 6 unknown in func mode, since those chains end on data registers without reset. Worst of func and
capture, which agree:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - limit
   * - clk_core skew (ns)
     - 0.512
     - 0.313
     - 0.214
     - 0.6
   * - clk_link skew (ns)
     - 0.558
     - 0.438
     - 0.356
     - 0.6
   * - clk_core insertion (ns)
     - 2.518
     - 1.617
     - 1.117
     - 2.7
   * - clk_link insertion (ns)
     - 2.234
     - 1.506
     - 1.081
     - 2.7
   * - PHY receive hold at the pin (ns)
     - +0.212
     - +0.267
     - +0.319
     - >= 0
   * - PHY transmit setup at the pin (ns)
     - +1.582
     - +2.599
     - +3.191
     - >= 0

All 48 items pass. clk_core skew fell by 31 ps, since the TID-table registers that were its latest pins lost
their long leaf wire. clk_link skew rose by 15 ps and leaves 42 ps of margin; its latest pin is
u_retry_store.bank_data[0][166] at 2.234 ns.

Cell libraries of the timing checks (fp16_eco)
----------------------------------------------

The clock-tree and PHY checks above read the kit's standard-cell Liberty under libs.ref, revision 0.1.4. The flow
and sign-off read the copy in the flow's platform, revision 0.1.3, whose delay tables differ. The checks now read
the flow's copy, so that they time the cells as sign-off does, and the SRAM views stay the kit's. We ran ``make
own-clock-tree own-phy-timing FLOW_VARIANT=fp16_eco`` again on sign-off's extraction of fp16_eco (made by ``make
handoff``). All 48 items pass. Worst of func and capture, which agree:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - before (slow)
   * - clk_core skew (ns)
     - 0.507
     - 0.309
     - 0.211
     - 0.512
   * - clk_link skew (ns)
     - 0.556
     - 0.435
     - 0.352
     - 0.558
   * - clk_core insertion (ns)
     - 2.490
     - 1.594
     - 1.098
     - 2.518
   * - clk_link insertion (ns)
     - 2.208
     - 1.485
     - 1.063
     - 2.234
   * - PHY receive setup at the pin (ns)
     - +3.967
     - +4.382
     - +4.605
     - not recorded
   * - PHY receive hold at the pin (ns)
     - +0.242
     - +0.290
     - +0.337
     - +0.212
   * - PHY transmit setup at the pin (ns)
     - +1.611
     - +2.623
     - +3.212
     - +1.582
   * - PHY transmit hold at the pin (ns)
     - +2.601
     - +1.758
     - +1.285
     - not recorded

clk_link keeps 44 ps of skew margin at slow. The later revision had made every figure slightly worse, so the
earlier results were on the safe side.

Antennas without diode credit
-----------------------------

Sign-off's antenna check applies the kit's rules, which credit every gate on a net with the junctions that the
net holds, also where only a higher metal joins the driver to the gate. ``make own-antenna-strict`` runs a copy of
the kit's antenna deck, edited at run time so that only a diode over 0.16 um2 protects a gate, on the final GDS
and fails every gate over a ratio of 200.

.. list-table::
   :header-rows: 1

   * - layout
     - run
     - result
   * - fp16_eco (signed off)
     - ``make own-antenna-strict FLOW_VARIANT=fp16_eco``, 2 threads, 34 minutes
     - 0 gates over the limit, 31 rules read, pass
   * - fp16 (before the routed repair)
     - the same edited deck run from the command line on its 6_final.gds, 2 threads, 34 minutes
     - 3 gate fingers of one cell over the limit at a Metal2 ratio of 226.0, fail
   * - self-test, one gate with 120 um2 of Metal1 and none without
     - part of ``make own-checks-selftest FLOW_VARIANT=fp16_eco``
     - 7 items on the bad case (one a metal level), 0 on the good one

The fp16 gate is the one that sign-off's antenna check failed at 225.99, which the repair sized up to buf_8. The
deck found no other gate on either layout. The whole self-test (``make own-checks-selftest FLOW_VARIANT=fp16_eco
OWN_SPEF_DIR=build/fp16_eco_parasitics``, 11 minutes) then ran at commit 8d57a9a: every check failed its bad input
for the reason planted there, and the legal cases of the TopMetal2 spacing, utilization and antenna checks passed.

Whole project check at commit 760ef46 (fp16_eco)
------------------------------------------------

We ran ``make own-signoff FLOW_VARIANT=fp16_eco`` with sign-off's extraction of fp16_eco, with the files of commit
760ef46: the cell libraries of the flow in the timing checks, and the four-state simulation on the routed netlist
with a load of every chain in shift. Every part passed (exit status 0, about 75 minutes at 2 threads beside a
sign-off run and a clean rebuild):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock trees, func and capture, three corners
     - 24 items pass, figures as in the section on cell libraries
   * - PHY ports at the clock pin
     - 24 items pass, figures as in the section on cell libraries
   * - TopMetal2 spacing
     - 0 violations
   * - antennas without diode credit
     - 0 gates over the limit
   * - utilization at the floorplan
     - 51.52%
   * - scan shift simulation
     - 8 of 8 chains, 11,472 flops, no flop error
   * - controller simulation
     - 47,829 checks pass
   * - four-state reset simulation, routed netlist
     - 5,740 checks after reset and 17 scan_out checks after 1,838 shift pulses, none unknown; before the load
       scan_out was ``1xx0x0xx``
   * - Murphi models
     - link_messages 465,801 states, tx_pipeline 1,436,720 states, no error

``make own-checks-selftest`` then ran at commit 3e3b247 and every check failed its bad input as planted, the
timing checks now reading the flow's libraries, and ``make xprop-sim-selftest`` saw both planted faults of the
four-state simulation fail (a ring reset never asserted: host_in_ready unknown, and unknown bits shifted into
chain 4: scan_out unknown after the load).

The four-state simulation then gained checks during the resets and a return from test mode (commit 980f695). While each reset is asserted the control outputs must hold the values that the specification gives
(host_in_ready and host_out_valid 0, phy_tx_data all zeros, ring outputs 0), with the inputs of the domain in
reset driven unknown. Each domain is then reset alone in mid-run, and after the shift phase the block returns to
functional mode by the tester rules and is reset again. On fp16_eco's routed netlist (``make xprop-sim
FLOW_VARIANT=fp16_eco``, 4 minutes):

.. code-block:: text

   xprop: reset values of all three domains during a 320 ns power-up reset, 290 passed, 0 failed
   xprop: control outputs watched for 10000 ns after the power-up reset, 5742 passed, 0 failed
   xprop: core reset alone and the watch after it, 833 passed, 0 failed
   xprop: link reset alone and the watch after it, 798 passed, 0 failed
   xprop: ring reset alone and the watch after it, 809 passed, 0 failed
   xprop: scan_out checked after 1838 shift pulses (longest chain 4 with 1822 flops), 17 passed, 0 failed
   xprop: reset after test mode and the 2000 ns watch after it, 1429 passed, 0 failed
   9918 passed, 0 failed

``make xprop-sim-selftest`` on the same netlist (12 minutes) saw all three planted faults fail for their own
reason: the ring reset never asserted (ring_out_ctrl unknown, then host_in_ready unknown), unknown bits into
chain 4 (scan_out unknown after the load), and the link domain's internal reset held released through the
mid-run link reset (phy_tx_data not zero in link reset, 58 failures, all inside that reset). On the synthesized
netlist the clean run also passes 9,918 checks, and the scan fault cannot fail there because scan_out is tied low.
host_out_last has no reset and is unknown for the first five clk_core edges of power-up, until the core
controller passes its clock, so the reset values are checked from 80 ns after each pin falls; the specification
now says that host_out_data and host_out_last carry no meaning while host_out_valid is 0.

Four-state simulation with overlapping resets, ring access and traffic
----------------------------------------------------------------------

The four-state simulation now also asserts two or three resets together and releases them in different orders,
and one case asserts the link reset 160 ns before the core reset. Every reset is held for at least 320 ns. After
every release, power-up included, the testbench runs one ring access while it watches the control outputs:

- TIMEOUT is read first. It must hold its default (0x0400) after any case with a ring reset and the last written
  value otherwise.
- A new TIMEOUT value is written and read back, and ID is read (0x5210).
- SNAPSHOT is written and must read 0 at the eighth clk_ring edge after the write's data word, so both far
  domains have answered. All 16 status words are then read. Each must be known, and with idle traffic every counter
  must read 0.

The first command is taken no earlier than the fourth clk_ring edge after the ring's release. Every frame must
come back with its command forwarded and its data word answered (ctrl 3), and a read sends all ones in its data
word, which the answer must replace.

After the reset that follows test mode the block runs traffic with its PHY looped back, so it is its own link
partner. A script of NWRITEs to our own device ID is loaded over host in and started with CONTROL, and a link
reset, a core reset and a ring reset each fall in mid-traffic. After the link and core resets the cleared
counters (LINK_RX_STATUS0, ENGINE_STATUS0) must count again and the kept ones must go on counting, and
host_out_valid must have been 1 during the traffic. A wait for the block to take a host word or to count a packet
is bounded, and a run that has not ended after 300 us fails.

The traffic runs only after the scan load. In a power-up reset, bit 0 of the read pointer of the core-to-link FIFO
(u_c2l_fifo.rd_position[0], and rd_gray[0] from it) stays unknown in the netlist. After the release it makes
c2l_rd_valid and c2l_wr_ready unknown, and the other pointer bits follow within three link cycles. A first run
that started the script after power-up saw host_in_ready unknown 280 ns after CONTROL was written, then
phy_tx_data, ring_out_data and host_out_valid. The pointer has no reset and is cleared in its own clock, but the
clear reaches bit 0 through gates that cannot resolve an unknown bit:

.. code-block:: text

   sg13g2_nor2_1 _123166_ (.A(net39263), .B(_046116_), .Y(_049792_));
   sg13g2_a21oi_1 _123168_ (.A1(_049789_), .A2(net39263), .Y(_049794_), .B1(_049792_));
   sg13g2_sdfrbpq_1 \u_c2l_fifo.rd_position[0]$_DFF_P_ (... .D(_049794_) ...);

net39263 buffers rd_position[0], and during the clear _049789_ is 1 and _046116_ is 0, so D is the NOR of the bit
and its inverse. That is 0 for either value of the bit but unknown in four-state simulation, so a chip is not
affected. A scan load gives every scanned flop a known value, and from that start the clear works and the
traffic runs without an unknown output. With unknown bits shifted into chain 4 (``INJECT_SCAN_FAULT``) the reset
after test mode still passes and the traffic fails, so the traffic phase depends on that load. An asynchronous
reset on the pointer flops would let the simulation show traffic straight after power-up. The RTL is unchanged.

On fp16_eco's routed netlist (``make xprop-sim FLOW_VARIANT=fp16_eco XPROP_BUILD=build/xprop_overlap/sim``):

.. code-block:: text

   xprop: all three, released ring, link, core, 1912 passed, 0 failed
   xprop: LINK_RX_STATUS0 19 after 2 snapshots at 116760 ns
   xprop: link reset in traffic, 3752 passed, 0 failed
   xprop: LINK_RX_STATUS0 13 after 1 snapshots at 121120 ns
   xprop: ENGINE_STATUS0 30 after 1 snapshots at 125240 ns
   33193 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - case
     - checks before
     - checks now
   * - reset values during the power-up reset
     - 290
     - 290
   * - watch after power-up (10 us)
     - 5,742
     - 5,821
   * - core, link and ring reset alone
     - 833, 798, 809
     - 1,512, 1,468, 1,499
   * - core and link, link released first, then core first
     -
     - 1,703, 1,677
   * - core and ring, ring released first
     -
     - 1,687
   * - link and ring, link released first
     -
     - 1,654
   * - all three, released core, link, ring, then ring, link, core
     -
     - 1,873, 1,912
   * - link, then core 160 ns later, released in the same order
     -
     - 1,630
   * - scan_out after the load
     - 17
     - 17
   * - reset of all three after test mode
     - 1,429
     - 1,544
   * - link reset in traffic, with the script load, and traffic again
     -
     - 3,752, 1,044
   * - core reset in traffic, and traffic again
     -
     - 1,513, 1,045
   * - ring reset in traffic
     -
     - 1,552
   * - total
     - 9,918
     - 33,193

The run took 7 min 0 s on one thread beside a global route at 8 threads. A run of the same sequence before the
waits were bounded took 5 min 39 s with the machine lightly loaded. ``make xprop-sim-selftest FLOW_VARIANT=fp16_eco XPROP_BUILD=build/xprop_overlap`` now runs its planted
faults side by side, one thread each, in 7 min 15 s, and all four failed for their own reason:

.. list-table::
   :header-rows: 1

   * - fault
     - failures
     - first seen
   * - ring reset never asserted (``INJECT_FAULT``)
     - 17,592
     - ring_out_ctrl unknown at 100 ns, then host_in_ready unknown
   * - unknown bits into chain 4 (``INJECT_SCAN_FAULT``)
     - 6,929
     - scan_out unknown after the load, then unknown outputs in the traffic
   * - link domain reset held off inside the block (``INJECT_RESET_FAULT``)
     - 58
     - phy_tx_data not zero in the link reset alone
   * - ring node's frame match held low from the ring reset alone to the next ring reset (``INJECT_RING_FAULT``)
     - 117
     - ring frame not answered, TIMEOUT and SNAPSHOT read wrong, status words read as all ones

The ring fault leaves ring_out known, so every check of the earlier simulation passes with it. Its 117 failures
are all ring access checks in the three cases from the ring reset alone to the next ring reset (39 each).

Not checked:

- Traffic straight after a power-up reset, for the reason above.
- Resets at fixed points. Each reset in traffic falls at one pseudo-random offset, the same in every run, not in
  each cycle of a transfer between clocks, and the only random start state is the one scan load.
- Overlapping resets in traffic, and a link partner other than the block itself. In loopback the partner always
  expects the ackID that we send, so the case of a partner whose ackID is not 0 is not covered here.
- An access in the first cycle after a core or link reset on the host and PHY ports. The ring access starts at
  the fourth clk_ring edge, and the host in stream takes only the script load.
- The configuration in effect in the core and the link after a reset. The ring reads its own copy, and only the
  snapshot handshake shows that the far domains answer.
- The synthesized netlist was not run again.

Traffic straight after power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench compiled with ``POWERUP_TRAFFIC`` (``make xprop-powerup``) runs the case that the list above leaves
out. All three domains are reset together for 320 ns, the ring access that follows the power-up reset in the main
run is made, and then the same script is loaded over host in, started with CONTROL and run in loopback for 10 us,
with no test mode and no scan load. The control outputs are watched as in the main run, and host_out_data and
host_out_last while host_out_valid is 1. scan_out is printed but not checked, since outside shift mode it has no
defined value. The traffic must run: LINK_RX_STATUS0 must count, ENGINE_STATUS0 and LINK_RX_STATUS0 must go on
counting to the end, and host_out_valid must be 1 at least once. The first port seen unknown is printed as
``xprop: first unknown: <port> at <time> ns``, and any failure fails the run through its totals line.

``make xprop-powerup-release11`` runs the same testbench on release 1.1's routed netlist
(``results/ihp-sg13g2/srio_exerciser/r3_eco/6_final.v``) and passes only if that run fails with its totals and a
first unknown port. A missing netlist, a failed compile or a run that stops early fails the target, and so does a
run that passes.

We ran both on release 1.1's routed netlist, one thread each:

.. code-block:: text

   make xprop-powerup FLOW_VARIANT=r3_eco XPROP_BUILD=build/xprop_powerup
   make xprop-powerup-release11 XPROP_BUILD=build/xprop_powerup

The first failed in 1 min 4 s and the second passed in 1 min 17 s. Both runs logged these lines:

.. code-block:: text

   xprop: ring access after the power-up reset, 988 passed, 0 failed
   xprop: CONTROL written at 2560.000 ns
   FAIL at 2845.563 ns: host_in_ready unknown (x)
   xprop: first unknown: host_in_ready at 2845.563 ns
   FAIL at 3084.000 ns: phy_tx_data unknown (xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx1110x)
   FAIL at 3100.000 ns: ring_out_data unknown (0000000000000xxx)
   FAIL at 3296.643 ns: host_out_valid unknown (x)
   xprop: LINK_RX_STATUS0 x after 2 snapshots at 5960 ns
   xprop: script load and start after the power-up reset, 507 passed, 1162 failed
   xprop: traffic watched for 10000 ns after the start, 610 passed, 4597 failed
   2355 passed, 5759 failed

.. list-table::
   :header-rows: 1

   * - phase
     - passed
     - failed
   * - reset values during the power-up reset
     - 250
     - 0
   * - ring access after the power-up reset
     - 988
     - 0
   * - script load and start
     - 507
     - 1,162
   * - traffic for 10 us
     - 610
     - 4,597

The order is the one seen before: host_in_ready 286 ns after the CONTROL write, then phy_tx_data, ring_out_data
and host_out_valid, and no packet is counted. A run of the same sequence with a probe on the FIFO nets shows
u_c2l_fifo.rd_position[0] unknown through the whole reset, c2l_rd_valid and c2l_wr_ready unknown from 356 ns (36
ns after the release), and the write pointer unknown from the first packet word (2,680 ns).
So on this netlist a clean run after power-up still needs the scan load, and the check now fails for as long as
the read pointer has no reset. The reset phase has 40 checks fewer than the main run's 290, because host_out_last
is checked here only while host_out_valid is 1.

The release target was also seen to fail with a missing netlist, with a netlist that does not compile, and with
a netlist on which the run passes. That one was on a synthesized netlist of the RTL with an asynchronous reset on the read and
write pointers of both FIFOs (no clock tree, scan_out tied low), where ``make xprop-powerup`` passes 9,676 checks
with no unknown port, LINK_RX_STATUS0 at 19 and ENGINE_STATUS0 at 205. The RTL in the repository is unchanged.

On release 1.2's routed netlist (r3_reset, *Functional ECO of the FIFO read positions' reset*) ``make
xprop-powerup`` passes 9,676 checks with no unknown port, in the run of ``make signoff``'s last step at commit
776b16d.

The main run without the define gives the same log on this netlist as before the change (33,193 passed, 0
failed, 5 min 6 s). Not checked: resets in traffic after power-up, and traffic for longer than 10 us.
