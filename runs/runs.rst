Runs
====

One row per flow run of the full design. Figures are from the flow's own reports at the stage reached, slow corner,
with the flow's estimated parasitics, not from sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - GRT overflow
     - DRC
     - area (um2)
     - record
   * - rtl, placement
     - e197f74
     - detailed placement
     - -0.97
     - -23.4
     - not measured
     - not run
     - not run
     - 2,098,310 (cells and SRAMs)
     - first_placement.rst
   * - rtl, clock tree
     - e197f74
     - clock tree with repair
     - -4.08
     - -349.0
     - 414 hold buffers inserted
     - not run
     - not run
     - not read
     - first_placement.rst

   * - fp2, placement
     - 454ce32
     - detailed placement with one setup repair
     - -0.00
     - -0.00
     - not measured (ideal clocks)
     - 0 after 13 iterations (clock nets left out)
     - not run
     - 2,016,941 (design area at global placement)
     - channels.rst

Records of single findings: l2c_fifo_depth.rst (bench), first_synthesis.rst (synthesis count).
