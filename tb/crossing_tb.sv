`timescale 1ns / 100fs

module crossing_tb;

  import failover_pkg::*;

  localparam int NORMAL_WAITS = 8;
  localparam int LOST_WAITS = 64;
  localparam int SEEN_EDGES = 4;
  localparam int HANDSHAKE_EDGES = 16;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h00C;

  typedef enum int {OPEN, DONE, ABANDONED} access_state_t;
  typedef enum int {IDLE, SETUP, ACCESS} master_state_t;

  typedef struct {
    bit            write;
    logic [11:0]   address;
    logic [31:0]   tag;
    longint        access_edge;
    longint        end_edge;
    access_state_t state;
    bit            error;
    int            bus_cycles;
    int            responses;
    int            abandoned_by;
    logic [31:0]   expected;
  } access_t;

  typedef struct {
    longint  assert_edge;
    longint  release_edge;
    bit      taken;
    longint  out_edge;
  } reset_t;

  // run settings
  real period_ns = 0.941;
  real half_high_ns;
  real half_low_ns;
  // window of the synchronizer models, read through SYNC_WINDOW
  real sync_window_ns;
  int seed = 1;
  longint run_cycles = 4000;
  bit trace = 0;
  bit short_apb_pulses = 1;
  bit running = 1;
  bit stopping = 0;
  int errors = 0;
  longint apb_edge = 0;
  master_state_t master_state = IDLE;

  // clocks
  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;

  // design
  logic rst_core_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [PIPES-1:0] lookup_ready;
  logic [PIPES-1:0] result_valid;
  logic [PIPES*ADJ_BITS-1:0] result_adjacency;
  logic [PIPES*TAG_BITS-1:0] result_tag;
  logic [PIPES-1:0] result_no_live;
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

  failover_top dut (
    .clk_core(clk_core),
    .apb_clk(apb_clk),
    .rst_core_n(rst_core_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .lookup_valid('0),
    .lookup_index('0),
    .lookup_tag('0),
    .lookup_ready(lookup_ready),
    .result_valid(result_valid),
    .result_adjacency(result_adjacency),
    .result_tag(result_tag),
    .result_no_live(result_no_live),
    .event_valid(1'b0),
    .event_last(1'b0),
    .event_mask('0),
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

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %t apb edge %0d: %s", $realtime, apb_edge, message);
    end
  endtask

  // register contents
  logic [11:0] scratch [11] = '{12'h014, 12'h044, 12'h048, 12'h060, 12'h064, 12'h068, 12'h06C,
                                12'h070, 12'h074, 12'h078, 12'h07C};
  logic [31:0] contents [logic [11:0]];

  function automatic bit is_south(input logic [11:0] address);
    return address[11:5] == 7'b0000011;
  endfunction

  function automatic bit is_scratch(input logic [11:0] address);
    foreach (scratch[i]) begin
      if (scratch[i] == address) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic clear_contents(input bit south);
    foreach (scratch[i]) begin
      if (is_south(scratch[i]) == south) begin
        contents[scratch[i]] = '0;
      end
    end
  endtask

  // access and reset records
  access_t accesses[$];
  reset_t core_resets[$];
  reset_t apb_resets[$];
  logic [31:0] tag_base;

  function automatic bit reset_active();
    return (core_resets.size() > 0 && core_resets[$].release_edge < 0)
        || (apb_resets.size() > 0 && apb_resets[$].release_edge < 0);
  endfunction

  function automatic longint last_release();
    longint edge_index = 0;
    foreach (core_resets[i]) begin
      if (core_resets[i].release_edge > edge_index) begin
        edge_index = core_resets[i].release_edge;
      end
    end
    foreach (apb_resets[i]) begin
      if (apb_resets[i].release_edge > edge_index) begin
        edge_index = apb_resets[i].release_edge;
      end
    end
    return edge_index;
  endfunction

  // The slave leaves its own reset up to three edges after apb_rst_n rises,
  // and an access begun before then waits for it.
  function automatic bit apb_reset_near(input longint access_edge, input longint end_edge);
    foreach (apb_resets[i]) begin
      if (apb_resets[i].assert_edge <= end_edge
          && (apb_resets[i].release_edge < 0 || apb_resets[i].release_edge + 3 >= access_edge)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit asserted_between(input longint first, input longint last);
    foreach (core_resets[i]) begin
      if (core_resets[i].assert_edge >= first && core_resets[i].assert_edge <= last) begin
        return 1;
      end
    end
    foreach (apb_resets[i]) begin
      if (apb_resets[i].assert_edge >= first && apb_resets[i].assert_edge <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // statistics
  int normal_answers = 0;
  int refused_answers = 0;
  int waiting_refusals = 0;
  int carried_then_refused = 0;
  int unmapped_answers = 0;
  int abandoned_accesses = 0;
  int first_after_handshake = 0;
  int settled_answers = 0;
  int unjudged_answers = 0;
  int longest_normal_wait = 0;
  longint longest_refusal = 0;
  int overlapping_resets = 0;

  // clocks at random phases
  task automatic run_core_clock(input int phase_ps);
    #(phase_ps * 0.001);
    forever begin
      clk_core = 1'b1;
      #(half_high_ns);
      clk_core = 1'b0;
      #(half_low_ns);
    end
  endtask

  task automatic run_apb_clock(input int phase_ps);
    #(phase_ps * 0.001);
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  endtask

  // reset pulses
  task automatic pulse_core(input int length_ps);
    reset_t record;
    record.assert_edge = apb_edge + 1;
    record.release_edge = -1;
    record.taken = 0;
    record.out_edge = -1;
    core_resets.push_back(record);
    rst_core_n = 1'b0;
    if (trace) begin
      $display("trace %t core reset asserted for %0d ps", $realtime, length_ps);
    end
    #(length_ps * 0.001);
    core_resets[$].release_edge = apb_edge + 1;
    rst_core_n = 1'b1;
    if (trace) begin
      $display("trace %t core reset released", $realtime);
    end
  endtask

  task automatic pulse_apb(input int length_ps);
    reset_t record;
    record.assert_edge = apb_edge + 1;
    record.release_edge = -1;
    record.taken = 0;
    record.out_edge = -1;
    apb_resets.push_back(record);
    apb_rst_n = 1'b0;
    if (trace) begin
      $display("trace %t APB reset asserted for %0d ps", $realtime, length_ps);
    end
    #(length_ps * 0.001);
    apb_resets[$].release_edge = apb_edge + 1;
    apb_rst_n = 1'b1;
    if (trace) begin
      $display("trace %t APB reset released", $realtime);
    end
  endtask

  // Lengths run from pulses that the synchronizers can miss to resets of
  // many handshakes, in picoseconds.
  function automatic int core_length();
    case ($urandom_range(3))
      0: return $urandom_range(50, 1900);
      1: return $urandom_range(1900, 12000);
      2: return $urandom_range(12000, 100000);
      default: return $urandom_range(100000, 600000);
    endcase
  endfunction

  function automatic int apb_length();
    case ($urandom_range(4))
      0: return short_apb_pulses ? $urandom_range(500, 20000) : $urandom_range(21000, 30000);
      1, 2: return $urandom_range(20000, 100000);
      default: return $urandom_range(100000, 600000);
    endcase
  endfunction

  // The core half raises its hold five to seven clk_core cycles after the
  // reset is asserted. An aimed reset, asserted 6.7 to 8.2 cycles ahead of
  // the apb_clk edge at which an access starts, puts that change and the
  // toggle cleared two cycles later just ahead of that edge, where the
  // synchronizers can settle them on different edges.
  task automatic aimed_core(input int length_ps);
    int offset_ps;
    wait (master_state == SETUP);
    @(posedge apb_clk);
    offset_ps = 10000 - int'($urandom_range(6700, 8200) * period_ns);
    #(offset_ps * 0.001 + 0.0005);
    pulse_core(length_ps);
  endtask

  task automatic drive_resets();
    int core_ps;
    int apb_ps;
    int offset_ps;

    // power-up
    fork
      pulse_core($urandom_range(20000, 60000));
      pulse_apb($urandom_range(20000, 60000));
    join

    // Short gaps put a reset into the handshake of the one before it.
    while (apb_edge < run_cycles) begin
      if ($urandom_range(3) == 0) begin
        #($urandom_range(10000, 150000) * 0.001);
      end else begin
        #($urandom_range(100000, 1000000) * 0.001);
      end
      core_ps = core_length();
      apb_ps = apb_length();
      case ($urandom_range(9))
        0: pulse_core(core_ps);
        1, 2, 3: aimed_core(core_ps);
        4, 5, 6: pulse_apb(apb_ps);
        default: begin
          overlapping_resets++;
          offset_ps = $urandom_range(0, 200000);
          if ($urandom_range(1) == 0) begin
            fork
              pulse_core(core_ps);
              begin
                #(offset_ps * 0.001);
                pulse_apb(apb_ps);
              end
            join
          end else begin
            fork
              pulse_apb(apb_ps);
              begin
                #(offset_ps * 0.001);
                pulse_core(core_ps);
              end
            join
          end
        end
      endcase
    end
    running = 0;
  endtask

  // A core reset is taken when its synchronized copy reaches the core half
  // of the crossing, and the core is out of it when that copy rises again.
  always @(posedge clk_core) begin
    if (core_resets.size() > 0) begin
      if (dut.u_north.bridge_reset_n === 1'b0) begin
        core_resets[$].taken = 1;
      end else if (core_resets[$].taken && core_resets[$].out_edge < 0 && core_resets[$].release_edge >= 0) begin
        core_resets[$].out_edge = apb_edge + 1;
      end
    end
  end

  // responses of the core half
  longint bus_index = -1;

  always @(posedge clk_core) begin
    if (dut.u_north.u_bridge.reading === 1'b1 && dut.u_north.u_bridge.half_reset_n === 1'b1
        && dut.u_north.u_bridge.toggle_reset_n === 1'b1) begin
      if (trace) begin
        $display("trace %t core response to access %0d", $realtime, bus_index);
      end
      if (bus_index < 0) begin
        fail("core half answers with no request taken");
      end else begin
        accesses[bus_index].responses++;
        if (accesses[bus_index].responses > 1) begin
          fail($sformatf("core half answers access %0d twice", bus_index));
        end
      end
    end
  end

  // register bus
  always @(posedge clk_core) begin
    longint index;
    access_t target;

    if (dut.u_north.register_valid === 1'b1) begin
      index = longint'(dut.u_north.register_wdata - tag_base);
      if (trace) begin
        $display("trace %t register bus %s %03h tag %08h", $realtime,
                 dut.u_north.register_write ? "write" : "read", dut.u_north.register_address,
                 dut.u_north.register_wdata);
      end
      if (index >= accesses.size()) begin
        fail($sformatf("register bus carries a request that was never made (tag %08h)",
                       dut.u_north.register_wdata));
      end else begin
        target = accesses[index];
        if (target.bus_cycles > 0) begin
          fail($sformatf("access %0d replayed on the register bus", index));
        end
        if (index != accesses.size() - 1) begin
          fail($sformatf("access %0d carried out after access %0d began", index, accesses.size() - 1));
        end
        if (target.state == DONE) begin
          fail($sformatf("access %0d carried out after it was answered", index));
        end
        if (dut.u_north.register_write !== target.write || dut.u_north.register_address !== target.address) begin
          fail($sformatf("access %0d reaches the register bus as %b %03h instead of %b %03h", index,
                         dut.u_north.register_write, dut.u_north.register_address, target.write,
                         target.address));
        end
        accesses[index].bus_cycles++;
        bus_index = index;
        if (target.write) begin
          if (is_scratch(target.address)) begin
            contents[target.address] = target.tag;
          end
        end else if (is_scratch(target.address)) begin
          accesses[index].expected = contents[target.address];
        end else begin
          accesses[index].expected = '0;
        end
      end
    end else if (dut.u_north.register_valid !== 1'b0 && apb_edge > 20) begin
      fail($sformatf("register_valid is %b", dut.u_north.register_valid));
    end

    // A bus cycle at an edge where a register block is in reset is lost there.
    if (dut.u_north.status_reset_n === 1'b0) begin
      clear_contents(0);
    end
    if (dut.u_south.reset_n === 1'b0) begin
      clear_contents(1);
    end
  end

  // APB master
  int gap = 0;
  logic [31:0] last_read = '0;

  task automatic begin_access();
    access_t next;
    int pick;
    logic [11:0] candidates[$];

    pick = $urandom_range(99);
    next.address = scratch[$urandom_range(10)];
    next.write = 1;
    if (pick < 8) begin
      next.address = UNMAPPED_ADDRESS;
      next.write = 0;
    end else if (pick >= 52) begin
      // A read goes to a register whose content differs from the last answer,
      // so that a stale answer cannot pass.
      foreach (scratch[i]) begin
        if (contents[scratch[i]] != last_read) begin
          candidates.push_back(scratch[i]);
        end
      end
      if (candidates.size() > 0) begin
        next.address = candidates[$urandom_range(candidates.size() - 1)];
        next.write = 0;
      end
    end
    next.tag = tag_base + 32'(accesses.size());
    next.access_edge = apb_edge + 2;
    next.end_edge = -1;
    next.state = OPEN;
    next.error = 0;
    next.bus_cycles = 0;
    next.responses = 0;
    next.abandoned_by = -1;
    next.expected = 'x;
    accesses.push_back(next);

    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= next.write;
    apb_paddr <= next.address;
    apb_pwdata <= next.tag;
    master_state = SETUP;
  endtask

  task automatic abandon_access();
    accesses[$].state = ABANDONED;
    accesses[$].abandoned_by = apb_resets.size() - 1;
    abandoned_accesses++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    master_state = IDLE;
    if (trace) begin
      $display("trace %t access %0d abandoned by the APB reset", $realtime, accesses.size() - 1);
    end
  endtask

  task automatic check_answer();
    longint index;
    access_t done;
    int waits;
    bit settled;

    index = accesses.size() - 1;
    done = accesses[index];
    waits = int'(apb_edge - done.access_edge);
    done.end_edge = apb_edge;
    done.error = apb_pslverr;
    done.state = DONE;
    accesses[index] = done;
    if (trace) begin
      $display("trace %t access %0d %s %03h tag %08h answered slverr %b data %08h waits %0d bus %0d",
               $realtime, index, done.write ? "write" : "read", done.address, done.tag, apb_pslverr,
               apb_prdata, waits, done.bus_cycles);
    end

    if ($isunknown({apb_pslverr, apb_prdata})) begin
      fail($sformatf("access %0d answered with unknown bits", index));
      return;
    end

    // A pulse that the master saw and the slave's synchronizer missed leaves
    // the two ends of the bus disagreeing about the reset, which only the
    // minimum pulse length avoids, so the answer after it is not judged.
    if (index > 0 && accesses[index - 1].state == ABANDONED
        && !apb_resets[accesses[index - 1].abandoned_by].taken) begin
      unjudged_answers++;
      return;
    end
    if (waits < 1) begin
      fail($sformatf("access %0d answered without a wait cycle", index));
    end

    // every answer
    if ((done.write || apb_pslverr) && apb_prdata !== '0) begin
      fail($sformatf("access %0d answered with apb_prdata %08h", index, apb_prdata));
    end
    if (!apb_pslverr) begin
      if (done.bus_cycles != 1 || done.responses != 1) begin
        fail($sformatf("access %0d answered without an error after %0d register bus cycles and %0d core responses",
                       index, done.bus_cycles, done.responses));
      end else if (!done.write && apb_prdata !== done.expected) begin
        fail($sformatf("read %0d of %03h answered %08h, the register held %08h", index, done.address,
                       apb_prdata, done.expected));
      end
      if (done.address == UNMAPPED_ADDRESS) begin
        fail($sformatf("access %0d to an unmapped address answered without an error", index));
      end
    end else if (waits == 1 && done.bus_cycles != 0) begin
      fail($sformatf("access %0d refused at once but carried out", index));
    end
    if (!done.write) begin
      last_read = apb_prdata;
    end

    // while the core is in reset
    foreach (core_resets[i]) begin
      if (core_resets[i].taken) begin
        if (done.end_edge >= core_resets[i].assert_edge + SEEN_EDGES + 1
            && (core_resets[i].out_edge < 0 || done.end_edge <= core_resets[i].out_edge + 1)
            && !apb_pslverr) begin
          fail($sformatf("access %0d answered without an error while the core is in reset (asserted at edge %0d)",
                         index, core_resets[i].assert_edge));
        end
        if (done.access_edge >= core_resets[i].assert_edge + SEEN_EDGES
            && (core_resets[i].out_edge < 0 || done.access_edge <= core_resets[i].out_edge)
            && !apb_reset_near(done.access_edge, done.end_edge) && waits != 1) begin
          fail($sformatf("access %0d during a core reset answered after %0d wait cycles", index, waits));
        end
        if (core_resets[i].assert_edge >= done.access_edge && core_resets[i].assert_edge <= done.end_edge
            && done.end_edge > core_resets[i].assert_edge + SEEN_EDGES + 1
            && done.end_edge > done.access_edge + NORMAL_WAITS) begin
          fail($sformatf("access %0d waiting at a core reset answered only after %0d wait cycles", index, waits));
        end
      end
    end

    // after the handshakes have ended
    settled = !reset_active() && done.access_edge >= last_release() + HANDSHAKE_EDGES
              && !asserted_between(done.access_edge - 2, done.end_edge);
    if (settled) begin
      if (waits > NORMAL_WAITS) begin
        fail($sformatf("access %0d answered after %0d wait cycles", index, waits));
      end
      if (apb_pslverr && done.address != UNMAPPED_ADDRESS) begin
        fail($sformatf("access %0d refused %0d cycles after the last reset ended", index,
                       done.access_edge - last_release()));
      end
      if (!apb_pslverr) begin
        settled_answers++;
      end
      if (waits > longest_normal_wait) begin
        longest_normal_wait = waits;
      end
    end

    // statistics
    if (!apb_pslverr) begin
      normal_answers++;
      if (accesses.size() > 1 && accesses[index - 1].error && !reset_active()) begin
        first_after_handshake++;
      end
    end else if (done.address == UNMAPPED_ADDRESS && done.bus_cycles == 1) begin
      unmapped_answers++;
    end else if (waits == 1) begin
      refused_answers++;
      if (!reset_active() && done.access_edge - last_release() > longest_refusal) begin
        longest_refusal = done.access_edge - last_release();
      end
    end else begin
      waiting_refusals++;
      if (done.bus_cycles == 1) begin
        carried_then_refused++;
      end
    end
  endtask

  always @(posedge apb_clk) begin
    apb_edge++;

    if (dut.u_apb.reset_n === 1'b0 && apb_resets.size() > 0) begin
      apb_resets[$].taken = 1;
    end
    if (apb_rst_n === 1'b0 && apb_pready !== 1'b0 && apb_edge > 1) begin
      fail($sformatf("apb_pready is %b while apb_rst_n is low", apb_pready));
    end

    case (master_state)
      IDLE: begin
        if (apb_rst_n === 1'b1 && apb_edge > 2 && !stopping) begin
          if (gap > 0) begin
            gap--;
          end else begin
            begin_access();
          end
        end
      end
      SETUP: begin
        if (apb_rst_n !== 1'b1) begin
          abandon_access();
        end else begin
          apb_penable <= 1'b1;
          master_state = ACCESS;
        end
      end
      default: begin
        if (apb_rst_n !== 1'b1) begin
          abandon_access();
        end else if (apb_pready === 1'b1) begin
          check_answer();
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          master_state = IDLE;
          gap = ($urandom_range(3) == 0) ? $urandom_range(1, 3) : 0;
          if (gap == 0 && !stopping) begin
            begin_access();
          end
        end else if (apb_pready !== 1'b0) begin
          fail($sformatf("apb_pready is %b", apb_pready));
        end else if (apb_edge - accesses[$].access_edge >= LOST_WAITS) begin
          fail($sformatf("access %0d lost: no answer after %0d cycles", accesses.size() - 1, LOST_WAITS));
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          accesses[$].state = DONE;
          master_state = IDLE;
        end
      end
    endcase
  end

  // crossing trace
  always @(dut.request_toggle) if (trace) $display("trace %t request_toggle %b", $realtime, dut.request_toggle);
  always @(dut.response_toggle) if (trace) $display("trace %t response_toggle %b", $realtime, dut.response_toggle);
  always @(dut.core_hold) if (trace) $display("trace %t core_hold %b", $realtime, dut.core_hold);
  always @(dut.core_reset_request) if (trace) $display("trace %t core_reset_request %b", $realtime, dut.core_reset_request);
  always @(dut.core_reset_ack) if (trace) $display("trace %t core_reset_ack %b", $realtime, dut.core_reset_ack);
  always @(dut.apb_reset_request) if (trace) $display("trace %t apb_reset_request %b", $realtime, dut.apb_reset_request);
  always @(dut.apb_reset_ack) if (trace) $display("trace %t apb_reset_ack %b", $realtime, dut.apb_reset_ack);
  always @(dut.u_apb.blocked) if (trace) $display("trace %t apb blocked %b", $realtime, dut.u_apb.blocked);
  always @(dut.u_apb.response_seen) if (trace) $display("trace %t apb response_seen %b", $realtime, dut.u_apb.response_seen);
  always @(dut.u_apb.pready) if (trace) $display("trace %t apb pready register %b", $realtime, dut.u_apb.pready);
  always @(dut.u_apb.gate_n) if (trace) $display("trace %t apb gate_n %b", $realtime, dut.u_apb.gate_n);

  // summary
  task automatic report_resets(input string name, input reset_t records[$]);
    int taken = 0;
    foreach (records[i]) begin
      taken += records[i].taken;
    end
    $display("%s resets: %0d, %0d taken, %0d missed by the synchronizer", name, records.size(), taken,
             records.size() - taken);
  endtask

`ifdef SYNC_JITTER
  task automatic report_sync(input string name, input int unsigned late, input int unsigned changes);
    $display("  %s: %0d changes, %0d taken one edge late", name, changes, late);
  endtask

  task automatic report_jitter();
    int unsigned toward_apb;
    $display("synchronizers:");
    report_sync("u_apb.u_reset (apb_rst_n)", dut.u_apb.u_reset.late_count, dut.u_apb.u_reset.change_count);
    report_sync("u_apb.u_core_hold_sync", dut.u_apb.u_core_hold_sync.late_count,
                dut.u_apb.u_core_hold_sync.change_count);
    report_sync("u_apb.u_response_sync", dut.u_apb.u_response_sync.late_count,
                dut.u_apb.u_response_sync.change_count);
    report_sync("u_apb.u_handshake.u_request_sync", dut.u_apb.u_handshake.u_request_sync.late_count,
                dut.u_apb.u_handshake.u_request_sync.change_count);
    report_sync("u_apb.u_handshake.u_ack_sync", dut.u_apb.u_handshake.u_ack_sync.late_count,
                dut.u_apb.u_handshake.u_ack_sync.change_count);
    report_sync("u_north.u_bridge.u_request_sync", dut.u_north.u_bridge.u_request_sync.late_count,
                dut.u_north.u_bridge.u_request_sync.change_count);
    report_sync("u_north.u_bridge.u_handshake.u_request_sync",
                dut.u_north.u_bridge.u_handshake.u_request_sync.late_count,
                dut.u_north.u_bridge.u_handshake.u_request_sync.change_count);
    report_sync("u_north.u_bridge.u_handshake.u_ack_sync", dut.u_north.u_bridge.u_handshake.u_ack_sync.late_count,
                dut.u_north.u_bridge.u_handshake.u_ack_sync.change_count);
    report_sync("u_reset.u_sync (rst_core_n)", dut.u_reset.u_sync.late_count, dut.u_reset.u_sync.change_count);
    $display("  u_apb.u_gate (apb_rst_n release): %0d taken one edge late", dut.u_apb.u_gate.late_count);
    toward_apb = dut.u_apb.u_core_hold_sync.late_count + dut.u_apb.u_response_sync.late_count
                 + dut.u_apb.u_handshake.u_request_sync.late_count + dut.u_apb.u_handshake.u_ack_sync.late_count;
    if (toward_apb == 0) begin
      fail("no change toward apb_clk was taken late, so the jitter was not exercised");
    end
  endtask
`endif

  initial begin
    int core_phase;
    int apb_phase;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    // The models' 1.8 ns at 941 ps stays just under two periods at any clock,
    // since the one-period bound on the crossing paths keeps changes launched
    // two cycles apart in order.
    sync_window_ns = 1.8 * period_ns / 0.941;
    trace = $test$plusargs("trace");
    short_apb_pulses = !$test$plusargs("no_short_apb_pulses");
    $timeformat(-9, 3, " ns", 0);
    void'($urandom(seed));
    tag_base = $urandom;
    clear_contents(0);
    clear_contents(1);
    core_phase = $urandom_range(int'(period_ns * 1000.0) - 1);
    apb_phase = $urandom_range(9999);
`ifdef SYNC_JITTER
    $display("crossing run: seed %0d, %0d apb_clk cycles, clk_core %0.3f ns, synchronizer jitter on", seed, run_cycles,
             period_ns);
`else
    $display("crossing run: seed %0d, %0d apb_clk cycles, clk_core %0.3f ns, synchronizer jitter off", seed, run_cycles,
             period_ns);
`endif

    // Reset edges fall half a picosecond off the clock grid, so that no
    // reset changes at a clock edge.
    fork
      run_core_clock(core_phase);
      run_apb_clock(apb_phase);
      begin
        #0.0005;
        drive_resets();
      end
    join_none

    wait (running == 0);
    repeat (HANDSHAKE_EDGES + 40) @(posedge apb_clk);
    stopping = 1;
    repeat (LOST_WAITS + 4) @(posedge apb_clk);
    if (master_state != IDLE) begin
      fail($sformatf("access %0d still open at the end of the run", accesses.size() - 1));
    end
    if (settled_answers == 0) begin
      fail("no access was answered after the last reset");
    end

    $display("accesses: %0d, %0d answered, %0d refused at once, %0d refused while waiting (%0d of them carried out), %0d unmapped, %0d abandoned by an APB reset",
             accesses.size(), normal_answers, refused_answers, waiting_refusals, carried_then_refused,
             unmapped_answers, abandoned_accesses);
    report_resets("core", core_resets);
    report_resets("APB", apb_resets);
    $display("overlapping resets: %0d, answers right after a refusal: %0d, answers not judged after a missed APB pulse: %0d",
             overlapping_resets, first_after_handshake, unjudged_answers);
    $display("longest refusal after the last release: %0d apb_clk cycles, longest settled wait: %0d",
             longest_refusal, longest_normal_wait);
`ifdef SYNC_JITTER
    report_jitter();
`endif
    if (normal_answers == 0 || refused_answers == 0) begin
      fail("the run answered no access or refused none");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("crossing checks failed");
    end
    $finish;
  end

endmodule
