`timescale 1ns/1ps

module async_fifo_reset_race_sweep #(
  parameter string NAME         = "",
  parameter int    DEPTH        = 8,
  parameter real   WRITE_PERIOD = 7.518,
  parameter real   READ_PERIOD  = 8.0,
  parameter real   SKEW         = 0.3,  // ns by which the position flops see a reset before everything else
  parameter int    PASSES       = 2,
  parameter int    SEED         = 1
)
(
  output bit done,
  output int checked,
  output int failed
);

  localparam int WIDTH     = 72;
  localparam int START_BIT = 64;
  localparam int END_BIT   = 65;
  localparam int POSITIONS = 2 * DEPTH;
  localparam int PRINTED   = 8;   // error lines printed per kind
  localparam int HOLD_NS   = 320;  // minimum reset length of the specification

  // CLOCKS
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always #(WRITE_PERIOD / 2) wr_clk = ~wr_clk;
  always #(READ_PERIOD / 2) rd_clk = ~rd_clk;

  // DEVICE
  // The ports' resets reach the flags, the clears and both far-reset synchronizers. The copy of the FIFO under
  // test takes its positions' asynchronous clear from wr_position_rst_n and rd_position_rst_n, which lead the
  // ports by SKEW.
  logic             wr_rst_n = 1'b0;
  logic             wr_en    = 1'b0;
  logic [WIDTH-1:0] wr_data  = '0;
  logic             wr_ready;
  logic             wr_far_reset;
  logic [4:0]       wr_level;
  logic             rd_rst_n = 1'b0;
  logic             rd_en    = 1'b0;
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

  logic write_reset_n = 1'b0;  // own reset as the position flops, the writer and the reader see it
  logic read_reset_n  = 1'b0;

  task automatic set_write_reset(input logic level);
    write_reset_n         = level;
    dut.wr_position_rst_n = level;
    wr_rst_n <= #(SKEW) level;
  endtask

  task automatic set_read_reset(input logic level);
    read_reset_n          = level;
    dut.rd_position_rst_n = level;
    rd_rst_n <= #(SKEW) level;
  endtask

  initial begin
    set_write_reset(1'b0);
    set_read_reset(1'b0);
  end

  // RANDOM NUMBERS
  int seed = SEED;

  function automatic int unsigned draw(input int unsigned range);
    return $unsigned($random(seed)) % range;
  endfunction

  function automatic int next_position(input int position);
    return (position + 1) % POSITIONS;
  endfunction

  function automatic int slot(input int position);
    return position % DEPTH;
  endfunction

  // SCOREBOARD
  // Every push is kept with its position. A word popped outside the read side's clear must be the word last
  // pushed for its position and not yet popped. The reader's clear discards every word not yet popped.
  logic [WIDTH-1:0] expected [POSITIONS];
  bit               unread   [POSITIONS];
  int               write_position = 0;
  int               read_position  = 0;

  initial begin
    for (int p = 0; p < POSITIONS; p++) begin
      unread[p] = 1'b0;
    end
  end

  // Last reset, for the error lines
  string last_side   = "power-up";
  real   last_offset = 0.0;
  real   last_edge   = 0.0;

  int wrong_words       = 0;
  int empty_pops        = 0;
  int wrong_packets     = 0;
  int wrong_after_write = 0;
  int wrong_after_read  = 0;
  int pops_in_reset     = 0;
  int other_in_reset    = 0;  // of those, with another word than the position's
  int lost_words        = 0;
  int stuck_clears      = 0;

  function automatic string reset_text();
    return $sformatf("%s: %s reset at %0.3f ns from the edge at %0.3f ns", NAME, last_side, last_offset, last_edge);
  endfunction

  // WRITER
  // Packets of 1 to 6 words, each word carrying its own number. A packet in progress is abandoned at a clear.
  longint unsigned word_number  = 0;
  int              packet_left  = 0;
  bit              packet_first = 1'b1;
  bit              writing      = 1'b1;

  always @(posedge wr_clk) begin
    if (wr_far_reset === 1'b1) begin
      write_position = 0;
      packet_left    = 0;
    end else if (wr_en === 1'b1 && wr_ready === 1'b1) begin
      expected[write_position] = wr_data;
      unread[write_position]   = 1'b1;
      write_position = next_position(write_position);
      word_number++;
      packet_left--;
      packet_first = (packet_left == 0);
    end
    #0.3;
    if (packet_left == 0) begin
      packet_left  = 1 + draw(6);
      packet_first = 1'b1;
    end
    wr_en              = write_reset_n && writing && draw(100) < 95;
    wr_data            = '0;
    wr_data[63:0]      = word_number;
    wr_data[START_BIT] = packet_first;
    wr_data[END_BIT]   = (packet_left == 1);
  end

  // READER
  // A pop at an edge after the reader's own reset has reached it is not checked, because the reader is cleared
  // by the same reset.
  bit packet_wrong = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_far_reset === 1'b1) begin
      read_position = 0;
      packet_wrong  = 1'b0;
      for (int p = 0; p < POSITIONS; p++) begin
        unread[p] = 1'b0;
      end
    end else if (read_reset_n == 1'b0) begin
      if (rd_en === 1'b1 && rd_valid === 1'b1) begin
        pops_in_reset++;
        if (!unread[read_position] || rd_data !== expected[read_position]) other_in_reset++;
      end
      read_position = 0;
      packet_wrong  = 1'b0;
    end else if (rd_en === 1'b1 && rd_valid === 1'b1) begin
      check_pop();
    end
    #0.3;
    rd_en = read_reset_n && draw(100) < 80;
  end

  task automatic check_pop();
    int position;
    position = read_position;
    if (!unread[position]) begin
      empty_pops++;
      packet_wrong = 1'b1;
      if (empty_pops <= PRINTED) begin
        $display("ERROR empty position: %s: position %0d popped at %0.3f ns holds no unread word (got word %0d)",
                 reset_text(), position, $realtime, rd_data[63:0]);
      end
    end else if (rd_data !== expected[position]) begin
      wrong_words++;
      packet_wrong = 1'b1;
      if (last_side == "write") wrong_after_write++;
      if (last_side == "read") wrong_after_read++;
      if (wrong_words <= PRINTED) begin
        $display("ERROR wrong word: %s: position %0d (slot %0d) popped at %0.3f ns gave word %0d end %b, pushed word %0d end %b",
                 reset_text(), position, slot(position), $realtime, rd_data[63:0], rd_data[END_BIT],
                 expected[position][63:0], expected[position][END_BIT]);
      end
    end else begin
      checked++;
    end
    unread[position] = 1'b0;
    read_position = next_position(position);
    if (rd_data[END_BIT] === 1'b1) begin
      if (packet_wrong) begin
        wrong_packets++;
        if (wrong_packets <= PRINTED) begin
          $display("ERROR wrong packet: %s: the packet ended by word %0d at %0.3f ns reached the reader with a wrong word",
                   reset_text(), rd_data[63:0], $realtime);
        end
      end
      packet_wrong = 1'b0;
    end
  endtask

  // OFFSETS
  // Every 10 ps within 1 ns of the edge, every 100 ps over the rest of half a period either side
  real offsets [$];

  function automatic void make_offsets(input real period);
    int half;
    half = int'(period * 500.0) / 100 * 100;
    for (int ps = -half; ps <= half; ps += 10) begin
      if (ps >= -1000 && ps <= 1000 || ps % 100 == 0) offsets.push_back(ps / 1000.0);
    end
  endfunction

  // SWEEP
  int write_resets  = 0;
  int read_resets   = 0;
  int write_exposed = 0;  // inside the skew window before a pushing edge
  int read_exposed  = 0;

  // Wait at own edges for one whose transfer is due and, when steered, for a state in which slot 0 holds the
  // next or the second unread word while the push goes to another slot. In that state a write address moved to
  // slot 0 overwrites a word that the reader still takes before its clear.
  task automatic choose_edge(input bit write_side, input bit steer, output bit due);
    int head;
    bit exposed;
    for (int tries = 0; tries < 64; tries++) begin
      if (write_side) @(posedge wr_clk);
      else @(posedge rd_clk);
      #0.5;
      if (write_side) begin
        due     = wr_en === 1'b1 && wr_ready === 1'b1 && wr_far_reset === 1'b0;
        head    = read_position;
        exposed = slot(write_position) != 0
                  && (unread[head] && slot(head) == 0 || unread[next_position(head)] && slot(next_position(head)) == 0);
      end else begin
        due     = rd_en === 1'b1 && rd_valid === 1'b1 && rd_far_reset === 1'b0;
        exposed = 1'b1;
      end
      if (due && (exposed || !steer)) return;
    end
  endtask

  task automatic reset_one_side(input bit write_side, input real offset, input bit steer);
    bit  due;
    real period;
    period = write_side ? WRITE_PERIOD : READ_PERIOD;
    #(100 + draw(100));
    choose_edge(write_side, steer, due);
    last_side   = write_side ? "write" : "read";
    last_offset = offset;
    last_edge   = $realtime - 0.5 + period;
    #(period - 0.5 + offset);
    if (write_side) begin
      set_write_reset(1'b0);
      write_resets++;
      if (due && offset > -SKEW && offset < 0.0) write_exposed++;
    end else begin
      set_read_reset(1'b0);
      read_resets++;
      if (due && offset > -SKEW && offset < 0.0) read_exposed++;
    end

    // Released at an own edge, as the reset synchronizer does
    #(HOLD_NS);
    if (write_side) begin
      @(posedge wr_clk);
      #0.2;
      set_write_reset(1'b1);
    end else begin
      @(posedge rd_clk);
      #0.2;
      set_read_reset(1'b1);
    end
    wait_running();
  endtask

  task automatic wait_running();
    fork : wait_clears
      wait (wr_far_reset === 1'b0 && rd_far_reset === 1'b0);
      begin
        #200;
        stuck_clears++;
        $display("ERROR stuck: %s: still in clear 200 ns after the release", reset_text());
      end
    join_any
    disable wait_clears;
  endtask

  initial begin
    #50;
    fork
      begin @(posedge wr_clk); #0.2; set_write_reset(1'b1); end
      begin @(posedge rd_clk); #0.2; set_read_reset(1'b1); end
    join
    wait_running();

    make_offsets(WRITE_PERIOD);
    for (int pass = 0; pass < PASSES; pass++) begin
      foreach (offsets[i]) begin
        reset_one_side(1'b1, offsets[i], (i % 4) != 3);
        reset_one_side(1'b0, offsets[i], (i % 4) != 3);
      end
    end

    // Drain, then every word pushed since the last clear must have been popped
    writing = 1'b0;
    #500;
    for (int p = 0; p < POSITIONS; p++) begin
      if (unread[p]) lost_words++;
    end
    if (lost_words != 0) $display("ERROR lost words: %s: %0d words pushed and never popped", NAME, lost_words);

    $display("%s: %0d write resets (%0d in the skew window before a push), %0d read resets (%0d before a pop), %0d words checked",
             NAME, write_resets, write_exposed, read_resets, read_exposed, checked);
    $display("%s: %0d wrong words (%0d after write resets, %0d after read resets), %0d wrong packets, %0d empty positions",
             NAME, wrong_words, wrong_after_write, wrong_after_read, wrong_packets, empty_pops);
    $display("%s: %0d pops not checked because the reader's own reset had reached it, %0d of them with another word",
             NAME, pops_in_reset, other_in_reset);
    if (write_exposed == 0 || read_exposed == 0) begin
      $display("ERROR coverage: %s: no reset inside the skew window before a transfer", NAME);
      failed++;
    end
    failed += wrong_words + empty_pops + wrong_packets + lost_words + stuck_clears;
    done = 1'b1;
  end

endmodule
