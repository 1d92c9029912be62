module ring_master
  import bench_pkg::*;
(
  input  logic        clk,
  output logic [15:0] ring_in_data,
  output logic [1:0]  ring_in_ctrl,
  input  logic [15:0] ring_out_data,
  input  logic [1:0]  ring_out_ctrl
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] CTRL_IDLE     = 2'd0;
  localparam logic [1:0] CTRL_COMMAND  = 2'd1;
  localparam logic [1:0] CTRL_DATA     = 2'd2;
  localparam logic [1:0] CTRL_ANSWERED = 2'd3;

  localparam logic [6:0] NODE_ID = 7'h01;

  bit   checking = 1;
  logic [15:0] status [32];

  initial begin
    ring_in_data = '0;
    ring_in_ctrl = CTRL_IDLE;
  end

  function automatic void randomize_idle();
    ring_in_data = 16'($urandom);
    ring_in_ctrl = CTRL_IDLE;
  endfunction

  // FRAMES
  // Words are driven and sampled at the falling edge, clear of the design's clock cells. The node
  // echoes the command one cycle later and then the data word, answered when the frame is ours, and the
  // idle cycles around a frame make any other word on ring_out an error.
  task automatic frame(input bit write, input logic [6:0] node, input logic [7:0] address,
                       input logic [15:0] data_in, output logic [15:0] data_out, output bit answered);
    logic [15:0] command;
    logic [15:0] sent_data [4];
    logic [1:0]  sent_ctrl [4];
    logic [15:0] seen_data [4];
    logic [1:0]  seen_ctrl [4];

    command = {write, node, address};
    sent_data = '{command, data_in, 16'h0000, 16'h0000};
    sent_ctrl = '{CTRL_COMMAND, CTRL_DATA, CTRL_IDLE, CTRL_IDLE};
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      seen_data[i] = ring_out_data;
      seen_ctrl[i] = ring_out_ctrl;
      ring_in_data = sent_data[i];
      ring_in_ctrl = sent_ctrl[i];
    end

    data_out = seen_data[2];
    answered = seen_ctrl[2] == CTRL_ANSWERED;
    if (checking) begin
      check(seen_ctrl[0] == CTRL_IDLE && seen_ctrl[1] == CTRL_COMMAND && seen_data[1] == command &&
            seen_ctrl[2] inside {CTRL_DATA, CTRL_ANSWERED} && seen_ctrl[3] == CTRL_IDLE,
            $sformatf("ring: frame %04h came back as %0d:%04h %0d:%04h %0d:%04h %0d:%04h", command,
                      seen_ctrl[0], seen_data[0], seen_ctrl[1], seen_data[1], seen_ctrl[2], seen_data[2],
                      seen_ctrl[3], seen_data[3]));
      check(answered == (node == NODE_ID), $sformatf("ring: frame %04h answered %0d", command, answered));
      if (write || node != NODE_ID) begin
        check(data_out == data_in, $sformatf("ring: data %04h of frame %04h came back as %04h", data_in, command,
                                             data_out));
      end
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] data;
    bit          answered;

    frame(1'b1, NODE_ID, address, value, data, answered);
  endtask

  // WRITES BACK TO BACK
  // Each frame's command follows the previous frame's data word in the next cycle. Every word must come
  // back one cycle later, data words answered.
  task automatic write_burst(input logic [7:0] addresses [$], input logic [15:0] values [$]);
    logic [15:0] sent_data [$];
    logic [1:0]  sent_ctrl [$];
    logic [15:0] seen_data [$];
    logic [1:0]  seen_ctrl [$];

    foreach (addresses[i]) begin
      sent_data.push_back({1'b1, NODE_ID, addresses[i]});
      sent_ctrl.push_back(CTRL_COMMAND);
      sent_data.push_back(values[i]);
      sent_ctrl.push_back(CTRL_DATA);
    end
    sent_data.push_back(16'h0000);
    sent_ctrl.push_back(CTRL_IDLE);
    sent_data.push_back(16'h0000);
    sent_ctrl.push_back(CTRL_IDLE);
    foreach (sent_data[i]) begin
      @(negedge clk);
      seen_data.push_back(ring_out_data);
      seen_ctrl.push_back(ring_out_ctrl);
      ring_in_data = sent_data[i];
      ring_in_ctrl = sent_ctrl[i];
    end

    if (checking) begin
      for (int i = 1; i < sent_data.size(); i++) begin
        logic [1:0] want_ctrl;

        want_ctrl = (sent_ctrl[i - 1] == CTRL_DATA) ? CTRL_ANSWERED : sent_ctrl[i - 1];
        check(seen_ctrl[i] == want_ctrl && (want_ctrl == CTRL_IDLE || seen_data[i] == sent_data[i - 1]),
              $sformatf("ring: word %0d of a burst came back as %0d:%04h, sent as %0d:%04h", i - 1, seen_ctrl[i],
                        seen_data[i], sent_ctrl[i - 1], sent_data[i - 1]));
      end
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    bit answered;

    frame(1'b0, NODE_ID, address, 16'hA5C3, value, answered);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;

    read(address, data);
    check(data == value, $sformatf("ring: %s reads %04h, expected %04h", what, data, value));
  endtask

  // SNAPSHOT
  // Copies every status word into `status`, indexed by register address less 0x10.
  task automatic snapshot();
    logic [15:0] busy;
    int          polls;

    write(REG_SNAPSHOT, 16'h0001);
    polls = 0;
    do begin
      read(REG_SNAPSHOT, busy);
      polls++;
    end while (busy[0] && polls < 50);
    check(!busy[0], "ring: snapshot never completes");
    for (int i = 0; i < 16; i++) begin
      read(REG_ENGINE_STATUS + 8'(i), status[i]);
    end
  endtask

endmodule
