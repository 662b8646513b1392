module pipe_table
  import failover_pkg::*;
(
  input  logic                     clock,
  input  logic                     lookup_valid,
  input  logic [INDEX_BITS-1:0]    lookup_index,
  input  logic                     slot,
  input  logic                     slot_execute,
  input  logic                     slot_write,
  input  logic                     forward,
  input  logic [INDEX_BITS-1:0]    held_index,
  input  logic [CODEWORD_BITS-1:0] held_data,
  output logic [CODEWORD_BITS-1:0] word
);

  localparam int BANK_BITS = 2;
  localparam int BANKS = 2 ** BANK_BITS;

  logic [INDEX_BITS-1:0]    access_index;
  logic                     access;
  logic                     write_enable;
  logic [INDEX_BITS-1:0]    read_index;
  logic [CODEWORD_BITS-1:0] bank_data [BANKS];
  logic                     match;

  // access in the slot comes from the buffer
  assign access_index = slot ? held_index : lookup_index;
  assign access = lookup_valid || slot_execute;
  assign write_enable = slot_execute && slot_write;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_macro
    logic enable;

    assign enable = access && access_index[BANK_BITS-1:0] == BANK_BITS'(bank);

    sram_256x64 u_sram (
      .rd_out  (bank_data[bank]),
      .addr_in (access_index[INDEX_BITS-1:BANK_BITS]),
      .we_in   (write_enable),
      .wd_in   (held_data),
      .clk     (clock),
      .ce_in   (enable)
    );
  end

  always_ff @(posedge clock) begin
    read_index <= access_index;
  end

  // bank select and address match
  assign match = forward && held_index == read_index;

  always_ff @(posedge clock) begin
    if (match) begin
      word <= held_data;
    end else begin
      word <= bank_data[read_index[BANK_BITS-1:0]];
    end
  end

endmodule
