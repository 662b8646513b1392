module status_registers
  import failover_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     register_valid,
  input  logic                     register_write,
  input  logic [11:0]              register_address,
  input  logic [31:0]              register_wdata,
  output logic [31:0]              response_data,
  output logic                     response_hit,
  output logic                     response_error,
  input  logic [PATHS-1:0]         master_live,
  input  logic [EPOCH_BITS-1:0]    master_epoch,
  input  logic                     table_busy,
  input  logic                     fill_busy,
  input  logic                     sweep_active,
  input  logic                     restore_pending,
  input  logic                     restore_trimmed,
  input  logic [PAYLOAD_BITS-1:0]  table_read_data,
  input  logic [2*PIPES-1:0]       table_read_status,
  input  logic [PIPES-1:0]         ecc_corrected,
  input  logic [PIPES-1:0]         ecc_uncorrectable,
  input  logic [PIPES-1:0]         promotion_dropped,
  input  logic                     framing_error,
  input  logic                     mismatch,
  input  logic                     promotion,
  output logic                     sweep_enable,
  output logic                     scrub,
  output logic [INDEX_BITS-1:0]    table_index,
  output logic [PAYLOAD_BITS-1:0]  table_data,
  output logic                     table_write_start,
  output logic                     table_read_start,
  output logic [INDEX_BITS-1:0]    fill_first,
  output logic [INDEX_BITS-1:0]    fill_last,
  output logic                     fill_start,
  output logic [PIPES-1:0]         inject_mask,
  output logic [CODEWORD_BITS-1:0] inject_pattern
);

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] TABLE_INDEX_ADDRESS = 12'h010;
  localparam logic [11:0] TABLE_DATA_LOW_ADDRESS = 12'h014;
  localparam logic [11:0] TABLE_DATA_HIGH_ADDRESS = 12'h018;
  localparam logic [11:0] TABLE_COMMAND_ADDRESS = 12'h01C;
  localparam logic [11:0] TABLE_READ_LOW_ADDRESS = 12'h020;
  localparam logic [11:0] TABLE_READ_HIGH_ADDRESS = 12'h024;
  localparam logic [11:0] TABLE_READ_STATUS_ADDRESS = 12'h028;
  localparam logic [11:0] FILL_FIRST_ADDRESS = 12'h030;
  localparam logic [11:0] FILL_LAST_ADDRESS = 12'h034;
  localparam logic [11:0] FILL_COMMAND_ADDRESS = 12'h038;
  localparam logic [11:0] INJECT_MASK_ADDRESS = 12'h040;
  localparam logic [11:0] INJECT_LOW_ADDRESS = 12'h044;
  localparam logic [11:0] INJECT_HIGH_ADDRESS = 12'h048;
  localparam logic [11:0] MISMATCHES_ADDRESS = 12'h140;
  localparam logic [11:0] FRAMING_ADDRESS = 12'h144;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h148;
  localparam logic [11:0] PROMOTIONS_ADDRESS = 12'h14C;
  localparam logic [15:0] IDENTITY = 16'h464F;
  localparam int LIVE_WORDS = PATHS / 32;
  localparam int LIVE_WORD_BITS = $clog2(LIVE_WORDS);
  localparam int HIGH_BITS = PAYLOAD_BITS - 32;

  logic                      bus_valid;
  logic                      bus_write;
  logic [11:0]               bus_address;
  logic [31:0]               bus_wdata;
  logic                      bus_clk;
  logic                      write_access;
  logic                      table_command;
  logic                      fill_command;
  logic                      table_refused;
  logic                      fill_refused;
  logic                      counter_selected;
  logic [2:0]                counter_pipe;
  logic                      live_selected;
  logic [LIVE_WORD_BITS-1:0] live_word;
  logic                      table_low_write;
  logic                      table_high_write;
  logic                      inject_low_write;
  logic                      inject_high_write;
  logic [31:0]               table_low;
  logic [HIGH_BITS-1:0]      table_high;
  logic [31:0]               inject_low;
  logic [31:0]               inject_high;
  logic                      table_low_clk;
  logic                      table_high_clk;
  logic                      inject_low_clk;
  logic                      inject_high_clk;
  logic [PIPES-1:0]          corrected_seen;
  logic [PIPES-1:0]          uncorrectable_seen;
  logic                      status_selected;
  logic                      uncorrectable_sticky;
  logic                      dropped_seen;
  logic                      framing_seen;
  logic [15:0]               corrected_count [PIPES];
  logic [15:0]               uncorrectable_count [PIPES];
  logic [15:0]               mismatch_count;
  logic [15:0]               framing_count;
  logic [15:0]               dropped_count;
  logic [15:0]               promotion_count;
  logic [2*PIPES+3:0]        counter_clear;
  logic [31:0]               register_value;
  logic                      register_hit;
  logic [31:0]               register_word;
  logic [31:0]               counter_word;
  logic [31:0]               live_value;
  logic [31:0]               live_word_value;

  // The register bus is registered on arrival, as in the south block, so
  // that the decode and the read-back have a whole cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= register_valid;
    end
  end

  clock_gate u_bus_gate (
    .CLK  (clk),
    .ENA  (register_valid),
    .SE   (scan_en),
    .GCLK (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_write <= register_write;
    bus_address <= register_address;
    bus_wdata <= register_wdata;
  end

  // decode
  assign write_access = bus_valid & bus_write;
  assign table_command = write_access & (bus_address == TABLE_COMMAND_ADDRESS);
  assign fill_command = write_access & (bus_address == FILL_COMMAND_ADDRESS);
  assign counter_selected = (bus_address[11:6] == 6'b000100) & (bus_address[1:0] == 2'b00);
  assign counter_pipe = bus_address[5:3];
  assign live_selected = (bus_address[11:10] == 2'b01) & (bus_address[1:0] == 2'b00) & (bus_address[9:2] < 8'(LIVE_WORDS));
  assign live_word = bus_address[2 +: LIVE_WORD_BITS];
  assign status_selected = bus_address == STATUS_ADDRESS;

  // commands
  assign table_write_start = table_command & (bus_wdata[1:0] == 2'b01) & ~table_busy;
  assign table_read_start = table_command & (bus_wdata[1:0] == 2'b10) & ~table_busy;
  assign table_refused = table_command & (bus_wdata[1:0] != 2'b00) & (table_busy | (bus_wdata[1:0] == 2'b11));
  assign fill_start = fill_command & bus_wdata[0] & ~fill_busy;
  assign fill_refused = fill_command & bus_wdata[0] & fill_busy;

  // control and command operands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_enable <= 1'b1;
      scrub <= 1'b0;
      table_index <= '0;
      fill_first <= '0;
      fill_last <= '0;
    end else if (write_access) begin
      case (bus_address)
        CONTROL_ADDRESS: begin
          sweep_enable <= bus_wdata[0];
          scrub <= bus_wdata[1];
        end
        TABLE_INDEX_ADDRESS: table_index <= bus_wdata[INDEX_BITS-1:0];
        FILL_FIRST_ADDRESS: fill_first <= bus_wdata[INDEX_BITS-1:0];
        FILL_LAST_ADDRESS: fill_last <= bus_wdata[INDEX_BITS-1:0];
        default: ;
      endcase
    end
  end

  // The walker takes the operands of a table write with the command, so
  // the mask clears at that edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_mask <= '0;
    end else if (table_write_start) begin
      inject_mask <= '0;
    end else if (write_access & (bus_address == INJECT_MASK_ADDRESS)) begin
      inject_mask <= bus_wdata[PIPES-1:0];
    end
  end

  // wide operands
  assign table_low_write = write_access & (bus_address == TABLE_DATA_LOW_ADDRESS);
  assign table_high_write = write_access & (bus_address == TABLE_DATA_HIGH_ADDRESS);
  assign inject_low_write = write_access & (bus_address == INJECT_LOW_ADDRESS);
  assign inject_high_write = write_access & (bus_address == INJECT_HIGH_ADDRESS);

  clock_gate u_table_low_gate (
    .CLK  (clk),
    .ENA  (table_low_write | ~reset_n),
    .SE   (scan_en),
    .GCLK (table_low_clk)
  );

  clock_gate u_table_high_gate (
    .CLK  (clk),
    .ENA  (table_high_write | ~reset_n),
    .SE   (scan_en),
    .GCLK (table_high_clk)
  );

  clock_gate u_inject_low_gate (
    .CLK  (clk),
    .ENA  (inject_low_write | ~reset_n),
    .SE   (scan_en),
    .GCLK (inject_low_clk)
  );

  clock_gate u_inject_high_gate (
    .CLK  (clk),
    .ENA  (inject_high_write | ~reset_n),
    .SE   (scan_en),
    .GCLK (inject_high_clk)
  );

  always_ff @(posedge table_low_clk) begin
    if (!reset_n) begin
      table_low <= '0;
    end else begin
      table_low <= bus_wdata;
    end
  end

  always_ff @(posedge table_high_clk) begin
    if (!reset_n) begin
      table_high <= '0;
    end else begin
      table_high <= bus_wdata[HIGH_BITS-1:0];
    end
  end

  always_ff @(posedge inject_low_clk) begin
    if (!reset_n) begin
      inject_low <= '0;
    end else begin
      inject_low <= bus_wdata;
    end
  end

  always_ff @(posedge inject_high_clk) begin
    if (!reset_n) begin
      inject_high <= '0;
    end else begin
      inject_high <= bus_wdata;
    end
  end

  assign table_data = {table_high, table_low};
  assign inject_pattern = {inject_high, inject_low};

  // Pulses from the partitions and the south strip come from far away and
  // are registered here before they are counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      dropped_seen <= 1'b0;
      framing_seen <= 1'b0;
    end else begin
      corrected_seen <= ecc_corrected;
      uncorrectable_seen <= ecc_uncorrectable;
      dropped_seen <= |promotion_dropped;
      framing_seen <= framing_error;
    end
  end

  // STATUS.uncorrectable_seen is set by any pipe's registered uncorrectable
  // pulse, the one that its counter counts, and cleared by a STATUS write
  // with bit 5 at 1. A pulse in the cycle of the clearing write wins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      uncorrectable_sticky <= 1'b0;
    end else begin
      uncorrectable_sticky <= (|uncorrectable_seen) | (uncorrectable_sticky & ~(write_access & status_selected & bus_wdata[5]));
    end
  end

  // Counter clears are registered from the decode, so that the decode and
  // the saturating increment do not share a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_clear <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        counter_clear[2*p] <= write_access & counter_selected & (counter_pipe == 3'(p)) & ~bus_address[2];
        counter_clear[2*p+1] <= write_access & counter_selected & (counter_pipe == 3'(p)) & bus_address[2];
      end
      counter_clear[2*PIPES] <= write_access & (bus_address == MISMATCHES_ADDRESS);
      counter_clear[2*PIPES+1] <= write_access & (bus_address == FRAMING_ADDRESS);
      counter_clear[2*PIPES+2] <= write_access & (bus_address == DROPPED_ADDRESS);
      counter_clear[2*PIPES+3] <= write_access & (bus_address == PROMOTIONS_ADDRESS);
    end
  end

  // counters
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_count
    saturating_counter u_corrected (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (counter_clear[2*p]),
      .increment (corrected_seen[p]),
      .count     (corrected_count[p])
    );

    saturating_counter u_uncorrectable (
      .clk       (clk),
      .reset_n   (reset_n),
      .clear     (counter_clear[2*p+1]),
      .increment (uncorrectable_seen[p]),
      .count     (uncorrectable_count[p])
    );
  end

  saturating_counter u_mismatches (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (counter_clear[2*PIPES]),
    .increment (mismatch),
    .count     (mismatch_count)
  );

  saturating_counter u_framing (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (counter_clear[2*PIPES+1]),
    .increment (framing_seen),
    .count     (framing_count)
  );

  saturating_counter u_dropped (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (counter_clear[2*PIPES+2]),
    .increment (dropped_seen),
    .count     (dropped_count)
  );

  saturating_counter u_promotions (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (counter_clear[2*PIPES+3]),
    .increment (promotion),
    .count     (promotion_count)
  );

  // read-back
  always_comb begin
    register_value = '0;
    register_hit = 1'b1;
    case (bus_address)
      ID_ADDRESS: register_value = {IDENTITY, 16'(PATHS)};
      CONTROL_ADDRESS: register_value = {30'b0, scrub, sweep_enable};
      STATUS_ADDRESS: register_value = {20'b0, master_epoch, 2'b0, uncorrectable_sticky, restore_trimmed, sweep_active, restore_pending, fill_busy, table_busy};
      TABLE_INDEX_ADDRESS: register_value = 32'(table_index);
      TABLE_DATA_LOW_ADDRESS: register_value = table_data[31:0];
      TABLE_DATA_HIGH_ADDRESS: register_value = 32'(table_data[PAYLOAD_BITS-1:32]);
      TABLE_COMMAND_ADDRESS: register_value = '0;
      TABLE_READ_LOW_ADDRESS: register_value = table_read_data[31:0];
      TABLE_READ_HIGH_ADDRESS: register_value = 32'(table_read_data[PAYLOAD_BITS-1:32]);
      TABLE_READ_STATUS_ADDRESS: register_value = 32'(table_read_status);
      FILL_FIRST_ADDRESS: register_value = 32'(fill_first);
      FILL_LAST_ADDRESS: register_value = 32'(fill_last);
      FILL_COMMAND_ADDRESS: register_value = '0;
      INJECT_MASK_ADDRESS: register_value = 32'(inject_mask);
      INJECT_LOW_ADDRESS: register_value = inject_pattern[31:0];
      INJECT_HIGH_ADDRESS: register_value = inject_pattern[63:32];
      MISMATCHES_ADDRESS: register_value = 32'(mismatch_count);
      FRAMING_ADDRESS: register_value = 32'(framing_count);
      DROPPED_ADDRESS: register_value = 32'(dropped_count);
      PROMOTIONS_ADDRESS: register_value = 32'(promotion_count);
      default: register_hit = 1'b0;
    endcase
  end

  always_comb begin
    live_value = '0;
    for (int w = 0; w < LIVE_WORDS; w++) begin
      if (live_word == LIVE_WORD_BITS'(w)) begin
        live_value = master_live[32*w +: 32];
      end
    end
  end

  // The answer is held in three words, each zero unless selected, until
  // the next access. It needs no reset because it is only taken after an
  // access.
  always_ff @(posedge clk) begin
    if (bus_valid) begin
      register_word <= bus_write ? '0 : register_value;
      counter_word <= (bus_write | ~counter_selected) ? '0 : (bus_address[2] ? 32'(uncorrectable_count[counter_pipe]) : 32'(corrected_count[counter_pipe]));
      live_word_value <= (bus_write | ~live_selected) ? '0 : live_value;
      response_hit <= register_hit | counter_selected | live_selected;
      response_error <= table_refused | fill_refused;
    end
  end

  assign response_data = register_word | counter_word | live_word_value;

endmodule
