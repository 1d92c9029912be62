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

Probe of fixes for the gaps
---------------------------

The released views stay as they are. For each of the four gaps under *Findings on the views* we edited a copy of
the views in ``build/views_probe``, ran the trial on it, and then ran the edits together. The listings below are the
scripts that were run, from the repository root. The scripts that import klayout ran under ``$PYTHON_EXE``.

.. list-table::
   :header-rows: 1

   * - gap
     - edit
     - trial
     - for the hand-off script
   * - clock pins USE SIGNAL
     - USE CLOCK on clk_core, clk_link, clk_ring and scan_clk
     - 19 passed, 0 failed
     - fit
   * - VDD and VSS plain inputs in the models
     - ``pg_pin`` with a ``voltage_map`` in all six models
     - 19 passed, 0 failed
     - fit
   * - obstruction over the pin shapes
     - Metal2 and Metal3 obstruction cut back 0.24 um round each pin
     - 18 passed, 1 failed (abstract obstruction), still 0 of 355 pins landed on
     - safe, but closes nothing in OpenROAD
   * - rectangular outline over the keep-out square
     - OVERLAP shapes of the outline less the square
     - 19 passed, 0 failed
     - fit, with the limits below

The clock, supply and OVERLAP edits together gave ``chip-trial: 19 passed, 0 failed``, with every SLACK and ARRIVAL
line equal to the release run's. With the notched obstruction added the trial gave 18 passed and 1 failed, the
obstruction check alone.

Models in every stage
~~~~~~~~~~~~~~~~~~~~~

At first ``CHIP_TRIAL_LEF`` reached every stage of ``make chip-trial``, but ``CHIP_TRIAL_MODELS`` reached only the
top generator, while the tree builder's model and the three timing sessions were named as ``views/...lib`` in the
makefile. The probe runs below therefore printed the recipe and replaced those paths (trial_models.sh):

.. code-block:: sh

   work=$1
   models=$2
   abstract=${3:-views/srio_exerciser.lef}
   make -n chip-trial CHIP_TRIAL_DIR=$work CHIP_TRIAL_LEF=$abstract \
     CHIP_TRIAL_MODELS="$(ls $models/srio_exerciser_*.lib | tr '\n' ' ')" |
     sed "s#\([ =]\)views/\(srio_exerciser_[A-Za-z0-9_]*\.lib\)#\1$models/\2#g" > $work.sh
   bash $work.sh

The makefile now takes one folder of views, ``CHIP_TRIAL_VIEWS``, for the abstract and all six models in every
stage. The three edits fit for the hand-off script, put together in one folder, were run with it again. The abstract
is clock.lef with the OVERLAP edit (overlap_outline.sh holds the awk command of *Keep-out square* below), and the
models are those of *Supply pins in the models*:

.. code-block:: sh

   mkdir -p build/views_probe/rec_views
   sh build/views_probe/overlap_outline.sh build/views_probe/clock.lef > build/views_probe/rec_views/srio_exerciser.lef
   cp build/views_probe/models/*.lib build/views_probe/rec_views/
   make chip-trial CHIP_TRIAL_DIR=$(pwd)/build/views_probe/trial_rec_views CHIP_TRIAL_VIEWS=build/views_probe/rec_views

It ended with ``chip-trial: 19 passed, 0 failed``, and every SLACK and ARRIVAL line equal to those of ``make
chip-trial`` on the released views. ``make chip-trial-selftest`` with the changed makefile again gave 5 passed,
0 failed.

Clock pins
~~~~~~~~~~

.. code-block:: sh

   awk '$1 == "PIN" {pin = $2}
        $1 == "USE" && pin ~ /^(clk_core|clk_link|clk_ring|scan_clk)$/ {sub(/USE SIGNAL/, "USE CLOCK")}
        {print}' views/srio_exerciser.lef > build/views_probe/clock.lef
   make chip-trial CHIP_TRIAL_DIR=$(pwd)/build/views_probe/trial_clock CHIP_TRIAL_LEF=build/views_probe/clock.lef

Four lines change. OpenROAD reads the four terminals of the master as CLOCK, and the top generator no longer notes
USE SIGNAL. The trial passed 19 of 19 with the same trees, the same 49,053 um of wire and the same slacks as the
release run. The edit is fit for the hand-off script.

Supply pins in the models
~~~~~~~~~~~~~~~~~~~~~~~~~

Each model gets a ``voltage_map`` for VDD at the corner's voltage (1.08, 1.20 or 1.32 V) and for VSS at 0 V, and
its VDD and VSS pins become ``pg_pin`` groups of type ``primary_power`` and ``primary_ground``, as in the kit's SRAM
models (supply_pins.py):

.. code-block:: python

   import re
   import sys

   source, target = sys.argv[1:3]
   text = open(source).read()
   voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+);", text, re.M).group(1)

   # LIBRARY VOLTAGES
   text, count = re.subn(r"^(\s*nom_voltage\s*:.*\n)",
                         r"\1  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" % voltage, text, count=1, flags=re.M)
   assert count == 1

   # SUPPLY PINS
   for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
       pattern = r'( *)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0000;\n\s*\}' % name
       text, count = re.subn(pattern, r'\1pg_pin("%s") {\n\1  voltage_name : %s;\n\1  pg_type : %s;\n\1}' % (name, name, kind), text)
       assert count == 1, name
   open(target, "w").write(text)

.. code-block:: sh

   mkdir -p build/views_probe/models
   for model in views/srio_exerciser_*.lib; do
     python3 build/views_probe/supply_pins.py $model build/views_probe/models/$(basename $model)
   done
   build/views_probe/trial_models.sh $(pwd)/build/views_probe/trial_supply $(pwd)/build/views_probe/models

- OpenSTA 3.1.0 (``read_liberty`` of all six) and OpenROAD (the kit's tech and cell LEF, the abstract and all six
  models) read the edited models without any warning or error, as they read the released ones. OpenSTA lists 365
  pins of the cell instead of 367, since VDD and VSS are no longer signal pins.
- The trial passed 19 of 19. The port lists still agree (25 ports, 355 bits in all six models), because
  scripts/chip_trial_top.tcl skips a ``pg_pin`` group and compares the supplies apart, and its note on plain supply
  pins is gone. The tree builder and the timing sessions read the edited models, and every SLACK and ARRIVAL line
  equals the release run's.

The edit is fit for the hand-off script. The hand-off netlist still has no supply ports, and this edit does not
change that.

Obstruction round the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's SPACINGTABLE for Metal2 and Metal3 gives 0.21 um, and 0.24 um next to a shape 0.39 um or wider over a
parallel run of 1 um or more. The obstruction is wide and a wire into a pin 1 um deep runs beside it for more than
1 um, so each pin shape grown by 0.24 um is cut out of the obstruction on its own layer. The layers above and below
stay whole, so no via can reach into a notch. This gives 166 rectangles on Metal2 (162 notches) and 196 on Metal3
(193 notches) in place of two each (notch_obstruction.py):

.. code-block:: python

   import sys

   import klayout.db as db

   source, target, clearance = sys.argv[1], sys.argv[2], float(sys.argv[3])
   margin = round(clearance * 1000)
   lines = open(source).read().split("\n")

   # PIN SHAPES AND OBSTRUCTIONS
   notches = {}
   obstructions = {}
   pin = layer = start = end = None
   for number, line in enumerate(lines):
       words = line.split()
       if words[:1] == ["PIN"]:
           pin = words[1]
       elif words[:1] == ["OBS"]:
           start = number
       elif words == ["END"] and start is not None and end is None:
           end = number
       elif words[:1] == ["LAYER"]:
           layer = words[1]
       elif words[:1] == ["RECT"]:
           box = db.Box(*(round(float(value) * 1000) for value in words[1:5]))
           if start is not None:
               obstructions.setdefault(layer, db.Region()).insert(box)
           elif pin not in ("VDD", "VSS"):
               notches.setdefault(layer, db.Region()).insert(box.enlarged(margin, margin))

   # NOTCHED LAYERS
   # Only the pin layers are cut. The layers above and below stay whole, so no via can reach into a notch.
   output = lines[:start + 1]
   for layer, region in obstructions.items():
       if layer in notches:
           region = (region - notches[layer]).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
       output.append("    LAYER %s ;" % layer)
       for polygon in region.each():
           assert polygon.is_box()
           box = polygon.bbox()
           output.append("     RECT %.3f %.3f %.3f %.3f ;" % (box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
   output += lines[end:]
   open(target, "w").write("\n".join(output))

.. code-block:: sh

   $PYTHON_EXE build/views_probe/notch_obstruction.py views/srio_exerciser.lef build/views_probe/notched.lef 0.24
   make chip-trial CHIP_TRIAL_DIR=$(pwd)/build/views_probe/trial_notch CHIP_TRIAL_LEF=build/views_probe/notched.lef

A notch must not open block metal of another net to the chip router. notch_hazard.py reads the hand-off GDS, takes
the pin's net as the metal joined to the pin shape within 3 um, checks that the pin's label lies on it, and lists
metal of any other net inside each notch (``$PYTHON_EXE build/views_probe/notch_hazard.py
build/handoff/srio_exerciser.gds views/srio_exerciser.lef 0.24``):

.. code-block:: python

   import sys

   import klayout.db as db

   gds, abstract, clearance = sys.argv[1], sys.argv[2], float(sys.argv[3])
   layout = db.Layout()
   layout.read(gds)
   top = layout.top_cell()
   margin = round(clearance * 1000)
   metal = {"Metal2": layout.layer(10, 0), "Metal3": layout.layer(30, 0)}
   label = {"Metal2": layout.layer(10, 25), "Metal3": layout.layer(30, 25)}

   # PIN SHAPES
   pins = []
   pin = layer = None
   for line in open(abstract):
       words = line.split()
       if words[:1] == ["OBS"]:
           break
       if words[:1] == ["PIN"]:
           pin = words[1]
       elif words[:1] == ["LAYER"]:
           layer = words[1]
       elif words[:1] == ["RECT"] and pin not in ("VDD", "VSS"):
           pins.append((pin, layer, db.Box(*(round(float(value) * 1000) for value in words[1:5]))))

   # OTHER NETS IN EACH NOTCH
   # The pin's net is the metal joined to the pin shape within 3 um, and the pin's label must lie on it.
   # Metal of any other net inside the notch would be open to the chip router.
   hazards = []
   labelled = 0
   for name, layer, box in pins:
       notch = box.enlarged(margin, margin)
       shapes = db.Region(top.begin_shapes_rec_touching(metal[layer], box.enlarged(3000, 3000))).merged()
       own = shapes.interacting(db.Region(box))
       for shape in top.shapes(label[layer]).each_touching(box):
           point = db.Box(shape.text.x - 1, shape.text.y - 1, shape.text.x + 1, shape.text.y + 1)
           if shape.is_text() and shape.text.string == name and not own.interacting(db.Region(point)).is_empty():
               labelled += 1
       inside = shapes.not_interacting(db.Region(box)) & db.Region(notch)
       if not inside.is_empty():
           hazards.append("%s %s" % (name, inside.bbox().to_dtype(0.001)))
   print("%d pins, %d labels on their own metal" % (len(pins), labelled))
   print("clearance %.2f um: %d notches hold metal of another net %s" % (clearance, len(hazards), " ".join(hazards[:3])))

All 355 labels lie on their pin's own metal. The check was run at several clearances, and it finds the first other
net at 0.35 um, so the 0.24 um notch exposes none with 0.10 um to spare. The routed database was not read for it.

=========  ===================================================
clearance  notches with metal of another net
=========  ===================================================
0.24 um    0
0.34 um    0
0.35 um    1 (host_in_data[63], beyond the pin's inner end)
0.39 um    22
=========  ===================================================

The trial on the notched abstract routed with 0 violations (662, 13 and 3 in earlier iterations), but the router
still ended all 355 wires on the outline, with the same wire length as before. The one failed check is
``FAIL abstract_obstruction: Metal2 has 157 um2 unobstructed; Metal3 has 187 um2 unobstructed``, which is exactly the
notches, because the check asks for the whole outline less the square, as *SRIO link exerciser: integration notes*,
section "Outline and keep-out", states.

To find what keeps the wire off the pin, we moved the block with ``CHIP_TRIAL_MARGIN=60.96``, a whole number of the
0.48 um vertical track pitch but not of the 0.42 um horizontal one.

=====================  =======  ====================  ===========================  ====================
abstract               margin   detailed routing      pins landed on / abutted     checks
=====================  =======  ====================  ===========================  ====================
released               60.48    0 violations          0 / 355                      19 passed
notched                60.48    0 violations          0 / 355                      18 passed, 1 failed
notched                60.96    0 violations          162 / 193                    18 passed, 1 failed
released               60.96    0 violations          162 / 193                    19 passed
=====================  =======  ====================  ===========================  ====================

With the horizontal tracks off the outline, every Metal2 pin on the north and south edges was landed on, with the
obstruction over the pin or without it. The Metal3 pins on the west edge, whose vertical tracks still meet the
outline, were only abutted in both. So OpenROAD's router ends the wire where a track of the crossing direction lies on
the outline, and the obstruction over the pin does not decide it. The statement in *SRIO link exerciser: integration notes*,
section "Limits of the views", and under *Findings on the views* above, that the obstruction makes the router stop
on the outline, does not hold for OpenROAD.

The notch is safe and is what a router that honours obstructions strictly needs, but it closes nothing in OpenROAD,
and it contradicts the integration notes and the trial's obstruction check. We do not recommend it for the next
release unless those two are changed with it to expect a notch of 0.24 um round each pin. In OpenROAD the landing is
set by the chip's tracks, which the views cannot set.

Keep-out square
~~~~~~~~~~~~~~~

The kit's tech LEF defines ``LAYER OVERLAP`` of ``TYPE OVERLAP``. The edit adds an OVERLAP obstruction with the two
rectangles of the Metal1 obstruction, which already leave the square out:

.. code-block:: sh

   awk '/^  OBS/ {obstruction = 1; print; next}
        obstruction && $1 == "LAYER" {layer = $2}
        obstruction && layer == "Metal1" && $1 == "RECT" {shapes = shapes $0 "\n"}
        obstruction && /^  END/ {printf "    LAYER OVERLAP ;\n%s", shapes; obstruction = 0}
        {print}' views/srio_exerciser.lef > build/views_probe/overlap.lef
   make chip-trial CHIP_TRIAL_DIR=$(pwd)/build/views_probe/trial_overlap CHIP_TRIAL_LEF=build/views_probe/overlap.lef

The trial passed 19 of 19. Its ``check_placement`` on u_clk_core_root no longer reports the overlap with the block
(DPL-0005). It still reports DPL-0004, because the trial's ``cut_rows`` removes the rows under the block's whole
rectangle and leaves none in the square, and DPL-0011, a padding report that names the block.

To see whether the legalizer accepts a chip cell in the square, keepout_place.tcl reads a routed trial database,
gives the square rows copied from the west margin, leaves u_clk_core_root unfixed 0.35 um and 1.00 um off its site,
and runs ``detailed_placement`` and ``check_placement``. It writes no database.

.. code-block:: tcl

   read_db $::env(ODB)
   set block [ord::get_db_block]
   set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
   lassign [lmap value $::env(KEEPOUT) {expr {round(($value + $::env(MARGIN)) * $dbu)}}] left bottom right top

   # ROWS IN THE SQUARE
   # The trial cuts the rows under the whole block, so the square gets rows of its own, copied from the
   # west margin's rows at the same height.
   set added 0
   foreach row [$block getRows] {
     lassign [$row getOrigin] x y
     set site [$row getSite]
     set width [$site getWidth]
     if {$x != 0 || $y < $bottom || $y + [$site getHeight] > $top} continue
     set start [expr {(($left + $width - 1) / $width) * $width}]
     odb::dbRow_create $block keepout_row_$added $site $start $y [$row getOrient] HORIZONTAL \
       [expr {($right - $start) / $width}] $width
     incr added
   }
   puts "rows added in the square: $added"

   # UNFIXED CELL OFF THE GRID
   set root [$block findInst u_clk_core_root]
   lassign [$root getLocation] x y
   $root setPlacementStatus PLACED
   $root setLocation [expr {$x + 350}] [expr {$y + 1000}]
   detailed_placement

   lassign [$root getLocation] x y
   set master [$root getMaster]
   set inside [expr {$x >= $left && $y >= $bottom && $x + [$master getWidth] <= $right && $y + [$master getHeight] <= $top}]
   puts [format "after: (%.2f %.2f), %s the square" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
     [expr {$inside ? "inside" : "outside"}]]
   if {[catch {check_placement -verbose -report_file_name $::env(REPORT)} message]} {
     puts "check_placement: $message"
   } else {
     puts "check_placement: passed"
   }

.. code-block:: sh

   cd build/views_probe
   for trial in ../chip_trial trial_overlap; do
     ODB=$trial/chip_trial.odb REPORT=$(pwd)/keepout_place_$(basename $trial).json \
       KEEPOUT="1713.92 1520.24 2113.92 1920.24" MARGIN=60.48 openroad -exit -no_splash -threads 1 keepout_place.tcl
   done

.. list-table::
   :header-rows: 1

   * - abstract
     - u_clk_core_root after ``detailed_placement``
     - ``check_placement``
   * - released
     - moved 203.2 um to (2,176.80, 1,780.38), east of the block
     - passes, the cell having left the square
   * - with OVERLAP
     - moved 1.1 um to (1,974.72, 1,780.38), in the square
     - DPL-0011 padding on u_srio_exerciser, with the block's whole rectangle (60.48 60.48 2,174.40 1,980.72)

OpenROAD's legalizer therefore keeps an unfixed chip cell in the square once the OVERLAP shapes are there, and
pushes it out without them. Its padding check still uses the block's rectangle. The edit is fit for the hand-off
script. A chip on OpenROAD must still give the square rows of its own and set aside the padding report, so the
trial's placement check keeps its exemption.

What was not tried
~~~~~~~~~~~~~~~~~~

- Global placement with a free cell in the square was not run, so whether ``global_placement`` uses the OVERLAP
  shapes is not known.
- No placer or router other than OpenROAD's read the edited abstracts, and no chip DRC was run on the notched one.
  DESIGNRULEWIDTH and USEMINSPACING on the obstruction were not tried.
- The edited models were read by OpenSTA and OpenROAD only.
- The hazard check read the GDS, not the routed database.
- No margin was tried that takes both track directions off the outline, since it also takes the pins off the chip's
  tracks.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - trial, clock pins
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 20 s
   * - trial, supply pins (trial_models.sh)
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 12 s
   * - trial, notched obstruction
     - ``chip-trial: 18 passed, 1 failed``
     - 1 min 26 s
   * - trial, OVERLAP
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 0 s
   * - trial, notched obstruction, margin 60.96 um
     - ``chip-trial: 18 passed, 1 failed``
     - 1 min 40 s
   * - trial, released abstract, margin 60.96 um
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 32 s
   * - trial, clock, supply and OVERLAP edits
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 1 s
   * - trial, clock, supply, notch and OVERLAP edits
     - ``chip-trial: 18 passed, 1 failed``
     - 1 min 25 s

Fixes in the hand-off script
----------------------------

The three edits that the probe found fit are now made by the hand-off script, and the notch round the pins is
not. flow/handoff.tcl marks every block terminal on a clock net as a clock before ``write_abstract_lef``, which
then writes USE CLOCK on clk_core, clk_link, clk_ring and scan_clk. The terminals change in that session only, and
no database is written. The script also adds the two rectangles of the outline less the keep-out as ``LAYER
OVERLAP`` at the end of the obstructions. flow/handoff_timing.tcl puts the voltage map after ``nom_voltage`` and
turns the plain VDD and VSS pins of ``write_timing_model`` into ``pg_pin`` groups before it measures the arcs
again, and it stops if the voltage or either pin is not found.

We ran the hand-off of r3_eco with these scripts, copied its abstract and models to ``views/``, and ran the
checks and the trial on them:

.. code-block:: sh

   make handoff FLOW_VARIANT=r3_eco
   make handoff-views
   make handoff-check-selftest FLOW_VARIANT=r3_eco
   make chip-trial
   make chip-trial-selftest

The final database's MD5 sum matched that of sign-off's extraction, so ``make handoff`` took the extraction as it
was and did not run the sign-off command. scripts/model_check.tcl builds its wrapper from the ``pin`` and ``bus``
groups of the late view, so VDD and VSS have left the wrapper, and the check needed no change.

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make handoff FLOW_VARIANT=r3_eco``
     - ``handoff-check: 28 passed, 0 failed``, with every slack and clock arrival equal to the hand-off of release
       1.0
     - 8 min 28 s
   * - ``make handoff-check-selftest FLOW_VARIANT=r3_eco``
     - the plain models failed as they must at slow and at fast (2 passed, 12 failed each), and so did a missing
       view
     - 1 min 25 s
   * - ``make chip-trial``
     - ``chip-trial: 19 passed, 0 failed``
     - 1 min 24 s, of which the layout took 80 s
   * - ``make chip-trial-selftest``
     - ``chip-trial-selftest: 5 passed, 0 failed``
     - 1 min 25 s

Against release 1.0, only the intended lines of the views changed. Every ``values`` line of the six models is
the same, and the abstract and models are byte for byte those of the probe's combined run
(build/views_probe/rec_views). The GDS, both netlists, the SPEF files, the nine constraint files and the scan
chain description have the MD5 sums of release 1.0.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0
     - now
     - lines changed
   * - abstract, clock pins
     - USE SIGNAL
     - USE CLOCK
     - 4
   * - abstract, obstructions
     - Metal1 to TopMetal2 over the outline less the square
     - the same, and OVERLAP with the same two rectangles
     - 3 added
   * - each of the six models
     - VDD and VSS as plain inputs of 0 pF
     - ``voltage_map`` of VDD at 1.08, 1.20 or 1.32 V and of VSS at 0 V, VDD ``primary_power`` and VSS
       ``primary_ground`` as ``pg_pin``
     - 2 added, 7 changed

The top generator no longer notes USE SIGNAL on the clock pins or plain supply pins in the models. Every SLACK,
ARRIVAL and FIGURE line of the trial equals that of the trial on release 1.0, and the layout log differs only in
the DPL-0005 overlap report on u_clk_core_root, which is gone. ``check_placement`` still reports that cell with
DPL-0004, because the trial cuts the rows under the block's whole rectangle, and the block with DPL-0011, so the
trial keeps its placement exemption. All 355 chip wires still only abut their pins.

Sign-off was not run on these views, so its rebuilt check has not compared them, and the release run that rebuilds
them is still to come. The typical models were not compared with flat timing, as ``make handoff-check`` leaves
them out, but their values are those of release 1.0. No tool other than OpenROAD and OpenSTA has read the views.
