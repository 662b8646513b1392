module north_block
  import failover_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_in_n,
  input  logic                        scan_en,
  input  logic                        request_toggle,
  input  logic                        request_write,
  input  logic [11:0]                 request_address,
  input  logic [31:0]                 request_wdata,
  output logic                        response_toggle,
  output logic [31:0]                 response_data,
  output logic                        response_error,
  output logic                        core_reset_request,
  input  logic                        core_reset_ack,
  input  logic                        apb_reset_request,
  output logic                        apb_reset_ack,
  output logic                        core_hold,
  output logic                        register_valid,
  output logic                        register_write,
  output logic [11:0]                 register_address,
  output logic [31:0]                 register_wdata,
  input  logic [31:0]                 south_data,
  input  logic                        south_hit,
  input  logic                        south_error,
  input  logic                        restore_pending,
  input  logic                        restore_trimmed,
  input  logic                        framing_error,
  input  logic                        event_valid,
  input  logic [BEAT_INDEX_BITS-1:0]  event_beat,
  input  logic                        event_set,
  input  logic                        event_commit,
  input  logic                        event_abort,
  input  logic [BEAT_BITS-1:0]        event_mask,
  input  logic [PIPES-1:0]            read_valid,
  input  logic [PIPES*PAYLOAD_BITS-1:0] read_data,
  input  logic [2*PIPES-1:0]          read_status,
  input  logic [PIPES-1:0]            ecc_corrected,
  input  logic [PIPES-1:0]            ecc_uncorrectable,
  input  logic [PIPES-1:0]            promotion_dropped,
  output logic                        maint_valid,
  output logic                        maint_write,
  output logic                        maint_promote,
  output logic [EPOCH_BITS-1:0]       maint_epoch,
  output logic [INDEX_BITS-1:0]       maint_index,
  output logic [CODEWORD_BITS-1:0]    maint_codeword,
  output logic [CODEWORD_BITS-1:0]    maint_flip,
  output logic [PIPES-1:0]            maint_flip_select
);

  logic                     bridge_reset_n;
  logic                     master_reset_n;
  logic                     status_reset_n;
  logic                     walker_reset_n;
  logic [31:0]              north_data;
  logic                     north_hit;
  logic                     north_error;
  logic [PATHS-1:0]         master_live;
  logic [EPOCH_BITS-1:0]    master_epoch;
  logic                     committing;
  logic                     sweep_enable;
  logic                     scrub;
  logic [INDEX_BITS-1:0]    table_index;
  logic [PAYLOAD_BITS-1:0]  table_data;
  logic                     table_write_start;
  logic                     table_read_start;
  logic [INDEX_BITS-1:0]    fill_first;
  logic [INDEX_BITS-1:0]    fill_last;
  logic                     fill_start;
  logic [PIPES-1:0]         inject_mask;
  logic [CODEWORD_BITS-1:0] inject_pattern;
  logic                     table_busy;
  logic                     fill_busy;
  logic                     sweep_active;
  logic [PAYLOAD_BITS-1:0]  table_read_data;
  logic [2*PIPES-1:0]       table_read_status;
  logic                     mismatch;
  logic                     promotion;

  // The reset stage of this region is copied once per unit, because the
  // master copy alone has over two thousand reset loads.
  always_ff @(posedge clk) begin
    bridge_reset_n <= reset_in_n;
    master_reset_n <= reset_in_n;
    status_reset_n <= reset_in_n;
    walker_reset_n <= reset_in_n;
  end

  apb_bridge u_bridge (
    .clk                (clk),
    .reset_n            (bridge_reset_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_toggle    (response_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .core_reset_request (core_reset_request),
    .core_reset_ack     (core_reset_ack),
    .apb_reset_request  (apb_reset_request),
    .apb_reset_ack      (apb_reset_ack),
    .core_hold          (core_hold),
    .register_valid     (register_valid),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_wdata     (register_wdata),
    .north_data         (north_data),
    .north_hit          (north_hit),
    .north_error        (north_error),
    .south_data         (south_data),
    .south_hit          (south_hit),
    .south_error        (south_error)
  );

  master_liveness u_master (
    .clk          (clk),
    .reset_n      (master_reset_n),
    .scan_en      (scan_en),
    .event_valid  (event_valid),
    .event_beat   (event_beat),
    .event_set    (event_set),
    .event_commit (event_commit),
    .event_abort  (event_abort),
    .event_mask   (event_mask),
    .live         (master_live),
    .epoch        (master_epoch),
    .committing   (committing)
  );

  status_registers u_status (
    .clk               (clk),
    .reset_n           (status_reset_n),
    .scan_en           (scan_en),
    .register_valid    (register_valid),
    .register_write    (register_write),
    .register_address  (register_address),
    .register_wdata    (register_wdata),
    .response_data     (north_data),
    .response_hit      (north_hit),
    .response_error    (north_error),
    .master_live       (master_live),
    .master_epoch      (master_epoch),
    .table_busy        (table_busy),
    .fill_busy         (fill_busy),
    .sweep_active      (sweep_active),
    .restore_pending   (restore_pending),
    .restore_trimmed   (restore_trimmed),
    .table_read_data   (table_read_data),
    .table_read_status (table_read_status),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .promotion_dropped (promotion_dropped),
    .framing_error     (framing_error),
    .mismatch          (mismatch),
    .promotion         (promotion),
    .sweep_enable      (sweep_enable),
    .scrub             (scrub),
    .table_index       (table_index),
    .table_data        (table_data),
    .table_write_start (table_write_start),
    .table_read_start  (table_read_start),
    .fill_first        (fill_first),
    .fill_last         (fill_last),
    .fill_start        (fill_start),
    .inject_mask       (inject_mask),
    .inject_pattern    (inject_pattern)
  );

  walker u_walker (
    .clk               (clk),
    .reset_n           (walker_reset_n),
    .scan_en           (scan_en),
    .master_live       (master_live),
    .master_epoch      (master_epoch),
    .committing        (committing),
    .sweep_enable      (sweep_enable),
    .scrub             (scrub),
    .table_index       (table_index),
    .table_data        (table_data),
    .table_write_start (table_write_start),
    .table_read_start  (table_read_start),
    .fill_first        (fill_first),
    .fill_last         (fill_last),
    .fill_start        (fill_start),
    .inject_mask       (inject_mask),
    .inject_pattern    (inject_pattern),
    .table_busy        (table_busy),
    .fill_busy         (fill_busy),
    .sweep_active      (sweep_active),
    .table_read_data   (table_read_data),
    .table_read_status (table_read_status),
    .mismatch          (mismatch),
    .promotion         (promotion),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_status       (read_status),
    .maint_valid       (maint_valid),
    .maint_write       (maint_write),
    .maint_promote     (maint_promote),
    .maint_epoch       (maint_epoch),
    .maint_index       (maint_index),
    .maint_codeword    (maint_codeword),
    .maint_flip        (maint_flip),
    .maint_flip_select (maint_flip_select)
  );

endmodule
