======================================
SRIO link exerciser: integration notes
======================================

Design
======

``srio_exerciser`` is one flat block in IHP SG13G2 with eight 256x64 SRAMs, three functional clock domains and a scan test mode. The layout handed over in release 1.3 is flow variant ``r4_eco``. It is the layout ``r4``, built by ``make final FLOW_VARIANT=r4`` at 8 threads with the flow inputs of commit 1cc1e64 on release 1.2's die, and repaired on its routed database by ``make eco FLOW_VARIANT=r4`` with the repair script of commit b5444e2. Sign-off of r4_eco times setup and hold in functional, shift and capture modes at the slow, typical and fast corners, and checks clock-pin slew and power at the typical corner and static IR drop with ideal supplies. Every check that applies passes, the antenna check included (SIGNOFF PASS, 30 checks passed), so release 1.3 is signed off on that recorded run. The release run, ``make signoff`` with the release criteria from a clean checkout of commit 499726c with an empty build folder, ended in SIGNOFF PASS (31 checks passed) with every recorded sign-off figure measured again at the same value (*Release sign-off and clean rebuilds*). Port behaviour is specified in *SRIO link exerciser: external interface*, and the floorplan, power grid and clock trees are derived in *SRIO link exerciser: plan*.

Every figure below names one of these runs on ``r4_eco``, unless it is marked as an earlier release's:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - record
   * - sign-off
     - ``signoff run signoff/srio_exerciser.toml -j 8 --record`` with the inputs of commit b5444e2, whose
       configuration names r4_eco
     - *Layout of release 1.3*
   * - hand-off
     - ``make handoff FLOW_VARIANT=r4_eco``, which ends with ``make handoff-check``, then ``make handoff-views``, at
       commit b5444e2
     - *Layout of release 1.3*
   * - own checks
     - ``make own-checks FLOW_VARIANT=r4_eco`` on the hand-off's extraction (the sign-off command's own extractor)
       with the flow's cell libraries, and ``make own-sims FLOW_VARIANT=r4_eco``, at commit b5444e2
     - *Layout of release 1.3*
   * - chip-level trial
     - ``make chip-trial`` and ``make chip-trial-selftest`` at commit c88573e on release 1.3's ``views/``, with the
       trial's mean clock arrivals set to sign-off's
     - *Layout of release 1.3*, *Chip-level trial of the hand-off views*
   * - kit DRC of the chip-level trial of release 1.1's views (r3_eco)
     - ``make chip-trial-drc`` at commit 6fd570f
     - *Kit DRC of the chip-level trial*

The abstract and the six timing models under ``views/`` are release 1.3's, copied from the hand-off of r4_eco by ``make handoff-views``. Sign-off's rebuilt check found them equal to the views that the hand-off built (7 of 7).

Release 1.3
===========

Release 1.3 repairs two faults of release 1.2 in the RTL, the order in which the ring sends CONTROL to the core and the response time-out after a change of TIMEOUT. *SRIO link exerciser: external interface* states the repaired behaviour in sections "Register map" and "TIDs".

The RTL also carries release 1.2's asynchronous clear of the FIFO read positions, so what each reset clears at the ports is as in release 1.2.

For the chip:

- The layout is a new run of the flow on release 1.2's die, not an ECO of release 1.2's layout, so every cell and wire inside the block may have moved.
- The abstract equals release 1.2's except for the pins' antenna areas. With every ANTENNA line taken out, the two files are byte-equal, so pins, outline, OVERLAP shapes, obstructions and supply shapes are unchanged. The antenna areas differ on 351 of the 355 signal pins. 185 pins carry a diffusion area, against 204 in release 1.2, and scan_out[1] no longer carries a gate area. A chip's antenna check must read the new abstract.
- The six timing models differ from release 1.2's in 5,067 of 5,553 table values at slow, 5,020 at typical and 5,021 (late) and 5,022 (early) at fast (``scripts/model_compare.py`` against release 1.2's models). The host stream pins move most. At host_in_data[4] against clk_core the setup constraint is 1.63 ns larger (from -0.85 to +0.78 ns) and the hold constraint 1.52 ns smaller at slow, by 0.96 and 0.90 ns at typical and by 0.60 and 0.57 ns at fast. host_in_data[3], host_in_data[5], host_in_data[0] and host_in_valid follow with setup constraints 0.94 to 1.15 ns larger at slow, and the clock-to-output delay of host_out_data[14] is 0.92 ns shorter there (4.03 ns). The recovery arcs of rst_core_n and rst_ring_n move by up to 0.84 ns, the PHY pins by at most 0.57 ns (phy_rx_data) and 0.30 ns (phy_tx_data), and the clock tree arcs by at most 79 ps, all at slow.
- The chain description is written from the chains traced in the handed-off database (section "Hand-off views"). It lists every scan flop, and chains 5 and 7 are longer than in release 1.2 (section "Test").

Release 1.2
===========

Release 1.2's layout is ``r3_reset``, a functional ECO (``make eco-reset``) on the routed database of ``r3_eco``, which is the layout of releases 1.0 and 1.1. It cleared each FIFO's read position asynchronously from the read side's own reset, so that a gate-level simulation of the chip started by a power-up reset alone sees no unknown leave the block (*Functional ECO of the FIFO read positions' reset*). Its release run gave SIGNOFF PASS with the release criteria at commit 37fe38c (*Release sign-off and clean rebuilds*). Figures marked as release 1.2's below come from the runs on r3_eco recorded in *Layout at the outline with the channel-entry clock trunk* and *Timing models with on-chip variation*.

Release 1.2 has three faults, which the RTL of release 1.3 and its new layout remove (cases R31 to R35 of *SRIO link exerciser: design review*):

- A script restarted by a core reset with CONTROL[0] at 1 starts at the default SCRIPT_START, and a run programmed by frames back to back can start with the old SCRIPT_START and DEVICE_ID. Written with 34 clk_ring cycles between the writes, and with CONTROL written last, a run starts as programmed.
- A TID taken while TIMEOUT is 0 times out at once when TIMEOUT becomes non-zero, so a good answer is counted late and captured.
- The link side's read position bit u_c2l_fifo.rd_position[3] is a scan flop in no chain (SCD on its own Q), so a load cannot set it and an unload cannot observe it. ATPG must take it as an unknown source. The chain description of release 1.2 lists 11,472 flops of the 11,473.

Hand-off views
==============

``make handoff FLOW_VARIANT=r4_eco`` writes the views to ``build/handoff/`` (``HANDOFF_DIR`` names another folder) and ends with ``make handoff-check``, which compares the timing models with flat timing. The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the modes are func, shift and capture. The abstract and the six timing models are also committed under ``views/`` as generated files (``make handoff-views`` copies them there), and sign-off's rebuilt check compares them with the ones just built.

======================  ==================================  ==================================================================
view                    file                                how it is made
======================  ==================================  ==================================================================
layout                  srio_exerciser.gds                  the flow's 6_final.gds of r4_eco, with filler cells
abstract                srio_exerciser.lef                  ``write_abstract_lef -bloat_occupied_layers`` on 6_final.odb, with
                                                            the keep-out and every pin shape (section "Pins") cut out of
                                                            its layer's obstruction, OVERLAP shapes of the outline less the
                                                            keep-out, USE CLOCK on the four clock pins and the antenna areas
                                                            of metal, via cuts, gates and diffusion added to every signal pin
netlist                 srio_exerciser.v                    the flow's 6_final.v
netlist with supplies   srio_exerciser.pg.v                 ``write_verilog -include_pwr_gnd``, every instance kept, for chip LVS
parasitics              srio_exerciser_<corner>.spef        the sign-off command's own extraction of 6_final.odb, maximum RC at
                                                            slow, nominal at typical, minimum RC at fast
timing models           srio_exerciser_<corner>_late.lib    the arcs and load tables of OpenSTA ``write_timing_model`` in
                        srio_exerciser_<corner>_early.lib   functional mode, every value measured again on 6_final.odb with
                                                            that corner's SPEF and the 5% derates (section "Timing models"),
                                                            VDD and VSS as ``pg_pin`` at the corner's voltage and as the
                                                            related supplies of every signal pin, and the abstract's
                                                            footprint as area
constraints             srio_exerciser_<mode>_<corner>.sdc  constraints/<mode>.sdc read with propagated clocks and that corner's
                                                            SPEF, written flat by ``write_sdc``, so no project script is needed
scan chains             srio_exerciser.scan_chains          the chains traced in 6_final.odb from each scan_out back to scan_in
manifest                manifest.txt                        the commit, the layout and the MD5 sum of every file
======================  ==================================  ==================================================================

The constraints are written per corner because the port delays refer to the clock pin of the register nearest the mean clock arrival at that corner (``-reference_pin``). The chain description has one header line per chain (``chain N domain D scan_in[N] scan_out[N] length L``) followed by the chain's flops in shift order from ``scan_in``. ``make handoff`` writes it only when the traced chains hold every scan register exactly once, stay in their domains, end on no synchronizer's first stage and equal the chains that the flow stitched. ``make handoff-check`` traces them again against the written file with ``make check-chains``.

Timing models
-------------

Each corner has a late and an early view of the block as one cell, ``srio_exerciser``, in functional mode. The late view is read for max paths and the early view for min paths, one corner to a timer session. The arcs already hold the block's 5% early and late derates, so the block instance (here u_srio_exerciser) takes none of the chip's:

.. code-block:: tcl

   read_liberty -max srio_exerciser_slow_1p08V_125C_late.lib
   read_liberty -min srio_exerciser_slow_1p08V_125C_early.lib
   set_timing_derate -cell_delay -early 1.0 [get_cells u_srio_exerciser]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_srio_exerciser]

Without the instance derates the clock-to-output delays are derated twice, which is safe and costs about 5% of them. The two views differ only in their clock-to-output delays, which at 20 fF are 2.52 ns (late) and 2.27 ns (early) for phy_tx_data[0] at slow (hand-off). A timer that reads one view for both kinds of path is therefore optimistic, at the outputs by up to that spread.

OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it builds a model, and a model written after ``set_timing_derate`` is the same file as one written without it. We keep the arcs and load tables that it writes and measure every value again on the flat layout, with the corner's SPEF, the functional SDC and its derates, the largest over all paths of a pin:

- setup at an input: the data delay from the port with the late derate, less the capture clock's latency with the early derate, plus the register's setup time;
- hold at an input: the capture clock's latency with the late derate, less the data delay with the early derate, plus the hold time;
- reset pins: their paths are bounded by ``set_max_delay -ignore_clock_latency``, so the arc is the data delay plus the recovery time, with no clock latency;
- clock to output: the latest arrival at the port in the late view, the earliest in the early view;
- clock tree paths: the latest and earliest arrival of the clock at a register or SRAM clock pin.

Every value counts from the block's pins. Flat timing drives the RC of each port net from sg13g2_buf_4, while a chip timer drives the model's lumped pin capacitance. The delay of sg13g2_buf_4 into that lumped capacitance, measured on the same layout with each port net made a lumped load, is taken off each value, so the wire delay of the port net stays in the model. The arcs are exact for the driving cell and the 20 fF output load that the specification sets. An output table is scaled to the delay measured at 20 fF and keeps the load curve of the output buffer from ``write_timing_model`` elsewhere.

Every signal pin names VDD as its related power pin and VSS as its related ground pin. The cell's area is the footprint of the abstract, 3,899,233.7408 um^2, which is the die (2,113.92 x 1,920.24 um) less the 400 x 400 um keep-out square, taken from the database. It counts the keep-out's complement only, not the area of the block's cells, which ``write_timing_model`` would give.

``make handoff-check`` times every port group at slow, typical and fast on the models, in a wrapper with the boundary constraints of the flat SDC (each ``-reference_pin`` replaced by that pin's clock arrival, late for ``-max`` and early for ``-min``), and flat on 6_final.odb with sign-off's SPEF. It compares the worst setup and hold slack of every port, and the earliest and latest clock arrival at the registers counted from the clock port. It fails where a model's slack is more than 1 ps above the flat one, where its clock arrivals lie inside the flat range by more than 1 ps, where a port is timed in one view only, and on a missing file, a line it cannot read or an empty group. On r4_eco no port's slack on the models is more than 0.01 ps above the flat one, every group's worst slack is the same in both to 1 ps, and the clock arrivals agree to 0.01 ps (42 passed, 0 failed, hand-off), so the table holds both views. Six of the 42 items, scan_en and test_mode at each corner, compare nothing, because both pins are constant in functional mode and neither view times them, and the check counts such a group as passed:

==================  ===========  ===========  ===========  ===========  ===========  ===========
port group          setup, slow  hold, slow   setup, typ   hold, typ    setup, fast  hold, fast
==================  ===========  ===========  ===========  ===========  ===========  ===========
phy_rx_data         +2.052       +2.231       +3.172       +1.554       +3.790       +1.196
phy_tx_data         +3.643       +0.810       +4.002       +0.634       +4.202       +0.537
host_in_*           +0.241       +0.956       +1.626       +0.542       +2.364       +0.326
host_out_*          +0.297       +0.749       +1.592       +0.428       +2.323       +0.253
ring_in_*           +14.635      +0.283       +16.306      +0.154       +17.232      +0.078
ring_out_*          +16.147      +2.099       +17.164      +1.287       +17.718      +0.844
scan_in             +2.986       +0.726       +3.939       +0.412       +4.454       +0.245
scan_out            +4.018       +0.495       +4.569       +0.292       +4.833       +0.177
resets              +7.738       none         +8.617       none         +9.100       none
==================  ===========  ===========  ===========  ===========  ===========  ===========

Slacks are in ns against the functional budgets of *SRIO link exerciser: external interface*, section "Ports", which count from the mean clock arrival at the port registers. The resets have no hold check. test_mode and scan_en are held constant by case analysis in functional mode, so neither view times them. The clock arrival at the registers runs from 0.155 to 2.388 ns on clk_core, 0.161 to 2.172 ns on clk_link and 0.691 to 0.942 ns on clk_ring at slow, from 0.098 to 1.529, 0.101 to 1.381 and 0.430 to 0.603 ns at typical, and from 0.066 to 1.052, 0.067 to 0.938 and 0.282 to 0.411 ns at fast, with the driving cell's delay included (hand-off). The method is recorded in *Timing models with on-chip variation*.

Outline and keep-out
====================

The die is 2,113.92 by 1,920.24 um (4.06 mm^2) with its origin at the lower left, and the core lies 30.24 um inside every edge to hold the power ring. The block was built and checked in R0, and every coordinate here is in that orientation. It is meant to sit with its south edge towards the SerDes quad, its west edge towards the DMA and the register ring, and its north-east corner on the chip's PLL. The east edge has no pins.

The keep-out is the 400 x 400 um square at x 1,713.92 to 2,113.92 and y 1,520.24 to 1,920.24. The block's database holds a placement blockage and routing obstructions on Metal1 to TopMetal2 there, and no cell, wire or strap of the block enters it. The abstract leaves the square free and obstructs every layer from Metal1 to TopMetal2 over the rest of the outline, except the openings round the pin shapes (section "Pins") and the supply straps (section "Power"). The chip places its PLL and loop filter in the square and routes nothing across the block. The OVERLAP shapes cover the outline less the square, so a placer that reads them does not take the square as part of the block. ``make handoff`` fails if any obstruction, pin or supply shape of the abstract enters the square.

Pins
====

Pins sit at the outline on the routing track grid, 0.30 x 1.00 um on Metal2 on the north and south edges and 1.00 x 0.30 um on Metal3 on the west edge. The abstract gives every pin, and the table gives each group's span.

======================================  =====  ======  ===============================  ==========
group                                   edge   layer   span (um)                        pitch (um)
======================================  =====  ======  ===============================  ==========
phy_tx_data[79:0], phy_rx_data[79:0]    south  Metal2  x 185.76 to 1,107.36             5.76
clk_link                                south  Metal2  x 646.56, between lanes 1 and 2
clk_core                                north  Metal2  x 1,683.84, 30 um west of the
                                                       keep-out
host out, with host_out_ready           west   Metal3  y 1,056.30 to 1,388.94           5.04
host in, with host_in_ready             west   Metal3  y 1,393.98 to 1,726.62           5.04
ring out, clk_ring, ring in, resets     west   Metal3  y 691.32 to 887.88               5.04
test_mode, scan_en, scan_clk, scan      west   Metal3  y 230.58 to 321.30               5.04
======================================  =====  ======  ===============================  ==========

Every pin shape is cut out of its layer's obstruction together with the layer's minimum spacing of 0.21 um round it, so a north or south pin sits in an opening of 0.72 x 1.21 um and a west pin in one of 1.21 x 0.72 um, each open to the die edge. A chip router can therefore reach each of the 355 signal pins from beyond the edge and along its length, and no pin is left covered. The block's own wire is the only metal in an opening. ``make handoff`` fails if a wire, via or cell of another net lies in an opening, if an obstruction covers a pin, or if a signal pin does not touch the die edge.

The PHY lanes run from lane 0 in the west to lane 3, and each lane puts its 20 transmit bits and then its 20 receive bits side by side. The whole PHY group lies west of the SRAM column, which starts at x 1,299.20. On the west edge the ring group runs from ring_out_data up through ring_out_ctrl, clk_ring, ring_in_data and ring_in_ctrl to rst_core_n, rst_link_n and rst_ring_n, and the test group puts scan_in[i] and scan_out[i] side by side above test_mode, scan_en and scan_clk.

Power
=====

The block has one supply pair, VDD (1.2 V nominal, 1.08 V at slow and 1.32 V at fast) and VSS. The array supply VDDARRAY! of every SRAM is joined to VDD inside the block.

==========  =============================================  ==========  ===================  ==========
layer       shapes                                         width (um)  pitch per net (um)   pins
==========  =============================================  ==========  ===================  ==========
Metal1      rails along the cell rows                      0.44        7.56                 no
Metal5      stripes over the SRAMs to their Metal4 pins    2.0         20                   no
TopMetal1   vertical straps, ring sides east and west      4.0, 10.0   60                   no
TopMetal2   horizontal straps, ring sides north and south  4.0, 10.0   60                   VDD, VSS
==========  =============================================  ==========  ===================  ==========

The VDD straps on TopMetal2 start at y 78.24 and the VSS straps at y 48.24, 4 um wide and 60 um apart, so the two nets alternate every 30 um. Every strap runs from x 1.24 to x 2,112.68, except those from y 1,518.24 up, which stop at x 1,711.92, 2 um short of the keep-out. The ring is 10 um wide with VDD outside, 1.24 um from the outline, and VSS 5 um inside it.

VDD (USE POWER) and VSS (USE GROUND) are the abstract's supply pins. Each has its 31 TopMetal2 straps and its two ring sides as port shapes, and each shape is cut out of the TopMetal2 obstruction with 2 um round it, the layer's minimum spacing, so the openings reach the die edge at the strap ends. The two inner VSS ring sides on TopMetal2 (y 16.24 to 26.24 and 1,894 to 1,904) start 16.24 um in from the west edge, so their openings run on along them to the west edge, and for the southern one to the east edge too, with nothing of the block in those channels. TopMetal2 is the kit's top metal, and Metal1 to TopMetal1 stay obstructed over the block, so the chip grid meets the block on TopMetal2 only. It can join a strap at its end, on the west edge or on the east edge below the keep-out, or lay its own TopMetal2 line over a strap of the same net, no wider than the strap. It uses no other layer over the block. A chip grid that continues the straps keeps their 4 um width and 60 um pitch per net, with VDD at y 78.24 + 60n and VSS at y 48.24 + 60n um in block coordinates. Where a chip TopMetal2 line runs beside the ring for over 50 um it must keep 5 um from it, because the ring is wider than 5 um (TM2.bR), which puts such lines at least 3.76 um outside the outline.

The specification's static IR-drop limit of 3% per rail is the block's share, counted from its TopMetal2 pins. The block uses 0.0995% on VDD (1.19 mV) and 0.0986% on VSS (1.18 mV) with the activity of the sustained workload, 155.0 mW at the typical corner (sign-off). That analysis put ideal supplies on every TopMetal2 pin shape along its whole length, so the drop of the chip's grid up to and along the straps adds to the block's. The chip's own budget must hold that drop beside the block's 3%.

Clocks
======

The four clocks are mutually asynchronous, and every crossing between them is inside the block, so the chip needs no phase relation between any two of them.

==========  =======================  ===========================  ========================  =======================  =======================
clock       pin                      reaches its registers        insertion (ns)            skew (ns)                mean arrival (ns)
                                     through                      slow / typ / fast         slow / typ / fast        slow / typ / fast
==========  =======================  ===========================  ========================  =======================  =======================
clk_core    north, x 1,683.84        core controller beside the   2.388 / 1.529 / 1.052     0.282 / 0.179 / 0.130    2.108 / 1.349 / 0.925
                                     pin, whose mux is the root
clk_link    south, x 646.56          link controller north of     2.172 / 1.381 / 0.938     0.302 / 0.190 / 0.135    1.909 / 1.215 / 0.825
                                     the pin
clk_ring    west, y 782.04           ring test mux                not measured              not measured             0.870 / 0.551 / 0.371
scan_clk    west, y 240.66           both controllers and the     not measured              not measured             2.638 / 1.696 / 1.171
                                     ring test mux                                                                   in shift
==========  =======================  ===========================  ========================  =======================  =======================

Insertion is the latest arrival at a register or SRAM clock pin, counted from the port with the 5% late derate and the controller included, and skew is the spread of those arrivals (own checks). The limits are 2.7 ns and 0.6 ns, and clk_core keeps 318 ps of skew margin and 312 ps of insertion margin, clk_link 298 ps and 528 ps. The mean arrival is sign-off's, in functional mode (sign-off). Clock-pin slew inside the block is at most 59.5 ps at typical against a limit of 150 ps (sign-off).

The PHY budgets are met against the mean arrival (sign-off) and also against clk_link at the block pin (own checks). At the pin the worst slacks over the corners are +4.061 ns receive setup and +1.634 ns transmit setup at slow, +0.401 ns receive hold at typical and +1.321 ns transmit hold at fast. A SerDes word clock that reaches the block pin late against the SerDes' own reference edge uses the receive hold margin, 0.40 ns, and an early one uses receive setup and transmit hold margin.

The host and ring budgets count from the mean arrival. The DMA's registers must therefore see clk_core about 2.11 ns (slow) after the block's clk_core pin, and the neighbouring ring nodes clk_ring about 0.87 ns after the block's clk_ring pin. Otherwise the chip times these ports with the timing models, which carry the block's own insertion. An early chip clock costs hold first, because the minimum input delays are 0.

The chip-level trial timed every pin of release 1.3's views on the models at the three corners, with three clockings of its own registers. Clocked at the block's clock pin plus the mean arrival above, every port group meets setup and hold at every corner, the worst being +0.067 ns hold at phy_tx_data[22] at fast. Clocked at the block's clock pin alone, the host, ring and scan inputs miss hold by up to 0.523, 0.141 and 0.710 ns at slow. The trial's routed clock trees, balanced against the typical model, miss hold by 0.009 ns at phy_tx_data[22] at fast (chip-level trial).

Port timing
===========

Functional and capture budgets are those of *SRIO link exerciser: external interface*, section "Ports". The constraints add the points below.

- Port delays count from the mean clock arrival at the port registers. The PHY ports are also met against clk_link at its pin, as above.
- In shift every port, the resets included, has 0 to 10 ns each way against scan_clk, and scan_en reaches the controllers' synchronizers within 18 ns.
- Setup uncertainty is 3% of the period and hold uncertainty 50 ps, with derates of 0.95 early and 1.05 late on cell and net delays. Every input, the clock pins included, is driven by sg13g2_buf_4 and every output drives 20 fF.

Every output comes from a flop through a port buffer, and every input except the clocks reaches its logic through a buffer. Sign-off gives +0.124 ns setup in functional and capture modes at slow (A_DOUT[57] of the retry store's u_sram_3 to a bank register) and +2.832 ns setup in shift. Hold is met in every mode and corner, by +0.023 ns at fast (u_link_tx.retry_wr_data[49] to A_DIN[49] of u_retry_store.u_sram_1), and output hold by +0.177 ns in functional mode at scan_out[4] and +0.097 ns in shift at phy_tx_data[22], both at fast. No pin is over its slew, capacitance or fanout limit. The closest are A_DIN[62] of u_retry_store.u_sram_4, 0.583 ns at slow against 0.595 ns, and the Q pin of u_link_tx.retry_wr_data[60], 296.0 fF against 300 fF (sign-off).

Resets
======

rst_core_n, rst_link_n and rst_ring_n are asynchronous, active low and released through a two-flop synchronizer in their own domain's clock. Each must be held for at least 320 ns (8 clk_ring cycles) with all clocks running, and they may be asserted and released in any order. The chip needs no synchronizer of its own. In functional mode each pin reaches its logic within 10 ns without a hold check. In test mode the synchronizers are bypassed, the pins are timed against scan_clk in shift and must stay high through a capture. What each reset does at the ports is in *SRIO link exerciser: external interface*, section "Resets". Note that the receiver's expected ackID is cleared only when all three pins are low together, as at power-up.

Test
====

The test pins are test_mode, scan_en, scan_clk, scan_in[7:0] and scan_out[7:0]. test_mode and scan_en must be held low in mission mode. The eight chains, from the chain description, hold 11,491 flops, every scan flop of the block.

=======  ======  ==========
chain    domain  length
=======  ======  ==========
0 to 3   core    1,410 each
4, 5     link    1,822 each
6        link    1,821
7        ring    386
=======  ======  ==========

A load through the longest chains (4 and 5) takes 1,822 scan_clk cycles, 72.9 us at 25 MHz. A capture request is the falling edge of scan_en in test mode. Each controller then gives exactly two pulses of its functional clock, and the ring domain captures on scan_clk. The chip must therefore keep clk_core and clk_link running at their functional rates from the PLL and the SerDes during capture and whenever scan_en or test_mode changes, and hold clk_ring low while test_mode changes. The tester's rules are in *SRIO link exerciser: external interface*, section "Test mode". The controllers' flops are not scanned.

The shift simulation flushed all 8 chains on the routed netlist with no flop in error (own checks), and ``make occ-sim`` passed 47,829 checks of the controllers' pulses. After reset scan_out bits 0, 1, 2, 3, 5 and 6 stay unknown until their chains are loaded, because those chains end on data registers without reset. The four-state simulation on the routed netlist (``make xprop-sim``, own checks) reads 0xx0xxxx on scan_out[7:0] after its resets and finds every scan_out bit known after a load. A chip test must not compare scan_out before a load.

SRAMs
=====

All eight macros are RM_IHPSG13_1P_256x64_c2_bm_bist behind the wrapper ``sram_256x64``. Their BIST inputs are tied inactive, A_DLY is tied high and the bit mask is all ones, so no memory test port reaches the block's pins. The arrays are not in the scan chains. They can be reached only through the block's function (script load on host in, capture drain on host out, replay on the link), for which this project has no test program.

Limits of the views
===================

- The timing models cover functional mode only. Shift and capture are timed flat, with the netlist, the SPEF and that mode's constraints.
- The timing models carry the derates only through their measured values. Their arcs are exact for sg13g2_buf_4 at every input and 20 fF at every output. Another driver or load is timed with the lumped pin capacitance and the load curve of the output buffer, and neither was compared with flat timing. Output transitions are those of ``write_timing_model`` in both views, without the early paths' own slews.
- The single models written by ``write_timing_model`` alone, as handed off before (``srio_exerciser_<corner>.lib``), are optimistic by up to 0.32 ns at the port groups and 2.32 ns at the resets at slow, and 0.20 ns and 1.48 ns at typical (release 1.2's figures, from ``make handoff-check-selftest`` on r3_eco, which sees them fail at all three corners), and must not be used. The self-test was not run on r4_eco.
- The flat constraints keep ``-reference_pin`` on every port delay. A chip timer that cannot read it must use the models.
- The timing models give VDD and VSS as ``pg_pin`` groups (``primary_power`` at the corner's voltage, ``primary_ground`` at 0 V) without arcs. The netlist without supplies has no supply ports, and only the netlist with supplies has VDD and VSS as ports.
- OpenROAD's router ends a chip wire on the outline, touching the pin's outer edge without overlapping it. It did so at all 355 pins in the chip-level trial of release 1.3's views, as in our first trial with the obstruction over the pins, and again with the release 1.1 abstract in a probe run outside the repository, in which global and detailed routing reached eight pins (phy_rx_data[0], phy_tx_data[0] and clk_link on the south edge, host_in_data[0], host_out_data[0], ring_out_data[0] and clk_ring on the west edge, clk_core on the north edge) with 0 violations. The shapes merge in the layout, but a check that asks for overlap reports such a pin open.
- With the OVERLAP shapes, OpenROAD's legalizer keeps a chip cell in the keep-out square and ``check_placement`` no longer reports it as overlapping the block. Its padding report (DPL-0011) still names the block's whole rectangle, and a chip that cuts its rows under that rectangle must give the square rows of its own, so the chip's placement check must still exempt a cell in the square. Global placement of a free cell in the square has not been tried.
- The kit gives the SRAM's fast view at -55 C only, and the fast corner pairs it with the standard cells at -40 C.
- The GDS holds filler cells but no metal or active density fill, so density is left to the chip's fill. Sign-off's DRC ran the kit's main rules without its extra rules.
- Each signal pin of the abstract carries the metal area of the block's wire behind it on each layer (ANTENNAPARTIALMETALAREA), the area of that wire's via cuts on each cut layer (ANTENNAPARTIALCUTAREA), both taken from the routed wire in the database, and the gate area (inputs) or diffusion area (outputs and antenna diodes) of the cells on its net, taken from the kit's cell abstracts. The metal areas leave out the via landing pads. The block's wires were checked alone, and the chip's wire up to the pin was not part of those checks.
- Both antenna checks of the block pass on r4_eco. Sign-off's check finds 0 nets over the ratio (sign-off), and ``make own-antenna-strict``, which gives no credit to diodes under 0.16 um^2, reports 0 items on the final GDS (own checks). The routed repair treats every gate whose cumulative ratio in the router's checker reaches 95% of the limit, because the kit's deck also counts the pins' Metal1, which that checker leaves out. It put a sg13g2_buf_2 ahead of the delay cells at host_in_data[47], host_in_data[57], host_in_data[61] and host_in_data[63], whose nets the chip's wire to the pin extends, so these four pins carry a gate area of 0.2132 um^2.

Not checked
===========

- Release 1.3's views have been used at chip level only in a trial top of our own, which passed all 24 of its checks (chip-level trial). OpenROAD placed the abstract with a 240 um PLL stand-in in the keep-out square clear of the OVERLAP outline, routed to every pin with no violation, kept every chip wire off the block, joined a chip grid to all 33 VDD and 33 VSS shapes (58 and 59 joins), and found no antenna violation with the pin antenna areas. The stand-in has no pins or layout, and the chip grid was drawn as special wires, not by a grid generator.
- The kit's DRC (main rules, without density and extra rules) ran on the trial top with the GDS of releases 1.1 and 1.2 merged in, not with r4_eco's (*Kit DRC of the chip-level trial*). Nothing fired at the outline, the pin openings, the supply joins or in the keep-out square. The only rule that fired, metal1_pin_Offgrid (8,192 markers), comes from Metal1 pin shapes off the 5 nm grid in the kit's own SRAM layout, in all eight copies. Sign-off's DRC of the block takes the kit's macros as black boxes and does not report them. No LVS was run at chip level.
- The timing models are compared with flat timing at slow, typical and fast in functional mode by ``make handoff-check``, with the specification's budgets, driving cell and load. Other drivers and loads, and shift and capture modes (which have no models), were not compared.
- IR drop was analysed static only, with ideal supplies on the TopMetal2 pins. No dynamic or electromigration check was signed off.
- No test patterns were generated and no fault coverage was measured.
