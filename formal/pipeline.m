const
  ENTRY_COUNT: 2;
  PATH_COUNT: 2;
  EPOCH_COUNT: 4;
  FRAME: 8;
  SLOT_PHASE: 7;

  -- fault switches, all false in the design
  FORWARD_PROMOTIONS: false;
  NO_WRITE_THROUGH: false;
  NO_ARRIVAL_COMMIT_CHECK: false;
  NO_COMMIT_BOUND: false;

type
  entry_id: 0..ENTRY_COUNT-1;
  path_id: 0..PATH_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  commit_count: 0..EPOCH_COUNT;
  phase_t: 0..FRAME-1;
  live_t: array[path_id] of boolean;

  -- 0 invalid, 1 primary path 0 with backup path 1, 2 path 1 alone (1 promoted)
  value_id: 0..2;

  -- 0 no live path, 1 adjacency of path 0, 2 adjacency of path 1
  result_t: 0..2;

  -- 0 none, 1..2 clear path, 3..4 clear path and commit, 5..6 set path and commit, 7 abort
  beat_id: 0..7;

  -- 0 none or hold, 1..2 read, 3..6 write value 1 or 2, 7..8 promote, 9 send on
  action_id: 0..9;

  stage_t: enum { EMPTY, P1, P2, P3, P4 };

  lookup_t: record
    stage: stage_t;
    index: entry_id;
    word: value_id;
    reference: value_id;
    forwarded: boolean;
    cancelled: boolean;
  end;

  op_stage_t: enum { IDLE, WALKER, M1, M2, BUFFER };
  op_kind: enum { READ, WRITE, PROMOTE };

  op_t: record
    stage: op_stage_t;
    kind: op_kind;
    index: entry_id;
    data: value_id;
    epoch: epoch_t;
    commits: commit_count;
  end;

var
  phase: phase_t;
  sram: array[entry_id] of value_id;
  live: live_t;
  shadow: live_t;
  epoch: epoch_t;
  event_stage: beat_id;
  op: op_t;
  lookup: lookup_t;

function choose(v: value_id; l: live_t): result_t;
begin
  if v = 1 then
    if l[0] then return 1; end;
    if l[1] then return 2; end;
    return 0;
  elsif v = 2 then
    if l[1] then return 2; end;
    return 0;
  end;
  return 0;
end;

function needs_promotion(v: value_id; l: live_t): boolean;
begin
  return v = 1 & !l[0] & l[1];
end;

function beat_path(b: beat_id): path_id;
begin
  return (b + 1) % 2;
end;

function beat_commits(b: beat_id): boolean;
begin
  return b >= 3 & b <= 6;
end;

function promotion_in_flight(): boolean;
begin
  return op.stage != IDLE & op.stage != BUFFER & op.kind = PROMOTE;
end;

-- at most EPOCH_COUNT - 1 commits between a decision and its arrival
function commit_allowed(beat: beat_id; action: action_id): boolean;
var landing: 0..1;
begin
  if NO_COMMIT_BOUND | !beat_commits(beat) then
    return true;
  end;
  landing := beat_commits(event_stage) ? 1 : 0;
  if (op.stage = WALKER | op.stage = M1) & op.kind = PROMOTE then
    return op.commits + landing + 1 < EPOCH_COUNT;
  end;
  if op.stage = IDLE & action >= 7 & action <= 8 then
    return landing + 1 < EPOCH_COUNT;
  end;
  return true;
end;

startstate "reset"
  phase := 0;
  for i: entry_id do
    sram[i] := 1;
  end;
  for q: path_id do
    live[q] := true;
    shadow[q] := true;
  end;
  epoch := 0;
  event_stage := 0;
  undefine op;
  op.stage := IDLE;
  undefine lookup;
  lookup.stage := EMPTY;
end;

ruleset request: 0..ENTRY_COUNT; beat: beat_id; action: action_id do
rule "clock edge"
  -- a lookup enters P1 in every cycle but the slot
  (request = ENTRY_COUNT | (lookup.stage = EMPTY & (phase + 1) % FRAME != SLOT_PHASE))
  -- one maintenance operation at a time; the walker promotes only what it sees dead
  & (action = 0 | (action = 9 & op.stage = WALKER) | (action < 9 & op.stage = IDLE))
  & (action < 7 | action > 8 | needs_promotion(sram[action - 7], live))
  & commit_allowed(beat, action)
==>
var
  commit_now: boolean;
  slot_edge: boolean;
  written: boolean;
  dropped: boolean;
  old_live: live_t;
  old_sram: array[entry_id] of value_id;
  old_epoch: epoch_t;
  forward: boolean;
  next: lookup_t;
  result: result_t;
  expected: result_t;
  b: beat_id;
begin
  old_live := live;
  old_sram := sram;
  old_epoch := epoch;
  b := event_stage;
  commit_now := beat_commits(b);
  slot_edge := phase = SLOT_PHASE;
  assert !(slot_edge & lookup.stage = P1) "lookup in P1 in the slot cycle";

  -- update edge
  if b >= 1 & b <= 4 then
    shadow[beat_path(b)] := false;
  elsif b = 5 | b = 6 then
    shadow[beat_path(b)] := true;
  elsif b = 7 then
    shadow := live;
  end;
  if commit_now then
    live := shadow;
    epoch := (epoch + 1) % EPOCH_COUNT;
  end;
  event_stage := beat;

  -- maintenance slot and commit drop
  written := false;
  dropped := false;
  if op.stage = BUFFER then
    if op.kind = PROMOTE & commit_now then
      dropped := true;
    elsif slot_edge then
      if op.kind != READ then
        if op.kind = PROMOTE & op.commits > 0 then
          error "promotion decided before a commit was written after it";
        end;
        sram[op.index] := op.data;
        written := true;
      end;
    end;
  end;

  -- lookup pipeline
  next := lookup;
  if lookup.stage = P4 then
    result := choose(lookup.word, old_live);
    expected := choose(lookup.reference, old_live);
    if lookup.cancelled then
      error "result reflects a forwarded promotion that a commit cancelled";
    end;
    if result != expected then
      error "result differs from the entry and liveness the lookup must see";
    end;
    undefine next;
    next.stage := EMPTY;
  elsif lookup.stage = P3 then
    next.stage := P4;
  elsif lookup.stage = P2 then
    -- address match against the buffer
    forward := op.stage = BUFFER & op.index = lookup.index
      & (op.kind = WRITE
         | (op.kind = PROMOTE
            & (FORWARD_PROMOTIONS | (!NO_WRITE_THROUGH & written))));
    next.stage := P3;
    if forward then
      next.word := op.data;
    end;
    next.forwarded := forward & op.kind = PROMOTE & !written;
    next.cancelled := false;
    if op.stage = BUFFER & op.kind = WRITE & op.index = lookup.index then
      next.reference := op.data;
    else
      next.reference := sram[lookup.index];
    end;
  elsif lookup.stage = P1 then
    next.stage := P2;
    next.word := old_sram[lookup.index];
  end;
  if request < ENTRY_COUNT then
    next.stage := P1;
    next.index := request;
  end;
  if (next.stage = P3 | next.stage = P4) & next.forwarded then
    if dropped then
      next.cancelled := true;
    elsif written then
      next.forwarded := false;
    end;
  end;
  lookup := next;

  -- maintenance path
  if op.stage != IDLE & op.kind = PROMOTE & commit_now & op.commits < EPOCH_COUNT then
    op.commits := op.commits + 1;
  end;
  if op.stage = BUFFER then
    if dropped | slot_edge then
      undefine op;
      op.stage := IDLE;
    end;
  elsif op.stage = M2 then
    if op.kind = PROMOTE & (op.epoch != old_epoch | (commit_now & !NO_ARRIVAL_COMMIT_CHECK)) then
      undefine op;
      op.stage := IDLE;
    else
      op.stage := BUFFER;
    end;
  elsif op.stage = M1 then
    op.stage := M2;
  elsif op.stage = WALKER then
    if action = 9 then
      op.stage := M1;
    end;
  elsif action != 0 then
    op.stage := WALKER;
    if action <= 2 then
      op.kind := READ;
      op.index := action - 1;
    elsif action <= 6 then
      op.kind := WRITE;
      op.index := (action - 3) / 2;
      op.data := (action - 3) % 2 + 1;
    else
      op.kind := PROMOTE;
      op.index := action - 7;
      op.data := 2;
      op.epoch := old_epoch;
      op.commits := commit_now ? 1 : 0;
    end;
  end;

  phase := (phase + 1) % FRAME;
end;
end;

liveness "maintenance operation completes" op.stage = IDLE;
