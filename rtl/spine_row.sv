module spine_row
  import failover_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_in_n,
  input  logic                         scan_en,
  input  logic                         beat_valid,
  input  logic [BEAT_INDEX_BITS-1:0]   beat_number,
  input  logic                         beat_set,
  input  logic                         beat_commit,
  input  logic                         beat_abort,
  input  logic [BEAT_BITS-1:0]         beat_mask,
  input  logic                         walker_valid,
  input  logic                         walker_write,
  input  logic                         walker_promote,
  input  logic [EPOCH_BITS-1:0]        walker_epoch,
  input  logic [INDEX_BITS-1:0]        walker_index,
  input  logic [CODEWORD_BITS-1:0]     walker_codeword,
  input  logic [CODEWORD_BITS-1:0]     walker_flip,
  input  logic [1:0]                   walker_flip_select,
  output logic                         event_valid,
  output logic [BEAT_INDEX_BITS-1:0]   event_beat,
  output logic                         event_set,
  output logic                         event_commit,
  output logic                         event_abort,
  output logic [BEAT_BITS-1:0]         event_mask,
  output logic                         maint_valid,
  output logic                         maint_write,
  output logic                         maint_promote,
  output logic [EPOCH_BITS-1:0]        maint_epoch,
  output logic [INDEX_BITS-1:0]        maint_index,
  output logic [2*CODEWORD_BITS-1:0]   maint_data
);

  logic reset_n;
  logic beat_clk;
  logic maint_clk;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // E1 beat bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_commit <= 1'b0;
      event_abort <= 1'b0;
    end else begin
      event_valid <= beat_valid;
      event_commit <= beat_commit;
      event_abort <= beat_abort;
    end
  end

  clock_gate u_beat_gate (
    .CLK  (clk),
    .ENA  (beat_valid),
    .SE   (scan_en),
    .GCLK (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    event_beat <= beat_number;
    event_set <= beat_set;
    event_mask <= beat_mask;
  end

  // M1 maintenance bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maint_valid <= 1'b0;
    end else begin
      maint_valid <= walker_valid;
    end
  end

  clock_gate u_maint_gate (
    .CLK  (clk),
    .ENA  (walker_valid),
    .SE   (scan_en),
    .GCLK (maint_clk)
  );

  // Error injection is applied here, per pipe, so that the spine carries
  // one codeword and one inversion pattern instead of eight codewords.
  always_ff @(posedge maint_clk) begin
    maint_write <= walker_write;
    maint_promote <= walker_promote;
    maint_epoch <= walker_epoch;
    maint_index <= walker_index;
    maint_data[0 +: CODEWORD_BITS] <= walker_codeword ^ (walker_flip & {CODEWORD_BITS{walker_flip_select[0]}});
    maint_data[CODEWORD_BITS +: CODEWORD_BITS] <= walker_codeword ^ (walker_flip & {CODEWORD_BITS{walker_flip_select[1]}});
  end

endmodule
