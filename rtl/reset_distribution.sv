module reset_distribution
  import failover_pkg::*;
(
  input  logic               clk,
  input  logic               reset_in_n,
  input  logic               scan_mode,
  output logic [PIPES/2-1:0] row_reset_n,
  output logic               west_reset_n,
  output logic               east_reset_n,
  output logic               south_reset_n,
  output logic               north_reset_n
);

  logic synchronized_n;
  logic root_reset_n;

  // Assertion is sampled too, not only the release, so that every row and
  // region enters reset at the same edge.
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synchronized_n)
  );

  always_ff @(posedge clk) begin
    root_reset_n <= synchronized_n | scan_mode;
  end

  // Every pipe and every region of the top registers its branch once more
  // at its own edge, so all of them leave reset at the same edge.
  always_ff @(posedge clk) begin
    row_reset_n <= {PIPES/2{root_reset_n}};
    west_reset_n <= root_reset_n;
    east_reset_n <= root_reset_n;
    south_reset_n <= root_reset_n;
    north_reset_n <= root_reset_n;
  end

endmodule
