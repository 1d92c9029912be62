`timescale 1ns/1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 320.0;
  localparam realtime WATCH_LENGTH = 10000.0;
  localparam realtime MODE_WAIT = 200.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_PULSES = 16;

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
  // Every input is driven to a known level, so any unknown output comes from inside the design.
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_ring_n;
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
  bit watching = 1'b0;

  task automatic check_known(input logic [79:0] value, input int width, input string name);
    string bits;

    if (!$isunknown(value)) begin
      passed++;
    end else begin
      failed++;
      bits = "";
      for (int index = width - 1; index >= 0; index--) bits = {bits, $sformatf("%b", value[index])};
      if (failed <= 20) $display("FAIL at %0.3f ns: %s unknown (%s)", $realtime, name, bits);
    end
  endtask

  // scan_out is left out here, because outside shift mode it shows the last flop of each chain, and some chains
  // end on a data register without reset. It is checked after a load in shift mode instead.
  always @(posedge clk_core) begin
    if (watching) begin
      check_known(80'(host_in_ready), 1, "host_in_ready");
      check_known(80'(host_out_valid), 1, "host_out_valid");
      check_known(80'(host_out_last), 1, "host_out_last");
    end
  end

  always @(posedge clk_link) begin
    if (watching) check_known(phy_tx_data, 80, "phy_tx_data");
  end

  always @(posedge clk_ring) begin
    if (watching) begin
      check_known(80'(ring_out_ctrl), 2, "ring_out_ctrl");
      check_known(80'(ring_out_data), 16, "ring_out_data");
    end
  end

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
    int functional_passed;
    int functional_failed;
    int pulses;
    logic [7:0] pattern;

    read_chains();
    pulses = chain_length[longest] + EXTRA_PULSES;

    // RESET
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ring_n = 1'b0;
`ifdef INJECT_FAULT
    // The ring reset pin is never asserted, so the ring registers keep their unknown start.
    rst_ring_n = 1'b1;
`endif
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_ring_n = 1'b1;

    // FUNCTIONAL
    watching = 1'b1;
    #(WATCH_LENGTH);
    watching = 1'b0;
    functional_passed = passed;
    functional_failed = failed;
    $display("xprop: control outputs watched for %0.0f ns after a %0.0f ns reset, %0d passed, %0d failed",
             WATCH_LENGTH, RESET_LENGTH, passed, failed);
    $display("xprop: scan_out before the load %b", scan_out);

    // TEST MODE
    // clk_ring stays low from here on, since test_mode must change with it low and the ring domain then runs on
    // scan_clk.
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
    $display("xprop: scan_out checked after %0d shift pulses (longest chain %0d with %0d flops), %0d passed, %0d failed",
             pulses, longest, chain_length[longest], passed - functional_passed, failed - functional_failed);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

endmodule
