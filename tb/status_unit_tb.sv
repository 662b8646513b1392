`timescale 1ns / 1ps

module status_unit_tb;

  import failover_pkg::*;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_INDEX = 12'h010;
  localparam logic [11:0] ECC_CORRECTED = 12'h100;
  localparam logic [11:0] ECC_UNCORRECTABLE = 12'h104;
  localparam logic [11:0] UNMAPPED = 12'h00C;
  localparam logic [31:0] SEEN = 32'h20;
  localparam logic [31:0] TRIMMED = 32'h10;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic register_valid = 1'b0;
  logic register_write = 1'b0;
  logic [11:0] register_address = '0;
  logic [31:0] register_wdata = '0;
  logic [31:0] response_data;
  logic response_hit;
  logic response_error;
  logic [EPOCH_BITS-1:0] master_epoch = '0;
  logic restore_trimmed = 1'b0;
  logic [PIPES-1:0] ecc_corrected = '0;
  logic [PIPES-1:0] ecc_uncorrectable = '0;
  logic sweep_enable;
  logic scrub;
  logic [INDEX_BITS-1:0] table_index;
  logic [PAYLOAD_BITS-1:0] table_data;
  logic table_write_start;
  logic table_read_start;
  logic [INDEX_BITS-1:0] fill_first;
  logic [INDEX_BITS-1:0] fill_last;
  logic fill_start;
  logic [PIPES-1:0] inject_mask;
  logic [CODEWORD_BITS-1:0] inject_pattern;

  status_registers dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .register_valid    (register_valid),
    .register_write    (register_write),
    .register_address  (register_address),
    .register_wdata    (register_wdata),
    .response_data     (response_data),
    .response_hit      (response_hit),
    .response_error    (response_error),
    .master_live       ('1),
    .master_epoch      (master_epoch),
    .table_busy        (1'b0),
    .fill_busy         (1'b0),
    .sweep_active      (1'b0),
    .restore_pending   (1'b0),
    .restore_trimmed   (restore_trimmed),
    .table_read_data   ('0),
    .table_read_status ('0),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .promotion_dropped ('0),
    .framing_error     (1'b0),
    .mismatch          (1'b0),
    .promotion         (1'b0),
    .sweep_enable      (sweep_enable),
    .scrub             (scrub),
    .table_index       (table_index),
    .table_data        (table_data),
    .table_write_start (table_write_start),
    .table_read_start  (table_read_start),
    .fill_first        (fill_first),
    .fill_last         (fill_last),
    .fill_start        (fill_start),
    .inject_mask       (inject_mask),
    .inject_pattern    (inject_pattern)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  logic [11:0] others [5] = '{CONTROL, TABLE_INDEX, UNMAPPED, ECC_UNCORRECTABLE, ECC_CORRECTED};

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // One clk cycle: the inputs are driven at the falling edge and taken at the
  // rising edge that ends the task. An access taken at edge A acts at A + 1,
  // and a pulse taken at edge P is counted at P + 1.
  task automatic step(input bit valid = 0, input bit write = 0, input logic [11:0] address = '0,
                      input logic [31:0] wdata = '0, input logic [PIPES-1:0] uncorrectable = '0,
                      input logic [PIPES-1:0] corrected = '0);
    @(negedge clk);
    register_valid = valid;
    register_write = write;
    register_address = address;
    register_wdata = wdata;
    ecc_uncorrectable = uncorrectable;
    ecc_corrected = corrected;
    @(posedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    step(1, 1, address, data);
    idle(2);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    step(1, 0, address);
    step();
    @(negedge clk);
    data = response_data;
  endtask

  task automatic expect_seen(input bit expected, input string what);
    logic [31:0] data;
    read(STATUS, data);
    if (data[5] !== expected) begin
      fail($sformatf("%s: uncorrectable_seen %b, expected %b (STATUS %08h)", what, data[5], expected, data));
    end
  endtask

  task automatic set_seen(input logic [PIPES-1:0] pipes = 8'h01);
    step(.uncorrectable(pipes));
    idle(2);
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset_n = 1'b0;
    idle(2);
    @(negedge clk);
    reset_n = 1'b1;
    idle(2);
  endtask

  // a clearing STATUS write taken at edge A and a pulse taken at edge A + offset
  task automatic clear_against_pulse(input int offset, input bit was_set);
    bit expected;
    string what;
    if (was_set) begin
      set_seen();
    end
    for (int slot = -3; slot <= 3; slot++) begin
      step(slot == 0, slot == 0, STATUS, slot == 0 ? SEEN : '0, slot == offset ? 8'h80 : '0);
    end
    idle(2);
    expected = offset >= 0;
    what = offset == 0 ? "same-cycle pulse and clear" : $sformatf("pulse %0d cycles after the clear", offset);
    expect_seen(expected, $sformatf("%s, bit %b before", what, was_set));
    write(STATUS, SEEN);
    expect_seen(0, "clear after the offset test");
  endtask

  initial begin
    logic [31:0] data;
    idle(3);
    @(negedge clk);
    reset_n = 1'b1;
    idle(2);

    // reset value and the other STATUS fields
    read(STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS after reset %08h", data));
    end
    master_epoch = 4'hA;
    restore_trimmed = 1'b1;
    set_seen();
    read(STATUS, data);
    if (data !== 32'h0000_0A30) begin
      fail($sformatf("STATUS %08h, expected 00000a30", data));
    end
    master_epoch = '0;
    restore_trimmed = 1'b0;
    write(STATUS, SEEN);
    read(STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS after its clear %08h", data));
    end
    step(1, 1, STATUS, SEEN);
    step();
    @(negedge clk);
    if (response_data !== 32'h0 || response_hit !== 1'b1 || response_error !== 1'b0) begin
      fail($sformatf("STATUS write answers data %08h hit %b error %b", response_data, response_hit, response_error));
    end

    // each pipe alone sets it, and corrected results do not
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      write(ECC_UNCORRECTABLE + 8 * pipe, 0);
      step(.corrected(8'hFF));
      step(.corrected(8'h1 << pipe));
      idle(2);
      expect_seen(0, $sformatf("corrected results, pipe %0d", pipe));
      set_seen(8'h1 << pipe);
      expect_seen(1, $sformatf("uncorrectable result of pipe %0d", pipe));
      read(ECC_UNCORRECTABLE + 8 * pipe, data);
      if (data !== 32'd1) begin
        fail($sformatf("ECC_UNCORRECTABLE[%0d] reads %0d, expected 1", pipe, data));
      end
      write(STATUS, SEEN);
      expect_seen(0, $sformatf("clear after pipe %0d", pipe));
    end

    // writes and reads that leave it
    set_seen(8'h24);
    write(STATUS, TRIMMED);
    expect_seen(1, "STATUS write of bit 4");
    write(STATUS, ~SEEN);
    expect_seen(1, "STATUS write of every bit but 5");
    foreach (others[index]) begin
      write(others[index], SEEN);
      expect_seen(1, $sformatf("write of bit 5 to %03h", others[index]));
    end
    write(CONTROL, 32'h1);
    step(1, 0, STATUS, SEEN);
    idle(2);
    expect_seen(1, "STATUS read with register_wdata bit 5");
    step(0, 1, STATUS, SEEN);
    idle(2);
    expect_seen(1, "STATUS write on the bus without register_valid");
    write(STATUS, SEEN);
    expect_seen(0, "STATUS write of bit 5");

    // the bus keeps the clearing write after it, and a later pulse still sets the bit
    step(1, 1, STATUS, SEEN);
    step();
    step(.uncorrectable(8'h10));
    idle(4);
    expect_seen(1, "pulse after a clear, with the bus idle");

    // the same-cycle rule and its neighbours
    for (int offset = -2; offset <= 2; offset++) begin
      clear_against_pulse(offset, 1);
      clear_against_pulse(offset, 0);
    end

    // a saturated counter still sets it
    write(ECC_UNCORRECTABLE + 8 * 3, 0);
    repeat (16'hFFFF) step(.uncorrectable(8'h08));
    idle(2);
    read(ECC_UNCORRECTABLE + 8 * 3, data);
    if (data !== 32'hFFFF) begin
      fail($sformatf("ECC_UNCORRECTABLE[3] reads %08h after 65535 results", data));
    end
    write(STATUS, SEEN);
    expect_seen(0, "clear with the counter saturated");
    set_seen(8'h08);
    expect_seen(1, "result with the counter saturated");

    // core reset
    core_reset();
    expect_seen(0, "core reset");
    set_seen(8'h40);
    expect_seen(1, "result after a core reset");
    @(negedge clk);
    reset_n = 1'b0;
    ecc_uncorrectable = '1;
    @(negedge clk);
    reset_n = 1'b1;
    ecc_uncorrectable = '0;
    idle(2);
    expect_seen(0, "pulse during a core reset");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("status unit test failed");
    end
    $finish;
  end

  initial begin
    #500000;
    $display("UNIT FAIL: watchdog");
    $error("status unit test hangs");
    $finish;
  end

endmodule
