module ecc_encode
  import failover_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0]  payload,
  output logic [CODEWORD_BITS-1:0] codeword
);

  // payload bits covered by each check bit
  function automatic logic [CHECK_BITS-1:0][PAYLOAD_BITS-1:0] coverage();
    logic [CHECK_BITS-1:0] column;
    coverage = '0;
    for (int position = 0; position < PAYLOAD_BITS; position++) begin
      column = HSIAO_COLUMNS[position];
      for (int row = 0; row < CHECK_BITS; row++) begin
        coverage[row][position] = column[row];
      end
    end
  endfunction

  localparam logic [CHECK_BITS-1:0][PAYLOAD_BITS-1:0] COVERAGE = coverage();

  logic [CHECK_BITS-1:0] check;

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_check
    assign check[row] = ^(payload & COVERAGE[row]);
  end

  assign codeword = {check, payload};

endmodule
