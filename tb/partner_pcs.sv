module partner_pcs
  import code_8b10b_pkg::*;
(
  input  logic        clk,
  input  logic        rx_hold,        // far end in reset: drop lane sync
  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_k,
  input  logic [7:0]  tx_corrupt,
  input  logic [1:0]  tx_mark,        // record when this column reaches the pins
  output logic [79:0] phy_rx_data,
  input  logic [79:0] phy_tx_data,
  output logic [63:0] rx_data,
  output logic [7:0]  rx_k,
  output logic [7:0]  rx_error,
  output logic        rx_valid,
  output longint      rx_pin_cycle
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycle = 0;
  longint mark_pin_cycle = -1;
  int     lane_delay [4] = '{0, 0, 0, 0};
  int     lane_invalid [4] = '{0, 0, 0, 0};   // characters still to be sent invalid in one lane

  logic [99:0] history [4];
  logic        tx_disparity [4];
  logic        rx_disparity [4];
  logic        lane_synced [4];

  initial begin
    for (int l = 0; l < 4; l++) begin
      history[l] = '0;
      tx_disparity[l] = 1'b0;
      rx_disparity[l] = 1'b0;
      lane_synced[l] = 1'b0;
    end
    phy_rx_data = '0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_k = '0;
    rx_error = '0;
    rx_pin_cycle = 0;
  end

  // Cycle in which the last bit of a character sent now in column `position` of `lane` is at the pins.
  function automatic longint pin_cycle(input int position, input int lane);
    return (cycle * 20 + 10 * position + lane_delay[lane] + 9) / 20;
  endfunction

  function automatic void set_lane_delay(input int lane, input int bits);
    lane_delay[lane] = bits;
  endfunction

  // TRANSMIT
  always @(posedge clk) begin
    logic [19:0] fresh;
    logic [79:0] pins;
    longint      latest;

    cycle <= cycle + 1;

    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 2; c++) begin
        logic [9:0] code;

        if (lane_invalid[l] > 0) begin
          // A balanced group outside the code table at either disparity. It forms no comma with its neighbours,
          // so a run of them keeps the lane's bit offset and disparity.
          code = tx_disparity[l] ? 10'b110000_1110 : 10'b001111_0001;
          lane_invalid[l]--;
        end else begin
          code = encode(tx_data[63 - 32*c - 8*l -: 8], tx_k[7 - 4*c - l], tx_disparity[l]);
        end
        if (tx_corrupt[7 - 4*c - l]) begin
          code = INVALID_CODE;
        end
        fresh[10*c +: 10] = to_wire(code);
      end
      history[l] = {fresh, history[l][99:20]};
      pins[20*l +: 20] = history[l][80 - lane_delay[l] +: 20];
    end
    // Inputs change 1 ns after the edge, because the design's clocks pass through cells and would
    // otherwise take the new value at this same edge.
    phy_rx_data <= #1 pins;

    if (tx_mark != 2'b00) begin
      latest = 0;
      for (int l = 0; l < 4; l++) begin
        if (pin_cycle(tx_mark[0] ? 1 : 0, l) > latest) begin
          latest = pin_cycle(tx_mark[0] ? 1 : 0, l);
        end
      end
      mark_pin_cycle <= latest;
    end
  end

  // RECEIVE
  // The far end's own output needs no alignment, so each lane is decoded in place. A lane comes into
  // sync on its first comma, which also sets its running disparity.
  function automatic decoded_t receive_character(input int lane, input logic [9:0] code);
    decoded_t character;
    logic     trial;

    if (lane_synced[lane]) begin
      trial = rx_disparity[lane];
      character = decode(code, trial);
      rx_disparity[lane] = trial;
      return character;
    end
    for (int d = 0; d < 2; d++) begin
      trial = logic'(d);
      character = decode(code, trial);
      if (character.valid && character.k && character.value == 8'hBC && !rx_hold) begin
        lane_synced[lane] = 1'b1;
        rx_disparity[lane] = trial;
        return character;
      end
    end
    return character;
  endfunction

  always @(posedge clk) begin
    logic [63:0] data;
    logic [7:0]  k;
    logic [7:0]  error;
    logic        all_synced;
    decoded_t    character;

    all_synced = 1'b1;
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 2; c++) begin
        character = receive_character(l, from_wire(phy_tx_data[20*l + 10*c +: 10]));
        data[63 - 32*c - 8*l -: 8] = character.value;
        k[7 - 4*c - l] = character.k;
        error[7 - 4*c - l] = !character.valid;
      end
      if (rx_hold) begin
        lane_synced[l] = 1'b0;
      end
      all_synced &= lane_synced[l];
    end

    rx_valid <= all_synced;
    rx_data <= data;
    rx_k <= k;
    rx_error <= all_synced ? error : 8'h00;
    rx_pin_cycle <= cycle - 1;
  end

endmodule
