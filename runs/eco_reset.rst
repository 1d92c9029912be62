Functional ECO of the FIFO read positions' reset
================================================

Cause
-----

A four-state simulation of release 1.1's routed netlist that starts traffic straight after a power-up reset, with
no scan load, makes host_in_ready unknown 286 ns after CONTROL is written, then phy_tx_data, ring_out_data and
host_out_valid (``make xprop-powerup-release11``, *Project checks on the layouts before the outline*, section
*Traffic straight after power-up*). Bit 0 of the core-to-link FIFO's read position has no reset, and its
synchronous clear reaches it through a NOR of the bit and its inverse, which is 0 on silicon but unknown in
simulation. A chip integration's gate-level simulation from reset would see unknowns leave the block.

Release 1.2 gives each FIFO's read position an asynchronous clear from the read side's own reset. rtl/ is
unchanged: eco/reset_pointers.patch is applied to a copy (``make eco-rtl``), which the flow's synthesis script
maps with release 1.1's settings (``make eco-synth``). The write position keeps its synchronous clear only, since
it addresses the memory (case R20 of *SRIO link exerciser: design review*, below). The Gray pointers have no
asynchronous reset, as before.

``make release11-check`` compares r3 and r3_eco's synthesized netlists, final databases and final netlists with
the MD5 sums of release 1.1's release run (eco/release_1.1.md5), and passed on the main build. Given r3_reset's
database in place of r3_eco's, it failed as it must:

.. code-block:: text

   r3_eco/6_final.odb: FAILED
   md5sum: WARNING: 1 computed checksum did NOT match
   make: *** [mk/signoff.mk:32: release11-check] Error 1

Registers, cells and nets
-------------------------

``scripts/eco_changes.py`` compares the synthesized netlists of release 1.1 and of the patched copy register by
register and fails on any difference other than a reset pin moved from a tie cell to a named reset net or a
register split from a twin that keeps its name. It found:

.. list-table::
   :header-rows: 1

   * - register
     - change
     - reset
   * - u_c2l_fifo.rd_position[0] to [2]
     - RESET_B from its tie cell to the reset
     - link_rst_n
   * - u_c2l_fifo.rd_position[3]
     - split from u_c2l_fifo.rd_gray[3], which synthesis had merged with it while neither had a reset
     - link_rst_n
   * - u_l2c_fifo.rd_position[0] to [4]
     - RESET_B from its tie cell to the reset
     - core_rst_n

``flow/eco_reset.tcl`` (``make eco-reset``, variant r3_reset) takes a copy of r3_eco's 6_final.odb as make
rebuilds it, whose MD5 sums ``make release11-check`` compares with release 1.1's run. It times the layout on
sign-off's extraction of r3_eco and then:

- places the split flop on its twin's clock, data and scan-enable nets (the nearest scan-enable net with room
  under the fanout limit of 8, 18 um away), with SCD on its own output as the patched netlist has it, and moves the
  twin's one combinational load to it. The twin keeps its hold buffer to the far synchronizer and its scan-chain
  neighbour;
- joins each group of new reset pins to its domain's reset tree. No tree net near either group had room for four
  or five more loads, so each group got one sg13g2_buf_1 at its centre, fed from the nearest tree net with a free
  load (48 and 51 um away);
- removes the eight tie cells that no longer drive anything, and keeps the moved flops' cell names, so that the
  frozen placement and clock tree see no rename;
- legalizes the three new cells with every other cell locked, removes the wires of the nine nets whose pins
  changed, and routes them again incrementally, followed by an antenna check and a round of hold and slew repair on
  a fresh extraction of the routed result, which found nothing to repair;
- gives every net that no step touched, and whose pins lie more than 10 um from a touched net's, its wire of
  release 1.1 back. The script copies every signal net's wire before routing for this, because the detailed router
  rewrites some nets far from any change (below).

.. code-block:: text

   eco: u_c2l_fifo.rd_position[3]$_DFF_PN0_ split from u_c2l_fifo.rd_gray\[3\]$_DFF_P_ with 1 loads, scan enable net37070 18.0 um away
   eco: u_c2l_fifo.rd (link_rst_n): 4 pins on new buffer eco_reset_buffer_0 fed from net32633, 48.15 um away
   eco: u_l2c_fifo.rd (core_rst_n): 5 pins on new buffer eco_reset_buffer_1 fed from net32523, 50.652 um away
   eco: 8 reset pins moved, 1 registers split, 8 tie cells removed
   eco: 9 nets touched, wires of 6 removed: clknet_leaf_21_clock_tap_link_32 eco_reset_net_0 eco_reset_net_1 net32523 net32633 net37070 {u_c2l_fifo.rd_gray\[3\]} {u_c2l_fifo.rd_position\[3\]} {u_c2l_fifo.rd_position_next\[3\]}
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: wires of release 1.1 given back to 80150 untouched nets, 682 nets near a touched net keep the router's

The stage took 34 minutes at 8 threads, synthesis of the patched copy included, most of it in the detailed
router's pin access and first passes over the whole die.

.. image:: eco_layout_zoom.png

*The ECO's changes (make eco-picture, whole die in eco_layout.png): added cells filled red (1 and 2 the reset
buffers, 3 the split flop), removed tie cells outlined blue, new wire of the nets routed again in dark green.*

Sign-off and figures
--------------------

After ``make handoff FLOW_VARIANT=r3_reset`` and ``make handoff-views`` (handoff-check 42 of 42), the last step of
``make signoff`` ran at commit 776b16d on the main build: ``signoff run signoff/srio_exerciser_reset.toml -j 8
--release`` beside the chip-level trial, the own checks and the simulations, 02:21 to 03:02 UTC.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 684 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  rtl          6 of 6 items passed, 2119 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS srio_exerciser: 32 passed; not applicable: levels, faults

equiv proved all 11,492 register next states of the final netlist against the patched RTL's synthesized
netlist, and rtl compared it with the patched RTL. The frozen check found no change to pins, pin order, outline,
clock tree or placement beyond the except list (the split flop, a new clock sink, and the 8 tie cells), and the
ECO's goals, set before the run, hold:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - sign-off
   * - cells_added
     - at most 3
     - 3 (the split flop and two reset buffers)
   * - cells_removed
     - at most 8
     - 8 (the tie cells)
   * - cells_resized, cells_moved
     - 0
     - 0, 0
   * - nets_rerouted
     - at most 60
     - 21

Against release 1.1's release run (``signoff run signoff/srio_exerciser.toml -D variant=r3_eco -j 8 --release``
from a clean checkout of 0aa5438) and its own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow, func and capture
     - +0.0907 ns
     - +0.0907 ns
   * - hold slack, fast
     - +0.0173 ns
     - +0.0173 ns
   * - hold slack, slow
     - +0.0738 ns
     - +0.0738 ns
   * - skew at slow, clk_core and clk_link (own check)
     - 0.314, 0.270 ns
     - 0.314, 0.270 ns
   * - insertion at slow, clk_core and clk_link (own check)
     - 2.466, 2.138 ns
     - 2.466, 2.138 ns
   * - static IR drop, VDD
     - 0.111%
     - 0.111%
   * - power on test=workload, typical
     - 157.232 mW
     - 157.239 mW
   * - placed cells, registers
     - 82,404, 11,488
     - 82,399, 11,489
   * - wire length
     - 4,653,443 um
     - 4,653,926 um

Every one of the 67 figures of the own checks is the same as in release 1.1's run, and own-reset-arcs adds 12.
The new reset pins' worst recovery slack is +2.675 ns (func, slow, u_l2c_fifo.rd_position) and their worst removal
slack +1.122 ns (func, fast, u_c2l_fifo.rd_position), both on sign-off's extraction with the 5% derates. In shift
the resets are timed against scan_clk (recovery +23.73 ns, removal +1.371 ns at worst), and in capture all nine pins
are constant, as the other reset pins are. Sign-off's timing runs time the same arcs in every mode and corner, and on
the first database of the final form its reports and the own check agreed to 0.5 ps on all 108 slacks. The chip-level trial passed 24 of 24 and its self-test
10 of 10 on the new views, the four-state run from power-up passed 9,676 checks and the main one 33,193, and the
controller simulation 47,829.

What failed on the way
----------------------

- The first form of the patch cleared the write positions asynchronously as well (16 reset pins and two split
  flops). Its ECO routed clean and passed the four-state power-up run, but the review found the race of case R20,
  and the patch was narrowed to the read positions before any sign-off of that form. The goals of the sign-off
  configuration were set again for the narrower change before its first run.
- The first ECO run gave the moved flops the patched netlist's names (``$_DFF_PN0_`` for ``$_DFF_P_``). Equivalence
  proved all 11,492 registers with the new names, but the frozen check read each rename as a removed and an added
  clock sink (32 clock-tree and 16 placement changes). The script now keeps the cell names.
- The first sign-off of the final form failed on one goal: ``nets_rerouted: 75 (at most 60)``. Of the 65 nets
  whose wires changed, 56 were nets that the ECO never touched, most of them clock nets far from the change whose
  pin segments the detailed router had rewritten without their taper (``Metal2 TAPER ( 300960 953400 )`` became
  ``Metal2 ( 300960 953400 )`` on clknet_0_clock_tap_core_0). Their capacitance moved by up to 0.2 fF, and with it
  the clock arrival at the worst hold endpoint, a data input of the script store's second SRAM, so hold at the
  fast corner fell from +0.0173 to +0.0167 ns. The script now copies every signal net's wire before routing and
  gives it back to each untouched net away from the change. The second run's sign-off is the one reported above.

``make chip-trial-drc`` on the trial top with release 1.2's GDS merged in (after the chip trial of the same run,
41 minutes) gave what it gave on release 1.1: only the kit SRAM layout's Metal1 pin shapes off the grid fire.

.. code-block:: text

   DRC metal1_pin_Offgrid 8192
   chip-trial-drc: 1 rules fired, 8192 markers

A clean clone of commit 3d2b1f2 with an empty build folder and an empty HOME passed ``make ci`` in 44 minutes,
the ECO configuration's lock, design and bench groups and the unit benches on the patched sources included.

Not checked
-----------

- ``make signoff-release11`` has not been run end to end. Its extraction of release 1.1's views from commit 0aa5438
  was tried and gives the committed abstract of that commit.

- No gate-level simulation with SDF sweeps a reset across a clock edge. The race of case R20 is covered by an RTL
  model with one modelled skew and by the netlist check (*Reset race of the FIFO positions (release 1.2)*).
- The restored wires are not checked by the router in the ECO's session, only by sign-off's routing, DRC and LVS
  checks on the final database.
- The release run from a clean checkout has not been made.
