==================================
SRIO link exerciser: design review
==================================

The plan was worked through concrete cases before any design work: ordinary traffic, limits and errors, mode changes, area and pins against the floorplan, and every budget recomputed. Cases R1 to R15 failed against the first plan. Cases S1 to S6 came from a second pass over the fixed plan and the specification. Each row gives the failing case, its severity, the fix now in *SRIO link exerciser: plan* and *SRIO link exerciser: external interface*, and the run that covers it.

The testbench runs are named by their plusarg, and the other checks by their make target. The run column gives the latest result. Testbench runs pass in sign-off on the RTL and on the synthesized and final netlists of release 1.3's layout r4_eco. Every other result is from r4_eco, recorded in *Layout of release 1.3*, unless the row names an earlier layout. Cases S7 to S9 were found after the RTL was written, by the first integrated bench runs and by reading the RTL against the specification, case S10 by the first global route, case S11 by the DRC deck on the first GDS, and cases S12 and S13 by sign-off on the second layout. Cases R20 to R30 were worked through the RTL change of release 1.2, the asynchronous clear of the FIFO positions, from the specification, the plan and the change alone. R20 failed against the first form of the change, which also cleared the write positions at once, and R21 and R22 hold for release 1.1's FIFO as well. The other cases found no fault: a core or a link reset alone in mid-traffic with a pointer about to wrap (R23, R24), both resets at one instant and released in either order (R25), a reset just after a pushing edge (R26), the Gray pointers' one-step rule at the far side (R27), scan shift and capture, where the new reset pins sit on the domain reset that test mode holds inactive (R28), power-up from a reset alone (R29) and the rest of the plan's reset rules (R30). Cases R31 to R35 are faults of release 1.2 seen at the ports or in its netlist, and R33 failed against the first form of the fix of R31 and R32.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - run
   * - R1
     - The partner sends NREADs back to back, one every 2.5 link cycles, and each response takes 34 link cycles. The 8-entry response queue fills, the checker must stall or drop, the link-to-core FIFO fills, and the receiver still answers packet-accepted.
     - serious
     - A packet that finds the link-to-core FIFO without room is dropped, marked bad at its end and answered with packet-retry. The response credits of S1 keep the queue from filling at all.
     - test=flood, every request answered once and no accepted packet lost
     - passed (test=flood)
   * - R2
     - Clock compensation added in the PCS after the column choice either never goes out under sustained traffic or holds a recovery symbol for two cycles, which gives 9 + 2 = 11 link cycles against the limit of 10.
     - serious
     - Idle and clock compensation are one ranked source of the column choice. The sequence is requested 1,000 columns early and yields to a pending recovery symbol until it starts. The worst case is 9 + 1 = 10.
     - test=recovery with compensation forced in each of the two cycles before the symbol, test=workload for the compensation interval
     - passed, worst 10 cycles (test=recovery)
   * - R3
     - With a start threshold of 8 words at FIFO depth 8, the transmitter idles 4 to 5 cycles between 256-byte packets, which gives about 7.1 Gb/s against the goal of 7.9.
     - serious
     - The transmitter starts a packet once its last word is in the FIFO or four words are, at any depth.
     - test=workload at the built depth of 8 (make bench, and make bench-depth8, which sets the same depth), FIGURE tx_gbps
     - passed, 7.995 Gb/s (test=workload)
   * - R4
     - A packet-retry arrives while packet 7 is half sent. The restart cuts it, slot 7 holds 20 of 35 words with no length, and every replay sends a truncated packet.
     - serious
     - The cut packet's remaining words are copied from the FIFO into its slot without being sent. Slots record their length, and replays send whole slots.
     - test=recovery with a retry in mid-packet, make model (transmit pipeline)
     - passed (test=recovery)
   * - R5
     - With 33 requests outstanding and slow responses, TIDs wrap onto live entries of the 32-entry table and responses match the wrong request.
     - serious
     - The checker keeps a free list of TIDs. The engine takes a TID before each request and waits while none is free.
     - test=outstanding with more than 32 outstanding requests and slow responses
     - passed (test=outstanding)
   * - R6
     - The controller's scan leg is enabled by a signal synchronized in scan_clk. scan_clk stops for capture, so both capture pulses meet a closed leg, and back in shift the core and link chains miss the first two shift pulses.
     - serious
     - No enable is synchronized in scan_clk. The mux select is a flop in the functional clock (see S6), and the tester changes scan_en and test_mode only while scan_clk is low.
     - make occ-sim, make own-scan-sim through every chain
     - passed, make occ-sim with 47,829 checks and make own-scan-sim with all 8 chains flushed
   * - R7
     - test_mode falls 2.0 ns into a 3.76 ns high phase of clk_core and passes straight to the controller output, which gives every core flop a 1.76 ns pulse.
     - serious
     - test_mode is synchronized in the functional clock and acts only through the gate's latch enable. The mux switches only with both legs stopped.
     - make occ-sim, changing test_mode and scan_en at every phase of both clocks
     - passed (make occ-sim)
   * - R8
     - rst_link_n after 10 of 20 words of a packet makes the engine resume at word 10, and the transmitter sends payload as a header with a good CRC. rst_core_n released in mid-packet lets a packet without a header be accepted.
     - serious
     - A FIFO reset is a packet boundary at both ends. The writer restarts the packet from its header, the receiver answers packet-retry to a packet that began during the reset, and the reader discards a partial packet.
     - test=resets, with the reset in each cycle of a transfer between clocks
     - passed (test=resets)
   * - R9
     - Gray pointers bounded at one destination period (8.0 ns) while the source steps every 7.518 ns. Bit 0 late by 7.9 ns and bit 1 early let the reader see index 7 while the pointer is at 6.
     - serious
     - Gray pointer buses are bounded at 6.0 ns and qualified words at one destination period.
     - sign-off timing of the crossings in functional and capture modes
     - passed, sign-off's crossings and timing checks in every mode
   * - R10
     - After rst_link_n alone our transmitter restarts at ackID 0 while the partner expects 17. The link-response then gives 17, which is not outstanding, and recovery fails for good.
     - serious
     - Each time the link comes up the transmitter sends link-request/input-status before its first packet and, with its window empty, takes the returned ackID as its next one.
     - test=link_reset with a partner whose next ackID is not 0
     - passed (test=link_reset)
   * - R11
     - rst_core_n clears the core's copy of the configuration while the ring still reads back the programmed value.
     - minor
     - The ring side sends every configuration word again when the far side leaves reset.
     - test=resets, reading back the configuration in effect after each reset
     - passed (test=resets)
   * - R12
     - A 60 um channel gives 284 east-west tracks, and the channel of RS4 and the capture store needs 278 nets before clock, scan and hold buffers. Wider channels for eight SRAMs do not fit under the keep-out.
     - serious
     - The capture store moves to the north edge and seven SRAMs remain in the column. Retry pairs share DIN and ADDR. Channels of 70, 70, 50 and 90 um follow from track counts, and the column is 1,112 um of the 1,289 um available.
     - global route of the first placement, with its congestion map
     - overflowed on the first placement and fixed by S10. r3's global route ends without overflow, and its congestion map is in the record
   * - R13
     - host_in_ready decided by the script engine 1 mm away makes a combinational path to an output port. The same pass also charged the launch clock's insertion to the host and PHY budgets, which does not apply because they count from the mean clock arrival at the port registers (but see S3).
     - serious
     - Every host and PHY output comes straight from a register beside its pin, and host_in_ready is decided a cycle early.
     - sign-off timing of the host and PHY ports
     - passed in sign-off, with port skew at most 0.133 ns in functional mode
   * - R14
     - Clock to A_DOUT is 5.04 to 5.46 ns at the slow corner (5.73 ns with OCV), so the read budgets are 1.56 ns (core) and 2.03 ns (link), not 1.83 and 2.3 ns. A 5:1 bank mux fed from three channels ahead of the register breaks the plan's own rule.
     - minor
     - The budgets are corrected. Each retry bank's output is registered in its channel and the bank mux follows, adding one replay stage outside the recovery loop.
     - placed timing at the slow corner
     - -0.97 ns on the first placement, fixed by placing each read register beside its macro pin. Setup +0.124 ns at slow in sign-off
   * - R15
     - SRAM address and control hold is 0.31 to 1.38 ns at the slow corner and up to 0.64 ns at the fast corner, so about 600 SRAM inputs need delay cells that neither the estimate nor the channels allowed for.
     - minor
     - Hold ranges are corrected, SRAM clock pins are clocked up to 0.3 ns ahead of the registers beside them, and about 1,000 hold cells are counted.
     - hold at the fast and slow corners after the clock tree
     - passed in sign-off, hold +0.023 ns at fast and +0.154 ns at slow
   * - S1
     - Requests and responses share one blocking path. With the partner flooding us with requests, the checker stalls on a full response queue, the link-to-core FIFO backs up behind the requests and the responses that would free the partner's side wait behind them, so the link can deadlock.
     - serious
     - The receiver accepts a request that needs a response only with a response credit (8, one per queue entry) and retries it otherwise. Credits return when the response is written towards the link or the request is dropped, so the queue never fills.
     - test=flood, with the partner retrying our requests while flooding us with its own
     - passed (test=flood)
   * - S2
     - A reset of one domain clears the FIFO pointers asynchronously while the other side still reads them, so a Gray pointer can jump by many bits under the far side's synchronizer.
     - serious
     - Pointers have no asynchronous reset. Each side clears them synchronously from its own delayed reset or the synchronized far reset, so a pointer changes only at its own clock edge and falls to zero only after the far side sees the reset.
     - test=resets in each cycle of a transfer, the FIFO unit test
     - passed (test=resets, FIFO unit test)
   * - S3
     - The PHY budgets leave out the clock insertion delay, but the PHY refers its timing to clk_link at the block pin. Receive hold can then fail after a clean sign-off, and transmit setup has only 4.56 - 2.7 = 1.86 ns from the register's clock pin to the output pin.
     - serious
     - The 2.7 ns insertion limit comes from this budget. The PHY ports are also timed against clk_link at its pin with propagated insertion, at every corner, by our own timing script, and receive hold is fixed with delay cells.
     - make own-phy-timing, sign-off timing
     - passed, receive hold at the pin +0.401 ns at typical (make own-phy-timing), after -1.162 ns on the first routed layout
   * - S4
     - After a link reset alone the receiver expects ackID 0 while the partner continues its sequence, so every packet is refused.
     - serious
     - The receiver keeps its expected ackID through a link reset alone. It is cleared only when all three reset pins are low together.
     - test=link_reset with a partner that continues its ackID sequence
     - passed (test=link_reset)
   * - S5
     - A TID is reused while a response to its earlier request can still arrive, after a time-out or a core reset, and the old response matches the new request.
     - serious
     - A TID that times out, and every TID after a core reset, is held for one more time-out period before it is free again. A response to a held or free TID is counted as late and dropped.
     - test=outstanding with a time-out and a late response, and a core reset with requests outstanding
     - passed (test=outstanding)
   * - S6
     - The controller's mux can switch away from a running functional clock and cut a pulse short.
     - serious
     - The mux select is a flop in the functional clock that changes only while the gate is closed and no capture is pending.
     - make occ-sim at every phase
     - passed (make occ-sim)
   * - S7
     - The partner sends 256-byte NWRITEs back to back. The write side of the 8-entry link-to-core FIFO sees the read pointer about 6 cycles late, so its level reaches 7 in every packet although the checker keeps pace. The receiver finds no room, cuts the packet and answers packet-retry, and the replay meets the same lag, so inbound traffic stops (0.31 Gb/s).
     - serious
     - The link-to-core FIFO has 12 entries, 4 words more than the round trip.
     - test=workload, rx_gbps
     - passed, 7.995 Gb/s
   * - S8
     - A packet-retry in column 1 of a received pair behind a packet-accepted in column 0, or after a burst of acknowledgements, reaches the transmitter one or more cycles late, because the receiver handed over one symbol per cycle. With a compensation sequence already started the recovery response is 11 link cycles or more.
     - serious
     - The receiver presents both symbols of a pair in one cycle, and stage 6 takes them in column order, each on the state the first leaves.
     - link_rx and link_tx unit benches, test=recovery
     - passed, 10 cycles
   * - S9
     - With the host out drain stalled, the capture store freed a record as its words moved into the drain registers, so 65 records were kept where the store holds 64.
     - minor
     - A record's slot is freed only when the host takes its last word on host out.
     - test=capture, checker unit bench
     - passed
   * - S10
     - The first placement does not route: about 22,000 tracks of overflow over the SRAM column. Nets that reach macros in more than one channel (the retry store's shared write data, address and controls, the bank registers' hold enable) and logic placed above the column can only cross the macros, which block Metal1 to Metal4, and the channels were sized without both macros' read data.
     - serious
     - Channels of 140, 140, 100 and 160 um from the nets at each channel entry, no cells between the column and the keep-out, one buffer at the entry of each channel that a net enters, and the read registers and tie cells beside their macro pins.
     - global route of the placement with the new channels
     - passed, no overflow
   * - S11
     - The retry macros RS1 and RS2, and RS3 and RS4, abut back to back. Their edge Metal2 shapes then stand 50 nm apart, and the kit's deck finds 1,290 Metal2 spacing errors (M2.b) along each of the two seams.
     - serious
     - The backs stand 2 um apart, with a placement blockage between.
     - DRC deck in sign-off on the next GDS
     - passed, no M2.b marker from the second GDS on
   * - S12
     - The inserted scan flops take scan_en as their shift enable. A tester that lowers test_mode before scan_en, as the resets run does, leaves the flops shifting their chains for 200 ns under running functional clocks, which the RTL, with no chains, does not do. The layout's netlist then puts a garbled record on the host port.
     - serious
     - The scan flops' shift enable is scan_en AND test_mode, one gate at the root of the enable tree.
     - gate simulation of test=resets in sign-off, on the synthesized and final netlists
     - passed, 18 of 18 gate simulation runs on the synthesized and final netlists, after failing on the second layout
   * - S13
     - Cells legalized against the lower corners of the capture store leave less than 1.8 um of PWell between their NWell and the macro's (NW.b1, two markers on the second GDS).
     - minor
     - The 5 um pin-edge strips of every SRAM reach 3 um past both ends.
     - DRC deck in sign-off on the next GDS
     - passed, no NW.b1 marker from the third layout on (*Third layout: scan enable, read registers, routed repair*)
   * - R20
     - With the write position cleared asynchronously too, a core reset asserted 0.268 ns before a pushing clk_core edge moves the core-to-link FIFO's write address to slot 0 while the push is still enabled, since the reset reaches the position flops before wr_ready. The word meant for slot 4 lands in slot 0 over the next packet's header, the link side pops it before its own clear starts as a one-word packet, and the transmitter sends a payload word as a header with a good CRC and keeps it in the retry store. The same race in the link-to-core FIFO ends a packet with a wrong last word. An RTL model with 0.3 ns of reset skew gave 13 packets with a wrong word in 9,269 resets, and none with release 1.1's FIFO.
     - serious
     - Only the read positions are cleared asynchronously. The write position, which addresses the memory, keeps its synchronous clear, so a reset can only drop the push, as in release 1.1.
     - make fifo-reset-race (resets swept around pushing and popping edges with the reset skew), make fifo-reset-fanin (no flop on a domain reset in the fan-in of a FIFO memory flop but wr_ready and the far-reset synchronizers)
     - passed on the final form, 0 wrong words in 8,256 resets, and failed on the first form with 311 (make fifo-reset-race and its self-test); make fifo-reset-fanin passed on r3_reset and on r4_eco, and failed on the first form at its eight write position flops (*Reset race of the FIFO positions (release 1.2)*)
   * - R21
     - After a reset of one side the far side clears through its two-flop synchronizer, so it still pushes or pops until its third edge (7.5 to 15.0 ns on the core side, 8.0 to 16.0 ns on the link side), while the plan said that either reset asserts asynchronously on both sides' pointer logic.
     - minor
     - The plan and the interface now state what is built: the far side clears at its third edge, and a word that it moves before then belongs to the packet that the reset abandons. An asynchronous far assertion is not used, because it would bring an unsynchronized reset edge into logic that is not in reset.
     - test=resets in each cycle of a transfer, make fifo-powerup (far side cleared at its third edge)
     - passed (test=resets, make fifo-powerup)
   * - R22
     - In the first cycle of a clear caused by the far reset the registered flags still show their old values while the far-reset flag is 1, so a handshake can complete on ready or valid alone and its word is dropped.
     - minor
     - The far-reset flag overrides ready and valid in the same cycle, as the interface states. Every user qualifies the handshake with it: the script engine's write, the checker's read, the link transmitter's read and the link receiver's write.
     - reading of the four users' RTL, test=resets
     - passed (test=resets)
   * - R31
     - Script loaded at index 50 and at index 0, SCRIPT_START 50, CONTROL 1, the script halted. A core reset of 320 ns makes the ring send every core word again, lowest address first, so CONTROL reaches the core ahead of SCRIPT_START and the restart takes the default, index 0.
     - serious
     - The run word reaches the core only after every other core word once a core reset ends (Register ring).
     - test=config_after_reset (halted and in a WAIT, with a new DEVICE_ID)
     - failed on release 1.2's RTL (index 0's packet, srcID 01), passed after the fix
   * - R32
     - Engine stopped. TIMEOUT, CAPTURE_SELECT, SCRIPT_START = 40 and CONTROL = 1 written in frames back to back. TIMEOUT is in flight when the others are written, and CONTROL, the lowest pending address, goes next, so the run starts at the old SCRIPT_START with the old srcID.
     - serious
     - The run word waits for the words written before it (Register ring).
     - test=config_order (seven rounds, SCRIPT_START and DEVICE_ID)
     - failed on release 1.2's RTL in rounds 0 to 5, passed after the fix
   * - R33
     - A first form of the R31 and R32 fix sent the run word after every other pending word. After a ring reset alone the ring sends every default again, and the running script then built four packets with the default DEVICE_ID before the default CONTROL 0 stopped it.
     - major
     - The run word waits only for the words written before it, and after a far reset for all of them. After a ring reset nothing is ahead of it, so the stop goes first.
     - test=resets (ring reset alone while the script runs)
     - failed on the first form, passed on the final one
   * - R34
     - TIMEOUT 0 with NWRITE_R requests outstanding, then TIMEOUT written 0x400 (or restored by a ring reset). A TID taken under TIMEOUT 0 keeps the deadline one unit after its take, which fires as soon as TIMEOUT is not 0, so answers within 2.4 us are counted late and captured.
     - serious
     - A change of TIMEOUT restarts the period of every busy and held TID, and the old deadlines are not compared in the cycle of the restart (TIDs).
     - test=timeout_restart (a write and a ring reset)
     - failed on release 1.2's RTL (3 time-outs, 3 late answers), passed after the fix
   * - R35
     - Release 1.2's ECO split the link-side read position's wrap bit off the read Gray pointer as a new scan flop with SCD on its own Q and left the chains as they were, so 11,473 scan flops stood outside the controllers and 11,472 in the chains.
     - major
     - The layout is built again by the flow from the fixed RTL, which stitches every scan flop, and the chain description of the hand-off is written from the stitched database. The chain rule runs on the handed-off database.
     - make check-chains on the handed-off database, make own-scan-sim
     - failed on release 1.2's routed database (u_c2l_fifo.rd_position[3] in no chain), passed on r4_eco (11,491 flops in 8 chains, all eight flushed)
