================================
SRIO link exerciser: link models
================================

Design
======

The link layer's ordering and replay rules are checked in two Murphi models before link_tx and link_rx are written. ``model/murphi/link_messages.m`` holds the messages between a transmitter and the partner's receiver. ``model/murphi/tx_pipeline.m`` holds our transmit pipeline cycle by cycle, with its window, retry slots, column choice and the recovery loop. ``make model`` generates each checker with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on 2 threads with a limit of 5 minutes. It runs outside CI. Before the models it runs a small model with a false invariant, which must fail.

Both models use the ackIDs, states and symbols of *SRIO link exerciser: external interface* (sections "Acknowledgement and the window" and "Recovery response"). In both, a message or symbol that a state does not list is an error, so every pair of state and input that can occur is written out below.

Message model
-------------

The two directions of the link share no protocol state, so the model holds one direction. Its transmitter and its receiver can each stand for our port. The transmitter has output-OK, output-retry-stopped, output-error-stopped and a link-initialization state, a window and one retry slot per ackID. The receiver has input-OK, input-retry-stopped and input-error-stopped, the expected ackID and the response credits of the request path. Each way, the wire is an ordered channel. It can lose an item, and a damaged item reaches the receiver as a packet with a bad CRC or a symbol with a bad CRC-5.

The receiver answers packet-retry when it holds no response credit. Every packet is taken as a request that needs a response, which is the worst case for credits. The core side takes accepted requests from the link-to-core FIFO into the response queue, and the engine frees entries, which return as credits across the crossing.

Either port can reset its link side once. The transmitting port then empties its window, drops everything received until link_up and sends link-request/input-status first. The receiving port keeps its expected ackID and drops everything until its link_up.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - design
   * - ackIDs
     - 4 (2 bits)
     - 32
   * - window
     - 3
     - 31
   * - packets
     - 5, so the ackID wraps
     - unbounded
   * - items on the wire each way
     - 3
     - unbounded
   * - lost or damaged items
     - 2 in all
     - unbounded
   * - early acknowledgement time-outs
     - 1
     - none when the time-out is longer than the round trip
   * - link resets
     - 1 per port
     - unbounded
   * - response credits
     - 1
     - 8

The model checks these properties:

- data and order: the receiver passes packets on in order and never twice, and a packet is missing only if it was in the window when the transmitting port was reset,
- ownership: a retry slot is owned exactly while its ackID is in the window, and by one packet,
- the window never holds more than its limit,
- credits, queue entries, requests in the FIFO and freed entries in transit always add up to the queue size,
- no deadlock, and from every state a state can be reached in which every packet is delivered or abandoned (rumur liveness).

Pipeline model
--------------

The pipeline model is one rule per link cycle. It holds the registers that the plan names:

- receive stages 1 to 5, which delay a symbol from ``phy_rx_data`` to its decode,
- stage 6, which updates the output state and the oldest unacknowledged ackID and builds the recovery symbol,
- stage 7, the column choice, with the window's allocation pointer, the replay pointer, the transmit engine and the slot writes,
- stages 8 and 9 up to ``phy_tx_data``,
- the core-to-link FIFO with its start threshold,
- one retry slot per ackID with its words and recorded length,
- the replay read path with the SRAM output register and the bank mux register.

The column sources are ranked as the interface gives them: recovery symbol, a started clock-compensation sequence, acknowledgements, packet data, idle. A due compensation sequence yields only to a recovery symbol. The partner's receiver is part of the model. It takes the column at ``phy_tx_data``, checks every packet word against the packet that the core wrote, and answers on ``phy_rx_data`` in the next cycle with packet-accepted, packet-retry or packet-not-accepted.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - design
   * - ackIDs and slots
     - 3, window 2
     - 32, window 31
   * - packet length
     - 1 to 3 words
     - 2 to 35 words
   * - packets
     - 3
     - unbounded
   * - FIFO depth and start threshold
     - 4 and 2 words
     - 8 and 4 words
   * - retries and not-accepted answers
     - 1 each
     - unbounded
   * - compensation sequences, acknowledgement columns
     - 1 each
     - every 5,000 code groups, any number

The model checks that every replayed packet is the exact list of words stored in its slot, that packets arrive whole, in ackID order and exactly once, and that no idle column falls inside a packet. The slot and length checks are invariants. The recovery symbol must be at ``phy_tx_data`` no more than 10 cycles after the packet-retry or packet-not-accepted was at ``phy_rx_data``. Every packet is delivered from every state (rumur liveness).

Results
=======

The figures are from ``make model`` in the project checks on the signed-off layout r3_eco at commit 19b1e84 (*Layout at the outline with the channel-entry clock trunk*).

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time on 2 threads
     - result
   * - link_messages
     - 465,801
     - 1,649,914
     - 9 s
     - pass
   * - tx_pipeline
     - 1,436,720
     - 4,629,574
     - 130 s
     - pass

The recovery bound is tight. With the limit set to 9 cycles the pipeline model fails on a compensation sequence that started one cycle before the recovery symbol was ready. With no compensation sequence it fails at 8 cycles, so the plain path is exactly 9.

What the models leave out
=========================

The message model leaves out the following:

- the second direction, which runs the same rules and shares only the wire,
- CRCs, characters, lanes and the time a packet takes, since a damaged item stands for all of them,
- time-outs that fire with answers still on the way, apart from one early acknowledgement time-out, and any early link-response time-out,
- writes and responses, which take no credit.

The pipeline model leaves out the following:

- the pairing of columns within a link cycle. One column source is chosen per cycle, and a packet word stands for a cycle of data with its start-of-packet and end-of-packet symbols,
- lost acknowledgements and every time-out. The message model holds lost and damaged items, the time-outs that fire once the wire is empty and one early acknowledgement time-out, and the testbench's time-out run (test=timeouts) checks the time-out intervals,
- a core or link reset during a transfer, so the rule for a FIFO reset during a copy below is not checked,
- wire delay and the partner's own latency, which add the same number of cycles to every answer.

The pipeline model needed cutting. With two acknowledgement columns and two compensation sequences it covered 6 million states and its liveness proof ran past five minutes. One of each is what is left.

Counterexamples
===============

Each trace below was found on the rules as first written and led to the rule given after it. Every one of them now passes.

M1, answer from before a reset
  We send a packet, the acknowledgement time-out fires and we send link-request. Our link side is reset while the request is on the wire. The partner answers it, and the link-response reaches a transmitter that has not yet sent its own link-request. Rule: until link_up the transmitter drops every received symbol, and it sends link-request/input-status only after link_up. Link initialization takes longer than a round trip, so every answer to an item sent before the reset has arrived by then.

M2, credits restored while the queue is full
  A request is accepted and taken into the response queue. Our link side is reset, and link_rx restarts its credit count at the queue size while the queue still holds the entry. When the engine frees the entry, the receiver holds one credit more than the queue has room for. Rule: a link reset empties the response queue, as a core reset does, and the receiver's credit count and the engine's freed count restart together.

M3, link-request that leaves input-retry-stopped
  The receiver answers packet-retry, and the packet-retry is lost. The transmitter times out and sends link-request, which is answered, but the receiver stays input-retry-stopped and drops every replayed packet. The link never delivers again. Rule: link-request/input-status ends input-retry-stopped as well as input-error-stopped.

M4, stale restart-from-retry
  The receiver answers packet-retry, and its port's link side is reset before the restart-from-retry arrives. The restart-from-retry then reaches a receiver in input-OK. Rule: the receiver ignores restart-from-retry in input-OK and in input-error-stopped.

M5, packet-retry in output-error-stopped
  Two packets are sent, and the acknowledgement time-out fires early. The partner accepts the first and retries the second, so both answers reach an output-error-stopped transmitter. Rule: in output-error-stopped a packet-accepted for the oldest packet releases it, and every other acknowledgement is dropped. The link-response decides what is resent.

M6, expected ackID cleared by a link reset
  With the receiver's expected ackID cleared by its port's link reset, a link-response returns an ackID outside the transmitter's window. This confirms that the expected ackID must survive a reset of the link side alone.

M7, damaged link-request
  The link-request is damaged, and the partner answers packet-not-accepted while we wait for the link-response. If the transmitter sends link-request again at once, two link-responses come back, and the second one reaches a transmitter in output-OK. Rule: packet-not-accepted is dropped while a link-response is awaited. Only the link-response time-out sends link-request again, and that time-out must be longer than the round trip.

P1, cut packet without its tail
  Packet 1 is retried. Stage 6 takes the packet-retry in the same cycle in which stage 7 starts packet 2, so packet 2 is cut by the restart-from-retry after its first word. If the engine drops the rest of packet 2, its slot has no length when the replay reaches it. Rule: the cut packet's remaining words are copied from the FIFO into its slot, and the replay starts only after the copy ends.

P2, compensation ahead of recovery
  With a due compensation sequence ranked above a pending recovery symbol, the restart-from-retry reaches ``phy_tx_data`` 11 cycles after the packet-retry. Rule: only a compensation sequence that has already started goes ahead of a recovery symbol.

P3, replay words lost in a stall
  An acknowledgement column takes the cycle in which a replayed word was due. If the replay registers still advance, that word is lost, and the partner sees a packet word without its start. Rule: while its word is not taken, the replay path holds both registers and issues no SRAM read.

Rules for the link RTL
======================

These rules come from the models and are part of the specification. The interface already states the ackID order and the window.

Transmitter:

- Before link_up every received symbol is dropped. The first symbol after link_up is link-request/input-status, and while the window is empty the returned ackID becomes the next one.
- In output-OK, packet-accepted for the oldest sent packet releases it, and packet-retry for it leads to output-retry-stopped. Any other acknowledgement, and packet-not-accepted, lead to output-error-stopped.
- In output-retry-stopped, packet-not-accepted or any acknowledgement leads to output-error-stopped.
- In output-error-stopped, packet-accepted for the oldest sent packet releases it. Other acknowledgements and packet-not-accepted are dropped.
- A link-response is taken only while one is awaited. It releases every packet before the returned ackID, and the replay starts there.
- A returned ackID outside the window and not equal to the next one never occurs with a partner that follows these rules. The interface's handling of it is kept for a partner that does not.

Receiver:

- link-request/input-status is answered in every input state and ends both stopped states.
- restart-from-retry ends input-retry-stopped and is ignored in the other two states.
- The expected ackID survives a reset of the link side alone. The receiver leaves that reset in input-OK.
- A link reset empties the response queue, and both credit counts restart.

Pipeline:

- Stage 6 takes both symbols of a received column pair in one cycle, column 0 first, each judged on the state that the one before it leaves. The pipeline model chooses one column per cycle and does not hold this rule. It was added after a reading of the receiver found that a packet-retry behind an acknowledgement in the same pair reached stage 6 a cycle late, which gives 11 link cycles when a compensation sequence has started.
- Stage 6 alone writes the oldest unacknowledged ackID, the output state and the recovery symbol register. Stage 7 alone writes the allocation pointer, the replay pointer and the engine state. The replay pointer is loaded from the oldest ackID when restart-from-retry is chosen, and from the returned ackID when stage 6 takes a link-response. In that cycle there is never a replay in progress.
- No packet and no replay starts while a recovery symbol is pending or the output is stopped.
- The recovery symbol takes the next column unless the second half of a started compensation sequence is due.
- When the symbol cuts a first transmission, the copy of the remaining words starts in the next cycle. It does not send anything, and the replay waits for it because the retry SRAMs are single-port. A packet may be cut after its first word, when it started in the cycle in which stage 6 took the retry.
- When the symbol cuts a replay, the replay registers are cleared, and the replay starts again from the replay pointer.
- Each replayed slot starts with two cycles of reads before its first word. The path then holds while its word is not taken.
- A FIFO reset during a copy leaves the cut packet incomplete. That packet holds the newest ackID, so the allocation pointer steps back to it and the packet is dropped from the window. This rule is not checked by the models.

Cases for the testbench
=======================

- M1: an acknowledgement time-out, then rst_link_n while the link-request is on the wire. The partner's answer must be dropped, and exactly one link-request must follow link_up.
- M2: eight requests queued, then rst_link_n and eight more requests. Every queued response must be dropped and the response queue must never overflow.
- M3: a packet-retry damaged on the wire, then a time-out. The replayed packets must be accepted after the link-response.
- M4: a packet-retry from us, then rst_link_n before the partner's restart-from-retry. The restart-from-retry must be ignored, and the next packet must be accepted.
- M5: a packet-accepted and a packet-retry that reach the transmitter after an early time-out. The transmitter must stay output-error-stopped and replay from the link-response.
- M6: rst_link_n while the partner sends with ackID 17. Our link-response to its link-request must give 17, and its traffic must continue.
- M7: a link-request with a bad CRC-5. The partner's packet-not-accepted must be dropped, and exactly one more link-request must follow, at the link-response time-out.
- P1: a packet-retry whose decode coincides with the start of a 35-word packet. The cut packet must be replayed whole after the retried one.
- P2: a packet-retry with a compensation sequence due and another already started. The restart-from-retry must be at ``phy_tx_data`` within 10 link cycles.
- P3: acknowledgement columns during a replay. Every replayed packet must arrive whole and in ackID order.
