First route of the full design
==============================

Run: flow variant ``fp2`` at commits 454ce32 (placement) to f1ff707 (cell names), ``NUM_CORES=4`` up to the clock
tree and 8 from global routing on, then ``make eco FLOW_VARIANT=fp2`` (variant ``fp2_eco``). The clock tree step
ran the trunk hooks of commit 2d486c9 and gave the same database (same checksum) as a later run of the committed
hooks.

Stages
------

.. list-table::
   :header-rows: 1

   * - step
     - time (min:s)
     - peak memory (GB)
     - result
   * - global placement and hooks
     - 10:21
     - 1.2
     - 502 read registers beside their pins, 752 channel buffers
   * - resizer
     - 3:26
     - 0.7
     -
   * - setup repair and detailed placement
     - 4:57
     - 0.8
     - WNS -2.92 to -0.00 ns (ideal clocks)
   * - clock tree with trunks, post-tree repair
     - 8:14
     - 1.1
     - 267 hold buffers, setup +0.003 ns
   * - global route and repair
     - 29:45
     - 2.1
     - no overflow in 140 s; setup -0.31 to +0.01 ns
   * - detailed route
     - 49:46
     - 5.2
     - 0 violations after the last iteration, 0 antenna violations
   * - final report
     - 8:16
     - 2.7
     - setup +0.11 ns, design area 2,167,065 um2 (55%)

The router's lines:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2267297        644862           28.44%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Left after routing
------------------

The final report listed 3 slew, 7 fanout and 18 capacitance violations and 4 hold misses. Most capacitance misses are
retry bank registers, which now stand beside their macro pins and drive the 784 um back to the bank mux. The
fanout misses include one clock buffer with 12 loads. The flow's hold repair at global route stopped on
``u_retry_store.bank_data[0][142]/SCD`` at -0.547 ns, a scan path between two bank registers in a channel. With
both corners loaded the flow reads it worse than sign-off does, one corner at a time (-0.21 ns at the fast corner).

Routed repair
-------------

``flow/eco.tcl`` repairs the routed database in one round: extraction with the platform's rules, repair_design,
the clock nets over 8 loads split, hold repair with 0.05 ns of margin, detailed placement, and the wires of every
net whose pins changed destroyed and routed again. The first try stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1865.115, 526.47) end=(1868.16, 527.1), layer Metal2 on net net479

All such wires ended on SRAM pins, so the second try routed every net of a macro again as well (2,720 nets), and
stopped on the same error at the block pins (``ring_out_data[2]``, ``host_out_data[16]``, ``phy_tx_data[23]``). The
third try also routed every port net again (3,075 nets); its first iteration reported 287,756 violations at 70%,
against 16,001 at 50% in the full route, so we stopped it as not converging. Those nets probably lacked guides,
since the incremental global route covers only the nets whose pins changed.

The fourth try (commit ffc2f3d) removes every wire after the repair and routes the whole block again from a fresh
global route. It inserted 26 buffers for 2 slew, 6 fanout and 18 capacitance violations, 2 clock buffers and 5 hold
buffers, and its detailed route ended with 0 violations in 36 minutes at six threads. Its own report after the
reroute:

.. code-block:: text

   worst slack max 0.03
   worst slack min -0.31
   [INFO ANT-0002] Found 1 net violations.

The reroute undid part of the repair: the new wires gave 7 slew and 9 fanout misses and one antenna violation,
and hold reads -0.31 ns with both corners loaded. The layout (variant ``fp2_eco``, GDS written) has not been
through sign-off. Repairing once more after the reroute, or keeping the repaired nets' guides, is the next step.
