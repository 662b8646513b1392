`timescale 1ns / 1ps

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

`ifdef SYNC_JITTER
  // A change that reaches the input less than SYNC_WINDOW ns before an edge
  // may settle either way, so it is taken at that edge or at the next one,
  // drawn afresh for every change of every instance. The crossing's paths
  // may take up to one clk_core period, so the default window lets changes
  // launched one clk_core cycle apart settle in either order, and keeps
  // changes launched two cycles apart in order.
`ifndef SYNC_WINDOW
`define SYNC_WINDOW 1.8
`endif

  realtime changed = 0.0;
  logic late = 1'b0;
  int unsigned late_count = 0;
  int unsigned change_count = 0;

  // Edges rather than any change, because one of the simulators skips a
  // change-sensitive block whose body does not read the signal it waits on.
  always @(posedge data_in or negedge data_in) begin
    changed = $realtime;
  end

  always_ff @(posedge clk) begin
    late <= 1'b0;
    if (data_in !== first_stage && !late && $realtime - changed < `SYNC_WINDOW && $urandom_range(1) == 1) begin
      late <= 1'b1;
      late_count <= late_count + 1;
    end else begin
      first_stage <= data_in;
      if (data_in !== first_stage) begin
        change_count <= change_count + 1;
      end
    end
    data_out <= first_stage;
  end
`else
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end
`endif

endmodule
