// The difference between release 1.1 and 1.2 at the status registers, in
// terms of nets that release 1.1's layout already has (bind.tsv): the STATUS
// decode of the read multiplexer, from the registered bus address, serves
// the read term and the clear alike. Synthesis maps the patch onto the spare
// cell types, and eco_plan.py puts each gate on a spare.
module status_sticky_patch (
  input  logic       selected,
  input  logic       selected_n,
  input  logic       write_access,
  input  logic       valid,
  input  logic       write_n,
  input  logic       wdata_n,
  input  logic [7:0] pulse_n,
  input  logic       sticky_n,
  input  logic       in_reset,
  input  logic       word_d,
  output logic       sticky_d,
  output logic       word_d_new
);
  logic clear;
  logic read_term;

  assign clear = write_access & selected & ~wdata_n;
  assign sticky_d = ~in_reset & (~&pulse_n | (~sticky_n & ~clear));
  assign read_term = valid & write_n & ~selected_n & ~sticky_n;

  // word_d is the late input, so the OR into it is one gate
  AO22x1_ASAP7_75t_L u_read_or (
    .A1 (word_d),
    .A2 (word_d),
    .B1 (read_term),
    .B2 (read_term),
    .Y  (word_d_new)
  );
endmodule
