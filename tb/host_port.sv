module host_port
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,   // rst_core_n pin
  output logic [63:0] host_in_data,
  output logic        host_in_valid,
  output logic        host_in_last,
  input  logic        host_in_ready,
  input  logic [63:0] host_out_data,
  input  logic        host_out_valid,
  input  logic        host_out_last,
  output logic        host_out_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [3:0][63:0] record_t;

  int      in_gap_percent = 0;
  int      out_ready_percent = 100;
  int      out_ready_run = 0;       // above 0, ready alternates between runs of this many cycles high and low
  longint  cycle = 0;
  longint  words_taken = 0;
  record_t records [$];
  logic [63:0] partial [$];
  bit      held_valid = 0;
  logic [64:0] held_word;
  int      reset_cycles = 0;
  bit      powered_up = 0;
  bit      ignore_out = 0;          // words on host out are not taken, as in shift mode

  initial begin
    host_in_data = '0;
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
    host_out_ready = 1'b0;
  end

  function automatic void randomize_idle();
    host_in_data = {$urandom, $urandom};
    host_in_last = 1'($urandom);
    host_in_valid = 1'b0;
  endfunction

  // HOST IN
  // Words are driven at the falling edge, and ready is sampled there too, so a word seen with ready
  // high is taken at the next rising edge.
  task automatic transfer(input logic [63:0] words [$]);
    foreach (words[i]) begin
      @(negedge clk);
      while ($urandom_range(0, 99) < in_gap_percent) begin
        host_in_valid = 1'b0;
        @(negedge clk);
      end
      host_in_data = words[i];
      host_in_valid = 1'b1;
      host_in_last = (i == words.size() - 1);
      while (!host_in_ready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    host_in_valid = 1'b0;
    host_in_last = 1'b0;
  endtask

  task automatic load(input logic [7:0] first, input logic [127:0] descriptors [$]);
    logic [63:0] words [$];

    words.push_back({8'h01, 48'h0, first});
    foreach (descriptors[i]) begin
      words.push_back(descriptors[i][127:64]);
      words.push_back(descriptors[i][63:0]);
    end
    transfer(words);
  endtask

  // HOST OUT
  always @(posedge clk) begin
    bit ready;

    if (!core_reset_n) begin
      reset_cycles++;
      // From a random start the clock controller passes its first edge up to five cycles late, and a reset
      // that starts low has no falling edge in simulation, so it acts only at that edge.
      if (reset_cycles > (powered_up ? 3 : 8)) begin
        check(!host_in_ready && !host_out_valid, "host: ready or valid during core reset");
      end
      partial = {};
      held_valid = 0;
    end else if (ignore_out) begin
      reset_cycles = 0;
      partial = {};
      held_valid = 0;
    end else begin
      reset_cycles = 0;
      powered_up = 1;
      if (host_out_valid && host_out_ready) begin
        words_taken++;
        partial.push_back(host_out_data);
        check(host_out_last == (partial.size() == 4), $sformatf("host: last is %0d on word %0d of a record",
                                                                 host_out_last, partial.size() - 1));
        if (host_out_last || partial.size() == 4) begin
          records.push_back({partial[3], partial[2], partial[1], partial[0]});
          partial = {};
        end
      end
      if (held_valid) begin
        check(host_out_valid && {host_out_last, host_out_data} == held_word,
              "host: out word changed while waiting for ready");
      end
      held_valid = host_out_valid && !host_out_ready;
      held_word = {host_out_last, host_out_data};
    end
    cycle++;
    ready = ($urandom_range(0, 99) < out_ready_percent);
    if (out_ready_run > 0) begin
      ready = ((cycle / out_ready_run) % 2 == 0);
    end
    host_out_ready <= #1 ready;
  end

endmodule
