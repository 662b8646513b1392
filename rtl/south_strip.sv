module south_strip
  import failover_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_in_n,
  input  logic                       reset_async_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic                       event_valid,
  input  logic                       event_last,
  input  logic [BEAT_BITS-1:0]       event_mask,
  output logic                       event_ready,
  input  logic                       register_valid,
  input  logic                       register_write,
  input  logic [11:0]                register_address,
  input  logic [31:0]                register_wdata,
  output logic [31:0]                response_data,
  output logic                       response_hit,
  output logic                       response_error,
  output logic                       restore_pending,
  output logic                       restore_trimmed,
  output logic                       framing_error,
  output logic                       beat_valid,
  output logic [BEAT_INDEX_BITS-1:0] beat_number,
  output logic                       beat_set,
  output logic                       beat_commit,
  output logic                       beat_abort,
  output logic [BEAT_BITS-1:0]       beat_mask
);

  localparam logic [BEAT_INDEX_BITS-1:0] FINAL_BEAT = BEAT_INDEX_BITS'(BEATS - 1);

  logic                       reset_n;
  logic                       ready;
  logic                       core_gate_n;
  logic                       reset_port_n;
  logic                       accept;
  logic                       data_clk;
  logic                       held_valid;
  logic                       held_last;
  logic [BEAT_BITS-1:0]       held_mask;
  logic [BEAT_INDEX_BITS-1:0] beat_count;
  logic                       applied;
  logic                       insert;
  logic [BEAT_INDEX_BITS-1:0] restore_segment;
  logic [BEAT_BITS-1:0]       restore_mask;

  // The ready port has its own copy of the reset stage, away from the
  // reset's fan-out.
  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
    ready <= reset_in_n;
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

  // E0 port register. The gate also holds acceptance off, as the port
  // shows, after a reset pulse that no edge sampled.
  assign event_ready = ready & core_gate_n & reset_port_n;
  assign accept = event_valid & reset_n & core_gate_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= event_valid & core_gate_n;
    end
  end

  clock_gate u_data_gate (
    .CLK  (clk),
    .ENA  (accept),
    .SE   (scan_en),
    .GCLK (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_last <= event_last;
    held_mask <= event_mask;
  end

  // framing check
  assign framing_error = held_valid & (held_last ^ (beat_count == FINAL_BEAT));
  assign applied = held_valid & ~framing_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
    end else if (held_valid) begin
      if (held_last | framing_error) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // A restore takes the beat bus only between fault-monitor events.
  assign insert = restore_pending & ~held_valid & (beat_count == '0);

  assign beat_valid = applied | insert;
  assign beat_number = held_valid ? beat_count : restore_segment;
  assign beat_set = insert;
  assign beat_commit = (applied & held_last) | insert;
  assign beat_abort = framing_error;
  assign beat_mask = held_valid ? held_mask : restore_mask;

  restore_path u_restore (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .register_valid    (register_valid),
    .register_write    (register_write),
    .register_address  (register_address),
    .register_wdata    (register_wdata),
    .response_data     (response_data),
    .response_hit      (response_hit),
    .response_error    (response_error),
    .fault_beat        (held_valid),
    .fault_beat_number (beat_count),
    .fault_mask        (held_mask),
    .insert            (insert),
    .pending           (restore_pending),
    .trimmed           (restore_trimmed),
    .segment           (restore_segment),
    .mask              (restore_mask)
  );

endmodule
