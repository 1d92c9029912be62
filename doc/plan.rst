=========================
SRIO link exerciser: plan
=========================

Design
======

``srio_exerciser`` is a 4x Serial RapidIO port that drives and checks a device under test. It is one flat block in IHP SG13G2 with eight 256x64 single-port SRAMs and about 56,500 logic cells after flat synthesis (33,000 were planned), signed off at one level under the same name. The core domain runs scripts and checks traffic at 133 MHz, the link domain runs the link layer and the PCS at the 125 MHz SerDes word clock, and a 25 MHz register ring configures both. Two four-lane columns (64 data bits) go each way per link cycle, which is 8 Gb/s. What is seen at the ports and registers is specified in *SRIO link exerciser: external interface*.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup / hold uncertainty (ns)
     - source and entry
     - reaches its registers through
   * - clk_core
     - 7.518
     - 0.226 / 0.050
     - chip PLL, north edge beside the keep-out
     - core clock controller, whose mux is the tree root
   * - clk_link
     - 8.000
     - 0.240 / 0.050
     - SerDes word clock, middle of the PHY pins on the south edge
     - link clock controller
   * - clk_ring
     - 40.0
     - 1.200 / 0.050
     - west edge
     - ring test mux
   * - scan_clk
     - 40.0
     - 1.200 / 0.050
     - west edge
     - both controllers and the ring test mux

Setup uncertainty is 3% of the period. The four clocks are mutually asynchronous. In every mode the constraints create exactly these four clocks on their ports and propagate them through the controllers, with no generated clock at a controller output. Case analysis on the controllers' select pins, each with its reason, decides which clock reaches the registers in functional, shift and capture modes.

Each controller gates its functional clock with a kit clock-gate cell and selects between that leg and ``scan_clk`` with a kit mux. The select is a flop in the functional clock that changes only while the gate is closed, so the mux never switches under a running functional clock. A capture request (scan_en falling in test mode) opens the gate for exactly two full-rate cycles. The tester changes scan_en and test_mode only while scan_clk is low and then waits 200 ns.

Units
=====

The cell column holds the early estimates, made before the first flat synthesis. A unit that was synthesized alone from the RTL of 24 December 2026 has its count of mapped cells, or of generic cells where marked (Yosys cells before mapping). The other units keep their planned figure. The FIFO figures are for the depths then planned, 12 words in the core-to-link FIFO and 8 in the link-to-core FIFO. The measured size of the whole design follows the table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 50 12

   * - unit
     - module
     - domain
     - function
     - cells
   * - script store
     - script_store
     - core
     - two SRAMs side by side, 256 descriptors of 128 bits
     - 140 and 2 macros
   * - script engine
     - script_engine
     - core
     - descriptor fetch, loops and waits, headers, PRBS-31 payload of 64 bits a cycle, 8-entry response queue
     - 6,490
   * - checker
     - checker
     - core
     - header parse, 32-entry TID table with a free list, PRBS compare, counters, capture selection
     - 9,485, mostly the TID table
   * - capture store
     - capture_store
     - core
     - one SRAM, 256 words as 64 circular records
     - 640 and 1 macro
   * - host interface
     - host_if
     - core
     - script load from host in, capture drain to host out
     - 1,290
   * - core-to-link FIFO
     - async_fifo
     - both
     - 8 words of 72 bits, Gray pointers
     - 3,200 generic, at 12 words
   * - link-to-core FIFO
     - async_fifo
     - both
     - 12 words of 72 bits with end status
     - 1,300 planned, at 8 words
   * - link transmitter
     - link_tx
     - link
     - ackIDs, window of 31, retry control, CRC-16 and CRC-5, column choice, error injection, output recovery
     - 6,500 planned
   * - retry store
     - retry_store
     - link
     - five SRAMs, 32 slots of 40 words, one per ackID
     - macros
   * - link receiver
     - link_rx
     - link
     - symbol and packet parse, CRC and ackID checks, acknowledgements, input recovery, response credits
     - 4,500 planned
   * - PCS transmit
     - pcs_tx
     - link
     - eight 8b/10b encoders, lane striping
     - 1,159
   * - PCS receive
     - pcs_rx
     - link
     - comma alignment, eight decoders, lane sync, deskew
     - 4,436
   * - register ring
     - reg_ring
     - ring
     - ring node, registers, handshakes to core and link
     - 1,700 generic
   * - clocking and reset
     - occ, clock_mux, clock_gate, sync_2ff, reset_sync
     - all
     - wrappers round kit cells
     - 300 planned

The early estimates add up to about 41,100 cells, against the 33,400 first planned, mainly because the checker is twice its estimate. The flat synthesis is larger. On release 1.3's layout r4_eco, sign-off's size and equivalence checks measure the following.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
   * - logic cells, buffers and ties aside
     - 56,011
   * - registers (next states proved equal)
     - 11,509
   * - cells in the synthesized netlist
     - 119,299

The logic cells are within the ceiling of 64,000. The floorplan is sized from the frozen netlist (see Outline).

A request that the checker drops still returns its response credit. The checker pushes it into the response queue with ttype 0xF (credit only), which the engine counts as freed and never sends.

The depth of the core-to-link FIFO (parameter ``C2L_DEPTH``, 8 to 16) moves the size most. We planned 12 and build 8, the smallest accepted depth, because the first flat synthesis came out far above the estimate (*First flat synthesis and the core-to-link FIFO depth*). The link-to-core FIFO has 12 words (``L2C_DEPTH``) for the reason given in case S7 of *SRIO link exerciser: design review*. A depth that is not a power of two uses a cyclic Gray sequence of twice the depth, taken from the middle of the next reflected Gray code, so every step changes one bit, the wrap included. The engine writes a started packet without gaps at 133 MHz and outruns the 125 MHz reader, so the transmitter starts a packet once its last word is in the FIFO or four words are, at any depth. A 256-byte NWRITE is 34 FIFO words and 34 link cycles on the link, so a threshold equal to the depth would leave gaps of four to five cycles between packets at depth 8 (about 7.1 Gb/s against the goal of 7.9). The workload runs at the built depth of 8 (``make bench``, and ``make bench-depth8``, which sets the same depth explicitly). The FIFO unit test runs at 12 and at 8 words.

Memories
========

All eight SRAMs are RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um) behind the wrapper ``sram_256x64``, with the BIST inputs inactive and A_DLY high.

.. list-table::
   :header-rows: 1

   * - store
     - SRAMs
     - organization
     - writer
     - reader
   * - script
     - 2
     - 256 x 128
     - host in load
     - script engine
   * - capture
     - 1
     - 256 x 64, circular
     - checker
     - host out drain
   * - retry
     - 5
     - 1280 x 64, slot = ackID x 40 words
     - first transmission
     - replay

At the slow corner the kit's Liberty gives 5.04 to 5.46 ns from clock to A_DOUT, 5.73 ns with 5% OCV. Every read therefore goes straight into a register beside the macro. A core read leaves 7.518 - 0.226 - 5.73 = 1.56 ns for wire and setup, and a link read leaves 8.0 - 0.24 - 5.73 = 2.03 ns.

Address and control hold is 0.31 to 1.38 ns at the slow corner and up to 0.64 ns at the fast corner. Each SRAM clock pin is placed on its domain's register tree up to 0.3 ns ahead of the registers beside it, inside the 0.6 ns skew limit. That adds 0.3 ns to each read budget and takes 0.3 ns off each hold requirement. Delay cells fix the rest. About 600 SRAM inputs come from logic (8 address, 64 data and 3 control bits per SRAM), so we count about 1,000 hold cells.

The five retry SRAMs are banked by slot. Each bank's output is registered in its channel and the bank mux follows those registers, so a replay has one more stage than a first transmission. That stage lies outside the recovery loop, because the recovery symbol does not read the store.

Link pipeline and recovery loop
===============================

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - pcs_rx
     - PHY receive register
   * - 2
     - pcs_rx
     - comma alignment shift per lane
   * - 3
     - pcs_rx
     - 8b/10b decode, lane sync
   * - 4
     - pcs_rx
     - lane deskew, no delay for the latest lane
   * - 5
     - link_rx
     - column classification, CRC-5 check, stype0 decode of both columns of the pair
   * - 6
     - link_tx
     - output state update from both received symbols, column 0 first, recovery symbol and its CRC-5 built
   * - 7
     - link_tx
     - choice of the next two columns
   * - 8
     - pcs_tx
     - 8b/10b encode with running disparity
   * - 9
     - pcs_tx
     - PHY transmit register

The recovery response is counted from the clk_link edge n that samples the last character of an inbound packet-retry or packet-not-accepted into stage 1. Stage k captures the symbol's effect at edge n + k - 1, so stage 9 launches the first outbound character at edge n + 8 and it is sampled at the pin at edge n + 9. The clock-compensation sequence ||K||R||R||R|| takes two link cycles. If it started in the cycle before the recovery symbol reaches stage 7, the symbol waits one cycle, and it never waits more because a sequence that has not started yields to it. The worst case is therefore 9 + 1 = 10 link cycles, which is the limit. Inserting the sequence in the PCS after the choice would cost up to two cycles (11), so idle and clock compensation are one source of the column choice.

The ackID window update and the choice of the next two columns are one loop that must close in one link cycle. Every input to the choice is registered, the sources are ranked by fixed priority (the second half of a started clock-compensation sequence, recovery symbol, due clock compensation, stomp, acknowledgements, packet data, status and idle), and the window counters update from the same select signals.

When a restart-from-retry or link-request cuts a packet, the transmitter copies the cut packet's remaining words from the FIFO into its slot without sending them, records the length and then replays whole slots.

Crossings
=========

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - core
     - link
     - core-to-link FIFO pointers and words
     - Gray pointers through synchronizers, words qualified by them
   * - link
     - core
     - link-to-core FIFO pointers and words
     - as above
   * - core
     - link
     - freed response count (4-bit Gray)
     - synchronizer
   * - ring
     - core, link
     - configuration words
     - toggle request with data held
   * - core, link
     - ring
     - status snapshots
     - toggle request with data held
   * - link
     - core
     - link up
     - synchronizer
   * - pins
     - each domain
     - resets
     - reset synchronizer

Crossings are bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups. A Gray bit must arrive before the pointer's next change, which comes one source period later. The faster source is clk_core, and 7.518 ns less 0.6 ns of skew and 0.226 ns of uncertainty leaves 6.69 ns, so the Gray buses are bounded at 6.0 ns. A bound of one destination period (8.0 ns) would let a late bit be overtaken by the next change. Qualified words are bounded at one destination period.

The flow times one mode of its own. It leaves the three clock selects free, so every register sees both its
functional clock and scan_clk, and declares scan_clk logically exclusive with the functional clocks, which the muxes
guarantee. Hold is then repaired on the paths that become scan_clk paths in shift mode, such as the ring
handshakes, and at the ports against their shift budgets. The groups cut scan_clk from the functional clocks, so
the bound of scan_en into the controllers' synchronizers counts from input delays in those clocks. The PHY receive
hold and transmit setup are budgeted from the clk_link pin rather than from the mean arrival (*SRIO link exerciser: design review*, case S3),
which puts delay cells on every receive bit.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop reset synchronizer in the domain's clock. In test mode the synchronizers are bypassed. Each side of a FIFO clears its pointers synchronously while its own reset, delayed by two of its own cycles, or the synchronized far reset is high. A Gray pointer has no asynchronous reset, so it changes only at its own clock edge, and it falls to zero only after the far side already sees the reset. The far side therefore clears at its third edge after the reset is asserted, and a word that it pushes or pops before then belongs to the packet that the reset abandons. While a side clears, the FIFO reports full on the write side and empty on the read side. A FIFO reset is a packet boundary at both ends.

The read position is also cleared asynchronously by the read side's own reset, so it is known from power-up on, before any clock edge. The write position keeps only the synchronous clear, because it addresses the memory and a reset that moved it under a push in flight could overwrite a word that the far side has yet to read (cases R20 and R21 of *SRIO link exerciser: design review*).

The receiver's expected ackID has its own reset, taken from all three reset pins low together, so it survives a link reset alone.

The minimum reset length is 8 clk_ring cycles (320 ns). The longest chain that a reset must clear is a ring-side handshake, which needs the far reset through a synchronizer in clk_ring (up to 3 cycles, 120 ns) and one more cycle to clear (40 ns). That is 160 ns, half the minimum length.

Scan
====

There are eight chains: 0 to 3 in the core domain, 4 to 6 in the link domain and 7 in the ring domain, balanced within each domain. No chain crosses a controller's domain and no chain ends on a synchronizer's first stage. Controller flops are not scanned. Flops become scan flops at the floorplan and are stitched by location after global placement by our own scripts. Clock gates are sg13g2_slgcp_1 behind ``clock_gate`` with scan_en as the test enable. The scan flops shift on scan_en AND test_mode, from one gate at the root of their enable tree, so that scan_en alone changes nothing outside test mode, as in the RTL (*SRIO link exerciser: design review*, case S12). The chain description is written out for hand-off.

Floorplan
=========

Outline
-------

Utilization is the standard-cell area after scan replacement plus the SRAM area, over the core area less the keep-out, and starts at 53%.

The plan sized the die from an estimate of 34,400 cells (about 780,000 um^2), which gave about 1.89 by 1.72 mm. The frozen RTL synthesizes to about 56,500 logic cells and 11,488 flip-flops at DEPTH 8, and the die is derived from that netlist as follows.

- The standard cells at the floorplan, after scan replacement, take 1,206,039 um^2 (``make own-utilization``).
- The eight SRAMs take 8 x 784.48 x 118.78 = 745,444 um^2.
- At 53% they need 1,951,483 / 0.53 = 3,682,043 um^2 of core outside the keep-out.
- The core ring needs a 30.24 um margin (8 rows), so 369.76 x 369.76 = 136,722 um^2 of the keep-out lies inside the core, and the core is 3,818,765 um^2.
- With the die 1.1 times as wide as high, (1.1 H - 60.48)(H - 60.48) = 3,818,765 gives H = 1,920.95 um and a core 1,860.47 um high.
- The core is rounded to whole rows and sites: 492 rows (1,859.76 um) and then the site count that brings utilization nearest 53%, 4,278 sites (2,053.44 um), which gives 52.998% against 53.011% for 4,277 sites.

The die is 2,113.92 by 1,920.24 um (4.059 mm^2, W:H 1.1009). ``make own-utilization`` holds the floorplan to 53% within 0.02 points. One site column moves utilization by 0.013 points and one row by 0.10 points. The rows are fixed by the aspect ratio, so the sites leave at most half a column (0.007 points), and 0.02 points covers that with margin. The first layouts used a die sized from the first flat synthesis (2,141.28 by 1,946.70 um, 4.168 mm^2), which gives 51.52% with the frozen RTL and fails the check. The repaired RTL of release 1.3 gives 1,206,561 um^2 of cells and 53.01% on the same die, so the outline is kept.

SRAM column
-----------

Seven SRAMs stand in one column against the east edge, under the keep-out. They are paired, MX below and R0 above, so each pair's pin edges face one shared channel, and neighbouring backs stand 2 um apart: abutted, the macros' edge Metal2 shapes come 50 nm apart and break the Metal2 spacing rule (M2.b). From the south they are the retry pair RS0 and RS1, the retry pair RS2 and RS3, RS4 alone (MX), and the two script store halves nearest clk_core.

Every pin of a macro lies on its 784 um edge, so every net of a macro runs east to west along its channel and leaves it at the channel's west entry. The macros block Metal1 to Metal4, so nothing crosses the column north to south. The channel widths come from the nets at the channel entries, counted on the first placement: both macros' read data, the shared write data, address and controls, and any net that the resizer split.

.. list-table::
   :header-rows: 1

   * - channel
     - nets at the channel entry
     - width (um)
     - load
   * - RS0 and RS1
     - 204
     - 140
     - 46%
   * - RS2 and RS3
     - 218
     - 140
     - 49%
   * - RS4
     - 139
     - 100
     - 43%
   * - script pair
     - 267
     - 160
     - 52%

Metal3 and Metal5 run east to west at 0.42 um pitch, which gives 4.76 tracks per um. The global router keeps half of Metal3 and 85% of Metal5 after its layer adjustments, so a channel offers 3.2 tracks per um, and the load column counts against that. We keep the load near one half, because the channel entries also take the bank registers' and hold cells' wiring and every net turns there.

The column is 7 x 118.78 + 140 + 140 + 100 + 160 + 2 x 2 = 1,375 um high, within the 1,490 um under the keep-out. The 115 um between the column and the keep-out take no cells: logic there could reach the script channel only round the column's west end.

Three rules keep nets from crossing the column, and the flow applies them after global placement:

- Each read register goes beside its macro pin, with the gates between pin and register, because clock to A_DOUT leaves only 1.56 ns (core) or 2.03 ns (link) for wire and setup. The placer alone pulls these registers west to the bank mux, and the first placement missed by 0.97 ns on RS0's read path.
- A net that reaches more than one channel gets one buffer at the entry of each channel it enters. The retry store's write data, address and controls reach all five macros, and the bank registers' hold enable reaches three channels.
- Each macro's tie cells stand at their pins, just outside the 5 um strip that is kept clear along each pin edge.

The column is 784 um wide, which leaves about 1,300 um of the core width to its west for logic.

Placement of the rest
---------------------

- The capture store lies on the north edge west of the keep-out in R0, with its pins facing south to the checker. It needs 784 of the 1,684 um there.
- Each clock controller is placed beside its clock pin after global placement: the core controller in the 60 um gap between the capture store and the keep-out, and the link controller north of the clk_link pin. The placer alone pulls the core controller to the test pins on the west edge, 1,600 um from clk_core.
- The PCS runs along the south edge above the PHY pins, with the link transmitter and receiver above it beside the retry channels.
- The FIFOs lie between the link and core regions.
- The script engine and checker fill the north half beside the script channel and under the capture store.
- The host interface sits at the west edge in the north half and the register ring at the west edge in the middle.

Pins
----

- On the south edge the 160 PHY bits run from lane 0 (west) to lane 3, each lane's transmit and receive bits side by side, with clk_link in the middle. The group lies west of the SRAM column on about 1,046 um (6.5 um per pin), so no PHY bit crosses an SRAM.
- The west edge carries the host streams in the north half, the ring, clk_ring and the resets in the middle, and the test pins and scan_clk in the south half, 193 pins in all.
- clk_core enters the north edge just west of the keep-out.
- The east edge has no pins.

Pins are on Metal2 on the north and south edges and on Metal3 on the west edge. Signals use Metal1 to Metal5, and Metal5 is the only signal layer over an SRAM.

Power grid
==========

The grid has Metal1 rails, Metal5 stripes, TopMetal1 vertical straps, TopMetal2 horizontal straps and a core ring notched round the keep-out. The Metal5 stripes also reach each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins. No strap enters the keep-out. TopMetal2 lines wider than 5 um that run side by side for more than 50 um are kept 5 um apart, in straps and ring alike, and our own check measures it. Static IR drop is at most 3% per rail, computed with the activity of the sustained workload. Strap widths and pitches are set in the grid script and checked against that limit.

Clock trees
===========

The root of clk_core is the core controller's mux at the north edge beside the keep-out. Its farthest sinks, the host port registers at the west edge, are about 1.9 mm away, so we keep the core logic in the north half and plan a trunk of strong buffers on a fixed route, with the tree builder working below its taps. The root of clk_link is the link controller at the middle of the south edge.

.. list-table::
   :header-rows: 1

   * - insertion budget
     - ns
   * - controller (gate and mux)
     - 0.5
   * - trunk
     - 1.4
   * - leaves
     - 0.8
   * - total, from the port
     - 2.7

Skew within each fast domain is at most 0.6 ns, SRAM clock pins included. Clock nets keep the kit's fanout limit of 8.

The flow builds each fast domain's tree in three parts:

- The register sinks are split at the median, in x or in y, until every group has at most 512 sinks in a box of at most 800 um (width plus height). That gives about 20 groups a domain, and each group's centre is a tap.
- A trunk of sg13g2_buf_16 runs from a buffer beside the controller's mux through the group centres to the taps, with a buffer every 800 um on paths that avoid the macros and the keep-out. The tree builder then works below the taps only, so it never balances one branch against another with delay chains.
- The controller's own flops stay on the port clock behind one buffer and are not balanced against the registers. Each SRAM clock pin is taken off before the tree is built and then joined to the tree net of its domain that arrives about 0.15 ns ahead of its nearest registers. Clock nets with more than 8 loads are split, and a tap whose earliest sink is more than 0.4 ns ahead of the domain's latest gets series buffers at its root.

The same scheme serves clk_link from the south edge. The tree builder run straight from the link controller's mux gave 16 to 17 buffer levels and about 5.5 ns of insertion.

Budgets at the slow corner
==========================

Port budgets count from the mean clock arrival at the port registers. Every host and PHY output comes straight from a register beside its pin, and host_in_ready is decided a cycle early from registered state.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - SRAM read into its register, core
     - 7.518 - 0.226 - 5.73 = 1.56 ns for wire and setup
   * - SRAM read into its register, link
     - 8.0 - 0.24 - 5.73 = 2.03 ns
   * - PHY receive pin to first register
     - 8.0 - 2.8 - 0.24 = 4.96 ns less derates
   * - first register to PHY transmit pin
     - 8.0 - 3.2 - 0.24 = 4.56 ns less derates
   * - host pins
     - 7.518 - 3.75 - 0.226 = 3.54 ns
   * - ring pins
     - 40 - 20 - 1.2 = 18.8 ns
   * - recovery loop
     - 10 link cycles, 9 stages and one for a started clock-compensation sequence

The PHY refers its delays to clk_link at the block pin, not to the mean arrival inside the block. The PHY ports are therefore also timed against clk_link at its pin with the propagated insertion delay, at every corner.

- Transmit setup leaves 4.56 - 2.7 = 1.86 ns from the register's clock pin to the output pin at the largest insertion. This is why insertion is limited to 2.7 ns.
- For receive hold, with 0.5 ns of minimum input delay and 0.05 ns of hold uncertainty, the input path must be at least the insertion delay less 0.45 ns, up to 2.25 ns at the slow corner. Delay cells on the 80 receive bits close it.
- Receive setup gains the insertion delay and transmit hold gains it too, so neither limits.

Verification and sign-off
=========================

The specification, the review table and a transaction-level reference model in SystemVerilog come before the RTL. The link protocol's ordering and replay rules are model-checked in Murphi before link_tx and link_rx are written (``make model``). The top-level testbench is written from the specification, independently of the RTL, and has at most 12 runs under 40 s in all.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - test=workload
     - sustained traffic both ways, FIGURE tx_gbps and rx_gbps, activity for power
   * - test=recovery
     - retry and not-accepted, with clock compensation forced before the symbol, retry in mid-packet, FIGURE recovery_cycles
   * - test=timeouts
     - lost acknowledgement, damaged packet-retry and link-request, each recovered by link-request exactly one time-out later, answers overtaken by the time-out, and a lost acknowledgement whose link-request a clock-compensation sequence delays
   * - test=flood
     - partner floods requests and retries ours, every request answered once
   * - test=outstanding
     - more than 32 outstanding requests, time-outs, late responses, core reset with requests outstanding
   * - test=link_reset
     - link reset alone with both ackID sequences away from 0
   * - test=errors
     - injected and received CRC, symbol and character errors, loss of alignment
   * - test=capture
     - capture full, drain with back-pressure, host loads while running, ring access and snapshot
   * - test=resets
     - each reset alone and together at 320 ns, random start state, every cycle of a FIFO transfer, a ring read after each reset and a host load after a core reset in the first cycle after it ends
   * - test=config_after_reset
     - restart after a core reset with the script halted and in a WAIT, with a new DEVICE_ID: the first packet is the one at SCRIPT_START
   * - test=config_order
     - TIMEOUT, CAPTURE_SELECT, SCRIPT_START and CONTROL written in frames back to back, in seven rounds: the run starts at the new SCRIPT_START with the new srcID
   * - test=timeout_restart
     - TIDs taken under TIMEOUT 0, then TIMEOUT written non-zero or restored by a ring reset: answers within 300 link cycles are neither late nor timed out. Then response time-outs at TIMEOUT 8 (an unanswered request, answers inside the period and after TIMEOUT + 1 units), TIMEOUT changed from 32 to 8 and from 8 to 32 with TIDs busy, and a held TID freed one period after a change, seen in the TIDs of later requests

The workload figures count characters other than idle and clock compensation, sent or received and accepted, times 8 bits over the window at 8 ns per link cycle. The goals are at least 7.9 Gb/s each way and a recovery response of at most 10 link cycles.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``. It covers the testbench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in every mode at the slow and fast corners, port budgets, electrical rules, the power grid and IR drop, DRC and LVS. Our own scripts cover the rest:

- the controller simulation (``make occ-sim``),
- the four-state reset simulation on the routed netlist, with a load of every chain in shift (``make xprop-sim``),
- the scan shift simulation through every chain on the routed netlist (``make own-scan-sim``),
- skew and insertion delay, utilization, the floorplan and scan rules, the TopMetal2 spacing rule,
- antennas in the final GDS with diode credit only for a diode over 0.16 um2 (``make own-antenna-strict``),
- the PHY ports against clk_link at its pin with propagated insertion (``make own-phy-timing``),
- the documents (``make doc-check``).

Status
======

RTL freeze was at commit 37fe9fe. Two faults found after release 1.2 changed rtl/ again, the order in which the ring sends the run word to the core and the TID time-out after a change of TIMEOUT, and release 1.2's asynchronous clear of the read positions is now in rtl/ as well. A third fault, a register of release 1.2's ECO outside every scan chain, goes with that ECO (cases R31 to R35 of *SRIO link exerciser: design review*). The layout is built again from that RTL by the flow as flow variant r4 on the same die, and its routed repair r4_eco is the layout of release 1.3. r4_eco passes sign-off, and the README gives the state of its release run. Releases 1.0 and 1.1 are the layout r3_eco, built from the frozen RTL and signed off by release runs of commits 3f3aa53 and 0aa5438, and release 1.2 is the functional ECO r3_reset on r3_eco's routed database, whose scripts, patch and configuration now lie under eco/release_1.2 and run at commit 37fe38c (*Functional ECO of the FIFO read positions' reset*, *Release sign-off and clean rebuilds*).

The sign-off of r4_eco and the project checks on it are recorded in *Layout of release 1.3*, those of r3_eco in *Layout at the outline with the channel-entry clock trunk*, and the release runs in *Release sign-off and clean rebuilds*. The earlier layouts, what failed on each and the fixes that followed are listed in *Runs*, the table of runs, with a record of each run that decided something.
