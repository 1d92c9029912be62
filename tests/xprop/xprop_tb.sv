`timescale 1ns/1ps

module xprop_tb;

  localparam realtime RESET_LENGTH = 320.0;
  localparam realtime WATCH_LENGTH = 10000.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  always #3.759 clk_core = ~clk_core;
  always #4.0 clk_link = ~clk_link;
  always #20.0 clk_ring = ~clk_ring;
  always #20.0 scan_clk = ~scan_clk;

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

  task automatic check_known(input logic [79:0] value, input string name);
    if (!$isunknown(value)) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0.3f ns: %s unknown (%b)", $realtime, name, value);
    end
  endtask

  always @(posedge clk_core) begin
    if (watching) begin
      check_known(80'(host_in_ready), "host_in_ready");
      check_known(80'(host_out_valid), "host_out_valid");
      check_known(80'(host_out_last), "host_out_last");
    end
  end

  always @(posedge clk_link) begin
    if (watching) check_known(phy_tx_data, "phy_tx_data");
  end

  always @(posedge clk_ring) begin
    if (watching) begin
      check_known(80'(ring_out_ctrl), "ring_out_ctrl");
      // Tied low in the synthesized netlist, since the chains are stitched after placement
      check_known(80'(scan_out), "scan_out");
    end
  end

  // SEQUENCE
  initial begin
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
    watching   = 1'b1;
    #(WATCH_LENGTH);
    $display("xprop: control outputs watched for %0.0f ns after a %0.0f ns reset", WATCH_LENGTH, RESET_LENGTH);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

endmodule
