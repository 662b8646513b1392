module west_strip
  import failover_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_in_n,
  input  logic                        reset_async_n,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [PIPES-1:0]            lookup_valid,
  input  logic [PIPES*INDEX_BITS-1:0] lookup_index,
  input  logic [PIPES*TAG_BITS-1:0]   lookup_tag,
  output logic [PIPES-1:0]            lookup_ready,
  output logic [PIPES-1:0]            pipe_valid,
  output logic [PIPES-1:0]            pipe_slot,
  output logic [PIPES*INDEX_BITS-1:0] pipe_index,
  output logic [PIPES*TAG_BITS-1:0]   pipe_tag
);

  localparam int COUNT_BITS = $clog2(SLOT_FRAME);
  localparam logic [COUNT_BITS-1:0] LAST_OPEN_SLOT = COUNT_BITS'(SLOT_FRAME - 2);
  localparam logic [COUNT_BITS-1:0] MAINTENANCE_SLOT = COUNT_BITS'(SLOT_FRAME - 1);

  logic                  reset_n;
  logic                  core_gate_n;
  logic                  reset_port_n;
  logic [COUNT_BITS-1:0] slot_count;
  logic                  next_ready;
  logic                  next_slot;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // Each strip has its own copy of the asynchronous gate, placed beside
  // the ready ports that it gates.
  // The gate opens five edges after the reset is released, at the edge at
  // which the distributed reset lets the ready register go, so that a short
  // reset never shows a ready cycle before the logic behind the port has
  // been reset.
  reset_sync #(
    .STAGES (5)
  ) u_gate (
    .clk         (clk),
    .reset_in_n  (reset_async_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_gate_n)
  );

  // The reset port also gates the ready outputs directly, so that they fall
  // on its assertion through a plain path, which the constraints bound to
  // one period, and not only through the gate's clear pins, whose arcs the
  // timers leave out. While the reset is low the gate is cleared, so the
  // outputs' values are those of the gate alone; scan mode bypasses both.
  assign reset_port_n = reset_async_n | scan_mode;

  // slot counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // Ready is registered from the next cycle's count and reset, so that the
  // port sees a flop and the asynchronous gate only.
  assign next_ready = reset_in_n & ~(reset_n & (slot_count == LAST_OPEN_SLOT));
  assign next_slot = slot_count == MAINTENANCE_SLOT;

  // one L0 bundle per pipe, placed beside that pipe's ports
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic ready;
    logic accept;
    logic data_clk;
    logic [INDEX_BITS-1:0] index;
    logic [TAG_BITS-1:0] tag;

    always_ff @(posedge clk) begin
      ready <= next_ready;
    end

    // The gate also holds acceptance off, as the port shows, after a reset
    // pulse that no edge sampled.
    assign lookup_ready[p] = ready & core_gate_n & reset_port_n;
    assign accept = lookup_valid[p] & ready & core_gate_n;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pipe_valid[p] <= 1'b0;
        pipe_slot[p] <= 1'b0;
      end else begin
        pipe_valid[p] <= accept;
        pipe_slot[p] <= next_slot;
      end
    end

    clock_gate u_data_gate (
      .CLK  (clk),
      .ENA  (accept),
      .SE   (scan_en),
      .GCLK (data_clk)
    );

    always_ff @(posedge data_clk) begin
      index <= lookup_index[p*INDEX_BITS +: INDEX_BITS];
      tag <= lookup_tag[p*TAG_BITS +: TAG_BITS];
    end

    assign pipe_index[p*INDEX_BITS +: INDEX_BITS] = index;
    assign pipe_tag[p*TAG_BITS +: TAG_BITS] = tag;
  end

endmodule
