`timescale 1ns / 1ps

module reset_x_tb;

  import failover_pkg::*;

  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [PIPES-1:0] lookup_valid = '0;
  logic [PIPES*INDEX_BITS-1:0] lookup_index = '0;
  logic [PIPES*TAG_BITS-1:0] lookup_tag = '0;
  logic [PIPES-1:0] lookup_ready;
  logic [PIPES-1:0] result_valid;
  logic [PIPES*ADJ_BITS-1:0] result_adjacency;
  logic [PIPES*TAG_BITS-1:0] result_tag;
  logic [PIPES-1:0] result_no_live;
  logic event_valid = 1'b0;
  logic event_last = 1'b0;
  logic [BEAT_BITS-1:0] event_mask = '0;
  logic event_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  int errors = 0;
  bit core_checked = 0;
  bit apb_checked = 0;
  longint cycle = 0;

  real period_ns;
  real half_high_ns;
  real half_low_ns;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    $display("reset check at clk_core %0.3f ns", period_ns);
    forever begin
      #(half_low_ns);
      clk_core = 1'b1;
      #(half_high_ns);
      clk_core = 1'b0;
    end
  end

  always #5.0 apb_clk = ~apb_clk;

  failover_top dut (
    .clk_core(clk_core),
    .apb_clk(apb_clk),
    .rst_core_n(rst_core_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .lookup_tag(lookup_tag),
    .lookup_ready(lookup_ready),
    .result_valid(result_valid),
    .result_adjacency(result_adjacency),
    .result_tag(result_tag),
    .result_no_live(result_no_live),
    .event_valid(event_valid),
    .event_last(event_last),
    .event_mask(event_mask),
    .event_ready(event_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("unknown after reset: %s = %s at %0t", name, value, $time);
    end
  endtask

  // control outputs and results
  always @(posedge clk_core) begin
    cycle++;
    if (core_checked) begin
      if ($isunknown(lookup_ready)) unknown("lookup_ready", $sformatf("%b", lookup_ready));
      if ($isunknown(event_ready)) unknown("event_ready", $sformatf("%b", event_ready));
      if ($isunknown(result_valid)) unknown("result_valid", $sformatf("%b", result_valid));
      if ($isunknown(result_no_live)) unknown("result_no_live", $sformatf("%b", result_no_live));
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (result_valid[pipe] === 1'b1) begin
          if ($isunknown(result_adjacency[pipe * ADJ_BITS +: ADJ_BITS])) begin
            unknown($sformatf("result_adjacency[%0d]", pipe), $sformatf("%h", result_adjacency[pipe * ADJ_BITS +: ADJ_BITS]));
          end
          if ($isunknown(result_tag[pipe * TAG_BITS +: TAG_BITS])) begin
            unknown($sformatf("result_tag[%0d]", pipe), $sformatf("%h", result_tag[pipe * TAG_BITS +: TAG_BITS]));
          end
        end
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    read_data = 'x;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (!write && $isunknown(read_data)) begin
      unknown($sformatf("apb_prdata of %03h", address), $sformatf("%h", read_data));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [55:0] payload;

    // outputs must be known once the resets have acted, before their release
    repeat (60) @(posedge clk_core);
    core_checked = 1;
    apb_checked = 1;
    repeat (40) @(posedge clk_core);
    apb_rst_n = 1'b1;
    #0.3;
    rst_core_n = 1'b1;
    for (int count = 0; count < 100 && lookup_ready !== '1; count++) begin
      @(posedge clk_core);
    end
    if (lookup_ready !== '1) begin
      errors++;
      $display("lookup_ready never rises after reset: %b", lookup_ready);
    end

    // a few entries, then lookups of them
    payload = {16'h1234, 16'h5678, 11'd3, 11'd4, 1'b1, 1'b1};
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(0, 12'h000, 0, data);
      if (!$isunknown(data) && data != 0) begin
        break;
      end
    end
    apb_access(1, 12'h004, 32'h0, data);
    apb_access(1, 12'h014, payload[31:0], data);
    apb_access(1, 12'h018, {8'h00, payload[55:32]}, data);
    apb_access(1, 12'h030, 32'h0, data);
    apb_access(1, 12'h034, 32'h7, data);
    apb_access(1, 12'h038, 32'h1, data);
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(0, 12'h008, 0, data);
      if (data[1] === 1'b0) begin
        break;
      end
    end
    @(posedge clk_core);
    for (int count = 0; count < 64; count++) begin
      lookup_valid <= '1;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        lookup_index[pipe * INDEX_BITS +: INDEX_BITS] <= INDEX_BITS'((count + pipe) % 8);
        lookup_tag[pipe * TAG_BITS +: TAG_BITS] <= TAG_BITS'(count * 8 + pipe);
      end
      event_valid <= count >= 20 && count < 20 + BEATS;
      event_last <= count == 20 + BEATS - 1;
      event_mask <= count == 20 ? BEAT_BITS'(1) << 3 : '0;
      @(posedge clk_core);
    end
    lookup_valid <= '0;
    event_valid <= 1'b0;
    repeat (20) @(posedge clk_core);
    for (int word = 0; word < PATHS / 32; word++) begin
      apb_access(0, 12'h400 + 12'(4 * word), 0, data);
    end

    if (errors == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL");
      $error("%0d unknown values after reset", errors);
    end
    $finish;
  end

endmodule
