module reset_handshake (
  input  logic clk,
  input  logic reset_n,
  input  logic remote_request,
  input  logic remote_ack,
  output logic local_request,
  output logic local_ack,
  output logic local_hold,
  output logic local_clear,
  output logic remote_hold
);

  logic request_seen;
  logic ack_seen;
  logic acknowledged;
  logic cleared;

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

  // Four-phase request after a reset of this domain. It rises while the
  // domain is still in reset, so that the other half is held before this
  // half clears its toggles; an acknowledge left from an earlier reset is
  // let fall first, so that it is never taken for the answer to this one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_hold <= 1'b1;
      acknowledged <= 1'b0;
      if (!ack_seen) begin
        local_request <= 1'b1;
      end
    end else if (local_request) begin
      if (ack_seen && cleared) begin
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

  // The toggles that cross are cleared one cycle after the hold is raised,
  // and the request falls one cycle after they were cleared. Each change
  // then reaches the other domain no earlier than the one before it,
  // although the two pass through separate synchronizers.
  always_ff @(posedge clk) begin
    local_clear <= local_hold;
    cleared <= local_clear;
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
