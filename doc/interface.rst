=======================================
SRIO link exerciser: external interface
=======================================

Design
======

``srio_exerciser`` is one 4x Serial RapidIO port (RapidIO 2.x LP-Serial, 2.5 Gbaud per lane, 8b/10b, IDLE1, 24-bit control symbols) that the instrument uses to drive and check a device under test, called the partner in this note. The host loads a script of packet descriptors over the host in stream. The script engine turns the script into requests with PRBS-31 payloads, and the link layer adds ackIDs, CRCs and control symbols, keeps every unacknowledged packet for replay and stripes the characters over four lanes. In the other direction we check CRCs and ackIDs, acknowledge every packet, answer the partner's requests and compare every payload. Packets chosen by the host are logged and drained over the host out stream. A register ring sets the configuration and reads the status.

The block has three functional clock domains, which are mutually asynchronous:

- core (``clk_core``, 133 MHz): script engine, checker, script and capture stores, host streams,
- link (``clk_link``, 125 MHz, the SerDes word clock): link transmitter and receiver, retry store, PCS, PHY ports,
- ring (``clk_ring``, 25 MHz): register ring.

A link cycle carries two columns (eight characters, 64 data bits) in each direction, which is 8 Gb/s each way.

Conventions
-----------

- Bytes are big-endian. A 64-bit word holds eight consecutive bytes, the first in [63:56].
- Bit fields are written [msb:lsb]. The RapidIO numbering, in which bit 0 is the most significant, is not used here.
- A column is one character in each of the four lanes. Column 0 of a link cycle goes before column 1.
- Counts of cycles are counts of rising edges of the named clock.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 7.518 ns
   * - clk_link
     - in
     - 1
     -
     - link clock and PHY word clock, 8.0 ns
   * - clk_ring
     - in
     - 1
     -
     - ring clock, 40 ns
   * - scan_clk
     - in
     - 1
     -
     - scan clock, 40 ns, used only in test mode
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - reset of the core domain, active low
   * - rst_link_n
     - in
     - 1
     - asynchronous
     - reset of the link domain, active low
   * - rst_ring_n
     - in
     - 1
     - asynchronous
     - reset of the ring domain, active low
   * - phy_tx_data
     - out
     - 80
     - clk_link
     - two transmit code groups per lane and cycle
   * - phy_rx_data
     - in
     - 80
     - clk_link
     - two receive code groups per lane and cycle, retimed to clk_link by the PHY
   * - host_in_data
     - in
     - 64
     - clk_core
     - host in stream word (commands and descriptors)
   * - host_in_valid
     - in
     - 1
     - clk_core
     - host in word present
   * - host_in_last
     - in
     - 1
     - clk_core
     - last word of a transfer
   * - host_in_ready
     - out
     - 1
     - clk_core
     - the block takes the word at this edge
   * - host_out_data
     - out
     - 64
     - clk_core
     - capture record word
   * - host_out_valid
     - out
     - 1
     - clk_core
     - host out word present
   * - host_out_last
     - out
     - 1
     - clk_core
     - fourth word of a record
   * - host_out_ready
     - in
     - 1
     - clk_core
     - the host takes the word at this edge
   * - ring_in_data
     - in
     - 16
     - clk_ring
     - ring word from the previous node
   * - ring_in_ctrl
     - in
     - 2
     - clk_ring
     - kind of ring_in_data
   * - ring_out_data
     - out
     - 16
     - clk_ring
     - ring word to the next node
   * - ring_out_ctrl
     - out
     - 2
     - clk_ring
     - kind of ring_out_data
   * - test_mode
     - in
     - 1
     - static
     - 1 selects scan operation
   * - scan_en
     - in
     - 1
     - scan_clk
     - 1 shifts the chains, a falling edge in test mode requests a capture
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs, bit i feeds chain i
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs, bit i ends chain i

Every output is driven straight from a flop. The external delays that the block is timed against are listed below. They hold in functional and capture modes, and every port is budgeted at 10 ns each way against scan_clk in shift mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay min / max (ns)
     - output delay min / max (ns)
   * - phy_rx_data
     - clk_link
     - 0.5 / 2.8
     -
   * - phy_tx_data
     - clk_link
     -
     - 0.4 / 3.2
   * - host_*
     - clk_core
     - 0 / 3.75
     - 0 / 3.75
   * - ring_*
     - clk_ring (scan_clk in capture)
     - 0 / 20
     - 0 / 20
   * - test_mode, scan_en
     - scan_clk
     - 0 / 10
     -
   * - scan_in[3:0], scan_out[3:0]
     - clk_core
     - 0 / 1.88
     - 0 / 1.88
   * - scan_in[6:4], scan_out[6:4]
     - clk_link
     - 0 / 2.0
     - 0 / 2.0
   * - scan_in[7], scan_out[7]
     - clk_ring (scan_clk in capture)
     - 0 / 10
     - 0 / 10

The PHY delays are referred to ``clk_link`` at its pin. Inputs are driven by sg13g2_buf_4 and every output drives 20 fF.

Host in stream
==============

The host writes the script store over the host in stream. A word is taken at a rising edge of ``clk_core`` at which ``host_in_valid`` and ``host_in_ready`` are both 1. A transfer is the run of words up to and including the word with ``host_in_last`` set.

``host_in_ready`` is a register and never depends on ``host_in_valid`` in the same cycle. It is 0 while the core is in reset and for one cycle per descriptor fetch of the script engine, and 1 otherwise.

The first word of a transfer is a command:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - opcode
   * - [55:8]
     - ignored
   * - [7:0]
     - first descriptor index

With opcode 0x01 (LOAD) the words after the command are descriptors, two words each, bits [127:64] first. Descriptor i of the transfer is written to index (first + i) mod 256, so a transfer with more than 256 descriptors wraps and overwrites its own start. An odd trailing word is discarded, and a transfer of the command alone loads nothing. Any other opcode discards the transfer up to its last word and counts it in ENGINE_STATUS3.

The script store is an SRAM and keeps its contents through every reset.

Script descriptors
==================

A descriptor has 128 bits. Bits [127:124] hold the operation:

.. list-table::
   :header-rows: 1

   * - op
     - name
     - action
   * - 0
     - HALT
     - stop and set ENGINE_STATUS2[9]
   * - 1
     - SEND
     - send one or more packets
   * - 2
     - WAIT
     - wait [31:0] clk_core cycles
   * - 3
     - LOOP
     - jump back to index [7:0] another [47:32] times, then go on
   * - 4
     - SYNC
     - wait until no request is outstanding
   * - 5 to 15
     -
     - act as HALT

The fields of SEND are these:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [123:120]
     - ftype: 2 NREAD, 5 NWRITE or NWRITE_R, 6 SWRITE
   * - [119:116]
     - ttype: 4 for NREAD and NWRITE, 5 for NWRITE_R, ignored for SWRITE
   * - [115:114]
     - prio
   * - [113:106]
     - destID
   * - [105:103]
     - size code s, payload of 8 << s bytes (s = 0 to 5 gives 8 to 256 bytes, 6 and 7 act as 5)
   * - [102:100]
     - injection: bit 0 corrupts the CRC-16, bit 1 the CRC-5 of the start-of-packet symbol, bit 2 one character
   * - [99:96]
     - reserved
   * - [95:64]
     - byte address, bits [2:0] ignored
   * - [63:33]
     - PRBS seed, 0 is taken as 1
   * - [32]
     - reserved
   * - [31:16]
     - number of packets minus one
   * - [15:0]
     - gap, clk_core cycles after each packet before the next script packet

A SEND with another ftype, or with ftype 2 or 5 and another ttype, acts as HALT.

Normal operation runs as follows.

- A write that changes CONTROL[0] (run) from 0 to 1 starts the script at SCRIPT_START. While run is 1 the engine executes descriptors in index order, wrapping from 255 to 0.
- The engine reads each descriptor when the one before it in execution order starts, and follows a LOOP as soon as it is read. A run reads one descriptor past the one at which it stops.
- Packet n of a SEND (n from 0) uses the address plus n times the payload size. All packets of a SEND carry the descriptor's destID, prio and size, and DEVICE_ID as srcID.
- The generator is loaded with the seed at the first packet of each SEND and runs on across the SEND's packets. An NWRITE, NWRITE_R or SWRITE sends the next bytes of the sequence as its payload.
- An NREAD sends no payload. It records the generator state as the expected data of its response and then advances the generator by the read size, exactly as if it had sent that payload.
- NREAD and NWRITE_R take a TID first and wait while none is free (see TIDs). NWRITE carries TID 0.
- The gap counts from the cycle after a packet's last word is built. An NREAD or NWRITE_R takes its TID only when the gap has run out, so with a gap above 0 it follows the previous packet after gap + 1 idle cycles instead of gap. An NREAD also waits until the generator has advanced past the previous NREAD of its SEND, one payload word per cycle. The generator advances during the gap, so an NREAD of W words follows the previous one after the larger of gap + 1 and W idle cycles. Responses may be built during a gap.
- A WAIT starts once the last packet of the SEND before it has been taken for building, so the two overlap.
- Injections act on the first transmission of each packet of the SEND. Replays are sent clean. Bit 0 inverts bit 0 of the final CRC-16. Bit 1 inverts bit 0 of the CRC-5 of the symbol that starts the packet. Bit 2 sends the packet's byte 4 (counting from 0, the first character of the second data column) as the invalid code group 001111 0001, or 110000 1110 at positive running disparity (abcdei fghj). It is outside the code table at either disparity, leaves the running disparity unchanged and forms no comma with its neighbours, so the partner sees exactly one invalid character.
- LOOP jumps to its target while its count is not used up. The engine keeps one loop counter, so loops must not be nested.
- SYNC waits until every TID is free or held.
- HALT stops the engine, and only a new 0 to 1 change of run starts it again.
- When run is written to 0 the engine stops after the packet it is writing, without the rest of the SEND. A WAIT in progress is ended. The gap after the last packet still runs and delays the first packet of the next run.

Responses to the partner's requests are sent whether or not the script runs. They go ahead of script packets at packet boundaries.

PRBS-31
-------

The generator is x^31 + x^28 + 1 in Fibonacci form with a 31-bit state s. Each step computes b = s[30] xor s[27], shifts s left by one and puts b into s[0]. The output bit is b. A payload word holds 64 steps with the first step's bit in [63], so word k of a payload is the 64 bits after k times 64 steps from the loaded state. Payload bytes follow the header directly, so payload byte j is byte j of this bit stream.

From seed 1 the first 27 bits are 0 and bit 28 is the first 1:

.. list-table::
   :header-rows: 1

   * - payload word
     - value
     - state after the word
   * - 0
     - 0x0000_0012_0000_0104
     - 0x0000_0104
   * - 1
     - 0x0000_1248_0001_0010
     - 0x0001_0010
   * - 2
     - 0x0012_0120_0104_1040
     - 0x0104_1040
   * - 3
     - 0x1249_2481_0000_0112
     - 0x0000_0112

The partner's requests address a virtual memory. The payload that we expect in an NWRITE, NWRITE_R or SWRITE to byte address A, and the data that we return to an NREAD of A, is the sequence loaded with seed(A) = {2'b10, A[31:3]}. For example seed(0x0000_1000) = 0x4000_0200, and its first payload word is 0x8000_2409_0002_0882.

Packets
=======

We use the RapidIO 2.x formats with 8-bit device IDs (tt = 0). Every header starts with the physical and transport fields:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - ackID[4:0], then 3'b000
   * - 1
     - prio[1:0], tt[1:0] = 0, ftype[3:0]
   * - 2
     - destID
   * - 3
     - srcID

The logical fields follow from byte 4:

.. list-table::
   :header-rows: 1

   * - packet
     - ftype, ttype
     - bytes 4 and on
     - header bytes
   * - NREAD
     - 2, 4
     - ttype and size, srcTID, address[31:3] with wdptr and xamsbs = 0 in four bytes
     - 10
   * - NWRITE
     - 5, 4
     - as NREAD, then the payload
     - 10
   * - NWRITE_R
     - 5, 5
     - as NREAD, then the payload
     - 10
   * - SWRITE
     - 6
     - address[31:3] with a 0 bit and xamsbs = 0 in four bytes, then the payload
     - 8
   * - RESPONSE
     - 13, 0 or 8
     - ttype and status, targetTID, then the payload for ttype 8
     - 6

In the four address bytes, address[31:3] fills bits [31:3], wdptr is bit 2 and xamsbs is bits [1:0]. A response has status 0 (DONE) or 7 (ERROR), and ttype 8 only with data. Our TIDs fill bits [4:0] of srcTID with bits [7:5] zero.

Size and wdptr are the same for reads and writes:

.. list-table::
   :header-rows: 1

   * - payload bytes
     - 8
     - 16
     - 32
     - 64
     - 128
     - 256
   * - size
     - 1011
     - 1011
     - 1100
     - 1100
     - 1101
     - 1111
   * - wdptr
     - 0
     - 1
     - 0
     - 1
     - 1
     - 1

CRC-16
------

The CRC-16 is x^16 + x^12 + x^5 + 1 with initial value 0xFFFF, taken MSB first with no final inversion. It covers the whole packet with its first six bits (ackID and the reserved bit after it) taken as 0. A packet longer than 80 bytes carries an intermediate CRC after byte 80, which is the running CRC over the first 80 bytes. The final CRC runs on over the intermediate one. After the final CRC two zero bytes are added when the length so far is not a multiple of 4.

As a worked example, take an NREAD of 8 bytes at 0x0000_1000 from device 0x01 to device 0x02, with prio 0 and TID 3, sent with ackID 5. Its header is ``28 02 02 01 4B 03 00 00 10 00``. The CRC runs over ``00 02 02 01 4B 03 00 00 10 00`` and gives 0x548A, so the packet on the link is ``28 02 02 01 4B 03 00 00 10 00 54 8A`` with no padding. The same CRC gives 0x29B1 over the ASCII string ``123456789``.

An NWRITE of 256 bytes is 266 bytes of header and payload, 270 with both CRCs and 272 with the padding, which is 68 columns.

Link
====

PHY lanes and characters
------------------------

Lane l uses ``phy_tx_data[20l+19:20l]`` and ``phy_rx_data[20l+19:20l]``. Bits [20l+9:20l] carry the character of column 0 and bits [20l+19:20l+10] that of column 1. A code group abcdeifghj is placed with a in the lowest bit of its 10-bit field, and a is sent first. Each lane keeps its own running disparity, which is negative after reset and runs from column 0 into column 1.

.. list-table::
   :header-rows: 1

   * - character
     - code
     - byte
     - use
   * - /SC/
     - K28.0
     - 0x1C
     - delimits a control symbol that does not delimit a packet
   * - /PD/
     - K28.3
     - 0x7C
     - delimits a control symbol that starts, ends or cancels a packet
   * - /K/
     - K28.5
     - 0xBC
     - idle, comma
   * - /A/
     - K27.7
     - 0xFB
     - idle, lane alignment
   * - /R/
     - K29.7
     - 0xFD
     - idle

Control symbols
---------------

A control symbol fills one column. Lane 0 carries the delimiter and lanes 1 to 3 carry bits [23:16], [15:8] and [7:0] of the 24-bit symbol. The delimiter is /PD/ when stype1 is start-of-packet, stomp, end-of-packet, restart-from-retry or link-request, and /SC/ otherwise.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23:21]
     - stype0
   * - [20:16]
     - param0
   * - [15:11]
     - param1
   * - [10:8]
     - stype1
   * - [7:5]
     - cmd
   * - [4:0]
     - CRC-5

.. list-table::
   :header-rows: 1

   * - stype0
     - name
     - param0
     - param1
   * - 0
     - packet-accepted
     - ackID of the packet
     - 0x1F
   * - 1
     - packet-retry
     - ackID of the packet
     - 0x1F
   * - 2
     - packet-not-accepted
     - expected ackID
     - cause: 1 unexpected ackID, 2 bad control symbol, 4 bad CRC, 5 bad character, 31 general
   * - 4
     - status
     - expected ackID
     - 0x1F
   * - 6
     - link-response
     - expected ackID
     - 5'b10000 (OK)

.. list-table::
   :header-rows: 1

   * - stype1
     - name
     - cmd
   * - 0
     - start-of-packet
     - 0
   * - 1
     - stomp
     - 0
   * - 2
     - end-of-packet
     - 0
   * - 3
     - restart-from-retry
     - 0
   * - 4
     - link-request
     - 4 (input-status)
   * - 7
     - NOP
     - 0

A symbol that we send always carries a status when it has no other stype0, and NOP when it has no other stype1. We ignore other stype0 and stype1 values in a good symbol, and a link-request with another cmd.

The CRC-5 is x^5 + x^4 + x^2 + 1 with initial value 5'b11111, taken over bits [23:5] MSB first with no inversion. Examples:

.. list-table::
   :header-rows: 1

   * - symbol
     - bits [23:5]
     - CRC-5
     - 24 bits
     - lanes 0 to 3
   * - packet-accepted 5, NOP
     - 000 00101 11111 111 000
     - 00001
     - 0x05FF01
     - /SC/ 05 FF 01
   * - status 0, NOP
     - 100 00000 11111 111 000
     - 11101
     - 0x80FF1D
     - /SC/ 80 FF 1D
   * - status 0, start-of-packet
     - 100 00000 11111 000 000
     - 10101
     - 0x80F815
     - /PD/ 80 F8 15

Packets on the link
-------------------

A packet starts with a start-of-packet symbol. Its bytes follow in data columns, four to a column, the first byte of each column in lane 0. The packet ends with an end-of-packet symbol or with the start-of-packet of the next packet. A stomp, restart-from-retry or link-request cancels the packet that it ends. Control symbols may come between any two data columns, and so may the clock-compensation sequence. Other idle columns never appear inside a packet.

The receiver accepts either way of ending a packet. It takes a control symbol, a data column or an idle column in either column of a received pair, so the partner's pairing of columns into link cycles need not match ours, and a packet may start in either column. It does not check the delimiter of a symbol against its stype1. Two pad bytes after the final CRC are expected from the ftype, which fits every format above: an SWRITE has them unless it carries an intermediate CRC, and any other packet has them only when it does.

Idle and clock compensation
---------------------------

Idle columns hold the same character in all four lanes. An ||A|| column is sent at the first idle column after 16 to 31 other columns (chosen pseudo-randomly each time) have passed since the last ||A||, and the other idle columns are ||K|| or ||R||, chosen by a 7-bit LFSR (x^7 + x^6 + 1). The clock-compensation sequence ||K||R||R||R|| starts at most 5,000 columns after the start of the previous one. We request it 4,000 columns after the previous start. Once started it is never split, and it may cut into a packet. The receiver takes any column of /A/, /K/ and /R/ characters as idle and removes idle and clock-compensation columns wherever they appear.

Column choice
-------------

In each link cycle the transmitter sends one of these pairs:

- two data columns,
- a data column followed by an end-of-packet symbol,
- two control symbols,
- a control symbol followed by an idle column,
- two idle columns, or one half of the clock-compensation sequence.

A start-of-packet always goes out in column 1, so the data columns of a packet fill whole link cycles. When the last cycle holds only one data column, the end-of-packet goes out beside it. Every packet that we send ends with an end-of-packet symbol.

The sources are ranked in this order: the second half of a started clock-compensation sequence, a pending recovery symbol, a clock-compensation sequence that is due, a stomp, acknowledgements, packet data, and status or idle last. A recovery symbol therefore waits at most one link cycle. Acknowledgements and status ride in the stype0 field of every symbol that goes out, packet delimiters included. Inside a packet, waiting acknowledgements go out as a pair of symbols ahead of the next data columns, and a second symbol with status fills the pair when only one acknowledgement waits. The data columns of a packet are sent back to back apart from symbols and the clock-compensation sequence, because a packet is started only when its last word is in the core-to-link FIFO or at least four words are.

Link initialization
-------------------

- The receiver locks each lane onto the comma K28.5 at any of the 20 bit offsets of the lane's field. A lane is in sync after 4 commas at the same offset. Four invalid characters within 64 consecutive characters always cause a loss of sync, and invalid characters 64 or more characters apart never do. Only characters received in sync count, so the count starts empty each time the lane gains sync.
- The lanes are aligned after two ||A|| columns in a row whose lane delays match the delays in use. The first ||A|| column after a change of skew sets the new delays, so three are needed then. Up to 4 characters of skew between lanes are removed. Alignment is lost when a lane loses sync or an /A/ is seen after deskew in some lanes and not in all of them.
- The link is up once the lanes are aligned, two status symbols in a row have been received without error, and at least 15 status symbols have been sent since the link was last down. Until then the transmitter sends idle with a status symbol in column 0 of every eighth link cycle (every 16 columns), delayed by at most two link cycles for a clock-compensation sequence. With the link up, a status symbol goes out once 256 link cycles (512 columns) have passed without any control symbol and no packet is being sent.
- Until the link is up, the receiver ignores every packet and control symbol, a link-request included. Whenever the link is down, the receiver is in its normal input state.
- Every time the link comes up the transmitter sends a link-request/input-status before any packet and handles the link-response as in output-error recovery below. With its window empty it takes the returned ackID as its next one.
- With LINK_CONTROL[0] (port_enable) at 0 the transmitter sends only idle and the receiver ignores the link, so the link stays down.

While the link is down, script packets wait in the core-to-link FIFO and in up to 8 words that the transmitter has read from it, and the engine stalls when the FIFO is full.

Acknowledgement and the window
------------------------------

The transmitter gives each new packet the next ackID (mod 32) and keeps at most 31 packets unacknowledged. The partner's acknowledgements must come in ackID order.

- packet-accepted for the oldest unacknowledged packet releases it.
- packet-retry for the oldest unacknowledged packet makes the transmitter enter output-retry-stopped, send a restart-from-retry and resend every unacknowledged packet from that one.
- packet-not-accepted, an acknowledgement for any other ackID or with no packet outstanding, or the acknowledgement time-out makes the transmitter enter output-error-stopped and send a link-request/input-status.
- In output-retry-stopped, any acknowledgement or packet-not-accepted leads to output-error-stopped.
- In output-error-stopped, packet-accepted for the oldest packet still releases it, and every other acknowledgement and packet-not-accepted is dropped.
- The link-response is taken only while one is awaited. It gives the ackID that the partner expects. Every packet before it in the window is released, and the transmitter resends the rest in order, the first of them with the returned ackID. A returned ackID outside the window and not equal to the next ackID empties the window, and the transmitter takes it as its next one.

Both time-outs are 2,048 link cycles. When the oldest packet has no acknowledgement, the link-request appears at ``phy_tx_data`` 2,050 link cycles after that packet's last data column, or 2,051 when a clock-compensation sequence starts 2,049 link cycles after that column. A link-request that has no link-response is sent again 2,049 link cycles after it went out, and nothing else repeats it. A started clock-compensation sequence can delay the repeat by one cycle.

Replays send whole packets. A packet cut by a restart-from-retry or a link-request is resent whole from its start.

The receiver answers every packet that it receives completely, in its normal state, with exactly one acknowledgement. The checks run in this order:

#. an invalid character or disparity error gives packet-not-accepted, cause 5,
#. a bad intermediate or final CRC-16 gives packet-not-accepted, cause 4,
#. an ackID other than the expected one gives packet-not-accepted, cause 1,
#. the core side in reset at any time while the packet passed, no room in the link-to-core FIFO for one of its words, or a request without a response credit gives packet-retry,
#. otherwise packet-accepted, and the expected ackID steps by one.

A control symbol with a bad CRC-5 gives packet-not-accepted, cause 2. Packet data outside a packet gives cause 31, and so does a packet that ends with end-of-packet or start-of-packet after fewer than two data columns or runs past 69 data columns (276 bytes). After packet-not-accepted the receiver is input-error-stopped and ignores everything except a link-request. After packet-retry it is input-retry-stopped and drops packets unchecked until a restart-from-retry, but a bad character or control symbol between packets, or packet data outside a packet, still gives packet-not-accepted. The rest of a packet cut short by a bad character counts as such data. A restart-from-retry in the other two states is ignored. A link-request/input-status is answered in every state with a link-response holding the expected ackID, and it returns the receiver to its normal state. A stomped packet is dropped without an acknowledgement and does not use up an ackID. The stype0 half of every good control symbol goes to the transmitter in every input state.

Recovery response
-----------------

The receiver samples the last character of an inbound packet-retry or packet-not-accepted at rising edge n of ``clk_link``. With skew between lanes, the last character is the one in the latest lane. The first character of the outbound restart-from-retry or link-request must be present at ``phy_tx_data`` when it is sampled at edge n + 10 at the latest. The pipeline takes nine edges, and the tenth allows for a clock-compensation sequence that has already started.

Inbound packets
===============

The checker reads every packet that the receiver passes on and drops those marked bad at their end. A packet whose destID is not DEVICE_ID is dropped, counted in CHECKER_STATUS3[15:8] and never captured. Other packets are handled as follows:

.. list-table::
   :header-rows: 1

   * - packet
     - action
   * - NREAD (ftype 2, ttype 4)
     - response ttype 8, DONE, with the data of seed(A) for the read size
   * - NREAD with another size and wdptr or a length other than 10 bytes, or ftype 2 with another ttype
     - response ttype 0, ERROR, counted in CHECKER_STATUS3[15:8]
   * - NWRITE (ftype 5, ttype 4)
     - payload compared with seed(A)
   * - NWRITE_R (ftype 5, ttype 5)
     - payload compared with seed(A), response ttype 0, DONE
   * - NWRITE or NWRITE_R with another size and wdptr
     - not compared, counted in CHECKER_STATUS3[15:8], and an NWRITE_R gets response ttype 0, ERROR
   * - SWRITE (ftype 6)
     - payload compared with seed(A)
   * - RESPONSE (ftype 13)
     - matched against the TID table
   * - any other ftype, or ftype 5 with another ttype
     - dropped and counted in CHECKER_STATUS3[15:8]

A payload compares equal when its length matches the size field (any multiple of 8 bytes from 8 to 256 for SWRITE) and every byte matches. A mismatch in length or data is counted in CHECKER_STATUS1, and an NWRITE_R with a mismatch still gets a DONE response. Our responses carry prio 3, the request's srcID as destID, DEVICE_ID as srcID and the request's srcTID as targetTID.

Response credits
----------------

The response queue has 8 entries, and the receiver holds one credit per entry. It accepts a request that needs a response (ftype 2, or ftype 5 with ttype 5) only when it can take a credit, and otherwise answers packet-retry. A credit returns when the response has been written towards the link or when the checker drops the request. Writes and responses are accepted whenever the link-to-core FIFO has room. So the response queue is never full when the checker pushes, and the partner's requests can never hold up the packets that the checker must read. A reset of the core or of the link empties the response queue, and the credits restart at 8 at the same time.

TIDs
----

Each NREAD and NWRITE_R takes a TID from 0 to 31. A TID is free, busy or held.

- A free TID becomes busy when the engine takes it for a request.
- A busy TID becomes free when its response arrives.
- A busy TID becomes held when it times out, which is counted in CHECKER_STATUS2[7:0].
- A held TID becomes free after one more time-out period.
- A core reset makes every TID held.

A time-out fires between TIMEOUT x 64 and (TIMEOUT + 1) x 64 clk_core cycles after the TID changed state. A change of TIMEOUT restarts the period of every busy and held TID. With TIMEOUT 0 busy TIDs never time out and held TIDs are freed at once. The engine never sends a TID that is busy or held, and it always takes the lowest free TID.

A response to a busy TID frees it. It is counted in CHECKER_STATUS0 when its status is DONE, its ttype is 8 for an NREAD and 0 for an NWRITE_R, and its data matches the expected data in length and value. Otherwise it is counted in CHECKER_STATUS1. A response to a free or held TID, or with a targetTID above 31, is late or unexpected. It is dropped and counted in CHECKER_STATUS2[15:8].

Host out stream
===============

The capture store holds 64 records of four words in a circular buffer, and the host out stream drains them in the order captured. A packet is captured when its reason bits, ANDed with CAPTURE_SELECT, are not all 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0
     - [63:48]
     - packet length in bytes without CRCs and padding, as far as received
   * - 0
     - [47:44]
     - ftype
   * - 0
     - [43:40]
     - ttype, 0 for SWRITE and for ftypes other than 2, 5 and 13
   * - 0
     - [39:32]
     - srcTID of a request, targetTID of a response, 0 for SWRITE and for ftypes other than 2, 5 and 13
   * - 0
     - [31:24]
     - reason: bit 0 bad end, bit 1 inbound request, bit 2 response, bit 3 unexpected or late response, bit 4 payload mismatch
   * - 0
     - [23:0]
     - low 24 bits of a free-running clk_core cycle counter at the packet's end
   * - 1 to 3
     - [63:0]
     - the first 24 bytes of the packet as received, ackID included, zero beyond its end

A bad end is a packet that the receiver did not accept and had already begun to pass on. How many such packets reach the checker depends on timing, so their records are not predictable. The cycle counter is cleared by a core reset.

A word is taken at a rising edge of ``clk_core`` at which ``host_out_valid`` and ``host_out_ready`` are both 1. ``host_out_valid`` is a register and is 0 while the core is in reset. Data and last hold while valid is 1 and ready is 0. They have no reset value and carry no meaning while valid is 0. Valid may fall between any two words, also inside a record. ``host_out_last`` marks word 3 of every record. The drain gives at most one word every two clk_core cycles on average, so a record takes eight cycles.

A record is written only when four words are free in the store, otherwise it is dropped and counted in CHECKER_STATUS3[7:0]. The room is decided when the packet's first word reaches the store, so a packet that starts while the store is full loses its record even if the drain frees room before the packet ends. A record becomes visible to the drain only when all four words are written. With the drain stalled, the first 64 captured packets are kept and every later one is counted as dropped.

A packet of at most 24 bytes (without CRCs) that could be captured for a reason selected in CAPTURE_SELECT takes four clk_core cycles in the checker, so that its record writes fit. Every write can end in a payload mismatch, so with CAPTURE_SELECT[4] set, as by default, the checker takes at most one short write per four clk_core cycles.

Register ring
=============

The ring carries one 16-bit word and a 2-bit kind per ``clk_ring`` cycle.

.. list-table::
   :header-rows: 1

   * - ctrl
     - kind
   * - 0
     - idle
   * - 1
     - command
   * - 2
     - data
   * - 3
     - data answered

A frame is a command word followed in the next cycle by one data word. The command holds a write flag in [15] (1 write, 0 read), the node ID in [14:8] and the register address in [7:0]. Our node ID is 0x01 (parameter ``NODE_ID`` of ``reg_ring``).

The node forwards every word with one cycle of latency, so ``ring_out`` at edge k + 1 is ``ring_in`` at edge k unless the node answers. For a frame with our node ID the data word goes out with ctrl 3. A write stores the data word and forwards it unchanged, and a read replaces it with the register value. Frames for other nodes, data words with ctrl 3 and data words without a command just before them pass unchanged.

Register map
------------

All registers have 16 bits. Bits not listed read 0 and ignore writes, and so do unlisted addresses. A frame for an unlisted address is still answered.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - default
   * - 0x00
     - ID
     - R
     - 0x5210
     - 0x5210
   * - 0x01
     - CONTROL
     - RW
     - [0] run
     - 0x0000
   * - 0x02
     - SCRIPT_START
     - RW
     - [7:0] first descriptor index
     - 0x0000
   * - 0x03
     - DEVICE_ID
     - RW
     - [7:0] our device ID
     - 0x0001
   * - 0x04
     - TIMEOUT
     - RW
     - [15:0] response time-out in units of 64 clk_core cycles, 0 never
     - 0x0400
   * - 0x05
     - CAPTURE_SELECT
     - RW
     - [4:0] reasons to capture, bits as in the record's reason field
     - 0x0019
   * - 0x06
     - LINK_CONTROL
     - RW
     - [0] port_enable
     - 0x0001
   * - 0x07
     - SNAPSHOT
     - RW
     - a write takes a snapshot, [0] reads 1 while one is in progress
     - 0x0000
   * - 0x10 to 0x13
     - ENGINE_STATUS0 to 3
     - R
     - snapshot
     -
   * - 0x14 to 0x17
     - CHECKER_STATUS0 to 3
     - R
     - snapshot
     -
   * - 0x18 to 0x1B
     - LINK_TX_STATUS0 to 3
     - R
     - snapshot
     -
   * - 0x1C to 0x1F
     - LINK_RX_STATUS0 to 3
     - R
     - snapshot
     -

The default CAPTURE_SELECT captures bad ends, unexpected or late responses and payload mismatches. The default TIMEOUT is 65,536 clk_core cycles (about 0.49 ms).

The ring side sends every configuration word to its domain over a toggle handshake. A written value reaches its domain within 32 clk_ring cycles of the frame's data word. When writes come faster, intermediate values of one register may be skipped, but its last value always arrives. A CONTROL word written on the ring reaches the core only after every core word written before it, and after a core reset only after every other core word. A core or link register takes its default at its own domain's reset and keeps it until a word arrives.

A write to SNAPSHOT, while no snapshot is in progress, asks the core and the link to copy their live status words at once into held registers, which the ring side then copies. SNAPSHOT[0] reads 1 until both have answered, which takes at most 8 clk_ring cycles from the edge that takes the frame's data word while neither is in reset. A snapshot goes ahead of configuration words that wait to be sent. A write while a snapshot is in progress is ignored. After a ring reset the status registers read 0 until the first snapshot.

Status words
------------

Counters have 16 bits unless a field is given. They saturate at their largest value and are cleared by their own domain's reset.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - ENGINE_STATUS0
     - script packets written towards the link (requests and writes)
   * - ENGINE_STATUS1
     - responses written towards the link
   * - ENGINE_STATUS2
     - [7:0] index of the current descriptor, [8] running, [9] halted, [10] waiting for a TID
   * - ENGINE_STATUS3
     - host transfers discarded
   * - CHECKER_STATUS0
     - responses matched and good
   * - CHECKER_STATUS1
     - payload mismatches, in responses and in the partner's writes
   * - CHECKER_STATUS2
     - [7:0] time-outs, [15:8] unexpected or late responses
   * - CHECKER_STATUS3
     - [7:0] capture records dropped, [15:8] packets refused (destID, type, size and wdptr, or NREAD length)
   * - LINK_TX_STATUS0
     - packets sent for the first time, counted at their last word (a packet cut by a recovery symbol when the copy of its rest ends, a stomped packet never)
   * - LINK_TX_STATUS1
     - packet-retry received
   * - LINK_TX_STATUS2
     - packet-not-accepted received
   * - LINK_TX_STATUS3
     - [4:0] next ackID, [5] link up, [6] output-error-stopped, [7] output-retry-stopped, [12:8] ackID of the oldest unacknowledged packet
   * - LINK_RX_STATUS0
     - packets accepted
   * - LINK_RX_STATUS1
     - packet-retry decided by the receiver
   * - LINK_RX_STATUS2
     - packet-not-accepted decided by the receiver
   * - LINK_RX_STATUS3
     - [4:0] expected ackID, [8:5] lane sync for lanes 0 to 3, [9] lanes aligned, [10] input-error-stopped, [11] input-retry-stopped

A packet is counted in ENGINE_STATUS0 or 1 when its last word is written, so a packet restarted after a link reset counts once. LINK_RX_STATUS1 and 2 count an answer also when the link goes down before it is sent.

Resets
======

Each domain has its own active-low reset pin. The pin is asserted asynchronously at any time. Its release passes a two-flop synchronizer in the domain's clock, so the domain leaves reset at the third or fourth rising edge of its clock after the pin rises. Every reset must be held for at least 320 ns (8 clk_ring cycles) with all clocks running, because the slowest logic that it must clear is the ring side of a handshake. Resets may be applied alone or together, in any order and overlap.

No port takes a transfer while the logic behind it is in reset:

- ``host_in_ready`` and ``host_out_valid`` are 0 while the core is in reset,
- ``ring_in`` is ignored and ``ring_out`` carries ctrl 0 and data 0 while the ring is in reset,
- ``phy_rx_data`` is ignored and ``phy_tx_data`` is all zeros while the link is in reset,
- a packet that is received while the core is in reset is answered with packet-retry.

Each reset alone has these effects at the ports:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ports
     - rst_core_n
     - rst_link_n
     - rst_ring_n
   * - host in
     - ready 0, a transfer in progress is lost, the next word is a command
     - no effect
     - no effect
   * - host out
     - valid 0, the capture store is emptied and a record being drained is cut short
     - no effect
     - no effect
   * - phy_tx_data
     - the link stays up, a packet being sent is stomped and its ackID goes to the next packet, the window and retry store are kept
     - zeros, then idle and link initialization, link-request before the first packet
     - no effect unless port_enable was 0, in which case it returns to 1
   * - phy_rx_data
     - packets received during the reset get packet-retry
     - ignored, the lanes align again, the expected ackID is kept
     - no effect
   * - ring
     - frames are answered, a snapshot waits, every core word is sent again after the reset
     - frames are answered, a snapshot waits, LINK_CONTROL is sent again after the reset
     - ring_out idle, all registers return to their defaults and the defaults go to core and link

The host must drop any words received since the last ``host_out_last`` when it resets the core. The descriptors stay in the script store.

The indirect effects follow from these:

- After a core reset the core runs with the default configuration until the ring sends it again. If CONTROL[0] was 1, the resent run bit starts the script at SCRIPT_START. Every TID is held, and queued responses are lost.
- A link reset clears both FIFOs and drops the words that the transmitter holds and the packets in the window, so the engine restarts its packet in progress from the header and drops its queued responses. A script packet whose last word is built but not yet written to the FIFO is dropped instead, and it is not counted in ENGINE_STATUS0. Requests outstanding at the partner time out in the checker.
- A ring reset stops the script, because run returns to 0.
- The receiver's expected ackID is cleared only when all three reset pins are low at the same time, as at power-up. After a link reset alone the partner can continue its ackID sequence.

In each FIFO a reset acts at once on the side in its own domain and reaches the far side through that side's two-flop synchronizer. The core side is the write side of the core-to-link FIFO and the read side of the link-to-core FIFO, and the link side holds the other two. A ring reset does not reach the FIFOs. The table gives when each register of a side is cleared, counted in rising edges of that side's own clock after the reset is asserted. A far reset asserted inside the synchronizer's sampling window can take one edge more.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - register of a side
     - reset of this side
     - reset of the far side
   * - read position
     - at once
     - third edge
   * - write position, Gray pointer
     - first edge
     - third edge
   * - wr_ready, wr_level, rd_valid, rd_level, rd_end_visible
     - at once
     - third edge
   * - wr_far_reset, rd_far_reset (set to 1)
     - at once
     - second edge

At power-up a core reset therefore gives the link-to-core FIFO's read position and the core-side flags known values before any clk_core edge, while the core-to-link FIFO's write position stays unknown until the first clk_core edge in the reset. A link reset acts in the same way on the link side. Release 1.2 added the asynchronous clear of the read positions. Before it, they were cleared at the first own edge, as the write positions still are. The write positions have no asynchronous clear because a write position addresses the memory, and moving it under a push in flight could overwrite a word that the far side has not yet read.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - place
     - requests
     - outcome
   * - script store
     - a load and a descriptor fetch in one cycle
     - The fetch wins and host_in_ready is 0 for that cycle. A fetch of an index that a transfer is loading may see the old or the new descriptor until 4 clk_core cycles after the transfer's last word, after which it sees the new one. A load reaches a running script only at indices that the engine has not yet read.
   * - capture store
     - a record write and a drain read in one cycle
     - The write wins and the drain waits. No word is lost.
   * - capture store
     - a record and a full store
     - The record is dropped and counted. Earlier records are kept.
   * - retry store
     - a first transmission and a replay
     - Never together, because a replay holds new packets back. The remaining words of a cut packet are stored before the replay starts.
   * - response queue
     - a push when full
     - Never, because of the response credits.
   * - TID
     - a new request and an old response
     - A TID is never sent while busy or held.
   * - column choice
     - recovery symbol, clock compensation, acknowledgements, packet data
     - Fixed priority as in Column choice. A started clock-compensation sequence delays a recovery symbol by at most one link cycle.
   * - transmitter
     - packet-retry and packet-not-accepted
     - Output-error recovery wins. A restart-from-retry already chosen may go out before the link-request, which meets the recovery response.
   * - ring register
     - a write while its domain is in reset
     - The ring keeps the value and sends it when the domain leaves reset.
   * - ring status
     - a read while a snapshot is in progress
     - Old or new values, the order is free. Software waits for SNAPSHOT[0] = 0.
   * - configuration
     - a write and a packet in progress
     - The packet may carry the old or the new value. The next packet carries the new one.
   * - core-to-link FIFO
     - a reset of either side during a packet
     - The engine restarts the packet from its header and the transmitter stomps the partial one.
   * - link-to-core FIFO
     - a reset of either side during a packet
     - The checker drops the partial packet, and the receiver retries a packet that was passing during the reset.

Test mode
=========

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - registers clocked by
   * - functional
     - 0
     - 0
     - clk_core, clk_link, clk_ring
   * - shift
     - 1
     - 1
     - scan_clk
   * - capture
     - 1
     - 0
     - two pulses of clk_core and of clk_link per request, the ring domain by scan_clk

There are eight chains. Chains 0 to 3 hold core flops, 4 to 6 link flops and 7 ring flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the hand-off chain description gives each chain's order and length. The reset synchronizers are bypassed in test mode, so the reset pins act directly. In every mode ``scan_out[i]`` shows the last flop of chain i. Some chains end on a data register without reset, so scan_out has no defined value after reset until a load in shift mode.

Clock controllers
-----------------

Each fast clock reaches its registers through its own controller. The controller has a clock gate on the functional clock, a mux between that leg and ``scan_clk``, and a small state machine in the functional clock that samples ``test_mode`` and ``scan_en`` through two-flop synchronizers. Its flops have no reset and are not scanned.

- With test_mode at 0 the gate is open and the mux selects the functional leg. When test_mode falls, the mux returns to the functional leg first and the gate opens one functional cycle later.
- When test_mode rises the gate closes first. The mux moves to scan_clk in a later functional cycle, once the gate is closed, no capture is pending and scan_en is 1.
- A fall of scan_en in test mode is a capture request. The mux moves to the functional leg while the gate is closed, and the gate then opens for exactly two functional cycles and closes again. The controller re-arms when scan_en rises, and the mux moves back to scan_clk only after the gate is closed.
- The mux therefore only switches while the functional leg is stopped low. Each capture request gives exactly two full-rate pulses, and no pulse at any mode change is shorter than half a period.

The ring domain has no controller. Its clock mux follows test_mode directly.

The tester must keep these rules:

- scan_en and test_mode change only while scan_clk is low,
- after changing either, the tester waits at least 200 ns before the next scan_clk edge or the next change, which covers 16 cycles of the slower functional clock (128 ns),
- clk_core and clk_link run whenever scan_en or test_mode changes,
- clk_ring is held low while test_mode changes.
