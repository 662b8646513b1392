`timescale 1ns / 1ps

module failover_tb;

  import failover_pkg::*;
  import failover_tb_pkg::*;

  localparam int STREAM_LINES = 4096;
  localparam int PROGRAM_LINES = 2048;

  // clocks
  real period_ns;
  real half_high_ns;
  real half_low_ns;
  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    half_low_ns = period_ns - half_high_ns;
    #0.3;
    forever begin
      clk_core = 1'b1;
      #(half_high_ns);
      clk_core = 1'b0;
      #(half_low_ns);
    end
  end

  // A rise of apb_clk can be put off until apb_rise_ns, which an
  // asynchronous clock allows, to place it against the core frame.
  realtime apb_rise_ns = 0.0;

  initial begin
    #1.7;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
      if (apb_rise_ns > $realtime) begin
        #(apb_rise_ns - $realtime);
      end
    end
  end

  // design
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

  // run state
  reference_model model = new();
  string test_name;
  longint cycle = 0;
  realtime core_edge_ns = 0.0;
  realtime core_period_ns = 1.0;
  int errors = 0;
  int notes_printed = 0;
  longint max_cycles = 400000;
  bit trace = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic bench_error(input string message);
    fail({"stimulus: ", message});
  endtask

  // lookups in flight and result checks

  typedef struct {
    longint accepted;
    int index;
    logic [15:0] tag;
    bit optional;
    bit expected;
    bit care;
    logic [16:0] expected_result;
  } lookup_t;

  lookup_t in_flight [PIPES][$];
  longint lookups_accepted = 0;
  longint results_checked = 0;
  int latency_max = 0;

  // resets
  bit core_reset_active = 1;
  bit core_out_of_reset = 0;
  longint core_release_edge = 0;
  longint first_ready_edge = -1;
  bit apb_reset_active = 1;
  longint crossing_settle_edge = 0;

  // traffic

  // lookup patterns
  localparam int LOOKUP_OFF = 0;
  localparam int LOOKUP_SPREAD = 1;
  localparam int LOOKUP_TOGGLE = 2;
  localparam int LOOKUP_FOCUS = 3;
  localparam int LOOKUP_SCAN = 4;
  localparam int LOOKUP_TARGET = 5;
  localparam int LOOKUP_COVER = 6;
  localparam int LOOKUP_SAME = 7;

  // event patterns
  localparam int EVENTS_OFF = 0;
  localparam int EVENTS_BACK_TO_BACK = 1;
  localparam int EVENTS_GAPS = 2;
  localparam int EVENTS_PROBE = 3;
  localparam int EVENTS_FRAMING = 4;
  localparam int EVENTS_SCHEDULED = 5;
  localparam int EVENTS_QUEUE = 6;

  int lookup_mode = LOOKUP_OFF;
  int lookup_list [$];
  int focus_index = 0;
  int cover_position = 0;
  int event_mode = EVENTS_OFF;
  int kill_list [$];
  logic [PATHS-1:0] toggle_paths = '0;
  int event_number = 0;
  int generator_beat = 0;
  int gap_left = 0;
  logic [31:0] random_state = 32'h1234_5678;
  logic [15:0] next_tag = 16'h0001;
  longint probe_start = 0;
  int probe_events = 0;
  int probe_spacing = 12;
  int probe_first_entry = 0;
  int framing_left = 0;

  // beats at chosen edges
  typedef struct {
    longint accept_edge;
    logic [BEAT_BITS-1:0] mask;
    bit last;
  } scheduled_beat_t;
  scheduled_beat_t scheduled_beats [$];

  // beats offered in order, each held until it is taken
  scheduled_beat_t beat_queue [$];

  // a refused lookup stays on offer with its own index and tag
  bit hold_refused = 0;

  // edges that the ready gate holds closed
  longint gate_low_first = -1;
  longint gate_low_last = -1;

  // expected results by entry
  logic [16:0] expected_entry [int];
  longint expected_since [int];
  string expected_reason [int];

  // results compared between pipes
  longint agree_from = NEVER;

  // first lookup that sees a write
  int watch_index = -1;
  logic [16:0] watch_result;
  longint watch_first = -1;
  longint watch_last_other = -1;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [BEAT_BITS-1:0] traffic_mask(input int beat);
    logic [BEAT_BITS-1:0] mask;
    logic [BEAT_BITS-1:0] pattern;
    mask = '0;
    if (event_mode == EVENTS_BACK_TO_BACK && toggle_paths != '0) begin
      pattern = {(BEAT_BITS / 2){event_number[0] ? 2'b10 : 2'b01}};
      if (event_number == 0) begin
        pattern = '1;
      end
      mask = pattern & toggle_paths[beat * BEAT_BITS +: BEAT_BITS];
    end
    if (kill_list.size() > 0 && kill_list[0] / BEAT_BITS == beat) begin
      mask[kill_list[0] % BEAT_BITS] = 1'b1;
    end
    return mask;
  endfunction

  // drives the inputs for the next edge
  task automatic drive_traffic();
    bit beat_now;
    // lookups
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      int index;
      bit valid;
      if (hold_refused && lookup_valid[pipe] && !lookup_ready[pipe]) begin
        continue;
      end
      valid = lookup_mode != LOOKUP_OFF && lookup_list.size() > 0;
      index = 0;
      if (valid) begin
        case (lookup_mode)
          LOOKUP_SPREAD: begin
            if (cycle % 4 == 0) begin
              index = lookup_list[(cycle / 4) % lookup_list.size()];
            end else begin
              index = lookup_list[random_next() % lookup_list.size()];
            end
          end
          LOOKUP_TOGGLE: begin
            index = lookup_list[(cycle / 2 + pipe) % lookup_list.size()];
            if (cycle % 2 == 1) begin
              index = ENTRIES - 1 - index;
            end
          end
          LOOKUP_SCAN: begin
            index = int'((cycle * PIPES + pipe) % ENTRIES);
          end
          LOOKUP_TARGET: begin
            index = pipe == 0 ? focus_index : lookup_list[(cycle * (PIPES - 1) + pipe - 1) % lookup_list.size()];
          end
          LOOKUP_FOCUS: begin
            index = pipe % 2 == 0 || cycle % 3 != 0 ? focus_index : lookup_list[random_next() % lookup_list.size()];
          end
          LOOKUP_COVER: begin
            index = lookup_list[(cover_position + pipe * lookup_list.size() / PIPES) % lookup_list.size()];
          end
          LOOKUP_SAME: begin
            index = lookup_list[cycle % lookup_list.size()];
          end
          default: index = 0;
        endcase
      end
      if (event_mode == EVENTS_PROBE && probe_events > 0) begin
        longint offset;
        int number;
        offset = cycle - probe_start + probe_spacing / 2;
        number = offset < 0 ? 0 : int'(offset / probe_spacing);
        if (number >= probe_events) begin
          number = probe_events - 1;
        end
        valid = 1;
        index = probe_first_entry + number;
      end
      if (!valid) begin
        lookup_valid[pipe] <= 1'b0;
      end else if (valid) begin
        lookup_valid[pipe] <= 1'b1;
        lookup_index[pipe * INDEX_BITS +: INDEX_BITS] <= INDEX_BITS'(index);
        lookup_tag[pipe * TAG_BITS +: TAG_BITS] <= next_tag;
        next_tag = next_tag * 16'h9E37 + 16'h3C1D;
      end
    end

    // beats
    beat_now = 0;
    case (event_mode)
      EVENTS_BACK_TO_BACK: beat_now = 1;
      EVENTS_GAPS: begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          beat_now = 1;
          if (random_next() % 5 == 0) begin
            gap_left = random_next() % 4;
          end
        end
      end
      EVENTS_PROBE: begin
        longint offset;
        offset = cycle + 1 - probe_start;
        beat_now = offset >= 0 && offset / probe_spacing < probe_events && offset % probe_spacing < BEATS;
      end
      EVENTS_FRAMING: beat_now = framing_left > 0 && cycle % 4 == 0;
      EVENTS_SCHEDULED: beat_now = scheduled_beats.size() > 0 && scheduled_beats[0].accept_edge == cycle + 1;
      EVENTS_QUEUE: beat_now = beat_queue.size() > 0;
      default: beat_now = 0;
    endcase
    if (generator_beat != 0 && event_mode == EVENTS_OFF) begin
      beat_now = 1;
    end
    if (beat_now && event_mode == EVENTS_FRAMING) begin
      event_valid <= 1'b1;
      event_mask <= '0;
      event_last <= 1'b1;
    end else if (beat_now && event_mode == EVENTS_SCHEDULED) begin
      event_valid <= 1'b1;
      event_mask <= scheduled_beats[0].mask;
      event_last <= scheduled_beats[0].last;
      void'(scheduled_beats.pop_front());
    end else if (beat_now && event_mode == EVENTS_QUEUE) begin
      event_valid <= 1'b1;
      event_mask <= beat_queue[0].mask;
      event_last <= beat_queue[0].last;
    end else if (beat_now) begin
      event_valid <= 1'b1;
      event_mask <= traffic_mask(generator_beat);
      event_last <= generator_beat == BEATS - 1;
    end else if (!(event_valid && core_reset_active)) begin
      event_valid <= 1'b0;
    end
  endtask

  // generator bookkeeping after each accepted beat
  task automatic traffic_beat_taken();
    if (event_mode == EVENTS_FRAMING) begin
      framing_left--;
      return;
    end
    if (event_mode == EVENTS_SCHEDULED) begin
      return;
    end
    if (event_mode == EVENTS_QUEUE) begin
      if (beat_queue.size() > 0) begin
        void'(beat_queue.pop_front());
      end
      return;
    end
    if (generator_beat == BEATS - 1) begin
      generator_beat = 0;
      event_number++;
      if (kill_list.size() > 0) begin
        void'(kill_list.pop_front());
      end
    end else begin
      generator_beat++;
    end
  endtask

  // program streams from the reference model

  logic [127:0] program_memory [PROGRAM_LINES];
  logic [639:0] stream_memory [STREAM_LINES];
  int stream_next = 0;
  int stream_end = 0;
  bit stream_align = 0;
  bit stream_running = 0;
  bit background_busy = 0;

  task automatic drive_stream_line(input logic [639:0] line);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      logic [44:0] lookup;
      lookup = line[45 * pipe +: 45];
      lookup_valid[pipe] <= lookup[44];
      lookup_index[pipe * INDEX_BITS +: INDEX_BITS] <= lookup[43:34];
      lookup_tag[pipe * TAG_BITS +: TAG_BITS] <= lookup[33:18];
    end
    event_valid <= line[617];
    event_last <= line[616];
    event_mask <= line[615:360];
    if (line[618] && background_busy) begin
      fail($sformatf("stream line %0d: background write not done in time", stream_next));
    end
  endtask

  // expected result of each lookup driven from the stream, by pipe, in order
  logic [639:0] stream_driven [$];

  // per-edge monitor and driver

  longint clock_seen_live = -1;
  bit clock_dead = 0;
  int clock_entry = ENTRIES - 1;
  bit traffic_request = 0;
  int requested_lookup_mode;
  int requested_event_mode;
  longint traffic_started = -1;
  int frame_position = -1;
  int reset_edges = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_lookups = 0;
  longint window_beats = 0;

  always @(posedge clk_core) begin
    logic [VERSIONS-1:0] cycle_versions;
    bit beat_accepted;
    logic [639:0] line;
    bit line_driven;
    int agree_pipe;
    int agree_index;
    logic [16:0] agree_result;
    cycle = cycle + 1;
    core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    model.now = cycle;

    // outputs are judged once the first reset has acted
    if (!rst_core_n && reset_edges < 16) begin
      reset_edges++;
    end

    // no transfer while the core is in reset
    if (!rst_core_n && reset_edges >= 16) begin
      if (lookup_ready != '0 || event_ready) begin
        fail($sformatf("ready while rst_core_n is low: lookup_ready %b event_ready %b",
                       lookup_ready, event_ready));
      end
    end
    if (core_reset_active && (lookup_ready != '0 || event_ready)) begin
      if (rst_core_n && first_ready_edge < 0) begin
        first_ready_edge = cycle;
        if (lookup_ready != '1 || !event_ready) begin
          fail($sformatf("ports leave reset apart: lookup_ready %b event_ready %b", lookup_ready, event_ready));
        end
        if (cycle - core_release_edge > 12) begin
          fail($sformatf("ready %0d cycles after the reset ends", cycle - core_release_edge));
        end
        core_reset_active = 0;
        core_out_of_reset = 1;
        if (lookup_valid != '0 || event_valid) begin
          $display("cycle %0d: first cycle after the reset takes lookups %b and beat %b", cycle,
                   lookup_valid & lookup_ready, event_valid & event_ready);
        end
        frame_position = 0;
        model.slot_phase = int'((cycle + 1) % 8);
      end
    end

    // gate closed after an unsampled reset pulse
    if (cycle >= gate_low_first && cycle <= gate_low_last) begin
      if (lookup_ready != '0 || event_ready) begin
        fail($sformatf("edge %0d after a reset pulse that no edge sampled: lookup_ready %b event_ready %b",
                       cycle - gate_low_first + 1, lookup_ready, event_ready));
      end
      if (hold_refused && lookup_valid != '1) begin
        bench_error($sformatf("lookup_valid %b while the ready gate is closed", lookup_valid));
      end
      if (core_out_of_reset) begin
        frame_position = (frame_position + 1) % 8;
      end
    end else if (core_out_of_reset && rst_core_n) begin
      // slot: one cycle in eight, the same in every pipe
      if (lookup_ready != '0 && lookup_ready != '1) begin
        fail($sformatf("pipes differ in lookup_ready: %b", lookup_ready));
      end
      if ((frame_position == 7) != (lookup_ready == '0)) begin
        fail($sformatf("slot out of step: lookup_ready %b at frame position %0d", lookup_ready, frame_position));
      end
      if (!event_ready) begin
        fail("event_ready low out of reset");
      end
      frame_position = (frame_position + 1) % 8;
    end

    // accepted lookups
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (lookup_valid[pipe] && lookup_ready[pipe]) begin
        lookup_t lookup;
        lookup.accepted = cycle;
        lookup.index = lookup_index[pipe * INDEX_BITS +: INDEX_BITS];
        lookup.tag = lookup_tag[pipe * TAG_BITS +: TAG_BITS];
        lookup.optional = 0;
        lookup.expected = 0;
        lookup.care = 0;
        lookup.expected_result = '0;
        if (stream_driven.size() > 0) begin
          logic [44:0] field;
          field = stream_driven[0][45 * pipe +: 45];
          lookup.expected = 1;
          lookup.care = field[17];
          lookup.expected_result = field[16:0];
        end
        in_flight[pipe].push_back(lookup);
        lookups_accepted++;
        if (pipe == 0 && lookup_mode == LOOKUP_COVER) begin
          cover_position++;
        end
        if (cycle >= window_start && cycle < window_end) begin
          window_lookups++;
        end
      end else if (stream_driven.size() > 0 && stream_driven[0][45 * pipe + 44]) begin
        fail($sformatf("pipe %0d: stream lookup refused", pipe));
      end
    end

    // accepted beats
    beat_accepted = event_valid && event_ready;
    if (beat_accepted && trace) begin
      $display("trace %0d beat %0d last %b mask %h", cycle, model.beat_count, event_last, event_mask[63:0]);
    end
    if (beat_accepted) begin
      model.model_beat(event_mask, event_last);
      if (stream_driven.size() == 0) begin
        traffic_beat_taken();
      end
      if (cycle >= window_start && cycle < window_end) begin
        window_beats++;
      end
    end else if (stream_driven.size() > 0 && stream_driven[0][617]) begin
      fail("stream beat refused");
    end
    model.model_restore_cycle(beat_accepted);
    if (stream_driven.size() > 0) begin
      void'(stream_driven.pop_front());
    end

    // results: exactly seven cycles after acceptance
    cycle_versions = '1;
    agree_pipe = -1;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      while (in_flight[pipe].size() > 0 && in_flight[pipe][0].accepted + 8 < cycle) begin
        if (!in_flight[pipe][0].optional) begin
          fail($sformatf("pipe %0d: no result for the lookup accepted at %0d", pipe, in_flight[pipe][0].accepted));
        end
        void'(in_flight[pipe].pop_front());
      end
      if (reset_edges < 16) begin
        continue;
      end
      if (result_valid[pipe] === 1'b1) begin
        logic [16:0] got;
        got = {result_no_live[pipe], result_adjacency[pipe * ADJ_BITS +: ADJ_BITS]};
        if (in_flight[pipe].size() == 0 || in_flight[pipe][0].accepted + 8 != cycle) begin
          fail($sformatf("pipe %0d: result with no lookup accepted seven cycles before", pipe));
        end else begin
          lookup_t lookup;
          lookup = in_flight[pipe].pop_front();
          if (trace) begin
            $display("trace %0d result pipe %0d entry %0d accepted %0d: %s", cycle, pipe, lookup.index,
                     lookup.accepted, model.show_result(got));
          end
          if (cycle - 1 - lookup.accepted > latency_max) begin
            latency_max = cycle - 1 - lookup.accepted;
          end
          if (result_tag[pipe * TAG_BITS +: TAG_BITS] !== lookup.tag) begin
            fail($sformatf("pipe %0d: tag %04h, expected %04h", pipe, result_tag[pipe * TAG_BITS +: TAG_BITS], lookup.tag));
          end
          if (lookup.expected && lookup.care && got !== lookup.expected_result) begin
            fail($sformatf("pipe %0d lookup of entry %0d accepted at %0d: got %s, the reference model gives %s",
                           pipe, lookup.index, lookup.accepted, model.show_result(got), model.show_result(lookup.expected_result)));
          end
          if (!lookup.optional) begin
            model.check_lookup(pipe, lookup.accepted, lookup.index, got, cycle_versions);
          end
          if (expected_entry.exists(lookup.index) && lookup.accepted >= expected_since[lookup.index]
              && got !== expected_entry[lookup.index]) begin
            fail($sformatf("pipe %0d lookup of entry %0d accepted at %0d: got %s, expected %s (%s)", pipe,
                           lookup.index, lookup.accepted, model.show_result(got),
                           model.show_result(expected_entry[lookup.index]), expected_reason[lookup.index]));
          end

          // pipes agree
          if (lookup.accepted >= agree_from) begin
            if (agree_pipe < 0) begin
              agree_pipe = pipe;
              agree_index = lookup.index;
              agree_result = got;
            end else if (lookup.index == agree_index && got !== agree_result) begin
              fail($sformatf("entry %0d accepted at %0d: pipe %0d gives %s, pipe %0d gives %s", lookup.index,
                             lookup.accepted, agree_pipe, model.show_result(agree_result), pipe,
                             model.show_result(got)));
            end
          end

          if (lookup.index == watch_index && watch_first < 0) begin
            if (got === watch_result) begin
              watch_first = lookup.accepted;
            end else begin
              watch_last_other = lookup.accepted;
            end
          end
          if (lookup.index == clock_entry) begin
            if (got[16] == 1'b0 && clock_dead) begin
              clock_seen_live = lookup.accepted;
            end
            clock_dead = got[16];
          end
          results_checked++;
        end
      end else if (result_valid[pipe] !== 1'b0 && core_out_of_reset) begin
        fail($sformatf("pipe %0d: result_valid is %b", pipe, result_valid[pipe]));
      end else if (in_flight[pipe].size() > 0 && in_flight[pipe][0].accepted + 8 == cycle
                   && !in_flight[pipe][0].optional) begin
        fail($sformatf("pipe %0d: result missing for the lookup accepted at %0d", pipe, in_flight[pipe][0].accepted));
        void'(in_flight[pipe].pop_front());
      end
    end

    // next inputs
    line_driven = 0;
    if (stream_running) begin
      if (stream_align && !(core_out_of_reset && rst_core_n && lookup_ready == '0)) begin
        line_driven = 0;
      end else if (stream_next < stream_end) begin
        stream_align = 0;
        line = stream_memory[stream_next];
        drive_stream_line(line);
        stream_driven.push_back(line);
        stream_next++;
        line_driven = 1;
        if (stream_next == stream_end) begin
          stream_running = 0;
        end
      end
    end
    if (!line_driven) begin
      if (traffic_request && core_out_of_reset && rst_core_n && lookup_ready == '0) begin
        lookup_mode = requested_lookup_mode;
        event_mode = requested_event_mode;
        traffic_request = 0;
        traffic_started = cycle + 1;
      end
      if (stream_driven.size() == 0 && !stream_running && lookup_mode == LOOKUP_OFF && event_mode == EVENTS_OFF
          && generator_beat == 0) begin
        lookup_valid <= '0;
        if (!(event_valid && core_reset_active)) begin
          event_valid <= 1'b0;
        end
      end else if (!stream_running) begin
        drive_traffic();
      end else begin
        lookup_valid <= '0;
        event_valid <= 1'b0;
      end
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $error("watchdog in run %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB master and register model

  // requests that crossed since the last reset of either domain; a refused
  // access during a hold ends after one wait cycle and does not cross
  int crossed_accesses = 0;
  longint last_reset_edge = 0;
  int apb_reset_edges = 0;
  bit prdata_idle_zero = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      crossed_accesses = 0;
      last_reset_edge = cycle;
    end
  end

  // an APB reset clears the read data, which stays 0 until the next access ends
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      crossed_accesses = 0;
      last_reset_edge = cycle;
      apb_reset_edges++;
      if (apb_reset_edges >= 4) begin
        prdata_idle_zero = 1;
      end
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_pready === 1'b1) begin
      prdata_idle_zero = 0;
    end else if (prdata_idle_zero && apb_prdata !== 32'h0) begin
      fail($sformatf("apb_prdata %08h after an APB reset and before the next access", apb_prdata));
      prdata_idle_zero = 0;
    end
  end

  longint apb_start_edge;
  longint apb_end_edge;
  int apb_wait_max = 0;
  bit read_answered = 0;
  int last_waits = 0;

  // with apb_chain set, an access called at the edge that ended the previous one
  // starts its setup phase there, with no idle cycle between them
  bit apb_chain = 0;
  realtime apb_done_time = -1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slverr, output bit completed);
    int waits;
    logic [31:0] known;
    completed = 0;
    read_data = '0;
    slverr = 0;
    if (!apb_chain || apb_done_time != $realtime) begin
      @(posedge apb_clk);
    end
    apb_start_edge = cycle;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        if (apb_pready === 1'b1) begin
          fail("APB transfer completed while apb_rst_n is low");
        end
        break;
      end
      if (apb_pready === 1'b1) begin
        completed = 1;
        read_data = apb_prdata;
        slverr = apb_pslverr;
        apb_done_time = $realtime;
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b", apb_pready));
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
    end
    last_waits = waits;
    if (completed && (!slverr || waits > 1) && apb_start_edge > last_reset_edge) begin
      crossed_accesses++;
    end
    if (waits > apb_wait_max && !crossing_unsure()) begin
      apb_wait_max = waits;
    end
    apb_end_edge = cycle;
    if (trace) begin
      $display("trace %0d apb %s %03h %08h slverr %b waits %0d", cycle, write ? "write" : "read", address,
               write ? data : read_data, slverr, waits);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (completed && slverr && read_data !== 32'h0 && !write) begin
      fail($sformatf("APB error response to %03h with prdata %08h", address, read_data));
    end
    // A lookup of an entry that was never written leaves uncorrectable_seen unknown in a
    // four-state simulation, until the next clear or core reset.
    known = read_data;
    if (!write && address == STATUS && model.uncorrectable_may_be_unknown()) begin
      known[UNCORRECTABLE_SEEN] = 1'b0;
    end
    if (completed && (^known === 1'bx || ^slverr === 1'bx)) begin
      fail($sformatf("APB response to %03h is unknown", address));
    end
  endtask

  function automatic bit crossing_unsure();
    return cycle < crossing_settle_edge || core_reset_active || apb_reset_active;
  endfunction

  // expect_error: -1 takes the register map's answer, 0 or 1 forces it
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int expect_error = -1);
    logic [31:0] read_data;
    bit slverr;
    bit completed;
    bit unsure;
    bit early;
    longint start_edge;
    if (address == RESTORE_COMMAND && data[0] && model.restore_state == RESTORE_IDLE) begin
      model.restore_state = RESTORE_FLIGHT;
      model.restore_segment = model.register_value.exists(RESTORE_SEGMENT) ? model.register_value[RESTORE_SEGMENT] : 0;
      for (int word = 0; word < 8; word++) begin
        model.restore_mask[32 * word +: 32] = model.register_value.exists(RESTORE_MASK + 4 * word)
                                        ? model.register_value[RESTORE_MASK + 4 * word] : 32'h0;
      end
      model.restore_applied = model.restore_mask;
      model.restore_start = cycle;
      model.restore_eligible = NEVER;
    end
    unsure = crossing_unsure();
    // a table or fill command can land before its answer returns, so it is announced first
    early = (address == TABLE_COMMAND && data[1:0] != 0) || (address == FILL_COMMAND && data[0]);
    if (early) begin
      model.remember_command();
      model.model_write(address, data, cycle);
    end
    apb_access(1, address, data, read_data, slverr, completed);
    start_edge = apb_start_edge;
    if (address == STATUS && data[UNCORRECTABLE_SEEN] && (!completed || slverr)) begin
      model.uncorrectable_unsure();
    end
    if (!completed) begin
      if (address == RESTORE_COMMAND && model.restore_state == RESTORE_FLIGHT) begin
        model.bench_error("a restore command was cut off by a reset");
        model.cancel_restore();
      end
      return;
    end
    if (expect_error < 0) begin
      expect_error = !model.is_mapped(address);
    end
    if (slverr && !unsure && !crossing_unsure() && expect_error == 0) begin
      fail($sformatf("APB write %03h <= %08h: unexpected error response", address, data));
    end
    if (!slverr && expect_error == 1) begin
      fail($sformatf("APB write %03h <= %08h: expected an error response", address, data));
    end
    if (early) begin
      if (slverr) begin
        model.cancel_announced();
      end else if (address == TABLE_COMMAND) begin
        model.table_command_end = cycle;
      end else begin
        model.fill_command_end = cycle;
      end
    end else if (!slverr) begin
      model.model_write(address, data, start_edge);
    end else if (address == RESTORE_COMMAND && model.restore_state == RESTORE_FLIGHT) begin
      model.cancel_restore();
    end
  endtask

  // checks a read against the model; returns the data
  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, input bit check = 1);
    bit slverr;
    bit completed;
    bit unsure;
    longint start_edge;
    longint end_edge;
    unsure = crossing_unsure();
    read_answered = 0;
    apb_access(0, address, 0, read_data, slverr, completed);
    start_edge = apb_start_edge;
    end_edge = apb_end_edge;
    if (!completed) begin
      return;
    end
    if (slverr && (unsure || crossing_unsure())) begin
      return;
    end
    read_answered = 1;
    if (!model.is_mapped(address)) begin
      if (!slverr) begin
        fail($sformatf("APB read of unmapped %03h: no error response", address));
      end
      return;
    end
    if (slverr) begin
      fail($sformatf("APB read %03h: unexpected error response", address));
      return;
    end
    if (address == STATUS) begin
      model.status_seen(read_data, start_edge, end_edge);
    end
    if (check) begin
      model.check_read(address, read_data, start_edge, end_edge);
    end
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if (!read_answered) begin
      fail($sformatf("APB read %03h: no answer", address));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("APB read %03h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int tries = 400);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      apb_read(address, data);
      if (read_answered && (data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("poll of %03h for %08h under %08h gave up", address, value, mask));
  endtask

  // retries until the crossing answers, for accesses just after a reset
  task automatic apb_read_retry(input logic [11:0] address, output logic [31:0] data);
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(address, data);
      if (read_answered) begin
        return;
      end
    end
    fail($sformatf("read of %03h never answered after a reset", address));
  endtask

  // table helpers
  task automatic table_write(input int index, input payload_t payload, input logic [7:0] inject = 0,
                             input logic [63:0] pattern = 0, input bit wait_idle = 1);
    apb_write(TABLE_INDEX, index);
    apb_write(TABLE_DATA_LO, payload[31:0]);
    apb_write(TABLE_DATA_HI, {8'h00, payload[55:32]});
    if (inject != 0) begin
      apb_write(INJECT_PATTERN_LO, pattern[31:0]);
      apb_write(INJECT_PATTERN_HI, pattern[63:32]);
      apb_write(INJECT_MASK, inject);
    end
    apb_write(TABLE_COMMAND, 1);
    if (wait_idle) begin
      apb_poll(STATUS, 32'h1, 32'h0);
    end
  endtask

  task automatic table_fill(input int first, input int last, input payload_t payload, input bit wait_idle = 1);
    apb_write(TABLE_DATA_LO, payload[31:0]);
    apb_write(TABLE_DATA_HI, {8'h00, payload[55:32]});
    apb_write(FILL_FIRST, first);
    apb_write(FILL_LAST, last);
    apb_write(FILL_COMMAND, 1);
    if (wait_idle) begin
      apb_poll(STATUS, 32'h2, 32'h0, 2000);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // resets

  // assert just before an edge, so that a registered ready would still let a transfer through
  task automatic mark_in_flight_optional();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index < in_flight[pipe].size(); index++) begin
        in_flight[pipe][index].optional = 1;
      end
    end
  endtask

  task automatic core_reset_assert();
    @(posedge clk_core);
    #(period_ns - 0.15);
    rst_core_n = 1'b0;
    mark_in_flight_optional();
    core_reset_active = 1;
    core_out_of_reset = 0;
    first_ready_edge = -1;
    generator_beat = 0;
    model.model_core_reset();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    crossing_settle_edge = cycle + 400;
  endtask

  task automatic core_reset_pulse(input real width_ns);
    #(0.2);
    rst_core_n = 1'b0;
    mark_in_flight_optional();
    core_reset_active = 1;
    core_out_of_reset = 0;
    first_ready_edge = -1;
    generator_beat = 0;
    model.model_core_reset();
    #(width_ns);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    crossing_settle_edge = cycle + 400;
  endtask

  task automatic wait_core_ready();
    for (int count = 0; count < 200 && core_reset_active; count++) begin
      @(posedge clk_core);
    end
    if (core_reset_active) begin
      fail("the core never leaves reset");
    end
  endtask

  task automatic start_run();
    logic [31:0] value;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      model.state_count[entry] = 1;
      model.states[entry][0] = '0;
      model.states[entry][0].unknown = 1;
      model.observed_at[entry] = 0;
      model.pending_count[entry] = 0;
      model.read_repair_from[entry] = NEVER;
    end
    model.model_live = '1;
    model.model_shadow = '1;
    for (int slot = 0; slot < VERSIONS; slot++) begin
      model.version_live[slot] = '1;
      model.version_from[slot] = 0;
      model.version_sure[slot] = 0;
      model.version_epoch[slot] = 0;
    end
    model.reset_registers();
    rst_core_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(40);
    apb_rst_n = 1'b1;
    apb_reset_active = 0;
    model.model_core_reset();
    #(0.4);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    crossing_settle_edge = cycle + 400;
    wait_core_ready();
    apb_read_retry(ID, value);
  endtask

  // end of run

  task automatic finish_run();
    wait_cycles(12);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int index = 0; index < in_flight[pipe].size(); index++) begin
        if (!in_flight[pipe][index].optional) begin
          fail($sformatf("pipe %0d: lookup accepted at %0d never answered", pipe, in_flight[pipe][index].accepted));
        end
      end
    end
    model.event_latency_summary();
    if (window_end > window_start && window_start >= 0) begin
      $display("FIGURE lookups_per_cycle %0.3f", real'(window_lookups) / real'(window_end - window_start));
      $display("FIGURE cycles_per_beat %0.3f", real'(window_end - window_start) / real'(window_beats));
      $display("FIGURE lookup_latency_cycles %0d", latency_max);
      $display("FIGURE event_latency_cycles %0d", model.event_latency_max);
      if (model.event_latency_measured < 8) begin
        fail($sformatf("event latency measured on %0d commits only", model.event_latency_measured));
      end
    end
    $display("run %s: %0d cycles, %0d lookups accepted, %0d results checked, %0d commits, longest APB wait %0d",
             test_name, cycle, lookups_accepted, results_checked, model.commits_seen, apb_wait_max);
    errors += model.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs

  bit slverr_seen;
  bit completed_seen;

  task automatic start_traffic(input int lookups, input int events);
    requested_lookup_mode = lookups;
    requested_event_mode = events;
    traffic_request = 1;
    wait (!traffic_request);
  endtask

  task automatic stop_traffic();
    lookup_mode = LOOKUP_OFF;
    event_mode = EVENTS_OFF;
    wait (generator_beat == 0);
    wait_cycles(12);
  endtask

  task automatic probe_events_run(input int first_entry, input int count, input int kill_paths [$]);
    stop_traffic();
    kill_list = kill_paths;
    probe_first_entry = first_entry;
    probe_events = count;
    probe_start = cycle + 16;
    event_mode = EVENTS_PROBE;
    wait (cycle > probe_start + probe_spacing * count + 4);
    event_mode = EVENTS_OFF;
    probe_events = 0;
    wait_cycles(12);
  endtask

  task automatic restore_paths(input int paths [$]);
    logic [BEAT_BITS-1:0] mask;
    int segment;
    mask = '0;
    segment = paths[0] / BEAT_BITS;
    foreach (paths[index]) begin
      mask[paths[index] % BEAT_BITS] = 1'b1;
    end
    apb_write(RESTORE_SEGMENT, segment);
    for (int word = 0; word < 8; word++) begin
      apb_write(RESTORE_MASK + 4 * word, mask[32 * word +: 32]);
    end
    apb_write(RESTORE_COMMAND, 1);
  endtask

  // reference model program: APB operations and streams with expected results
  task automatic run_program(input string name);
    string program_file;
    string stream_file;
    int pc;
    int line;
    logic [127:0] word;
    logic [7:0] operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] count;
    logic [31:0] value;
    bit slverr;
    program_file = {"tests/cases/", name, "_program.hex"};
    stream_file = {"tests/cases/", name, "_stream.hex"};
    for (int index = 0; index < PROGRAM_LINES; index++) begin
      program_memory[index] = '0;
    end
    $readmemh(program_file, program_memory);
    $readmemh(stream_file, stream_memory);
    if (program_memory[0] == '0) begin
      fail($sformatf("no program in %s", program_file));
    end
    pc = 0;
    line = 0;
    forever begin
      word = program_memory[pc];
      pc++;
      operation = word[127:120];
      address = word[119:108];
      data = word[107:76];
      mask = word[75:44];
      slverr = word[43];
      count = word[31:0];
      if (operation != 4 && operation != 6 && operation != 7) begin
        wait (!background_busy);
      end
      case (operation)
        0: break;
        1: apb_write(address, data, slverr);
        2: begin
          // The programs read STATUS bit 5 as a reserved bit, as it was before release 1.2, so
          // the reference model alone judges it.
          if (address == STATUS) begin
            mask[UNCORRECTABLE_SEEN] = 1'b0;
          end
          if (slverr) begin
            apb_read(address, value);
          end else begin
            apb_read_expect(address, data, mask);
          end
        end
        3: apb_poll(address, mask, data, count);
        4: begin
          stream_next = line;
          stream_end = line + count;
          stream_align = word[42];
          stream_running = 1;
          line += count;
          wait (!stream_running);
        end
        5: wait_cycles(count);
        6: begin
          background_busy = 1;
          fork
            automatic logic [11:0] background_address = address;
            automatic logic [31:0] background_data = data;
            automatic int background_error = slverr;
            begin
              apb_write(background_address, background_data, background_error);
              background_busy = 0;
            end
          join_none
        end
        7: $display("model case %0d at cycle %0d", count, cycle);
        9: begin
          for (int attempt = 0; attempt < count; attempt++) begin
            apb_read(address, value, 0);
            if (read_answered && value >= data) begin
              break;
            end
            if (attempt == count - 1) begin
              fail($sformatf("poll of %03h for at least %0d gave up at %0d", address, data, value));
            end
          end
        end
        8: begin
          apb_read(address, value, 0);
          if (value < data || value > mask) begin
            fail($sformatf("APB read %03h: %0d, expected %0d..%0d", address, value, data, mask));
          end
        end
        default: begin
          bench_error($sformatf("program %s: unknown operation %0d", name, operation));
          break;
        end
      endcase
      if (pc >= PROGRAM_LINES) begin
        break;
      end
    end
    wait_cycles(16);
  endtask

  // sustained workload: every open slot looked up, a fill write in every slot, events back to back
  task automatic run_virus_workload();
    int frames;
    int fill_first;
    int fill_last;
    longint fill_start;
    longint fill_end;
    logic [31:0] value;
    int kills [$];
    frames = 128;
    max_cycles = 40000;
    apb_write(CONTROL, 0);

    // paths id%16==0 stay up, id%16==8 are taken down one event at a time, the rest toggle
    for (int path = 0; path < PATHS; path++) begin
      toggle_paths[path] = path % 16 != 0 && path % 16 != 8;
    end
    table_fill(0, 31, make_entry(16'hA5A5, 16'h5A5A, 0, 16, 1, 1));
    table_fill(ENTRIES - 32, ENTRIES - 1, make_entry(16'h3C3C, 16'hC3C3, 1, 32, 1, 1));
    for (int probe = 0; probe < 8; probe++) begin
      table_write(64 + probe, make_entry(16'h6000 + probe, 16'h7000 + probe, (PATHS / 8 * probe + 8) % PATHS,
                                         (PATHS / 8 * probe + 16) % PATHS, 1, 1), 0, 0, probe == 7);
      kills.push_back((PATHS / 8 * probe + 8) % PATHS);
    end
    for (int index = 0; index < 32; index++) begin
      lookup_list.push_back(index);
    end

    // window
    fill_first = 128;
    fill_last = fill_first + frames + 48;
    table_fill(fill_first, fill_last, make_entry(16'h0F0F, 16'hF0F0, 48, 64, 1, 1), 0);
    fill_start = apb_start_edge;
    start_traffic(LOOKUP_TOGGLE, EVENTS_BACK_TO_BACK);
    window_start = traffic_started;
    window_end = window_start + 8 * frames;
    wait (cycle >= window_end);
    apb_read(STATUS, value);
    if (!value[FILL_BUSY]) begin
      fail("the fill ended inside the measured window, so not every slot carried a write");
    end
    stop_traffic();
    apb_poll(STATUS, 32'h2, 32'h0, 400);
    fill_end = apb_end_edge;
    if (fill_end - fill_start > 8 * (fill_last - fill_first + 1) + 300) begin
      fail($sformatf("fill of %0d entries took %0d cycles", fill_last - fill_first + 1, fill_end - fill_start));
    end

    // event latency probes
    probe_events_run(64, 8, kills);
    apb_read(STATUS, value);
    for (int word = 0; word < PATHS / 32; word += 5) begin
      apb_read(MASTER_LIVE + 4 * word, value);
    end
  endtask

  // core reset alone, in mid traffic, long and short
  task automatic run_core_reset();
    logic [31:0] value;
    int kills [$];
    max_cycles = 40000;
    apb_write(CONTROL, 0);
    table_fill(0, 63, make_entry(16'h0707, 16'h0708, 7, 8, 0, 1));
    for (int index = 0; index < 6; index++) begin
      int segment;
      segment = index % BEATS;
      table_write(index, make_entry(16'h1000 + index, 16'h2000 + index, segment * BEAT_BITS + 20 + index,
                                    ((segment + 1) % BEATS) * BEAT_BITS + 40 + index, index % 3 != 2, 1),
                  0, 0, index == 5);
      kills.push_back(segment * BEAT_BITS + 20 + index);
    end
    for (int index = 0; index < 64; index++) begin
      lookup_list.push_back(index);
    end

    // writes under lookups in every pipe: every pipe sees each write at the same lookup
    $display("phase: writes and fills under lookups at cycle %0d", cycle);
    start_traffic(LOOKUP_FOCUS, EVENTS_OFF);
    for (int round = 0; round < 3; round++) begin
      focus_index = 12 + round;
      table_write(focus_index, make_entry(16'h3000 + round, 16'h3100 + round, 5, 6, 1, 1));
      wait_cycles(10);
    end
    focus_index = 40;
    table_fill(36, 44, make_entry(16'h4444, 16'h4545, 9, 10, 1, 1));

    // traffic with link-down events
    $display("phase: long core reset at cycle %0d", cycle);
    kill_list = kills;
    lookup_mode = LOOKUP_SPREAD;
    event_mode = EVENTS_GAPS;
    wait_cycles(150);
    fork
      begin
        apb_read(STATUS, value);
      end
      begin
        wait_cycles(20);
        core_reset_assert();
      end
    join
    wait_cycles(40);
    apb_access(0, CONTROL, 0, value, slverr_seen, completed_seen);
    if (!completed_seen || !slverr_seen || value !== 0 || last_waits > 4) begin
      fail($sformatf("APB access during a core reset: completed %b slverr %b prdata %08h after %0d waits",
                     completed_seen, slverr_seen, value, last_waits));
    end
    wait_cycles(60);
    fork
      core_reset_release();
      begin
        @(posedge apb_clk);
        wait (rst_core_n);
        apb_read_retry(CONTROL, value);
      end
    join
    wait_core_ready();
    wait_cycles(100);
    apb_read_retry(FRAMING_ERRORS, value);
    apb_write(CONTROL, 0);
    for (int word = 0; word < PATHS / 32; word += 3) begin
      apb_read(MASTER_LIVE + 4 * word, value);
    end

    // the paths that were down before the reset stay up through the next commits
    probe_events_run(0, BEATS, '{});
    lookup_mode = LOOKUP_SPREAD;
    event_mode = EVENTS_GAPS;

    // short reset, shorter than one APB clock, during a fill and an APB write
    $display("phase: short core reset at cycle %0d", cycle);
    table_fill(100, 163, make_entry(16'h5555, 16'h5656, 11, 12, 1, 1), 0);
    fork
      begin
        apb_write(TABLE_DATA_LO, 32'h1357_9BDF);
      end
      begin
        wait_cycles(12);
        core_reset_pulse(3.0);
        @(posedge apb_clk);
        apb_write_retry(TABLE_INDEX, 32'h2A5);
      end
    join
    wait_core_ready();
    apb_read_expect(TABLE_INDEX, 32'h2A5);
    apb_read(STATUS, value);
    apb_write(CONTROL, 0);
    wait_cycles(150);
    apb_read(STATUS, value);
    apb_read(FRAMING_ERRORS, value);
    stop_traffic();

    // a core reset while a read waits for its answer, at every point of the wait and after an
    // odd and an even number of requests: an error, or the right data
    $display("phase: core resets under a waiting read at cycle %0d", cycle);
    kills.delete();
    for (int index = 0; index < BEATS; index++) begin
      kills.push_back(index * BEAT_BITS + 20 + index);
    end
    probe_events_run(0, BEATS, kills);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int request;
      apb_read_retry(attempt % 2 ? CONTROL : TABLE_INDEX, value);
      if (crossed_accesses % 2 == attempt % 2) begin
        apb_read(TABLE_INDEX, value);
      end
      request = crossed_accesses + 1;
      fork
        apb_read(ID, value);
        begin
          repeat (2) @(posedge apb_clk);
          wait_cycles(2 * attempt);
          core_reset_pulse(4 * period_ns);
        end
      join
      if (read_answered && value !== {16'h464F, 16'(PATHS)}) begin
        fail($sformatf("a read answered under a core reset gives %08h", value));
      end
      $display("core reset %0d cycles into read %0d: %s after %0d waits", 2 * attempt, request,
               read_answered ? "answered" : "refused", last_waits);
      wait_core_ready();
    end
    apb_read_retry(ID, value);

    // no event was in progress at these resets, and what the events before them took down is up
    probe_events_run(0, BEATS, '{});

    // two-edge resets under lookups in every cycle, one in each slot of the frame
    $display("phase: two-edge core resets at cycle %0d", cycle);
    lookup_mode = LOOKUP_SPREAD;
    event_mode = EVENTS_GAPS;
    for (int slot = 0; slot < 8; slot++) begin
      two_edge_reset(slot);
    end
    stop_traffic();
    apb_read_retry(ID, value);

    // A core reset alone after an odd number of requests since the last reset, which leaves
    // the request toggle at 1, the last of them a table write command. If the APB half kept
    // its toggle, the reset core half would carry out that command again with the operands'
    // reset values, and entry 0 would read as invalid.
    $display("phase: core reset after a table write command at cycle %0d", cycle);
    if (crossed_accesses % 2 == 0) begin
      apb_read(ID, value);
    end
    table_write(5, make_entry(16'h6161, 16'h6262, 13, 14, 1, 1), 0, 0, 0);
    wait_cycles(60);
    model.settle_pending(0, cycle);
    core_reset_pulse(20 * period_ns);
    wait_core_ready();
    apb_read_retry(ID, value);
    lookup_list = '{0, 5};
    start_traffic(LOOKUP_SPREAD, EVENTS_OFF);
    wait_cycles(60);
    stop_traffic();
  endtask

  // The ports are sampled at the falling edge, which gives what the next rising edge
  // takes. Sample n is taken by edge n, counting the first edge after the assertion as 1.
  task automatic two_edge_reset(input int slot);
    logic [PIPES-1:0] taken [41];
    int first_ready;

    // wait for the slot with part of an event taken
    do begin
      @(posedge clk_core);
      #(0.1);
    end while (!core_out_of_reset || frame_position != slot || generator_beat == 0);
    $display("two-edge reset at cycle %0d in slot %0d, %0d beats of an event taken", cycle, slot, generator_beat);

    first_ready = 0;
    fork
      core_reset_pulse(2 * period_ns);
      for (int edge_number = 1; edge_number <= 40; edge_number++) begin
        @(negedge clk_core);
        if (lookup_valid != '1) begin
          bench_error($sformatf("lookup_valid %b at edge %0d of the two-edge reset", lookup_valid, edge_number));
        end

        // ready: low until the reset has acted, then the normal frame
        if (first_ready == 0 && (lookup_ready != '0 || event_ready)) begin
          first_ready = edge_number;
          if (edge_number != 8 || lookup_ready != '1 || !event_ready) begin
            fail($sformatf("two-edge reset in slot %0d: ready first at edge %0d (expected 8), lookup_ready %b event_ready %b",
                           slot, edge_number, lookup_ready, event_ready));
          end
        end else if (first_ready != 0) begin
          if (lookup_ready != ((edge_number - first_ready) % 8 == 7 ? '0 : '1) || !event_ready) begin
            fail($sformatf("two-edge reset in slot %0d: lookup_ready %b event_ready %b at edge %0d, first ready at %0d",
                           slot, lookup_ready, event_ready, edge_number, first_ready));
          end
        end
        taken[edge_number] = first_ready != 0 ? lookup_valid & lookup_ready : '0;

        // results: after edge 6 only those of lookups taken eight edges before
        if (edge_number > 6) begin
          logic [PIPES-1:0] expected;
          expected = edge_number > 8 ? taken[edge_number - 8] : '0;
          if (result_valid !== expected) begin
            fail($sformatf("two-edge reset in slot %0d: result_valid %b at edge %0d, lookups taken at edge %0d %b%s",
                           slot, result_valid, edge_number, edge_number - 8, expected,
                           edge_number - 8 == first_ready ? " (first ready edge)" : ""));
          end
        end
      end
    join
    if (first_ready == 0) begin
      fail($sformatf("two-edge reset in slot %0d: no ready within 40 edges", slot));
    end
    wait_core_ready();
  endtask

  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit slverr;
    bit completed;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1, address, data, read_data, slverr, completed);
      if (completed && !slverr) begin
        model.model_write(address, data, apb_start_edge);
        return;
      end
    end
    fail($sformatf("write of %03h never taken after a reset", address));
  endtask

  // APB reset alone, in mid traffic: no replayed and no lost request
  task automatic run_apb_reset();
    logic [31:0] value;
    int kills [$];
    int target;
    max_cycles = 40000;
    apb_write(CONTROL, 0);
    table_fill(0, 63, make_entry(16'h0707, 16'h0708, 7, 8, 0, 1));
    for (int index = 0; index < 8; index++) begin
      table_write(index, make_entry(16'h1100 + index, 16'h2200 + index, 60 + index, 70 + index, 1, 1),
                  0, 0, index == 7);
      kills.push_back(60 + index);
    end
    for (int index = 0; index < 64; index++) begin
      lookup_list.push_back(index);
    end
    kill_list = kills;
    start_traffic(LOOKUP_SPREAD, EVENTS_GAPS);
    wait (kill_list.size() == 0);
    stop_traffic();
    target = 60;

    // round one: the last request before the reset is a restore
    $display("phase: APB reset after a restore at cycle %0d", cycle);
    restore_paths('{target});
    wait_cycles(150);
    probe_events_run(0, 1, '{target});
    lookup_mode = LOOKUP_SPREAD;
    event_mode = EVENTS_GAPS;
    apb_reset_during_access();
    apb_read_retry(STATUS, value);
    apb_read(MASTER_LIVE + 4 * (target / 32), value);
    wait_cycles(200);
    apb_read(STATUS, value);

    // round two: the last request before the reset is a fill
    $display("phase: APB reset after a fill at cycle %0d", cycle);
    table_fill(200, 207, make_entry(16'h5A5A, 16'h5B5B, 3, 4, 1, 1), 0);
    wait_cycles(200);
    model.fill_outstanding = 0;
    model.settle_pending(1, cycle);
    apb_reset_during_access();
    apb_read_retry(STATUS, value);
    apb_read(STATUS, value);

    // round three: a short reset, and the first write after it is kept
    $display("phase: short APB reset at cycle %0d", cycle);
    fork
      apb_write(TABLE_DATA_HI, 32'h00AB_CDEF);
      begin
        repeat (2) @(posedge apb_clk);
        #(1.0);
        apb_rst_n = 1'b0;
        apb_reset_active = 1;
        #(4.0);
        apb_rst_n = 1'b1;
        apb_reset_active = 0;
        crossing_settle_edge = cycle + 400;
      end
    join
    @(posedge apb_clk);
    apb_write_retry(TABLE_INDEX, 32'h155);
    apb_read_retry(TABLE_INDEX, value);
    if (value !== 32'h155) begin
      fail($sformatf("TABLE_INDEX reads %08h after the write that followed the reset", value));
    end
    apb_write(FRAMING_ERRORS, 0);
    apb_read(FRAMING_ERRORS, value);
    stop_traffic();

    // rounds four and five: the last request before the reset clears a counter that has counted
    // again since, after an odd and after an even number of requests
    for (int round = 0; round < 2; round++) begin
      framing_errors(2);
      if (crossed_accesses % 2 != round) begin
        apb_read(ID, value);
      end
      apb_write(FRAMING_ERRORS, 0);
      $display("phase: APB reset after a counter clear, request %0d since the last reset, at cycle %0d",
               crossed_accesses, cycle);
      framing_errors(3);
      wait_cycles(20);
      apb_reset_idle(8);
      apb_read_retry(FRAMING_ERRORS, value);
      if (value !== 32'd3) begin
        fail($sformatf("FRAMING_ERRORS reads %0d after an APB reset that followed its clear, expected 3", value));
      end
    end

    // round six: a second APB reset at each point of the handshake that follows the first
    $display("phase: APB resets during the crossing's handshake at cycle %0d", cycle);
    for (int gap = 0; gap < 8; gap++) begin
      framing_errors(1);
      if (crossed_accesses % 2 == 0) begin
        apb_read(ID, value);
      end
      apb_write(FRAMING_ERRORS, 0);
      framing_errors(2);
      apb_reset_idle(3);
      repeat (gap) @(posedge apb_clk);
      apb_reset_idle(2);
      apb_read_retry(FRAMING_ERRORS, value);
      if (value !== 32'd2) begin
        fail($sformatf("FRAMING_ERRORS reads %0d after two APB resets %0d cycles apart, expected 2", value, gap));
      end
    end
  endtask

  task automatic framing_errors(input int count);
    framing_left = count;
    event_mode = EVENTS_FRAMING;
    wait (framing_left == 0);
    event_mode = EVENTS_OFF;
    wait_cycles(12);
  endtask

  // an APB reset with no access in progress
  task automatic apb_reset_idle(input int edges);
    @(posedge apb_clk);
    #(3.0);
    apb_rst_n = 1'b0;
    apb_reset_active = 1;
    repeat (edges) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready %b while apb_rst_n is low", apb_pready));
      end
    end
    #(3.0);
    apb_rst_n = 1'b1;
    apb_reset_active = 0;
    crossing_settle_edge = cycle + 400;
    @(posedge apb_clk);
  endtask

  // holds an access through an APB reset: pready must stay low, and the next access works
  task automatic apb_reset_during_access();
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= ID;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    #(2.0);
    apb_rst_n = 1'b0;
    apb_reset_active = 1;
    repeat (4) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready %b while apb_rst_n is low", apb_pready));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (2) @(posedge apb_clk);
    #(2.0);
    apb_rst_n = 1'b1;
    apb_reset_active = 0;
    crossing_settle_edge = cycle + 400;
    @(posedge apb_clk);
  endtask

  // walker position, measured from the run of entries that each restore found promoted
  int reference_entry;
  longint reference_edge;
  real passing_cycles = 16.0;
  real promoting_cycles = 24.0;

  function automatic int promoted_state(input int index);
    entry_t entry;
    index = (index + ENTRIES) % ENTRIES;
    if (model.state_count[index] != 1 || model.states[index][0].unknown) begin
      return -1;
    end
    entry = entry_t'(model.states[index][0].payload[1]);
    return entry.backup_valid ? 0 : 1;
  endfunction

  // the newest promoted run in a window: its first entry and the first unpromoted one after it
  task automatic promoted_run(input int first, input int count, output int run_start, output int run_end);
    run_start = -1;
    run_end = -1;
    for (int offset = count - 1; offset > 0; offset--) begin
      if (run_end < 0 && promoted_state(first + offset) == 0 && promoted_state(first + offset - 1) == 1) begin
        run_end = first + offset;
        run_start = run_end - 1;
        while (run_start > first && promoted_state(run_start - 1) == 1) begin
          run_start--;
        end
      end
    end
  endtask

  task automatic look_at(input int first, input int count, input int cycles);
    lookup_list.delete();
    for (int offset = 0; offset < count; offset++) begin
      lookup_list.push_back((first + offset + ENTRIES) % ENTRIES);
    end
    lookup_mode = LOOKUP_TARGET;
    wait_cycles(cycles);
  endtask

  // Puts the next apb_clk rise 0.4 of a period after a core edge, at least one
  // APB period ahead, where that edge's count plus delay falls on frame_edge
  // (any edge for -1), and waits for it. Every placed rise has the same phase
  // against clk_core, so a restore started there always takes the same delay.
  task automatic place_apb_edge(input longint delay, input int frame_edge);
    realtime phase_ns;
    longint count;
    phase_ns = $floor(0.4 * core_period_ns * 1000.0 + 0.5) / 1000.0;
    @(posedge apb_clk);
    count = cycle + longint'($ceil((10.0 + ($realtime - core_edge_ns) - phase_ns) / core_period_ns));
    if (frame_edge >= 0) begin
      count += ((frame_edge - (count + delay - model.slot_phase)) % 8 + 8) % 8;
    end
    apb_rise_ns = core_edge_ns + (count - cycle) * core_period_ns + phase_ns;
    @(posedge apb_clk);
    if (cycle != count) begin
      bench_error($sformatf("apb_clk placed after core edge %0d rose after edge %0d", count, cycle));
    end
  endtask

  // walker: restores landing at every phase of the promotions, and promotions under events back to back
  task automatic run_walker();
    logic [31:0] promotions_before;
    logic [31:0] dropped_before;
    logic [31:0] promotions_after;
    logic [31:0] dropped_after;
    int primary;
    int backup;
    int run_start;
    int run_end;
    int kill_entry;
    int target_entry;
    longint kill_edge;
    longint target_edge;
    longint start_edge;
    longint update_edge;
    int delay;
    int aimed;
    bit unsure;
    string edge_text;
    bit [7:0] edges_met;
    primary = 20;
    backup = 30;
    max_cycles = 60000;
    apb_write(CONTROL, 0);
    table_fill(0, ENTRIES * 3 / 8 - 1, make_entry(16'hC0DE, 16'hBACC, primary, backup, 1, 1));
    table_write(clock_entry, make_entry(16'hC10C, 16'h0000, primary, backup, 0, 1));
    apb_write(RESTORE_SEGMENT, primary / BEAT_BITS);
    apb_write(RESTORE_MASK + 4 * ((primary % BEAT_BITS) / 32), 32'h1 << (primary % 32));
    apb_write(CONTROL, 1);
    focus_index = clock_entry;
    look_at(5, 64, 0);

    // calibration: promotions for a while, a restore, then every entry looked up once
    $display("phase: calibration at cycle %0d", cycle);
    probe_events_run(0, 1, '{primary});
    kill_edge = model.version_from[model.slot_of(model.newest)];
    lookup_mode = LOOKUP_TARGET;
    wait_cycles(800);
    place_apb_edge(0, -1);
    start_edge = cycle;
    apb_write(RESTORE_COMMAND, 1);
    apb_poll(STATUS, 32'h4, 32'h0);
    update_edge = clock_seen_live + 4;
    delay = int'(update_edge - start_edge);
    lookup_mode = LOOKUP_SCAN;
    wait_cycles(ENTRIES / PIPES * 8 / 7 + 16);
    promoted_run(0, ENTRIES - 1, run_start, run_end);
    if (run_start < 0 || run_end <= run_start || clock_seen_live < start_edge) begin
      fail($sformatf("no promoted run found after the restore: %0d..%0d", run_start, run_end));
      run_start = 0;
      run_end = 1;
    end
    promoting_cycles = real'(update_edge - kill_edge) / real'(run_end - run_start);
    reference_entry = run_end;
    reference_edge = update_edge;
    $display("calibration: entries %0d..%0d promoted between %0d and %0d, %0.1f cycles an entry; restore takes %0d cycles",
             run_start, run_end - 1, kill_edge, update_edge, promoting_cycles, delay);

    // restores updating the pipes at every edge of the frame, next to the entry being promoted
    aimed = 0;
    edges_met = '0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      int previous_entry;
      longint previous_edge;
      look_at(reference_entry, 8, 0);
      probe_events_run(0, 1, '{primary});
      kill_edge = model.version_from[model.slot_of(model.newest)];
      kill_entry = reference_entry + int'(real'(kill_edge - reference_edge) / passing_cycles);
      look_at(kill_entry - 2, 8, 24);
      place_apb_edge(delay, attempt % 8);
      target_edge = cycle + delay;
      target_entry = kill_entry + int'(real'(target_edge - kill_edge) / promoting_cycles);
      start_edge = cycle;
      fork
        apb_write(RESTORE_COMMAND, 1);
        look_at(target_entry - 5, 11, delay + 30);
      join
      update_edge = clock_seen_live > start_edge ? clock_seen_live + 4 : -1;
      // No lookup is taken in the maintenance slot, so an update seen at frame
      // edge 3 may have come at edge 2. The delay is kept, being the same for
      // every restore from a placed edge.
      unsure = update_edge >= 0 && (update_edge - model.slot_phase + 64) % 8 == 3;
      if (unsure && update_edge == target_edge + 1) begin
        update_edge = target_edge;
      end
      edge_text = unsure ? ", seen at edge 3" : "";
      look_at(kill_entry - 12, target_entry - kill_entry + 36, 40);
      promoted_run(kill_entry - 12, target_entry - kill_entry + 36, run_start, run_end);
      $display("restore %0d: updated at %0d (aimed at %0d), frame edge %0d%s, promoted run %0d..%0d, aimed at entry %0d",
               attempt, update_edge, target_edge, (update_edge - model.slot_phase + 64) % 8, edge_text,
               run_start, run_end - 1, target_entry);
      if (update_edge < 0 || run_start < 0 || run_end <= run_start) begin
        $display("restore %0d: the walker was not found near entry %0d", attempt, target_entry);
        continue;
      end
      if (run_end >= target_entry - 2 && run_end <= target_entry + 2) begin
        aimed++;
        edges_met[(update_edge - model.slot_phase + 64) % 8] = 1'b1;
      end
      if (!unsure) begin
        delay = int'(update_edge - start_edge);
      end
      previous_entry = reference_entry;
      previous_edge = reference_edge;
      promoting_cycles = real'(update_edge - kill_edge) / real'(run_end - run_start);
      reference_entry = run_end;
      reference_edge = update_edge;
    end
    $display("walker: %0.1f cycles an entry while promoting; %0d of 12 restores within two entries of the walker",
             promoting_cycles, aimed);
    if (edges_met != '1) begin
      fail($sformatf("restores within two entries of the walker updated at frame edges %b only", edges_met));
    end

    // events back to back: every promotion decided meanwhile is dropped
    $display("phase: promotions under events back to back at cycle %0d", cycle);
    look_at(reference_entry + int'(real'(cycle - reference_edge) / passing_cycles), 40, 0);
    kill_list = '{primary};
    event_mode = EVENTS_BACK_TO_BACK;
    wait_cycles(200);
    apb_read(PROMOTIONS, promotions_before, 0);
    apb_read(PROMOTIONS_DROPPED, dropped_before, 0);
    wait_cycles(600);
    apb_read(PROMOTIONS, promotions_after, 0);
    apb_read(PROMOTIONS_DROPPED, dropped_after, 0);
    $display("under events back to back: %0d promotions sent, %0d dropped", promotions_after - promotions_before,
             dropped_after - dropped_before);
    if (promotions_after == promotions_before) begin
      fail("no promotion was decided under events back to back");
    end
    if (promotions_after - promotions_before > dropped_after - dropped_before + 1) begin
      fail($sformatf("under events back to back %0d promotions were decided and only %0d dropped",
                     promotions_after - promotions_before, dropped_after - dropped_before));
    end
    stop_traffic();
    lookup_mode = LOOKUP_TARGET;
    apb_write(RESTORE_COMMAND, 1);
    apb_poll(STATUS, 32'h4, 32'h0);
    wait_cycles(100);
    stop_traffic();

    // from a core reset the walker's timing follows from the slot alone, so a restore can be
    // placed at each edge around the wait of the first promotion after a link-down
    $display("phase: a restore at each edge of a promotion's wait at cycle %0d", cycle);
    foreach (restore_offsets[attempt]) begin
      promotion_against_restore(primary, backup, restore_offsets[attempt]);
    end
  endtask

  int restore_offsets [] = '{-1, 0, 3, 5, 6, 7, 8, 9};

  // the restore updates the liveness at the promotion's liveness sample plus offset
  task automatic promotion_against_restore(input int primary, input int backup, input int offset);
    logic [31:0] value;
    longint kill_update;
    longint sample_edge;
    longint abort_edge;
    bit dropped;
    core_reset_pulse(4 * period_ns);
    wait_core_ready();
    apb_read_retry(ID, value);
    table_write(0, make_entry(16'hC0DE, 16'hBACC, primary, backup, 1, 1));
    apb_write(RESTORE_SEGMENT, primary / BEAT_BITS);
    apb_write(RESTORE_MASK + 4 * ((primary % BEAT_BITS) / 32), 32'h1 << (primary % 32));

    // Entry 0 is looked up in every open cycle from the link-down on, so that a lookup
    // reaches P3 at each edge of the promotion's wait and reads the liveness after the restore.
    lookup_list = '{0};
    lookup_mode = LOOKUP_SPREAD;

    // the link-down holds its event open while the restore is posted, and a second event, cut
    // short by a framing error, lets the restore in at the chosen edge
    event_mode = EVENTS_SCHEDULED;
    scheduled_beats.push_back('{cycle + 4, BEAT_BITS'(1) << (primary % BEAT_BITS), 1'b0});
    wait (scheduled_beats.size() == 0);
    wait_cycles(2);
    apb_write(RESTORE_COMMAND, 1);
    for (int beat = 1; beat < BEATS; beat++) begin
      scheduled_beats.push_back('{cycle + 2 + beat, '0, beat == BEATS - 1});
    end
    scheduled_beats.push_back('{cycle + 2 + BEATS, '0, 1'b0});
    kill_update = cycle + 2 + BEATS - 1 + 3;
    sample_edge = kill_update + 1;
    while ((sample_edge - first_ready_edge) % 8 != 4) begin
      sample_edge++;
    end
    sample_edge += 13;
    abort_edge = sample_edge + offset - 4;
    scheduled_beats.push_back('{abort_edge, '0, 1'b1});
    wait (scheduled_beats.size() == 0);
    wait_cycles(2);
    event_mode = EVENTS_OFF;
    wait_cycles(20);

    // with the primary up again, a stored promotion shows as the backup adjacency
    wait_cycles(12);
    lookup_mode = LOOKUP_OFF;
    wait_cycles(10);
    dropped = offset >= 0 && offset <= 8;
    if (promoted_state(0) != (offset >= 0 && !dropped)) begin
      fail($sformatf("restore %0d edges after the liveness sample: entry 0 %s", offset,
                     promoted_state(0) == 1 ? "promoted" : "not promoted"));
    end
    apb_read_expect(PROMOTIONS, offset >= 0);
    apb_read_expect(PROMOTIONS_DROPPED, dropped);
  endtask

  // every path id through both first-level liveness reads, live and dead, in every pipe
  task automatic run_liveness_reads();
    int half;
    max_cycles = 400000;
    half = PATHS / 2;
    apb_write(CONTROL, 0);
    for (int word = 0; word < 8; word++) begin
      apb_write(RESTORE_MASK + 4 * word, 32'hFFFF_FFFF);
    end

    // entry i holds primary primary_first + i and backup backup_first + i, and the second round swaps the halves
    for (int round = 0; round < 2; round++) begin
      int primary_first;
      int backup_first;
      primary_first = round == 0 ? 0 : half;
      backup_first = round == 0 ? half : 0;
      $display("phase: primaries %0d to %0d, backups %0d to %0d at cycle %0d", primary_first,
               primary_first + half - 1, backup_first, backup_first + half - 1, cycle);
      load_pairs(half, primary_first, backup_first, 16'h5000 + 16'h1000 * round);
      cover_entries(half);
      kill_paths(primary_first, half);
      cover_entries(half);
      kill_paths(backup_first, half);
      cover_entries(half);
      if (round == 0) begin
        for (int segment = 0; segment < BEATS; segment++) begin
          apb_write(RESTORE_SEGMENT, segment);
          apb_write(RESTORE_COMMAND, 1);
          apb_poll(STATUS, 32'h4, 32'h0);
        end
      end
    end
  endtask

  // three APB writes an entry, transfers back to back
  task automatic load_pairs(input int count, input int primary_first, input int backup_first,
                            input logic [15:0] primary_adjacency);
    payload_t payload;
    payload = make_entry(primary_adjacency, 16'hB000, 0, 0, 1, 1);
    apb_write(TABLE_DATA_HI, {8'h00, payload[55:32]});
    apb_chain = 1;
    for (int index = 0; index < count; index++) begin
      payload = make_entry(primary_adjacency, 16'hB000 + index[7:0], primary_first + index, backup_first + index, 1, 1);
      apb_write(TABLE_INDEX, index);
      apb_write(TABLE_DATA_LO, payload[31:0]);
      apb_write(TABLE_COMMAND, 1);
    end
    apb_chain = 0;
    apb_poll(STATUS, 32'h1, 32'h0);
  endtask

  // every pipe looks up entries 0 to count - 1 once
  task automatic cover_entries(input int count);
    lookup_list.delete();
    for (int index = 0; index < count; index++) begin
      lookup_list.push_back(index);
    end
    cover_position = 0;
    lookup_mode = LOOKUP_COVER;
    wait (cover_position >= count);
    lookup_mode = LOOKUP_OFF;
    wait_cycles(12);
  endtask

  // one event that clears paths first to first + count - 1
  task automatic kill_paths(input int first, input int count);
    logic [PATHS-1:0] down;
    down = '0;
    for (int path = first; path < first + count; path++) begin
      down[path] = 1'b1;
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      scheduled_beats.push_back('{cycle + 2 + beat, down[beat * BEAT_BITS +: BEAT_BITS], beat == BEATS - 1});
    end
    event_mode = EVENTS_SCHEDULED;
    wait (scheduled_beats.size() == 0);
    event_mode = EVENTS_OFF;
    wait_cycles(8);
  endtask

  // STATUS.uncorrectable_seen from the APB ports
  localparam logic [31:0] SEEN = 32'h1 << UNCORRECTABLE_SEEN;
  localparam logic [31:0] TRIMMED = 32'h1 << RESTORE_TRIMMED;

  task automatic run_uncorrectable_status();
    logic [31:0] value;
    max_cycles = 60000;
    apb_write(CONTROL, 0);
    apb_read_expect(STATUS, 32'h0, SEEN);

    // entry 0 clean, entry 8 corrected in every pipe, entry 16 + p uncorrectable in pipe p alone
    table_write(0, make_entry(16'h0A0A, 16'h0B0B, 3, 4, 1, 1));
    table_write(8, make_entry(16'h0C0C, 16'h0D0D, 5, 6, 1, 1), 8'hFF, 64'h1);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      table_write(16 + pipe, make_entry(16'h1000 + pipe, 16'h2000 + pipe, 7, 8, 1, 1), 8'h1 << pipe, 64'h3);
    end

    $display("phase: each pipe in turn at cycle %0d", cycle);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      look_up(0, 4);
      look_up(8, 6);
      apb_read_expect(STATUS, 32'h0, SEEN);
      apb_read(ECC_CORRECTED + 8 * pipe, value);
      look_up(16 + pipe, 4);
      apb_read_expect(STATUS, SEEN, SEEN);
      apb_read(ECC_UNCORRECTABLE + 8 * pipe, value);
      apb_read_expect(STATUS, SEEN, SEEN);
      apb_write(STATUS, TRIMMED);
      apb_read_expect(STATUS, SEEN, SEEN);
      apb_write(STATUS, SEEN);
      apb_read_expect(STATUS, 32'h0, SEEN);
    end

    // only a STATUS write with bit 5 clears it, not a read with apb_pwdata bit 5
    $display("phase: writes that leave the bit at cycle %0d", cycle);
    look_up(16 + 2, 4);
    apb_write(STATUS, ~SEEN);
    apb_write(TABLE_INDEX, SEEN);
    apb_write(INJECT_PATTERN_LO, 32'hFFFF_FFFF);
    apb_write(ECC_UNCORRECTABLE + 8 * 2, SEEN);
    apb_access(0, STATUS, SEEN, value, slverr_seen, completed_seen);
    if (!completed_seen || slverr_seen || !value[UNCORRECTABLE_SEEN]) begin
      fail($sformatf("STATUS read with apb_pwdata bit 5: completed %b slverr %b prdata %08h",
                     completed_seen, slverr_seen, value));
    end
    apb_read_expect(STATUS, SEEN, SEEN);
    apb_write(INJECT_PATTERN_LO, 0);

    // a clear among uncorrectable results: those after it set the bit again
    $display("phase: a clear under uncorrectable results at cycle %0d", cycle);
    fork
      look_up(16 + 5, 160);
      begin
        wait_cycles(20);
        apb_write(STATUS, SEEN);
      end
    join
    apb_read_expect(STATUS, SEEN, SEEN);

    // each clear leaves the other bit
    $display("phase: restore_trimmed beside it at cycle %0d", cycle);
    trimmed_restore(BEAT_BITS + 5);
    apb_read_expect(STATUS, SEEN | TRIMMED, SEEN | TRIMMED);
    apb_write(STATUS, SEEN);
    apb_read_expect(STATUS, TRIMMED, SEEN | TRIMMED);
    look_up(16 + 6, 4);
    apb_write(STATUS, TRIMMED);
    apb_read_expect(STATUS, SEEN, SEEN | TRIMMED);

    $display("phase: APB reset at cycle %0d", cycle);
    apb_reset_idle(4);
    apb_read_retry(STATUS, value);
    if (!value[UNCORRECTABLE_SEEN]) begin
      fail($sformatf("STATUS reads %08h after an APB reset, uncorrectable_seen lost", value));
    end

    $display("phase: core reset at cycle %0d", cycle);
    core_reset_pulse(20 * period_ns);
    wait_core_ready();
    apb_read_retry(STATUS, value);
    if (value[UNCORRECTABLE_SEEN]) begin
      fail($sformatf("STATUS reads %08h after a core reset, uncorrectable_seen kept", value));
    end
    look_up(8, 6);
    apb_read_expect(STATUS, 32'h0, SEEN);
    look_up(16 + 7, 4);
    apb_read_expect(STATUS, SEEN, SEEN);
  endtask

  // lookups of one entry in every pipe, then the results drain
  task automatic look_up(input int index, input int cycles);
    lookup_list = '{index};
    lookup_mode = LOOKUP_SPREAD;
    wait_cycles(cycles);
    lookup_mode = LOOKUP_OFF;
    wait_cycles(12);
  endtask

  // a restore of one path, trimmed by a beat of the event that is open when it is posted
  task automatic trimmed_restore(input int path);
    int segment;
    segment = path / BEAT_BITS;
    apb_write(RESTORE_SEGMENT, segment);
    apb_write(RESTORE_MASK + 4 * ((path % BEAT_BITS) / 32), 32'h1 << (path % 32));
    event_mode = EVENTS_SCHEDULED;
    scheduled_beats.push_back('{cycle + 4, '0, 1'b0});
    wait (scheduled_beats.size() == 0);
    apb_write(RESTORE_COMMAND, 1);
    for (int beat = 1; beat < BEATS; beat++) begin
      scheduled_beats.push_back('{cycle + 2 + beat, beat == segment ? BEAT_BITS'(1) << (path % BEAT_BITS) : '0,
                                  beat == BEATS - 1});
    end
    wait (scheduled_beats.size() == 0);
    wait_cycles(2);
    event_mode = EVENTS_OFF;
    apb_poll(STATUS, 32'h4, 32'h0);
  endtask

  // one event, each path in its segment's beat
  task automatic queue_event(input int paths [$]);
    for (int beat = 0; beat < BEATS; beat++) begin
      scheduled_beat_t offer;
      offer.accept_edge = 0;
      offer.mask = '0;
      offer.last = beat == BEATS - 1;
      foreach (paths[index]) begin
        if (paths[index] / BEAT_BITS == beat) begin
          offer.mask[paths[index] % BEAT_BITS] = 1'b1;
        end
      end
      beat_queue.push_back(offer);
    end
  endtask

  // queued beats drain
  task automatic wait_beats_taken();
    for (int count = 0; count < 400 && beat_queue.size() > 0; count++) begin
      @(posedge clk_core);
    end
    if (beat_queue.size() > 0) begin
      fail($sformatf("%0d beats never taken", beat_queue.size()));
    end
    wait_cycles(2);
  endtask

  task automatic expect_entry(input int index, input logic [16:0] result, input longint since, input string reason);
    expected_entry[index] = result;
    expected_since[index] = since;
    expected_reason[index] = reason;
  endtask

  // Called 0.1 ns after an edge. rst_core_n is low for 100 ps before the next edge, so no edge
  // samples it.
  task automatic unsampled_pulse();
    gate_low_first = cycle + 1;
    gate_low_last = cycle + 5;
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    #(0.1);
    rst_core_n = 1'b1;
  endtask

  // transfers held through an unsampled reset pulse
  task automatic run_ready_gate();
    logic [31:0] value;
    payload_t first_entry;
    payload_t second_entry;
    longint start;
    longint commit_edge;
    max_cycles = 20000;
    apb_write(CONTROL, 0);
    first_entry = make_entry(16'h4040, 16'h4141, 40, 41, 1, 1);
    second_entry = make_entry(16'h3030, 16'h3131, 300, 301, 1, 1);
    table_fill(0, 63, first_entry);
    table_fill(64, 127, second_entry);
    for (int index = 0; index < 128; index++) begin
      lookup_list.push_back(index);
    end
    agree_from = cycle;
    hold_refused = 1;
    start_traffic(LOOKUP_SPREAD, EVENTS_QUEUE);

    // a pulse at each edge of the frame, with beats of empty events held in mid event
    $display("phase: pulses at each frame position at cycle %0d", cycle);
    for (int slot = 0; slot < 8; slot++) begin
      for (int count = 0; count < 3; count++) begin
        queue_event('{});
      end
      do begin
        @(posedge clk_core);
        #(0.1);
      end while (frame_position != slot || beat_queue.size() > 12);
      $display("pulse at cycle %0d, frame position %0d, beat %0d of an event on offer", cycle, slot,
               model.beat_count);
      unsampled_pulse();
      wait_beats_taken();
      wait_cycles(8);
    end

    // the last beat of an event held: beats 0 to 4 taken before the pulse, beat 5 with event_last after it
    $display("phase: last beat held at cycle %0d", cycle);
    @(posedge clk_core);
    #(0.1);
    start = cycle;
    queue_event('{300});
    wait (cycle == start + 6);
    #(0.1);
    unsampled_pulse();
    wait_beats_taken();
    commit_edge = start + 12;
    if (model.version_commit[model.slot_of(model.newest)] != commit_edge) begin
      fail($sformatf("held last beat taken at %0d, expected %0d", model.version_commit[model.slot_of(model.newest)],
                     commit_edge));
    end
    for (int index = 64; index < 128; index++) begin
      expect_entry(index, {1'b0, 16'h3131}, commit_edge - 1, "path 300 down");
    end
    wait_cycles(40);

    // a link-down of path 40 whose first beat waits behind the gate
    $display("phase: first beat held at cycle %0d", cycle);
    @(posedge clk_core);
    #(0.1);
    start = cycle;
    queue_event('{40});
    wait (cycle == start + 1);
    #(0.1);
    unsampled_pulse();
    wait_beats_taken();
    commit_edge = start + 12;
    if (model.version_commit[model.slot_of(model.newest)] != commit_edge) begin
      fail($sformatf("event with the held first beat committed at %0d, expected %0d",
                     model.version_commit[model.slot_of(model.newest)], commit_edge));
    end
    for (int index = 0; index < 64; index++) begin
      expect_entry(index, {1'b0, 16'h4141}, commit_edge - 1, "path 40 down");
    end
    wait_cycles(80);
    apb_read_expect(MASTER_LIVE + 4 * (40 / 32), ~(32'h1 << (40 % 32)));
    apb_read_expect(MASTER_LIVE + 4 * (300 / 32), ~(32'h1 << (300 % 32)));
    apb_read_expect(FRAMING_ERRORS, 0);
    apb_read(STATUS, value);
    wait_cycles(40);
    lookup_mode = LOOKUP_OFF;
    event_mode = EVENTS_OFF;
    wait_cycles(12);
  endtask

  // Only edge sample_edge sees rst_core_n low, so every register takes exactly one cycle of reset,
  // at sample_edge + 5.
  task automatic one_edge_pulse(input longint sample_edge);
    while (cycle < sample_edge - 1) begin
      @(posedge clk_core);
      #(0.01);
    end
    if (cycle != sample_edge - 1) begin
      bench_error($sformatf("one-edge pulse for edge %0d placed at %0d", sample_edge, cycle));
    end
    #(0.55 * period_ns - 0.01);
    rst_core_n = 1'b0;
    mark_in_flight_optional();
    core_reset_active = 1;
    core_out_of_reset = 0;
    first_ready_edge = -1;
    generator_beat = 0;
    beat_queue.delete();
    event_valid = 1'b0;
    model.model_core_reset();
    @(posedge clk_core);
    #(0.3 * period_ns);
    rst_core_n = 1'b1;
    core_release_edge = cycle;
    crossing_settle_edge = cycle + 400;
    wait_core_ready();
    if (first_ready_edge != sample_edge + 6) begin
      fail($sformatf("one-edge reset sampled at %0d: ready first at %0d, expected %0d", sample_edge,
                     first_ready_edge, sample_edge + 6));
    end
  endtask

  task automatic restart_after_reset();
    logic [31:0] value;
    apb_read_retry(ID, value);
    apb_write(CONTROL, 0);
  endtask

  localparam int ROUND_ENTRIES = 15;

  // one-edge reset during a fill, offset edges after the walker issues an entry
  task automatic reset_against_fill(input int round, input int offset, input payload_t old_entry);
    payload_t fresh_entry;
    int base;
    int aimed;
    longint first_slot_edge;
    longint reset_edge;
    int stored;
    base = 16 * (round + 1);
    fresh_entry = make_entry(16'h1000 + round, 16'h2000 + round, 7, 8, 1, 1);
    watch_index = base;
    watch_result = {1'b0, 16'h1000 + round[15:0]};
    watch_first = -1;
    watch_last_other = -1;
    lookup_list = '{base};
    lookup_mode = LOOKUP_SAME;
    table_fill(base, base + ROUND_ENTRIES - 1, fresh_entry, 0);
    for (int count = 0; count < 800 && watch_first < 0; count++) begin
      @(posedge clk_core);
    end
    watch_index = -1;
    if (watch_first < 0) begin
      fail($sformatf("fill round %0d: entry %0d never written", round, base));
      return;
    end
    if (watch_last_other != watch_first - 1) begin
      bench_error($sformatf("fill round %0d: entry %0d new at %0d, old last at %0d", round, base, watch_first,
                            watch_last_other));
    end

    // a write is seen from four edges before its slot edge and leaves the walker five edges before it
    first_slot_edge = watch_first + 4;
    aimed = 1;
    while (first_slot_edge + 8 * aimed - 5 + offset - 5 < cycle + 4) begin
      aimed++;
    end
    if (aimed > ROUND_ENTRIES - 3) begin
      bench_error($sformatf("fill round %0d: the fill is too far on at %0d", round, cycle));
    end
    reset_edge = first_slot_edge + 8 * aimed - 5 + offset;
    lookup_list.delete();
    for (int index = 0; index < ROUND_ENTRIES; index++) begin
      lookup_list.push_back(base + index);
    end
    one_edge_pulse(reset_edge - 5);
    stored = 0;
    for (int index = 0; index < ROUND_ENTRIES; index++) begin
      bit kept;
      kept = first_slot_edge + 8 * index <= reset_edge;
      stored += kept;
      expect_entry(base + index, {1'b0, kept ? fresh_entry[55:40] : old_entry[55:40]}, first_ready_edge,
                   $sformatf("fill write with slot edge %0d, core reset at edge %0d", first_slot_edge + 8 * index,
                             reset_edge));
    end
    $display("fill round %0d: reset at edge %0d, %0d edges after the walker issued entry %0d; %0d entries kept",
             round, reset_edge, offset, base + aimed, stored);
    wait_cycles(4 * ROUND_ENTRIES);
    restart_after_reset();
    wait_cycles(2 * ROUND_ENTRIES);
  endtask

  // one-edge reset during a link-down
  task automatic reset_against_event(input int offset, input int first_entry);
    longint start;
    int paths [$];
    for (int beat = 0; beat < BEATS; beat++) begin
      paths.push_back(beat * BEAT_BITS + 50);
    end
    lookup_list.delete();
    for (int beat = 0; beat < BEATS; beat++) begin
      lookup_list.push_back(first_entry + beat);
      expected_entry.delete(first_entry + beat);
    end
    lookup_mode = LOOKUP_SAME;
    event_mode = EVENTS_QUEUE;
    @(posedge clk_core);
    #(0.1);
    start = cycle;
    queue_event(paths);
    one_edge_pulse(start + 2 + offset);
    $display("event round: one-edge reset sampled %0d edges after the first beat", offset);

    // every path live after the reset
    for (int beat = 0; beat < BEATS; beat++) begin
      expect_entry(first_entry + beat, {1'b0, 16'h5000 + beat[15:0]}, first_ready_edge,
                   "every path live after a core reset");
    end
    queue_event('{});
    wait_beats_taken();
    wait_cycles(40);
    event_mode = EVENTS_OFF;
    restart_after_reset();
  endtask

  // edges from a placed APB edge to the restore's insertion
  longint restore_delay = -1;

  task automatic kill_and_wait(input int path);
    event_mode = EVENTS_QUEUE;
    queue_event('{path});
    wait_beats_taken();
    wait_cycles(6);
    event_mode = EVENTS_OFF;
  endtask

  task automatic load_restore(input int path);
    apb_write(RESTORE_SEGMENT, path / BEAT_BITS);
    for (int word = 0; word < 8; word++) begin
      apb_write(RESTORE_MASK + 4 * word, word == (path % BEAT_BITS) / 32 ? 32'h1 << (path % 32) : 32'h0);
    end
  endtask

  // One-edge reset taking hold offset + 1 edges after a restore goes in. Promotions of entries 0 to 3
  // after it show whether every pipe kept the master's epoch.
  task automatic reset_against_restore(input int offset);
    longint start;
    longint insert_edge;
    logic [31:0] value;
    kill_and_wait(600);
    load_restore(600);
    lookup_list = '{0, 1, 2, 3};
    lookup_mode = LOOKUP_SAME;
    place_apb_edge(0, -1);
    start = cycle;
    insert_edge = start + restore_delay;
    fork
      apb_write(RESTORE_COMMAND, 1, -1);
      one_edge_pulse(insert_edge + 1 + offset - 5);
    join
    $display("restore round: one-edge reset takes hold %0d edges after the restore goes in", offset + 1);
    restart_after_reset();

    // promotions after the reset
    apb_write(CONTROL, 1);
    load_restore(600);
    kill_and_wait(600);
    wait_cycles(8 * 24 + 40);
    apb_write(CONTROL, 0);
    wait_cycles(60);
    apb_write(RESTORE_COMMAND, 1);
    apb_poll(STATUS, 32'h4, 32'h0);
    wait_cycles(8);
    for (int index = 0; index < 4; index++) begin
      expect_entry(index, {1'b0, 16'h7070}, cycle, "promoted in every pipe after the reset");
    end
    wait_cycles(60);
    for (int index = 0; index < 4; index++) begin
      expected_entry.delete(index);
    end
    table_fill(0, 3, make_entry(16'h6060, 16'h7070, 600, 700, 1, 1));
  endtask

  task automatic run_one_edge_reset();
    payload_t old_entry;
    int event_offsets [] = '{0, 1, 2, 3, 4, 5, 6, 7, 8};
    max_cycles = 60000;
    apb_write(CONTROL, 0);
    old_entry = make_entry(16'h0A0A, 16'h0B0B, 7, 8, 1, 1);
    table_fill(16, 16 * 17 + ROUND_ENTRIES - 1, old_entry);
    agree_from = cycle;

    // fill writes, with the reset at each edge of the frame
    $display("phase: one-edge resets against fill writes at cycle %0d", cycle);
    for (int round = 0; round < 16; round++) begin
      reset_against_fill(round, round % 8, old_entry);
    end

    // event beats
    $display("phase: one-edge resets against event beats at cycle %0d", cycle);
    for (int beat = 0; beat < BEATS; beat++) begin
      table_write(900 + beat, make_entry(16'h5000 + beat, 16'h5100 + beat, beat * BEAT_BITS + 50,
                                         beat * BEAT_BITS + 51, 1, 1));
    end
    foreach (event_offsets[index]) begin
      reset_against_event(event_offsets[index], 900);
    end

    // restores, after measuring the delay from a placed APB edge to the restore's insertion
    $display("phase: one-edge resets against restores at cycle %0d", cycle);
    table_fill(0, 3, make_entry(16'h6060, 16'h7070, 600, 700, 1, 1));
    for (int attempt = 0; attempt < 4 && restore_delay < 0; attempt++) begin
      longint start;
      kill_and_wait(600);
      load_restore(600);
      lookup_list = '{0};
      lookup_mode = LOOKUP_SAME;
      watch_index = 0;
      watch_result = {1'b0, 16'h6060};
      watch_first = -1;
      watch_last_other = -1;
      place_apb_edge(0, -1);
      start = cycle;
      apb_write(RESTORE_COMMAND, 1);
      apb_poll(STATUS, 32'h4, 32'h0);
      wait_cycles(12);
      watch_index = -1;
      // lookups accepted from one edge before the insertion see it
      if (watch_first >= 0 && watch_last_other == watch_first - 1) begin
        restore_delay = watch_first + 1 - start;
      end
    end
    if (restore_delay < 0) begin
      fail("the restore's insertion edge was never measured");
    end else begin
      $display("restore goes in %0d edges after a placed APB edge", restore_delay);
      for (int offset = -2; offset <= 2; offset++) begin
        reset_against_restore(offset);
      end
    end
    lookup_mode = LOOKUP_OFF;
    wait_cycles(12);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "virus_workload";
    end
    trace = $test$plusargs("trace");
    start_run();
    case (test_name)
      "virus_workload": run_virus_workload();
      "model_table", "model_events": run_program(test_name);
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "walker": run_walker();
      "liveness_reads": run_liveness_reads();
      "uncorrectable_status": run_uncorrectable_status();
      "ready_gate": run_ready_gate();
      "one_edge_reset": run_one_edge_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
