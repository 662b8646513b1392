module pipe_maint_buffer
  import failover_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     request_valid,
  input  logic                     request_write,
  input  logic                     request_promote,
  input  logic [EPOCH_BITS-1:0]    request_epoch,
  input  logic [INDEX_BITS-1:0]    request_index,
  input  logic [CODEWORD_BITS-1:0] request_data,
  input  logic                     slot,
  input  logic                     commit,
  output logic                     execute,
  output logic                     held_write,
  output logic [INDEX_BITS-1:0]    held_index,
  output logic [CODEWORD_BITS-1:0] held_data,
  output logic                     forward,
  output logic                     dropped
);

  logic [EPOCH_BITS-1:0] epoch;
  logic                  held_valid;
  logic                  held_promote;
  logic                  request_stale;
  logic                  accept;
  logic                  held_stale;

  // epoch of the liveness in use, one step per commit
  always_ff @(posedge clock) begin
    if (reset) begin
      epoch <= '0;
    end else if (commit) begin
      epoch <= epoch + 1'b1;
    end
  end

  // a commit at this edge drops every promotion decided before it
  assign request_stale = request_promote && (request_epoch != epoch || commit);
  assign accept = request_valid && !request_stale;
  assign held_stale = held_valid && held_promote && commit;
  assign execute = slot && held_valid && !held_stale;
  // A promotion is matched only at the edge at which it is written. Matched
  // earlier, a commit could still drop it after the lookup took it; not
  // matched then, the last lookup before the write would pair the old entry
  // with liveness from after a commit that follows the write.
  assign forward = held_valid && held_write && (!held_promote || execute);

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (accept) begin
      held_valid <= 1'b1;
    end else if (slot || held_stale) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      held_write <= request_write;
      held_promote <= request_promote;
      held_index <= request_index;
      held_data <= request_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dropped <= 1'b0;
    end else begin
      dropped <= (request_valid && request_stale) || held_stale;
    end
  end

endmodule
