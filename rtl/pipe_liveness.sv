module pipe_liveness
  import failover_pkg::*;
#(
  parameter  int GROUP_SIZE = 32,
  localparam int OFFSET_BITS = $clog2(GROUP_SIZE),
  localparam int GROUP_BITS = PATH_ID_BITS - OFFSET_BITS
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_enable,
  input  logic                       event_valid,
  input  logic [BEAT_INDEX_BITS-1:0] event_beat,
  input  logic                       event_set,
  input  logic                       event_commit,
  input  logic                       event_abort,
  input  logic [BEAT_BITS-1:0]       event_mask,
  input  logic [OFFSET_BITS-1:0]     primary_offset,
  input  logic [OFFSET_BITS-1:0]     backup_offset,
  input  logic [GROUP_BITS-1:0]      primary_group,
  input  logic [GROUP_BITS-1:0]      backup_group,
  output logic                       primary_live,
  output logic                       backup_live
);

  localparam int GROUPS = PATHS / GROUP_SIZE;
  localparam int GROUP_SPAN = 2 ** GROUP_BITS;

  logic [PATHS-1:0]  live;
  logic              live_enable;
  logic [GROUPS-1:0] primary_candidates;
  logic [GROUPS-1:0] backup_candidates;
  logic [GROUPS-1:0] primary_stage;
  logic [GROUPS-1:0] backup_stage;
  logic [GROUP_SPAN-1:0] primary_span;
  logic [GROUP_SPAN-1:0] backup_span;

  assign live_enable = event_commit || reset;

  // live and shadow, one segment per beat
  for (genvar segment = 0; segment < BEATS; segment++) begin : segment_state
    logic                 hit;
    logic                 shadow_enable;
    logic                 live_clock;
    logic                 shadow_clock;
    logic [BEAT_BITS-1:0] live_bits;
    logic [BEAT_BITS-1:0] shadow_bits;
    logic [BEAT_BITS-1:0] applied;
    logic [BEAT_BITS-1:0] merged;

    assign hit = event_valid && event_beat == BEAT_INDEX_BITS'(segment);
    assign shadow_enable = hit || event_commit || event_abort || reset;
    assign applied = event_set ? shadow_bits | event_mask : shadow_bits & ~event_mask;
    assign merged = hit ? applied : shadow_bits;

    clock_gate u_live_gate (
      .CLK  (clock),
      .ENA  (live_enable),
      .SE   (scan_enable),
      .GCLK (live_clock)
    );

    clock_gate u_shadow_gate (
      .CLK  (clock),
      .ENA  (shadow_enable),
      .SE   (scan_enable),
      .GCLK (shadow_clock)
    );

    always_ff @(posedge live_clock) begin
      if (reset) begin
        live_bits <= '1;
      end else begin
        live_bits <= merged;
      end
    end

    always_ff @(posedge shadow_clock) begin
      if (reset) begin
        shadow_bits <= '1;
      end else if (event_abort) begin
        shadow_bits <= live_bits;
      end else begin
        shadow_bits <= merged;
      end
    end

    assign live[segment*BEAT_BITS +: BEAT_BITS] = live_bits;
  end

  // first read level, one bit of each group
  for (genvar group = 0; group < GROUPS; group++) begin : first_level
    logic [GROUP_SIZE-1:0] group_bits;

    assign group_bits = live[group*GROUP_SIZE +: GROUP_SIZE];
    assign primary_candidates[group] = group_bits[primary_offset];
    assign backup_candidates[group] = group_bits[backup_offset];
  end

  always_ff @(posedge clock) begin
    primary_stage <= primary_candidates;
    backup_stage <= backup_candidates;
  end

  // second read level; groups past PATHS read as dead
  assign primary_span = GROUP_SPAN'(primary_stage);
  assign backup_span = GROUP_SPAN'(backup_stage);
  assign primary_live = primary_span[primary_group];
  assign backup_live = backup_span[backup_group];

endmodule
