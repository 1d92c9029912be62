module srio_exerciser_tb;
  import code_8b10b_pkg::*;
  import srio_model_pkg::*;
  import exerciser_model_pkg::*;
  import partner_pkg::*;
  import bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] OUR_ID = 8'h5A;
  localparam logic [7:0] PARTNER_ID = 8'h22;

  // CLOCKS
  real  core_period = 7.518;
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;            // pulsed only in shift mode, at 40 ns
  bit   ring_clock_held = 1'b0;     // clk_ring stays low while test_mode changes

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.9;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #4.0 clk_link = ~clk_link;
  end

  initial begin
    #5.1;
    forever #20.0 clk_ring = ~clk_ring & ~ring_clock_held;
  end

  // DESIGN
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_ring_n;
  logic [79:0] phy_tx_data;
  logic [79:0] phy_rx_data;
  logic [63:0] host_in_data;
  logic        host_in_valid;
  logic        host_in_last;
  logic        host_in_ready;
  logic [63:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_last;
  logic        host_out_ready;
  logic [15:0] ring_in_data;
  logic [1:0]  ring_in_ctrl;
  logic [15:0] ring_out_data;
  logic [1:0]  ring_out_ctrl;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

`ifdef BENCH_DEPTH8
  srio_exerciser #(.C2L_DEPTH(8)) dut (
`else
  srio_exerciser dut (
`endif
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ring_n     (rst_ring_n),
    .phy_tx_data    (phy_tx_data),
    .phy_rx_data    (phy_rx_data),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_last   (host_in_last),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_last  (host_out_last),
    .host_out_ready (host_out_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_ctrl   (ring_in_ctrl),
    .ring_out_data  (ring_out_data),
    .ring_out_ctrl  (ring_out_ctrl),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH PIECES
  // The partner sees the far end as in reset while the block is in test mode.
  logic partner_far_reset_n;

  assign partner_far_reset_n = rst_link_n & ~test_mode;

  link_partner u_partner (
    .clk         (clk_link),
    .far_reset_n (partner_far_reset_n),
    .phy_tx_data (phy_tx_data),
    .phy_rx_data (phy_rx_data)
  );

  host_port u_host (
    .clk            (clk_core),
    .core_reset_n   (rst_core_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_last   (host_in_last),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_last  (host_out_last),
    .host_out_ready (host_out_ready)
  );

  ring_master u_ring (
    .clk           (clk_ring),
    .ring_in_data  (ring_in_data),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_out_data (ring_out_data),
    .ring_out_ctrl (ring_out_ctrl)
  );

  scoreboard u_scoreboard ();

  // PARTNER TO SCOREBOARD
  bit         tid_used [32];
  bit         tid_used_write [32];   // by an NWRITE_R
  srio_packet last_script_packet;    // newest of our packets other than responses
  int         script_packets_seen = 0;
  longint     tid_request_cycle [32];  // partner cycle of the newest request with each TID
  int         request_tids [$];        // every request that takes a TID, in the order the partner took them
  longint     request_cycles [$];

  always @(posedge clk_link) begin
    srio_packet    packet;
    partner_answer answer;
    longint        response_cycle;

    while (u_partner.delivered.size() > 0) begin
      packet = u_partner.delivered.pop_front();
      answer = u_partner.answers.pop_front();
      if (packet.ftype == FTYPE_NREAD || (packet.ftype == FTYPE_NWRITE && packet.ttype == TTYPE_NWRITE_R)) begin
        tid_used[packet.tid[4:0]] = 1'b1;
        tid_request_cycle[packet.tid[4:0]] = u_partner.cycle;
        request_tids.push_back(int'(packet.tid));
        request_cycles.push_back(u_partner.cycle);
      end
      if (packet.ftype == FTYPE_NWRITE && packet.ttype == TTYPE_NWRITE_R) begin
        tid_used_write[packet.tid[4:0]] = 1'b1;
      end
      if (packet.ftype != FTYPE_RESPONSE) begin
        last_script_packet = packet;
        script_packets_seen++;
      end
      response_cycle = -1;
      if (u_partner.response_sent_cycle.exists(int'(packet.tid))) begin
        response_cycle = u_partner.response_sent_cycle[int'(packet.tid)];
      end
      u_scoreboard.take_delivered(packet, answer, u_partner.cycle, response_cycle);
    end
    while (u_partner.accepted_entries.size() > 0) begin
      u_scoreboard.take_accepted(u_partner.accepted_entries.pop_front());
    end
    while (u_host.records.size() > 0) begin
      u_scoreboard.take_record(u_host.records.pop_front());
    end
  end

  // LINK START
  // Every link reset in functional mode must start link initialization from the same state, so the first
  // status symbol comes as many link cycles after phy_tx_data leaves zero as it did after power-up.
  int link_start_status = -1;      // at power-up
  int link_start_cycles = -1;      // since phy_tx_data left zero
  bit link_start_armed = 1'b0;
  int link_starts = 0;

  function automatic bit status_column(input logic [9:0] field);
    logic negative = 1'b0;
    logic positive = 1'b1;
    logic [9:0] code;

    code = from_wire(field);
    return code == encode(CHAR_SC, 1'b1, negative) || code == encode(CHAR_SC, 1'b1, positive);
  endfunction

  always @(posedge rst_link_n) begin
    link_start_armed = !test_mode;
    link_start_cycles = -1;
  end

  always @(posedge clk_link) begin
    if (!rst_link_n || test_mode) begin
      link_start_armed = 1'b0;
    end else if (link_start_armed) begin
      if (link_start_cycles >= 0 || phy_tx_data != '0) begin
        link_start_cycles++;
      end
      if (link_start_cycles >= 0 && status_column(phy_tx_data[9:0])) begin
        link_start_armed = 1'b0;
        link_starts++;
        if (link_start_status < 0) begin
          link_start_status = link_start_cycles;
        end
        check(link_start_cycles == link_start_status,
              $sformatf("link start: first status symbol %0d link cycles after phy_tx_data left zero, %0d after power-up",
                        link_start_cycles, link_start_status));
      end else if (link_start_cycles > 64) begin
        link_start_armed = 1'b0;
        fail("link start: no status symbol within 64 link cycles after phy_tx_data left zero");
      end
    end
  end

  // RUN SETTINGS
  string test = "workload";
  int    seed = 1;
  int    watchdog_us = 400;
  int    host_discards = 0;
  int    timeout_units = 4;
  int    link_base [string];

  // RESETS
  // Data inputs take random values before the resets act, so no result can rest on a start of zeros.
  task automatic randomize_inputs();
    scan_in = 8'($urandom);
    u_host.randomize_idle();
    u_ring.randomize_idle();
  endtask

  task automatic power_up();
    // Lane skew of up to 3.1 characters, with a bit offset in every lane
    u_partner.u_pcs.set_lane_delay(0, 7);
    u_partner.u_pcs.set_lane_delay(1, 38);
    u_partner.u_pcs.set_lane_delay(2, 21);
    u_partner.u_pcs.set_lane_delay(3, 12);
    randomize_inputs();

    // The pins fall before the first clock edge. A pin that starts low gives no edge, and the flops behind
    // it would keep their random start values until their first clock edge.
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_ring_n = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ring_n = 1'b0;
    #400;
    rst_ring_n = 1'b1;
    #($urandom_range(0, 40));
    rst_core_n = 1'b1;
    #($urandom_range(0, 40));
    rst_link_n = 1'b1;
    remember_link_counters();
    check_defaults();
    configure();
    wait_link_up();
  endtask

  task automatic check_defaults();
    repeat (4) @(posedge clk_ring);
    u_ring.expect_read(REG_ID, 16'h5210, "ID");
    u_ring.expect_read(REG_CONTROL, 16'h0000, "CONTROL after reset");
    u_ring.expect_read(REG_SCRIPT_START, 16'h0000, "SCRIPT_START after reset");
    u_ring.expect_read(REG_DEVICE_ID, 16'h0001, "DEVICE_ID after reset");
    u_ring.expect_read(REG_TIMEOUT, 16'h0400, "TIMEOUT after reset");
    u_ring.expect_read(REG_CAPTURE_SELECT, 16'h0019, "CAPTURE_SELECT after reset");
    u_ring.expect_read(REG_LINK_CONTROL, 16'h0001, "LINK_CONTROL after reset");
    u_ring.expect_read(REG_SNAPSHOT, 16'h0000, "SNAPSHOT after reset");
    u_ring.expect_read(8'h08, 16'h0000, "an unused address");
    u_ring.expect_read(REG_ENGINE_STATUS, 16'h0000, "ENGINE_STATUS0 before a snapshot");
    u_ring.expect_read(REG_ENGINE_STATUS + 8'd15, 16'h0000, "LINK_RX_STATUS3 before a snapshot");
  endtask

  task automatic configure(input logic [4:0] capture_select = 5'h19);
    u_ring.write(REG_DEVICE_ID, {8'hC3, OUR_ID});
    u_ring.write(REG_TIMEOUT, 16'(timeout_units));
    u_ring.write(REG_CAPTURE_SELECT, {11'h7FF, capture_select});
    u_ring.expect_read(REG_DEVICE_ID, {8'h00, OUR_ID}, "DEVICE_ID");
    u_ring.expect_read(REG_CAPTURE_SELECT, {11'h000, capture_select}, "CAPTURE_SELECT");
    u_scoreboard.device_id = OUR_ID;
    u_scoreboard.capture_select = capture_select;
    u_scoreboard.timeout_cycles = timeout_units * 64 * 7518 / 8000;
    u_partner.peer_id = OUR_ID;
    u_partner.own_id = PARTNER_ID;
  endtask

  task automatic wait_link_up();
    int cycles = 0;

    while (!u_partner.link_up && cycles < 20000) begin
      @(posedge clk_link);
      cycles++;
    end
    check(u_partner.link_up, "the link does not come up");
    repeat (100) @(posedge clk_link);
  endtask

  function automatic void remember_link_counters();
    link_base["accepts"] = u_partner.accepts_received;
    link_base["retries"] = u_partner.retries_received;
    link_base["refusals"] = u_partner.not_accepts_received;
    link_base["delivered"] = u_partner.packets_delivered;
    link_base["retries_sent"] = u_partner.retries_sent;
    link_base["refusals_sent"] = u_partner.not_accepts_sent;
  endfunction

  // SCRIPTS
  task automatic run_script(input logic [127:0] descriptors [$], input logic [7:0] start = 8'd0);
    u_ring.write(REG_CONTROL, 16'h0000);
    u_host.load(start, descriptors);
    u_scoreboard.model.load(start, descriptors);
    u_ring.write(REG_SCRIPT_START, {8'h00, start});
    u_scoreboard.predict(start);
    u_ring.write(REG_CONTROL, 16'h0001);
  endtask

  function automatic bit traffic_done();
    return u_scoreboard.expected.size() == 0 && u_partner.idle() && u_partner.requests_open() == 0;
  endfunction

  task automatic wait_done(input int limit_us, input int tail_ns = 2000);
    int waited = 0;

    while (!traffic_done() && waited < limit_us * 10) begin
      #100;
      waited++;
    end
    check(traffic_done(), $sformatf("traffic not done after %0d us: %0d script packets missing, partner %s",
                                    limit_us, u_scoreboard.expected.size(), u_partner.state()));
    #(tail_ns * 1ns);
  endtask

  // STATUS
  task automatic expect_status(input int index, input logic [15:0] mask, input logic [15:0] value, input string what);
    check((u_ring.status[index] & mask) == (value & mask),
          $sformatf("status: %s is %04h, expected %04h (mask %04h)", what, u_ring.status[index], value, mask));
  endtask

  task automatic check_status(input bit engine_halted = 1, input bit link_counts = 1, input bit engine_count = 1);
    u_ring.snapshot();

    if (engine_count) begin
      expect_status(0, 16'hFFFF, 16'(u_scoreboard.engine_packets), "ENGINE_STATUS0 packets");
      expect_status(1, 16'hFFFF, 16'(u_scoreboard.engine_responses), "ENGINE_STATUS1 responses");
    end
    if (engine_halted) begin
      expect_status(2, 16'h0700, 16'h0200, "ENGINE_STATUS2 state");
      if (u_scoreboard.model.halted_at >= 0) begin
        expect_status(2, 16'h00FF, 16'(u_scoreboard.model.halted_at), "ENGINE_STATUS2 index");
      end
    end
    expect_status(3, 16'hFFFF, 16'(host_discards), "ENGINE_STATUS3 discards");
    expect_status(4, 16'hFFFF, 16'(u_scoreboard.checker_good), "CHECKER_STATUS0 good responses");
    expect_status(5, 16'hFFFF, 16'(u_scoreboard.checker_mismatches), "CHECKER_STATUS1 mismatches");
    expect_status(6, 16'hFFFF, {8'(u_scoreboard.checker_late), 8'(u_scoreboard.checker_timeouts)},
                  "CHECKER_STATUS2 late and time-outs");
    expect_status(7, 16'hFFFF, {8'(u_scoreboard.checker_dropped), 8'(u_scoreboard.capture_drops)},
                  "CHECKER_STATUS3 dropped");

    if (link_counts) begin
      expect_status(8, 16'hFFFF, 16'(u_partner.packets_delivered - link_base["delivered"]),
                    "LINK_TX_STATUS0 first transmissions");
      expect_status(9, 16'hFFFF, 16'(u_partner.retries_sent - link_base["retries_sent"]), "LINK_TX_STATUS1 retries");
      expect_status(10, 16'hFFFF, 16'(u_partner.not_accepts_sent - link_base["refusals_sent"]),
                    "LINK_TX_STATUS2 not accepted");
      expect_status(12, 16'hFFFF, 16'(u_partner.accepts_received - link_base["accepts"]),
                    "LINK_RX_STATUS0 accepted");
      expect_status(13, 16'hFFFF, 16'(u_partner.retries_received - link_base["retries"]), "LINK_RX_STATUS1 retries");
      expect_status(14, 16'hFFFF, 16'(u_partner.not_accepts_received - link_base["refusals"]),
                    "LINK_RX_STATUS2 not accepted");
    end
    expect_status(11, 16'h1FFF, {3'b000, u_partner.rx_expected, 3'b001, u_partner.rx_expected},
                  "LINK_TX_STATUS3 window");
    expect_status(15, 16'h0FFF, {4'h0, 2'b00, 1'b1, 4'hF, u_partner.next_ackid}, "LINK_RX_STATUS3 state");
  endtask

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    logic [127:0] script [$];
    int           packets = 120;
    longint       window;
    real          tx_gbps;
    real          rx_gbps;

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 256, 32'h0010_0000, 31'h1234_5678,
                                     packets));
    script.push_back(halt_descriptor());
    for (int i = 0; i < packets; i++) begin
      void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h0020_0000 + 32'(256 * i), 256));
    end
    run_script(script);

    while (u_scoreboard.scripts_matched < 10) begin
      @(posedge clk_link);
    end
    window = 3000;
    u_partner.window_start = u_partner.cycle;
    u_partner.window_end = u_partner.cycle + window;
    while (u_partner.cycle < u_partner.window_end) begin
      @(posedge clk_link);
    end
    check(u_scoreboard.expected.size() > 0 && u_partner.outbound.size() > 0,
          "workload: a direction ran dry inside the measuring window");
    wait_done(100);

    tx_gbps = real'(u_partner.dut_columns) * 32.0 / (real'(window) * 8.0);
    rx_gbps = real'(u_partner.partner_columns) * 32.0 / (real'(window) * 8.0);
    $display("FIGURE tx_gbps %0.3f", tx_gbps);
    $display("FIGURE rx_gbps %0.3f", rx_gbps);
    check_status();
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  // RECOVERY
  // Retries and refusals in a stream of long packets cut packets in the middle. The stream runs on, so
  // that only the clock-compensation sequences cut into packets, which tells them from random idle.
  // Then packets are held unacknowledged and refused so that our recovery symbol falls due just as a
  // sequence starts.
  task automatic run_recovery();
    logic [127:0] script [$];
    int           stream = 30;
    int           baseline;
    int           offset;
    longint       period;
    longint       last_start;
    longint       target;
    longint       release_at;
    int           trials [$] = '{1, 2, 0, -1};
    int           burst_accepts [$] = '{1, 7, 8};

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 32, 32'h0050_0000, 31'h0000_0077, 4));
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 256, 32'h0040_0000, 31'h0BAD_CAFE, 16));
    script.push_back(loop_descriptor(8'd1, 1000));
    script.push_back(halt_descriptor());
    for (int i = 0; i < stream; i++) begin
      case (i % 6)
        2:       u_partner.plan_ack(ACK_RETRY);
        4:       u_partner.plan_ack(ACK_NOT_ACCEPT);
        default: u_partner.plan_ack(ACK_ACCEPT);
      endcase
    end
    run_script(script);

    while (u_scoreboard.scripts_matched < stream) begin
      link_cycles(1);
    end
    baseline = u_partner.recovery_best;
    offset = int'(u_partner.u_pcs.mark_pin_cycle - u_partner.mark_place_cycle);
    note($sformatf("recovery: %0d measured in the stream, %0d to %0d cycles", u_partner.recovery_count,
                   u_partner.recovery_best, u_partner.recovery_worst));

    // Period from two sequences seen inside packets
    while (u_partner.cc_in_packet.size() < 2) begin
      link_cycles(100);
    end
    last_start = u_partner.cc_in_packet[u_partner.cc_in_packet.size() - 1];
    period = last_start - u_partner.cc_in_packet[u_partner.cc_in_packet.size() - 2];
    check(period inside {[1990:2010]}, $sformatf("recovery: clock compensation every %0d cycles", period));

    foreach (trials[t]) begin
      int count;

      count = u_partner.recovery_count;
      target = last_start;
      while (target - u_partner.cycle < 1500) begin
        target += period;
      end
      while (target - u_partner.cycle > 1450) begin
        link_cycles(1);
      end
      u_partner.plan_ack((t % 2 == 0) ? ACK_RETRY : ACK_NOT_ACCEPT, 0, 1);
      while (u_partner.held_acks() == 0) begin
        link_cycles(1);
      end
      release_at = target + trials[t] - baseline - offset;
      u_partner.release_held(release_at);
      while (u_partner.recovery_count == count) begin
        link_cycles(1);
      end
      link_cycles(20);
      foreach (u_partner.cc_cycles[i]) begin
        if (u_partner.cc_cycles[i] inside {[target - 3:target + 3]}) begin
          last_start = u_partner.cc_cycles[i];
        end
      end
      note($sformatf("recovery: sequence due at %0d, refusal at the pins at %0d, response %0d cycles", target,
                     u_partner.u_pcs.mark_pin_cycle, u_partner.recovery_last));
    end

    // Acknowledgement pairs and bursts
    foreach (burst_accepts[b]) begin
      recovery_after_acks(burst_accepts[b], ACK_RETRY);
      recovery_after_acks(burst_accepts[b], ACK_NOT_ACCEPT);
    end

    // The looping script is stopped, and what it did not send is no longer expected
    u_ring.write(REG_CONTROL, 16'h0000);
    link_cycles(1500);
    check(u_partner.idle(), {"recovery: partner not idle after the script stopped: ", u_partner.state()});
    u_scoreboard.expected = {};

    recovery_at_packet_start();

    $display("FIGURE recovery_cycles %0d", u_partner.recovery_worst);
    check(u_partner.recovery_worst <= 10,
          $sformatf("recovery: worst recovery response %0d link cycles, the limit is 10", u_partner.recovery_worst));
    check(u_partner.restarts_received > 0 && u_partner.link_requests_received > 1, "recovery: nothing was replayed");
    check_status(0);
  endtask

  // The answers are held and then sent at once, two to a cycle, so an odd count of packet-accepted puts the
  // last one beside the packet-retry or packet-not-accepted. The partner's own compensation sequence
  // would shift the pairing, so it is kept out of the burst.
  task automatic recovery_after_acks(input int accepts, input ack_kind_t last);
    int    count;
    int    restarts;
    int    requests;
    int    ackid_errors;
    int    matched;
    string answer;

    answer = (last == ACK_RETRY) ? "packet-retry" : "packet-not-accepted";
    count = u_partner.recovery_count;
    restarts = u_partner.restarts_received;
    requests = u_partner.link_requests_received;
    ackid_errors = u_partner.ackid_errors;
    for (int i = 0; i < accepts; i++) begin
      u_partner.plan_ack(ACK_ACCEPT, 0, 1);
    end
    u_partner.plan_ack(last, 0, 1);
    while (u_partner.held_acks() < accepts + 1) begin
      link_cycles(1);
    end
    while (u_partner.columns_since_cc > u_partner.cc_interval - 64 || u_partner.tx_cc_left > 0) begin
      link_cycles(1);
    end
    for (int i = 0; i <= accepts; i++) begin
      u_partner.release_held(u_partner.cycle);
    end
    while (u_partner.recovery_count == count) begin
      link_cycles(1);
    end
    check(u_partner.mark_column == accepts % 2 && (accepts % 2 == 0 || u_partner.mark_beside == int'(STYPE0_ACCEPTED)),
          $sformatf("recovery: the answer after %0d packet-accepted went out in column %0d beside stype0 %0d",
                    accepts, u_partner.mark_column, u_partner.mark_beside));
    note($sformatf("recovery: %0d packet-accepted then %s in column %0d, response %0d cycles", accepts, answer,
                   u_partner.mark_column, u_partner.recovery_last));

    matched = u_scoreboard.scripts_matched;
    while (u_scoreboard.scripts_matched < matched + 2) begin
      link_cycles(1);
    end
    check(u_partner.restarts_received - restarts == int'(last == ACK_RETRY) &&
          u_partner.link_requests_received - requests == int'(last != ACK_RETRY),
          $sformatf("recovery: %0d restart-from-retry and %0d link-request after %0d packet-accepted and a %s",
                    u_partner.restarts_received - restarts, u_partner.link_requests_received - requests, accepts,
                    answer));
    check(u_partner.ackid_errors == ackid_errors,
          $sformatf("recovery: a packet released by packet-accepted beside a %s was sent again", answer));
  endtask

  // The packets are spaced wider than the round trip, and each trial sends the packet-retry one cycle
  // later, so the restart-from-retry moves from ahead of the next packet into its data.
  task automatic recovery_at_packet_start();
    logic [127:0] script [$];
    int           trials = 20;
    string        cuts;
    int           shortest = -1;
    int           count;
    int           matched;

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 256, 32'h0060_0000, 31'h0000_0D1E, 8, 20));
    script.push_back(loop_descriptor(8'd16, 1000));
    script.push_back(halt_descriptor());
    run_script(script, 8'd16);
    while (u_scoreboard.scripts_matched < 4) begin
      link_cycles(1);
    end

    for (int delay = 0; delay < trials; delay++) begin
      matched = u_scoreboard.scripts_matched;
      while (u_scoreboard.scripts_matched < matched + 3) begin
        link_cycles(1);
      end
      count = u_partner.recovery_count;
      u_partner.plan_ack(ACK_RETRY, 0, 1);
      while (u_partner.held_acks() == 0) begin
        link_cycles(1);
      end
      u_partner.release_held(u_partner.held_data_cycle + delay);
      while (u_partner.recovery_count == count) begin
        link_cycles(1);
      end
      cuts = {cuts, $sformatf(" %0d", u_partner.restart_cut_bytes)};
      if (u_partner.restart_cut_bytes >= 0 && (shortest < 0 || u_partner.restart_cut_bytes < shortest)) begin
        shortest = u_partner.restart_cut_bytes;
      end
    end
    note({"recovery: bytes of the next packet before the restart-from-retry, -1 for none:", cuts});
    check(shortest >= 0 && shortest <= 8,
          $sformatf("recovery: no packet-retry met the start of the next packet, the shortest cut kept %0d bytes",
                    shortest));

    u_ring.write(REG_CONTROL, 16'h0000);
    link_cycles(1500);
    check(u_partner.idle(), {"recovery: partner not idle after the second script stopped: ", u_partner.state()});
    u_scoreboard.expected = {};
  endtask

  // TIME-OUTS
  // An acknowledgement that never comes, a packet-retry damaged on the wire, and a link-request damaged
  // on the wire. Each is recovered by our link-request, which must come exactly one time-out after the
  // packet's last data column or after the previous link-request. Then answers overtaken by the time-out,
  // and last a lost acknowledgement whose link-request a clock-compensation sequence delays by one cycle.
  task automatic run_timeouts();
    logic [127:0] script [$];
    int           requests;
    int           restarts;
    int           ackid_errors;
    int           wait_count;
    longint       interval;
    longint       expected;
    longint       launch;
    longint       due;
    longint       period;
    longint       last_start;
    int           anchors;
    int           delay;
    bit           delayed;

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 64, 32'h0400_0000, 31'h0000_2468, 60,
                                     300));
    script.push_back(halt_descriptor());
    for (int i = 0; i < 3; i++) begin
      u_partner.plan_ack(ACK_ACCEPT);
    end
    u_partner.plan_ack(ACK_ACCEPT, 0, 1);
    run_script(script);

    // Acknowledgement time-out
    requests = u_partner.link_requests_received;
    while (u_partner.held_acks() == 0) begin
      link_cycles(1);
    end
    while (u_partner.link_requests_received == requests) begin
      link_cycles(1);
    end
    interval = u_partner.link_request_cycles[$] - u_partner.held_data_cycle;
    expected = 2050;
    foreach (u_partner.cc_cycles[i]) begin
      if (u_partner.cc_cycles[i] == u_partner.held_data_cycle + 2049) begin
        expected = 2051;
      end
    end
    check(interval == expected,
          $sformatf("timeouts: link-request %0d cycles after the last data column, %0d due", interval, expected));
    note($sformatf("timeouts: link-request %0d cycles after the unacknowledged packet", interval));

    // Damaged packet-retry
    while (u_scoreboard.scripts_matched < 12) begin
      link_cycles(1);
    end
    requests = u_partner.link_requests_received;
    u_partner.corrupt_acks = 1;
    u_partner.plan_ack(ACK_RETRY);
    wait_count = 0;
    while (u_partner.link_requests_received == requests && wait_count < 4000) begin
      link_cycles(1);
      wait_count++;
    end
    check(u_partner.link_requests_received > requests, "timeouts: no link-request after a damaged packet-retry");

    // Damaged link-request
    while (u_scoreboard.scripts_matched < 24) begin
      link_cycles(1);
    end
    requests = u_partner.link_requests_received;
    u_partner.damaged_link_requests = 1;
    u_partner.plan_ack(ACK_NOT_ACCEPT);
    wait_count = 0;
    while (u_partner.link_requests_received < requests + 2 && wait_count < 5000) begin
      link_cycles(1);
      wait_count++;
    end
    check(u_partner.link_requests_received == requests + 2, "timeouts: no second link-request after a damaged one");
    interval = u_partner.link_request_cycles[$] - u_partner.link_request_cycles[$ - 1];
    check(interval inside {[2049:2050]}, $sformatf("timeouts: link-request sent again after %0d cycles", interval));
    note($sformatf("timeouts: link-request sent again after %0d cycles", interval));
    link_cycles(3000);
    check(u_partner.link_requests_received == requests + 2, "timeouts: more than one link-request sent again");

    // Packet-accepted and packet-retry held past the time-out, then sent ahead of the link-response
    requests = u_partner.link_requests_received;
    restarts = u_partner.restarts_received;
    ackid_errors = u_partner.ackid_errors;
    u_partner.acks_before_response = 1;
    u_partner.plan_ack(ACK_ACCEPT, 0, 1);
    u_partner.plan_ack(ACK_RETRY, 0, 1);
    while (u_partner.held_acks() < 2 && u_partner.link_requests_received == requests) begin
      link_cycles(1);
    end
    check(u_partner.held_acks() == 2, "timeouts: the time-out came before the second packet was answered");
    while (u_partner.link_requests_received == requests) begin
      link_cycles(1);
    end
    u_partner.acks_before_response = 0;
    link_cycles(3000);
    check(u_partner.link_requests_received == requests + 1 && u_partner.restarts_received == restarts,
          $sformatf("timeouts: %0d link-request and %0d restart-from-retry for answers after the time-out",
                    u_partner.link_requests_received - requests, u_partner.restarts_received - restarts));
    check(u_partner.ackid_errors == ackid_errors, "timeouts: the replay after the link-response has the wrong ackID");

    wait_done(100);
    check_status(1, 0);

    // Acknowledgement time-out beside a clock-compensation sequence
    // Sequences that cut into a stream of long packets give their period and phase. A lone packet is then
    // started again until its last data column comes 49 link cycles before a sequence is due, so that the
    // next sequence is due 2,049 cycles after it. An attempt that misses is ended by releasing the held
    // acknowledgement, so no recovery moves the sequences.
    script = {};
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 256, 32'h0410_0000, 31'h0000_1357, 16));
    script.push_back(loop_descriptor(8'd0, 1000));
    script.push_back(halt_descriptor());
    anchors = u_partner.cc_in_packet.size();
    run_script(script);
    while (u_partner.cc_in_packet.size() < anchors + 2) begin
      link_cycles(100);
    end
    last_start = u_partner.cc_in_packet[$];
    period = last_start - u_partner.cc_in_packet[$ - 1];
    u_ring.write(REG_CONTROL, 16'h0000);
    link_cycles(1500);
    check(u_partner.idle(), {"timeouts: partner not idle after the stream stopped: ", u_partner.state()});
    u_scoreboard.expected = {};

    delayed = 0;
    delay = 30;
    for (int attempt = 0; attempt < 12 && !delayed; attempt++) begin
      script = {};
      script.push_back(wait_descriptor(delay));
      script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 64, 32'h0420_0000, 31'h0000_2469, 1));
      script.push_back(halt_descriptor());
      load_script(8'd0, script);
      due = last_start;
      while (due - 130 < u_partner.rx_pin_cycle + 100) begin
        due += period;
      end
      launch = due - 130;
      while (u_partner.rx_pin_cycle < launch) begin
        link_cycles(1);
      end
      u_scoreboard.predict(8'd0);
      u_partner.plan_ack(ACK_ACCEPT, 0, 1);
      requests = u_partner.link_requests_received;
      u_ring.write(REG_CONTROL, 16'h0001);
      while (u_partner.held_acks() == 0) begin
        link_cycles(1);
      end
      if (u_partner.held_data_cycle != due - 49) begin
        note($sformatf("timeouts: attempt %0d, WAIT %0d, last data column %0d cycles before a sequence is due",
                       attempt, delay, due - u_partner.held_data_cycle));
        delay -= int'(u_partner.held_data_cycle - (due - 49));
        if (delay < 1) begin
          delay += 10;
        end
        u_partner.release_held(u_partner.cycle);
      end else begin
        while (u_partner.link_requests_received == requests) begin
          link_cycles(1);
        end
        interval = u_partner.link_request_cycles[$] - u_partner.held_data_cycle;
        expected = 2050;
        foreach (u_partner.cc_cycles[i]) begin
          if (u_partner.cc_cycles[i] == u_partner.held_data_cycle + 2049) begin
            expected = 2051;
          end
        end
        check(interval == expected,
              $sformatf("timeouts: link-request %0d cycles after the last data column, %0d due", interval, expected));
        check(expected == 2051, $sformatf("timeouts: no clock-compensation sequence started at %0d, as due",
                                          u_partner.held_data_cycle + 2049));
        note($sformatf("timeouts: attempt %0d, sequence due 2,049 cycles after the column, link-request after %0d",
                       attempt, interval));
        delayed = 1;
      end
      wait_done(50);
      u_ring.write(REG_CONTROL, 16'h0000);
    end
    check(delayed, "timeouts: no packet ended 2,049 link cycles before a clock-compensation sequence was due");
  endtask

  // REQUEST FLOOD
  // Back-to-back reads from the partner use up the response credits, so some are retried, while our
  // own packets are retried by the partner.
  task automatic run_flood();
    logic [127:0] script [$];
    int           reads = 64;

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 128, 32'h0070_0000, 31'h0000_5A5A, 40));
    script.push_back(halt_descriptor());
    for (int i = 0; i < 40; i++) begin
      u_partner.plan_ack((i % 7 == 3) ? ACK_RETRY : ACK_ACCEPT);
    end
    for (int i = 0; i < reads; i++) begin
      void'(u_partner.send_request(FTYPE_NREAD, TTYPE_NREAD, 32'h0001_0000 + 32'(i * 256), 8 << (i % 6)));
      if (i % 8 == 5) begin
        void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE_R, 32'h0002_0000 + 32'(i * 64), 64));
      end
    end
    void'(u_partner.send_request(FTYPE_NREAD, TTYPE_NREAD, 32'h0003_0000, 64, 1, 8'h00, 1));
    void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h0003_0100, 32, 1, 8'h77));
    run_script(script);
    wait_done(150);
    check(u_partner.retries_received > 0, "flood: the response credits never ran out");
    check_status();
  endtask

  // OUTSTANDING REQUESTS
  task automatic run_outstanding();
    logic [127:0] script [$];
    int           reads = 40;
    int           first;
    int           delivered;

    u_partner.response_delay = 250;
    u_partner.drop_responses = 2;
    u_partner.late_responses = 1;
    u_partner.late_delay = 1300;
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 64, 32'h0080_0000, 31'h0000_3C3C, reads));
    script.push_back(sync_descriptor());
    script.push_back(send_descriptor(FTYPE_NREAD, TTYPE_NREAD, PARTNER_ID, 64, 32'h0080_0000, 31'h0000_3C3C, reads));
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 16, 32'h0090_0000, 31'h0000_0003, 4));

    // Once the held TIDs are free again, NWRITE_R alone fills the table, so each TID answers a write once
    script.push_back(sync_descriptor());
    script.push_back(wait_descriptor(1200));
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 8, 32'h0098_0000, 31'h0000_0021,
                                     reads));
    script.push_back(halt_descriptor());
    run_script(script);
    wait_done(150);
    link_cycles(1000);
    check_status();
    foreach (tid_used[i]) begin
      check(tid_used[i], $sformatf("outstanding: TID %0d was never used", i));
      check(tid_used_write[i], $sformatf("outstanding: TID %0d was never used by an NWRITE_R", i));
    end

    // Core reset with requests outstanding; the resent run bit starts the script again
    first = u_scoreboard.scripts_matched;
    u_partner.response_delay = 150;
    u_ring.write(REG_CONTROL, 16'h0000);
    u_ring.write(REG_CONTROL, 16'h0001);
    u_scoreboard.predict(8'd0);
    while (u_scoreboard.scripts_matched < first + reads + 12) begin
      link_cycles(1);
    end
    pulse_reset(1, 0, 0, 320);
    u_scoreboard.core_reset();
    u_scoreboard.restart(8'd0);
    wait_done(200);
    u_ring.snapshot();
    expect_status(5, 16'hFFFF, 16'h0000, "CHECKER_STATUS1 mismatches after the core reset");
    expect_status(4, 16'hFFFF, 16'(u_scoreboard.checker_good), "CHECKER_STATUS0 good responses after the core reset");

    // Core reset with TIMEOUT at its default, so the value sent again after the reset changes nothing. Every
    // TID stays held for a full period of 65,536 cycles, and a read must wait at least 120 us for one.
    u_ring.write(REG_CONTROL, 16'h0000);
    u_ring.write(REG_TIMEOUT, 16'h0400);
    link_cycles(200);
    pulse_reset(1, 0, 0, 320);
    u_scoreboard.core_reset();
    script = {};
    script.push_back(send_descriptor(FTYPE_NREAD, TTYPE_NREAD, PARTNER_ID, 8, 32'h00A8_0000, 31'h0000_0017));
    script.push_back(halt_descriptor());
    run_script(script, 8'd64);
    delivered = u_partner.packets_delivered;
    link_cycles(15000);
    check(u_partner.packets_delivered == delivered,
          "outstanding: a read was sent within 120 us of a core reset, while every TID must still be held");
    u_ring.write(REG_TIMEOUT, 16'(timeout_units));
    wait_done(50);
  endtask

  // RESETS
  task automatic pulse_reset(input bit core, input bit link, input bit ring, input real length_ns);
    if (core) rst_core_n = 1'b0;
    if (link) rst_link_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    if (link) begin
      remember_link_counters();
    end
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (link) rst_link_n = 1'b1;
    if (ring) rst_ring_n = 1'b1;
  endtask

  // LINK RESET ALONE
  task automatic run_link_reset();
    logic [127:0] script [$];
    int           packets = 160;
    int           retries;
    int           refusals;
    int           wait_count;
    int           lost = 0;

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 64, 32'h00A0_0000, 31'h0000_1357, packets));
    script.push_back(halt_descriptor());
    for (int i = 0; i < packets; i++) begin
      void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h00B0_0000 + 32'(i * 64), 64));
    end
    run_script(script);
    while (u_scoreboard.scripts_matched < 45) begin
      link_cycles(1);
    end
    check(u_partner.next_ackid != 5'd0 && u_partner.rx_expected != 5'd0, "link_reset: an ackID is still 0");

    // Response queue full at the link reset
    retries = u_partner.retries_received;
    refusals = u_partner.not_accepts_received;
    for (int i = 0; i < 24; i++) begin
      void'(u_partner.send_request(FTYPE_NREAD, TTYPE_NREAD, 32'h00B8_0000 + 32'(i * 256), 256));
    end
    wait_count = 0;
    while (u_partner.retries_received == retries && wait_count < 4000) begin
      link_cycles(1);
      wait_count++;
    end
    check(u_partner.retries_received > retries, "link_reset: the reads never used up the response credits");
    note($sformatf("link_reset: partner sends ackID %0d and expects %0d", u_partner.next_ackid, u_partner.rx_expected));
    u_scoreboard.skip_allowance = 48;
    pulse_reset(0, 1, 0, 320);
    for (int i = 0; i < 24; i++) begin
      void'(u_partner.send_request(FTYPE_NREAD, TTYPE_NREAD, 32'h00BC_0000 + 32'(i * 256), 128));
    end
    wait_done(150);
    check(u_partner.ackid_errors == 0, "link_reset: ackID errors after the link reset");
    check(u_partner.not_accepts_received == refusals, "link_reset: a read across the link reset was refused");
    foreach (u_partner.requests[tid]) begin
      if (u_partner.requests[tid].may_be_lost) begin
        lost++;
      end
    end
    note($sformatf("link_reset: %0d reads lost with the response queue", lost));
    check(u_partner.link_requests_received >= 2, "link_reset: no link-request after the link came up again");
    check_status(1, 0, 0);
    link_reset_during_retry();
    check(u_ring.status[0] >= 16'(u_scoreboard.engine_packets) &&
          u_ring.status[0] <= 16'(u_scoreboard.engine_packets + u_scoreboard.skipped),
          $sformatf("link_reset: ENGINE_STATUS0 is %0d, %0d packets arrived and %0d were lost", u_ring.status[0],
                    u_scoreboard.engine_packets, u_scoreboard.skipped));
    note($sformatf("link_reset: %0d of our packets lost in the reset", u_scoreboard.skipped));
  endtask

  // A packet-retry from us, then a link reset before the partner's restart-from-retry, which arrives
  // after the link is up again and must be ignored.
  task automatic link_reset_during_retry();
    int retries;
    int refusals;
    int stale;
    int accepts;

    retries = u_partner.retries_received;
    refusals = u_partner.not_accepts_received;
    stale = u_partner.stale_restarts_sent;
    u_partner.hold_restarts = 1;
    for (int i = 0; i < 24; i++) begin
      void'(u_partner.send_request(FTYPE_NREAD, TTYPE_NREAD, 32'h00BE_0000 + 32'(i * 256), 256));
    end
    while (u_partner.retries_received == retries) begin
      link_cycles(1);
    end
    u_partner.hold_restarts = 0;
    pulse_reset(0, 1, 0, 320);
    while (u_partner.stale_restarts_sent == stale) begin
      link_cycles(1);
    end
    accepts = u_partner.accepts_received;
    wait_done(100);
    check(u_partner.not_accepts_received == refusals,
          "link_reset: the restart-from-retry after the link reset was refused");
    check(u_partner.accepts_received > accepts, "link_reset: no packet accepted after the stale restart-from-retry");
    u_ring.snapshot();
    expect_status(15, 16'h0C00, 16'h0000, "LINK_RX_STATUS3 input state after the stale restart-from-retry");
  endtask

  // ERRORS
  task automatic run_errors();
    logic [127:0] script [$];
    logic [2:0]   kinds [3] = '{INJECT_CRC16, INJECT_CRC5, INJECT_CHARACTER};
    logic [4:0]   causes [4] = '{CAUSE_CRC, CAUSE_SYMBOL, CAUSE_CHARACTER, CAUSE_ACKID};
    partner_entry entry;
    int           refusals_seen;
    int           injected [3];
    int           link_requests;
    int           wait_count;

    foreach (kinds[k]) begin
      script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 128, 32'h00C0_0000 + 32'(k * 4096),
                                       31'(k + 11), 2, 400, kinds[k]));
      script.push_back(wait_descriptor(500));
    end
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 32, 32'h00D0_0000, 31'h77, 6));
    script.push_back(halt_descriptor());
    run_script(script);
    injected = '{0, 0, 0};
    foreach (u_scoreboard.expected[i]) begin
      foreach (kinds[k]) begin
        injected[k] += int'(u_scoreboard.expected[i].inject == kinds[k]);
      end
    end
    wait_done(100);
    check(u_partner.crc_errors == injected[0] && u_partner.symbol_errors == injected[1] &&
          u_partner.character_errors == injected[2],
          $sformatf("errors: partner saw %0d CRC, %0d symbol and %0d character errors, %0d, %0d and %0d injected",
                    u_partner.crc_errors, u_partner.symbol_errors, u_partner.character_errors, injected[0],
                    injected[1], injected[2]));

    // Errors from the partner
    foreach (causes[c]) begin
      refusals_seen = u_partner.not_accepts_received;
      entry = u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h00E0_0000 + 32'(c * 256), 256);
      entry.inject_crc16 = (c == 0);
      entry.inject_crc5 = (c == 1);
      entry.inject_character = (c == 2);
      entry.inject_ackid = (c == 3);
      wait_done(50);
      check(u_partner.not_accepts_received == refusals_seen + 1 && u_partner.last_cause == int'(causes[c]),
            $sformatf("errors: injection %0d gave %0d refusals, cause %0d", c,
                      u_partner.not_accepts_received - refusals_seen, u_partner.last_cause));
    end
    check_status();

    // Loss of lane alignment
    refusals_seen = u_partner.link_requests_received;
    u_partner.u_pcs.set_lane_delay(2, u_partner.u_pcs.lane_delay[2] + 5);
    link_cycles(6000);
    if (u_partner.link_requests_received == refusals_seen) begin
      u_ring.snapshot();
      fail($sformatf("errors: no link-request after the lanes were aligned again, LINK_RX_STATUS3 %04h",
                     u_ring.status[15]));
    end
    for (int i = 0; i < 8; i++) begin
      void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h00F0_0000 + 32'(i * 256), 128));
    end
    script = {};
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 64, 32'h00F8_0000, 31'h99, 8));
    script.push_back(halt_descriptor());
    run_script(script);
    wait_done(100);
    u_ring.snapshot();
    expect_status(15, 16'h03E0, 16'h03E0, "LINK_RX_STATUS3 lane sync and alignment after the slip");

    // Error count of a lane that regains sync
    // A run of invalid characters takes lane 3 out of sync, and eight cycles of ||K|| bring it back. The count
    // starts empty then, so one more invalid character soon after must not drop it again. The partner
    // withholds commas from then on, so a lane out of sync could not return and the link would stay down.
    link_requests = u_partner.link_requests_received;
    link_cycles(1);
    u_partner.u_pcs.lane_invalid[3] = 16;
    link_cycles(8);
    u_partner.idle_commas_only = 1;
    link_cycles(8);
    u_partner.idle_commas_only = 0;
    u_partner.idle_without_commas = 1;
    link_cycles(4);
    u_partner.u_pcs.lane_invalid[3] = 1;
    wait_count = 0;
    while (u_partner.link_requests_received == link_requests && wait_count < 3000) begin
      link_cycles(1);
      wait_count++;
    end
    note($sformatf("errors: link-request %0d link cycles after the invalid character", wait_count));
    check(u_partner.link_requests_received > link_requests,
          "errors: no link-request with commas withheld after lane 3 regained sync and saw one invalid character");
    u_partner.idle_without_commas = 0;
    link_cycles(3000);
    u_ring.snapshot();
    expect_status(15, 16'h03E0, 16'h03E0, "LINK_RX_STATUS3 lane sync and alignment after the invalid run");
  endtask

  // CAPTURE AND HOST ACCESSES
  task automatic run_capture();
    logic [127:0] script [$];
    logic [127:0] spare [$];
    logic [63:0]  words [$];
    logic [15:0]  data;
    bit           answered;
    int           writes = 70;
    int           wait_count;
    int           retries;
    longint       first_word;
    longint       drain_start;

    u_host.out_ready_percent = 0;
    configure(5'h1E);
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 8, 32'h0100_0000, 31'h5, 4, 200));
    script.push_back(send_descriptor(FTYPE_NREAD, TTYPE_NREAD, PARTNER_ID, 8, 32'h0100_0000, 31'h5, 2));
    script.push_back(halt_descriptor());
    for (int i = 0; i < writes; i++) begin
      void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h0110_0000 + 32'(i * 32), 32, i % 11 != 4));
    end
    run_script(script);

    // Host and ring accesses while the script runs
    for (int i = 0; i < 20; i++) begin
      spare.push_back(wait_descriptor(i));
    end
    u_host.in_gap_percent = 40;
    u_host.load(8'd100, spare);
    u_host.in_gap_percent = 0;
    words = '{64'h0200_0000_0000_0000, 64'h1111, 64'h2222};
    u_host.transfer(words);
    host_discards++;
    u_ring.frame(1'b0, 7'h05, REG_ID, 16'hBEEF, data, answered);
    u_ring.write(REG_ID, 16'h0000);
    u_ring.expect_read(REG_ID, 16'h5210, "ID after a write");
    u_ring.write(8'h0C, 16'hFFFF);
    u_ring.expect_read(8'h0C, 16'h0000, "an unused address after a write");
    u_ring.snapshot();

    wait_done(100);
    u_scoreboard.store_full(64);

    // Drain rate under back-pressure
    // The host is ready half the time in runs of three cycles. Words that come while it waits are held for
    // it, so it still takes a record every eight cycles, the drain's own rate.
    u_host.out_ready_run = 3;
    first_word = u_host.words_taken;
    while (u_host.words_taken == first_word) begin
      @(posedge clk_core);
    end
    drain_start = u_host.cycle;
    while (u_host.words_taken < first_word + 129 && u_host.cycle < drain_start + 2000) begin
      @(posedge clk_core);
    end
    note($sformatf("capture: 32 records drained in %0d clk_core cycles", u_host.cycle - drain_start));
    check(u_host.cycle - drain_start <= 32 * 8 + 8,
          $sformatf("capture: 32 records took %0d clk_core cycles with the host ready in runs of three, not 256",
                    u_host.cycle - drain_start));
    u_host.out_ready_run = 0;

    u_host.out_ready_percent = 35;
    wait_count = 0;
    while (u_scoreboard.expected_records.size() > 0 && wait_count < 400) begin
      link_cycles(10);
      wait_count++;
    end
    check(u_scoreboard.expected_records.size() == 0,
          $sformatf("capture: %0d records never drained", u_scoreboard.expected_records.size()));

    for (int i = 0; i < 3; i++) begin
      void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h0120_0000 + 32'(i * 32), 32, 0));
    end

    // Short requests back to back, each captured in full
    for (int i = 0; i < 8; i++) begin
      void'(u_partner.send_request(FTYPE_NREAD, TTYPE_NREAD, 32'h0130_0000 + 32'(i * 8), 8));
    end
    wait_done(50);
    link_cycles(200);
    check(u_scoreboard.expected_records.size() == 0, "capture: records after the drain were not seen");

    // Short writes for another device at the full link rate. No reason can capture them, so the checker
    // takes them without room for record writes and every one is accepted.
    retries = u_partner.retries_received;
    for (int i = 0; i < 64; i++) begin
      void'(u_partner.send_request(FTYPE_SWRITE, 4'd0, 32'h0140_0000 + 32'(i * 8), 8, 1, 8'h77));
    end
    wait_done(50);
    check(u_partner.retries_received == retries,
          $sformatf("capture: %0d packet-retry for short writes to another device, which nothing can capture",
                    u_partner.retries_received - retries));
    check_status();
  endtask

  // RING RESET AFTER A COMMAND
  // The status held from a snapshot must not show through a ring reset, and a command for this node just
  // before the reset must not arm it. Data words stay on the ring throughout, so an armed node would answer.
  // Then commands fill the ring during a second reset up to its last cycle. The pin rises at a falling edge,
  // so the third rising edge is the first out of reset and takes a data word with only reset cycles before it.
  task automatic ring_reset_after_command();
    bit answered = 0;
    bit answered_after = 0;

    u_ring.snapshot();
    @(negedge clk_ring);
    u_ring.ring_in_data = {1'b0, u_ring.NODE_ID, REG_ID};
    u_ring.ring_in_ctrl = u_ring.CTRL_COMMAND;
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    u_ring.ring_in_data = 16'h1234;
    u_ring.ring_in_ctrl = u_ring.CTRL_DATA;
    repeat (8) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (8) begin
      @(negedge clk_ring);
      answered |= u_ring.ring_out_ctrl == u_ring.CTRL_ANSWERED;
    end
    u_ring.ring_in_ctrl = u_ring.CTRL_IDLE;
    repeat (2) @(negedge clk_ring);
    check(!answered, "ring: a data word was answered after a ring reset");

    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    u_ring.ring_in_data = {1'b0, u_ring.NODE_ID, REG_ID};
    u_ring.ring_in_ctrl = u_ring.CTRL_COMMAND;
    repeat (8) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    u_ring.ring_in_data = 16'h4321;
    u_ring.ring_in_ctrl = u_ring.CTRL_DATA;
    repeat (8) begin
      @(negedge clk_ring);
      answered_after |= u_ring.ring_out_ctrl == u_ring.CTRL_ANSWERED;
    end
    u_ring.ring_in_ctrl = u_ring.CTRL_IDLE;
    repeat (2) @(negedge clk_ring);
    check(!answered_after, "ring: a data word was answered after commands that came during a ring reset");
  endtask

  // RESETS IN MID-TRAFFIC
  // Each reset, alone or with others, at its minimum length and at an instant that steps through the
  // transfer of a packet. The script loops over four packets, so every packet is checked by address.
  task automatic run_resets();
    logic [127:0] script [$];
    bit           kinds [$][3];
    int           matched;
    int           partner_before;
    int           starts;
    logic [15:0]  data;

    kinds = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 1}, '{1, 1, 0}, '{1, 0, 0}, '{0, 1, 0}, '{0, 1, 1},
              '{1, 0, 0}, '{0, 1, 0}, '{1, 0, 1}, '{1, 0, 0}, '{0, 1, 0}, '{1, 1, 0}, '{1, 0, 0}, '{0, 1, 0}};
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE, PARTNER_ID, 64, 32'h0200_0000, 31'h0000_0246, 4));
    script.push_back(loop_descriptor(8'd0, 60000));
    script.push_back(halt_descriptor());
    ring_reset_after_command();
    check_defaults();
    configure();

    u_scoreboard.loose = 1;
    run_script(script);
    u_scoreboard.predict(8'd0, 8);

    foreach (kinds[k]) begin
      bit core;
      bit link;
      bit ring;

      core = kinds[k][0];
      link = kinds[k][1];
      ring = kinds[k][2];
      for (int i = 0; i < 12; i++) begin
        void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h0300_0000 + 32'(i * 64), 64));
      end
      matched = u_scoreboard.scripts_matched;
      while (u_scoreboard.scripts_matched < matched + 6) begin
        link_cycles(1);
      end

      // Only all three resets together clear the expected ackID, so otherwise the partner's sequence must go on
      u_partner.adopt_any_ackid = core && link && ring;

      // Assertion instant stepped across the transfer of a 64-byte packet
      #(real'(k) * 4.7);
      randomize_inputs();
      pulse_reset(core, link, ring, 320.0);
      if (core) begin
        u_scoreboard.core_reset();
      end

      // An access in the first cycle after each reset ends
      fork
        if (core) begin
          logic [127:0] one [$];

          repeat (3) @(posedge clk_core);
          one.push_back(halt_descriptor());
          u_host.load(8'd200, one);
        end
        if (ring || core || link) begin
          if (ring) begin
            u_ring.checking = 0;
            repeat (3) @(posedge clk_ring);
            u_ring.checking = 1;
          end
          u_ring.expect_read(REG_ID, 16'h5210, "ID in the first frame after a reset");
        end
      join

      if (ring) begin
        check_defaults();
        configure();
        u_ring.write(REG_CONTROL, 16'h0001);
      end else begin
        u_ring.expect_read(REG_DEVICE_ID, {8'h00, OUR_ID}, "DEVICE_ID after a reset of another domain");
        u_ring.expect_read(REG_CONTROL, 16'h0001, "CONTROL after a reset of another domain");
      end
      // Traffic must resume both ways with the configuration in effect
      matched = u_scoreboard.scripts_matched;
      partner_before = u_partner.accepts_received;
      for (int i = 0; i < 8; i++) begin
        void'(u_partner.send_request(FTYPE_NWRITE, TTYPE_NWRITE, 32'h0300_0000 + 32'(i * 64), 64));
      end
      for (int wait_cycles = 0; wait_cycles < 8000; wait_cycles += 10) begin
        if (u_scoreboard.scripts_matched >= matched + 8 && u_partner.accepts_received >= partner_before + 4) begin
          break;
        end
        link_cycles(10);
      end
      check(u_scoreboard.scripts_matched >= matched + 8 && u_partner.accepts_received >= partner_before + 4,
            $sformatf("resets: traffic did not resume after reset %0d (core %0d link %0d ring %0d): %0d of ours, %0d of the partner's; partner %s",
                      k, core, link, ring, u_scoreboard.scripts_matched - matched,
                      u_partner.accepts_received - partner_before, u_partner.state()));
    end

    u_ring.write(REG_CONTROL, 16'h0000);
    link_cycles(2000);
    u_ring.snapshot();
    expect_status(11, 16'h0020, 16'h0020, "LINK_TX_STATUS3 link up after the resets");
    expect_status(15, 16'h0200, 16'h0200, "LINK_RX_STATUS3 lanes aligned after the resets");
    expect_status(2, 16'h0100, 16'h0000, "ENGINE_STATUS2 stopped after run went to 0");

    // Link reset with the port disabled
    // With port_enable at 0 a status symbol falls due and is never sent. The reset must drop it, which
    // LINK START checks, and the value sent again after the reset keeps the link down until it is enabled.
    u_ring.write(REG_LINK_CONTROL, 16'h0000);
    link_cycles(200);
    starts = link_starts;
    pulse_reset(0, 1, 0, 320.0);
    link_cycles(100);
    check(link_starts == starts + 1, "resets: no status symbol after the link reset with the port disabled");
    note($sformatf("resets: %0d link starts, first status symbol %0d link cycles after phy_tx_data left zero",
                   link_starts, link_start_status));
    link_cycles(400);
    check(!u_partner.link_up, "resets: the link came up with port_enable sent again as 0");
    u_ring.write(REG_LINK_CONTROL, 16'h0001);
    wait_link_up();

    shift_mode();
  endtask

  // SHIFT MODE
  // The core and link resets are asserted in functional mode and released in shift mode, where the pins act
  // directly. With scan_clk stopped no register may move, although clk_core and clk_link run, so no
  // functional clock passes a controller in shift. The tester's rules for scan_en, test_mode and clk_ring are
  // kept throughout.
  localparam int SHIFT_PULSES = 2048;   // above the longest chain
  bit shift_watch = 1'b0;

  always @(host_in_ready or host_out_valid or phy_tx_data or ring_out_ctrl or ring_out_data) begin
    if (shift_watch) begin
      fail({"shift: an output moved with scan_clk stopped: ",
            $sformatf("host_in_ready %0d, host_out_valid %0d, ring_out %0d:%04h, phy_tx_data %h", host_in_ready,
                      host_out_valid, ring_out_ctrl, ring_out_data, phy_tx_data)});
    end
  end

  task automatic shift_mode();
    int shift_pulses;

    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    #320;
    u_scoreboard.core_reset();

    // Into shift mode
    @(negedge clk_ring);
    ring_clock_held = 1'b1;
    scan_en = 1'b1;
    #200;
    test_mode = 1'b1;
    #200;

    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    check(!host_in_ready && !host_out_valid && phy_tx_data == '0,
          $sformatf("shift: host_in_ready %0d, host_out_valid %0d, phy_tx_data %h at the end of the resets",
                    host_in_ready, host_out_valid, phy_tx_data));
    shift_watch = 1'b1;
    #2000;
    shift_watch = 1'b0;

    // Shift pulses
    // Every domain must take the same scan_clk edges, so the core's host_in_ready and the link's phy_tx_data
    // leave their reset values together or not at all. What a register loads in shift differs: the RTL
    // loads its functional input, the synthesized netlist holds its value, and the final netlist shifts its
    // chain. With scan_in at 1 the chains turn both outputs to 1 within the longest chain. The host port
    // ignores what the chains put on the host out stream meanwhile.
    u_host.ignore_out = 1'b1;
    scan_in = '1;
    #20;
    shift_pulses = 0;
    while (!(host_in_ready && phy_tx_data != '0) && shift_pulses < SHIFT_PULSES) begin
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
      #20;
      shift_pulses++;
    end
    check(host_in_ready == (phy_tx_data != '0),
          $sformatf("shift: after %0d scan_clk pulses host_in_ready is %0d and phy_tx_data %h", shift_pulses,
                    host_in_ready, phy_tx_data));
    note($sformatf("shift: %0d scan_clk pulses, host_in_ready %0d", shift_pulses, host_in_ready));

    // Every domain is reset before test_mode falls, because the chains may have left any state
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ring_n = 1'b0;
    #200;
    u_scoreboard.core_reset();
    u_host.ignore_out = 1'b0;

    // Back to functional mode, and a reset of every domain as at power-up
    test_mode = 1'b0;
    #200;
    scan_en = 1'b0;
    #200;
    ring_clock_held = 1'b0;
    u_partner.adopt_any_ackid = 1;
    pulse_reset(1, 1, 1, 400.0);
    check_defaults();
    configure();
    wait_link_up();
    u_ring.snapshot();
    expect_status(11, 16'h0020, 16'h0020, "LINK_TX_STATUS3 link up after shift mode");
  endtask

  // SCRIPT PACKETS AND SPACED CONFIGURATION
  task automatic load_script(input logic [7:0] first, input logic [127:0] descriptors [$]);
    u_host.load(first, descriptors);
    u_scoreboard.model.load(first, descriptors);
  endtask

  // The run bit goes out 34 ring cycles after the other words, when every one of them has arrived.
  task automatic start_script_spaced(input logic [127:0] descriptors [$], input logic [7:0] start);
    u_ring.write(REG_CONTROL, 16'h0000);
    load_script(start, descriptors);
    u_ring.write(REG_SCRIPT_START, {8'h00, start});
    repeat (34) @(posedge clk_ring);
    u_scoreboard.predict(start);
    u_ring.write(REG_CONTROL, 16'h0001);
  endtask

  task automatic expect_script_packet(input int packets_seen, input logic [31:0] address, input logic [7:0] source,
                                      input string what, input int limit_us = 10);
    int waited = 0;

    while (script_packets_seen == packets_seen && waited < limit_us * 125) begin
      link_cycles(1);
      waited++;
    end
    if (script_packets_seen == packets_seen) begin
      fail($sformatf("%s: no script packet within %0d us", what, limit_us));
      return;
    end
    if (last_script_packet.address == address && last_script_packet.source == source &&
        last_script_packet.dest == PARTNER_ID) begin
      note($sformatf("%s: first packet to %08h from srcID %02h", what, address, source));
    end else begin
      fail($sformatf("%s: the first packet is %s, expected address %08h, destID %02h and srcID %02h", what,
                     last_script_packet.describe(), address, PARTNER_ID, source));
    end
  endtask

  // CONFIGURATION AFTER A CORE RESET
  // The ring sends every core word again after a core reset, with the run bit last, so the restarted script
  // begins at the SCRIPT_START that the ring reads back and its first packet carries the DEVICE_ID in effect.
  // Index 0 sends to another device, as a restart from the default SCRIPT_START would.
  task automatic run_config_after_reset();
    logic [127:0] other [$];
    logic [127:0] halting [$];
    logic [127:0] waiting [$];
    int           packets_seen;

    other.push_back(send_descriptor(FTYPE_SWRITE, 4'd0, 8'h66, 8, 32'h0000_BAD0, 31'h0000_0BAD));
    other.push_back(halt_descriptor());
    halting.push_back(send_descriptor(FTYPE_SWRITE, 4'd0, PARTNER_ID, 8, 32'h0000_5000, 31'h0000_0050));
    halting.push_back(wait_descriptor(100));
    halting.push_back(halt_descriptor());
    waiting.push_back(send_descriptor(FTYPE_SWRITE, 4'd0, PARTNER_ID, 8, 32'h0000_5800, 31'h0000_0080));
    waiting.push_back(wait_descriptor(100000));
    waiting.push_back(halt_descriptor());
    load_script(8'd0, other);
    load_script(8'd80, waiting);

    // Core reset with the script halted and run still 1
    packets_seen = script_packets_seen;
    start_script_spaced(halting, 8'd50);
    expect_script_packet(packets_seen, 32'h0000_5000, OUR_ID, "config_after_reset: run from SCRIPT_START 50");
    wait_done(20, 4000);
    packets_seen = script_packets_seen;
    pulse_reset(1, 0, 0, 320.0);
    u_scoreboard.core_reset();
    u_scoreboard.restart(8'd50);
    expect_script_packet(packets_seen, 32'h0000_5000, OUR_ID,
                         "config_after_reset: restart after a core reset with the script halted, SCRIPT_START 50");
    wait_done(20, 500);
    u_ring.expect_read(REG_SCRIPT_START, 16'd50, "SCRIPT_START after the core reset");
    u_ring.expect_read(REG_CONTROL, 16'h0001, "CONTROL after the core reset");
    u_ring.expect_read(REG_DEVICE_ID, {8'h00, OUR_ID}, "DEVICE_ID after the core reset");
    check_status();

    // Core reset in a WAIT, with a new DEVICE_ID
    u_ring.write(REG_CONTROL, 16'h0000);
    u_ring.write(REG_DEVICE_ID, 16'h003C);
    u_scoreboard.device_id = 8'h3C;
    packets_seen = script_packets_seen;
    start_script_spaced(waiting, 8'd80);
    expect_script_packet(packets_seen, 32'h0000_5800, 8'h3C, "config_after_reset: run from SCRIPT_START 80");
    wait_done(20, 2000);
    packets_seen = script_packets_seen;
    pulse_reset(1, 0, 0, 320.0);
    u_scoreboard.core_reset();
    u_scoreboard.restart(8'd80);
    expect_script_packet(packets_seen, 32'h0000_5800, 8'h3C,
                         "config_after_reset: restart after a core reset in a WAIT, SCRIPT_START 80 and DEVICE_ID 3c");
    wait_done(20, 500);
    u_ring.write(REG_CONTROL, 16'h0000);
    repeat (34) @(posedge clk_ring);
    check_status(0);
    expect_status(2, 16'h0100, 16'h0000, "ENGINE_STATUS2 stopped after run went to 0 in a WAIT");
  endtask

  // CONFIGURATION ORDER
  // With the engine stopped, frames back to back write TIMEOUT, CAPTURE_SELECT, a new SCRIPT_START or
  // DEVICE_ID or both, and CONTROL = 1 last. Each round's run must start at the new SCRIPT_START, and its
  // first packet must carry the new srcID. The last round uses frames with two idle cycles between them.
  task automatic run_config_order();
    logic [7:0]  starts [3] = '{8'd0, 8'd40, 8'd72};
    logic [31:0] addresses [3] = '{32'h0000_6000, 32'h0000_6400, 32'h0000_6800};
    int          round_start [7] = '{1, 1, 0, 0, 2, 1, 0};
    logic [7:0]  round_device [7] = '{8'h01, 8'h5A, 8'h5A, 8'h33, 8'h33, 8'h6C, 8'h01};
    int          start = 0;
    logic [7:0]  device = 8'h01;

    foreach (starts[i]) begin
      logic [127:0] script [$];

      script.push_back(send_descriptor(FTYPE_SWRITE, 4'd0, PARTNER_ID, 8, addresses[i], 31'(i + 5)));
      script.push_back(halt_descriptor());
      load_script(starts[i], script);
    end
    u_ring.write(REG_DEVICE_ID, 16'h0001);
    u_ring.write(REG_SCRIPT_START, 16'h0000);
    repeat (34) @(posedge clk_ring);

    foreach (round_start[r]) begin
      logic [7:0]  registers [$];
      logic [15:0] values [$];
      string       change;
      int          packets_seen;

      registers = {REG_TIMEOUT, REG_CAPTURE_SELECT};
      values = {16'(timeout_units + r + 1), (r % 2 == 0) ? 16'h001D : 16'h0019};
      change = "";
      if (round_start[r] != start) begin
        registers.push_back(REG_SCRIPT_START);
        values.push_back({8'h00, starts[round_start[r]]});
        change = $sformatf(" SCRIPT_START %0d to %0d", starts[start], starts[round_start[r]]);
      end
      if (round_device[r] != device) begin
        registers.push_back(REG_DEVICE_ID);
        values.push_back({8'h00, round_device[r]});
        change = {change, $sformatf(" DEVICE_ID %02h to %02h", device, round_device[r])};
      end
      registers.push_back(REG_CONTROL);
      values.push_back(16'h0001);
      start = round_start[r];
      device = round_device[r];
      u_scoreboard.device_id = device;
      u_scoreboard.predict(starts[start]);

      packets_seen = script_packets_seen;
      if (r < 6) begin
        u_ring.write_burst(registers, values);
      end else begin
        foreach (registers[i]) begin
          u_ring.write(registers[i], values[i]);
        end
      end
      expect_script_packet(packets_seen, addresses[start], device,
                           $sformatf("config_order: round %0d,%s", r, change));
      wait_done(20, 0);
      u_ring.write(REG_CONTROL, 16'h0000);
      repeat (34) @(posedge clk_ring);
    end

    u_ring.write(REG_TIMEOUT, 16'(timeout_units));
    u_ring.write(REG_CAPTURE_SELECT, 16'h0019);
    u_ring.expect_read(REG_SCRIPT_START, {8'h00, starts[start]}, "SCRIPT_START after the last round");
    u_ring.expect_read(REG_DEVICE_ID, {8'h00, device}, "DEVICE_ID after the last round");
    check_status();
  endtask

  // TIMEOUT CHANGED WITH REQUESTS IN FLIGHT
  // NWRITE_R go back to back with TIMEOUT at 0, and the partner answers each within 300 link cycles. A few
  // microseconds in, TIMEOUT becomes 0x400 while TIDs are busy, first by a write and then by a ring reset,
  // which returns it to its default. The change restarts the period of every busy TID, so no request may
  // time out and no response may count as late.
  bit      timeout_run_active = 0;
  int      slowest_answer = 0;       // link cycles from a request to the start of its response at the partner
  int      records_at_change = 0;
  realtime timeout_changed_at = -1;
  realtime first_record_at = -1;

  function automatic int busy_tids();
    int busy = 0;

    foreach (u_scoreboard.tid_open[tid]) begin
      busy += int'(u_scoreboard.tid_open[tid]);
    end
    return busy;
  endfunction

  task automatic timeout_change(input bit by_ring_reset, inout logic [15:0] status_base);
    logic [127:0] script [$];
    logic [7:0]   first;
    int           gaps [4] = '{0, 7, 19, 3};
    int           busy;
    int           waited;
    logic [7:0]   timeouts;
    logic [7:0]   late;
    string        how;

    how = by_ring_reset ? "a ring reset" : "a write of 0x400";
    first = by_ring_reset ? 8'd128 : 8'd0;
    foreach (gaps[i]) begin
      script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 8,
                                       32'h0700_0000 + 32'(int'(first) * 65536 + i * 4096), 31'(int'(first) + i + 1),
                                       8, gaps[i]));
    end
    script.push_back(loop_descriptor(first, 100));
    script.push_back(halt_descriptor());
    start_script_spaced(script, first);

    #($urandom_range(2000, 6000) * 1ns);
    busy = busy_tids();
    note($sformatf("timeout_restart: TIMEOUT from 0 to 0x400 by %s with %0d TIDs busy", how, busy));
    check(busy > 0, $sformatf("timeout_restart: no TID busy at %s", how));
    records_at_change = u_scoreboard.records_taken;
    first_record_at = -1;
    if (by_ring_reset) begin
      pulse_reset(0, 0, 1, 320.0);
      timeout_changed_at = $realtime;
      u_ring.checking = 0;
      repeat (3) @(posedge clk_ring);
      u_ring.checking = 1;
      check_defaults();
    end else begin
      u_ring.write(REG_TIMEOUT, 16'h0400);
      timeout_changed_at = $realtime;
      #3000;
      u_ring.write(REG_CONTROL, 16'h0000);
    end
    u_scoreboard.timeout_cycles = 1024 * 64 * 7518 / 8000;

    // Run stopped, every request in flight answered
    repeat (34) @(posedge clk_ring);
    waited = 0;
    while (!(u_partner.idle() && busy_tids() == 0) && waited < 1000) begin
      link_cycles(10);
      waited++;
    end
    check(u_partner.idle() && busy_tids() == 0,
          $sformatf("timeout_restart: %0d requests unanswered after the run stopped, partner %s", busy_tids(),
                    u_partner.state()));
    u_scoreboard.expected = {};
    link_cycles(400);

    u_ring.snapshot();
    timeouts = u_ring.status[6][7:0] - status_base[7:0];
    late = u_ring.status[6][15:8] - status_base[15:8];
    check(timeouts == 0 && late == 0,
          {$sformatf("timeout_restart: after %s, CHECKER_STATUS2 counts %0d more time-outs and %0d more late ",
                     how, timeouts, late),
           $sformatf("responses, although the partner answered every request within %0d link cycles",
                     slowest_answer)});
    check(u_scoreboard.records_taken == records_at_change,
          $sformatf("timeout_restart: %0d capture records after %s, the first %0.1f ns after it, none expected",
                    u_scoreboard.records_taken - records_at_change, how, first_record_at - timeout_changed_at));
    status_base = u_ring.status[6];
    check_status(0);
  endtask

  task automatic run_timeout_restart();
    logic [15:0] status_base = 16'h0000;

    foreach (tid_request_cycle[tid]) begin
      tid_request_cycle[tid] = -1;
    end
    timeout_run_active = 1;

    // Response delays, answer times and the first capture record after each change
    fork
      for (int cycle = 0; timeout_run_active; cycle++) begin
        if (cycle % 25 == 0) begin
          u_partner.response_delay = $urandom_range(10, 260);
        end
        foreach (tid_request_cycle[tid]) begin
          longint answered;

          answered = u_partner.cycle;
          if (u_partner.response_sent_cycle.exists(tid) &&
              u_partner.response_sent_cycle[tid] >= tid_request_cycle[tid]) begin
            answered = u_partner.response_sent_cycle[tid];
          end
          if (tid_request_cycle[tid] >= 0 && answered - tid_request_cycle[tid] > slowest_answer) begin
            slowest_answer = int'(answered - tid_request_cycle[tid]);
          end
        end
        if (first_record_at < 0 && u_scoreboard.records_taken > records_at_change) begin
          first_record_at = $realtime;
        end
        link_cycles(1);
      end
    join_none
    timeout_change(0, status_base);

    // DEVICE_ID at its default, so that the ring reset leaves it unchanged and the responses still reach us
    u_ring.write(REG_DEVICE_ID, 16'h0001);
    u_ring.write(REG_TIMEOUT, 16'h0000);
    repeat (34) @(posedge clk_ring);
    u_scoreboard.device_id = 8'h01;
    u_scoreboard.timeout_cycles = 0;
    u_partner.peer_id = 8'h01;
    timeout_change(1, status_base);
    timeout_run_active = 0;

    note($sformatf("timeout_restart: slowest answer %0d link cycles", slowest_answer));
    check(slowest_answer > 0 && slowest_answer <= 300,
          $sformatf("timeout_restart: the partner took up to %0d link cycles to answer, the run needs at most 300",
                    slowest_answer));

    timeout_periods();
  endtask

  // TIME-OUT PERIODS
  // TIMEOUT is 8 or 32 units of 64 clk_core cycles (60.1 link cycles), and every time is a partner cycle. A
  // request is timed from its arrival at the partner, which comes after its TID was taken, and an answer from the
  // partner's start of the response, which comes before the TID table sees it. An answer later than TIMEOUT + 1
  // units is therefore late with no margin. For an answer that must be good, and for a TID that must be free by a
  // given time, we allow one unit from the take to the partner and one unit from the partner to the table. A
  // written TIMEOUT counts as changed from the start of its frame until 160 link cycles (32 clk_ring cycles) after
  // the frame, and a snapshot copies the counters within 60 link cycles of its start.
  localparam int     PERIOD_SHORT = 8;     // TIMEOUT units
  localparam int     PERIOD_LONG = 32;
  localparam longint RING_DELAY = 160;     // link cycles
  localparam longint SNAPSHOT_DELAY = 60;
  localparam int     HOLD = 1000000;       // answer held until the run releases it
  localparam int     QUICK = 10;

  int          period_batches = 0;
  logic [15:0] period_good = 16'h0000;     // CHECKER_STATUS0 and 2 at the start of each step
  logic [15:0] period_status2 = 16'h0000;

  function automatic longint unit_span(input real units, input bit round_up = 1);
    real cycles;

    cycles = units * 64.0 * core_period / 8.0;
    return round_up ? longint'($ceil(cycles)) : longint'($floor(cycles));
  endfunction

  function automatic longint later(input longint first, input longint second);
    return (first > second) ? first : second;
  endfunction

  task automatic wait_cycle(input longint cycle);
    while (u_partner.cycle < cycle) begin
      link_cycles(1);
    end
  endtask

  task automatic start_requests(input int count, input int gap, output int first);
    logic [127:0] script [$];

    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 8,
                                     32'h0B00_0000 + 32'(period_batches * 4096), 31'(period_batches + 11), count, gap));
    script.push_back(halt_descriptor());
    period_batches++;
    first = request_tids.size();
    run_script(script);
  endtask

  task automatic wait_requests(input int first, input int count, input string what);
    int waited = 0;

    while (request_tids.size() < first + count && waited < 20000) begin
      link_cycles(1);
      waited++;
    end
    check(request_tids.size() >= first + count,
          $sformatf("timeout_periods: %s, %0d of %0d requests reached the partner", what, request_tids.size() - first,
                    count));
  endtask

  function automatic longint answered_at(input int request);
    int tid = request_tids[request];

    if (u_partner.response_sent_cycle.exists(tid) && u_partner.response_sent_cycle[tid] >= request_cycles[request]) begin
      return u_partner.response_sent_cycle[tid];
    end
    return -1;
  endfunction

  task automatic wait_answered(input int first, input int count, input string what, output longint last);
    int waited = 0;

    last = -1;
    for (int i = first; i < first + count; i++) begin
      while (answered_at(i) < 0 && waited < 50000) begin
        link_cycles(1);
        waited++;
      end
      check(answered_at(i) >= 0, $sformatf("timeout_periods: %s, TID %0d never answered", what, request_tids[i]));
      last = later(last, answered_at(i));
    end
  endtask

  function automatic void release_answer(input int request, input longint cycle);
    bit found = 0;

    foreach (u_partner.outbound[i]) begin
      if (u_partner.outbound[i].packet.ftype == FTYPE_RESPONSE &&
          int'(u_partner.outbound[i].packet.tid) == request_tids[request]) begin
        u_partner.outbound[i].ready_cycle = cycle;
        found = 1;
      end
    end
    check(found, $sformatf("timeout_periods: no answer held for TID %0d", request_tids[request]));
  endfunction

  // A snapshot that must show the counters as they were before some time must start by latest_start.
  task automatic expect_checker(input string what, input int good, input int timeouts, input int late,
                                input longint latest_start = -1);
    int good_seen;
    int timeouts_seen;
    int late_seen;

    check(latest_start < 0 || u_partner.cycle <= latest_start,
          $sformatf("timeout_periods: %s, snapshot at cycle %0d, it had to start by %0d", what, u_partner.cycle,
                    latest_start));
    u_ring.snapshot();
    good_seen = int'(16'(u_ring.status[4] - period_good));
    timeouts_seen = int'(8'(u_ring.status[6][7:0] - period_status2[7:0]));
    late_seen = int'(8'(u_ring.status[6][15:8] - period_status2[15:8]));
    note($sformatf("timeout_periods: %s, %0d good, %0d time-outs, %0d late", what, good_seen, timeouts_seen, late_seen));
    check((good < 0 || good_seen == good) && timeouts_seen == timeouts && late_seen == late,
          {$sformatf("timeout_periods: %s, CHECKER_STATUS0 and 2 count %0d good, %0d time-outs and %0d late, ", what,
                     good_seen, timeouts_seen, late_seen),
           $sformatf("expected %s, %0d and %0d", (good < 0) ? "any" : $sformatf("%0d", good), timeouts, late)});
  endtask

  function automatic void rebase_checker();
    period_good = u_ring.status[4];
    period_status2 = u_ring.status[6];
  endfunction

  // Runs last in timeout_restart, which leaves every TID free and TIMEOUT at its default.
  task automatic timeout_periods();
    logic [127:0] script [$];
    longint       margin;
    longint       delivered;
    longint       answer_delay;
    longint       last;
    longint       change_start;
    longint       change_end;
    longint       good_at;
    longint       late_at;
    longint       quiet_until;
    longint       earliest;
    longint       latest;
    longint       widest;
    int           first;
    int           found;
    int           probes;
    int           scanned;
    string        what;

    u_ring.write(REG_TIMEOUT, 16'(PERIOD_SHORT));
    repeat (34) @(posedge clk_ring);
    u_scoreboard.timeout_cycles = PERIOD_SHORT * 64 * 7518 / 8000;
    margin = unit_span(1);
    u_partner.response_delay = QUICK;
    u_ring.snapshot();
    rebase_checker();

    // Unanswered request, TIMEOUT 8
    u_partner.drop_responses = 1;
    start_requests(1, 0, first);
    wait_requests(first, 1, "unanswered request");
    delivered = request_cycles[first];
    quiet_until = delivered + unit_span(PERIOD_SHORT, 0) - margin - SNAPSHOT_DELAY - 1;
    wait_cycle(quiet_until);
    expect_checker($sformatf("unanswered request, %0d link cycles after it", quiet_until - delivered), 0, 0, 0,
                   quiet_until);
    wait_cycle(delivered + unit_span(PERIOD_SHORT + 1) + 1);
    expect_checker($sformatf("unanswered request, %0d link cycles after it", u_partner.cycle - delivered), 0, 1, 0);
    rebase_checker();

    // Answers inside the period
    answer_delay = unit_span(PERIOD_SHORT, 0) - 2 * margin - 2;
    u_partner.response_delay = int'(answer_delay);
    start_requests(4, 100, first);
    wait_requests(first, 4, "answers inside the period");
    u_partner.response_delay = QUICK;
    wait_answered(first, 4, "answers inside the period", last);
    for (int i = first; i < first + 4; i++) begin
      check(answered_at(i) - request_cycles[i] <= answer_delay + 2,
            $sformatf("timeout_periods: TID %0d answered after %0d link cycles, the check needs at most %0d",
                      request_tids[i], answered_at(i) - request_cycles[i], answer_delay + 2));
    end
    wait_cycle(last + margin + 1);
    expect_checker($sformatf("4 answers %0d link cycles after the request", answer_delay), 4, 0, 0);
    rebase_checker();

    // Answers after TIMEOUT + 1 units, six just after and two 2 units later
    u_partner.late_responses = 8;
    u_partner.late_delay = int'(unit_span(PERIOD_SHORT + 1) + 2);
    start_requests(8, 100, first);
    wait_requests(first, 6, "late answers");
    u_partner.late_delay = int'(unit_span(PERIOD_SHORT + 3));
    wait_requests(first, 8, "late answers");
    wait_answered(first, 8, "late answers", last);
    wait_cycle(last + margin + 1);
    expect_checker($sformatf("8 answers %0d and %0d link cycles after the request", unit_span(PERIOD_SHORT + 1) + 2,
                             unit_span(PERIOD_SHORT + 3)), 0, 8, 8);
    rebase_checker();

    // Every TID free again, two periods after the last take
    wait_cycle(request_cycles[first + 7] + unit_span(2 * PERIOD_SHORT + 2) + 1);

    // TID 0 held across two changes
    // TID 0 times out at TIMEOUT 8 and is held. TIMEOUT becomes 32 and, 4 units after that has arrived, 8 again,
    // which must free TID 0 8 to 9 units later. Requests answered at once follow each other every 28 clk_core
    // cycles and take TIDs from 1 up until TID 0 is free.
    script = {};
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 8, 32'h0C00_0000, 31'h0000_0C00));
    script.push_back(send_descriptor(FTYPE_NWRITE, TTYPE_NWRITE_R, PARTNER_ID, 8, 32'h0C10_0000, 31'h0000_0C10, 400,
                                     24));
    script.push_back(halt_descriptor());
    u_partner.drop_responses = 1;
    first = request_tids.size();
    run_script(script);
    wait_requests(first, 1, "held TID");
    check(request_tids[first] == 0,
          $sformatf("timeout_periods: the first request with every TID free carries TID %0d", request_tids[first]));
    delivered = request_cycles[first];
    wait_cycle(delivered + unit_span(PERIOD_SHORT + 1) + 1);
    u_ring.write(REG_TIMEOUT, 16'(PERIOD_LONG));
    change_end = u_partner.cycle;
    wait_cycle(change_end + RING_DELAY + unit_span(4));
    change_start = u_partner.cycle;
    u_ring.write(REG_TIMEOUT, 16'(PERIOD_SHORT));
    change_end = u_partner.cycle;
    earliest = change_start + unit_span(PERIOD_SHORT, 0);
    latest = change_end + RING_DELAY + unit_span(PERIOD_SHORT + 1) + margin;
    found = -1;
    scanned = first + 1;
    while (found < 0 && u_partner.cycle < latest + unit_span(4)) begin
      link_cycles(1);
      while (found < 0 && scanned < request_tids.size()) begin
        if (request_tids[scanned] == 0) begin
          found = scanned;
        end
        scanned++;
      end
    end
    u_ring.write(REG_CONTROL, 16'h0000);

    widest = 0;
    for (int i = first + 2; i < request_tids.size() && (found < 0 || i <= found); i++) begin
      widest = later(widest, request_cycles[i] - request_cycles[i - 1]);
    end
    if (found < 0) begin
      fail($sformatf("timeout_periods: TID 0 still held %0d link cycles after TIMEOUT went from 32 back to 8",
                     u_partner.cycle - change_start));
    end else begin
      what = $sformatf("TID 0 sent again %0d link cycles after TIMEOUT went from 32 back to 8",
                       request_cycles[found] - change_start);
      note($sformatf("timeout_periods: %s, %0d after its time-out, requests at most %0d apart", what,
                     request_cycles[found] - delivered - unit_span(PERIOD_SHORT + 1), widest));
      check(request_cycles[found] >= earliest,
            $sformatf("timeout_periods: %s, it must stay held for %0d", what, earliest - change_start));
      check(request_cycles[found - 1] <= latest,
            {$sformatf("timeout_periods: TID %0d sent %0d link cycles after TIMEOUT went from 32 back to 8, ",
                       request_tids[found - 1], request_cycles[found - 1] - change_start),
             $sformatf("TID 0 had to be free by %0d", latest - change_start)});
    end
    check(widest <= margin, $sformatf("timeout_periods: requests of the held-TID step up to %0d link cycles apart",
                                      widest));

    // Run stopped, every request answered
    repeat (34) @(posedge clk_ring);
    link_cycles(200);
    probes = request_tids.size() - first - 1;
    wait_answered(first + 1, probes, "held TID", last);
    wait_cycle(last + margin + 1);
    check(u_partner.idle() && request_tids.size() == first + 1 + probes,
          {"timeout_periods: traffic after the held-TID step stopped: ", u_partner.state()});
    u_scoreboard.expected = {};
    expect_checker($sformatf("held TID 0 and %0d requests answered at once", probes), probes, 1, 0);
    rebase_checker();

    // Busy TIDs, TIMEOUT from 32 to 8
    // The requests are 4 units old at the change, so they are older than the new period when the good answer comes.
    u_ring.write(REG_TIMEOUT, 16'(PERIOD_LONG));
    u_partner.drop_responses = 1;
    u_partner.late_responses = 1;
    u_partner.late_delay = HOLD;
    u_partner.response_delay = HOLD;
    start_requests(3, 0, first);
    wait_requests(first, 3, "TIMEOUT from 32 to 8");
    u_partner.response_delay = QUICK;
    wait_cycle(request_cycles[first + 2] + unit_span(4));
    change_start = u_partner.cycle;
    u_ring.write(REG_TIMEOUT, 16'(PERIOD_SHORT));
    change_end = u_partner.cycle;
    good_at = later(request_cycles[first + 2] + unit_span(PERIOD_SHORT + 1) + 2, change_end + RING_DELAY + 2);
    late_at = change_end + RING_DELAY + unit_span(PERIOD_SHORT + 1) + 2;
    release_answer(first + 2, good_at);
    release_answer(first + 1, late_at);
    quiet_until = change_start + unit_span(PERIOD_SHORT, 0) - SNAPSHOT_DELAY - 1;
    wait_cycle(quiet_until);
    check(answered_at(first + 2) >= 0 && answered_at(first + 2) + margin < quiet_until,
          $sformatf("timeout_periods: answer %0d link cycles after TIMEOUT went from 32 to 8, the check needs it by %0d",
                    answered_at(first + 2) - change_start, quiet_until - margin - change_start));
    what = $sformatf("TIMEOUT from 32 to 8, an answer %0d link cycles after the change to a request %0d old",
                     good_at - change_start, good_at - request_cycles[first + 2]);
    expect_checker(what, 1, 0, 0, quiet_until);
    wait_answered(first + 1, 1, "TIMEOUT from 32 to 8", last);
    wait_cycle(later(change_end + RING_DELAY + unit_span(PERIOD_SHORT + 1) + 1, last + margin + 1));
    what = $sformatf("TIMEOUT from 32 to 8, no answer and an answer %0d link cycles after the change",
                     late_at - change_start);
    expect_checker(what, 1, 2, 1);
    rebase_checker();

    // Busy TIDs, TIMEOUT from 8 to 32
    // TIMEOUT 32 reaches the core before the oldest request can time out at 8. One answer comes 9 units after its
    // request, one just inside the new period and one after it.
    u_partner.drop_responses = 1;
    u_partner.late_responses = 1;
    u_partner.late_delay = HOLD;
    u_partner.response_delay = HOLD;
    start_requests(4, 0, first);
    wait_requests(first, 4, "TIMEOUT from 8 to 32");
    u_partner.response_delay = QUICK;
    change_start = u_partner.cycle;
    u_ring.write(REG_TIMEOUT, 16'(PERIOD_LONG));
    change_end = u_partner.cycle;
    check(change_end + RING_DELAY < request_cycles[first] - margin + unit_span(PERIOD_SHORT, 0),
          $sformatf("timeout_periods: TIMEOUT 32 written %0d link cycles after the first request, too late",
                    change_start - request_cycles[first]));
    release_answer(first + 2, request_cycles[first + 2] + unit_span(PERIOD_SHORT + 1) + 2);
    release_answer(first + 3, change_start + unit_span(PERIOD_LONG, 0) - margin - 2);
    late_at = change_end + RING_DELAY + unit_span(PERIOD_LONG + 1) + 2;
    release_answer(first + 1, late_at);
    quiet_until = change_start + unit_span(PERIOD_LONG, 0) - SNAPSHOT_DELAY - 1;
    wait_cycle(quiet_until);
    expect_checker("TIMEOUT from 8 to 32, 31 units after the change", -1, 0, 0, quiet_until);
    wait_answered(first + 1, 3, "TIMEOUT from 8 to 32", last);
    wait_cycle(later(change_end + RING_DELAY + unit_span(PERIOD_LONG + 1) + 1, last + margin + 1));
    what = $sformatf("TIMEOUT from 8 to 32, answers %0d, %0d and %0d link cycles after the change and no answer",
                     request_cycles[first + 2] + unit_span(PERIOD_SHORT + 1) + 2 - change_start,
                     unit_span(PERIOD_LONG, 0) - margin - 2, late_at - change_start);
    expect_checker(what, 2, 2, 1);

    wait_done(50);
    check_status();
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("verbosity=%d", verbosity));
    void'($urandom(seed));
    if (test == "outstanding") begin
      timeout_units = 16;
    end
    if (test == "timeout_restart") begin
      timeout_units = 0;
    end
    power_up();
    case (test)
      "workload":           run_workload();
      "recovery":           run_recovery();
      "timeouts":           run_timeouts();
      "flood":              run_flood();
      "outstanding":        run_outstanding();
      "link_reset":         run_link_reset();
      "errors":             run_errors();
      "capture":            run_capture();
      "resets":             run_resets();
      "config_after_reset": run_config_after_reset();
      "config_order":       run_config_order();
      "timeout_restart":    run_timeout_restart();
      default:              fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    check(u_partner.character_errors_up == 0 || test == "errors" || test == "resets",
          $sformatf("partner: %0d columns with character errors on a live link", u_partner.character_errors_up));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run %s still going after %0d us", test, watchdog_us));
    note({"partner ", u_partner.state()});
    note($sformatf("script packets still expected %0d", u_scoreboard.expected.size()));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
