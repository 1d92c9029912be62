// Outstanding-request table of the checker with the TID free list and the response time-outs.
module tid_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] timeout,       // units of 64 cycles, 0 never

  // TAKE BY THE ENGINE
  output logic        free_valid,
  output logic [4:0]  free_tid,
  input  logic        take,
  input  logic [1:0]  take_kind,     // 0 NREAD, 1 NWRITE_R
  input  logic [30:0] take_seed,
  input  logic [2:0]  take_size,
  output logic [5:0]  busy_count,

  // LOOKUP AND RELEASE BY THE CHECKER
  input  logic [4:0]  lookup_tid,
  output logic        lookup_busy,
  output logic        lookup_read,
  output logic [2:0]  lookup_size,
  output logic [30:0] lookup_seed,
  input  logic        release_valid,
  input  logic [4:0]  release_tid,

  output logic        timed_out      // one pulse per expired request
);

  typedef enum logic [1:0] {
    FREE = 2'd0,
    BUSY = 2'd1,
    HELD = 2'd2
  } tid_state_t;

  tid_state_t  state    [32];
  logic [15:0] deadline [32];
  logic [30:0] seed     [32];
  logic [2:0]  size     [32];
  logic        read     [32];

  // TIME BASE
  // Every entry keeps the unit count at which it expires. The deadline is taken one unit late, so an
  // entry expires between TIMEOUT and TIMEOUT + 1 units after its change.
  logic [5:0]  prescaler;
  logic        unit_end;
  logic        unit_start;
  logic [15:0] unit_count;
  logic [15:0] next_deadline;
  logic        never_expire;
  logic        started;
  logic [15:0] timeout_previous;
  logic        timeout_changed;

  assign unit_end = prescaler == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler       <= '0;
      unit_count      <= '0;
      unit_start      <= 1'b0;
      never_expire    <= 1'b0;
      started         <= 1'b0;
      timeout_changed <= 1'b0;
    end else begin
      prescaler       <= prescaler + 1'b1;
      unit_start      <= unit_end;
      never_expire    <= timeout == '0;
      started         <= 1'b1;
      timeout_changed <= timeout != timeout_previous;
      if (unit_end) begin
        unit_count <= unit_count + 1'b1;
      end
    end
  end

  // The deadline runs through core reset as well, so it is valid in the first cycle after it.
  always_ff @(posedge clk) begin
    next_deadline    <= unit_count + timeout + (unit_end ? 16'd2 : 16'd1);
    timeout_previous <= timeout;
  end

  // ENTRY STATES
  logic [31:0] take_select;
  logic [31:0] release_select;
  logic [31:0] expire_select;
  logic [31:0] expired;
  logic [31:0] free_vector;
  logic [31:0] busy_vector;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      take_select[i]    = take & (free_tid == 5'(i)) & (state[i] == FREE);
      release_select[i] = release_valid & (release_tid == 5'(i)) & (state[i] == BUSY);
      expire_select[i]  = unit_start & (unit_count == deadline[i]);
      expired[i]        = expire_select[i] & ~never_expire & ~timeout_changed & (state[i] == BUSY) & ~release_select[i];
      free_vector[i]    = state[i] == FREE;
      busy_vector[i]    = state[i] == BUSY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        state[i] <= HELD;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        case (state[i])
          FREE: begin
            if (take_select[i]) begin
              state[i] <= BUSY;
            end
          end
          BUSY: begin
            if (release_select[i]) begin
              state[i] <= FREE;
            end else if (expired[i]) begin
              state[i] <= HELD;
            end
          end
          default: begin
            if ((expire_select[i] && !timeout_changed) || never_expire) begin
              state[i] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // Every entry is held after reset and takes its first deadline in the cycle after reset. A new
  // TIMEOUT restarts the period of every busy and held entry, so TIDs held by a core reset follow the
  // value that the ring sends after it, and a TID taken under TIMEOUT 0 never keeps a deadline that has
  // passed. The old deadlines are not compared in the cycle of the restart.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (take_select[i] || expired[i] || !started || (timeout_changed && state[i] != FREE)) begin
        deadline[i] <= next_deadline;
      end
      if (take_select[i]) begin
        seed[i] <= take_seed;
        size[i] <= take_size;
        read[i] <= take_kind == 2'd0;
      end
    end
  end

  // LOOKUP
  assign lookup_busy = state[lookup_tid] == BUSY;
  assign lookup_read = read[lookup_tid];
  assign lookup_size = size[lookup_tid];
  assign lookup_seed = seed[lookup_tid];

  // FREE LIST HEAD
  // The lowest free TID is offered. The engine takes at most one TID in two cycles, so the head is
  // withdrawn for the cycle after a take and recomputed from the updated states.
  logic [7:0] group_free;
  logic [2:0] group;
  logic [1:0] member [8];
  logic [3:0] group_bits;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_bits    = free_vector[4*g +: 4];
      group_free[g] = |group_bits;
      member[g]     = group_bits[0] ? 2'd0 : group_bits[1] ? 2'd1 : group_bits[2] ? 2'd2 : 2'd3;
    end
    group = 3'd7;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g]) begin
        group = 3'(g);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_tid   <= '0;
    end else begin
      free_valid <= (|group_free) & ~take;
      free_tid   <= {group, member[group]};
    end
  end

  // BUSY COUNT
  logic [3:0] busy_partial [4];

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        busy_partial[q] <= '0;
      end
      busy_count <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        busy_partial[q] <= count_eight(busy_vector[8*q +: 8]);
      end
      busy_count <= 6'(busy_partial[0]) + 6'(busy_partial[1]) + 6'(busy_partial[2]) + 6'(busy_partial[3]);
    end
  end

  // TIME-OUT PULSES
  // Several requests can expire at one unit start. They are counted one per cycle from a shift
  // register, which is empty again long before the next unit starts.
  logic [31:0] expired_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired_pending <= '0;
      timed_out       <= 1'b0;
    end else begin
      expired_pending <= (expired_pending >> 1) | expired;
      timed_out       <= expired_pending[0];
    end
  end

endmodule
