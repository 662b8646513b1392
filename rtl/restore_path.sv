module restore_path
  import failover_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       register_valid,
  input  logic                       register_write,
  input  logic [11:0]                register_address,
  input  logic [31:0]                register_wdata,
  output logic [31:0]                response_data,
  output logic                       response_hit,
  output logic                       response_error,
  input  logic                       fault_beat,
  input  logic [BEAT_INDEX_BITS-1:0] fault_beat_number,
  input  logic [BEAT_BITS-1:0]       fault_mask,
  input  logic                       insert,
  output logic                       pending,
  output logic                       trimmed,
  output logic [BEAT_INDEX_BITS-1:0] segment,
  output logic [BEAT_BITS-1:0]       mask
);

  localparam int MASK_WORDS = BEAT_BITS / 32;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] SEGMENT_ADDRESS = 12'h050;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h054;
  localparam logic [11:0] MASK_ADDRESS = 12'h060;

  logic                       bus_valid;
  logic                       bus_write;
  logic [11:0]                bus_address;
  logic [31:0]                bus_wdata;
  logic                       bus_clk;
  logic                       write_access;
  logic                       segment_selected;
  logic                       command_selected;
  logic                       mask_selected;
  logic [2:0]                 mask_word;
  logic                       post;
  logic                       post_refused;
  logic [BEAT_INDEX_BITS-1:0] written_segment;
  logic                       trim;
  logic                       bits_removed;
  logic [31:0]                read_value;

  // The register bus comes from the north block and is registered here on
  // arrival, because the decode would not fit behind the spine's length.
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

  // address decode
  assign write_access = bus_valid & bus_write;
  assign segment_selected = bus_address == SEGMENT_ADDRESS;
  assign command_selected = bus_address == COMMAND_ADDRESS;
  assign mask_selected = (bus_address[11:5] == MASK_ADDRESS[11:5]) & (bus_address[1:0] == 2'b00);
  assign mask_word = bus_address[4:2];

  // command
  assign post = write_access & command_selected & bus_wdata[0] & ~pending;
  assign post_refused = write_access & command_selected & bus_wdata[0] & pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else if (post) begin
      pending <= 1'b1;
    end else if (insert) begin
      pending <= 1'b0;
    end
  end

  // The registers as written are kept apart from the restore that was
  // posted from them, which a newer link-down may trim while it waits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_segment <= '0;
    end else if (write_access & segment_selected) begin
      written_segment <= bus_wdata[BEAT_INDEX_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment <= '0;
    end else if (post) begin
      segment <= written_segment;
    end
  end

  // Every fault-monitor beat of the waiting segment, framed or not, takes
  // its paths out of the restore, so that an older restore never revives a
  // path that a newer event cleared.
  assign trim = fault_beat & pending & (fault_beat_number == segment);
  assign bits_removed = |(mask & fault_mask);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trimmed <= 1'b0;
    end else if (trim & bits_removed) begin
      trimmed <= 1'b1;
    end else if (write_access & (bus_address == STATUS_ADDRESS) & bus_wdata[4]) begin
      trimmed <= 1'b0;
    end
  end

  // mask words
  for (genvar w = 0; w < MASK_WORDS; w++) begin : g_word
    logic        word_write;
    logic        written_load;
    logic        written_clk;
    logic [31:0] written;
    logic        applied_load;
    logic        applied_clk;
    logic [31:0] applied;

    assign word_write = write_access & mask_selected & (mask_word == 3'(w));
    assign written_load = word_write | ~reset_n;

    clock_gate u_written_gate (
      .CLK  (clk),
      .ENA  (written_load),
      .SE   (scan_en),
      .GCLK (written_clk)
    );

    always_ff @(posedge written_clk) begin
      if (!reset_n) begin
        written <= '0;
      end else begin
        written <= bus_wdata;
      end
    end

    assign applied_load = (word_write & ~pending) | post | trim | ~reset_n;

    clock_gate u_applied_gate (
      .CLK  (clk),
      .ENA  (applied_load),
      .SE   (scan_en),
      .GCLK (applied_clk)
    );

    always_ff @(posedge applied_clk) begin
      if (!reset_n) begin
        applied <= '0;
      end else if (trim) begin
        applied <= applied & ~fault_mask[32*w +: 32];
      end else if (post) begin
        applied <= written;
      end else begin
        applied <= bus_wdata;
      end
    end

    assign mask[32*w +: 32] = applied;
  end

  // read-back
  always_comb begin
    read_value = '0;
    if (segment_selected) begin
      read_value[BEAT_INDEX_BITS-1:0] = written_segment;
    end
    if (mask_selected) begin
      read_value = mask[32*mask_word +: 32];
    end
  end

  // The answer is held until the next access, and needs no reset because
  // it is only taken after an access.
  always_ff @(posedge clk) begin
    if (bus_valid) begin
      response_data <= bus_write ? '0 : read_value;
      response_hit <= segment_selected | command_selected | mask_selected;
      response_error <= post_refused;
    end
  end

endmodule
