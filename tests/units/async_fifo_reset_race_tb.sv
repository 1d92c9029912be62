`timescale 1ns/1ps

module async_fifo_reset_race_tb;

`ifdef RACE_SKEW
  localparam real SKEW = `RACE_SKEW;
`else
  localparam real SKEW = 0.3;
`endif

`ifdef RACE_PASSES
  localparam int PASSES = `RACE_PASSES;
`else
  localparam int PASSES = 2;
`endif

  // FOUR FIFOS
  // Both depths in both clock directions: the core writes at 7.518 ns and the link at 8.0 ns.
  localparam int FIFOS = 4;

  bit done    [FIFOS];
  int checked [FIFOS];
  int failed  [FIFOS];

  async_fifo_reset_race_sweep #(
    .NAME         ("DEPTH 8, write 7.518 ns, read 8.0 ns"),
    .DEPTH        (8),
    .WRITE_PERIOD (7.518),
    .READ_PERIOD  (8.0),
    .SKEW         (SKEW),
    .PASSES       (PASSES),
    .SEED         (11)
  ) u_core_to_link_8 (
    .done    (done[0]),
    .checked (checked[0]),
    .failed  (failed[0])
  );

  async_fifo_reset_race_sweep #(
    .NAME         ("DEPTH 12, write 8.0 ns, read 7.518 ns"),
    .DEPTH        (12),
    .WRITE_PERIOD (8.0),
    .READ_PERIOD  (7.518),
    .SKEW         (SKEW),
    .PASSES       (PASSES),
    .SEED         (23)
  ) u_link_to_core_12 (
    .done    (done[1]),
    .checked (checked[1]),
    .failed  (failed[1])
  );

  async_fifo_reset_race_sweep #(
    .NAME         ("DEPTH 12, write 7.518 ns, read 8.0 ns"),
    .DEPTH        (12),
    .WRITE_PERIOD (7.518),
    .READ_PERIOD  (8.0),
    .SKEW         (SKEW),
    .PASSES       (PASSES),
    .SEED         (37)
  ) u_core_to_link_12 (
    .done    (done[2]),
    .checked (checked[2]),
    .failed  (failed[2])
  );

  async_fifo_reset_race_sweep #(
    .NAME         ("DEPTH 8, write 8.0 ns, read 7.518 ns"),
    .DEPTH        (8),
    .WRITE_PERIOD (8.0),
    .READ_PERIOD  (7.518),
    .SKEW         (SKEW),
    .PASSES       (PASSES),
    .SEED         (41)
  ) u_link_to_core_8 (
    .done    (done[3]),
    .checked (checked[3]),
    .failed  (failed[3])
  );

  // TOTALS
  initial begin
    int passed_total;
    int failed_total;
    wait (done[0] && done[1] && done[2] && done[3]);
    passed_total = 0;
    failed_total = 0;
    for (int f = 0; f < FIFOS; f++) begin
      passed_total += checked[f];
      failed_total += failed[f];
    end
    $display("async_fifo reset race: skew %0.3f ns, %0d passes", SKEW, PASSES);
    $display("%0d passed, %0d failed", passed_total, failed_total);
    $finish;
  end

endmodule
