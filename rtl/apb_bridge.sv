module apb_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        response_toggle,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        core_reset_request,
  input  logic        core_reset_ack,
  input  logic        apb_reset_request,
  output logic        apb_reset_ack,
  output logic        core_hold,
  output logic        register_valid,
  output logic        register_write,
  output logic [11:0] register_address,
  output logic [31:0] register_wdata,
  input  logic [31:0] north_data,
  input  logic        north_hit,
  input  logic        north_error,
  input  logic [31:0] south_data,
  input  logic        south_hit,
  input  logic        south_error
);

  logic held_by_apb;
  logic request_seen;
  logic half_reset_n;
  logic core_clear;
  logic toggle_reset_n;
  logic settling;
  logic reading;
  logic start;
  logic bus_clk;
  logic response_clk;

  // crossing reset handshake
  reset_handshake u_handshake (
    .clk            (clk),
    .reset_n        (reset_n),
    .remote_request (apb_reset_request),
    .remote_ack     (core_reset_ack),
    .local_request  (core_reset_request),
    .local_ack      (apb_reset_ack),
    .local_hold     (core_hold),
    .local_clear    (core_clear),
    .remote_hold    (held_by_apb)
  );

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  assign half_reset_n = reset_n & ~core_hold & ~held_by_apb;
  assign toggle_reset_n = ~core_clear & ~held_by_apb;

  // One access at a time. Both register blocks register the bus on arrival
  // and hold their answers, which are taken two cycles after the bus cycle.
  assign start = (request_seen ^ response_toggle) & ~register_valid & ~settling & ~reading;

  always_ff @(posedge clk) begin
    if (!half_reset_n) begin
      register_valid <= 1'b0;
      settling <= 1'b0;
      reading <= 1'b0;
    end else begin
      register_valid <= start;
      settling <= register_valid;
      reading <= settling;
    end
  end

  // The response toggle is cleared only once the APB half has been told to
  // hold, so that a waiting access is answered with an error and never by
  // the clear.
  always_ff @(posedge clk) begin
    if (!toggle_reset_n) begin
      response_toggle <= 1'b0;
    end else if (reading && half_reset_n) begin
      response_toggle <= ~response_toggle;
    end
  end

  clock_gate u_bus_gate (
    .CLK  (clk),
    .ENA  (start),
    .SE   (scan_en),
    .GCLK (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    register_write <= request_write;
    register_address <= request_address;
    register_wdata <= request_wdata;
  end

  clock_gate u_response_gate (
    .CLK  (clk),
    .ENA  (reading),
    .SE   (scan_en),
    .GCLK (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= north_data | south_data;
    response_error <= ~(north_hit | south_hit) | north_error | south_error;
  end

endmodule
