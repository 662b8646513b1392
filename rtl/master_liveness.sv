module master_liveness
  import failover_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       event_valid,
  input  logic [BEAT_INDEX_BITS-1:0] event_beat,
  input  logic                       event_set,
  input  logic                       event_commit,
  input  logic                       event_abort,
  input  logic [BEAT_BITS-1:0]       event_mask,
  output logic [PATHS-1:0]           live,
  output logic [EPOCH_BITS-1:0]      epoch,
  output logic                       committing
);

  logic                       held_valid;
  logic                       held_commit;
  logic                       held_abort;
  logic [BEAT_INDEX_BITS-1:0] held_beat;
  logic                       held_set;
  logic [BEAT_BITS-1:0]       held_mask;
  logic                       beat_clk;
  logic                       live_load;
  logic                       live_clk;
  logic [PATHS-1:0]           merged;

  // input register, same depth as the pipes' E2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_commit <= 1'b0;
      held_abort <= 1'b0;
    end else begin
      held_valid <= event_valid;
      held_commit <= event_commit;
      held_abort <= event_abort;
    end
  end

  clock_gate u_beat_gate (
    .CLK  (clk),
    .ENA  (event_valid),
    .SE   (scan_en),
    .GCLK (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    held_beat <= event_beat;
    held_set <= event_set;
    held_mask <= event_mask;
  end

  assign committing = held_commit;

  // epoch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch <= '0;
    end else if (held_commit) begin
      epoch <= epoch + 1'b1;
    end
  end

  // Reset is part of every gate enable, or the vectors would never take
  // their reset value.
  assign live_load = held_commit | ~reset_n;

  clock_gate u_live_gate (
    .CLK  (clk),
    .ENA  (live_load),
    .SE   (scan_en),
    .GCLK (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (!reset_n) begin
      live <= '1;
    end else begin
      live <= merged;
    end
  end

  // shadow segments
  for (genvar b = 0; b < BEATS; b++) begin : g_segment
    logic                 beat_here;
    logic                 shadow_load;
    logic                 shadow_clk;
    logic [BEAT_BITS-1:0] shadow;
    logic [BEAT_BITS-1:0] applied;

    assign beat_here = held_valid & (held_beat == BEAT_INDEX_BITS'(b));

    always_comb begin
      if (!beat_here) begin
        applied = shadow;
      end else if (held_set) begin
        applied = shadow | held_mask;
      end else begin
        applied = shadow & ~held_mask;
      end
    end

    assign merged[b*BEAT_BITS +: BEAT_BITS] = applied;
    assign shadow_load = beat_here | held_commit | held_abort | ~reset_n;

    clock_gate u_shadow_gate (
      .CLK  (clk),
      .ENA  (shadow_load),
      .SE   (scan_en),
      .GCLK (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!reset_n) begin
        shadow <= '1;
      end else if (held_abort) begin
        shadow <= live[b*BEAT_BITS +: BEAT_BITS];
      end else begin
        shadow <= applied;
      end
    end
  end

endmodule
