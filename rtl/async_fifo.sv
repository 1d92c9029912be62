// Dual-clock FIFO of packet words with Gray-coded pointers and a first-word-fall-through read side.
module async_fifo #(
  parameter int WIDTH   = 72,
  parameter int DEPTH   = 12,  // 8 to 16
  parameter int END_BIT = 65
)
(
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_far_reset,
  output logic [4:0]       wr_level,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  output logic [4:0]       rd_level,
  output logic             rd_end_visible,
  output logic             rd_far_reset
);

  // POINTER CODE
  // A pointer counts 2 * DEPTH positions. Its Gray code is the middle 2 * DEPTH codes of the reflected
  // Gray code of the next power of two, which is cyclic, so the wrap also changes a single bit.
  localparam int POSITIONS    = 2 * DEPTH;
  localparam int POINTER_BITS = $clog2(POSITIONS);
  localparam int GRAY_OFFSET  = (2 ** POINTER_BITS - POSITIONS) / 2;
  localparam int INDEX_BITS   = $clog2(DEPTH);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [INDEX_BITS-1:0]   index_t;

  function automatic pointer_t to_gray(input pointer_t position);
    pointer_t code;
    code = position + pointer_t'(GRAY_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t code;
    code[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t advance(input pointer_t position);
    if (position == pointer_t'(POSITIONS - 1)) begin
      return '0;
    end
    return position + 1'b1;
  endfunction

  function automatic logic [4:0] occupancy(input pointer_t write_position, input pointer_t read_position);
    logic [POINTER_BITS:0] difference;
    difference = {1'b0, write_position} - {1'b0, read_position};
    if (write_position < read_position) begin
      difference = difference + (POINTER_BITS + 1)'(POSITIONS);
    end
    return 5'(difference);
  endfunction

  function automatic index_t slot(input pointer_t position);
    if (position >= pointer_t'(DEPTH)) begin
      return index_t'(position - pointer_t'(DEPTH));
    end
    return index_t'(position);
  endfunction

  // STORAGE AND GRAY POINTERS
  logic [WIDTH-1:0] memory [DEPTH];
  pointer_t         wr_gray;
  pointer_t         rd_gray;

  // WRITE SIDE CLEAR
  // Both pointers are cleared in the clock of their own side, from the delayed own reset or from the far
  // reset. The own reset also clears the read position at once, so that it is known from power-up on. The write
  // position has no asynchronous clear, because it addresses the memory: a reset that moved the address under a
  // push in flight could overwrite a word that the far side has yet to read. The Gray pointers have no
  // asynchronous reset either and change only at their own edges.
  logic [1:0] wr_reset_delay;
  logic       wr_far_running;
  logic       wr_clear;

  always_ff @(posedge wr_clk) begin
    wr_reset_delay <= {wr_reset_delay[0], ~wr_rst_n};
  end

  sync_2ff u_wr_far_reset_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (wr_far_running)
  );

  assign wr_clear     = wr_reset_delay[1] | ~wr_far_running;
  assign wr_far_reset = wr_clear;

  // WRITE POINTER
  pointer_t wr_position;
  pointer_t wr_position_next;
  pointer_t rd_gray_at_wr;
  pointer_t rd_position_at_wr;
  logic     wr_push;
  logic [4:0] wr_level_next;

  assign wr_push = wr_en & wr_ready & ~wr_clear;

  always_comb begin
    wr_position_next = wr_position;
    if (wr_clear) begin
      wr_position_next = '0;
    end else if (wr_push) begin
      wr_position_next = advance(wr_position);
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_position <= wr_position_next;
    wr_gray     <= to_gray(wr_position_next);
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[slot(wr_position)] <= wr_data;
    end
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS),
    .RESET (1'b0)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign rd_position_at_wr = from_gray(rd_gray_at_wr);
  assign wr_level_next     = occupancy(wr_position_next, rd_position_at_wr);

  // WRITE FLAGS
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
      wr_level <= 5'(DEPTH);
    end else if (wr_clear) begin
      wr_ready <= 1'b0;
      wr_level <= 5'(DEPTH);
    end else begin
      wr_ready <= wr_level_next < 5'(DEPTH);
      wr_level <= wr_level_next;
    end
  end

  // READ SIDE CLEAR
  logic [1:0] rd_reset_delay;
  logic       rd_far_running;
  logic       rd_clear;

  always_ff @(posedge rd_clk) begin
    rd_reset_delay <= {rd_reset_delay[0], ~rd_rst_n};
  end

  sync_2ff u_rd_far_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (rd_far_running)
  );

  assign rd_clear     = rd_reset_delay[1] | ~rd_far_running;
  assign rd_far_reset = rd_clear;

  // READ POINTER
  pointer_t rd_position;
  pointer_t rd_position_next;
  pointer_t wr_gray_at_rd;
  pointer_t wr_position_at_rd;
  logic     rd_pop;
  logic [4:0] rd_level_next;

  assign rd_pop = rd_en & rd_valid & ~rd_clear;

  always_comb begin
    rd_position_next = rd_position;
    if (rd_clear) begin
      rd_position_next = '0;
    end else if (rd_pop) begin
      rd_position_next = advance(rd_position);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_position <= '0;
    end else begin
      rd_position <= rd_position_next;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_gray <= to_gray(rd_position_next);
  end

  sync_2ff #(
    .WIDTH (POINTER_BITS),
    .RESET (1'b0)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign wr_position_at_rd = from_gray(wr_gray_at_rd);
  assign rd_level_next     = occupancy(wr_position_at_rd, rd_position_next);
  assign rd_data           = memory[slot(rd_position)];

  // END MARKS IN VIEW
  logic [DEPTH-1:0] end_marks;
  logic [DEPTH-1:0] visible_next;
  index_t           head_next;

  assign head_next = slot(rd_position_next);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [4:0] distance;
      end_marks[k] = memory[k][END_BIT];
      if (k >= int'(head_next)) begin
        distance = 5'(k - int'(head_next));
      end else begin
        distance = 5'(k + DEPTH - int'(head_next));
      end
      visible_next[k] = distance < rd_level_next;
    end
  end

  // READ FLAGS
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid       <= 1'b0;
      rd_level       <= '0;
      rd_end_visible <= 1'b0;
    end else if (rd_clear) begin
      rd_valid       <= 1'b0;
      rd_level       <= '0;
      rd_end_visible <= 1'b0;
    end else begin
      rd_valid       <= rd_level_next != '0;
      rd_level       <= rd_level_next;
      rd_end_visible <= |(end_marks & visible_next);
    end
  end

  // POINTER CHECKS
  // Outside a clear, each Gray pointer moves by at most one bit per edge of its own clock.
  function automatic logic one_step(input pointer_t now, input pointer_t previous);
    pointer_t change;
    change = now ^ previous;
    return (change & (change - 1'b1)) == '0;
  endfunction

  pointer_t wr_gray_previous;
  logic     wr_clear_previous;
  pointer_t rd_gray_previous;
  logic     rd_clear_previous;

  always @(posedge wr_clk) begin
    wr_gray_previous  <= wr_gray;
    wr_clear_previous <= wr_clear;
    assert (wr_rst_n !== 1'b1 || wr_clear_previous || one_step(wr_gray, wr_gray_previous));
  end

  always @(posedge rd_clk) begin
    rd_gray_previous  <= rd_gray;
    rd_clear_previous <= rd_clear;
    assert (rd_rst_n !== 1'b1 || rd_clear_previous || one_step(rd_gray, rd_gray_previous));
  end

endmodule
