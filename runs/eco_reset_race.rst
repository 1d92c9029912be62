Reset race of the FIFO positions (release 1.2)
==============================================

Release 1.2 gives the read position of ``async_fifo`` an asynchronous clear from the read side's own reset, while
the write position and both Gray pointers keep their synchronous clears. *SRIO link exerciser: design review*, case
R20, showed that an earlier form of the change, which also cleared the write position asynchronously, lets a reset
asserted just before a pushing write edge move the memory's write address (slot(wr_position)) under the push while
wr_ready, on the same reset net, has yet to drop it, so the word lands in slot 0 over an unread word that the far
side pops before its own clear starts.

We added two checks for that race: an RTL sweep of resets around transfer edges with a modelled reset skew, and a
structural check of the reset flops in the fan-in of the FIFO memories. Both run on the patched copy of the sources
(``make eco-rtl``, build/eco/source/rtl), and each has a self-test that rebuilds the earlier form from committed
files.

Reset sweep
-----------

The testbench (tests/units/async_fifo_reset_race_tb.sv) runs four FIFOs at once: DEPTH 8 and DEPTH 12, each with the
core writing at 7.518 ns and the link reading at 8.0 ns and the other way round. The block instantiates DEPTH 8 from
core to link and DEPTH 12 from link to core.

- The make rule compiles a copy of the FIFO in which every position flop with an asynchronous clear takes it from
  its own variable (wr_position_rst_n, rd_position_rst_n). The testbench drives that variable RACE_SKEW (0.3 ns)
  ahead of the port's reset, which reaches the flags, the clear, the reset delay and both far-reset synchronizers.
  The writer's and reader's enables drop 0.3 ns after the first own edge of their own reset.
- Each reset is of one side alone, asserted at an offset from that side's next own edge at which a push (write
  side) or a pop (read side) is due. Offsets step by 10 ps within 1 ns of the edge and by 100 ps over the rest of
  half a period, 255 or 261 offsets per pass and side, four passes (RACE_PASSES). Three resets in four wait for a
  state in which slot 0 holds the next or the second unread word and the push goes to another slot.
- Every reset is held for 320 ns and released 0.2 ns after an own edge. The next one follows once both clears have
  ended and 100 to 200 ns of traffic have passed. The writer pushes with 95% probability and the reader pops with
  80%, in packets of 1 to 6 words.
- The scoreboard keeps the word last pushed for every position. A word popped while rd_far_reset is 0 must be that
  word and not yet popped, and a packet whose end mark is popped after a wrong word is reported as a wrong packet.
  A pop at an edge after the reader's own reset has reached the position flops is counted but not checked, because
  the reader is cleared by the same reset (review case R24). The reader's clear discards every unread word, and
  after the last reset every pushed word must have been popped.
- A run with no reset inside the skew window before a push or a pop fails on coverage, so a skew of 0 fails.

The earlier form is rebuilt by tests/units/async_fifo_reset_race_write_clear.patch, applied to the patched copy. Its
code is the same as the earlier form's source in the build area, outside the repository. The self-test passes only
if that form fails with wrong words after write resets and with no other error.

Netlist check
-------------

scripts/fifo_reset_fanin.py reads a flat netlist with the kit's Liberty views and walks back from the D pin of every
``u_c2l_fifo.memory`` and ``u_l2c_fifo.memory`` flop through combinational cells to the storage cells, ports and tie
cells that drive it. A storage cell in that fan-in whose clear or preset pin is on a net that is not tied fails the
check, unless it is one of those below, each of which reaches the memory only through wr_push. A line it cannot
parse, a cell or pin missing from the Liberty views, an undriven net or a FIFO without memory flops also fails it.

.. list-table::
   :header-rows: 1

   * - FIFO
     - allowed reset flops in the D fan-in
     - reason
   * - both
     - wr_ready
     - drops wr_push
   * - both
     - ``u_wr_far_reset_sync``
     - drops wr_push through wr_clear
   * - both
     - the other FIFO's ``u_rd_far_reset_sync``
     - synthesis merges it with the write side's synchronizer, which has the same clock, input and reset
   * - core to link
     - ``u_script_engine.out_valid``
     - reaches wr_en only, which drops wr_push
   * - link to core
     - ``u_link_rx.fifo_wr_en``
     - is wr_en

The self-test makes three copies of the netlist. In the first, the RESET_B pin of ``u_c2l_fifo.wr_position[1]`` is
moved from its tie cell to the net on the RESET_B pin of ``u_c2l_fifo.wr_ready``. The second has a line that cannot be
parsed, and in the third the memory flops are renamed. Each copy must fail with its own line.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - checks
   * - ``make eco-reset-race``
     - sweep on the patched copy, must pass
   * - ``make eco-reset-race-selftest``
     - sweep on the earlier form, must fail with wrong words after write resets only
   * - ``make eco-reset-race-release11``
     - sweep on release 1.1's rtl/async_fifo.sv, must pass
   * - ``make eco-reset-fanin``
     - netlist check on r3_reset's 6_final.v, or on RESET_FANIN_NETLIST
   * - ``make eco-reset-fanin-selftest``
     - the three bad copies of the same netlist must fail

Results
-------

Sweep at 0.3 ns of skew, four passes, on one thread each:

.. list-table::
   :header-rows: 1

   * - FIFO source
     - resets, write / read
     - inside the skew window
     - words checked
     - wrong words
     - wrong packets
     - unchecked pops, with another word
     - verdict
     - time
   * - patched copy (final form)
     - 4128 / 4128
     - 464 / 464
     - 122221
     - 0
     - 0
     - 496, 429
     - pass
     - 74 s
   * - earlier form (patch)
     - 4128 / 4128
     - 464 / 464
     - 121910
     - 311, all after write resets
     - 150
     - 496, 429
     - fails, as it must
     - 78 s
   * - release 1.1
     - 4128 / 4128
     - 464 / 464
     - 122221
     - 0
     - 0
     - 496, 0
     - pass
     - 94 s

The wrong words in the earlier form come from write resets 0.24 to 0.30 ns ahead of the edge, inside the 0.3 ns
window, at all four FIFOs (75, 82, 78 and 76). Two lines from its log:

.. code-block:: text

   ERROR wrong word: DEPTH 8, write 7.518 ns, read 8.0 ns: write reset at -0.280 ns from the edge at 101992.947 ns:
     position 8 (slot 0) popped at 101996.000 ns gave word 3826 end 0, pushed word 3822 end 1
   ERROR wrong packet: DEPTH 8, write 7.518 ns, read 8.0 ns: write reset at -0.280 ns from the edge at 101992.947 ns:
     the packet ended by word 3823 at 102004.000 ns reached the reader with a wrong word

The unchecked pops show the read side's own asynchronous clear at work. At a popping edge inside the skew window the
read position is already 0 while rd_valid still holds, so in both forms with that clear the reader takes slot 0's
word (429 of 496 times) in the cycle its own reset arrives. Release 1.1 gives the right word there. With skew 0 (one
pass) the earlier form passes the word checks and fails on coverage alone.

Netlist check:

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - r3_reset 6_final.v (the ECO's routed netlist, ``make eco-reset-fanin``)
     - pass, 568 and 840 memory flops, 3 allowed reset flops each
     - 8 s
   * - r3_reset 1_2_yosys.v (synthesis of the patched copy, ``make eco-synth``)
     - pass, the same flops
     - 14 s
   * - release 1.1, r3_eco 6_final.v
     - pass
     - 8 s
   * - synthesis of the earlier form (build area only)
     - fails on wr_position[0] to [2] of ``u_c2l_fifo`` and [0] to [4] of ``u_l2c_fifo``
     - 12 s
   * - r3_reset 6_final.v of the earlier form, routed before the final patch and since replaced
     - fails on the same eight flops
     - 10 s
   * - ``make eco-reset-fanin-selftest`` on r3_reset 6_final.v, on its synthesis and on release 1.1's routed netlist
     - each bad copy fails with its own line
     - 18 to 20 s

The routed netlist gives the same list as the synthesized one:

.. code-block:: text

   u_c2l_fifo: 568 memory flops, 646 storage cells in the D fan-in, 643 of them without a reset, other sources: none
     allowed u_c2l_fifo.wr_ready$_DFF_PN0_ (sg13g2_sdfrbpq_1) reset by core_rst_n: wr_ready
     allowed u_l2c_fifo.u_rd_far_reset_sync.q$_DFF_PN0_ (sg13g2_sdfrbpq_1) reset by core_rst_n: far-reset synchronizer
       merged with the link-to-core read side's
     allowed u_script_engine.out_valid$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) reset by core_rst_n: script engine's word valid,
       through wr_en
   fifo_reset_fanin: PASS

The earlier form's synthesis fails like this:

.. code-block:: text

   u_c2l_fifo: 568 memory flops, 646 storage cells in the D fan-in, 640 of them without a reset, other sources: none
   FAIL u_c2l_fifo: u_c2l_fifo.wr_position[1]$_DFF_PN0_ (sg13g2_sdfrbpq_1) reset by core_rst_n drives the D pin of
     u_c2l_fifo.memory[2][0]$_DFFE_PP_

Not covered
-----------

- No gate-level reset sweep with SDF was run. The RTL model's single 0.3 ns lead of the position flops stands in for
  the reset tree, so the sweep shows the mechanism and not the window of the routed design at any corner.
- The model writes the whole word to slot 0. The slots that a real decoder passes through on its way to 0 are not
  modelled, and no flop samples a changing input or goes metastable.
- An allowed flop can still make the memory and the pointer flops disagree about one push when its reset arrives
  inside the sampling window of the edge. Release 1.1 has the same exposure, and neither check covers it.
- The unchecked pops rely on every flop that takes rd_data being cleared by the read side's reset.
- Both resets together are not swept here.
- The netlist check follows D pins only and knows the allowed flops by name, so a renamed flop fails the check
  rather than passing it.
