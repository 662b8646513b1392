module walker
  import failover_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [PATHS-1:0]              master_live,
  input  logic [EPOCH_BITS-1:0]         master_epoch,
  input  logic                          committing,
  input  logic                          sweep_enable,
  input  logic                          scrub,
  input  logic [INDEX_BITS-1:0]         table_index,
  input  logic [PAYLOAD_BITS-1:0]       table_data,
  input  logic                          table_write_start,
  input  logic                          table_read_start,
  input  logic [INDEX_BITS-1:0]         fill_first,
  input  logic [INDEX_BITS-1:0]         fill_last,
  input  logic                          fill_start,
  input  logic [PIPES-1:0]              inject_mask,
  input  logic [CODEWORD_BITS-1:0]      inject_pattern,
  output logic                          table_busy,
  output logic                          fill_busy,
  output logic                          sweep_active,
  output logic [PAYLOAD_BITS-1:0]       table_read_data,
  output logic [2*PIPES-1:0]            table_read_status,
  output logic                          mismatch,
  output logic                          promotion,
  input  logic [PIPES-1:0]              read_valid,
  input  logic [PIPES*PAYLOAD_BITS-1:0] read_data,
  input  logic [2*PIPES-1:0]            read_status,
  output logic                          maint_valid,
  output logic                          maint_write,
  output logic                          maint_promote,
  output logic [EPOCH_BITS-1:0]         maint_epoch,
  output logic [INDEX_BITS-1:0]         maint_index,
  output logic [CODEWORD_BITS-1:0]      maint_codeword,
  output logic [CODEWORD_BITS-1:0]      maint_flip,
  output logic [PIPES-1:0]              maint_flip_select
);

  localparam int COUNT_BITS = $clog2(SLOT_FRAME);
  localparam int SWEEP_BITS = $clog2(ENTRIES + 1);
  localparam int SUPPORT_BITS = $clog2(PIPES + 1);
  localparam int GROUP_SIZE = 32;
  localparam int OFFSET_BITS = $clog2(GROUP_SIZE);
  localparam int GROUPS = PATHS / GROUP_SIZE;
  localparam int GROUP_BITS = PATH_ID_BITS - OFFSET_BITS;

  // An operation that leaves here at the end of this phase passes the spine
  // bank and the pipes' input register and enters every pipe's buffer at
  // the end of the frame, one cycle before the slot mark reaches the pipes.
  localparam logic [COUNT_BITS-1:0] ISSUE_PHASE = COUNT_BITS'(SLOT_FRAME - 4);

  // frame phase, in step with the west strip's slot counter
  logic [COUNT_BITS-1:0]    phase;
  logic                     issue_slot;

  // commands and their operands
  logic                     table_write_pending;
  logic                     table_read_pending;
  logic                     command_clk;
  logic [INDEX_BITS-1:0]    command_index;
  logic [PAYLOAD_BITS-1:0]  command_data;
  logic [PIPES-1:0]         command_inject;
  logic [CODEWORD_BITS-1:0] command_pattern;
  logic                     fill_clk;
  logic [INDEX_BITS-1:0]    fill_index;
  logic [INDEX_BITS-1:0]    fill_final;
  logic [PAYLOAD_BITS-1:0]  fill_data;

  // sweep
  logic [SWEEP_BITS-1:0]    sweep_remaining;
  logic [INDEX_BITS-1:0]    sweep_position;

  // issue
  logic                     idle;
  logic                     issue_decision;
  logic                     issue_table_write;
  logic                     issue_table_read;
  logic                     issue_fill;
  logic                     issue_sweep;
  logic                     issue;
  logic [INDEX_BITS-1:0]    issue_index;
  logic [PAYLOAD_BITS-1:0]  issue_payload;
  logic [CODEWORD_BITS-1:0] issue_codeword;
  logic                     issue_clk;

  // entry in progress
  logic                     entry_busy;
  logic                     entry_sweep;
  logic [INDEX_BITS-1:0]    entry_index;
  logic                     capture_valid;
  logic                     compare_valid;
  logic                     select_valid;
  logic                     good_valid;
  logic                     sample_valid;
  logic                     capture_clk;
  logic [PAYLOAD_BITS-1:0]  captured_data [PIPES];
  logic [1:0]               captured_status [PIPES];

  // vote
  logic [PIPES-1:0]         readable;
  logic [PIPES-1:0]         clean;
  logic [PIPES-1:0]         same [PIPES];
  logic [PIPES-1:0]         agree [PIPES];
  logic [SUPPORT_BITS-1:0]  support [PIPES];
  logic [PIPES-1:0]         winner_next;
  logic [PIPES-1:0]         winner;
  logic                     any_readable;
  logic [PAYLOAD_BITS-1:0]  good_next;
  logic                     repair_next;
  logic [PAYLOAD_BITS-1:0]  good;
  logic                     good_readable;
  logic                     repair;

  // decision
  logic [PATH_ID_BITS-1:0]  primary_path;
  logic [PATH_ID_BITS-1:0]  backup_path;
  logic [GROUP_SIZE-1:0]    primary_group_next;
  logic [GROUP_SIZE-1:0]    backup_group_next;
  logic [GROUP_SIZE-1:0]    primary_group;
  logic [GROUP_SIZE-1:0]    backup_group;
  logic [EPOCH_BITS-1:0]    sample_epoch;
  logic                     primary_live;
  logic                     backup_live;
  logic                     promote;
  logic                     decide;
  logic [PAYLOAD_BITS-1:0]  promoted;
  logic                     write_waiting;
  logic                     decision_promote;
  logic [EPOCH_BITS-1:0]    decision_epoch;
  logic [INDEX_BITS-1:0]    decision_index;
  logic [PAYLOAD_BITS-1:0]  decision_data;
  logic                     decision_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign issue_slot = phase == ISSUE_PHASE;

  // Commands take their operands when they are accepted, so that the
  // registers can be written for the next command at once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write_pending <= 1'b0;
    end else if (table_write_start) begin
      table_write_pending <= 1'b1;
    end else if (issue_table_write) begin
      table_write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_read_pending <= 1'b0;
    end else if (table_read_start) begin
      table_read_pending <= 1'b1;
    end else if (good_valid & ~entry_sweep) begin
      table_read_pending <= 1'b0;
    end
  end

  clock_gate u_command_gate (
    .CLK  (clk),
    .ENA  (table_write_start | table_read_start),
    .SE   (scan_en),
    .GCLK (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_index <= table_index;
    command_data <= table_data;
    command_inject <= inject_mask;
    command_pattern <= inject_pattern;
  end

  assign table_busy = table_write_pending | table_read_pending;

  // fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_busy <= 1'b0;
    end else if (fill_start) begin
      fill_busy <= (fill_first <= fill_last);
    end else if (issue_fill & (fill_index == fill_final)) begin
      fill_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_index <= fill_first;
    end else if (issue_fill) begin
      fill_index <= fill_index + 1'b1;
    end
  end

  clock_gate u_fill_gate (
    .CLK  (clk),
    .ENA  (fill_start),
    .SE   (scan_en),
    .GCLK (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_final <= fill_last;
    fill_data <= table_data;
  end

  // A commit asks for one decision on every entry with the new liveness.
  // A decision whose liveness was sampled at the commit's own edge is older
  // than the commit, so the commit wins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_remaining <= '0;
    end else if (!sweep_enable) begin
      sweep_remaining <= '0;
    end else if (committing) begin
      sweep_remaining <= SWEEP_BITS'(ENTRIES);
    end else if (good_valid & entry_sweep & (sweep_remaining != '0)) begin
      sweep_remaining <= sweep_remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_position <= '0;
    end else if (good_valid & entry_sweep) begin
      sweep_position <= entry_index + 1'b1;
    end
  end

  assign sweep_active = (sweep_remaining != '0) | (entry_busy & entry_sweep) | write_waiting;

  // One operation per frame. A decided write goes first, then table
  // commands, fill and sweep, so that nothing else is written between an
  // entry's read and its write. A promotion therefore reaches the pipes'
  // buffers at most twelve cycles after its liveness sample and the SRAMs
  // two cycles later, too soon for the four-bit epoch to wrap.
  assign idle = ~entry_busy & ~write_waiting;
  assign issue_decision = issue_slot & write_waiting;
  assign issue_table_write = issue_slot & idle & table_write_pending;
  assign issue_table_read = issue_slot & idle & ~table_write_pending & table_read_pending;
  assign issue_fill = issue_slot & idle & ~table_busy & fill_busy;
  assign issue_sweep = issue_slot & idle & ~table_busy & ~fill_busy & sweep_enable & ((sweep_remaining != '0) | scrub);
  assign issue = issue_decision | issue_table_write | issue_table_read | issue_fill | issue_sweep;

  // The operands follow the same order from state alone, so that the frame
  // phase reaches only the clock gate of the output register.
  always_comb begin
    if (write_waiting) begin
      issue_index = decision_index;
      issue_payload = decision_data;
    end else if (table_busy) begin
      issue_index = command_index;
      issue_payload = command_data;
    end else if (fill_busy) begin
      issue_index = fill_index;
      issue_payload = fill_data;
    end else begin
      issue_index = sweep_position;
      issue_payload = command_data;
    end
  end

  ecc_encode u_encode (
    .payload  (issue_payload),
    .codeword (issue_codeword)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      maint_valid <= 1'b0;
      promotion <= 1'b0;
    end else begin
      maint_valid <= issue;
      promotion <= issue_decision & decision_promote;
    end
  end

  clock_gate u_issue_gate (
    .CLK  (clk),
    .ENA  (issue),
    .SE   (scan_en),
    .GCLK (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    maint_write <= ~(issue_table_read | issue_sweep);
    maint_promote <= issue_decision & decision_promote;
    maint_epoch <= decision_epoch;
    maint_index <= issue_index;
    maint_codeword <= issue_codeword;
    maint_flip <= command_pattern;
    maint_flip_select <= (~write_waiting & table_write_pending) ? command_inject : '0;
  end

  // entry in progress
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_busy <= 1'b0;
    end else if (issue_table_read | issue_sweep) begin
      entry_busy <= 1'b1;
    end else if (good_valid & ~entry_sweep) begin
      entry_busy <= 1'b0;
    end else if (sample_valid) begin
      entry_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_table_read | issue_sweep) begin
      entry_sweep <= issue_sweep;
      entry_index <= issue_index;
    end
  end

  // The replicas arrive together from the pipes' read-back registers and
  // stay here until the next read, so the vote stages below run free and
  // only their valid bits are timed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
      select_valid <= 1'b0;
      good_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      capture_valid <= |read_valid;
      compare_valid <= capture_valid;
      select_valid <= compare_valid;
      good_valid <= select_valid;
      sample_valid <= good_valid & entry_sweep;
    end
  end

  clock_gate u_capture_gate (
    .CLK  (clk),
    .ENA  (|read_valid),
    .SE   (scan_en),
    .GCLK (capture_clk)
  );

  for (genvar p = 0; p < PIPES; p++) begin : g_capture
    always_ff @(posedge capture_clk) begin
      captured_data[p] <= read_data[p*PAYLOAD_BITS +: PAYLOAD_BITS];
      captured_status[p] <= read_status[2*p +: 2];
    end
  end

  // compare stage
  for (genvar p = 0; p < PIPES; p++) begin : g_compare
    always_ff @(posedge clk) begin
      readable[p] <= (captured_status[p] == STATUS_CLEAN) | (captured_status[p] == STATUS_CORRECTED);
      clean[p] <= captured_status[p] == STATUS_CLEAN;
    end

    for (genvar q = p + 1; q < PIPES; q++) begin : g_pair
      always_ff @(posedge clk) begin
        same[p][q] <= captured_data[p] == captured_data[q];
      end
    end

    for (genvar q = 0; q < PIPES; q++) begin : g_match
      if (q == p) begin : g_self
        assign agree[p][q] = 1'b1;
      end else if (q > p) begin : g_above
        assign agree[p][q] = same[p][q];
      end else begin : g_below
        assign agree[p][q] = same[q][p];
      end
    end
  end

  // Select stage. The good copy is the value held by the most readable
  // replicas; among equal counts the lowest pipe holding one of them wins.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      support[p] = '0;
      for (int q = 0; q < PIPES; q++) begin
        if (readable[p] & readable[q] & agree[p][q]) begin
          support[p] = support[p] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      winner_next[p] = readable[p];
      for (int q = 0; q < p; q++) begin
        if (support[p] <= support[q]) begin
          winner_next[p] = 1'b0;
        end
      end
      for (int q = p + 1; q < PIPES; q++) begin
        if (support[p] < support[q]) begin
          winner_next[p] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    winner <= winner_next;
    any_readable <= |readable;
  end

  // good stage
  always_comb begin
    good_next = '0;
    repair_next = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      good_next = good_next | (captured_data[p] & {PAYLOAD_BITS{winner[p]}});
      repair_next = repair_next | ~clean[p] | ~|(winner & agree[p]);
    end
  end

  always_ff @(posedge clk) begin
    good <= good_next;
    good_readable <= any_readable;
    repair <= repair_next;
  end

  // A table read ends with the vote. Its good copy is kept only when some
  // replica was readable.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_read_data <= '0;
      table_read_status <= '0;
    end else if (good_valid & ~entry_sweep) begin
      if (good_readable) begin
        table_read_data <= good;
      end
      for (int p = 0; p < PIPES; p++) begin
        table_read_status[2*p +: 2] <= captured_status[p];
      end
    end
  end

  // Liveness sample. The group words and the epoch are taken at one edge,
  // so the decision and its epoch belong to the same liveness.
  assign primary_path = good[PRIMARY_PATH_LSB +: PATH_ID_BITS];
  assign backup_path = good[BACKUP_PATH_LSB +: PATH_ID_BITS];

  always_comb begin
    primary_group_next = '0;
    backup_group_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (primary_path[PATH_ID_BITS-1:OFFSET_BITS] == GROUP_BITS'(g)) begin
        primary_group_next = master_live[g*GROUP_SIZE +: GROUP_SIZE];
      end
      if (backup_path[PATH_ID_BITS-1:OFFSET_BITS] == GROUP_BITS'(g)) begin
        backup_group_next = master_live[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  always_ff @(posedge clk) begin
    primary_group <= primary_group_next;
    backup_group <= backup_group_next;
    sample_epoch <= master_epoch;
  end

  // decision
  assign primary_live = primary_group[primary_path[OFFSET_BITS-1:0]];
  assign backup_live = backup_group[backup_path[OFFSET_BITS-1:0]];
  assign promote = good_readable & good[ENTRY_VALID_BIT] & good[BACKUP_VALID_BIT] & ~primary_live & backup_live;
  assign decide = sample_valid & (promote | (good_readable & repair));

  assign promoted[PRIMARY_ADJ_LSB +: ADJ_BITS] = good[BACKUP_ADJ_LSB +: ADJ_BITS];
  assign promoted[BACKUP_ADJ_LSB +: ADJ_BITS] = good[BACKUP_ADJ_LSB +: ADJ_BITS];
  assign promoted[PRIMARY_PATH_LSB +: PATH_ID_BITS] = backup_path;
  assign promoted[BACKUP_PATH_LSB +: PATH_ID_BITS] = backup_path;
  assign promoted[BACKUP_VALID_BIT] = 1'b0;
  assign promoted[ENTRY_VALID_BIT] = good[ENTRY_VALID_BIT];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_waiting <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      if (decide) begin
        write_waiting <= 1'b1;
      end else if (issue_decision) begin
        write_waiting <= 1'b0;
      end
      mismatch <= sample_valid & good_readable & repair;
    end
  end

  clock_gate u_decision_gate (
    .CLK  (clk),
    .ENA  (sample_valid),
    .SE   (scan_en),
    .GCLK (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_promote <= promote;
    decision_epoch <= sample_epoch;
    decision_index <= entry_index;
    decision_data <= promote ? promoted : good;
  end

endmodule
