module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic        apb_reset_request,
  input  logic        apb_reset_ack,
  input  logic        core_reset_request,
  output logic        core_reset_ack,
  input  logic        core_hold
);

  logic gate_n;
  logic synchronized_n;
  logic reset_n;
  logic own_hold;
  logic own_clear;
  logic toggle_reset_n;
  logic held_by_core;
  logic core_hold_seen;
  logic response_seen;
  logic half_reset_n;
  logic blocked;
  logic access;
  logic start;
  logic waiting;
  logic answered;
  logic finish;
  logic pready;
  logic request_clk;
  logic read_load;
  logic read_clk;

  // resets
  reset_sync u_gate (
    .clk         (apb_clk),
    .reset_in_n  (apb_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (gate_n)
  );

  sync_2ff u_reset (
    .clk      (apb_clk),
    .data_in  (apb_rst_n),
    .data_out (synchronized_n)
  );

  assign reset_n = synchronized_n | scan_mode;

  // crossing reset handshake
  reset_handshake u_handshake (
    .clk            (apb_clk),
    .reset_n        (reset_n),
    .remote_request (core_reset_request),
    .remote_ack     (apb_reset_ack),
    .local_request  (apb_reset_request),
    .local_ack      (core_reset_ack),
    .local_hold     (own_hold),
    .local_clear    (own_clear),
    .remote_hold    (held_by_core)
  );

  sync_2ff u_core_hold_sync (
    .clk      (apb_clk),
    .data_in  (core_hold),
    .data_out (core_hold_seen)
  );

  sync_2ff u_response_sync (
    .clk      (apb_clk),
    .data_in  (response_toggle),
    .data_out (response_seen)
  );

  assign half_reset_n = reset_n & ~own_hold & ~held_by_core;
  assign toggle_reset_n = ~own_clear & ~held_by_core;
  assign blocked = ~reset_n | own_hold | own_clear | held_by_core | core_hold_seen;

  // transfer control
  assign access = apb_psel & apb_penable & ~pready;
  assign start = access & ~blocked & ~waiting;
  assign answered = waiting & (response_seen == request_toggle);
  assign finish = (access & blocked) | answered;

  always_ff @(posedge apb_clk) begin
    if (!half_reset_n) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end else if (finish) begin
      waiting <= 1'b0;
    end
  end

  // The request toggle is cleared only once the core half has been told
  // to hold, so that the core never takes the clear for a new request.
  always_ff @(posedge apb_clk) begin
    if (!toggle_reset_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // An access waiting when the crossing goes into hold is answered here
  // with an error, because the hold has cleared the request toggle.
  // An answer that the reset gate hides is held until the gate opens. An
  // APB reset pulse between two edges closes the gate but never reaches
  // the synchronized reset, and the master then still waits for it.
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (gate_n | ~pready) begin
      pready <= finish;
      apb_pslverr <= finish & (blocked | response_error);
    end
  end

  assign apb_pready = pready & gate_n;

  // held request
  clock_gate u_request_gate (
    .CLK  (apb_clk),
    .ENA  (start),
    .SE   (scan_en),
    .GCLK (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr;
    request_wdata <= apb_pwdata;
  end

  // read data
  assign read_load = finish | ~reset_n;

  clock_gate u_read_gate (
    .CLK  (apb_clk),
    .ENA  (read_load),
    .SE   (scan_en),
    .GCLK (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n | blocked) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_data;
    end
  end

endmodule
