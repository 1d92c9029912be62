`timescale 1ns/1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 320.0;
  localparam realtime RESET_SETTLE = 80.0;
  localparam realtime WATCH_LENGTH = 10000.0;
  localparam realtime AFTER_RESET_WATCH = 1000.0;
  localparam realtime AFTER_TEST_WATCH = 2000.0;
  localparam realtime MODE_WAIT = 200.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_PULSES = 16;
  localparam int HELD_EDGES = 2;
  localparam int SHOWN_PER_CHECK = 3;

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

  task automatic check_zero(input logic [79:0] value, input int width, input string name);
    report(value === '0, value, width, {name, " not zero"});
  endtask

  // scan_out is left out here, because outside shift mode it shows the last flop of each chain, and some chains
  // end on a data register without reset. It is checked after a load in shift mode instead.
  always @(posedge clk_core) begin
    if (watching || core_held) begin
      check_known(80'(host_in_ready), 1, "host_in_ready");
      check_known(80'(host_out_valid), 1, "host_out_valid");
      check_known(80'(host_out_last), 1, "host_out_last");
    end
    if (watching && host_in_ready === 1'b1) core_seen_ready = 1'b1;
    if (core_held) begin
      check_zero(80'(host_in_ready), 1, "host_in_ready in core reset");
      check_zero(80'(host_out_valid), 1, "host_out_valid in core reset");
    end
  end

  always @(posedge clk_link) begin
    if (watching || link_held) check_known(phy_tx_data, 80, "phy_tx_data");
    if (link_held) check_zero(phy_tx_data, 80, "phy_tx_data in link reset");
    if (watching && !$isunknown(phy_tx_data) && phy_tx_data != '0) link_seen_sending = 1'b1;
  end

  always @(posedge clk_ring) begin
    if (watching || ring_held) begin
      check_known(80'(ring_out_ctrl), 2, "ring_out_ctrl");
      check_known(80'(ring_out_data), 16, "ring_out_data");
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
    if (link) phy_rx_data = unknown ? 'x : '0;
    if (ring) begin
      ring_in_data = unknown ? 'x : '0;
      ring_in_ctrl = unknown ? 'x : '0;
    end
  endtask

  // Each pin reaches its domain registers asynchronously through the reset of its synchronizer, and the reset
  // values are expected from RESET_SETTLE (two clk_ring cycles) after the pin falls. At power-up this also gives
  // the clock controllers, whose flops have no reset, time to pass the functional clocks on, because host_out_last
  // has no reset and stays unknown until about the sixth clk_core edge. A domain leaves reset at the third or
  // fourth rising edge of its clock after the pin rises, so its reset values are still expected at the first
  // HELD_EDGES edges. The control outputs are watched from the release on.
  task automatic apply_reset(input bit core, input bit link, input bit ring);
    if (core) rst_core_n = 1'b0;
    if (link) rst_link_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    drive_inputs(core, link, ring, 1'b1);
`ifdef INJECT_FAULT
    // The ring reset pin is never asserted, so the ring registers keep their unknown start.
    rst_ring_n = 1'b1;
`endif
    #(RESET_SETTLE);
    core_held = core;
    link_held = link;
    ring_held = ring;
    #(RESET_LENGTH - RESET_SETTLE);

    drive_inputs(core, link, ring, 1'b0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_ring_n = 1'b1;
    core_seen_ready = 1'b0;
    link_seen_sending = 1'b0;
    watching = 1'b1;
    fork
      if (core) begin
        repeat (HELD_EDGES) @(posedge clk_core);
        #0.01 core_held = 1'b0;
      end
      if (link) begin
        repeat (HELD_EDGES) @(posedge clk_link);
        #0.01 link_held = 1'b0;
      end
      if (ring) begin
        repeat (HELD_EDGES) @(posedge clk_ring);
        #0.01 ring_held = 1'b0;
      end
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

  // SEQUENCE
  initial begin
    int phase_passed;
    int phase_failed;
    int pulses;
    logic [7:0] pattern;

    read_chains();
    pulses = chain_length[longest] + EXTRA_PULSES;
    phase_passed = 0;
    phase_failed = 0;

    // POWER-UP RESET
    apply_reset(1'b1, 1'b1, 1'b1);
    report_phase($sformatf("reset values of all three domains during a %0.0f ns power-up reset", RESET_LENGTH),
                 phase_passed, phase_failed);

    // FUNCTIONAL
    #(WATCH_LENGTH);
    check_running();
    report_phase($sformatf("control outputs watched for %0.0f ns after the power-up reset", WATCH_LENGTH),
                 phase_passed, phase_failed);

    // EACH RESET ALONE
    apply_reset(1'b1, 1'b0, 1'b0);
    #(AFTER_RESET_WATCH);
    check_running();
    report_phase("core reset alone and the watch after it", phase_passed, phase_failed);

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
    apply_reset(1'b0, 1'b1, 1'b0);
    #(AFTER_RESET_WATCH);
    check_running();
    report_phase("link reset alone and the watch after it", phase_passed, phase_failed);

    apply_reset(1'b0, 1'b0, 1'b1);
    #(AFTER_RESET_WATCH);
    watching = 1'b0;
    check_running();
    report_phase("ring reset alone and the watch after it", phase_passed, phase_failed);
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

    apply_reset(1'b1, 1'b1, 1'b1);
    #(AFTER_TEST_WATCH);
    watching = 1'b0;
    check_running();
    report_phase($sformatf("reset after test mode and the %0.0f ns watch after it", AFTER_TEST_WATCH),
                 phase_passed, phase_failed);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

endmodule
