module failover_top
  import failover_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        apb_clk,
  input  logic                        rst_core_n,
  input  logic                        apb_rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [TOP_CHAINS-1:0]       scan_in,
  output logic [TOP_CHAINS-1:0]       scan_out,
  input  logic [PIPES-1:0]            lookup_valid,
  input  logic [PIPES*INDEX_BITS-1:0] lookup_index,
  input  logic [PIPES*TAG_BITS-1:0]   lookup_tag,
  output logic [PIPES-1:0]            lookup_ready,
  output logic [PIPES-1:0]            result_valid,
  output logic [PIPES*ADJ_BITS-1:0]   result_adjacency,
  output logic [PIPES*TAG_BITS-1:0]   result_tag,
  output logic [PIPES-1:0]            result_no_live,
  input  logic                        event_valid,
  input  logic                        event_last,
  input  logic [BEAT_BITS-1:0]        event_mask,
  output logic                        event_ready,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr
);

  localparam int ROWS = PIPES / 2;

  // resets
  logic [ROWS-1:0]               row_reset_n;
  logic                          west_reset_n;
  logic                          east_reset_n;
  logic                          south_reset_n;
  logic                          north_reset_n;

  // lookup and result
  logic [PIPES-1:0]              pipe_lookup_valid;
  logic [PIPES-1:0]              pipe_lookup_slot;
  logic [PIPES*INDEX_BITS-1:0]   pipe_lookup_index;
  logic [PIPES*TAG_BITS-1:0]     pipe_lookup_tag;
  logic [PIPES-1:0]              pipe_result_valid;
  logic [PIPES*ADJ_BITS-1:0]     pipe_result_adjacency;
  logic [PIPES*TAG_BITS-1:0]     pipe_result_tag;
  logic [PIPES-1:0]              pipe_result_no_live;

  // beat bus
  logic                          beat_valid;
  logic [BEAT_INDEX_BITS-1:0]    beat_number;
  logic                          beat_set;
  logic                          beat_commit;
  logic                          beat_abort;
  logic [BEAT_BITS-1:0]          beat_mask;
  logic [ROWS-1:0]               row_event_valid;
  logic [ROWS*BEAT_INDEX_BITS-1:0] row_event_beat;
  logic [ROWS-1:0]               row_event_set;
  logic [ROWS-1:0]               row_event_commit;
  logic [ROWS-1:0]               row_event_abort;
  logic [ROWS*BEAT_BITS-1:0]     row_event_mask;

  // maintenance bus
  logic                          walker_valid;
  logic                          walker_write;
  logic                          walker_promote;
  logic [EPOCH_BITS-1:0]         walker_epoch;
  logic [INDEX_BITS-1:0]         walker_index;
  logic [CODEWORD_BITS-1:0]      walker_codeword;
  logic [CODEWORD_BITS-1:0]      walker_flip;
  logic [PIPES-1:0]              walker_flip_select;
  logic [ROWS-1:0]               row_maint_valid;
  logic [ROWS-1:0]               row_maint_write;
  logic [ROWS-1:0]               row_maint_promote;
  logic [ROWS*EPOCH_BITS-1:0]    row_maint_epoch;
  logic [ROWS*INDEX_BITS-1:0]    row_maint_index;
  logic [PIPES*CODEWORD_BITS-1:0] pipe_maint_data;

  // read-back and counted events
  logic [PIPES-1:0]              pipe_read_valid;
  logic [PIPES*PAYLOAD_BITS-1:0] pipe_read_data;
  logic [2*PIPES-1:0]            pipe_read_status;
  logic [PIPES-1:0]              pipe_ecc_corrected;
  logic [PIPES-1:0]              pipe_ecc_uncorrectable;
  logic [PIPES-1:0]              pipe_dropped;
  logic [PIPES*PIPE_CHAINS-1:0]  pipe_scan_out;

  // register bus and the APB crossing
  logic                          register_valid;
  logic                          register_write;
  logic [11:0]                   register_address;
  logic [31:0]                   register_wdata;
  logic [31:0]                   south_data;
  logic                          south_hit;
  logic                          south_error;
  logic                          restore_pending;
  logic                          restore_trimmed;
  logic                          framing_error;
  logic                          request_toggle;
  logic                          request_write;
  logic [11:0]                   request_address;
  logic [31:0]                   request_wdata;
  logic                          response_toggle;
  logic [31:0]                   response_data;
  logic                          response_error;
  logic                          core_reset_request;
  logic                          core_reset_ack;
  logic                          apb_reset_request;
  logic                          apb_reset_ack;
  logic                          core_hold;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // core resets
  reset_distribution u_reset (
    .clk           (clk_core),
    .reset_in_n    (rst_core_n),
    .scan_mode     (scan_mode),
    .row_reset_n   (row_reset_n),
    .west_reset_n  (west_reset_n),
    .east_reset_n  (east_reset_n),
    .south_reset_n (south_reset_n),
    .north_reset_n (north_reset_n)
  );

  // lookup ports
  west_strip u_west (
    .clk           (clk_core),
    .reset_in_n    (west_reset_n),
    .reset_async_n (rst_core_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_tag    (lookup_tag),
    .lookup_ready  (lookup_ready),
    .pipe_valid    (pipe_lookup_valid),
    .pipe_slot     (pipe_lookup_slot),
    .pipe_index    (pipe_lookup_index),
    .pipe_tag      (pipe_lookup_tag)
  );

  east_strip u_east (
    .clk              (clk_core),
    .reset_in_n       (east_reset_n),
    .scan_en          (scan_en),
    .pipe_valid       (pipe_result_valid),
    .pipe_adjacency   (pipe_result_adjacency),
    .pipe_tag         (pipe_result_tag),
    .pipe_no_live     (pipe_result_no_live),
    .result_valid     (result_valid),
    .result_adjacency (result_adjacency),
    .result_tag       (result_tag),
    .result_no_live   (result_no_live)
  );

  // event ports and restore
  south_strip u_south (
    .clk              (clk_core),
    .reset_in_n       (south_reset_n),
    .reset_async_n    (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_last       (event_last),
    .event_mask       (event_mask),
    .event_ready      (event_ready),
    .register_valid   (register_valid),
    .register_write   (register_write),
    .register_address (register_address),
    .register_wdata   (register_wdata),
    .response_data    (south_data),
    .response_hit     (south_hit),
    .response_error   (south_error),
    .restore_pending  (restore_pending),
    .restore_trimmed  (restore_trimmed),
    .framing_error    (framing_error),
    .beat_valid       (beat_valid),
    .beat_number      (beat_number),
    .beat_set         (beat_set),
    .beat_commit      (beat_commit),
    .beat_abort       (beat_abort),
    .beat_mask        (beat_mask)
  );

  // APB half of the crossing
  apb_slave u_apb (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_toggle    (response_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .apb_reset_request  (apb_reset_request),
    .apb_reset_ack      (apb_reset_ack),
    .core_reset_request (core_reset_request),
    .core_reset_ack     (core_reset_ack),
    .core_hold          (core_hold)
  );

  // The master copy takes its beats from the bank of the northmost row, so
  // that it commits at the same edge as every pipe.
  north_block u_north (
    .clk                (clk_core),
    .reset_in_n         (north_reset_n),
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
    .south_data         (south_data),
    .south_hit          (south_hit),
    .south_error        (south_error),
    .restore_pending    (restore_pending),
    .restore_trimmed    (restore_trimmed),
    .framing_error      (framing_error),
    .event_valid        (row_event_valid[ROWS-1]),
    .event_beat         (row_event_beat[(ROWS-1)*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set          (row_event_set[ROWS-1]),
    .event_commit       (row_event_commit[ROWS-1]),
    .event_abort        (row_event_abort[ROWS-1]),
    .event_mask         (row_event_mask[(ROWS-1)*BEAT_BITS +: BEAT_BITS]),
    .read_valid         (pipe_read_valid),
    .read_data          (pipe_read_data),
    .read_status        (pipe_read_status),
    .ecc_corrected      (pipe_ecc_corrected),
    .ecc_uncorrectable  (pipe_ecc_uncorrectable),
    .promotion_dropped  (pipe_dropped),
    .maint_valid        (walker_valid),
    .maint_write        (walker_write),
    .maint_promote      (walker_promote),
    .maint_epoch        (walker_epoch),
    .maint_index        (walker_index),
    .maint_codeword     (walker_codeword),
    .maint_flip         (walker_flip),
    .maint_flip_select  (walker_flip_select)
  );

  // spine banks, one per row of two partitions
  spine_row u_spine_row0 (
    .clk                (clk_core),
    .reset_in_n         (row_reset_n[0]),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_number        (beat_number),
    .beat_set           (beat_set),
    .beat_commit        (beat_commit),
    .beat_abort         (beat_abort),
    .beat_mask          (beat_mask),
    .walker_valid       (walker_valid),
    .walker_write       (walker_write),
    .walker_promote     (walker_promote),
    .walker_epoch       (walker_epoch),
    .walker_index       (walker_index),
    .walker_codeword    (walker_codeword),
    .walker_flip        (walker_flip),
    .walker_flip_select (walker_flip_select[1:0]),
    .event_valid        (row_event_valid[0]),
    .event_beat         (row_event_beat[0*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set          (row_event_set[0]),
    .event_commit       (row_event_commit[0]),
    .event_abort        (row_event_abort[0]),
    .event_mask         (row_event_mask[0*BEAT_BITS +: BEAT_BITS]),
    .maint_valid        (row_maint_valid[0]),
    .maint_write        (row_maint_write[0]),
    .maint_promote      (row_maint_promote[0]),
    .maint_epoch        (row_maint_epoch[0*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index        (row_maint_index[0*INDEX_BITS +: INDEX_BITS]),
    .maint_data         (pipe_maint_data[0*CODEWORD_BITS +: 2*CODEWORD_BITS])
  );

  spine_row u_spine_row1 (
    .clk                (clk_core),
    .reset_in_n         (row_reset_n[1]),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_number        (beat_number),
    .beat_set           (beat_set),
    .beat_commit        (beat_commit),
    .beat_abort         (beat_abort),
    .beat_mask          (beat_mask),
    .walker_valid       (walker_valid),
    .walker_write       (walker_write),
    .walker_promote     (walker_promote),
    .walker_epoch       (walker_epoch),
    .walker_index       (walker_index),
    .walker_codeword    (walker_codeword),
    .walker_flip        (walker_flip),
    .walker_flip_select (walker_flip_select[3:2]),
    .event_valid        (row_event_valid[1]),
    .event_beat         (row_event_beat[1*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set          (row_event_set[1]),
    .event_commit       (row_event_commit[1]),
    .event_abort        (row_event_abort[1]),
    .event_mask         (row_event_mask[1*BEAT_BITS +: BEAT_BITS]),
    .maint_valid        (row_maint_valid[1]),
    .maint_write        (row_maint_write[1]),
    .maint_promote      (row_maint_promote[1]),
    .maint_epoch        (row_maint_epoch[1*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index        (row_maint_index[1*INDEX_BITS +: INDEX_BITS]),
    .maint_data         (pipe_maint_data[2*CODEWORD_BITS +: 2*CODEWORD_BITS])
  );

  spine_row u_spine_row2 (
    .clk                (clk_core),
    .reset_in_n         (row_reset_n[2]),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_number        (beat_number),
    .beat_set           (beat_set),
    .beat_commit        (beat_commit),
    .beat_abort         (beat_abort),
    .beat_mask          (beat_mask),
    .walker_valid       (walker_valid),
    .walker_write       (walker_write),
    .walker_promote     (walker_promote),
    .walker_epoch       (walker_epoch),
    .walker_index       (walker_index),
    .walker_codeword    (walker_codeword),
    .walker_flip        (walker_flip),
    .walker_flip_select (walker_flip_select[5:4]),
    .event_valid        (row_event_valid[2]),
    .event_beat         (row_event_beat[2*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set          (row_event_set[2]),
    .event_commit       (row_event_commit[2]),
    .event_abort        (row_event_abort[2]),
    .event_mask         (row_event_mask[2*BEAT_BITS +: BEAT_BITS]),
    .maint_valid        (row_maint_valid[2]),
    .maint_write        (row_maint_write[2]),
    .maint_promote      (row_maint_promote[2]),
    .maint_epoch        (row_maint_epoch[2*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index        (row_maint_index[2*INDEX_BITS +: INDEX_BITS]),
    .maint_data         (pipe_maint_data[4*CODEWORD_BITS +: 2*CODEWORD_BITS])
  );

  spine_row u_spine_row3 (
    .clk                (clk_core),
    .reset_in_n         (row_reset_n[3]),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_number        (beat_number),
    .beat_set           (beat_set),
    .beat_commit        (beat_commit),
    .beat_abort         (beat_abort),
    .beat_mask          (beat_mask),
    .walker_valid       (walker_valid),
    .walker_write       (walker_write),
    .walker_promote     (walker_promote),
    .walker_epoch       (walker_epoch),
    .walker_index       (walker_index),
    .walker_codeword    (walker_codeword),
    .walker_flip        (walker_flip),
    .walker_flip_select (walker_flip_select[7:6]),
    .event_valid        (row_event_valid[3]),
    .event_beat         (row_event_beat[3*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set          (row_event_set[3]),
    .event_commit       (row_event_commit[3]),
    .event_abort        (row_event_abort[3]),
    .event_mask         (row_event_mask[3*BEAT_BITS +: BEAT_BITS]),
    .maint_valid        (row_maint_valid[3]),
    .maint_write        (row_maint_write[3]),
    .maint_promote      (row_maint_promote[3]),
    .maint_epoch        (row_maint_epoch[3*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index        (row_maint_index[3*INDEX_BITS +: INDEX_BITS]),
    .maint_data         (pipe_maint_data[6*CODEWORD_BITS +: 2*CODEWORD_BITS])
  );

  // partitions, row r holding pipes 2r and 2r+1
  failover_pipe u_pipe0 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[0*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[0]),
    .lookup_index      (pipe_lookup_index[0*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[0*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[0]),
    .result_valid      (pipe_result_valid[0]),
    .result_adjacency  (pipe_result_adjacency[0*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[0*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[0]),
    .event_valid       (row_event_valid[0]),
    .event_beat        (row_event_beat[0*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[0]),
    .event_commit      (row_event_commit[0]),
    .event_abort       (row_event_abort[0]),
    .event_mask        (row_event_mask[0*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[0]),
    .maint_write       (row_maint_write[0]),
    .maint_promote     (row_maint_promote[0]),
    .maint_epoch       (row_maint_epoch[0*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[0*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[0*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[0]),
    .maint_rdata       (pipe_read_data[0*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[0*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[0]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[0]),
    .maint_dropped     (pipe_dropped[0])
  );

  failover_pipe u_pipe1 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[1*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[1]),
    .lookup_index      (pipe_lookup_index[1*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[1*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[1]),
    .result_valid      (pipe_result_valid[1]),
    .result_adjacency  (pipe_result_adjacency[1*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[1*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[1]),
    .event_valid       (row_event_valid[0]),
    .event_beat        (row_event_beat[0*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[0]),
    .event_commit      (row_event_commit[0]),
    .event_abort       (row_event_abort[0]),
    .event_mask        (row_event_mask[0*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[0]),
    .maint_write       (row_maint_write[0]),
    .maint_promote     (row_maint_promote[0]),
    .maint_epoch       (row_maint_epoch[0*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[0*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[1*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[1]),
    .maint_rdata       (pipe_read_data[1*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[1*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[1]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[1]),
    .maint_dropped     (pipe_dropped[1])
  );

  failover_pipe u_pipe2 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[2*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[2]),
    .lookup_index      (pipe_lookup_index[2*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[2*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[2]),
    .result_valid      (pipe_result_valid[2]),
    .result_adjacency  (pipe_result_adjacency[2*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[2*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[2]),
    .event_valid       (row_event_valid[1]),
    .event_beat        (row_event_beat[1*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[1]),
    .event_commit      (row_event_commit[1]),
    .event_abort       (row_event_abort[1]),
    .event_mask        (row_event_mask[1*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[1]),
    .maint_write       (row_maint_write[1]),
    .maint_promote     (row_maint_promote[1]),
    .maint_epoch       (row_maint_epoch[1*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[1*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[2*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[2]),
    .maint_rdata       (pipe_read_data[2*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[2*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[2]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[2]),
    .maint_dropped     (pipe_dropped[2])
  );

  failover_pipe u_pipe3 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[3*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[3]),
    .lookup_index      (pipe_lookup_index[3*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[3*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[3]),
    .result_valid      (pipe_result_valid[3]),
    .result_adjacency  (pipe_result_adjacency[3*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[3*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[3]),
    .event_valid       (row_event_valid[1]),
    .event_beat        (row_event_beat[1*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[1]),
    .event_commit      (row_event_commit[1]),
    .event_abort       (row_event_abort[1]),
    .event_mask        (row_event_mask[1*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[1]),
    .maint_write       (row_maint_write[1]),
    .maint_promote     (row_maint_promote[1]),
    .maint_epoch       (row_maint_epoch[1*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[1*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[3*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[3]),
    .maint_rdata       (pipe_read_data[3*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[3*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[3]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[3]),
    .maint_dropped     (pipe_dropped[3])
  );

  failover_pipe u_pipe4 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[4*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[4]),
    .lookup_index      (pipe_lookup_index[4*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[4*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[4]),
    .result_valid      (pipe_result_valid[4]),
    .result_adjacency  (pipe_result_adjacency[4*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[4*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[4]),
    .event_valid       (row_event_valid[2]),
    .event_beat        (row_event_beat[2*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[2]),
    .event_commit      (row_event_commit[2]),
    .event_abort       (row_event_abort[2]),
    .event_mask        (row_event_mask[2*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[2]),
    .maint_write       (row_maint_write[2]),
    .maint_promote     (row_maint_promote[2]),
    .maint_epoch       (row_maint_epoch[2*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[2*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[4*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[4]),
    .maint_rdata       (pipe_read_data[4*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[4*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[4]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[4]),
    .maint_dropped     (pipe_dropped[4])
  );

  failover_pipe u_pipe5 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[5*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[5]),
    .lookup_index      (pipe_lookup_index[5*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[5*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[5]),
    .result_valid      (pipe_result_valid[5]),
    .result_adjacency  (pipe_result_adjacency[5*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[5*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[5]),
    .event_valid       (row_event_valid[2]),
    .event_beat        (row_event_beat[2*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[2]),
    .event_commit      (row_event_commit[2]),
    .event_abort       (row_event_abort[2]),
    .event_mask        (row_event_mask[2*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[2]),
    .maint_write       (row_maint_write[2]),
    .maint_promote     (row_maint_promote[2]),
    .maint_epoch       (row_maint_epoch[2*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[2*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[5*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[5]),
    .maint_rdata       (pipe_read_data[5*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[5*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[5]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[5]),
    .maint_dropped     (pipe_dropped[5])
  );

  failover_pipe u_pipe6 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[6*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[6]),
    .lookup_index      (pipe_lookup_index[6*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[6*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[6]),
    .result_valid      (pipe_result_valid[6]),
    .result_adjacency  (pipe_result_adjacency[6*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[6*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[6]),
    .event_valid       (row_event_valid[3]),
    .event_beat        (row_event_beat[3*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[3]),
    .event_commit      (row_event_commit[3]),
    .event_abort       (row_event_abort[3]),
    .event_mask        (row_event_mask[3*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[3]),
    .maint_write       (row_maint_write[3]),
    .maint_promote     (row_maint_promote[3]),
    .maint_epoch       (row_maint_epoch[3*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[3*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[6*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[6]),
    .maint_rdata       (pipe_read_data[6*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[6*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[6]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[6]),
    .maint_dropped     (pipe_dropped[6])
  );

  failover_pipe u_pipe7 (
    .clk_core          (clk_core),
    .rst_core_n        (row_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out          (pipe_scan_out[7*PIPE_CHAINS +: PIPE_CHAINS]),
    .lookup_valid      (pipe_lookup_valid[7]),
    .lookup_index      (pipe_lookup_index[7*INDEX_BITS +: INDEX_BITS]),
    .lookup_tag        (pipe_lookup_tag[7*TAG_BITS +: TAG_BITS]),
    .lookup_slot       (pipe_lookup_slot[7]),
    .result_valid      (pipe_result_valid[7]),
    .result_adjacency  (pipe_result_adjacency[7*ADJ_BITS +: ADJ_BITS]),
    .result_tag        (pipe_result_tag[7*TAG_BITS +: TAG_BITS]),
    .result_no_live    (pipe_result_no_live[7]),
    .event_valid       (row_event_valid[3]),
    .event_beat        (row_event_beat[3*BEAT_INDEX_BITS +: BEAT_INDEX_BITS]),
    .event_set         (row_event_set[3]),
    .event_commit      (row_event_commit[3]),
    .event_abort       (row_event_abort[3]),
    .event_mask        (row_event_mask[3*BEAT_BITS +: BEAT_BITS]),
    .maint_valid       (row_maint_valid[3]),
    .maint_write       (row_maint_write[3]),
    .maint_promote     (row_maint_promote[3]),
    .maint_epoch       (row_maint_epoch[3*EPOCH_BITS +: EPOCH_BITS]),
    .maint_index       (row_maint_index[3*INDEX_BITS +: INDEX_BITS]),
    .maint_data        (pipe_maint_data[7*CODEWORD_BITS +: CODEWORD_BITS]),
    .maint_rvalid      (pipe_read_valid[7]),
    .maint_rdata       (pipe_read_data[7*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .maint_rstatus     (pipe_read_status[7*2 +: 2]),
    .ecc_corrected     (pipe_ecc_corrected[7]),
    .ecc_uncorrectable (pipe_ecc_uncorrectable[7]),
    .maint_dropped     (pipe_dropped[7])
  );

endmodule
