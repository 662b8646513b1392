module east_strip
  import failover_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_in_n,
  input  logic                      scan_en,
  input  logic [PIPES-1:0]          pipe_valid,
  input  logic [PIPES*ADJ_BITS-1:0] pipe_adjacency,
  input  logic [PIPES*TAG_BITS-1:0] pipe_tag,
  input  logic [PIPES-1:0]          pipe_no_live,
  output logic [PIPES-1:0]          result_valid,
  output logic [PIPES*ADJ_BITS-1:0] result_adjacency,
  output logic [PIPES*TAG_BITS-1:0] result_tag,
  output logic [PIPES-1:0]          result_no_live
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

  // one R0 bundle per pipe
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic load;
    logic data_clk;
    logic [ADJ_BITS-1:0] adjacency;
    logic [TAG_BITS-1:0] tag;
    logic no_live;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        result_valid[p] <= 1'b0;
      end else begin
        result_valid[p] <= pipe_valid[p];
      end
    end

    // The result fields are reset too, so that no result port is unknown
    // after reset whatever the partition holds.
    assign load = pipe_valid[p] | ~reset_n;

    clock_gate u_data_gate (
      .CLK  (clk),
      .ENA  (load),
      .SE   (scan_en),
      .GCLK (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!reset_n) begin
        adjacency <= '0;
        tag <= '0;
        no_live <= 1'b0;
      end else begin
        adjacency <= pipe_adjacency[p*ADJ_BITS +: ADJ_BITS];
        tag <= pipe_tag[p*TAG_BITS +: TAG_BITS];
        no_live <= pipe_no_live[p];
      end
    end

    assign result_adjacency[p*ADJ_BITS +: ADJ_BITS] = adjacency;
    assign result_tag[p*TAG_BITS +: TAG_BITS] = tag;
    assign result_no_live[p] = no_live;
  end

endmodule
