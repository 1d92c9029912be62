Second layout: shift in the flow, clock tree rework
===================================================

The first routed layout (variant fp2, *Sign-off run on the first routed layout*) missed in shift mode because the flow
timed the functional mode only, and its clk_link tree had 0.87 ns of skew from one trunk buffer that drove seven taps.
Its clock leaves that ran round an SRAM gave 350 ps of clock slew. This record covers the runs that changed the
constraints and the clock tree, on the floorplan whose retry macros stand 2 um apart back to back (case S11 of *SRIO
link exerciser: design review*). Every run starts from the same synthesis and placement (variant fp5) unless it says
otherwise.

Flow constraints
----------------

The flow now leaves the three clock selects free and declares scan_clk logically exclusive with the functional
clocks, so each register sees both and hold is repaired on the paths that become scan_clk paths in shift mode.
Every port also gets its shift budget against scan_clk, reset removal is timed against scan_clk, and the bound of
scan_en into the controllers' synchronizers counts from input delays in their own clocks. The PHY receive hold and
transmit setup count from the clk_link pin (case S3 of *SRIO link exerciser: design review*).

At placement the scan_en tree was a chain of 75 sg13g2_buf_1 from the resizer's fanout repair, 22 ns long. With
the bound in place the placement repair met it:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_checker.u_tid_table.seed[20][23]$_DFFE_PP_
     32.12   data arrival time        (fp2 placement, new constraints)
     -2.53   slack (VIOLATED)

        0* | ... |   -1.619 |  -15.1 |  -34.4 |  56 | u_retry_store.bank_data\[0\]\[63\]$_DFFE_PP_/D
     final | ... |    0.008 |    0.0 |    0.0 |   0 |              (fp5, PRE_DETAIL_PLACE repair)

After the tree the flow's hold repair met 827 endpoints, the worst being the ring handshake into the core
(-1.32 ns, the 0.80 ns shift-mode miss of fp2) and the PHY receive registers (-1.30 ns), with about 390 buffers.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - early-tap rounds (core)
     - core arrivals (ns)
     - link arrivals (ns)
     - result
   * - fp5, fp6
     - trunk buffers take at most three loads; leaf nets wider than 150 um halved behind two buffers; early taps
       within 0.3 ns
     - 12, every tap
     - not read
     - not read
     - stopped: the tap with the latest register was delayed with the rest, so the loop never ended
   * - fp7
     - as fp5, early taps skip a tap whose own latest register is within 0.12 ns of the domain's latest; only
       leaf nets that cross an SRAM or exceed 0.16 ns are halved; 0.4 ns
     - 4
     - 4.097 to 4.612
     - 3.546 to 3.944
     - halving adds 0.3 ns of insertion
   * - fp9
     - as fp7 without halving
     - 3
     - 3.941 to 4.327
     - 3.284 to 3.635
     - routed to GDS
   * - fp12
     - as fp9; registers on a leaf net that crosses an SRAM move to a leaf net of their domain on their own side
       (38), or get a leaf buffer fed from the leaf's parent (7); 16 registers stay where the parent is full
     - 3
     - 3.941 to 4.363
     - 3.284 to 3.684
     - the tree of fp13 and fp14

The arrivals are the flow's placement estimates at the slow corner, printed by cts.tcl, and count from the
scan_clk port, which reaches both trees through the muxes about 1.7 ns later than the functional clocks
(report_clock_latency on fp7: clk_core 2.93 ns at most, scan_clk 4.64 ns). They compare variants, not limits.

The trunk limit of three loads changed nothing on this placement: no outlying group found a nearer trunk buffer
with more loads. The late core tap in fp7 was tap 17, whose leaf buffer for a group of tid-table and host
registers at y = 1,580 um stood at y = 1,279 um below an SRAM. Halving that leaf put a second stage behind the
detour and made the whole domain wait 0.5 ns for it.

Hold at load pins (not used)
----------------------------

A detailed-route hook that put a delay cell at each endpoint left below the hold margin was tried on fp2's global
route. The resizer's insert_buffer stopped on a floating point exception until the detailed placer had run in the
session, the incremental global route stopped likewise after an insertion, property queries on the timer's path
ends crashed after a round of edits, and on fp12 a pin named in the endpoint report was not found. It was dropped.
fp12's detailed route was started without it and stopped once fp9's sign-off run called for the repair margins
below.

Repair margins
--------------

The sign-off run on fp9 (*Sign-off run on the second layout*) found the read registers' nets up to 450 fF, SRAM input
hold -0.12 ns and a buffer with a fanout of 13. Both runs below restart from fp12's clock tree.

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - global route
   * - fp13
     - CAP_MARGIN 30, SLEW_MARGIN 20, SKIP_BUFFER_REMOVAL 1, HOLD_SLACK_MARGIN 0.1
     - stopped: GRT-0116, congestion after the hold buffers
   * - fp14
     - as fp13 with HOLD_SLACK_MARGIN 0.05
     - 0 overflow; setup +0.072 ns, hold +0.051 ns after 41 hold buffers

fp14 was routed to GDS (0 violations, 0 antenna) and timed by ``signoff run --only timing -D variant=fp14``:
every hold item passes in every mode and corner, and port skew passes. Setup misses by -0.425 ns on the same two
read register paths, the read registers' nets still reach 445 fF (limit 300 fF, 27 pins at slow), one SRAM input
has 0.618 ns of slew at typical (limit 0.476 ns), and 14 clock pins have up to 175.2 ps (was 225.3 ps on 19).
The capacitance margin did not help because the global route's estimate of these 784 um nets is about half of
their routed capacitance. The read registers now get drive 2 (600 fF), and a clock leaf buffer that stands
across an SRAM from all its loads moves to them (commit 2b6ed4b); variant fp16 checks both through the clock tree.

fp15 is built from synthesis with these settings, the scan shift enable of case S12 and the wider SRAM
pin-edge strips of case S13. Its placed netlist passes every gate simulation run in sign-off (``signoff run
--only gatesim -D stage=3_place``), where fp9's placed netlist failed test=resets.
