const
  PIPE_COUNT: 2;
  ENTRY_COUNT: 2;
  PATH_COUNT: 2;
  EPOCH_COUNT: 4;
  EVENT_DEPTH: 1;

  -- fault switches, all false in the design
  NO_TRIM: false;
  NO_EPOCH_CHECK: false;
  EPOCH_AT_ISSUE: false;
  APB_DIRECT: false;
  ABORT_ONE_SEGMENT: false;
  NO_WAIT_BOUND: false;

type
  pipe_id: 0..PIPE_COUNT-1;
  entry_id: 0..ENTRY_COUNT-1;
  path_id: 0..PATH_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  commit_count: 0..EPOCH_COUNT;
  event_count_t: 0..EVENT_DEPTH;
  event_slot: 0..EVENT_DEPTH-1;
  sweep_count: 0..ENTRY_COUNT;
  value_id: 0..2;
  inject_t: 0..PIPE_COUNT;
  live_t: array[path_id] of boolean;

  entry_t: record
    valid: boolean;
    primary: path_id;
    backup: path_id;
    backup_valid: boolean;
  end;

  word_t: record
    entry: entry_t;
    corrupt: boolean;
  end;

  beat_kind: enum { LINK_DOWN, RESTORE, ABORT };

  beat_t: record
    kind: beat_kind;
    segment: path_id;
    mask: boolean;
    commit: boolean;
    revives: boolean;
  end;

  op_kind: enum { READ, WRITE, PROMOTE };

  op_t: record
    valid: boolean;
    kind: op_kind;
    index: entry_id;
    data: entry_t;
    inject: inject_t;
    epoch: epoch_t;
    from_apb: boolean;
    stale: boolean;
    commits: commit_count;
  end;

  pipe_t: record
    table: array[entry_id] of word_t;
    live: live_t;
    shadow: live_t;
    epoch: epoch_t;
    inbound: op_t;
    buffer: op_t;
    response_valid: boolean;
    response: word_t;
    done: boolean;
  end;

  walker_phase: enum { IDLE, READING, READ_DONE, DECIDED, WRITING };

  walker_t: record
    phase: walker_phase;
    index: entry_id;
    good_valid: boolean;
    good: entry_t;
    repair: boolean;
    decision: op_t;
  end;

var
  pipes: array[pipe_id] of pipe_t;
  master_live: live_t;
  master_shadow: live_t;
  master_epoch: epoch_t;

  -- beats accepted at the event port and not yet landed
  events: array[event_slot] of beat_t;
  event_count: event_count_t;
  beat_counter: path_id;

  restore_pending: boolean;
  restore_segment: path_id;
  restore_mask: boolean;

  walker: walker_t;
  sweep_remaining: sweep_count;
  sweep_position: entry_id;

  -- ghosts
  event_clears_after_post: array[path_id] of boolean;
  cleared_after_post: array[path_id] of boolean;
  decided_since_commit: array[entry_id] of boolean;
  injected: array[entry_id] of boolean;

function entry_value(v: value_id): entry_t;
var e: entry_t;
begin
  undefine e;
  e.valid := v != 0;
  if v = 1 then
    e.primary := 0;
    e.backup := 1;
    e.backup_valid := true;
  elsif v = 2 then
    e.primary := 1;
    e.backup_valid := false;
  end;
  return e;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  if a.primary != b.primary | a.backup_valid != b.backup_valid then return false; end;
  if a.backup_valid & a.backup != b.backup then return false; end;
  return true;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return a.corrupt = b.corrupt & same_entry(a.entry, b.entry);
end;

function needs_promotion(e: entry_t; live: live_t): boolean;
begin
  return e.valid & e.backup_valid & !live[e.primary] & live[e.backup];
end;

function promoted(e: entry_t): entry_t;
var p: entry_t;
begin
  undefine p;
  p.valid := true;
  p.primary := e.backup;
  p.backup_valid := false;
  return p;
end;

function channel_free(): boolean;
begin
  return forall p: pipe_id do !pipes[p].inbound.valid & !pipes[p].buffer.valid end;
end;

function quiet(): boolean;
begin
  return event_count = 0 & beat_counter = 0 & !restore_pending
       & walker.phase = IDLE & sweep_remaining = 0
       & forall p: pipe_id do
           !pipes[p].inbound.valid & !pipes[p].buffer.valid
           & !pipes[p].response_valid & !pipes[p].done
         end;
end;

-- commits seen by the promotion that has not reached a buffer yet
function flight_commits(): commit_count;
begin
  if walker.phase = DECIDED & walker.decision.kind = PROMOTE then
    return walker.decision.commits;
  end;
  if pipes[0].inbound.valid & pipes[0].inbound.kind = PROMOTE then
    return pipes[0].inbound.commits;
  end;
  return 0;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure age_promotion(var o: op_t);
begin
  if o.valid & o.kind = PROMOTE then
    o.stale := true;
    if o.commits < EPOCH_COUNT then
      o.commits := o.commits + 1;
    end;
  end;
end;

procedure enqueue(b: beat_t);
begin
  events[event_count] := b;
  event_count := event_count + 1;
end;

procedure send_to_pipes(o: op_t);
begin
  for p: pipe_id do
    pipes[p].inbound := o;
  end;
end;

-- reset
ruleset v0: value_id; v1: value_id do
startstate "reset"
  undefine pipes;
  for p: pipe_id do
    pipes[p].table[0].entry := entry_value(v0);
    pipes[p].table[0].corrupt := false;
    pipes[p].table[1].entry := entry_value(v1);
    pipes[p].table[1].corrupt := false;
    for q: path_id do
      pipes[p].live[q] := true;
      pipes[p].shadow[q] := true;
    end;
    pipes[p].epoch := 0;
    clear_op(pipes[p].inbound);
    clear_op(pipes[p].buffer);
    pipes[p].response_valid := false;
    pipes[p].done := false;
  end;
  for q: path_id do
    master_live[q] := true;
    master_shadow[q] := true;
    event_clears_after_post[q] := false;
    cleared_after_post[q] := false;
  end;
  master_epoch := 0;
  undefine events;
  event_count := 0;
  beat_counter := 0;
  undefine restore_segment;
  undefine restore_mask;
  restore_pending := false;
  undefine walker;
  walker.phase := IDLE;
  clear_op(walker.decision);
  sweep_remaining := 0;
  sweep_position := 0;
  for i: entry_id do
    decided_since_commit[i] := true;
    injected[i] := false;
  end;
end;
end;

-- fault monitor
ruleset mask: boolean; last: boolean do
rule "fault monitor sends a beat"
  event_count < EVENT_DEPTH
==>
var
  segment: path_id;
  b: beat_t;
begin
  segment := beat_counter;
  undefine b;
  b.revives := false;
  b.segment := segment;
  if last != (segment = PATH_COUNT - 1) then
    b.kind := ABORT;
    b.commit := false;
    b.mask := false;
    enqueue(b);
    beat_counter := 0;
    for q: path_id do
      event_clears_after_post[q] := false;
    end;
  else
    if mask & restore_pending & restore_segment = segment then
      event_clears_after_post[segment] := true;
      if !NO_TRIM then
        restore_mask := false;
      end;
    end;
    b.kind := LINK_DOWN;
    b.mask := mask;
    b.commit := last;
    enqueue(b);
    if last then
      for q: path_id do
        if event_clears_after_post[q] then
          cleared_after_post[q] := true;
        end;
        event_clears_after_post[q] := false;
      end;
      beat_counter := 0;
    else
      beat_counter := segment + 1;
    end;
  end;
end;
end;

-- restore posted by APB
ruleset segment: path_id do
rule "APB posts a restore"
  !restore_pending
==>
begin
  restore_pending := true;
  restore_segment := segment;
  restore_mask := true;
  for q: path_id do
    cleared_after_post[q] := false;
    event_clears_after_post[q] := false;
  end;
end;
end;

rule "restore joins the beat stream"
  restore_pending & beat_counter = 0 & event_count < EVENT_DEPTH
==>
var b: beat_t;
begin
  b.kind := RESTORE;
  b.segment := restore_segment;
  b.mask := restore_mask;
  b.commit := true;
  b.revives := restore_mask & cleared_after_post[restore_segment];
  enqueue(b);
  restore_pending := false;
  undefine restore_segment;
  undefine restore_mask;
  for q: path_id do
    cleared_after_post[q] := false;
    event_clears_after_post[q] := false;
  end;
end;

-- beat lands in every pipe and the master copy at one edge
rule "beat lands"
  event_count > 0
  & (NO_WAIT_BOUND | !events[0].commit | flight_commits() < EPOCH_COUNT - 1)
==>
var
  b: beat_t;
begin
  b := events[0];
  for k: event_slot do
    if k + 1 < event_count then
      events[k] := events[k + 1];
    end;
  end;
  event_count := event_count - 1;
  undefine events[event_count];

  if b.kind = RESTORE & b.commit & b.mask & b.revives then
    error "restore revived a path cleared by a newer link-down";
  end;

  -- shadow update
  for p: pipe_id do
    if b.kind = LINK_DOWN & b.mask then
      pipes[p].shadow[b.segment] := false;
    elsif b.kind = RESTORE & b.mask then
      pipes[p].shadow[b.segment] := true;
    elsif b.kind = ABORT then
      for q: path_id do
        if !ABORT_ONE_SEGMENT | q = b.segment then
          pipes[p].shadow[q] := pipes[p].live[q];
        end;
      end;
    end;
  end;
  if b.kind = LINK_DOWN & b.mask then
    master_shadow[b.segment] := false;
  elsif b.kind = RESTORE & b.mask then
    master_shadow[b.segment] := true;
  elsif b.kind = ABORT then
    for q: path_id do
      if !ABORT_ONE_SEGMENT | q = b.segment then
        master_shadow[q] := master_live[q];
      end;
    end;
  end;

  -- commit
  if b.commit then
    for p: pipe_id do
      pipes[p].live := pipes[p].shadow;
      pipes[p].epoch := (pipes[p].epoch + 1) % EPOCH_COUNT;
      age_promotion(pipes[p].inbound);
      age_promotion(pipes[p].buffer);
      if pipes[p].buffer.valid & pipes[p].buffer.kind = PROMOTE & !NO_EPOCH_CHECK then
        clear_op(pipes[p].buffer);
        pipes[p].done := true;
      end;
    end;
    master_live := master_shadow;
    master_epoch := (master_epoch + 1) % EPOCH_COUNT;
    if walker.phase = DECIDED then
      age_promotion(walker.decision);
    end;
    sweep_remaining := ENTRY_COUNT;
    for i: entry_id do
      decided_since_commit[i] := false;
    end;
  end;
end;

-- APB table writes, with error injection into the last pipe
function apb_op(index: entry_id; v: value_id; inject: boolean): op_t;
var o: op_t;
begin
  undefine o;
  o.valid := true;
  o.kind := WRITE;
  o.index := index;
  o.data := entry_value(v);
  o.inject := inject ? PIPE_COUNT - 1 : PIPE_COUNT;
  o.from_apb := true;
  o.stale := false;
  return o;
end;

ruleset index: entry_id; v: value_id; inject: boolean do
rule "walker takes an APB write"
  !APB_DIRECT & v != 0 & walker.phase = IDLE & channel_free()
==>
begin
  send_to_pipes(apb_op(index, v, inject));
  walker.phase := WRITING;
  walker.index := index;
end;

rule "APB write bypasses the walker"
  APB_DIRECT & v != 0 & channel_free() & walker.phase != WRITING
==>
begin
  send_to_pipes(apb_op(index, v, inject));
end;
end;

-- walker
rule "walker reads an entry"
  walker.phase = IDLE & sweep_remaining > 0 & channel_free()
==>
var o: op_t;
begin
  undefine o;
  o.valid := true;
  o.kind := READ;
  o.index := sweep_position;
  o.from_apb := false;
  o.stale := false;
  send_to_pipes(o);
  walker.phase := READING;
  walker.index := sweep_position;
end;

rule "read data reaches the walker"
  forall p: pipe_id do pipes[p].response_valid end
==>
var
  readable: array[pipe_id] of boolean;
  votes: 0..PIPE_COUNT;
  best: 0..PIPE_COUNT;
begin
  if walker.phase != READING then
    error "read data that the walker did not expect";
  end;

  -- good copy: most readable replicas, ties to the lowest pipe
  for p: pipe_id do
    readable[p] := !pipes[p].response.corrupt;
  end;
  walker.good_valid := false;
  best := 0;
  for p: pipe_id do
    if readable[p] then
      votes := 0;
      for q: pipe_id do
        if readable[q] & same_entry(pipes[q].response.entry, pipes[p].response.entry) then
          votes := votes + 1;
        end;
      end;
      if votes > best then
        best := votes;
        walker.good := pipes[p].response.entry;
        walker.good_valid := true;
      end;
    end;
  end;
  walker.repair := false;
  if walker.good_valid then
    for p: pipe_id do
      if !readable[p] | !same_entry(pipes[p].response.entry, walker.good) then
        walker.repair := true;
      end;
    end;
  end;
  for p: pipe_id do
    pipes[p].response_valid := false;
    undefine pipes[p].response;
  end;
  walker.phase := READ_DONE;
end;

rule "walker decides"
  walker.phase = READ_DONE
==>
var
  index: entry_id;
  o: op_t;
begin
  index := walker.index;
  decided_since_commit[index] := true;
  if sweep_remaining > 0 then
    sweep_remaining := sweep_remaining - 1;
  end;
  sweep_position := (index + 1) % ENTRY_COUNT;

  undefine o;
  o.valid := true;
  o.index := index;
  o.from_apb := false;
  o.stale := false;
  o.inject := PIPE_COUNT;
  if walker.good_valid & needs_promotion(walker.good, master_live) then
    o.kind := PROMOTE;
    o.data := promoted(walker.good);
    o.commits := 0;
    if !EPOCH_AT_ISSUE then
      o.epoch := master_epoch;
    end;
    walker.decision := o;
    walker.phase := DECIDED;
  elsif walker.good_valid & walker.repair then
    o.kind := WRITE;
    o.data := walker.good;
    walker.decision := o;
    walker.phase := DECIDED;
  else
    walker.phase := IDLE;
    undefine walker.index;
  end;
  undefine walker.good;
  undefine walker.good_valid;
  undefine walker.repair;
end;

rule "walker issues its write"
  walker.phase = DECIDED & channel_free()
==>
var o: op_t;
begin
  o := walker.decision;
  if EPOCH_AT_ISSUE & o.kind = PROMOTE then
    o.epoch := master_epoch;
  end;
  send_to_pipes(o);
  clear_op(walker.decision);
  walker.phase := WRITING;
end;

rule "write completion reaches the walker"
  forall p: pipe_id do pipes[p].done end
==>
begin
  if walker.phase != WRITING then
    error "write completion that the walker did not expect";
  end;
  for p: pipe_id do
    pipes[p].done := false;
  end;
  walker.phase := IDLE;
  undefine walker.index;
end;

-- pipes, in lockstep
rule "operation enters the pipe buffers"
  pipes[0].inbound.valid
==>
var o: op_t;
begin
  for p: pipe_id do
    o := pipes[p].inbound;
    clear_op(pipes[p].inbound);
    if pipes[p].buffer.valid then
      error "operation arrived while the buffer was full";
    end;
    if o.kind = PROMOTE & o.epoch != pipes[p].epoch & !NO_EPOCH_CHECK then
      if !o.stale then
        error "promotion dropped with no commit since its decision";
      end;
      pipes[p].done := true;
    else
      pipes[p].buffer := o;
    end;
  end;
end;

rule "maintenance slot"
  pipes[0].buffer.valid
==>
var o: op_t;
begin
  for p: pipe_id do
    o := pipes[p].buffer;
    clear_op(pipes[p].buffer);
    if o.kind = READ then
      if pipes[p].response_valid then
        error "read data overwritten before the walker took it";
      end;
      pipes[p].response := pipes[p].table[o.index];
      pipes[p].response_valid := true;
    else
      if o.kind = PROMOTE & o.stale then
        error "promotion decided before a commit was written after it";
      end;
      if o.from_apb & walker.phase != IDLE & walker.phase != WRITING & walker.index = o.index then
        error "a write landed between the walker's read and write of the entry";
      end;
      pipes[p].table[o.index].entry := o.data;
      pipes[p].table[o.index].corrupt := o.inject = p;
      if o.inject = p then
        injected[o.index] := true;
      elsif o.inject = PIPE_COUNT & p = 0 then
        injected[o.index] := false;
      end;
      if !o.from_apb | !APB_DIRECT then
        pipes[p].done := true;
      end;
    end;
  end;
end;

-- properties
invariant "pipes and master hold the same liveness and epoch"
  forall p: pipe_id do
    pipes[p].epoch = master_epoch
    & forall q: path_id do
        pipes[p].live[q] = master_live[q] & pipes[p].shadow[q] = master_shadow[q]
      end
  end;

invariant "replicas equal when quiet"
  quiet() ->
  forall i: entry_id do
    injected[i] | forall p: pipe_id do same_word(pipes[p].table[i], pipes[0].table[i]) end
  end;

invariant "shadow equals live between events"
  (event_count = 0 & beat_counter = 0) ->
  forall q: path_id do master_shadow[q] = master_live[q] end;

invariant "every entry decided after the last commit when quiet"
  quiet() -> forall i: entry_id do decided_since_commit[i] end;

liveness "maintenance drains"
  walker.phase = IDLE
  & forall p: pipe_id do
      !pipes[p].inbound.valid & !pipes[p].buffer.valid & !pipes[p].response_valid & !pipes[p].done
    end;

liveness "event stream drains" event_count = 0 & !restore_pending;
