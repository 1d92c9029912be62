Acknowledgement time-out beside a clock-compensation sequence
=============================================================

Two sentences of *SRIO link exerciser: external interface* were corrected, and the timeouts run was tightened to
the first of them. The RTL is unchanged.

Corrections of the specification
--------------------------------

- Section "Acknowledgement and the window" said that the first link-request of the acknowledgement time-out comes
  after 2,051 link cycles when a clock-compensation sequence starts in the cycle in which the link-request falls
  due. No sequence can start there, because section "Column choice" ranks a pending recovery symbol above a sequence
  that is due. The sequence that delays the link-request is one that started a cycle earlier, 2,049 cycles after the
  last data column, whose second half ranks above the recovery symbol. The sentence now names that sequence.
- Section "Register map" said that after a core reset a CONTROL word reaches the core only after every other core
  word. When a ring reset overlaps the core reset, the ring sends its default CONTROL 0 ahead of the other defaults,
  which the core has just taken as well. The rule now names a CONTROL word written on the ring, which the ring always
  holds back. No run resets the core and the ring together, so that case is still not simulated.

The testbench
-------------

The timeouts run accepted a first link-request after 2,050 or 2,051 cycles at any packet. It now expects 2,051
exactly when the partner has received a complete ||K||R||R||R|| that starts 2,049 cycles after the last data column,
and 2,050 otherwise. A link-request after 2,050 cycles leaves no room for such a sequence, since it would take the
cycle of the sequence's second half, so the expectation cannot be misled by random idle.

At seeds 1 to 40 the run's first unacknowledged packet met no sequence (2,050 cycles at each), so a last part was added to place one. Random idle puts a
||K||R||R||R|| at the ports every 13 cycles or so, so the partner cannot tell a clock-compensation sequence in idle
from idle. Only a sequence inside a packet is known to be one. The part runs a looping stream of 256-byte packets
until two sequences cut into packets, which gives the period (2,000 link cycles) and the phase. It then starts a lone
64-byte packet, with its acknowledgement held, so that its last data column comes 49 cycles before a sequence is
due. The next sequence is then due 2,049 cycles after the column. An attempt that misses that cycle is ended by
releasing the held acknowledgement, so that no recovery moves the sequences.

The first form started the packet only by the moment of the ring's CONTROL write. The ring writes on clk_ring edges
(40 ns, 5 link cycles), and the period is a whole number of ring cycles, so every attempt met the same ring phase. At
seed 2 the last data column came 45, 46, 50 or 51 cycles before the sequence in all twelve attempts, and the part
missed at 30 of seeds 1 to 40. The final form puts a WAIT ahead of the packet, counted in clk_core cycles (7.518 ns),
and corrects it by the error of each attempt.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - first link-request of the acknowledgement time-out
     - 2,050 or 2,051 cycles at any packet
     - 2,051 where a sequence starts 2,049 cycles after the last data column, else 2,050
   * - a packet placed 2,049 cycles before a sequence
     - none
     - link-request after 2,051 cycles, and the sequence seen at the ports
   * - seeds 1 to 40, attempts to place the packet
     - not run
     - found at the first attempt at 5 seeds, the second at 18, the third at 12, the fourth at 5

Lines from ``make bench RUN=timeouts`` at the default seed (commit b738d9e):

.. code-block:: text

   28022.3 ns: timeouts: link-request 2050 cycles after the unacknowledged packet
   192102.3 ns: timeouts: attempt 0, WAIT 30, last data column 50 cycles before a sequence is due
   208118.3 ns: timeouts: attempt 1, WAIT 31, last data column 48 cycles before a sequence is due
   240518.3 ns: timeouts: attempt 2, sequence due 2,049 cycles after the column, link-request after 2051

The run now ends at 243 us of simulated time (0.6 s), inside the bench's watchdog of 400 us. ``make bench`` passed
12 of 12 runs.

``make bench-timeout-selftest`` builds the bench on two changed copies of rtl/ and expects the timeouts run to fail
on each. With the time-out one cycle short it fails on both link-requests. With the link-request allowed to cut into
the second half of a started sequence (``cut`` in link_tx no longer waits for ``compensation_second``) the
link-request comes after 2,050 cycles, the sequence is not completed and the run fails:

.. code-block:: text

   BENCH FAIL at 28014.3 ns: timeouts: link-request 2049 cycles after the last data column, 2050 due
   BENCH FAIL at 240502.3 ns: timeouts: link-request 2049 cycles after the last data column, 2050 due
   BENCH FAIL at 240510.3 ns: timeouts: no clock-compensation sequence started at 30059, as due

Not covered:

- The repeated link-request, which a started sequence can also delay by one cycle, is not placed beside a sequence.
  Its check still accepts 2,049 or 2,050 cycles.
- The attempts were run at seeds 1 to 40 and the default clock periods only.
