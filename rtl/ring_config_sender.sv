// Ring-side end of a configuration and snapshot handshake to one far clock domain.
module ring_config_sender #(
  parameter logic [7:0] WORD_MASK = 8'h80,  // register addresses that this far domain receives
  parameter int         LAST_WORD = 1       // the run word, sent once no other word is pending
)
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            far_rst_n,
  input  logic [7:0]      mark,             // registers written in this cycle
  input  logic [127:0]    values,           // register i in bits [16i+15:16i]
  output logic            request,
  output logic [2:0]      address,
  output logic [15:0]     data,
  input  logic            acknowledge,
  output logic            snapshot_pending,
  output logic            snapshot_done
);

  localparam int SNAPSHOT = 7;

  // FAR DOMAIN STATE
  logic far_running;
  logic acknowledge_sync;

  sync_2ff u_far_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_rst_n),
    .q     (far_running)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // WORD CHOICE
  logic [7:0] dirty;
  logic [7:0] ahead;            // words written before the pending run word
  logic       far_seen;         // the far domain has run since this side's reset
  logic [7:0] others;
  logic [7:0] sent;
  logic       in_flight;
  logic       complete;
  logic       send;
  logic       last_ready;
  logic [2:0] choice;

  assign others        = WORD_MASK & 8'h7F & ~(8'h01 << LAST_WORD);
  assign complete      = far_running && in_flight && (acknowledge_sync == request);
  assign send          = far_running && (!in_flight || complete) && (dirty != '0);
  assign sent          = send ? 8'h01 << choice : '0;
  assign last_ready    = (ahead & dirty) == '0;
  assign snapshot_done = complete && (address == 3'(SNAPSHOT));

  // A snapshot goes first, then the lowest address. The run word waits for the words written ahead of it, and
  // after a reset of the far domain for every other word, so that a run starts with the configuration written
  // for it. After this side's own reset nothing is ahead of it, so the default run word stops a running script
  // before the other defaults reach the core.
  always_comb begin
    choice = 3'(LAST_WORD);
    for (int i = 6; i >= 0; i--) begin
      if (dirty[i] && (i != LAST_WORD || last_ready)) choice = 3'(i);
    end
    if (dirty[SNAPSHOT]) begin
      choice = 3'(SNAPSHOT);
    end
  end

  // HANDSHAKE
  // While the far domain is in reset its half of the handshake is cleared, so this half clears too and
  // every configuration word is sent again once the far domain runs. A pending snapshot waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty            <= WORD_MASK & 8'h7F;
      ahead            <= '0;
      far_seen         <= 1'b0;
      in_flight        <= 1'b0;
      request          <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      if (mark[SNAPSHOT]) begin
        snapshot_pending <= 1'b1;
      end

      if (far_running) begin
        far_seen <= 1'b1;
      end

      if (!far_running) begin
        dirty     <= WORD_MASK & {snapshot_pending | mark[SNAPSHOT], 7'h7F};
        in_flight <= 1'b0;
        request   <= 1'b0;
        if (far_seen || mark[LAST_WORD]) begin
          ahead <= others;
        end
      end else begin
        if (complete) begin
          in_flight <= 1'b0;
        end

        if (snapshot_done) begin
          snapshot_pending <= 1'b0;
        end

        if (mark[LAST_WORD]) begin
          ahead <= dirty & ~sent & others;
        end else begin
          ahead <= ahead & ~sent;
        end

        if (send) begin
          dirty     <= (dirty & ~(8'h01 << choice)) | (mark & WORD_MASK);
          in_flight <= 1'b1;
          request   <= ~request;
        end else begin
          dirty <= dirty | (mark & WORD_MASK);
        end
      end
    end
  end

  // The word on offer has no reset, so a reset here never changes it under the far side.
  always_ff @(posedge clk) begin
    if (send) begin
      address <= choice;
      data    <= values[16*choice +: 16];
    end
  end

endmodule
