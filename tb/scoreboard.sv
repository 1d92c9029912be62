module scoreboard
  import srio_model_pkg::*;
  import exerciser_model_pkg::*;
  import partner_pkg::*;
  import bench_pkg::*;
();
  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [3:0][63:0] record_t;

  // CONFIGURATION IN EFFECT
  logic [7:0]  device_id = 8'h01;
  logic [4:0]  capture_select = 5'h19;
  int          timeout_cycles = 64 * 1024;   // in link cycles, one time-out period at least

  // EXPECTED TRAFFIC
  script_model    model = new();
  expected_packet expected [$];
  byte_queue_t    tid_expected [int];
  bit             tid_open [int];
  longint         tid_seen_cycle [int];
  answer_kind_t   tid_answer [int];
  record_t        expected_records [$];
  int             records_taken = 0;
  int             scripts_matched = 0;

  // After a reset the stream may lose the packets that were in flight, or start the script again. The
  // packets of the earlier run stay acceptable until the first packet of the new one arrives.
  expected_packet earlier [$];
  int             skip_allowance = 0;
  int             skipped = 0;
  bit             loose = 0;
  expected_packet by_address [logic [31:0]];

  // Packets in flight when the core is reset may or may not reach the capture store.
  bit             records_resync = 0;

  // EXPECTED COUNTERS SINCE EACH DOMAIN'S LAST RESET
  int engine_packets = 0;
  int engine_responses = 0;
  int checker_good = 0;
  int checker_mismatches = 0;
  int checker_timeouts = 0;
  int checker_late = 0;
  int checker_dropped = 0;
  int capture_drops = 0;

  function automatic void core_reset();
    engine_packets = 0;
    engine_responses = 0;
    checker_good = 0;
    checker_mismatches = 0;
    checker_timeouts = 0;
    checker_late = 0;
    checker_dropped = 0;
    capture_drops = 0;
    expected_records = {};
    records_resync = 1;
    tid_open.delete();
  endfunction

  // With the drain stalled the store keeps the first 64 records and counts the rest as dropped.
  function automatic void store_full(input int kept);
    while (expected_records.size() > kept) begin
      void'(expected_records.pop_back());
      capture_drops++;
    end
  endfunction

  function automatic void predict(input logic [7:0] start, input int limit = 100000);
    model.run(start, device_id, limit);
    expected = model.packets;
    by_address.delete();
    foreach (expected[i]) begin
      by_address[expected[i].packet.address] = expected[i];
    end
  endfunction

  function automatic void restart(input logic [7:0] start);
    earlier = expected;
    predict(start);
  endfunction

  function automatic bit same_header(input srio_packet packet, input srio_packet want);
    return packet.ftype == want.ftype && packet.prio == want.prio && packet.dest == want.dest &&
           packet.source == want.source && packet.address == want.address;
  endfunction

  // Picks the expected packet that a delivered one answers to, from the running script, the script
  // before a restart, or a few places further on after packets were lost in a link reset.
  function automatic expected_packet match(input srio_packet packet);
    expected_packet want;

    if (loose) begin
      foreach (expected[i]) begin
        if (expected[i].packet.address == packet.address) begin
          expected.delete(i);
          break;
        end
      end
      return by_address.exists(packet.address) ? by_address[packet.address] : null;
    end
    if (earlier.size() > 0) begin
      if (expected.size() > 0 && same_header(packet, expected[0].packet)) begin
        earlier = {};
      end else begin
        while (earlier.size() > 0 && !same_header(packet, earlier[0].packet)) begin
          void'(earlier.pop_front());
        end
        if (earlier.size() > 0) begin
          return earlier.pop_front();
        end
      end
    end
    if (skip_allowance > 0 && expected.size() > 0 && !same_header(packet, expected[0].packet)) begin
      for (int i = 0; i < skip_allowance && i + 1 < expected.size(); i++) begin
        if (same_header(packet, expected[0].packet)) begin
          break;
        end
        void'(expected.pop_front());
        skipped++;
      end
      skip_allowance = 0;
    end
    if (expected.size() == 0) begin
      return null;
    end
    want = expected.pop_front();
    return want;
  endfunction

  // OUR PACKETS AT THE PARTNER
  function automatic void take_delivered(input srio_packet packet, input partner_answer answer, input longint cycle,
                                         input longint response_cycle);
    expected_packet want;
    int             tid;
    string          where;

    if (packet.ftype == FTYPE_RESPONSE) begin
      engine_responses++;
      return;
    end
    want = match(packet);
    if (want == null) begin
      fail($sformatf("scoreboard: packet beyond the script: %s", packet.describe()));
      return;
    end
    scripts_matched++;
    engine_packets++;
    where = $sformatf("scoreboard: script packet %0d (descriptor %0d)", scripts_matched - 1, want.descriptor);
    check(packet.ftype == want.packet.ftype && packet.prio == want.packet.prio && packet.dest == want.packet.dest &&
          packet.source == want.packet.source && packet.address == want.packet.address,
          $sformatf("%s is %s, expected %s", where, packet.describe(), want.packet.describe()));
    if (packet.ftype != FTYPE_SWRITE) begin
      check(packet.ttype == want.packet.ttype && packet.size == want.packet.size && packet.wdptr == want.packet.wdptr,
            $sformatf("%s has ttype %0d size %b wdptr %0d, expected %0d %b %0d", where, packet.ttype, packet.size,
                      packet.wdptr, want.packet.ttype, want.packet.size, want.packet.wdptr));
    end
    check(same_bytes(packet.payload, want.packet.payload),
          $sformatf("%s carries a payload of %0d bytes that differs from the %0d expected", where,
                    packet.payload.size(), want.packet.payload.size()));

    if (loose) begin
      return;
    end
    if (!want.takes_tid) begin
      if (packet.ftype != FTYPE_SWRITE) begin
        check(packet.tid == 8'd0, $sformatf("%s carries TID %0d, expected 0", where, packet.tid));
      end
      return;
    end

    // TID reuse
    tid = int'(packet.tid);
    check(tid < 32, $sformatf("%s carries TID %0d", where, tid));
    if (tid_seen_cycle.exists(tid)) begin
      case (tid_answer[tid])
        ANSWER_NORMAL:
          check(response_cycle > tid_seen_cycle[tid],
                $sformatf("%s reuses TID %0d before its response was sent", where, tid));
        default:
          check(cycle - tid_seen_cycle[tid] >= timeout_cycles,
                $sformatf("%s reuses TID %0d %0d cycles after it was sent, without a response", where, tid,
                          cycle - tid_seen_cycle[tid]));
      endcase
    end
    tid_seen_cycle[tid] = cycle;
    tid_answer[tid] = answer.kind;
    tid_open[tid] = 1;
    tid_expected[tid] = want.response_data;
    if (answer.kind == ANSWER_DROPPED || answer.kind == ANSWER_LATE) begin
      checker_timeouts++;
    end
  endfunction

  // THE PARTNER'S PACKETS TAKEN BY US
  function automatic void take_accepted(input partner_entry entry);
    srio_packet  packet;
    bit          late;
    bit          mismatch;
    logic [4:0]  reasons;
    byte_queue_t bytes;
    int          tid;
    record_t     record;

    packet = entry.packet;
    tid = int'(packet.tid);
    late = 0;
    mismatch = 0;
    if (verbosity > 1) begin
      note($sformatf("scoreboard: taken by us: %s", packet.describe()));
    end

    if (packet.dest != device_id) begin
      checker_dropped++;
      return;
    end
    case (packet.ftype)
      FTYPE_RESPONSE: begin
        late = entry.late || !tid_open.exists(tid) || !tid_open[tid] || tid_answer[tid] != ANSWER_NORMAL;
        if (late) begin
          checker_late++;
        end else begin
          mismatch = !same_bytes(packet.payload, tid_expected[tid]);
          if (mismatch) begin
            checker_mismatches++;
          end else begin
            checker_good++;
          end
          tid_open[tid] = 0;
        end
      end
      FTYPE_NREAD: begin
        if (size_bytes(packet.size, packet.wdptr) == 0 || packet.ttype != TTYPE_NREAD) begin
          checker_dropped++;
        end
      end
      FTYPE_NWRITE, FTYPE_SWRITE: begin
        mismatch = entry.bad_payload;
        if (mismatch) begin
          checker_mismatches++;
        end
      end
      default: begin
        checker_dropped++;
      end
    endcase

    reasons = capture_reasons(packet, late, mismatch);
    if ((reasons & capture_select) != 5'd0) begin
      bytes = packet.to_bytes();
      if (packet.ftype inside {FTYPE_NREAD, FTYPE_NWRITE, FTYPE_RESPONSE}) begin
        record[0] = {16'(bytes.size()), packet.ftype, packet.ttype, packet.tid, 3'b000, reasons, 24'd0};
      end else begin
        record[0] = {16'(bytes.size()), packet.ftype, 4'd0, 8'd0, 3'b000, reasons, 24'd0};
      end
      for (int w = 1; w < 4; w++) begin
        record[w] = record_word(bytes, w);
      end
      expected_records.push_back(record);
    end
  endfunction

  // CAPTURE RECORDS
  // Records of bad ends depend on timing and are skipped. The cycle count in word 0 is not predicted.
  function automatic void take_record(input record_t record);
    logic [63:0] mask;
    record_t     want;

    mask = 64'hFFFF_FFFF_FF00_0000;
    records_taken++;
    if (record[0][24]) begin
      return;
    end
    if (expected_records.size() == 0) begin
      fail($sformatf("scoreboard: capture record %016h beyond those expected (ftype %0d, TID %0d, reason %05b)",
                     record[0], record[0][47:44], record[0][39:32], record[0][28:24]));
      return;
    end
    while (records_resync && expected_records.size() > 1 && record[1] != expected_records[0][1]) begin
      void'(expected_records.pop_front());
    end
    records_resync = 0;
    want = expected_records.pop_front();
    check((record[0] & mask) == (want[0] & mask) && record[1] == want[1] && record[2] == want[2] &&
          record[3] == want[3],
          $sformatf("scoreboard: capture record %016h %016h %016h %016h, expected %016h %016h %016h %016h",
                    record[0], record[1], record[2], record[3], want[0], want[1], want[2], want[3]));
  endfunction

endmodule
