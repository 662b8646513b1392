package failover_tb_pkg;

  import failover_pkg::*;

  typedef logic [PAYLOAD_BITS-1:0] payload_t;
  typedef logic [CODEWORD_BITS-1:0] codeword_t;

  typedef struct packed {
    logic [15:0] primary_adjacency;
    logic [15:0] backup_adjacency;
    logic [10:0] primary_path;
    logic [10:0] backup_path;
    logic backup_valid;
    logic valid;
  } entry_t;

  localparam int MAX_STATES = 6;
  localparam int MAX_PENDING = 4;
  localparam int VERSIONS = 64;
  localparam int COMMITS = 8192;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_INDEX = 12'h010;
  localparam logic [11:0] TABLE_DATA_LO = 12'h014;
  localparam logic [11:0] TABLE_DATA_HI = 12'h018;
  localparam logic [11:0] TABLE_COMMAND = 12'h01C;
  localparam logic [11:0] TABLE_RDATA_LO = 12'h020;
  localparam logic [11:0] TABLE_RDATA_HI = 12'h024;
  localparam logic [11:0] TABLE_RSTATUS = 12'h028;
  localparam logic [11:0] FILL_FIRST = 12'h030;
  localparam logic [11:0] FILL_LAST = 12'h034;
  localparam logic [11:0] FILL_COMMAND = 12'h038;
  localparam logic [11:0] INJECT_MASK = 12'h040;
  localparam logic [11:0] INJECT_PATTERN_LO = 12'h044;
  localparam logic [11:0] INJECT_PATTERN_HI = 12'h048;
  localparam logic [11:0] RESTORE_SEGMENT = 12'h050;
  localparam logic [11:0] RESTORE_COMMAND = 12'h054;
  localparam logic [11:0] RESTORE_MASK = 12'h060;
  localparam logic [11:0] ECC_CORRECTED = 12'h100;
  localparam logic [11:0] ECC_UNCORRECTABLE = 12'h104;
  localparam logic [11:0] MISMATCHES = 12'h140;
  localparam logic [11:0] FRAMING_ERRORS = 12'h144;
  localparam logic [11:0] PROMOTIONS_DROPPED = 12'h148;
  localparam logic [11:0] PROMOTIONS = 12'h14C;
  localparam logic [11:0] MASTER_LIVE = 12'h400;

  localparam int TABLE_BUSY = 0;
  localparam int FILL_BUSY = 1;
  localparam int RESTORE_PENDING = 2;
  localparam int SWEEP_ACTIVE = 3;
  localparam int RESTORE_TRIMMED = 4;
  localparam int UNCORRECTABLE_SEEN = 5;

  typedef struct packed {
    logic unknown;
    logic [3:0] applied;
    logic [PIPES-1:0][63:0] codeword;
    logic [PIPES-1:0][55:0] payload;
    logic [PIPES-1:0][1:0] status;
  } table_state_t;
  typedef struct {
    logic [PIPES-1:0][63:0] codeword;
    longint from_edge;
    longint until_edge;
    longint must_edge;
    bit fill;
  } pending_t;
  typedef enum int {RESTORE_IDLE, RESTORE_FLIGHT, RESTORE_POSTED} restore_state_t;

  // sec-ded by table: check bits of each payload byte, and the meaning of each syndrome
  class secded;
    static logic [7:0] byte_check [7][256];
    static int syndrome_bit [256];
    static bit ready = 0;

    static function void build();
      logic [7:0] column [56];
      int found;
      found = 0;
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 3) begin
          column[found] = value[7:0];
          found++;
        end
      end
      for (int part = 0; part < 7; part++) begin
        for (int value = 0; value < 256; value++) begin
          byte_check[part][value] = 8'h00;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (value[bit_index]) begin
              byte_check[part][value] ^= column[8 * part + bit_index];
            end
          end
        end
      end
      for (int value = 0; value < 256; value++) begin
        syndrome_bit[value] = -1;
        if ($countones(value[7:0]) == 1) begin
          syndrome_bit[value] = 56;
        end
      end
      syndrome_bit[0] = 64;
      for (int index = 0; index < 56; index++) begin
        syndrome_bit[column[index]] = index;
      end
      ready = 1;
    endfunction

    static function logic [7:0] check_bits(input payload_t payload);
      logic [7:0] check;
      if (!ready) begin
        build();
      end
      check = 8'h00;
      for (int part = 0; part < 7; part++) begin
        check ^= byte_check[part][payload[8 * part +: 8]];
      end
      return check;
    endfunction

    static function codeword_t encode(input payload_t payload);
      return {check_bits(payload), payload};
    endfunction

    // 64 clean, 56 a check bit, 0..55 a payload bit, -1 uncorrectable
    static function void decode(input codeword_t codeword, output logic [1:0] status, output payload_t payload);
      int action;
      payload = codeword[PAYLOAD_BITS-1:0];
      action = syndrome_bit[codeword[63:56] ^ check_bits(payload)];
      if (action == 64) begin
        status = STATUS_CLEAN;
      end else if (action < 0) begin
        status = STATUS_UNCORRECTABLE;
      end else begin
        status = STATUS_CORRECTED;
        if (action < 56) begin
          payload[action] = ~payload[action];
        end
      end
    endfunction
  endclass

  // liveness of a path id
  function automatic bit path_live(input logic [PATHS-1:0] live, input logic [10:0] path);
    return path < PATHS && live[path];
  endfunction

  // pointer choice: {no_live, adjacency}
  function automatic logic [16:0] choose(input logic [1:0] status, input payload_t payload,
                                         input logic [PATHS-1:0] live);
    entry_t entry;
    entry = entry_t'(payload);
    if (status == STATUS_UNCORRECTABLE || !entry.valid) begin
      return {1'b1, 16'h0000};
    end
    if (path_live(live, entry.primary_path)) begin
      return {1'b0, entry.primary_adjacency};
    end
    if (entry.backup_valid && path_live(live, entry.backup_path)) begin
      return {1'b0, entry.backup_adjacency};
    end
    return {1'b1, 16'h0000};
  endfunction

  function automatic payload_t make_entry(input logic [15:0] primary_adjacency,
                                          input logic [15:0] backup_adjacency,
                                          input int primary_path, input int backup_path,
                                          input bit backup_valid, input bit valid);
    entry_t entry;
    entry.primary_adjacency = primary_adjacency;
    entry.backup_adjacency = backup_adjacency;
    entry.primary_path = 11'(primary_path);
    entry.backup_path = 11'(backup_path);
    entry.backup_valid = backup_valid;
    entry.valid = valid;
    return payload_t'(entry);
  endfunction

  function automatic payload_t promoted(input payload_t payload);
    entry_t entry;
    entry = entry_t'(payload);
    entry.primary_adjacency = entry.backup_adjacency;
    entry.primary_path = entry.backup_path;
    entry.backup_valid = 1'b0;
    return payload_t'(entry);
  endfunction

  // reference model of the specification, fed with what the bench drives and sees
  class reference_model;
    longint now = 0;
    int errors = 0;
    logic [31:0] register_value [logic [11:0]];
    bit table_outstanding = 0;
    bit fill_outstanding = 0;
    longint table_command_end = 0;
    longint fill_command_end = 0;
    longint restore_command_end = 0;
    int read_entry = -1;
    bit read_known = 0;
    payload_t read_good [MAX_STATES];
    bit read_has_good [MAX_STATES];
    logic [15:0] read_status [MAX_STATES];
    int read_variants = 0;
    int ecc_low [PIPES][2];
    int ecc_high [PIPES][2];

    // STATUS.uncorrectable_seen: a result at or after may_from can have set it, and the first
    // certain one after must_after sets it for every read that starts later
    longint uncorrectable_possible = -1;
    longint uncorrectable_unknown = -1;
    longint uncorrectable_certain = NEVER;
    longint uncorrectable_may_from = 0;
    longint uncorrectable_must_after = 0;

    int event_latency_max = -1;
    int event_latency_measured = 0;

    function void fail(input string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", now, message);
      end
    endfunction

    function void bench_error(input string message);
      fail({"stimulus: ", message});
    endfunction

    // liveness versions

    logic [PATHS-1:0] version_live [VERSIONS];
    longint version_from [VERSIONS];
    longint version_sure [VERSIONS];
    longint version_commit [VERSIONS];
    int version_epoch [VERSIONS];
    int newest = 0;
    int floor_version = 0;

    logic [PATHS-1:0] model_live;
    logic [PATHS-1:0] model_shadow;
    int beat_count = 0;
    int model_epoch = 0;
    int framing_count = 0;
    longint framing_changed = 0;
    int commits_seen = 0;

    // commit timing per pipe for the event latency figure
    longint old_last [COMMITS][PIPES];
    longint new_first [COMMITS][PIPES];
    longint commit_cycle [COMMITS];
    int commit_version [COMMITS];

    function int slot_of(input int version);
      return version % VERSIONS;
    endfunction

    // a lookup accepted at edge a reads liveness at P5, edge a+5, which holds updates up to a+4
    function bit version_seen(input int version, input longint accepted);
      if (version < floor_version || version > newest || version <= newest - VERSIONS) begin
        return 0;
      end
      if (version_from[slot_of(version)] > accepted + 4) begin
        return 0;
      end
      if (version < newest && version_sure[slot_of(version + 1)] <= accepted + 4) begin
        return 0;
      end
      return 1;
    endfunction

    function void add_version(input logic [PATHS-1:0] live, input longint from_edge,
                               input longint sure_edge, input int epoch, input bit exact,
                               input longint commit_edge);
      int slot;
      newest++;
      slot = slot_of(newest);
      version_live[slot] = live;
      version_from[slot] = from_edge;
      version_sure[slot] = sure_edge;
      version_epoch[slot] = epoch;
      version_commit[slot] = commit_edge;
      if (floor_version <= newest - VERSIONS + 1) begin
        floor_version = newest - VERSIONS + 2;
      end
      if (exact && commits_seen < COMMITS) begin
        commit_cycle[commits_seen] = commit_edge;
        commit_version[commits_seen] = newest;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          old_last[commits_seen][pipe] = -1;
          new_first[commits_seen][pipe] = NEVER;
        end
        commits_seen++;
      end
    endfunction

    // table replicas as sets of possible states



    table_state_t states [ENTRIES][MAX_STATES];
    int state_count [ENTRIES];
    longint observed_at [ENTRIES];
    pending_t pending [ENTRIES][MAX_PENDING];
    int pending_count [ENTRIES];
    longint read_repair_from [ENTRIES];

    // walker activity windows
    longint walker_open [$];
    longint walker_close [$];
    bit model_sweep_enable = 1;
    bit model_scrub = 0;
    longint last_commit_edge = -100;

    function table_state_t make_state(input logic [PIPES-1:0][63:0] codeword);
      table_state_t state;
      logic [1:0] status;
      payload_t payload;
      state = '0;
      state.codeword = codeword;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        secded::decode(codeword[pipe], status, payload);
        state.payload[pipe] = payload;
        state.status[pipe] = status;
      end
      return state;
    endfunction

    function table_state_t uniform_state(input payload_t payload);
      logic [PIPES-1:0][63:0] codeword;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        codeword[pipe] = secded::encode(payload);
      end
      return make_state(codeword);
    endfunction

    // vote: returns 0 when no replica is readable
    function bit vote(input table_state_t state, output payload_t good, output bit repair);
      int best;
      int count;
      bit found;
      best = 0;
      found = 0;
      good = '0;
      repair = 0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (state.status[pipe] != STATUS_UNCORRECTABLE) begin
          count = 0;
          for (int other = 0; other < PIPES; other++) begin
            if (state.status[other] != STATUS_UNCORRECTABLE && state.payload[other] == state.payload[pipe]) begin
              count++;
            end
          end
          if (count > best) begin
            best = count;
            good = state.payload[pipe];
            found = 1;
          end
        end
      end
      if (!found) begin
        return 0;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (state.status[pipe] != STATUS_CLEAN || state.payload[pipe] != good) begin
          repair = 1;
        end
      end
      return 1;
    endfunction

    function bit promotion_due(input payload_t good, input logic [PATHS-1:0] live);
      entry_t entry;
      entry = entry_t'(good);
      return entry.valid && !path_live(live, entry.primary_path) && entry.backup_valid
             && path_live(live, entry.backup_path);
    endfunction

    // walker write on one entry: repair only, or with promotion under the given liveness
    function bit walker_step(input table_state_t state, input bit allow_promotion,
                                       input logic [PATHS-1:0] live, output table_state_t next);
      payload_t good;
      bit repair;
      next = state;
      if (state.unknown || !vote(state, good, repair)) begin
        return 0;
      end
      if (allow_promotion && promotion_due(good, live)) begin
        next = uniform_state(promoted(good));
      end else if (repair) begin
        next = uniform_state(good);
      end else begin
        return 0;
      end
      next.applied = state.applied;
      return next != state;
    endfunction

    // the slot's SRAM write edge: two edges after the edge at which lookup_ready is low
    int slot_phase = 0;

    function bit slot_write_between(input longint first_edge, input longint last_edge);
      longint offset;
      if (first_edge > last_edge) begin
        return 0;
      end
      offset = (slot_phase - first_edge) % 8;
      if (offset < 0) begin
        offset += 8;
      end
      return first_edge + offset <= last_edge;
    endfunction

    function bit walker_window(input longint from_edge, input longint to_edge);
      for (int index = 0; index < walker_open.size(); index++) begin
        if (walker_open[index] <= to_edge && walker_close[index] >= from_edge) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void walker_start(input longint edge_number);
      if (walker_open.size() > 0 && walker_close[walker_open.size() - 1] == NEVER) begin
        return;
      end
      walker_open.push_back(edge_number);
      walker_close.push_back(NEVER);
    endfunction

    function void walker_stop(input longint edge_number);
      if (walker_open.size() > 0 && walker_close[walker_open.size() - 1] == NEVER) begin
        walker_close[walker_open.size() - 1] = edge_number;
      end
    endfunction

    function void add_state(input int entry, input table_state_t state);
      for (int index = 0; index < state_count[entry]; index++) begin
        if (states[entry][index] == state) begin
          return;
        end
      end
      if (state_count[entry] == MAX_STATES) begin
        bench_error($sformatf("entry %0d has more than %0d possible states", entry, MAX_STATES));
        return;
      end
      states[entry][state_count[entry]] = state;
      state_count[entry]++;
    endfunction

    function table_state_t apply_pending(input table_state_t state, input pending_t write);
      table_state_t next;
      next = make_state(write.codeword);
      next.applied = state.applied + 1;
      return next;
    endfunction

    // widen the possible states of an entry up to a lookup accepted at edge a
    function void advance(input int entry, input longint accepted);
      longint previous;
      bit walker;
      table_state_t next;
      int must;
      int kept;
      previous = observed_at[entry];
      walker = walker_window(previous - 8, accepted + 3);
      for (int index = 0; index < state_count[entry]; index++) begin
        table_state_t state;
        int applied;
        state = states[entry][index];
        applied = state.applied;
        if (applied < pending_count[entry]) begin
          if (pending[entry][applied].from_edge <= accepted + 3
              && pending[entry][applied].until_edge >= previous - 4) begin
            add_state(entry, apply_pending(state, pending[entry][applied]));
          end
        end
        if (walker && !state.unknown) begin
          if (walker_step(state, 0, model_live, next)) begin
            add_state(entry, next);
          end
          // a promotion is written on a slot write edge, at least one frame after the read that
          // followed the commit it was decided on, and before the next commit reaches the pipe;
          // a lookup sees it when its P3 edge is at or after that edge
          for (int version = newest; version > newest - VERSIONS + 1 && version >= 0; version--) begin
            longint first_edge;
            longint last_edge;
            first_edge = version_from[slot_of(version)] + 9;
            last_edge = version == newest ? NEVER : version_sure[slot_of(version + 1)] - 1;
            if (last_edge < previous + 4) begin
              break;
            end
            if (first_edge < previous + 4) begin
              first_edge = previous + 4;
            end
            if (last_edge > accepted + 3) begin
              last_edge = accepted + 3;
            end
            if (slot_write_between(first_edge, last_edge) && walker_window(first_edge, last_edge)) begin
              if (walker_step(state, 1, version_live[slot_of(version)], next)) begin
                add_state(entry, next);
              end
            end
          end
        end else if (read_repair_from[entry] <= accepted && !state.unknown) begin
          if (walker_step(state, 0, model_live, next)) begin
            add_state(entry, next);
          end
        end
      end

      // writes that must have landed
      must = 0;
      while (must < pending_count[entry] && pending[entry][must].must_edge <= accepted) begin
        must++;
      end
      kept = 0;
      for (int index = 0; index < state_count[entry]; index++) begin
        if (states[entry][index].applied >= must) begin
          states[entry][kept] = states[entry][index];
          kept++;
        end
      end
      if (kept == 0) begin
        bench_error($sformatf("entry %0d lost every state", entry));
        kept = 1;
        states[entry][0].unknown = 1;
      end
      state_count[entry] = kept;
    endfunction

    function void retire_pending(input int entry, input longint accepted);
      bit all_applied;
      bit none_applied;
      forever begin
        if (pending_count[entry] == 0) begin
          return;
        end
        all_applied = 1;
        none_applied = 1;
        for (int index = 0; index < state_count[entry]; index++) begin
          if (states[entry][index].applied == 0) begin
            all_applied = 0;
          end else begin
            none_applied = 0;
          end
        end
        if (!all_applied && !(none_applied && pending[entry][0].until_edge < accepted - 8)) begin
          return;
        end
        for (int index = 0; index < state_count[entry]; index++) begin
          if (all_applied) begin
            states[entry][index].applied = states[entry][index].applied - 1;
          end
        end
        for (int index = 1; index < pending_count[entry]; index++) begin
          pending[entry][index - 1] = pending[entry][index];
        end
        pending_count[entry]--;
      end
    endfunction

    function void add_pending(input int entry, input logic [PIPES-1:0][63:0] codeword,
                               input longint from_edge, input bit fill);
      pending_t write;
      if (pending_count[entry] == MAX_PENDING) begin
        bench_error($sformatf("entry %0d has too many writes in flight", entry));
        return;
      end
      write.codeword = codeword;
      write.from_edge = from_edge;
      write.until_edge = NEVER;
      write.must_edge = NEVER;
      write.fill = fill;
      pending[entry][pending_count[entry]] = write;
      pending_count[entry]++;
    endfunction

    // a command answered with an error never ran: take back the writes it announced
    int announced_entries [$];
    logic [31:0] inject_before;
    bit table_outstanding_before;
    bit fill_outstanding_before;

    function void cancel_announced();
      foreach (announced_entries[index]) begin
        int entry;
        int kept;
        entry = announced_entries[index];
        pending_count[entry]--;
        kept = 0;
        for (int state = 0; state < state_count[entry]; state++) begin
          if (states[entry][state].applied <= pending_count[entry]) begin
            states[entry][kept] = states[entry][state];
            kept++;
          end
        end
        state_count[entry] = kept;
      end
      announced_entries.delete();
      register_value[INJECT_MASK] = inject_before;
      table_outstanding = table_outstanding_before;
      fill_outstanding = fill_outstanding_before;
    endfunction

    function void remember_command();
      announced_entries.delete();
      inject_before = register_value[INJECT_MASK];
      table_outstanding_before = table_outstanding;
      fill_outstanding_before = fill_outstanding;
    endfunction

    function void settle_pending(input bit fill, input longint sure_edge);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int index = 0; index < pending_count[entry]; index++) begin
          if (pending[entry][index].fill == fill && pending[entry][index].must_edge == NEVER
              && pending[entry][index].until_edge == NEVER) begin
            pending[entry][index].must_edge = sure_edge;
          end
        end
      end
    endfunction

    function string show_result(input logic [16:0] result);
      return $sformatf("%s%04h", result[16] ? "no_live/" : "", result[15:0]);
    endfunction

    function void check_lookup(input int pipe, input longint accepted, input int index, input logic [16:0] got,
                                inout logic [VERSIONS-1:0] cycle_versions);
      int entry;
      bit state_ok [MAX_STATES];
      logic [VERSIONS-1:0] version_ok;
      bit any;
      int kept;
      int lowest;
      int highest;
      logic [1:0] status;
      bit status_same;
      string candidates;
      entry = index;
      advance(entry, accepted);
      version_ok = '0;
      any = 0;
      candidates = "";
      status = states[entry][0].status[pipe];
      status_same = 1;
      for (int index = 0; index < state_count[entry]; index++) begin
        state_ok[index] = 0;
        if (states[entry][index].status[pipe] != status || states[entry][index].unknown) begin
          status_same = 0;
        end
        for (int version = newest; version > newest - VERSIONS + 1 && version >= 0; version--) begin
          logic [16:0] expected;
          if (!version_seen(version, accepted)) begin
            continue;
          end
          expected = choose(states[entry][index].status[pipe], states[entry][index].payload[pipe],
                            version_live[slot_of(version)]);
          if (candidates.len() < 120) begin
            candidates = {candidates, " ", states[entry][index].unknown ? "?" : show_result(expected)};
          end
          if (states[entry][index].unknown || expected == got) begin
            state_ok[index] = 1;
            version_ok[newest - version] = 1;
            any = 1;
          end
        end
      end
      if (!any) begin
        fail($sformatf("pipe %0d lookup of entry %0d accepted at %0d: got %s, expected one of%s",
                       pipe, entry, accepted, show_result(got), candidates));
        observed_at[entry] = accepted;
        return;
      end

      // keep what the result allows
      kept = 0;
      for (int index = 0; index < state_count[entry]; index++) begin
        if (state_ok[index]) begin
          states[entry][kept] = states[entry][index];
          kept++;
        end
      end
      state_count[entry] = kept;
      observed_at[entry] = accepted;
      retire_pending(entry, accepted);

      // error counters
      if (!states[entry][0].unknown) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit possible;
          bit certain;
          possible = 0;
          certain = 1;
          for (int index = 0; index < state_count[entry]; index++) begin
            if (states[entry][index].status[pipe] == (kind == 0 ? STATUS_CORRECTED : STATUS_UNCORRECTABLE)) begin
              possible = 1;
            end else begin
              certain = 0;
            end
          end
          ecc_low[pipe][kind] += certain;
          ecc_high[pipe][kind] += possible;
        end
      end
      uncorrectable_result(pipe, entry);

      // liveness: every pipe in one cycle on one version, and never back
      cycle_versions &= version_ok;
      if (cycle_versions == '0) begin
        fail($sformatf("pipe %0d lookup accepted at %0d: pipes disagree on the liveness in force",
                       pipe, accepted));
        cycle_versions = '1;
      end
      lowest = -1;
      highest = -1;
      for (int bit_index = VERSIONS - 1; bit_index >= 0; bit_index--) begin
        if (version_ok[bit_index]) begin
          if (lowest < 0) begin
            lowest = newest - bit_index;
          end
          highest = newest - bit_index;
        end
      end
      if (lowest > floor_version && !states[entry][0].unknown) begin
        floor_version = lowest;
      end

      // event latency
      for (int commit = commits_seen - 1; commit >= 0 && commit >= commits_seen - 16; commit--) begin
        int version;
        version = commit_version[commit];
        if (highest < version) begin
          if (accepted > old_last[commit][pipe]) begin
            old_last[commit][pipe] = accepted;
          end
        end else if (lowest >= version) begin
          if (accepted < new_first[commit][pipe]) begin
            new_first[commit][pipe] = accepted;
          end
        end
      end
    endfunction

    function void uncorrectable_result(input int pipe, input int entry);
      bit possible;
      bit certain;
      possible = 0;
      certain = 1;
      for (int index = 0; index < state_count[entry]; index++) begin
        if (states[entry][index].unknown) begin
          uncorrectable_unknown = now;
        end
        if (states[entry][index].unknown || states[entry][index].status[pipe] == STATUS_UNCORRECTABLE) begin
          possible = 1;
        end
        if (states[entry][index].unknown || states[entry][index].status[pipe] != STATUS_UNCORRECTABLE) begin
          certain = 0;
        end
      end
      if (possible) begin
        uncorrectable_possible = now;
      end
      if (certain && now > uncorrectable_must_after && uncorrectable_certain == NEVER) begin
        uncorrectable_certain = now;
      end
    endfunction

    function bit uncorrectable_may_be_unknown();
      return uncorrectable_unknown >= uncorrectable_may_from;
    endfunction

    // a clear between start_edge and now; pulses a few cycles before it may still land after it
    function void uncorrectable_clear(input longint start_edge);
      uncorrectable_may_from = start_edge - 8;
      uncorrectable_must_after = now;
      uncorrectable_certain = NEVER;
    endfunction

    // a clearing write that a reset cut off was carried out once or not at all
    function void uncorrectable_unsure();
      uncorrectable_must_after = now;
      uncorrectable_certain = NEVER;
    endfunction

    // event model

    restore_state_t restore_state = RESTORE_IDLE;
    int restore_segment;
    logic [BEAT_BITS-1:0] restore_mask;
    logic [BEAT_BITS-1:0] restore_applied;
    longint restore_start;
    longint restore_eligible;
    bit restore_trimmed = 0;

    function void model_beat(input logic [BEAT_BITS-1:0] mask, input bit last);
      int segment;
      bit final_beat;
      segment = beat_count;
      if (restore_state != RESTORE_IDLE && segment == restore_segment && (mask & restore_mask) != '0) begin
        if (restore_state == RESTORE_FLIGHT) begin
          bench_error("a beat meets a restore whose command is still crossing");
        end
        restore_mask &= ~mask;
        restore_applied = restore_mask;
        restore_trimmed = 1;
      end
      final_beat = segment == BEATS - 1;
      if (last != final_beat) begin
        framing_count++;
        framing_changed = now;
        model_shadow = model_live;
        beat_count = 0;
        return;
      end
      model_shadow[segment * BEAT_BITS +: BEAT_BITS] &= ~mask;
      if (final_beat) begin
        model_live = model_shadow;
        beat_count = 0;
        model_epoch = (model_epoch + 1) % 16;
        add_version(model_live, now + 3, now + 3, model_epoch, 1, now);
        note_commit(now + 3);
      end else begin
        beat_count++;
      end
    endfunction

    function void note_commit(input longint update_edge);
      last_commit_edge = update_edge;
      if (model_sweep_enable) begin
        walker_start(update_edge);
      end
    endfunction

    // a restore goes in at the first cycle with no event in progress and no beat, once it has
    // crossed; that can be before its APB answer, so a provisional version covers the flight
    int restore_version = -1;

    function void insert_restore(input longint from_edge, input longint sure_edge);
      model_live[restore_segment * BEAT_BITS +: BEAT_BITS] |= restore_mask;
      model_shadow = model_live;
      model_epoch = (model_epoch + 1) % 16;
      add_version(model_live, from_edge, sure_edge, model_epoch, 0, now);
      note_commit(now + 3);
    endfunction

    function void model_restore_cycle(input bit beat_accepted);
      bit eligible;
      eligible = beat_count == 0 && !beat_accepted;
      if (restore_state == RESTORE_IDLE) begin
        return;
      end
      if (beat_accepted && restore_version >= 0) begin
        bench_error("a beat arrives while a restore may or may not have gone in");
      end
      if (!eligible) begin
        return;
      end
      // the command cannot reach the core before its access phase and the synchronizer
      if (restore_state == RESTORE_FLIGHT && restore_version < 0 && now >= restore_start + 12) begin
        restore_eligible = now;
        insert_restore(now + 2, NEVER);
        restore_version = newest;
      end else if (restore_state == RESTORE_POSTED) begin
        if (restore_version >= 0) begin
          version_sure[slot_of(restore_version)] = now + 6;
        end else begin
          // taken by the core before this cycle, so it goes in here exactly, like a last beat
          insert_restore(now + 3, now + 3);
        end
        restore_version = -1;
        restore_state = RESTORE_IDLE;
      end
    endfunction

    // an answer with an error: the restore never ran
    function void cancel_restore();
      if (restore_version >= 0 && restore_version == newest) begin
        newest--;
        model_live = version_live[slot_of(newest)];
        model_shadow = model_live;
        model_epoch = version_epoch[slot_of(newest)];
      end
      restore_version = -1;
      restore_state = RESTORE_IDLE;
    endfunction

    function void model_core_reset();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int index = 0; index < pending_count[entry]; index++) begin
          if (pending[entry][index].must_edge == NEVER || pending[entry][index].must_edge > now) begin
            pending[entry][index].until_edge = now + 12;
            pending[entry][index].must_edge = NEVER;
          end
        end
      end
      walker_stop(now + 12);
      model_live = '1;
      model_shadow = '1;
      beat_count = 0;
      model_epoch = 0;
      framing_count = 0;
      framing_changed = now;
      restore_state = RESTORE_IDLE;
      restore_version = -1;
      restore_trimmed = 0;
      model_sweep_enable = 1;
      model_scrub = 0;
      add_version('1, now, now, 0, 0, now);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        ecc_low[pipe] = '{0, 0};
        ecc_high[pipe] = '{0, 0};
      end
      uncorrectable_may_from = now + 12;
      uncorrectable_must_after = now + 12;
      uncorrectable_certain = NEVER;
      reset_registers();
    endfunction
    function bit is_mapped(input logic [11:0] address);
      if (address[1:0] != 2'b00) begin
        return 0;
      end
      case (address)
        ID, CONTROL, STATUS, TABLE_INDEX, TABLE_DATA_LO, TABLE_DATA_HI, TABLE_COMMAND, TABLE_RDATA_LO,
        TABLE_RDATA_HI, TABLE_RSTATUS, FILL_FIRST, FILL_LAST, FILL_COMMAND, INJECT_MASK, INJECT_PATTERN_LO,
        INJECT_PATTERN_HI, RESTORE_SEGMENT, RESTORE_COMMAND, MISMATCHES, FRAMING_ERRORS, PROMOTIONS_DROPPED,
        PROMOTIONS: return 1;
        default: ;
      endcase
      if (address >= RESTORE_MASK && address < RESTORE_MASK + 32) begin
        return 1;
      end
      if (address >= ECC_CORRECTED && address < ECC_CORRECTED + 8 * PIPES) begin
        return 1;
      end
      return address >= MASTER_LIVE && address < MASTER_LIVE + 4 * (PATHS / 32);
    endfunction

    function logic [31:0] writable(input logic [11:0] address);
      case (address)
        CONTROL: return 32'h3;
        TABLE_INDEX, FILL_FIRST, FILL_LAST: return 32'h3FF;
        TABLE_DATA_LO, INJECT_PATTERN_LO, INJECT_PATTERN_HI: return 32'hFFFF_FFFF;
        TABLE_DATA_HI: return 32'hFF_FFFF;
        INJECT_MASK: return 32'hFF;
        RESTORE_SEGMENT: return 32'h7;
        default: ;
      endcase
      if (address >= RESTORE_MASK && address < RESTORE_MASK + 32) begin
        return 32'hFFFF_FFFF;
      end
      return 0;
    endfunction

    function void reset_registers();
      register_value.delete();
      register_value[CONTROL] = 32'h1;
      register_value[INJECT_MASK] = 32'h0;
      table_outstanding = 0;
      fill_outstanding = 0;
      read_known = 0;
    endfunction

    function logic [31:0] value_of(input logic [11:0] address);
      return register_value.exists(address) ? register_value[address] : 32'h0;
    endfunction

    function void model_write(input logic [11:0] address, input logic [31:0] data, input longint start_edge);
      logic [PIPES-1:0][63:0] codeword;
      payload_t payload;
      logic [63:0] pattern;
      if (writable(address) != 0) begin
        register_value[address] = data & writable(address);
        if (address >= RESTORE_MASK && address < RESTORE_MASK + 32 && restore_state == RESTORE_IDLE) begin
          restore_applied[(address - RESTORE_MASK) * 8 +: 32] = data;
        end
      end
      case (address)
        CONTROL: begin
          model_sweep_enable = data[0];
          model_scrub = data[1];
          if (data[1]) begin
            walker_start(start_edge);
          end
        end
        STATUS: begin
          if (data[RESTORE_TRIMMED]) begin
            restore_trimmed = 0;
          end
          if (data[UNCORRECTABLE_SEEN]) begin
            uncorrectable_clear(start_edge);
          end
        end
        TABLE_COMMAND: begin
          if (data[0]) begin
            payload = {value_of(TABLE_DATA_HI)[23:0], value_of(TABLE_DATA_LO)};
            pattern = {value_of(INJECT_PATTERN_HI), value_of(INJECT_PATTERN_LO)};
            for (int pipe = 0; pipe < PIPES; pipe++) begin
              codeword[pipe] = secded::encode(payload) ^ (value_of(INJECT_MASK)[pipe] ? pattern : 64'h0);
            end
            add_pending(value_of(TABLE_INDEX), codeword, start_edge, 0);
            announced_entries.push_back(value_of(TABLE_INDEX));
            register_value[INJECT_MASK] = 0;
          end else if (data[1]) begin
            read_entry = value_of(TABLE_INDEX);
            read_repair_from[read_entry] = start_edge;
            read_known = 0;
          end
          table_outstanding = 1;
          table_command_end = now;
        end
        FILL_COMMAND: begin
          if (data[0]) begin
            payload = {value_of(TABLE_DATA_HI)[23:0], value_of(TABLE_DATA_LO)};
            for (int pipe = 0; pipe < PIPES; pipe++) begin
              codeword[pipe] = secded::encode(payload);
            end
            for (int entry = value_of(FILL_FIRST); entry <= value_of(FILL_LAST); entry++) begin
              add_pending(entry, codeword, start_edge, 1);
              announced_entries.push_back(entry);
            end
            fill_outstanding = 1;
            fill_command_end = now;
          end
        end
        RESTORE_COMMAND: begin
          if (data[0] && restore_state == RESTORE_FLIGHT) begin
            restore_state = RESTORE_POSTED;
            restore_command_end = now;
          end
        end
        default: begin
          if (address >= ECC_CORRECTED && address < ECC_CORRECTED + 8 * PIPES) begin
            ecc_low[(address - ECC_CORRECTED) / 8][address[2]] = 0;
            ecc_high[(address - ECC_CORRECTED) / 8][address[2]] = 0;
          end
          if (address == FRAMING_ERRORS) begin
            framing_count = 0;
            framing_changed = now;
          end
        end
      endcase
    endfunction

    function void status_seen(input logic [31:0] data, input longint start_edge, input longint end_edge);
      if (!data[TABLE_BUSY] && table_outstanding && start_edge > table_command_end) begin
        table_outstanding = 0;
        settle_pending(0, end_edge + 8);
        if (read_entry >= 0 && !read_known) begin
          capture_read(read_entry, end_edge);
        end
      end
      if (!data[FILL_BUSY] && fill_outstanding && start_edge > fill_command_end) begin
        fill_outstanding = 0;
        settle_pending(1, end_edge + 8);
      end
      if (!data[RESTORE_PENDING] && restore_state == RESTORE_POSTED && start_edge > restore_command_end) begin
        fail("STATUS shows no restore pending, but no cycle since the command allowed it in");
      end
      if (!data[SWEEP_ACTIVE] && start_edge > last_commit_edge + 8 && !model_scrub) begin
        walker_stop(end_edge);
      end
    endfunction

    // possible results of the last table read: each state, with or without its next write
    function void capture_read(input int entry, input longint end_edge);
      payload_t good;
      bit repair;
      table_state_t variant;
      read_variants = 0;
      for (int index = 0; index < state_count[entry] && read_variants < MAX_STATES - 1; index++) begin
        for (int step = 0; step < 2; step++) begin
          variant = states[entry][index];
          if (step == 1) begin
            if (variant.applied >= pending_count[entry]) begin
              continue;
            end
            variant = apply_pending(variant, pending[entry][variant.applied]);
          end
          if (variant.unknown) begin
            read_variants = 0;
            read_known = 1;
            return;
          end
          read_has_good[read_variants] = vote(variant, good, repair);
          read_good[read_variants] = good;
          for (int pipe = 0; pipe < PIPES; pipe++) begin
            read_status[read_variants][2 * pipe +: 2] = variant.status[pipe];
          end
          read_variants++;
        end
      end
      read_known = 1;
    endfunction

    function void check_read(input logic [11:0] address, input logic [31:0] data,
                              input longint start_edge, input longint end_edge);
      logic [31:0] expected;
      bit ok;
      if (address == ID) begin
        expected = {16'h464F, 16'(PATHS)};
        if (data !== expected) begin
          fail($sformatf("ID reads %08h, expected %08h", data, expected));
        end
      end else if (writable(address) != 0) begin
        if (address >= RESTORE_MASK && address < RESTORE_MASK + 32) begin
          if (restore_state == RESTORE_IDLE && data !== restore_applied[(address - RESTORE_MASK) * 8 +: 32]) begin
            fail($sformatf("RESTORE_MASK word %0d reads %08h, expected %08h", (address - RESTORE_MASK) / 4,
                           data, restore_applied[(address - RESTORE_MASK) * 8 +: 32]));
          end
        end else if (register_value.exists(address) && data !== register_value[address]) begin
          fail($sformatf("register %03h reads %08h, expected %08h", address, data, register_value[address]));
        end
      end else if (address == STATUS) begin
        ok = 0;
        for (int version = newest; version > newest - VERSIONS + 1 && version >= 0; version--) begin
          if (version_from[slot_of(version)] - 3 <= end_edge
              && (version == newest || version_sure[slot_of(version + 1)] - 3 > start_edge)) begin
            ok |= data[11:8] == version_epoch[slot_of(version)][3:0];
          end
        end
        if (!ok) begin
          fail($sformatf("STATUS epoch %0d is not the model's", data[11:8]));
        end
        if (data[RESTORE_TRIMMED] !== restore_trimmed && restore_state == RESTORE_IDLE) begin
          fail($sformatf("STATUS restore_trimmed %b, expected %b", data[RESTORE_TRIMMED], restore_trimmed));
        end
        if (data[TABLE_BUSY] && !table_outstanding) begin
          fail("STATUS table_busy with no table command");
        end
        if (data[FILL_BUSY] && !fill_outstanding) begin
          fail("STATUS fill_busy with no fill command");
        end
        if (data[RESTORE_PENDING] && restore_state == RESTORE_IDLE && start_edge > restore_command_end + 16) begin
          fail("STATUS restore_pending with no restore command");
        end
        if (data[UNCORRECTABLE_SEEN] && uncorrectable_possible < uncorrectable_may_from) begin
          fail("STATUS uncorrectable_seen set with no uncorrectable result since its clear");
        end
        if (!data[UNCORRECTABLE_SEEN] && uncorrectable_certain < start_edge) begin
          fail($sformatf("STATUS uncorrectable_seen clear after an uncorrectable result at %0d", uncorrectable_certain));
        end
        if (data[31:12] != 0 || data[7:6] != 0) begin
          fail($sformatf("STATUS reserved bits set: %08h", data));
        end
      end else if (address == TABLE_RDATA_LO || address == TABLE_RDATA_HI || address == TABLE_RSTATUS) begin
        if (read_known && read_variants > 0) begin
          ok = 0;
          for (int index = 0; index < read_variants; index++) begin
            if (address == TABLE_RSTATUS) begin
              ok |= data == {16'h0, read_status[index]};
            end else if (!read_has_good[index]) begin
              ok = 1;
            end else if (address == TABLE_RDATA_LO) begin
              ok |= data == read_good[index][31:0];
            end else begin
              ok |= data == {8'h00, read_good[index][55:32]};
            end
          end
          if (!ok) begin
            fail($sformatf("table read of entry %0d: register %03h reads %08h, not the vote of the replicas",
                           read_entry, address, data));
          end
        end
      end else if (address >= ECC_CORRECTED && address < ECC_CORRECTED + 8 * PIPES) begin
        int pipe;
        int kind;
        pipe = (address - ECC_CORRECTED) / 8;
        kind = address[2];
        if (data < ecc_low[pipe][kind] || data > ecc_high[pipe][kind] + 8) begin
          fail($sformatf("%s[%0d] reads %0d, expected %0d..%0d", kind ? "ECC_UNCORRECTABLE" : "ECC_CORRECTED",
                         pipe, data, ecc_low[pipe][kind], ecc_high[pipe][kind]));
        end
      end else if (address == FRAMING_ERRORS) begin
        if (data != framing_count && framing_changed < start_edge - 4) begin
          fail($sformatf("FRAMING_ERRORS reads %0d, expected %0d", data, framing_count));
        end
      end else if (address >= MASTER_LIVE && address < MASTER_LIVE + 4 * (PATHS / 32)) begin
        int word;
        word = (address - MASTER_LIVE) / 4;
        ok = 0;
        for (int version = newest; version > newest - VERSIONS + 1 && version >= 0; version--) begin
          if (version_from[slot_of(version)] - 3 <= end_edge
              && (version == newest || version_sure[slot_of(version + 1)] - 3 > start_edge)) begin
            ok |= data == version_live[slot_of(version)][32 * word +: 32];
          end
        end
        if (!ok) begin
          fail($sformatf("MASTER_LIVE[%0d] reads %08h, expected %08h", word, data, model_live[32 * word +: 32]));
        end
      end
    endfunction

    function void event_latency_summary();
      for (int commit = 0; commit < commits_seen; commit++) begin
        bit measured;
        int latency;
        measured = 1;
        latency = -1;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (new_first[commit][pipe] == NEVER || new_first[commit][pipe] != old_last[commit][pipe] + 1) begin
            measured = 0;
          end
        end
        if (!measured) begin
          continue;
        end
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          int pipe_latency;
          pipe_latency = int'(new_first[commit][pipe] + 5 - commit_cycle[commit]);
          if (latency >= 0 && pipe_latency != latency) begin
            fail($sformatf("commit at %0d: event latency differs between pipes", commit_cycle[commit]));
          end
          latency = pipe_latency;
        end
        event_latency_measured++;
        if (latency > event_latency_max) begin
          event_latency_max = latency;
        end
      end
    endfunction

  endclass

endpackage
