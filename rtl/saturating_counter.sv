module saturating_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // A clear and an event at the same edge leave a count of one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else if (increment & ~&count) begin
      count <= count + 1'b1;
    end
  end

endmodule
