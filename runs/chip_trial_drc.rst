Kit DRC of the chip-level trial
===============================

The chip-level trial (*Chip-level trial of the hand-off views*) was checked so far with OpenROAD's own router
checks. ``make chip-trial-drc`` now runs the kit's DRC on the trial top with the block's layout in place. It
writes the routed trial's DEF to GDS with KLayout (scripts/chip_trial_gds.py), reading the kit's tech and cell
LEF, the abstract and the stand-in's LEF with the platform's layer map, and fills the block and every cell from
the first GDS that has it: ``build/handoff/srio_exerciser.gds`` (MD5 53c82a7f441a8367792ddc96e50969ba, equal to
r3_eco's 6_final.gds) and then the kit's sg13g2_stdcell.gds. The stand-in has no layout and stays empty. The
block GDS has its pins on datatype 2 with labels on 25, so no pin layer had to be moved. The kit's
``run_drc.py`` then runs on the whole top (2,234.88 x 2,041.20 um):

.. code-block:: sh

   run_drc.py --path=build/chip_trial/chip_trial.gds --topcell=chip_trial --run_dir=build/chip_trial/drc \
     --mp=6 --no_density --disable_extra_rules

These are the main rules without the extra ones, as sign-off runs them on the block. Density is left out because
neither the trial nor the block holds metal fill, which is the chip's own. ``run_drc.py`` exits 1 on any violation
as well as on a fault, so the target reads its merged result database (``chip_trial_chip_trial_full.lyrdb``),
prints one line per rule that fired, and fails on any marker or a missing database.

Results
-------

=================================  ==========================  ==========================
rule                               first run (no fill)         second run (fill)
=================================  ==========================  ==========================
NW.b (N-well space 0.62 um)        29                          0
NW.b1 (P-well width 1.8 um)        57                          0
NBL.d (P-well, nBuLay to N-well)   9                           0
metal1_pin_Offgrid                 8,192                       8,192
=================================  ==========================  ==========================

The first run was ``make chip-trial-drc CHIP_TRIAL_DIR=build/ct_dev2`` on the trial of commit b1b81a0 with the
views of 6dc309b, 46 min 45 s on 6 processes (``Total DRC Run time: 2791.42 seconds``), of which the angle table
alone took 1,647 s. The second was ``make chip-trial-drc`` on ``make chip-trial`` at 6fd570f with the views of
0aa5438, 50 min 47 s (``Total DRC Run time: 3032.94 seconds``). In the first run the DEF reader did not find the
abstract by its relative path and made the block a dummy cell, which the block's GDS then filled at the same R0
origin, so the layout was the same. The target now passes the path in full. The first run's deck reported:

.. code-block:: text

   Violated rules are : {'NBL.d', 'NW.b1', 'NW.b', 'metal1_pin_Offgrid'}

Every N-well marker of the first run lay in the chip's west and south margins (x 36 to 49 um, or y 39 to 57 um),
between chip cells that the trial had placed without fill, where the N-wells of two cells stood closer than
0.62 um or left a P-well strip narrower than 1.8 um. The trial now places fill cells in the margins after
routing, as the flow does in the block, and the second run has no N-well or nBuLay marker. It reported:

.. code-block:: text

   DRC metal1_pin_Offgrid 8192
   chip-trial-drc: 1 rules fired, 8192 markers

All metal1_pin_Offgrid markers are in the block, at the Metal1 pin shapes of its SRAMs. The kit's
RM_IHPSG13_1P_256x64_c2_bm_bist.gds itself has 667 of its 19,361 Metal1 pin shapes (8/2) off the 5 nm grid, for
example (349.911, 33.600) to (350.511, 34.200), and the markers are spread over all eight copies. They are pin
markers of the kit's own macro, not drawn metal of the block or the chip, and no chip-level change removes them.

Nothing fired at the block's outline, at the pin openings, at the supply stubs and rings or in the keep-out
square, and no TopMetal2 rule (TM2.bR included) fired on the chip grid beside the block's ring. The stubs into
the inner VSS ring, which the views of 6dc309b kept obstructed, were drawn only in the second run, and nothing
fired at them either.

Not checked
-----------

- Density, the extra rules and the antenna rules of the deck were not run.
- The stand-in is empty, so the square holds only the chip's wires and the clock buffer.
- LVS at chip level was not run.
