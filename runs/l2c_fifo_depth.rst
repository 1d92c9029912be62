Link-to-core FIFO depth
=======================

Run: the top-level bench on the first integrated RTL (commit 00ca584), run ``workload``, built with the command of
``make bench``.

The first workload run received almost nothing:

.. code-block:: text

   BENCH FAIL at 131126.3 ns: traffic not done after 100 us: 0 script packets missing, partner up 1 outbound 118 sent 2 ...
   FIGURE tx_gbps 7.995
   FIGURE rx_gbps 0.313
   BENCH FAIL at 136165.1 ns: status: LINK_RX_STATUS1 retries is 0120, expected 0126 (mask ffff)

Every inbound 256-byte NWRITE was answered with packet-retry. A waveform of the receiver showed the write-side level of
the link-to-core FIFO climbing one word per link cycle to 7 during the packet, although the checker began reading
5 cycles after the first write and then kept pace. The write side sees the read pointer through its synchronizer, so
its level lags the true one by the round trip of about 6 cycles. With 8 entries, and one kept free for the bad-end
marker, the receiver found no room for data at level 7, cut the packet and asked for a retry. The partner's replay met
the same lag, so the link never made progress.

We raised the depth to 12 entries (``L2C_DEPTH`` in ``srio_pkg``). That costs 288 flip-flops and leaves 4 words of
margin over the round trip.

.. list-table::
   :header-rows: 1

   * - depth
     - workload rx_gbps
     - workload tx_gbps
     - receiver retries
   * - 8
     - 0.313
     - 7.995
     - 288
   * - 12
     - 7.995
     - 7.995
     - 0

The plan gave this FIFO 8 entries. The change is case S7 of *SRIO link exerciser: design review*.
