`timescale 1ns/1ps

module async_fifo_powerup_tb;

  localparam int WIDTH   = 72;
  localparam int END_BIT = 65;
  localparam int WORDS   = 30;  // both positions wrap and end away from zero

`ifdef FIFO_DEPTH
  localparam int DEPTH = `FIFO_DEPTH;
`else
  localparam int DEPTH = 12;
`endif

  // Gray code of position 0, as the FIFO forms it
  localparam int POSITIONS    = 2 * DEPTH;
  localparam int POINTER_BITS = $clog2(POSITIONS);
  localparam int GRAY_OFFSET  = (2 ** POINTER_BITS - POSITIONS) / 2;
  localparam logic [POINTER_BITS-1:0] GRAY_ZERO = POINTER_BITS'(GRAY_OFFSET ^ (GRAY_OFFSET >> 1));

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // CLOCKS
  // Both clocks stay low until the power-up values have been checked.
  logic wr_clk    = 1'b0;
  logic rd_clk    = 1'b0;
  bit   clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #3.759 wr_clk = ~wr_clk;
  end

  initial begin
    wait (clocks_on);
    forever #4.0 rd_clk = ~rd_clk;
  end

  // TWO FIFOS
  // Case 0 powers up with the write reset alone and later takes the write reset alone in traffic. Case 1 does
  // the same with the read reset.
  bit traffic = 1'b0;
  bit reading = 1'b0;
  bit watch   = 1'b0;

  for (genvar c = 0; c < 2; c++) begin : g_case
    logic             wr_rst_n;
    logic             wr_en   = 1'b0;
    logic [WIDTH-1:0] wr_data = '0;
    logic             wr_ready;
    logic             wr_far_reset;
    logic [4:0]       wr_level;
    logic             rd_rst_n;
    logic             rd_en = 1'b0;
    logic [WIDTH-1:0] rd_data;
    logic             rd_valid;
    logic [4:0]       rd_level;
    logic             rd_end_visible;
    logic             rd_far_reset;

    async_fifo #(
      .WIDTH   (WIDTH),
      .DEPTH   (DEPTH),
      .END_BIT (END_BIT)
    ) dut (.*);

    // Words carry their own count, so the reader knows which word must come next.
    int unsigned written = 0;
    int unsigned read    = 0;
    int unsigned limit   = WORDS;

    always @(posedge wr_clk) begin
      if (wr_en && wr_ready) written = written + 1;
      wr_en   <= traffic && written < limit;
      wr_data <= WIDTH'(written);
    end

    always @(posedge rd_clk) begin
      if (rd_en && rd_valid) begin
        check(rd_data === WIDTH'(read), $sformatf("case %0d: word %0d read, %0d expected", c, rd_data, read));
        read = read + 1;
      end
      rd_en <= traffic && reading;
    end

    // Once both sides have been cleared, no flag or pointer may be unknown at any edge. Icarus gives a wrong
    // $isunknown for a concatenation, so the bits are reduced instead.
    always @(negedge wr_clk) begin
      if (watch) begin
        check((^{wr_ready, wr_level, wr_far_reset, dut.wr_position, dut.wr_gray}) !== 1'bx,
              $sformatf("case %0d: write side unknown", c));
      end
    end

    always @(negedge rd_clk) begin
      if (watch) begin
        check((^{rd_valid, rd_level, rd_end_visible, rd_far_reset, dut.rd_position, dut.rd_gray}) !== 1'bx,
              $sformatf("case %0d: read side unknown", c));
      end
    end
  end

  // CLEARED SIDES
  // A side in clear has position 0, its flags at their reset values and its far-reset flag set. The write
  // position is cleared only at an own edge, so the flags are also checked on their own.
  function automatic logic [POINTER_BITS-1:0] write_position(input int c);
    return (c == 0) ? g_case[0].dut.wr_position : g_case[1].dut.wr_position;
  endfunction

  task automatic check_write_position(input int c, input string when);
    logic [POINTER_BITS-1:0] position;
    position = write_position(c);
    check(position === '0, $sformatf("case %0d %s: write position %b", c, when, position));
  endtask

  task automatic check_write_flags(input int c, input string when);
    logic       ready;
    logic [4:0] level;
    logic       far_reset;
    ready     = (c == 0) ? g_case[0].wr_ready : g_case[1].wr_ready;
    level     = (c == 0) ? g_case[0].wr_level : g_case[1].wr_level;
    far_reset = (c == 0) ? g_case[0].wr_far_reset : g_case[1].wr_far_reset;
    check(ready === 1'b0, $sformatf("case %0d %s: wr_ready %b", c, when, ready));
    check(level === 5'(DEPTH), $sformatf("case %0d %s: wr_level %b", c, when, level));
    check(far_reset === 1'b1, $sformatf("case %0d %s: wr_far_reset %b", c, when, far_reset));
  endtask

  task automatic check_write_cleared(input int c, input string when);
    check_write_position(c, when);
    check_write_flags(c, when);
  endtask

  task automatic check_read_cleared(input int c, input string when);
    logic [POINTER_BITS-1:0] position;
    logic                    valid;
    logic [4:0]              level;
    logic                    end_visible;
    logic                    far_reset;
    position    = (c == 0) ? g_case[0].dut.rd_position : g_case[1].dut.rd_position;
    valid       = (c == 0) ? g_case[0].rd_valid : g_case[1].rd_valid;
    level       = (c == 0) ? g_case[0].rd_level : g_case[1].rd_level;
    end_visible = (c == 0) ? g_case[0].rd_end_visible : g_case[1].rd_end_visible;
    far_reset   = (c == 0) ? g_case[0].rd_far_reset : g_case[1].rd_far_reset;
    check(position === '0, $sformatf("case %0d %s: read position %b", c, when, position));
    check(valid === 1'b0, $sformatf("case %0d %s: rd_valid %b", c, when, valid));
    check(level === 5'd0, $sformatf("case %0d %s: rd_level %b", c, when, level));
    check(end_visible === 1'b0, $sformatf("case %0d %s: rd_end_visible %b", c, when, end_visible));
    check(far_reset === 1'b1, $sformatf("case %0d %s: rd_far_reset %b", c, when, far_reset));
  endtask

  task automatic check_gray(input int c, input bit write_side, input string when);
    logic [POINTER_BITS-1:0] gray;
    if (write_side) begin
      gray = (c == 0) ? g_case[0].dut.wr_gray : g_case[1].dut.wr_gray;
    end else begin
      gray = (c == 0) ? g_case[0].dut.rd_gray : g_case[1].dut.rd_gray;
    end
    check(gray === GRAY_ZERO, $sformatf("case %0d %s: %s Gray pointer %b, %b expected", c, when,
                                        write_side ? "write" : "read", gray, GRAY_ZERO));
  endtask

  // Every side of both FIFOs cleared by the end of a reset of the minimum length with clocks running
  task automatic check_end_of_reset(input realtime start);
    check($realtime <= start + 320.0,
          $sformatf("end of the reset checked late, %0.3f ns after it fell", $realtime - start));
    #(start + 320.0 - $realtime);
    for (int c = 0; c < 2; c++) begin
      check_write_cleared(c, "320 ns into the reset");
      check_read_cleared(c, "320 ns into the reset");
    end
  endtask

  // Words through both FIFOs from empty, then all read back
  task automatic run_words(input int unsigned count);
    g_case[0].written = 0;
    g_case[0].read    = 0;
    g_case[0].limit   = count;
    g_case[1].written = 0;
    g_case[1].read    = 0;
    g_case[1].limit   = count;
    reading = 1'b1;
    traffic = 1'b1;
    #(count * 20 + 200);
    check(g_case[0].written == count && g_case[0].read == count,
          $sformatf("case 0: %0d words written, %0d read", g_case[0].written, g_case[0].read));
    check(g_case[1].written == count && g_case[1].read == count,
          $sformatf("case 1: %0d words written, %0d read", g_case[1].written, g_case[1].read));
    check(g_case[0].rd_valid === 1'b0 && g_case[1].rd_valid === 1'b0, "not drained");
  endtask

  // SEQUENCE
  realtime reset_start;
  logic [POINTER_BITS-1:0] position_before;

  initial begin
    g_case[0].rd_rst_n = 1'b1;
    g_case[1].wr_rst_n = 1'b1;

    // Own reset alone at power-up, before any clock edge
    // Only the read position has an asynchronous clear. The write position stays unknown until the first
    // write edge, so at this instant only the write flags are checked.
    #0.5;
    g_case[0].wr_rst_n = 1'b0;
    g_case[1].rd_rst_n = 1'b0;
    #0.5;
    check_write_flags(0, "at power-up");
    check_read_cleared(1, "at power-up");

    // The far reset follows before the clocks start. A far side that runs from power-up without a reset has an
    // unknown history, which the FIFO's own Gray step assertion reports, so the far clear is tested in traffic.
    #1;
    g_case[0].rd_rst_n = 1'b0;
    g_case[1].wr_rst_n = 1'b0;
    #8;
    clocks_on = 1'b1;
    reset_start = $realtime;
    fork
      begin
        @(posedge wr_clk);
        @(negedge wr_clk);
        check_write_position(0, "after the first edge");
        check_write_position(1, "after the first edge");
        check_gray(0, 1'b1, "after the first edge");
        check_gray(1, 1'b1, "after the first edge");
      end
      begin
        @(posedge rd_clk);
        @(negedge rd_clk);
        check_gray(0, 1'b0, "after the first edge");
        check_gray(1, 1'b0, "after the first edge");
      end
    join
    watch = 1'b1;

    // Release each reset at its own clock edge after the minimum length, as the reset synchronizers do
    check_end_of_reset(reset_start);
    fork
      begin @(posedge wr_clk); g_case[0].wr_rst_n <= 1'b1; g_case[1].wr_rst_n <= 1'b1; end
      begin @(posedge rd_clk); g_case[0].rd_rst_n <= 1'b1; g_case[1].rd_rst_n <= 1'b1; end
    join
    #40;
    run_words(WORDS);

    // Three more words stay in each FIFO, so both positions are away from zero when the reset falls.
    reading = 1'b0;
    g_case[0].limit = WORDS + 3;
    g_case[1].limit = WORDS + 3;
    #200;
    check(g_case[0].rd_level === 5'd3 && g_case[1].rd_level === 5'd3, "three words not held");
    check(g_case[0].dut.wr_position !== '0 && g_case[0].dut.rd_position !== '0
          && g_case[1].dut.wr_position !== '0 && g_case[1].dut.rd_position !== '0, "a position at zero before the reset");
    traffic = 1'b0;

    // Own reset alone between clock edges: the read position and the flags clear at once, the write position
    // and the Gray pointers at the next own edge. The far side sets its far-reset flag after two edges of its
    // own clock and clears at the third.
    // The write position must hold until that edge, because it addresses the memory. An asynchronous clear
    // would move the address under a push in flight.
    @(negedge wr_clk);
    #1;
    position_before = g_case[0].dut.wr_position;
    g_case[0].wr_rst_n = 1'b0;
    g_case[1].rd_rst_n = 1'b0;
    reset_start = $realtime;
    #0.1;
    check_write_flags(0, "as the write reset falls");
    check(write_position(0) === position_before,
          $sformatf("case 0 as the write reset falls: write position moved from %b to %b before a write edge",
                    position_before, write_position(0)));
    check_read_cleared(1, "as the read reset falls");
    fork
      begin
        @(posedge wr_clk);
        @(negedge wr_clk);
        check_write_position(0, "at the next own edge");
        check_gray(0, 1'b1, "at the next own edge");
        @(posedge wr_clk);
        @(negedge wr_clk);
        check(g_case[1].wr_far_reset === 1'b1,
              $sformatf("case 1 two write edges after the read reset: wr_far_reset %b", g_case[1].wr_far_reset));
        @(posedge wr_clk);
        @(negedge wr_clk);
        check_write_cleared(1, "three write edges after the read reset");
        check_gray(1, 1'b1, "three write edges after the read reset");
      end
      begin
        @(posedge rd_clk);
        @(negedge rd_clk);
        check_gray(1, 1'b0, "at the next own edge");
        @(posedge rd_clk);
        @(negedge rd_clk);
        check(g_case[0].rd_far_reset === 1'b1,
              $sformatf("case 0 two read edges after the write reset: rd_far_reset %b", g_case[0].rd_far_reset));
        @(posedge rd_clk);
        @(negedge rd_clk);
        check_read_cleared(0, "three read edges after the write reset");
        check_gray(0, 1'b0, "three read edges after the write reset");
      end
    join

    check_end_of_reset(reset_start);
    fork
      begin @(posedge wr_clk); g_case[0].wr_rst_n <= 1'b1; end
      begin @(posedge rd_clk); g_case[1].rd_rst_n <= 1'b1; end
    join
    #40;
    run_words(WORDS);

    $display("async_fifo power-up DEPTH %0d: %0d words through each FIFO twice", DEPTH, WORDS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  // TIME LIMIT
  // A wait that never ends would leave the totals unprinted, so the run stops with a failure instead.
  initial begin
    #20000;
    $display("FAIL at %0.3f ns: time limit, the sequence did not finish", $realtime);
    $fatal(1);
  end

endmodule
