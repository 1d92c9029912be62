// Register ring node with the register file and its handshakes to the core and link domains.
module reg_ring
  import srio_pkg::*;
#(
  parameter logic [6:0] NODE_ID = 7'h01
)
(
  // CLOCKS AND RESETS
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  // RING
  input  logic [15:0] ring_in_data,
  input  logic [1:0]  ring_in_ctrl,
  output logic [15:0] ring_out_data,
  output logic [1:0]  ring_out_ctrl,

  // CORE CONFIGURATION
  output logic        core_run,
  output logic [7:0]  core_script_start,
  output logic [7:0]  core_own_id,
  output logic [15:0] core_timeout,
  output logic [7:0]  core_capture_select,

  // LINK CONFIGURATION
  output logic [15:0] link_control,

  // STATUS
  input  logic [CORE_STATUS_WORDS*16-1:0] core_status,
  input  logic [LINK_STATUS_WORDS*16-1:0] link_status
);

  // RING CODES AND ADDRESSES
  localparam logic [1:0]  CTRL_IDLE     = 2'd0;
  localparam logic [1:0]  CTRL_COMMAND  = 2'd1;
  localparam logic [1:0]  CTRL_DATA     = 2'd2;
  localparam logic [1:0]  CTRL_ANSWERED = 2'd3;

  localparam logic [15:0] ID_VALUE = 16'h5210;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h01;
  localparam logic [7:0] ADDR_SCRIPT_START   = 8'h02;
  localparam logic [7:0] ADDR_DEVICE_ID      = 8'h03;
  localparam logic [7:0] ADDR_TIMEOUT        = 8'h04;
  localparam logic [7:0] ADDR_CAPTURE_SELECT = 8'h05;
  localparam logic [7:0] ADDR_LINK_CONTROL   = 8'h06;
  localparam logic [7:0] ADDR_SNAPSHOT       = 8'h07;
  localparam logic [7:0] ADDR_CORE_STATUS    = 8'h10;
  localparam logic [7:0] ADDR_LINK_STATUS    = 8'h18;

  // CONFIGURATION DEFAULTS AND IMPLEMENTED BITS
  localparam logic [127:0] DEFAULTS = {
    16'h0000,  // SNAPSHOT
    16'h0001,  // LINK_CONTROL
    16'h0019,  // CAPTURE_SELECT
    16'h0400,  // TIMEOUT
    16'h0001,  // DEVICE_ID
    16'h0000,  // SCRIPT_START
    16'h0000,  // CONTROL
    16'h0000   // ID
  };

  localparam logic [127:0] MASKS = {
    16'h0000,
    16'h0001,
    16'h001F,
    16'hFFFF,
    16'h00FF,
    16'h00FF,
    16'h0001,
    16'h0000
  };

  localparam logic [7:0] CORE_WORDS = 8'b1011_1110;
  localparam logic [7:0] LINK_WORDS = 8'b1100_0000;

  localparam logic [127:0] CORE_MASKS = {32'h0, MASKS[95:0]};
  localparam logic [127:0] LINK_MASKS = {16'h0, MASKS[111:96], 96'h0};

  // RING NODE
  // Every word is forwarded one cycle later. A data word right after a command for this node is answered.
  logic        armed;
  logic        armed_write;
  logic [7:0]  armed_address;
  logic [15:0] read_value;
  logic        write_strobe;

  assign write_strobe = (ring_in_ctrl == CTRL_DATA) && armed && armed_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_ctrl <= CTRL_IDLE;
      ring_out_data <= '0;
      armed         <= 1'b0;
      armed_write   <= 1'b0;
      armed_address <= '0;
    end else begin
      ring_out_ctrl <= ring_in_ctrl;
      ring_out_data <= ring_in_data;
      armed         <= (ring_in_ctrl == CTRL_COMMAND) && (ring_in_data[14:8] == NODE_ID);

      if (ring_in_ctrl == CTRL_COMMAND) begin
        armed_write   <= ring_in_data[15];
        armed_address <= ring_in_data[7:0];
      end

      if (ring_in_ctrl == CTRL_DATA && armed) begin
        ring_out_ctrl <= CTRL_ANSWERED;
        if (!armed_write) begin
          ring_out_data <= read_value;
        end
      end
    end
  end

  // REGISTER FILE
  logic [127:0]     values;
  logic [7:0]       mark;
  logic [15:0]      core_status_copy [CORE_STATUS_WORDS];
  logic [15:0]      link_status_copy [LINK_STATUS_WORDS];
  logic             core_snapshot_pending;
  logic             link_snapshot_pending;

  // A snapshot write while one is in progress is ignored.
  always_comb begin
    mark = '0;
    if (write_strobe && armed_address[7:3] == 5'd0) begin
      mark[armed_address[2:0]] = 1'b1;
    end
    if (core_snapshot_pending || link_snapshot_pending) begin
      mark[ADDR_SNAPSHOT[2:0]] = 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      values <= DEFAULTS;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (mark[i]) values[16*i +: 16] <= ring_in_data & MASKS[16*i +: 16];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (armed_address == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (armed_address == ADDR_SNAPSHOT) begin
      read_value = {15'd0, core_snapshot_pending | link_snapshot_pending};
    end else if (armed_address[7:3] == 5'd0) begin
      read_value = values[16*armed_address[2:0] +: 16];
    end else if (armed_address[7:3] == ADDR_CORE_STATUS[7:3]) begin
      read_value = core_status_copy[armed_address[2:0]];
    end else if (armed_address[7:3] == ADDR_LINK_STATUS[7:3]) begin
      read_value = link_status_copy[armed_address[2:0]];
    end
  end

  // CORE HANDSHAKE
  logic        core_request;
  logic [2:0]  core_address;
  logic [15:0] core_data;
  logic        core_acknowledge;
  logic        core_snapshot_done;
  logic [127:0] core_words;
  logic [CORE_STATUS_WORDS*16-1:0] core_status_held;

  ring_config_sender #(
    .WORD_MASK (CORE_WORDS),
    .LAST_WORD (int'(ADDR_CONTROL))
  ) u_core_sender (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .far_rst_n        (core_rst_n),
    .mark             (mark),
    .values           (values),
    .request          (core_request),
    .address          (core_address),
    .data             (core_data),
    .acknowledge      (core_acknowledge),
    .snapshot_pending (core_snapshot_pending),
    .snapshot_done    (core_snapshot_done)
  );

  ring_config_receiver #(
    .DEFAULTS     (DEFAULTS),
    .MASKS        (CORE_MASKS),
    .STATUS_WORDS (CORE_STATUS_WORDS)
  ) u_core_receiver (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .request     (core_request),
    .address     (core_address),
    .data        (core_data),
    .acknowledge (core_acknowledge),
    .words       (core_words),
    .status      (core_status),
    .status_held (core_status_held)
  );

  assign core_run            = core_words[16*ADDR_CONTROL];
  assign core_script_start   = core_words[16*ADDR_SCRIPT_START +: 8];
  assign core_own_id         = core_words[16*ADDR_DEVICE_ID +: 8];
  assign core_timeout        = core_words[16*ADDR_TIMEOUT +: 16];
  assign core_capture_select = core_words[16*ADDR_CAPTURE_SELECT +: 8];

  // LINK HANDSHAKE
  logic        link_request;
  logic [2:0]  link_address;
  logic [15:0] link_data;
  logic        link_acknowledge;
  logic        link_snapshot_done;
  logic [127:0] link_words;
  logic [LINK_STATUS_WORDS*16-1:0] link_status_held;

  ring_config_sender #(
    .WORD_MASK (LINK_WORDS),
    .LAST_WORD (int'(ADDR_CONTROL))
  ) u_link_sender (
    .clk              (ring_clk),
    .rst_n            (ring_rst_n),
    .far_rst_n        (link_rst_n),
    .mark             (mark),
    .values           (values),
    .request          (link_request),
    .address          (link_address),
    .data             (link_data),
    .acknowledge      (link_acknowledge),
    .snapshot_pending (link_snapshot_pending),
    .snapshot_done    (link_snapshot_done)
  );

  ring_config_receiver #(
    .DEFAULTS     (DEFAULTS),
    .MASKS        (LINK_MASKS),
    .STATUS_WORDS (LINK_STATUS_WORDS)
  ) u_link_receiver (
    .clk         (link_clk),
    .rst_n       (link_rst_n),
    .ring_rst_n  (ring_rst_n),
    .request     (link_request),
    .address     (link_address),
    .data        (link_data),
    .acknowledge (link_acknowledge),
    .words       (link_words),
    .status      (link_status),
    .status_held (link_status_held)
  );

  assign link_control = link_words[16*ADDR_LINK_CONTROL +: 16];

  // STATUS COPIES
  // The held words in the far domain stand still from the acknowledge until the next snapshot, so they
  // are copied here once the acknowledge has been synchronized.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < CORE_STATUS_WORDS; i++) core_status_copy[i] <= '0;
      for (int i = 0; i < LINK_STATUS_WORDS; i++) link_status_copy[i] <= '0;
    end else begin
      if (core_snapshot_done) begin
        for (int i = 0; i < CORE_STATUS_WORDS; i++) core_status_copy[i] <= core_status_held[16*i +: 16];
      end
      if (link_snapshot_done) begin
        for (int i = 0; i < LINK_STATUS_WORDS; i++) link_status_copy[i] <= link_status_held[16*i +: 16];
      end
    end
  end

endmodule
