module reset_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic remote_request,
  input  logic remote_ack,
  output logic local_request,
  output logic local_ack,
  output logic local_hold,
  output logic remote_hold
);

  logic request_seen;
  logic ack_seen;
  logic acknowledged;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (remote_request),
    .data_out (request_seen)
  );

  sync_2ff u_ack_sync (
    .clk      (clk),
    .data_in  (remote_ack),
    .data_out (ack_seen)
  );

  // Four-phase request after a reset of this domain. The request is raised
  // only once the previous acknowledge has fallen, so an acknowledge left
  // from an earlier reset is never taken for the answer to this one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_hold <= 1'b1;
      local_request <= 1'b0;
      acknowledged <= 1'b0;
    end else if (local_request) begin
      if (ack_seen) begin
        local_request <= 1'b0;
        acknowledged <= 1'b1;
      end
    end else if (acknowledged) begin
      if (!ack_seen) begin
        acknowledged <= 1'b0;
        local_hold <= 1'b0;
      end
    end else if (local_hold & !ack_seen) begin
      local_request <= 1'b1;
    end
  end

  // answer to the other domain
  assign remote_hold = request_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_ack <= 1'b0;
    end else begin
      local_ack <= request_seen;
    end
  end

endmodule
