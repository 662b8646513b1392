module failover_pipe
  import failover_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic [PIPE_CHAINS-1:0]     scan_in,
  output logic [PIPE_CHAINS-1:0]     scan_out,
  input  logic                       lookup_valid,
  input  logic [INDEX_BITS-1:0]      lookup_index,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  input  logic                       lookup_slot,
  output logic                       result_valid,
  output logic [ADJ_BITS-1:0]        result_adjacency,
  output logic [TAG_BITS-1:0]        result_tag,
  output logic                       result_no_live,
  input  logic                       event_valid,
  input  logic [BEAT_INDEX_BITS-1:0] event_beat,
  input  logic                       event_set,
  input  logic                       event_commit,
  input  logic                       event_abort,
  input  logic [BEAT_BITS-1:0]       event_mask,
  input  logic                       maint_valid,
  input  logic                       maint_write,
  input  logic                       maint_promote,
  input  logic [EPOCH_BITS-1:0]      maint_epoch,
  input  logic [INDEX_BITS-1:0]      maint_index,
  input  logic [CODEWORD_BITS-1:0]   maint_data,
  output logic                       maint_rvalid,
  output logic [PAYLOAD_BITS-1:0]    maint_rdata,
  output logic [1:0]                 maint_rstatus,
  output logic                       ecc_corrected,
  output logic                       ecc_uncorrectable,
  output logic                       maint_dropped
);

  localparam int LIVE_GROUP_SIZE = 32;
  localparam int LIVE_OFFSET_BITS = $clog2(LIVE_GROUP_SIZE);

  logic                       core_reset_n;
  logic                       reset;

  logic                       p1_valid;
  logic                       p1_slot;
  logic [INDEX_BITS-1:0]      p1_index;
  logic [TAG_BITS-1:0]        p1_tag;

  logic                       e2_valid;
  logic [BEAT_INDEX_BITS-1:0] e2_beat;
  logic                       e2_set;
  logic                       e2_commit;
  logic                       e2_abort;
  logic [BEAT_BITS-1:0]       e2_mask;
  logic                       commit;

  logic                       m2_valid;
  logic                       m2_write;
  logic                       m2_promote;
  logic [EPOCH_BITS-1:0]      m2_epoch;
  logic [INDEX_BITS-1:0]      m2_index;
  logic [CODEWORD_BITS-1:0]   m2_data;

  logic                       slot_execute;
  logic                       held_write;
  logic [INDEX_BITS-1:0]      held_index;
  logic [CODEWORD_BITS-1:0]   held_data;
  logic                       forward;
  logic                       dropped;

  logic                       p2_valid;
  logic                       p2_read;
  logic [TAG_BITS-1:0]        p2_tag;
  logic                       p3_valid;
  logic                       p3_read;
  logic [TAG_BITS-1:0]        p3_tag;
  logic [CODEWORD_BITS-1:0]   p3_word;

  logic [PAYLOAD_BITS-1:0]    decoded;
  logic                       decoded_corrected;
  logic                       decoded_uncorrectable;
  logic                       p4_valid;
  logic                       p4_read;
  logic [TAG_BITS-1:0]        p4_tag;
  logic [PAYLOAD_BITS-1:0]    p4_payload;
  logic                       p4_corrected;
  logic                       p4_uncorrectable;

  logic                       p5_valid;
  logic                       p5_read;
  logic [TAG_BITS-1:0]        p5_tag;
  logic [PAYLOAD_BITS-1:0]    p5_payload;
  logic                       p5_corrected;
  logic                       p5_uncorrectable;
  logic                       primary_live;
  logic                       backup_live;

  logic                       usable;
  logic                       take_primary;
  logic                       take_backup;
  logic [ADJ_BITS-1:0]        chosen;

  assign scan_out = '0;

  // reset register
  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  assign reset = !core_reset_n;

  // lookup input register (P1)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p1_slot <= 1'b0;
    end else begin
      p1_valid <= lookup_valid;
      p1_slot <= lookup_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    p1_index <= lookup_index;
    p1_tag <= lookup_tag;
  end

  // event input register (E2)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      e2_valid <= 1'b0;
      e2_commit <= 1'b0;
      e2_abort <= 1'b0;
    end else begin
      e2_valid <= event_valid;
      e2_commit <= event_commit;
      e2_abort <= event_abort;
    end
  end

  always_ff @(posedge clk_core) begin
    e2_beat <= event_beat;
    e2_set <= event_set;
    e2_mask <= event_mask;
  end

  assign commit = e2_valid && e2_commit;

  // maintenance input register (M2)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= maint_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    m2_write <= maint_write;
    m2_promote <= maint_promote;
    m2_epoch <= maint_epoch;
    m2_index <= maint_index;
    m2_data <= maint_data;
  end

  pipe_maint_buffer u_maint_buffer (
    .clock           (clk_core),
    .reset           (reset),
    .request_valid   (m2_valid),
    .request_write   (m2_write),
    .request_promote (m2_promote),
    .request_epoch   (m2_epoch),
    .request_index   (m2_index),
    .request_data    (m2_data),
    .slot            (p1_slot),
    .commit          (commit),
    .execute         (slot_execute),
    .held_write      (held_write),
    .held_index      (held_index),
    .held_data       (held_data),
    .forward         (forward),
    .dropped         (dropped)
  );

  // table read (P2) and bank select (P3)
  pipe_table u_table (
    .clock        (clk_core),
    .lookup_valid (p1_valid),
    .lookup_index (p1_index),
    .slot         (p1_slot),
    .slot_execute (slot_execute),
    .slot_write   (held_write),
    .forward      (forward),
    .held_index   (held_index),
    .held_data    (held_data),
    .word         (p3_word)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_read <= 1'b0;
      p3_valid <= 1'b0;
      p3_read <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_read <= slot_execute && !held_write;
      p3_valid <= p2_valid;
      p3_read <= p2_read;
    end
  end

  always_ff @(posedge clk_core) begin
    p2_tag <= p1_tag;
    p3_tag <= p2_tag;
  end

  // correction (P4)
  ecc_decode u_decode (
    .codeword      (p3_word),
    .payload       (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      p4_valid <= 1'b0;
      p4_read <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_read <= p3_read;
    end
  end

  always_ff @(posedge clk_core) begin
    p4_tag <= p3_tag;
    p4_payload <= decoded;
    p4_corrected <= decoded_corrected;
    p4_uncorrectable <= decoded_uncorrectable;
  end

  // liveness reads (P5 and P6)
  pipe_liveness #(
    .GROUP_SIZE (LIVE_GROUP_SIZE)
  ) u_liveness (
    .clock          (clk_core),
    .reset          (reset),
    .scan_enable    (scan_en),
    .event_valid    (e2_valid),
    .event_beat     (e2_beat),
    .event_set      (e2_set),
    .event_commit   (commit),
    .event_abort    (e2_abort),
    .event_mask     (e2_mask),
    .primary_offset (p4_payload[PRIMARY_PATH_LSB +: LIVE_OFFSET_BITS]),
    .backup_offset  (p4_payload[BACKUP_PATH_LSB +: LIVE_OFFSET_BITS]),
    .primary_group  (p5_payload[PRIMARY_PATH_LSB + LIVE_OFFSET_BITS +: PATH_ID_BITS - LIVE_OFFSET_BITS]),
    .backup_group   (p5_payload[BACKUP_PATH_LSB + LIVE_OFFSET_BITS +: PATH_ID_BITS - LIVE_OFFSET_BITS]),
    .primary_live   (primary_live),
    .backup_live    (backup_live)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      p5_valid <= 1'b0;
      p5_read <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p5_read <= p4_read;
    end
  end

  always_ff @(posedge clk_core) begin
    p5_tag <= p4_tag;
    p5_payload <= p4_payload;
    p5_corrected <= p4_corrected;
    p5_uncorrectable <= p4_uncorrectable;
  end

  // pointer choice
  assign usable = p5_valid && p5_payload[ENTRY_VALID_BIT] && !p5_uncorrectable;
  assign take_primary = usable && primary_live;
  assign take_backup = usable && p5_payload[BACKUP_VALID_BIT] && backup_live;

  always_comb begin
    if (take_primary) begin
      chosen = p5_payload[PRIMARY_ADJ_LSB +: ADJ_BITS];
    end else if (take_backup) begin
      chosen = p5_payload[BACKUP_ADJ_LSB +: ADJ_BITS];
    end else begin
      chosen = '0;
    end
  end

  // result register (P6)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_no_live <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      result_valid <= p5_valid;
      result_no_live <= p5_valid && !take_primary && !take_backup;
      ecc_corrected <= p5_valid && p5_corrected;
      ecc_uncorrectable <= p5_valid && p5_uncorrectable;
    end
  end

  always_ff @(posedge clk_core) begin
    result_adjacency <= chosen;
    result_tag <= p5_tag;
  end

  // read-back straight from the P5 register
  assign maint_rvalid = p5_read;
  assign maint_rdata = p5_payload;
  assign maint_rstatus = {p5_uncorrectable, p5_corrected};
  assign maint_dropped = dropped;

endmodule
