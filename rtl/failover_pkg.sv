package failover_pkg;

  // sizing
  localparam int PATHS = 1536;
  localparam int PIPES = 8;
  localparam int ENTRIES = 1024;
  localparam int INDEX_BITS = 10;
  localparam int TAG_BITS = 16;
  localparam int ADJ_BITS = 16;
  localparam int PATH_ID_BITS = 11;
  localparam int EPOCH_BITS = 4;
  localparam int BEAT_BITS = 256;
  localparam int BEATS = PATHS / BEAT_BITS;
  localparam int BEAT_INDEX_BITS = 3;
  localparam int SLOT_FRAME = 8;

  // table entry
  localparam int PAYLOAD_BITS = 56;
  localparam int CHECK_BITS = 8;
  localparam int CODEWORD_BITS = 64;
  localparam int PRIMARY_ADJ_LSB = 40;
  localparam int BACKUP_ADJ_LSB = 24;
  localparam int PRIMARY_PATH_LSB = 13;
  localparam int BACKUP_PATH_LSB = 2;
  localparam int BACKUP_VALID_BIT = 1;
  localparam int ENTRY_VALID_BIT = 0;

  // read-back status
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // scan chains
  localparam int PIPE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 5;
  localparam int TOP_APB_CHAINS = 1;
  localparam int TOP_CHAINS = PIPES * PIPE_CHAINS + TOP_CORE_CHAINS + TOP_APB_CHAINS;

  // hsiao (64,56) column of payload bit i: the i-th 8-bit value with three ones
  function automatic logic [7:0] hsiao_column(input int bit_index);
    int found;
    found = 0;
    hsiao_column = 8'h00;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        if (found == bit_index) begin
          hsiao_column = value[7:0];
        end
        found++;
      end
    end
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0][CHECK_BITS-1:0] hsiao_columns();
    for (int bit_index = 0; bit_index < PAYLOAD_BITS; bit_index++) begin
      hsiao_columns[bit_index] = hsiao_column(bit_index);
    end
  endfunction

  localparam logic [PAYLOAD_BITS-1:0][CHECK_BITS-1:0] HSIAO_COLUMNS = hsiao_columns();

endpackage
