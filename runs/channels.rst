Channels of the SRAM column
===========================

Runs: global route of flow variant ``rtl`` at commit e197f74 (first placement, after the clock tree), and global
route of flow variant ``fp2`` at commit 454ce32 (placement only, the four clock nets left out, the project's layer
adjustments), both at four threads.

First placement
---------------

The router had not removed the overflow after 25 extra iterations (about 22,800 tracks, see *Global route of the first
placement*). We sorted the markers of its report by where they lie and which nets they name. Most sit over the macros,
where the router has no vertical capacity at all:

.. list-table::
   :header-rows: 1

   * - where
     - horizontal overflow
     - vertical overflow
   * - over a macro
     - 7,883
     - 10,161
   * - in a channel
     - 3,411
     - 755
   * - logic west of the column
     - 578
     - 14

A route of the same placement with no extra iterations names 1,131 nets in the markers over the macros. Three kinds
make up nearly all of them:

- The retry store's write data, address and controls reach all five macros, and the resizer drove each of them from
  one buffer in a channel (``wire40795``, sg13g2_buf_8, driving A_DIN[45] of RS0 to RS4 from the RS2/RS3 channel).
  Such a net can only cross the macros or run round the column's west end.
- 521 nets joined the script channel to logic that the placer had put above the column, which the router can reach
  only round the column.
- The bank registers' hold enable and other nets with loads in more than one channel.

The channels themselves were also narrow for their nets: the plan had sized them for the write nets alone, while
each pair channel carries both macros' read data as well (204 to 267 nets at a channel entry).

Fix
---

- Channels of 140, 140, 100 and 160 um, which load Metal3 and Metal5 to about half after the router's layer
  adjustments, and no cells in the 145 um left between the column and the keep-out.
- After global placement, each net that enters more than one channel gets one buffer at the entry of each channel
  (752 buffers on this placement), the read registers move beside their macro pins with the gates between (502 of
  512 read bits; the other ten have more than three gates before their register), and the macros' tie cells stand
  at their pins.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - after 5 iterations
     - after 10 iterations
     - at the end
   * - rtl, e197f74 (clock tree built)
     - 21,873
     - 18,518
     - 22,824 after 25, stopped
   * - fp2, 454ce32 (placement, clock nets left out)
     - 20
     - 14
     - 0 after 13 (39 s)

The second run leaves the clock nets out because before the tree they are single nets of over 5,000 pins. The
figure for the whole flow, with the clock trees, is in the run table.
