`timescale 1ns/1ps

module sync_2ff_tb;

  // CLOCK
  logic clk = 1'b0;

  always #20 clk = ~clk;

  // DEVICES
  logic rst_n = 1'b0;
  logic d = 1'b0;
  logic q_reset;
  logic q_plain;

  sync_2ff u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_reset)
  );

  sync_2ff #(
    .RESET (1'b0)
  ) u_plain (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_plain)
  );

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %t: %s", $realtime, what);
    end
  endtask

  // Samples fall between rising edges, so each check sees the flops after one more edge
  task automatic after_edges(input int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Input high through the reset, as a far domain that runs on
    d = 1'b1;
    after_edges(4);
    check(q_reset === 1'b0, "q is not 0 during reset");
    check(q_plain === 1'b1, "the plain synchronizer does not pass d through two stages");

    // Release between edges: the first edge after it fills stage 1 only
    rst_n = 1'b1;
    after_edges(1);
    check(q_reset === 1'b0, "q rose at the first edge after the release, so stage 1 kept a value through the reset");
    after_edges(1);
    check(q_reset === 1'b1, "q did not rise at the second edge after the release");

    // Two edges of latency each way
    d = 1'b0;
    after_edges(1);
    check(q_reset === 1'b1 && q_plain === 1'b1, "q fell one edge after d");
    after_edges(1);
    check(q_reset === 1'b0 && q_plain === 1'b0, "q did not fall two edges after d");
    d = 1'b1;
    after_edges(1);
    check(q_reset === 1'b0, "q rose one edge after d");
    after_edges(1);
    check(q_reset === 1'b1, "q did not rise two edges after d");

    // Asynchronous assertion clears both stages at once
    #5 rst_n = 1'b0;
    #1 check(q_reset === 1'b0, "q did not fall with the reset");
    after_edges(1);
    rst_n = 1'b1;
    after_edges(1);
    check(q_reset === 1'b0, "q rose at the first edge after a reset in mid-cycle");
    after_edges(1);
    check(q_reset === 1'b1, "q did not rise at the second edge after a reset in mid-cycle");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
