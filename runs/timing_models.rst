Timing models with on-chip variation
====================================

The hand-off gives the chip one Liberty model of srio_exerciser per corner in functional mode. In a one-off timing
session at the PHY ports, the models of fp16_eco showed up to 0.21 ns more slack than flat timing, and flat timing
matched them once the 5% derates were set to 1. This record covers the cause, the models that replace them and the
check that now compares every port group with flat timing. Every run was made on fp16_eco with
``HANDOFF_DIR=build/h_models``, on sign-off's extraction of that layout, with the scripts as committed with this
record.

Cause
-----

OpenSTA's ``write_timing_model`` moves the SDC's port delays, loads and derating factors aside while it builds a
model, and restores them afterwards. We wrote the fast model twice in one session, once with the derates of the
functional SDC (0.95 early, 1.05 late on cells and nets) and once with all four set to 1. The two files differed in
the library name only, so the derates never reach the arcs. Three smaller faults came from the same writer:

- clock-to-output arcs hold only the latest arrival, so hold at the outputs was timed with the late delay;
- each arc counts from the external source of the SDC's driving cell, so a chip timer adds the driver's delay a
  second time, on the data side and on the clock side;
- the reset arcs subtract the capture clock's latency although the resets are bounded by
  ``set_max_delay -ignore_clock_latency``, which overstated their slack by the whole insertion delay.

Fix
---

flow/handoff_timing.tcl keeps the arcs, pin capacitances and load tables of ``write_timing_model`` and measures
every value again in the same session, one corner to an openroad run, with the derates of the SDC: setup and hold at
each input from every path that starts there, clock to output from the latest and earliest arrival at each output,
and the clock tree paths from the arrivals at every register and SRAM clock pin. Each input and clock port net is
then made a lumped load of the model's pin capacitance with ``sta::set_pi_model``, and the delay of sg13g2_buf_4 into
it is taken off the values that count from that port. Each corner now has a late view (max paths) and an early view
(min paths), ``srio_exerciser_<corner>_late.lib`` and ``_early.lib``, which differ only in the clock-to-output
delays. The derivation is in *SRIO link exerciser: integration notes*, section "Timing models".

``make handoff-check`` (scripts/model_check.tcl) times every port group at slow and fast on the models, in a wrapper
netlist with the boundary constraints of the flat SDC, and flat on 6_final.odb with sign-off's SPEF. ``make
handoff`` runs it at its end. ``make handoff-check-selftest`` writes the models with flow/handoff_timing.tcl of
commit 409b4c0, which must fail the check, and gives the check a missing view, which must fail too.

The abstract now also gives the via cut area of each pin net on each cut layer (ANTENNAPARTIALCUTAREA), taken from
the routed wire in the database: 941 such lines on 355 pins, with the metal areas unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make handoff FLOW_VARIANT=fp16_eco HANDOFF_DIR=build/h_models``
     - views written, ``handoff-check: 28 passed, 0 failed``
     - 8 min 33 s, of which the functional models took 3 min 50 s a corner (3 corners side by side) and the check's
       flat timing 2 min 35 s (2 corners side by side)
   * - ``make handoff-check-selftest FLOW_VARIANT=fp16_eco HANDOFF_DIR=build/h_models``
     - the old models failed at both corners (2 passed, 12 failed each), the missing view failed
     - 1 min 54 s, flat results reused

The check's lines on the new models at slow:

.. code-block:: text

   phy_rx_data slow: 80 ports, setup flat 2.106 model 2.106, hold flat 1.915 model 1.915
   FIGURE model_optimism_phy_rx_data_slow_ps 0.01
   phy_tx_data slow: 80 ports, setup flat 3.472 model 3.472, hold flat 0.928 model 0.928
   FIGURE model_optimism_phy_tx_data_slow_ps 0.00
   ...
   clk_link slow: insertion flat 0.157 to 2.208 ns, model 0.157 to 2.208 ns
   FIGURE model_insertion_clk_link_slow_ps 0.00
   14 passed, 0 failed

and on the old models, in the self-test:

.. code-block:: text

   selftest: the plain model at slow_1p08V_125C failed as it must
     FAIL model_optimism_phy_rx_data_slow_ps: the model's slack is 225.5 ps above the flat one (setup at phy_rx_data[38])
     FAIL model_optimism_phy_tx_data_slow_ps: the model's slack is 265.2 ps above the flat one (hold at phy_tx_data[61])
     FAIL model_optimism_resets_slow_ps: the model's slack is 2139.4 ps above the flat one (setup at rst_core_n)
     FAIL model_insertion_clk_core_slow_ps: the model's insertion is 74.6 ps inside the flat range
     2 passed, 12 failed
   selftest: a missing view failed as it must

Before and after
----------------

Worst slack in ns of each port group against the functional budgets, flat and on the old and new models, and the
largest amount in ps by which any port's slack on the model exceeds the flat one. Groups named by pattern hold both
directions (host_in_* holds host_in_ready).

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - setup flat / old / new
     - hold flat / old / new
     - optimism old / new (ps)
   * - phy_rx_data
     - slow
     - 2.106 / 2.317 / 2.106
     - 1.915 / 2.036 / 1.915
     - 225.5 / 0.01
   * - phy_rx_data
     - fast
     - 3.807 / 3.897 / 3.807
     - 1.057 / 1.107 / 1.057
     - 95.1 / 0.01
   * - phy_tx_data
     - slow
     - 3.472 / 3.483 / 3.472
     - 0.928 / 1.178 / 0.928
     - 265.2 / 0.00
   * - phy_tx_data
     - fast
     - 4.010 / 4.020 / 4.010
     - 0.565 / 0.667 / 0.565
     - 112.3 / 0.01
   * - host_in_*
     - slow
     - 0.524 / 0.755 / 0.524
     - 0.996 / 1.243 / 0.996
     - 246.9 / 0.01
   * - host_in_*
     - fast
     - 2.439 / 2.534 / 2.439
     - 0.350 / 0.448 / 0.350
     - 104.2 / 0.01
   * - host_out_*
     - slow
     - 0.133 / 0.336 / 0.133
     - 0.841 / 1.117 / 0.841
     - 298.3 / 0.00
   * - host_out_*
     - fast
     - 2.189 / 2.282 / 2.189
     - 0.268 / 0.383 / 0.268
     - 123.4 / 0.00
   * - ring_in_*
     - slow
     - 14.843 / 15.093 / 14.843
     - 0.275 / 0.272 / 0.275
     - 249.4 / 0.01
   * - ring_in_*
     - fast
     - 17.298 / 17.393 / 17.298
     - 0.074 / 0.078 / 0.074
     - 95.3 / 0.01
   * - ring_out_*
     - slow
     - 16.855 / 16.822 / 16.855
     - 1.574 / 1.872 / 1.574
     - 303.0 / 0.01
   * - ring_out_*
     - fast
     - 17.999 / 17.988 / 17.999
     - 0.636 / 0.754 / 0.636
     - 120.1 / 0.01
   * - scan_in
     - slow
     - 2.834 / 3.034 / 2.834
     - 0.763 / 0.795 / 0.763
     - 240.7 / 0.00
   * - scan_in
     - fast
     - 4.420 / 4.504 / 4.420
     - 0.271 / 0.288 / 0.271
     - 93.2 / 0.01
   * - scan_out
     - slow
     - 4.059 / 4.177 / 4.059
     - 0.482 / 0.670 / 0.482
     - 229.2 / 0.00
   * - scan_out
     - fast
     - 4.911 / 4.959 / 4.911
     - 0.164 / 0.242 / 0.164
     - 96.1 / 0.00
   * - resets
     - slow
     - 8.041 / 9.433 / 8.041
     - none
     - 2139.4 / 0.00
   * - resets
     - fast
     - 9.213 / 9.815 / 9.213
     - none
     - 933.4 / 0.00

Clock arrival at the registers in ns, earliest to latest, counted from the clock's source edge:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flat
     - old model
     - new model
   * - clk_core
     - slow
     - 0.162 to 2.490
     - 0.211 to 2.416
     - 0.162 to 2.490
   * - clk_link
     - slow
     - 0.157 to 2.208
     - 0.203 to 2.145
     - 0.157 to 2.208
   * - clk_ring
     - slow
     - 0.696 to 0.922
     - 0.787 to 0.938
     - 0.696 to 0.922
   * - clk_core
     - fast
     - 0.069 to 1.098
     - 0.089 to 1.065
     - 0.069 to 1.098
   * - clk_link
     - fast
     - 0.065 to 1.063
     - 0.086 to 1.031
     - 0.065 to 1.063
   * - clk_ring
     - fast
     - 0.290 to 0.393
     - 0.323 to 0.395
     - 0.290 to 0.393

The flat latest arrivals at slow (2.490 ns on clk_core, 2.208 ns on clk_link) are the insertion delays of the own
clock-tree check. The old models overstated the group slack by up to 0.30 ns. Two worst slacks read lower on them
(ring_out setup and ring_in hold at slow), where the driver counted twice outweighed the missing derates, while
other ports of the same groups were still optimistic by 0.25 and 0.30 ns. The old clock tree arcs put the latest
arrival on clk_core and clk_link 63 to 74 ps early at slow, and every earliest arrival 20 to 91 ps late.

Not checked
-----------

- test_mode and scan_en are held constant by case analysis in functional mode, so neither view times them. The check
  passes those groups only because no port of them is timed in either view.
- The typical models were not compared with flat timing on this layout; see the typical corner on r3_eco below.
- The arcs are exact for sg13g2_buf_4 at every input and 20 fF at every output. Other drivers and loads, the load
  curve of the output tables away from 20 fF and the output transitions (taken from ``write_timing_model`` in both
  views) were not compared.
- Shift and capture have no models, as before.
- The views in views/ were not replaced on fp16_eco. The committed views are those of r3_eco, written by ``make
  handoff`` and ``make handoff-views``, and sign-off's ``rebuilt`` check in the release run found them equal to
  those it had just built (7 of 7, *Release sign-off and clean rebuilds*).
- No chip-level run has read the new models or the cut areas of the abstract.

Typical corner on r3_eco
------------------------

``make handoff-check`` compares the slow and fast models only. At commit 3f3aa53 we ran it once more on the main
build's hand-off of r3_eco with the typical corner added on the command line,
``make handoff-check FLOW_VARIANT=r3_eco MODEL_CHECK_CORNERS="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"``
(3 minutes at one thread). It timed every port group flat at typical with sign-off's typical SPEF and on the
typical late and early views in the wrapper:

.. code-block:: text

   == model_check typ_1p20V_25C
   phy_rx_data typical: 80 ports, setup flat 3.171 model 3.171, hold flat 1.386 model 1.386
   phy_tx_data typical: 80 ports, setup flat 3.959 model 3.959, hold flat 0.679 model 0.679
   host_in typical: 67 ports, setup flat 2.141 model 2.141, hold flat 0.376 model 0.376
   host_out typical: 67 ports, setup flat 1.693 model 1.693, hold flat 0.411 model 0.411
   ring_in typical: 18 ports, setup flat 16.552 model 16.552, hold flat 0.16 model 0.16
   ring_out typical: 18 ports, setup flat 17.176 model 17.176, hold flat 1.308 model 1.308
   scan_in typical: 8 ports, setup flat 4.091 model 4.091, hold flat 0.409 model 0.409
   scan_out typical: 8 ports, setup flat 4.489 model 4.489, hold flat 0.278 model 0.278
   resets typical: 3 ports, setup flat 8.894 model 8.894, hold flat none model none
   clk_core typical: insertion flat 0.095 to 1.579 ns, model 0.095 to 1.579 ns
   clk_link typical: insertion flat 0.106 to 1.360 ns, model 0.106 to 1.360 ns
   clk_ring typical: insertion flat 0.431 to 0.589 ns, model 0.431 to 0.589 ns
   14 passed, 0 failed
   handoff-check: 42 passed, 0 failed

No group is optimistic at typical (at most 0.01 ps, against the 1 ps tolerance), and the slow and fast items
passed as in the hand-off run. scan_en and test_mode are held by case analysis here too, as at the other corners.
The default check still leaves typical out, since the flow files of the release are not changed after its run.

The specification's input driver is counted once: the wrapper drives each model pin through sg13g2_buf_4, as the
flat run drives the port, and the model's arcs start at the pin. A view written with several corners loaded
would give the fast view the slow delays; each corner's view is written in an OpenROAD session of its own (one
corner's Liberty files read, ``make handoff``).
