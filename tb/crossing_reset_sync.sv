`timescale 1ns / 1ps

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stages;

`ifdef SYNC_JITTER
  // assertion stays asynchronous, only the release may settle one edge late
`ifndef SYNC_WINDOW
`define SYNC_WINDOW 1.8
`endif

  realtime released = 0.0;
  logic late = 1'b0;
  int unsigned late_count = 0;

  always @(posedge reset_in_n) begin
    released = $realtime;
  end

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
      late <= 1'b0;
    end else if (!stages[0] && !late && $realtime - released < `SYNC_WINDOW && $urandom_range(1) == 1) begin
      late <= 1'b1;
      late_count <= late_count + 1;
    end else begin
      late <= 1'b0;
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end
`else
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end
`endif

  assign reset_out_n = stages[STAGES-1] | scan_mode;

endmodule
