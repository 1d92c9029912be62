module link_partner
  import srio_model_pkg::*;
  import partner_pkg::*;
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        far_reset_n,
  input  logic [79:0] phy_tx_data,
  output logic [79:0] phy_rx_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // PHYSICAL LAYER
  logic [63:0] tx_data;
  logic [7:0]  tx_k;
  logic [7:0]  tx_corrupt;
  logic [1:0]  tx_mark;
  logic [63:0] rx_data;
  logic [7:0]  rx_k;
  logic [7:0]  rx_error;
  logic        rx_valid;
  longint      rx_pin_cycle;

  partner_pcs u_pcs (
    .clk          (clk),
    .rx_hold      (!far_reset_n),
    .tx_data      (tx_data),
    .tx_k         (tx_k),
    .tx_corrupt   (tx_corrupt),
    .tx_mark      (tx_mark),
    .phy_rx_data  (phy_rx_data),
    .phy_tx_data  (phy_tx_data),
    .rx_data      (rx_data),
    .rx_k         (rx_k),
    .rx_error     (rx_error),
    .rx_valid     (rx_valid),
    .rx_pin_cycle (rx_pin_cycle)
  );

  initial begin
    tx_data = {8{CHAR_K}};
    tx_k = 8'hFF;
    tx_corrupt = '0;
    tx_mark = '0;
  end

  // SETTINGS
  logic [7:0] own_id = 8'h22;
  logic [7:0] peer_id = 8'h5A;
  int         cc_interval = 4000;
  int         response_delay = 20;
  int         link_request_timeout = 2000;
  bit         adopt_any_ackid = 0;
  bit         embed_acks = 1;
  int         status_needed = 15;
  int         ack_timeout = 3000;
  int         corrupt_acks = 0;           // next retries or refusals sent with a bad CRC-5
  int         damaged_link_requests = 0;  // next link-requests taken as damaged on the wire
  bit         hold_restarts = 0;          // keep restart-from-retry back until the far end is reset
  bit         acks_before_response = 0;   // at a link-request, send the acknowledgements still held first
  bit         exerciser_framing = 1;      // far end starts packets in column 1 and ends each with end-of-packet
  bit         idle_commas_only = 0;       // every idle column ||K||
  bit         idle_without_commas = 0;    // ||R|| in place of ||K||, ||A|| as usual

  // STATE
  longint cycle = 0;
  bit     link_up = 0;
  int     status_received = 0;
  int     status_sent = 0;
  int     column_count = 0;

  // Transmitter
  partner_entry outbound [$];
  partner_entry sent [$];
  int           replay_index = 0;
  logic [4:0]   next_ackid = 5'd0;
  symbol_t      symbol_queue [$];
  pending_ack   pending_acks [$];
  bit           restart_pending = 0;
  bit           restart_held = 0;
  bit           stale_restart = 0;
  bit           link_request_pending = 1;
  bit           waiting_link_response = 0;
  longint       link_request_cycle = 0;

  partner_entry tx_entry;
  byte_queue_t  tx_framed;
  int           tx_index = 0;
  int           tx_corrupt_index = -1;
  bit           tx_open = 0;
  int           tx_cc_left = 0;
  int           columns_since_cc = 0;
  int           idle_since_a = 0;
  int           next_a_gap = 16;
  int           columns_without_symbol = 0;
  int           tx_position = 0;
  int           placed_stype0 [2];

  // Receiver
  logic [4:0]   rx_expected = 5'd0;
  bit           input_retry_stopped = 0;
  bit           input_error_stopped = 0;
  bit           rx_in_packet = 0;
  byte_queue_t  rx_framed;
  ack_action    plan [$];
  int           cc_state = 0;
  int           rx_column = 0;
  int           cc_candidate = 0;
  int           last_cc_column = -1;
  longint       cc_candidate_cycle = 0;
  longint       cc_cycles [$];
  longint       cc_in_packet [$];
  bit           rx_was_valid = 0;
  bit           await_link_request = 1;
  int           since_symbol = 0;
  int           rx_position = 0;
  longint       rx_last_data_cycle = 0;
  longint       held_data_cycle = 0;
  longint       link_request_cycles [$];
  int           restart_cut_bytes = -1;

  // Logical layer
  logic [7:0]     memory [logic [31:0]];
  partner_request requests [int];
  int             next_tid = 0;
  srio_packet     delivered [$];
  partner_answer  answers [$];
  partner_entry   accepted_entries [$];
  longint         response_sent_cycle [int];
  int             drop_responses = 0;
  int             late_responses = 0;
  int             late_delay = 0;

  // MEASUREMENTS
  bit     measure_armed = 0;
  longint mark_place_cycle = 0;
  int     recovery_worst = -1;
  int     recovery_count = 0;
  int     recovery_last = -1;
  int     recovery_best = 1000;
  int     mark_column = -1;
  int     mark_beside = -1;
  longint window_start = NEVER;
  longint window_end = NEVER;
  longint dut_columns = 0;
  longint partner_columns = 0;

  // COUNTERS
  int packets_delivered = 0;
  int packets_sent = 0;
  int packets_resent = 0;
  int accepts_received = 0;
  int retries_received = 0;
  int not_accepts_received = 0;
  int last_cause = -1;
  int link_requests_received = 0;
  int link_responses_received = 0;
  int retries_sent = 0;
  int not_accepts_sent = 0;
  int crc_errors = 0;
  int symbol_errors = 0;
  int character_errors = 0;
  int character_errors_up = 0;
  int ackid_errors = 0;
  int responses_received = 0;
  int stomps_received = 0;
  int restarts_received = 0;
  int stale_restarts_sent = 0;

  function automatic bit in_window();
    return cycle >= window_start && cycle < window_end;
  endfunction

  // REQUESTS FROM THE PARTNER
  function automatic partner_entry queue_packet(input srio_packet packet, input longint delay = 0);
    partner_entry entry = new(packet, cycle + delay);

    outbound.push_back(entry);
    return entry;
  endfunction

  function automatic partner_entry send_request(input logic [3:0] ftype, input logic [3:0] ttype,
                                                input logic [31:0] address, input int bytes,
                                                input bit good_payload = 1, input logic [7:0] dest = 8'h00,
                                                input bit bad_size = 0);
    srio_packet     packet = new();
    partner_request request = new();
    partner_entry   entry;
    logic [30:0]    state;

    packet.prio = 2'd0;
    packet.ftype = ftype;
    packet.ttype = ttype;
    packet.dest = (dest == 8'h00) ? peer_id : dest;
    packet.source = own_id;
    packet.address = address;
    packet.tid = 8'(next_tid);
    packet.size = bad_size ? 4'b0111 : size_field(bytes);
    packet.wdptr = bad_size ? 1'b1 : size_wdptr(bytes);
    state = address_seed(address);
    if (ftype != FTYPE_NREAD) begin
      packet.payload = prbs_bytes(state, bytes);
    end

    if (packet.dest == peer_id && (ftype == FTYPE_NREAD || (ftype == FTYPE_NWRITE && ttype == TTYPE_NWRITE_R))) begin
      request.packet = packet;
      request.expected_status = bad_size ? STATUS_ERROR : STATUS_DONE;
      request.expected_ttype = (ftype == FTYPE_NREAD && !bad_size) ? TTYPE_RESP_DATA : TTYPE_RESP_NODATA;
      if (ftype == FTYPE_NREAD && !bad_size) begin
        state = address_seed(address);
        request.expected_payload = prbs_bytes(state, bytes);
      end
      requests[next_tid] = request;
    end
    next_tid = (next_tid + 1) % 256;
    entry = queue_packet(packet);
    if (!good_payload && packet.payload.size() > 0) begin
      packet.payload[packet.payload.size() - 1] ^= 8'h01;
      entry.bad_payload = 1;
    end
    return entry;
  endfunction

  function automatic int requests_open();
    int open = 0;

    foreach (requests[tid]) begin
      if (requests[tid].answers == 0 && !requests[tid].may_be_lost) begin
        open++;
      end
    end
    return open;
  endfunction

  function automatic bit idle();
    return outbound.size() == 0 && sent.size() == 0 && !tx_open && !waiting_link_response &&
           !restart_pending && !restart_held && !stale_restart && !link_request_pending && pending_acks.size() == 0 &&
           symbol_queue.size() == 0;
  endfunction

  function automatic void plan_ack(input ack_kind_t kind, input int delay = 0, input bit hold = 0);
    ack_action action = new(kind, delay, hold);

    plan.push_back(action);
  endfunction

  function automatic string state();
    return $sformatf("up %0d outbound %0d sent %0d replay %0d next %0d expected %0d open %0d acks %0d symbols %0d restart %0d request %0d waiting %0d stopped %0d/%0d delivered %0d requests open %0d",
                     link_up, outbound.size(), sent.size(), replay_index, next_ackid, rx_expected, tx_open,
                     pending_acks.size(), symbol_queue.size(), restart_pending, link_request_pending,
                     waiting_link_response, input_retry_stopped, input_error_stopped, packets_delivered,
                     requests_open());
  endfunction

  function automatic int held_acks();
    int count = 0;

    foreach (pending_acks[i]) begin
      count += int'(pending_acks[i].held);
    end
    return count;
  endfunction

  function automatic void release_held(input longint at_cycle);
    foreach (pending_acks[i]) begin
      if (pending_acks[i].held) begin
        pending_acks[i].held = 0;
        pending_acks[i].release_cycle = at_cycle;
        return;
      end
    end
  endfunction

  // DELIVERY OF OUR PACKETS
  function automatic void respond(input srio_packet request, input logic [3:0] ttype, input byte_queue_t payload,
                                  input partner_answer answer);
    srio_packet   response = new();
    partner_entry entry;
    int           delay = response_delay;

    response.prio = (request.prio == 2'd3) ? 2'd3 : request.prio + 2'd1;
    response.ftype = FTYPE_RESPONSE;
    response.ttype = ttype;
    response.status = STATUS_DONE;
    response.dest = request.source;
    response.source = own_id;
    response.tid = request.tid;
    response.payload = payload;
    answer.payload = payload;
    answer.kind = ANSWER_NORMAL;
    if (drop_responses > 0) begin
      drop_responses--;
      answer.kind = ANSWER_DROPPED;
      return;
    end
    if (late_responses > 0) begin
      late_responses--;
      delay = late_delay;
      answer.kind = ANSWER_LATE;
    end
    entry = queue_packet(response, delay);
    entry.late = answer.kind == ANSWER_LATE;
  endfunction

  function automatic void deliver(input srio_packet packet);
    byte_queue_t   data;
    int            bytes;
    partner_answer answer = new();

    answer.kind = ANSWER_NONE;
    delivered.push_back(packet);
    answers.push_back(answer);
    packets_delivered++;
    if (verbosity > 1) begin
      note($sformatf("partner: took %s", packet.describe()));
    end
    if (packet.dest != own_id) begin
      return;
    end
    case (packet.ftype)
      FTYPE_NWRITE, FTYPE_SWRITE: begin
        foreach (packet.payload[i]) begin
          memory[packet.address + 32'(i)] = packet.payload[i];
        end
        if (packet.ftype == FTYPE_NWRITE && packet.ttype == TTYPE_NWRITE_R) begin
          respond(packet, TTYPE_RESP_NODATA, data, answer);
        end
      end
      FTYPE_NREAD: begin
        bytes = size_bytes(packet.size, packet.wdptr);
        for (int i = 0; i < bytes; i++) begin
          data.push_back(memory.exists(packet.address + 32'(i)) ? memory[packet.address + 32'(i)] : 8'h00);
        end
        respond(packet, TTYPE_RESP_DATA, data, answer);
      end
      FTYPE_RESPONSE: begin
        responses_received++;
        if (!requests.exists(int'(packet.tid))) begin
          fail($sformatf("partner: response to TID %0d, which was never requested", packet.tid));
        end else begin
          partner_request request = requests[int'(packet.tid)];

          request.answers++;
          check(request.answers == 1, $sformatf("partner: TID %0d answered %0d times", packet.tid, request.answers));
          check(packet.ttype == request.expected_ttype && packet.status == request.expected_status,
                $sformatf("partner: response to TID %0d has ttype %0d status %0d, expected %0d and %0d",
                          packet.tid, packet.ttype, packet.status, request.expected_ttype, request.expected_status));
          check(same_bytes(packet.payload, request.expected_payload),
                $sformatf("partner: response to TID %0d carries %0d bytes that differ from the %0d expected",
                          packet.tid, packet.payload.size(), request.expected_payload.size()));
          check(packet.source == peer_id && packet.prio != 2'd0,
                $sformatf("partner: response to TID %0d from %02h at priority %0d", packet.tid, packet.source,
                          packet.prio));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ACKNOWLEDGEMENTS WE SEND
  function automatic void refuse(input logic [4:0] cause);
    pending_ack ack;

    if (verbosity > 0) begin
      note($sformatf("%m: packet-not-accepted, cause %0d", cause));
    end
    input_error_stopped = 1;
    rx_in_packet = 0;
    not_accepts_sent++;
    ack = new();
    ack.kind = ACK_NOT_ACCEPT;
    ack.cause = cause;
    ack.release_cycle = cycle;
    pending_acks.push_back(ack);
  endfunction

  function automatic void complete_packet();
    byte_queue_t bytes;
    logic [4:0]  ackid;
    ack_action   action;
    pending_ack  ack;
    srio_packet  packet;

    rx_in_packet = 0;
    if (verbosity > 1) begin
      note($sformatf("%m: %0d bytes, ackID %0d, stopped %0d/%0d", rx_framed.size(), rx_framed[0][7:3],
                     input_retry_stopped, input_error_stopped));
    end
    if (input_retry_stopped || input_error_stopped) begin
      return;
    end
    if (!strip_crc(rx_framed, bytes)) begin
      crc_errors++;
      refuse(CAUSE_CRC);
      return;
    end
    ackid = rx_framed[0][7:3];
    if (ackid != rx_expected) begin
      ackid_errors++;
      refuse(CAUSE_ACKID);
      return;
    end

    if (plan.size() > 0) begin
      action = plan.pop_front();
    end else begin
      action = new();
    end
    ack = new();
    ack.kind = action.kind;
    ack.ackid = ackid;
    ack.cause = CAUSE_GENERAL;
    ack.held = action.hold;
    if (action.hold) begin
      held_data_cycle = rx_last_data_cycle;
    end
    ack.release_cycle = action.hold ? NEVER : cycle + action.delay;
    pending_acks.push_back(ack);

    case (action.kind)
      ACK_ACCEPT: begin
        rx_expected++;
        packet = new();
        packet.from_bytes(bytes);
        check(!packet.malformed, $sformatf("partner: packet of %0d bytes too short for its type", bytes.size()));
        deliver(packet);
      end
      ACK_RETRY: begin
        input_retry_stopped = 1;
        retries_sent++;
      end
      default: begin
        input_error_stopped = 1;
        not_accepts_sent++;
      end
    endcase
  endfunction

  // ACKNOWLEDGEMENTS WE RECEIVE
  function automatic void cut_packet();
    tx_open = 0;
    tx_framed = {};
    replay_index = 0;
  endfunction

  // In output-error-stopped the oldest packet is already marked for replay, and its packet-accepted still
  // releases it.
  function automatic void accepted(input logic [4:0] ackid);
    bit error_stopped;
    int tid;

    accepts_received++;
    error_stopped = link_request_pending || waiting_link_response;
    if (sent.size() == 0 || sent[0].packet.ackid != ackid || (replay_index == 0 && !error_stopped)) begin
      fail($sformatf("partner: packet-accepted for ackID %0d, oldest outstanding is %0s", ackid,
                     sent.size() ? $sformatf("%0d", sent[0].packet.ackid) : "none"));
      return;
    end
    // A request that we take after a link reset must be answered
    tid = int'(sent[0].packet.tid);
    if (requests.exists(tid) && requests[tid].packet == sent[0].packet) begin
      requests[tid].may_be_lost = 0;
    end
    accepted_entries.push_back(sent.pop_front());
    if (replay_index > 0) begin
      replay_index--;
    end
  endfunction

  function automatic void retried(input logic [4:0] ackid);
    retries_received++;
    if (verbosity > 0) begin
      note($sformatf("partner: packet-retry for ackID %0d", ackid));
    end
    if (sent.size() == 0 || sent[0].packet.ackid != ackid) begin
      fail($sformatf("partner: packet-retry for ackID %0d, oldest outstanding is %0s", ackid,
                     sent.size() ? $sformatf("%0d", sent[0].packet.ackid) : "none"));
      return;
    end
    cut_packet();
    if (hold_restarts) begin
      restart_held = 1;
    end else begin
      restart_pending = 1;
    end
  endfunction

  function automatic void not_accepted(input logic [4:0] cause);
    not_accepts_received++;
    if (verbosity > 0) begin
      note($sformatf("partner: packet-not-accepted, cause %0d", cause));
    end
    last_cause = int'(cause);
    cut_packet();
    if (!waiting_link_response) begin
      link_request_pending = 1;
    end
  endfunction

  function automatic void link_response(input logic [4:0] ackid);
    int position = -1;

    link_responses_received++;
    if (!waiting_link_response) begin
      fail($sformatf("partner: link-response (ackID %0d) without a link-request", ackid));
      return;
    end
    waiting_link_response = 0;
    foreach (sent[i]) begin
      if (position < 0 && sent[i].packet.ackid == ackid) begin
        position = i;
      end
    end
    if (position < 0 && ackid != next_ackid && !adopt_any_ackid) begin
      fail($sformatf("partner: link-response gives ackID %0d, next is %0d and %0d are outstanding", ackid,
                     next_ackid, sent.size()));
    end
    if (position < 0 && ackid != next_ackid) begin
      foreach (sent[i]) begin
        sent[i].packet.ackid = ackid + 5'(i);
      end
      next_ackid = ackid + 5'(sent.size());
    end else if (position < 0) begin
      while (sent.size() > 0) begin
        accepted_entries.push_back(sent.pop_front());
      end
    end else begin
      for (int i = 0; i < position; i++) begin
        accepted_entries.push_back(sent.pop_front());
      end
    end
    replay_index = 0;
  endfunction

  // RECEIVED COLUMNS
  function automatic void receive_symbol(input logic [7:0] delimiter, input logic [23:0] bits);
    symbol_t symbol;

    if (!symbol_crc_good(bits)) begin
      symbol_errors++;
      if (link_up && !input_error_stopped) begin
        refuse(CAUSE_SYMBOL);
      end
      return;
    end
    symbol = symbol_fields(bits);
    check(delimiter == symbol_delimiter(symbol),
          $sformatf("partner: control symbol with stype1 %0d behind delimiter %02h", symbol.stype1, delimiter));

    // stype0
    case (symbol.stype0)
      STYPE0_ACCEPTED:      accepted(symbol.param0);
      STYPE0_RETRY:         retried(symbol.param0);
      STYPE0_NOT_ACCEPTED:  not_accepted(symbol.param1);
      STYPE0_STATUS:        status_received++;
      STYPE0_LINK_RESPONSE: link_response(symbol.param0);
      default: fail($sformatf("partner: control symbol with stype0 %0d", symbol.stype0));
    endcase

    // stype1
    case (symbol.stype1)
      STYPE1_SOP: begin
        check(!await_link_request, "partner: a packet before the link-request that must follow link-up");
        if (exerciser_framing) begin
          check(rx_position == 1, "partner: start-of-packet in column 0");
          check(!rx_in_packet, "partner: a packet ended by the next start-of-packet");
        end
        if (rx_in_packet) begin
          complete_packet();
        end
        rx_in_packet = 1;
        rx_framed = {};
      end
      STYPE1_EOP: begin
        if (rx_in_packet) begin
          complete_packet();
        end else if (!input_error_stopped && !input_retry_stopped) begin
          fail("partner: end-of-packet outside a packet");
        end
      end
      STYPE1_STOMP: begin
        stomps_received++;
        rx_in_packet = 0;
      end
      STYPE1_RESTART: begin
        restarts_received++;
        restart_cut_bytes = rx_in_packet ? rx_framed.size() : -1;
        rx_in_packet = 0;
        if (input_retry_stopped) begin
          input_retry_stopped = 0;
        end else if (!input_error_stopped) begin
          fail("partner: restart-from-retry without a packet-retry");
        end
        recovered();
      end
      STYPE1_LINK_REQUEST: begin
        link_requests_received++;
        link_request_cycles.push_back(rx_pin_cycle);
        await_link_request = 0;
        if (damaged_link_requests > 0) begin
          damaged_link_requests--;
          symbol_queue.push_back(make_symbol(STYPE0_NOT_ACCEPTED, rx_expected, CAUSE_SYMBOL, STYPE1_NOP));
          return;
        end
        if (!link_up && status_sent >= 15) begin
          link_up = 1;
          note("partner: link up at the far end's link-request");
        end
        rx_in_packet = 0;
        check(symbol.cmd == CMD_INPUT_STATUS, $sformatf("partner: link-request with command %0d", symbol.cmd));
        input_error_stopped = 0;
        input_retry_stopped = 0;
        if (acks_before_response) begin
          foreach (pending_acks[i]) begin
            pending_acks[i].held = 0;
            pending_acks[i].release_cycle = cycle;
          end
          release_acks();
        end
        pending_acks = {};
        symbol_queue.push_back(make_symbol(STYPE0_LINK_RESPONSE, rx_expected, PORT_OK, STYPE1_NOP));
        recovered();
      end
      STYPE1_NOP: begin
      end
      default: fail($sformatf("partner: control symbol with stype1 %0d", symbol.stype1));
    endcase
  endfunction

  function automatic void recovered();
    if (measure_armed) begin
      measure_armed = 0;
      recovery_last = int'(rx_pin_cycle - u_pcs.mark_pin_cycle);
      recovery_count++;
      if (recovery_last > recovery_worst) begin
        recovery_worst = recovery_last;
      end
      if (recovery_last < recovery_best) begin
        recovery_best = recovery_last;
      end
    end
  endfunction

  // Only the clock-compensation sequence may come inside a packet, so ||A|| there is an error and a
  // ||K|| there must be followed by three ||R||.
  function automatic void receive_idle(input logic [7:0] character);
    if (rx_in_packet && (character == CHAR_A || (character == CHAR_K && cc_state != 0) ||
                         (character == CHAR_R && cc_state == 0))) begin
      fail($sformatf("partner: idle column %02h inside a packet", character));
      rx_in_packet = 0;
    end
    if (character == CHAR_K) begin
      cc_state = 1;
      cc_candidate = rx_column;
      cc_candidate_cycle = rx_pin_cycle;
      if (rx_in_packet) begin
        cc_in_packet.push_back(rx_pin_cycle);
      end
    end else if (character == CHAR_R && cc_state > 0 && cc_state < 4) begin
      cc_state++;
      if (cc_state == 4) begin
        if (last_cc_column >= 0 && link_up) begin
          check(cc_candidate - last_cc_column <= 5000,
                $sformatf("partner: %0d columns between clock compensation sequences", cc_candidate - last_cc_column));
        end
        last_cc_column = cc_candidate;
        cc_cycles.push_back(cc_candidate_cycle);
        cc_state = 0;
      end
    end else begin
      cc_state = 0;
    end
  endfunction

  function automatic void receive_column(input logic [31:0] data, input logic [3:0] k, input logic [3:0] error);
    rx_column++;
    since_symbol++;
    if (link_up && since_symbol == 1025) begin
      fail("partner: no control symbol in 1,024 columns");
    end
    if (error != 4'h0) begin
      if (verbosity > 0) begin
        note($sformatf("partner: character error in column %08h K %04b error %04b", data, k, error));
      end
      character_errors++;
      character_errors_up += int'(link_up);
      cc_state = 0;
      if (link_up && !input_error_stopped) begin
        refuse(CAUSE_CHARACTER);
      end
      return;
    end
    if (k[3] && (data[31:24] == CHAR_SC || data[31:24] == CHAR_PD) && k[2:0] == 3'b000) begin
      cc_state = 0;
      since_symbol = 0;
      if (in_window()) begin
        dut_columns++;
      end
      receive_symbol(data[31:24], data[23:0]);
    end else if (k == 4'hF && data[31:24] == data[23:16] && data[23:16] == data[15:8] && data[15:8] == data[7:0] &&
                 data[7:0] inside {CHAR_A, CHAR_K, CHAR_R}) begin
      receive_idle(data[7:0]);
    end else if (k == 4'h0) begin
      if (rx_in_packet && cc_state != 0) begin
        fail("partner: clock compensation cut short inside a packet");
      end
      cc_state = 0;
      if (in_window()) begin
        dut_columns++;
      end
      if (rx_in_packet) begin
        rx_last_data_cycle = rx_pin_cycle;
        for (int b = 3; b >= 0; b--) begin
          rx_framed.push_back(data[8*b +: 8]);
        end
      end else if (link_up && !input_error_stopped && !input_retry_stopped) begin
        fail("partner: data column outside a packet");
      end
    end else begin
      fail($sformatf("partner: malformed column %08h with K flags %04b", data, k));
      cc_state = 0;
    end
  endfunction

  // TRANSMITTED COLUMNS
  function automatic symbol_t take_stype0();
    if (symbol_queue.size() > 0) begin
      return symbol_queue.pop_front();
    end
    return make_symbol(STYPE0_STATUS, rx_expected, BUFFER_STATUS, STYPE1_NOP);
  endfunction

  function automatic void put_symbol(input symbol_t symbol, input bit bad_crc, output logic [31:0] data,
                                     output logic [3:0] k, output bit mark);
    logic [23:0] bits;

    bits = symbol_bits(symbol);
    if (bad_crc) begin
      bits[0] = ~bits[0];
    end
    data = {symbol_delimiter(symbol), bits};
    k = 4'b1000;
    columns_without_symbol = 0;
    placed_stype0[tx_position] = int'(symbol.stype0);
    mark = symbol.stype0 inside {STYPE0_RETRY, STYPE0_NOT_ACCEPTED};
    if (mark && corrupt_acks > 0) begin
      corrupt_acks--;
      data[0] = ~data[0];
      mark = 0;
    end
    if (mark) begin
      measure_armed = 1;
      mark_place_cycle = cycle;
    end
  endfunction

  function automatic partner_entry next_packet();
    if (!link_up || waiting_link_response || link_request_pending || restart_pending || restart_held ||
        stale_restart) begin
      return null;
    end
    if (replay_index < sent.size()) begin
      return sent[replay_index];
    end
    if (sent.size() >= 31) begin
      return null;
    end
    // Responses go ahead of requests, as in the device under test
    foreach (outbound[i]) begin
      if (outbound[i].ready_cycle <= cycle && outbound[i].packet.ftype == FTYPE_RESPONSE) begin
        return outbound[i];
      end
    end
    foreach (outbound[i]) begin
      if (outbound[i].ready_cycle <= cycle) begin
        return outbound[i];
      end
    end
    return null;
  endfunction

  function automatic void start_packet(input partner_entry entry, output bit bad_crc5);
    byte_queue_t bytes;
    int          crc_low;
    bit          first;

    first = (replay_index >= sent.size());
    if (first) begin
      foreach (outbound[i]) begin
        if (outbound[i] == entry) begin
          outbound.delete(i);
          break;
        end
      end
      entry.packet.ackid = next_ackid;
      next_ackid++;
      sent.push_back(entry);
      packets_sent++;
      if (entry.packet.ftype == FTYPE_RESPONSE) begin
        response_sent_cycle[int'(entry.packet.tid)] = cycle;
      end
    end else begin
      packets_resent++;
      if (entry.counted_columns > 0) begin
        partner_columns -= entry.counted_columns;
        entry.counted_columns = 0;
      end
    end
    replay_index++;

    bytes = entry.packet.to_bytes();
    tx_corrupt_index = -1;
    bad_crc5 = 0;
    if (!entry.sent_once) begin
      if (entry.inject_ackid) begin
        bytes[0][7:3] = bytes[0][7:3] + 5'd1;
      end
      if (entry.inject_character) begin
        tx_corrupt_index = 4;
      end
      bad_crc5 = entry.inject_crc5;
    end
    tx_framed = add_crc(bytes);
    if (!entry.sent_once && entry.inject_crc16) begin
      crc_low = bytes.size() + ((bytes.size() > INTERMEDIATE_CRC_AT) ? 2 : 0) + 1;
      tx_framed[crc_low][0] = ~tx_framed[crc_low][0];
    end
    if (verbosity > 1) begin
      note($sformatf("partner: sends ackID %0d ftype %0d tid %0d, %0d bytes, first %0d, injections %0d%0d%0d%0d",
                     entry.packet.ackid, entry.packet.ftype, entry.packet.tid,
                     tx_framed.size(), !entry.sent_once, entry.inject_crc16, entry.inject_crc5,
                     entry.inject_character, entry.inject_ackid));
    end
    entry.sent_once = 1;
    entry.sent_cycle = cycle;
    tx_entry = entry;
    tx_index = 0;
    tx_open = 1;
  endfunction

  function automatic void idle_column(output logic [31:0] data, output logic [3:0] k);
    logic [7:0] character;

    if (idle_commas_only) begin
      character = CHAR_K;
    end else if (idle_since_a >= next_a_gap) begin
      character = CHAR_A;
      idle_since_a = 0;
      next_a_gap = 16 + $urandom_range(0, 15);
    end else begin
      character = $urandom_range(0, 1) ? CHAR_K : CHAR_R;
      if (idle_without_commas) begin
        character = CHAR_R;
      end
      idle_since_a++;
    end
    data = {4{character}};
    k = 4'hF;
  endfunction

  function automatic void next_column(output logic [31:0] data, output logic [3:0] k, output logic [3:0] corrupt,
                                      output bit mark);
    symbol_t      symbol;
    partner_entry entry;
    bit           bad_crc5;
    bit           counted;

    corrupt = 4'h0;
    mark = 0;
    counted = 1;
    column_count++;
    columns_since_cc++;
    columns_without_symbol++;

    if (tx_cc_left > 0) begin
      data = {4{(tx_cc_left == 4) ? CHAR_K : CHAR_R}};
      k = 4'hF;
      tx_cc_left--;
      return;
    end

    if (!link_up) begin
      if (column_count % 4 == 0) begin
        put_symbol(make_symbol(STYPE0_STATUS, rx_expected, BUFFER_STATUS, STYPE1_NOP), 0, data, k, mark);
        status_sent++;
      end else begin
        idle_column(data, k);
      end
      return;
    end

    // Recovery symbols cut whatever is in progress
    if (restart_pending || link_request_pending) begin
      symbol = take_stype0();
      if (restart_pending) begin
        symbol.stype1 = STYPE1_RESTART;
        restart_pending = 0;
      end else begin
        symbol.stype1 = STYPE1_LINK_REQUEST;
        symbol.cmd = CMD_INPUT_STATUS;
        link_request_pending = 0;
        waiting_link_response = 1;
        link_request_cycle = cycle;
      end
      tx_open = 0;
      put_symbol(symbol, 0, data, k, mark);
    end else if (tx_open && tx_index < tx_framed.size()) begin
      if (embed_acks && symbol_queue.size() > 0) begin
        put_symbol(take_stype0(), 0, data, k, mark);
      end else begin
        for (int b = 0; b < 4; b++) begin
          data[31 - 8*b -: 8] = tx_framed[tx_index + b];
          corrupt[3 - b] = (tx_index + b == tx_corrupt_index);
        end
        k = 4'h0;
        tx_index += 4;
        if (in_window()) begin
          tx_entry.counted_columns++;
        end
      end
    end else if (tx_open) begin
      symbol = take_stype0();
      entry = next_packet();
      if (entry != null && columns_since_cc < cc_interval) begin
        start_packet(entry, bad_crc5);
        symbol.stype1 = STYPE1_SOP;
        put_symbol(symbol, bad_crc5, data, k, mark);
      end else begin
        symbol.stype1 = STYPE1_EOP;
        tx_open = 0;
        put_symbol(symbol, 0, data, k, mark);
      end
    end else if (columns_since_cc >= cc_interval) begin
      columns_since_cc = 1;
      tx_cc_left = 3;
      data = {4{CHAR_K}};
      k = 4'hF;
      counted = 0;
    end else if (stale_restart && !await_link_request && !waiting_link_response && !link_request_pending) begin
      symbol = take_stype0();
      symbol.stype1 = STYPE1_RESTART;
      stale_restart = 0;
      stale_restarts_sent++;
      put_symbol(symbol, 0, data, k, mark);
    end else begin
      entry = next_packet();
      if (entry != null) begin
        symbol = take_stype0();
        start_packet(entry, bad_crc5);
        symbol.stype1 = STYPE1_SOP;
        put_symbol(symbol, bad_crc5, data, k, mark);
      end else if (symbol_queue.size() > 0 || columns_without_symbol > 512) begin
        put_symbol(take_stype0(), 0, data, k, mark);
      end else begin
        idle_column(data, k);
        counted = 0;
      end
    end

    if (counted && in_window()) begin
      partner_columns++;
    end
  endfunction

  // LINK STATE
  function automatic void far_end_reset();
    link_up = 0;
    status_received = 0;
    status_sent = 0;
    rx_in_packet = 0;
    cut_packet();
    pending_acks = {};
    symbol_queue = {};
    stale_restart = restart_held;
    restart_held = 0;
    waiting_link_response = 0;
    link_request_pending = 1;
    await_link_request = 1;
    measure_armed = 0;
    cc_state = 0;
    last_cc_column = -1;
    tx_cc_left = 0;
    foreach (requests[tid]) begin
      if (requests[tid].answers == 0) begin
        requests[tid].may_be_lost = 1;
      end
    end
  endfunction

  function automatic void release_acks();
    while (pending_acks.size() > 0 && pending_acks[0].release_cycle <= cycle) begin
      pending_ack ack;

      ack = pending_acks.pop_front();
      case (ack.kind)
        ACK_ACCEPT: symbol_queue.push_back(make_symbol(STYPE0_ACCEPTED, ack.ackid, BUFFER_STATUS, STYPE1_NOP));
        ACK_RETRY:  symbol_queue.push_back(make_symbol(STYPE0_RETRY, ack.ackid, BUFFER_STATUS, STYPE1_NOP));
        default:    symbol_queue.push_back(make_symbol(STYPE0_NOT_ACCEPTED, rx_expected, ack.cause, STYPE1_NOP));
      endcase
    end
  endfunction

  // CYCLE
  always @(posedge clk) begin
    logic [31:0] column_data [2];
    logic [3:0]  column_k [2];
    logic [3:0]  column_corrupt [2];
    bit          column_mark [2];

    cycle <= cycle + 1;

    if (!far_reset_n) begin
      if (link_up || status_received > 0) begin
        far_end_reset();
      end
    end

    // Columns still in the partner's receiver when the far end is reset are dropped
    if (rx_valid && far_reset_n) begin
      rx_position = 0;
      receive_column(rx_data[63:32], {rx_k[7], rx_k[6], rx_k[5], rx_k[4]}, rx_error[7:4]);
      rx_position = 1;
      receive_column(rx_data[31:0], rx_k[3:0], rx_error[3:0]);
    end else if (rx_was_valid) begin
      since_symbol = 0;
      rx_in_packet = 0;
      cc_state = 0;
      last_cc_column = -1;
    end
    rx_was_valid = rx_valid && far_reset_n;

    if (!link_up && rx_valid && far_reset_n && status_received >= status_needed && status_sent >= 15) begin
      link_up = 1;
      note("partner: link up");
    end

    if (link_up && !waiting_link_response && !link_request_pending && replay_index > 0 &&
        cycle - sent[0].sent_cycle > ack_timeout) begin
      cut_packet();
      link_request_pending = 1;
    end

    if (waiting_link_response && cycle - link_request_cycle > link_request_timeout) begin
      waiting_link_response = 0;
      link_request_pending = 1;
    end

    release_acks();

    placed_stype0 = '{-1, -1};
    for (int c = 0; c < 2; c++) begin
      tx_position = c;
      next_column(column_data[c], column_k[c], column_corrupt[c], column_mark[c]);
    end
    for (int c = 0; c < 2; c++) begin
      if (column_mark[c]) begin
        mark_column = c;
        mark_beside = placed_stype0[1 - c];
      end
    end
    tx_data <= {column_data[0], column_data[1]};
    tx_k <= {column_k[0], column_k[1]};
    tx_corrupt <= {column_corrupt[0], column_corrupt[1]};
    tx_mark <= {column_mark[0], column_mark[1]};
  end

endmodule
