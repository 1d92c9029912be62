First flat synthesis and the core-to-link FIFO depth
====================================================

Run: ORFS synthesis of the complete RTL (flow variant ``rtl``, commit c5719d9), ``reports/.../synth_stat.txt``.

.. code-block:: text

   126379 2.29E+06 cells
    60254 4.37E+05   sg13g2_buf_1
    12145 5.95E+05   sg13g2_dfrbpq_1

Without the ABC buffers (60,254 ``buf_1`` and about 6,700 larger buffers, which the floorplan step removes) the design
has about 59,000 logic cells and 12,145 flip-flops, against the plan's 33,000 cells. The unit syntheses put most of the
excess in the checker (9,485 cells against 4,500, the 32-entry TID table with a seed and a deadline per entry) and the
link transmitter (8,523 against 6,500), with every other unit between its estimate and 1.6 times it.

The specification makes the core-to-link FIFO depth the sizing parameter, 8 to 16 entries. We set it to 8, the depth
nearest the planned size. The design is still about 27,000 cells over the plan with the depth set. We neither pad nor
cut function to meet the estimate. The locked ceiling of 64,000 cells, and the sign-off size check of 1.5 times it,
are met.

At 8 entries the workload still gives 7.995 Gb/s each way (bench run ``workload`` and ``make bench-depth8``), because the
transmitter starts a packet once 4 words or its end are visible.
