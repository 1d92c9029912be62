Chip-level trial of the hand-off views
======================================

The views of r3_eco had been read by no chip-level tool. We built a small chip around the block from the committed
abstract and timing models alone, placed, clock-tree built, routed and timed it in OpenROAD and OpenSTA, and checked
what an integrator relies on: the port lists agree, every block pin is reached, nothing of the chip lies over the
block, the keep-out square can be used, and every block pin is timed. The trial reads ``views/`` and the hand-off
netlist and functional SDC in ``build/handoff`` as ``make handoff FLOW_VARIANT=r3_eco`` wrote them, which we did not
write again. Every figure below comes from the runs in the table at the end, with the scripts as they stand with
this record.

Set-up
------

The top ``chip_trial`` is written at build time by scripts/chip_trial_top.tcl into ``build/chip_trial``. It holds
the block as u_srio_exerciser and gives each block pin a role from the functional SDC of the slow corner:

.. list-table::
   :header-rows: 1

   * - block pins
     - count
     - at the chip
   * - clk_core, clk_link, clk_ring, scan_clk
     - 4
     - top ports. clk_core enters on the east die edge and reaches the block and its chip registers through
       u_clk_core_root (sg13g2_buf_8), which stands for the PLL's output in the keep-out square
   * - rst_core_n, rst_link_n, rst_ring_n
     - 3
     - top ports, bounded by the block SDC's 10 ns maximum delay with no hold check
   * - test_mode, scan_en
     - 2
     - tied low by their own sg13g2_tielo, as in mission mode, and held by case analysis in the SDC
   * - data inputs (phy_rx_data, host_in, host_out_ready, ring_in, scan_in)
     - 173
     - a launching sg13g2_dfrbp_1 each, toggled by its own Q_N, on the clock of the pin's port delay
   * - data outputs (phy_tx_data, host_out, host_in_ready, ring_out, scan_out)
     - 173
     - a capturing sg13g2_dfrbp_1 each, on the clock of the pin's port delay

scan_in[i] and scan_out[i] are timed against their chain's clock, as the functional SDC budgets them (chains 0 to 3
on clk_core, 4 to 6 on clk_link, 7 on clk_ring). Each chip register's reset is tied high by a tie cell of its own.
Two more registers on clk_ring, crossing_east and crossing_west, sit halfway up the east and west margins, so that
one net would run straight across the block if the abstract let it.

The layout run (scripts/chip_trial.tcl, stage layout, 4 threads) does the following:

- a die of 2,234.88 by 2,041.20 um with a margin of 60.48 um (16 rows, and a whole number of both track pitches) on
  every side, the block placed FIRM in R0 at (60.48, 60.48), rows cut under it, and the block's own tracks (0.48 um
  by 0.42 um on Metal1 to Metal5)
- top pins on the die edge facing the block pin they feed
- u_clk_core_root and the crossing pair placed by hand, then global placement (density 0.6) and legalization
- clock trees with the typical late model of the block loaded, so that the tree builder balances the chip registers
  against the block's clock tree arcs (``clock_tree_synthesis`` considers macro insertion delay by default)
- global and detailed routing on Metal2 to Metal5, then the checks below, ``write_verilog``, and extraction with the
  kit's rcx rules.

Each corner is then timed in its own OpenSTA session with the kit's cell Liberty, the late view read with ``-max``
and the early view with ``-min``, and the derates of u_srio_exerciser set to 1.0 as *SRIO link exerciser:
integration notes*, section "Timing models", asks. The block's functional SDC of the corner is read command by
command, and what names only clocks and top ports is kept (27 commands: the clocks, their uncertainty and
propagation, the 0.95 and 1.05 derates, the reset bound and the driving cells). The one extraction, at nominal RC,
serves all three corners.

Each corner is timed with three clock set-ups for the chip registers:

- routed, the clock trees as built
- pin, with the chip registers' clock set, as ideal latency on their clock pins, to the clock's arrival at the block
  pin, as a chip tree balanced to the pin would give
- notes, with that arrival plus the block's mean clock arrival from *SRIO link exerciser: integration notes*, section
  "Clocks" (clk_core 2.221, 1.423 and 0.973 ns, clk_link 1.892, 1.203 and 0.816 ns, clk_ring 0.855, 0.541 and
  0.364 ns at slow, typical and fast).

How the checks are made
-----------------------

- Port lists. The abstract's pins (direction, and the bits of each bus), each of the six timing models (pins, bus
  types and their ranges) and the module header of the hand-off netlist must give the same ports. The supply pins are
  compared apart.
- Detailed routing. The router's own count after its last iteration must be 0, and its report file must exist.
- Placement. ``check_placement`` must pass, except for reports that name only u_clk_core_root and the block.
- Routed and connected. Every net with two or more terminals must have a wire, and its wire must join all its
  terminals. Wire boxes join where they overlap or share an edge on one layer, a via joins its layers, and a terminal
  joins where a wire box touches one of its pin shapes. For a block pin we also count whether the wire overlaps the
  pin shape or only shares its edge.
- Abstract obstruction. The abstract's obstructions must cover the outline less the keep-out square on every layer
  from Metal1 to TopMetal2, as the integration notes state, and none may enter the square.
- No wire over the block. No chip wire or via box may overlap that region on those layers, except inside the pin
  shape of its own net, and no chip cell may overlap the outline outside the square. The region is taken from the
  integration notes, not from the abstract under test.
- Keep-out in use. u_clk_core_root must lie inside the square, on the row and site grid, clear of other cells, and
  some chip wire must run in the square.
- Constrained pins. At each corner every block clock pin must be reached by its clock, every data pin must have a
  constrained setup and hold path, every reset pin a setup path, test_mode and scan_en must be driven by tie cells and
  lie on no path, and every endpoint that ``check_setup -unconstrained_endpoints`` lists must be one of those reset
  pins.

Results
-------

``make chip-trial`` ended with ``chip-trial: 19 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - port lists
     - pass, 25 ports, 355 bits in the abstract, the six models and the netlist alike
   * - supply pins
     - pass, VDD (power) and VSS (ground) in the abstract
   * - port clocks
     - pass, 4 clock, 173 launch, 173 capture, 3 asynchronous, 2 constant
   * - detailed routing
     - pass, 0 violations (13 and 3 in earlier iterations), 49,053 um of wire
   * - placement
     - pass, 866 instances legal, u_clk_core_root apart
   * - routed and connected
     - pass, every net joined, 355 nets reach block pins
   * - block pins landed on
     - 0 of 355 overlap their pin, 355 share only the pin's outer edge (see findings)
   * - abstract obstruction
     - pass, Metal1 to TopMetal2 cover the outline less the square
   * - no wire over the block
     - pass
   * - keep-out in use
     - pass, u_clk_core_root at (1,974.24, 1,780.38), 1,041.9 um of wire of clk_core, clk_core_root and
       crossing_data in the square
   * - constrained pins
     - pass at slow, typical and fast, with test_mode and scan_en held by sg13g2_tielo and the three resets bounded
       by the maximum delay alone

The clock trees hold 98 clock buffers, 32 delay buffers and 36 dummy loads. The tree builder placed the delay
buffers to balance the chip registers against the block's clock tree arcs of the typical model.

========  ===========  ====================  ====================
corner    clock        block pin (ns)        chip registers (ns)
========  ===========  ====================  ====================
slow      clk_core     0.390 to 0.431        2.079 to 2.399
slow      clk_link     0.243 to 0.269        2.113 to 2.445
slow      clk_ring     0.776 to 0.858        1.038 to 1.474
typical   clk_core     0.248 to 0.274        1.337 to 1.550
typical   clk_link     0.154 to 0.170        1.336 to 1.551
typical   clk_ring     0.465 to 0.514        0.703 to 1.006
fast      clk_core     0.170 to 0.188        0.930 to 1.082
fast      clk_link     0.105 to 0.117        0.919 to 1.070
fast      clk_ring     0.294 to 0.325        0.509 to 0.731
========  ===========  ====================  ====================

Worst slack in ns of the chip paths into and out of the block, per group and clock set-up. A group holds the
inputs and outputs of its name (host_in holds host_in_ready, host_out holds host_out_ready). Resets have no hold
check.

.. list-table:: Slow corner (slow_1p08V_125C)
   :header-rows: 1

   * - group
     - routed setup
     - routed hold
     - pin setup
     - pin hold
     - notes setup
     - notes hold
   * - phy_rx
     - +4.375
     - +1.893
     - +6.443
     - +0.022
     - +4.551
     - +1.914
   * - phy_tx
     - +6.469
     - +0.107
     - +4.563
     - +2.215
     - +6.455
     - +0.323
   * - host_in
     - +4.954
     - +0.699
     - +3.566
     - -1.039
     - +4.607
     - +0.818
   * - host_out
     - +4.281
     - +0.824
     - +2.565
     - -0.921
     - +3.952
     - +0.635
   * - ring_in
     - +34.959
     - +0.129
     - +35.421
     - -0.187
     - +34.566
     - +0.668
   * - ring_out
     - +35.498
     - +2.297
     - +35.174
     - +2.793
     - +36.029
     - +1.938
   * - resets
     - +8.202
     - none
     - +8.202
     - none
     - +8.202
     - none
   * - scan
     - +4.588
     - +0.082
     - +3.177
     - -0.697
     - +4.317
     - +0.337

.. list-table:: Typical corner (typ_1p20V_25C)
   :header-rows: 1

   * - group
     - routed setup
     - routed hold
     - pin setup
     - pin hold
     - notes setup
     - notes hold
   * - phy_rx
     - +5.676
     - +1.143
     - +6.983
     - -0.040
     - +5.780
     - +1.163
   * - phy_tx
     - +7.004
     - +0.039
     - +5.802
     - +1.380
     - +7.005
     - +0.177
   * - host_in
     - +5.890
     - +0.376
     - +4.984
     - -0.747
     - +5.677
     - +0.442
   * - host_out
     - +5.461
     - +0.478
     - +4.415
     - -0.654
     - +5.265
     - +0.336
   * - ring_in
     - +36.388
     - +0.138
     - +36.774
     - -0.144
     - +36.233
     - +0.397
   * - ring_out
     - +36.817
     - +1.325
     - +36.558
     - +1.737
     - +37.099
     - +1.196
   * - resets
     - +8.890
     - none
     - +8.890
     - none
     - +8.890
     - none
   * - scan
     - +5.658
     - +0.027
     - +4.743
     - -0.520
     - +5.499
     - +0.187

.. list-table:: Fast corner (fast_1p32V_m40C)
   :header-rows: 1

   * - group
     - routed setup
     - routed hold
     - pin setup
     - pin hold
     - notes setup
     - notes hold
   * - phy_rx
     - +6.373
     - +0.749
     - +7.273
     - -0.065
     - +6.457
     - +0.751
   * - phy_tx
     - +7.299
     - -0.017
     - +6.473
     - +0.908
     - +7.289
     - +0.092
   * - host_in
     - +6.402
     - +0.209
     - +5.767
     - -0.569
     - +6.274
     - +0.254
   * - host_out
     - +6.115
     - +0.279
     - +5.470
     - -0.514
     - +6.003
     - +0.183
   * - ring_in
     - +37.202
     - +0.119
     - +37.537
     - -0.124
     - +37.173
     - +0.240
   * - ring_out
     - +37.540
     - +0.797
     - +37.317
     - +1.147
     - +37.681
     - +0.783
   * - resets
     - +9.263
     - none
     - +9.263
     - none
     - +9.263
     - none
   * - scan
     - +6.276
     - -0.024
     - +5.613
     - -0.410
     - +6.190
     - +0.101

The negative holds of the pin set-up are the block's clock insertion seen against a chip clock that arrives with the
block pin. The models' hold arcs at the inputs carry the insertion of the block's tree, so a chip register clocked
at the pin launches too early, by up to 1.039 ns at host_in_valid at slow. The same set-up gives the block's outputs
ample hold. With the mean arrival of the integration notes added, every group has positive setup and hold slack at
every corner, the worst being +0.092 ns hold at phy_tx_data[8] at fast.

The routed trees were balanced at the typical corner. At fast, the chip capture registers of clk_link see the clock
up to 1.070 ns after the port, which is 0.137 ns later than the pin arrival plus the mean arrival (0.933 ns), and
the block's earliest outputs then miss hold by 0.017 ns at phy_tx_data[60] and 0.024 ns at scan_out[4]. With the arrival of the notes set-up both are positive (+0.092 ns
at phy_tx_data[8] and +0.101 ns at scan_out[4]).
No slack at slow is negative.

Findings on the views
---------------------

- Every clock pin of the abstract (clk_core, clk_link, clk_ring, scan_clk) is USE SIGNAL. OpenROAD found the block's
  clock pins as macro sinks through the timing model, but a tool that reads only the abstract will route them as
  data nets.
- Every timing model lists VDD and VSS as plain input pins with zero capacitance, not as pg_pin, and the hand-off
  netlist has no supply ports. The port-list check therefore compares the supplies apart, and a chip timer sees two
  inputs without arcs.
- The abstract's obstruction on Metal2 and Metal3 covers the pin shapes themselves, so the router stops on the
  outline. All 355 chip wires end on the outline and share only the pin's 0.30 um outer edge, with no overlap. The
  shapes merge in the layout, and our connectivity check counts the edge as a contact, but a check that asks for
  overlap will find 355 open pins. Cutting the obstruction back from each pin would let the wire land on it.
- The outline is a rectangle with no OVERLAP geometry for the keep-out square. OpenROAD's legalizer and
  ``check_placement`` take the square as part of the block (DPL-0004, DPL-0005 and DPL-0011 on u_clk_core_root), so
  a chip cell can be put there only as a fixed instance, and the chip's placement check must exempt it. Routing in
  the square is not affected.
- The reset pins have setup arcs only, and OpenSTA's ``check_setup`` lists them as unconstrained endpoints because
  their ports carry no clock. They are timed only where the chip repeats the block SDC's ``set_max_delay
  -ignore_clock_latency`` of 10 ns and its false hold paths, as the trial does.
- The clock tree arcs of the models are read by OpenROAD's tree builder. With the typical model loaded it added
  delay buffers on the chip registers' side, which closed hold at slow and typical without any set-up by hand.

We also saw that OpenROAD's global router treats the block's whole rectangle as blocked on every routing layer. Its
routing resources were the same to within 1% on every layer with the obstructions of Metal5 to TopMetal2 removed from the
abstract (Metal5 207,980 against 207,985), and the crossing net kept its detour through the keep-out square. The
router alone therefore never tests the abstract's obstructions, which is why they are checked directly.

Self-test
---------

``make chip-trial-selftest`` ended with ``chip-trial-selftest: 5 passed, 0 failed``. Each case runs the trial's own
scripts on a bad input.

.. list-table::
   :header-rows: 1

   * - bad input
     - what ran
     - result
   * - scan_en renamed in the abstract
     - the top generator with its port-list checks
     - failed as it must: ``FAIL port_list_netlist: scan_en_renamed (input scalar) is missing; scan_en (input
       scalar) is not in the abstract``, the same for all six models, and ``port_clocks``
   * - phy_tx_data[3] removed from the abstract
     - the top generator
     - failed as it must: ``FAIL port_list_netlist: phy_tx_data is output [79:0] (80 bits), the abstract has output
       [79:0] (79 bits)``, and the same for all six models
   * - abstract without its Metal5 obstruction
     - the whole layout run on it
     - failed as it must: ``FAIL abstract_obstruction: Metal5 has 3899234 um2 unobstructed``. No chip wire was
       routed over the block, for the reason above, so ``no_wire_over_block`` passed on it
   * - a Metal5 wire planted across the block in the routed trial (tests/cases/chip_trial/over_block.tcl)
     - the layout checks on that database
     - failed as it must: ``FAIL no_wire_over_block: planted_over_block Metal5 (160.38 1020.50 2074.50 1020.70)``
   * - a missing early view
     - the slow timing session
     - failed as it must: ``FAIL .../missing/absent_early.lib is missing``

Every stage writes a summary line, and a log without one counts as a failure, so a crash or a missing file fails the
target.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make chip-trial``
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 17 s, of which the layout took 73 s at 4 threads (detailed routing 31 s) and the three timing sessions 3 s side by
       side. A second run gave the same results in 1 min 22 s
   * - ``make chip-trial-selftest``
     - ``chip-trial-selftest: 5 passed, 0 failed``
     - 1 min 13 s, and 1 min 34 s in a second run, most of it the layout on the unobstructed abstract

Not checked
-----------

- The chip has no power grid. The block's VDD and VSS pins on TopMetal2 are not connected, and no chip IR drop,
  DRC, LVS or antenna check was run, so the pin antenna areas of the abstract were not used.
- The chip wires were extracted once at nominal RC and that SPEF serves every corner. No signal integrity analysis
  was run.
- Only functional mode was timed, since the models cover nothing else. Shift and capture were not timed at the chip.
- Slew, capacitance and fanout of the chip nets were not checked. The crossing net is an unbuffered wire of about
  4 mm and serves the routing check only.
- The port clocks were taken from the slow corner's SDC, and the netlist was compared by its module header only.
- The chip registers' timing among themselves (the crossing pair, the tied resets) was not reported.
