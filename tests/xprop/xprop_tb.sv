`timescale 1ns/1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 320.0;
  localparam realtime RESET_SETTLE = 80.0;
  localparam realtime RELEASE_STEP = 200.0;
  localparam realtime WATCH_LENGTH = 10000.0;
  localparam realtime TRAFFIC_WATCH = 10000.0;
  localparam realtime AFTER_RESET_WATCH = 1000.0;
  localparam realtime AFTER_TEST_WATCH = 2000.0;
  localparam realtime MODE_WAIT = 200.0;
  localparam realtime NEVER = -1.0;
  localparam realtime RUN_LIMIT = 300000.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_PULSES = 16;
  localparam int HELD_EDGES = 2;
  localparam int SHOWN_PER_CHECK = 3;
  localparam int TRAFFIC_POLLS = 6;
  localparam int HOST_WAIT = 64;

  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int RING = 2;

  // CLOCKS
  // clk_ring and scan_clk share one phase, so the tester can stop both low at the same falling edge.
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  bit   slow_clocks_running = 1'b1;

  always #3.759 clk_core = ~clk_core;
  always #4.0 clk_link = ~clk_link;

  always begin
    #20.0;
    if (slow_clocks_running) begin
      clk_ring = ~clk_ring;
      scan_clk = ~scan_clk;
    end
  end

  // PINS
  // Every input is known, except those of a domain in reset, which must ignore them. So any unknown output comes
  // from inside the design.
  logic        rst_core_n = 1'b1;
  logic        rst_link_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [79:0] phy_tx_data;
  logic [79:0] phy_rx_data = '0;
  logic [63:0] host_in_data = '0;
  logic        host_in_valid = 1'b0;
  logic        host_in_last = 1'b0;
  logic        host_in_ready;
  logic [63:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_last;
  logic        host_out_ready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic [1:0]  ring_in_ctrl = '0;
  logic [15:0] ring_out_data;
  logic [1:0]  ring_out_ctrl;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  srio_exerciser dut (.*);

  // PHY LOOPBACK
  // For the resets in traffic the block is its own link partner. The PHY retimes each word by one clk_link cycle.
  bit loopback = 1'b0;
  bit link_inputs_unknown = 1'b0;

  always @(posedge clk_link) begin
    if (loopback) phy_rx_data <= #1.0 (link_inputs_unknown ? 80'bx : phy_tx_data);
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  string shown [$];       // one entry per failure printed
  bit watching = 1'b0;    // every control output must be known
  bit core_held = 1'b0;   // the core is in reset and its outputs must show their reset values
  bit link_held = 1'b0;
  bit ring_held = 1'b0;
  bit core_seen_ready;    // host_in_ready was 1 since the last release
  bit link_seen_sending;  // phy_tx_data was not all zeros since the last release
  bit host_seen_valid;    // host_out_valid was 1 since the traffic started
  string first_unknown = "";

  function automatic string bit_string(input logic [79:0] value, input int width);
    string bits = "";

    for (int index = width - 1; index >= 0; index--) bits = {bits, $sformatf("%b", value[index])};
    return bits;
  endfunction

  task automatic report(input bit good, input logic [79:0] value, input int width, input string what);
    int times = 0;

    if (good) begin
      passed++;
    end else begin
      failed++;
      foreach (shown[index]) if (shown[index] == what) times++;
      if (times < SHOWN_PER_CHECK) begin
        shown.push_back(what);
        $display("FAIL at %0.3f ns: %s (%s)", $realtime, what, bit_string(value, width));
      end
    end
  endtask

  task automatic check_known(input logic [79:0] value, input int width, input string name);
    report(!$isunknown(value), value, width, {name, " unknown"});
  endtask

  task automatic check_port(input logic [79:0] value, input int width, input string name);
    check_known(value, width, name);
`ifdef POWERUP_TRAFFIC
    if ($isunknown(value) && first_unknown == "") begin
      first_unknown = name;
      $display("xprop: first unknown: %s at %0.3f ns", name, $realtime);
    end
`endif
  endtask

  task automatic check_zero(input logic [79:0] value, input int width, input string name);
    report(value === '0, value, width, {name, " not zero"});
  endtask

  // scan_out is left out here, because outside shift mode it shows the last flop of each chain, and some chains
  // end on a data register without reset. It is checked after a load in shift mode instead.
  always @(posedge clk_core) begin
    if (watching || core_held) begin
      check_port(80'(host_in_ready), 1, "host_in_ready");
      check_port(80'(host_out_valid), 1, "host_out_valid");
`ifdef POWERUP_TRAFFIC
      if (host_out_valid === 1'b1) begin
        check_port(80'(host_out_last), 1, "host_out_last");
        check_port(80'(host_out_data), 64, "host_out_data");
      end
`else
      check_port(80'(host_out_last), 1, "host_out_last");
`endif
    end
    if (watching && host_in_ready === 1'b1) core_seen_ready = 1'b1;
    if (watching && host_out_valid === 1'b1) host_seen_valid = 1'b1;
    if (core_held) begin
      check_zero(80'(host_in_ready), 1, "host_in_ready in core reset");
      check_zero(80'(host_out_valid), 1, "host_out_valid in core reset");
    end
  end

  always @(posedge clk_link) begin
    if (watching || link_held) check_port(phy_tx_data, 80, "phy_tx_data");
    if (link_held) check_zero(phy_tx_data, 80, "phy_tx_data in link reset");
    if (watching && !$isunknown(phy_tx_data) && phy_tx_data != '0) link_seen_sending = 1'b1;
  end

  always @(posedge clk_ring) begin
    if (watching || ring_held) begin
      check_port(80'(ring_out_ctrl), 2, "ring_out_ctrl");
      check_port(80'(ring_out_data), 16, "ring_out_data");
    end
    if (ring_held) begin
      check_zero(80'(ring_out_ctrl), 2, "ring_out_ctrl in ring reset");
      check_zero(80'(ring_out_data), 16, "ring_out_data in ring reset");
    end
  end

  // RESET
  // Inputs of a domain in reset are unknown, since no port may take a transfer then
  task automatic drive_inputs(input bit core, input bit link, input bit ring, input bit unknown);
    if (core) begin
      host_in_data = unknown ? 'x : '0;
      host_in_valid = unknown ? 1'bx : 1'b0;
      host_in_last = unknown ? 1'bx : 1'b0;
      host_out_ready = unknown ? 1'bx : 1'b1;
    end
    if (link) begin
      phy_rx_data = unknown ? 'x : '0;
      link_inputs_unknown = unknown;
    end
    if (ring) begin
      ring_in_data = unknown ? 'x : '0;
      ring_in_ctrl = unknown ? 'x : '0;
    end
  endtask

  task automatic set_pin(input int domain, input logic value);
    case (domain)
      CORE: rst_core_n = value;
      LINK: rst_link_n = value;
      default: begin
`ifdef INJECT_FAULT
        // The ring reset pin is never asserted, so the ring registers keep their unknown start.
        if (value == 1'b0) return;
`endif
        rst_ring_n = value;
      end
    endcase
  endtask

  task automatic set_held(input int domain, input bit value);
    case (domain)
      CORE: core_held = value;
      LINK: link_held = value;
      default: ring_held = value;
    endcase
  endtask

  task automatic wait_edges(input int domain, input int edges);
    case (domain)
      CORE: repeat (edges) @(posedge clk_core);
      LINK: repeat (edges) @(posedge clk_link);
      default: repeat (edges) @(posedge clk_ring);
    endcase
  endtask

  // Each pin reaches its domain registers asynchronously through the reset of its synchronizer, and the reset
  // values are expected from RESET_SETTLE (two clk_ring cycles) after the pin falls. At power-up this also gives
  // the clock controllers, whose flops have no reset, time to pass the functional clocks on, because host_out_last
  // has no reset and stays unknown until about the sixth clk_core edge. A domain leaves reset at the third or
  // fourth rising edge of its clock after the pin rises, so its reset values are still expected at the first
  // HELD_EDGES edges. The control outputs are watched from the first release on.
  task automatic domain_reset(input int domain, input realtime assert_at, input realtime release_at);
    #(assert_at);
    set_pin(domain, 1'b0);
    drive_inputs(domain == CORE, domain == LINK, domain == RING, 1'b1);
    #(RESET_SETTLE);
    set_held(domain, 1'b1);
    #(release_at - assert_at - RESET_SETTLE);

    drive_inputs(domain == CORE, domain == LINK, domain == RING, 1'b0);
    set_pin(domain, 1'b1);
    core_seen_ready = 1'b0;
    link_seen_sending = 1'b0;
    watching = 1'b1;
    wait_edges(domain, HELD_EDGES);
    #0.01 set_held(domain, 1'b0);
  endtask

  // Times count from the call, and NEVER leaves a domain out
  task automatic apply_resets(input realtime core_on, input realtime core_off, input realtime link_on,
                              input realtime link_off, input realtime ring_on, input realtime ring_off);
    fork
      if (core_on >= 0.0) domain_reset(CORE, core_on, core_off);
      if (link_on >= 0.0) domain_reset(LINK, link_on, link_off);
      if (ring_on >= 0.0) domain_reset(RING, ring_on, ring_off);
    join
  endtask

  // The core and the link must run again after every release, so that a clock left stopped cannot pass the watch
  // with its outputs frozen at their reset values.
  task automatic check_running();
    report(core_seen_ready, 80'(host_in_ready), 1, "host_in_ready not 1 once since the release");
    report(link_seen_sending, phy_tx_data, 80, "phy_tx_data all zeros since the release");
  endtask

  task automatic report_phase(input string phase, inout int phase_passed, inout int phase_failed);
    $display("xprop: %s, %0d passed, %0d failed", phase, passed - phase_passed, failed - phase_failed);
    phase_passed = passed;
    phase_failed = failed;
  endtask

  // REGISTER RING
  localparam logic [1:0]  CTRL_IDLE     = 2'd0;
  localparam logic [1:0]  CTRL_COMMAND  = 2'd1;
  localparam logic [1:0]  CTRL_DATA     = 2'd2;
  localparam logic [1:0]  CTRL_ANSWERED = 2'd3;
  localparam logic [6:0]  NODE_ID       = 7'h01;
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL  = 8'h01;
  localparam logic [7:0]  ADDR_TIMEOUT  = 8'h04;
  localparam logic [7:0]  ADDR_SNAPSHOT = 8'h07;
  localparam logic [7:0]  ADDR_STATUS   = 8'h10;
  localparam logic [15:0] ID_VALUE      = 16'h5210;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0400;
  localparam logic [15:0] COUNTER_WORDS = 16'h77FB;  // status words that only count, by index from 0x10

  localparam int ENGINE_STATUS0  = 0;
  localparam int LINK_RX_STATUS0 = 12;

  logic [15:0] timeout_value = TIMEOUT_RESET;
  logic [15:0] status [16];

  function automatic string status_name(input int index);
    string group;

    case (index / 4)
      0: group = "ENGINE_STATUS";
      1: group = "CHECKER_STATUS";
      2: group = "LINK_TX_STATUS";
      default: group = "LINK_RX_STATUS";
    endcase
    return $sformatf("%s%0d", group, index % 4);
  endfunction

  // A frame starts at a falling edge of clk_ring and ends at the falling edge after its data word was taken, so
  // frames can follow back to back. A read sends all ones as its data word, which the answer must replace.
  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] answer);
    logic [15:0] command;

    command = {write, NODE_ID, address};
    ring_in_ctrl = CTRL_COMMAND;
    ring_in_data = command;
    @(negedge clk_ring);
    report(ring_out_ctrl === CTRL_COMMAND && ring_out_data === command, 80'({ring_out_ctrl, ring_out_data}), 18,
           "ring command not forwarded");

    ring_in_ctrl = CTRL_DATA;
    ring_in_data = write ? data : 16'hFFFF;
    @(negedge clk_ring);
    report(ring_out_ctrl === CTRL_ANSWERED, 80'(ring_out_ctrl), 2, "ring frame not answered");
    if (write) report(ring_out_data === data, 80'(ring_out_data), 16, "ring write data not passed on");
    answer = ring_out_data;

    ring_in_ctrl = CTRL_IDLE;
    ring_in_data = '0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] answer;

    ring_frame(1'b1, address, value, answer);
  endtask

  task automatic ring_read_expect(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] answer;

    ring_frame(1'b0, address, 16'hFFFF, answer);
    report(answer === expected, 80'(answer), 16, {name, " read wrong"});
  endtask

  // Both far domains answer a snapshot within 8 clk_ring cycles of the edge that takes the write's data word, so
  // the read of SNAPSHOT is placed to have its data word taken at the eighth edge. All 16 status words follow.
  task automatic ring_snapshot(input bit counters_zero);
    logic [15:0] answer;

    ring_write(ADDR_SNAPSHOT, 16'h0001);
    repeat (6) @(negedge clk_ring);
    ring_read_expect(ADDR_SNAPSHOT, 16'h0000, "SNAPSHOT 8 cycles after the write");
    for (int index = 0; index < 16; index++) begin
      ring_frame(1'b0, ADDR_STATUS + 8'(index), 16'hFFFF, answer);
      status[index] = answer;
      check_known(80'(status[index]), 16, status_name(index));
      if (counters_zero && COUNTER_WORDS[index]) begin
        report(status[index] === '0, 80'(status[index]), 16, {status_name(index), " not zero with idle traffic"});
      end
    end
  endtask

  // The first command is taken no earlier than the fourth clk_ring edge after the ring's release, the first edge at
  // which the ring is out of reset in every case. A ring reset must have brought TIMEOUT back to its default, and a core
  // or link reset must have left it alone. The core and the link each answer the snapshot.
  task automatic ring_access(input bit ring_reset, input bit counters_zero);
    logic [15:0] value;

    @(posedge clk_ring);
    @(negedge clk_ring);
    if (ring_reset) timeout_value = TIMEOUT_RESET;
    ring_read_expect(ADDR_TIMEOUT, timeout_value, "TIMEOUT after the release");
    value = 16'($urandom);
    ring_write(ADDR_TIMEOUT, value);
    timeout_value = value;
    ring_read_expect(ADDR_TIMEOUT, timeout_value, "TIMEOUT written after the release");
    ring_read_expect(ADDR_ID, ID_VALUE, "ID");
    ring_snapshot(counters_zero);
  endtask

  // One reset case: the resets, then the watch and the ring access side by side, then the running check
  task automatic reset_case(input string name, input realtime core_on, input realtime core_off,
                            input realtime link_on, input realtime link_off, input realtime ring_on,
                            input realtime ring_off, input realtime watch, input bit counters_zero,
                            inout int phase_passed, inout int phase_failed);
    apply_resets(core_on, core_off, link_on, link_off, ring_on, ring_off);
    fork
      #(watch);
      ring_access(ring_on >= 0.0, counters_zero);
    join
    check_running();
    report_phase(name, phase_passed, phase_failed);
  endtask

  // TRAFFIC
  // One SEND of 65,536 NWRITEs of 32 bytes to our own device ID with no gap, then HALT. Only the first packet's
  // payload matches seed(A), so the later ones are payload mismatches, and their capture records keep the host out
  // stream busy as well.
  localparam logic [127:0] SEND_DESCRIPTOR = {4'd1, 4'd5, 4'd4, 2'd0, 8'h01, 3'd2, 3'd0, 4'd0, 32'h0000_1000,
                                              31'h4000_0200, 1'b0, 16'hFFFF, 16'd0};

  task automatic host_word(input logic [63:0] word, input bit last);
    int cycles = 1;

    @(negedge clk_core);
    host_in_data = word;
    host_in_valid = 1'b1;
    host_in_last = last;
    @(posedge clk_core);
    while (host_in_ready !== 1'b1 && cycles < HOST_WAIT) begin
      @(posedge clk_core);
      cycles++;
    end
    report(host_in_ready === 1'b1, 80'(host_in_ready), 1, "host_in_ready not 1 for a script word");
    #1.0;
    host_in_data = '0;
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
  endtask

  task automatic load_script();
    host_word({8'h01, 48'h0, 8'h00}, 1'b0);
    host_word(SEND_DESCRIPTOR[127:64], 1'b0);
    host_word(SEND_DESCRIPTOR[63:0], 1'b0);
    host_word(64'h0, 1'b0);
    host_word(64'h0, 1'b1);
  endtask

  // Snapshots are taken until the status word at index exceeds floor, within TRAFFIC_POLLS snapshots
  task automatic wait_for_count(input int index, input logic [15:0] floor, input string what);
    int polls = 0;

    @(negedge clk_ring);
    do begin
      ring_snapshot(1'b0);
      polls++;
    end while (!(status[index] > floor) && polls < TRAFFIC_POLLS);
    report(status[index] > floor, 80'(status[index]), 16, what);
    $display("xprop: %s %0d after %0d snapshots at %0.0f ns", status_name(index), status[index], polls,
             $realtime);
  endtask

  // CHAIN DESCRIPTION
  int chain_length [CHAINS];
  int longest;

  task automatic read_chains();
    int file;
    int chain;
    int in_bit;
    int out_bit;
    int length;
    int listed [CHAINS];
    string line;
    string domain;

    chain = -1;
    foreach (chain_length[index]) begin
      chain_length[index] = 0;
      listed[index] = 0;
    end
    file = $fopen(`SCAN_CHAINS, "r");
    if (file == 0) $fatal(1, "cannot open the chain description %s", `SCAN_CHAINS);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d domain %s scan_in[%d] scan_out[%d] length %d", chain, domain, in_bit, out_bit,
                  length) == 5) begin
        if (chain < 0 || chain >= CHAINS || in_bit != chain || out_bit != chain) begin
          $fatal(1, "chain description: unexpected header %s", line);
        end
        chain_length[chain] = length;
      end else if (chain >= 0 && line.len() > 1 && line[0] == " ") begin
        listed[chain]++;
      end
    end
    $fclose(file);

    longest = 0;
    foreach (chain_length[index]) begin
      if (chain_length[index] == 0 || listed[index] != chain_length[index]) begin
        $fatal(1, "chain description: chain %0d has length %0d and lists %0d flops", index, chain_length[index],
               listed[index]);
      end
      if (chain_length[index] > chain_length[longest]) longest = index;
    end
  endtask

  // A run that hangs fails
  initial begin
    #(RUN_LIMIT);
    $fatal(1, "xprop: no end after %0.0f ns", RUN_LIMIT);
  end

  // SEQUENCE
`ifndef POWERUP_TRAFFIC
  initial begin
    int phase_passed;
    int phase_failed;
    int pulses;
    logic [7:0] pattern;
    logic [15:0] count;
    realtime last;

    read_chains();
    pulses = chain_length[longest] + EXTRA_PULSES;
    phase_passed = 0;
    phase_failed = 0;

    // POWER-UP RESET
    apply_resets(0.0, RESET_LENGTH, 0.0, RESET_LENGTH, 0.0, RESET_LENGTH);
    report_phase($sformatf("reset values of all three domains during a %0.0f ns power-up reset", RESET_LENGTH),
                 phase_passed, phase_failed);

    // FUNCTIONAL
    fork
      #(WATCH_LENGTH);
      ring_access(1'b1, 1'b1);
    join
    check_running();
    report_phase($sformatf("control outputs watched for %0.0f ns after the power-up reset", WATCH_LENGTH),
                 phase_passed, phase_failed);

    // EACH RESET ALONE
    reset_case("core reset alone", 0.0, RESET_LENGTH, NEVER, NEVER, NEVER, NEVER, AFTER_RESET_WATCH, 1'b1,
               phase_passed, phase_failed);

`ifdef INJECT_RESET_FAULT
    // The link domain reset inside the block stays released until the pin rises, so the link runs on through
    // its reset and is only cleared by the synchronizer's last two cycles.
    fork
      begin
        force dut.link_rst_n = 1'b1;
        #(RESET_LENGTH);
        release dut.link_rst_n;
      end
    join_none
`endif
    reset_case("link reset alone", NEVER, NEVER, 0.0, RESET_LENGTH, NEVER, NEVER, AFTER_RESET_WATCH, 1'b1,
               phase_passed, phase_failed);

`ifdef INJECT_RING_FAULT
    // The node's frame match stays at its reset value from the end of this ring reset to the next one, so ring_out
    // keeps known values and passes every frame on unanswered.
    fork
      begin
        @(posedge rst_ring_n);
        force dut.\u_reg_ring.armed = 1'b0;
        @(negedge rst_ring_n);
        release dut.\u_reg_ring.armed ;
      end
    join_none
`endif
    reset_case("ring reset alone", NEVER, NEVER, NEVER, NEVER, 0.0, RESET_LENGTH, AFTER_RESET_WATCH, 1'b1,
               phase_passed, phase_failed);

    // OVERLAPPING RESETS
    // The pins are asserted together, or one after another where named, and released RELEASE_STEP apart
    last = RESET_LENGTH + RELEASE_STEP;
    reset_case("core and link, link released first", 0.0, last, 0.0, RESET_LENGTH, NEVER, NEVER,
               AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);
    reset_case("core and link, core released first", 0.0, RESET_LENGTH, 0.0, last, NEVER, NEVER,
               AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);
    reset_case("core and ring, ring released first", 0.0, last, NEVER, NEVER, 0.0, RESET_LENGTH,
               AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);
    reset_case("link and ring, link released first", NEVER, NEVER, 0.0, RESET_LENGTH, 0.0, last,
               AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);
    reset_case("all three, released core, link, ring", 0.0, RESET_LENGTH, 0.0, last, 0.0, last + RELEASE_STEP,
               AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);
    reset_case("all three, released ring, link, core", 0.0, last + RELEASE_STEP, 0.0, last, 0.0, RESET_LENGTH,
               AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);
    reset_case("link, then core 160 ns later, released in the same order", 160.0, 160.0 + RESET_LENGTH, 0.0,
               RESET_LENGTH, NEVER, NEVER, AFTER_RESET_WATCH, 1'b1, phase_passed, phase_failed);

    watching = 1'b0;
    $display("xprop: scan_out before the load %b", scan_out);

    // TEST MODE
    // clk_ring stays low through test mode, since test_mode must change with it low and the ring domain then runs
    // on scan_clk.
    @(negedge scan_clk);
    slow_clocks_running = 1'b0;
    #(MODE_WAIT);
    test_mode = 1'b1;
    #(MODE_WAIT);
    scan_en = 1'b1;
    #(MODE_WAIT);

    // SHIFT
    // Once the longest chain has taken as many known bits as it has flops, every scan_out bit must be known.
    for (int pulse = 0; pulse <= pulses; pulse++) begin
      pattern = 8'($urandom);
`ifdef INJECT_SCAN_FAULT
      // The longest chain is fed unknown bits, so its scan_out stays unknown after the load.
      pattern[longest] = 1'bx;
`endif
      scan_in = pattern;
      #19.0;
      if (pulse >= chain_length[longest]) check_known(80'(scan_out), 8, "scan_out after the load");
      if (pulse == pulses) break;
      #1.0 scan_clk = 1'b1;
      #20.0 scan_clk = 1'b0;
    end
    report_phase($sformatf("scan_out checked after %0d shift pulses (longest chain %0d with %0d flops)", pulses,
                           longest, chain_length[longest]), phase_passed, phase_failed);

    // BACK TO FUNCTIONAL
    // scan_en falls ahead of test_mode, as a tester ends a pattern. Its fall is a capture request, so the
    // controllers first give two pulses from the loaded state. scan_clk and clk_ring stay low throughout, and
    // clk_core and clk_link run.
    #(MODE_WAIT);
    scan_en = 1'b0;
    #(MODE_WAIT);
    test_mode = 1'b0;
    #(MODE_WAIT);
    slow_clocks_running = 1'b1;
    @(posedge clk_ring);
    @(posedge clk_ring);

    reset_case($sformatf("reset after test mode and the %0.0f ns watch after it", AFTER_TEST_WATCH), 0.0,
               RESET_LENGTH, 0.0, RESET_LENGTH, 0.0, RESET_LENGTH, AFTER_TEST_WATCH, 1'b1, phase_passed,
               phase_failed);

    // RESETS IN TRAFFIC
    // The traffic runs only after the scan load. The read pointer of the core-to-link FIFO has no reset, and the
    // netlist's clear logic cannot resolve an unknown pointer in four-state simulation, so after a power-up reset
    // alone it stays unknown. Each reset falls at a pseudo-random point of the traffic, the same in every run. The
    // counters that the reset clears must count again after the release, and those that it keeps must go on.
    loopback = 1'b1;
    host_seen_valid = 1'b0;
    load_script();
    @(negedge clk_ring);
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_for_count(LINK_RX_STATUS0, 16'd0, "no packet accepted in loopback before the link reset");
    count = status[ENGINE_STATUS0];
    #($urandom_range(400, 0) * 1.0);
    reset_case("link reset in traffic", NEVER, NEVER, 0.0, RESET_LENGTH, NEVER, NEVER, 0.0, 1'b0,
               phase_passed, phase_failed);
    wait_for_count(LINK_RX_STATUS0, 16'd0, "no packet accepted after the link reset in traffic");
    report(status[ENGINE_STATUS0] > count, 80'(status[ENGINE_STATUS0]), 16,
           "ENGINE_STATUS0 did not go on counting after the link reset");
    count = status[LINK_RX_STATUS0];
    report_phase("link reset in traffic, traffic again", phase_passed, phase_failed);

    #($urandom_range(400, 0) * 1.0);
    reset_case("core reset in traffic", 0.0, RESET_LENGTH, NEVER, NEVER, NEVER, NEVER, 0.0, 1'b0,
               phase_passed, phase_failed);
    wait_for_count(ENGINE_STATUS0, 16'd0, "no script packet written after the core reset in traffic");
    report(status[LINK_RX_STATUS0] > count, 80'(status[LINK_RX_STATUS0]), 16,
           "LINK_RX_STATUS0 did not go on counting after the core reset");
    report(host_seen_valid, 80'(host_out_valid), 1, "host_out_valid never 1 in traffic");
    report_phase("core reset in traffic, traffic again", phase_passed, phase_failed);

    // The ring reset returns run to 0, which ends the traffic
    #($urandom_range(400, 0) * 1.0);
    reset_case("ring reset in traffic", NEVER, NEVER, NEVER, NEVER, 0.0, RESET_LENGTH, AFTER_RESET_WATCH, 1'b0,
               phase_passed, phase_failed);
    watching = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

`else
  // TRAFFIC AFTER POWER-UP
  // The script starts straight after the power-up reset and the first ring access, with no scan load, so a flop
  // gets a known value only from its reset or from logic that clears it. scan_out is left unchecked, as above.
  initial begin
    int phase_passed;
    int phase_failed;
    logic [15:0] written;
    logic [15:0] accepted;

    phase_passed = 0;
    phase_failed = 0;

    // POWER-UP RESET
    apply_resets(0.0, RESET_LENGTH, 0.0, RESET_LENGTH, 0.0, RESET_LENGTH);
    report_phase($sformatf("reset values of all three domains during a %0.0f ns power-up reset", RESET_LENGTH),
                 phase_passed, phase_failed);

    // RING ACCESS
    ring_access(1'b1, 1'b1);
    check_running();
    report_phase("ring access after the power-up reset", phase_passed, phase_failed);

    // SCRIPT LOAD AND START
    loopback = 1'b1;
    host_seen_valid = 1'b0;
    load_script();
    @(negedge clk_ring);
    ring_write(ADDR_CONTROL, 16'h0001);
    $display("xprop: CONTROL written at %0.3f ns", $realtime);
    wait_for_count(LINK_RX_STATUS0, 16'd0, "no packet accepted in loopback after the power-up reset");
    written = status[ENGINE_STATUS0];
    accepted = status[LINK_RX_STATUS0];
    report_phase("script load and start after the power-up reset", phase_passed, phase_failed);

    // TRAFFIC
    #(TRAFFIC_WATCH);
    wait_for_count(ENGINE_STATUS0, written, "ENGINE_STATUS0 did not go on counting in traffic");
    report(status[LINK_RX_STATUS0] > accepted, 80'(status[LINK_RX_STATUS0]), 16,
           "LINK_RX_STATUS0 did not go on counting in traffic");
    report(host_seen_valid, 80'(host_out_valid), 1, "host_out_valid never 1 in traffic");
    report_phase($sformatf("traffic watched for %0.0f ns after the start", TRAFFIC_WATCH), phase_passed,
                 phase_failed);
    watching = 1'b0;

    $display("xprop: scan_out in functional mode %b", scan_out);
    if (first_unknown == "") $display("xprop: no unknown port");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end
`endif

endmodule
