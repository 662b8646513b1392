module ecc_decode
  import failover_pkg::*;
(
  input  logic [CODEWORD_BITS-1:0] codeword,
  output logic [PAYLOAD_BITS-1:0]  payload,
  output logic                     corrected,
  output logic                     uncorrectable
);

  function automatic logic [CHECK_BITS-1:0][PAYLOAD_BITS-1:0] row_masks();
    logic [CHECK_BITS-1:0] column;
    row_masks = '0;
    for (int position = 0; position < PAYLOAD_BITS; position++) begin
      column = HSIAO_COLUMNS[position];
      for (int row = 0; row < CHECK_BITS; row++) begin
        row_masks[row][position] = column[row];
      end
    end
  endfunction

  localparam logic [CHECK_BITS-1:0][PAYLOAD_BITS-1:0] ROW_MASKS = row_masks();

  logic [PAYLOAD_BITS-1:0] stored;
  logic [CHECK_BITS-1:0]   syndrome;
  logic [PAYLOAD_BITS-1:0] data_error;
  logic [CHECK_BITS-1:0]   check_error;

  assign stored = codeword[PAYLOAD_BITS-1:0];

  // syndrome
  for (genvar row = 0; row < CHECK_BITS; row++) begin : syndrome_row
    assign syndrome[row] = codeword[PAYLOAD_BITS + row] ^ (^(stored & ROW_MASKS[row]));
  end

  // single errors
  for (genvar position = 0; position < PAYLOAD_BITS; position++) begin : data_bit
    assign data_error[position] = syndrome == HSIAO_COLUMNS[position];
  end

  for (genvar row = 0; row < CHECK_BITS; row++) begin : check_bit
    assign check_error[row] = syndrome == CHECK_BITS'(1 << row);
  end

  assign payload = stored ^ data_error;
  assign corrected = (|data_error) || (|check_error);
  assign uncorrectable = (|syndrome) && !corrected;

endmodule
