-- this model leaves out drops and flush (the ordering model has them), the group table, the
-- result unit with its reserved space and credits, the ingress and the numbers. a partial sum
-- is its line and the count of ranks added. other slices show only as lapses, each stream
-- sends its requests in one fixed order, and the tracker may stay idle in any cycle, so every
-- arbitration order of the slice is covered. a decision of one cycle stands for the pick, read
-- and decide stages, and a transfer is issued in the cycle of its decision.

const
  STREAMS: 3;
  ENTRIES: 2;
  LINES: 3;
  CONTRIBUTIONS: 7;
  PER_STREAM: 3;
  QUEUE_DEPTH: 4;
  CHUNKS: 4;

  -- accumulator timing in cycles, from the transfer flop to stage A of chunk 0, from the
  -- partial-sum read edge to stage A, and from the stage B result to the write edge
  FIRST_PASS: 4;
  READ_LEAD: 2;
  WRITE_LAG: 0;
  HISTORY: READ_LEAD + WRITE_LAG + 1;
  AGES: FIRST_PASS + CHUNKS;
  NO_LINE: LINES;

type
  stream_t: 0..STREAMS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  owner_t: 0..LINES;
  contribution_t: 0..CONTRIBUTIONS-1;
  rank_t: 0..2;
  count_t: 0..3;
  unresolved_t: 0..2;
  chunk_t: 0..CHUNKS-1;
  age_t: 0..AGES-1;
  gap_t: 0..3;

  entry_state_t: enum {FREE, OPEN};
  transfer_t: enum {GRANT, RELEASE};

  parked_r: record
    valid: boolean;
    rank: rank_t;
  end;

  entry_r: record
    state: entry_state_t;
    line: line_t;
    next: count_t;
    seen: array [stream_t] of boolean;
    parked: array [stream_t] of parked_r;
    unresolved: unresolved_t;
  end;

  queue_r: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of contribution_t;
  end;

  flight_r: record
    valid: boolean;
    kind: transfer_t;
    stream: stream_t;
    entry: entry_t;
    line: line_t;
    rank: rank_t;
    admitted: boolean;
    void: boolean;
  end;

  sum_r: record
    line: owner_t;
    count: count_t;
  end;

  result_r: record
    valid: boolean;
    entry: entry_t;
    chunk: chunk_t;
    sum: sum_r;
  end;

var
  entry: array [entry_t] of entry_r;
  queue: array [stream_t] of queue_r;
  sent: array [stream_t] of 0..PER_STREAM;
  request_gap: array [stream_t] of boolean;
  transfer_gap: gap_t;
  phase: boolean;
  flight: array [age_t] of flight_r;

  read_data: array [0..READ_LEAD-1] of sum_r;
  stage_b: result_r;
  history: array [0..HISTORY-1] of result_r;
  memory: array [entry_t] of array [chunk_t] of sum_r;

  latest: array [entry_t] of array [chunk_t] of sum_r;
  added: array [line_t] of count_t;
  closed: array [line_t] of boolean;

-- line 0 (FP32) and line 2 (BF16) share entry 0, line 1 (BF16) has entry 1
function stream_length(s: stream_t): 0..PER_STREAM;
begin
  if s = 2 then
    return 3;
  end;
  return 2;
end;

function stream_contribution(s: stream_t; i: 0..PER_STREAM-1): contribution_t;
begin
  switch s
  case 0: if i = 0 then return 0; else return 6; end;
  case 1: if i = 0 then return 1; else return 4; end;
  else    if i = 0 then return 3; elsif i = 1 then return 2; else return 5; end;
  endswitch;
end;

function line_of(c: contribution_t): line_t;
begin
  switch c
  case 0, 1, 2: return 0;
  case 3, 4: return 1;
  else return 2;
  endswitch;
end;

function rank_of(c: contribution_t): rank_t;
begin
  switch c
  case 0, 3, 5: return 0;
  case 1, 4, 6: return 1;
  else return 2;
  endswitch;
end;

function entry_of(l: line_t): entry_t;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
end;

function bf16(l: line_t): boolean;
begin
  return l != 0;
end;

function chunks(l: line_t): 2..CHUNKS;
begin
  if bf16(l) then
    return 4;
  end;
  return 2;
end;

function members(l: line_t): count_t;
begin
  if l = 0 then
    return 3;
  end;
  return 2;
end;

function may_start(l: line_t): boolean;
begin
  if l = 2 then
    return closed[0];
  end;
  return true;
end;

-- transfer whose chunk is in stage A in the given number of cycles
function pass_age(ahead: 0..READ_LEAD): 0..AGES;
var found: 0..AGES;
begin
  found := AGES;
  for a: age_t do
    if flight[a].valid & a + ahead >= FIRST_PASS then
      if flight[a].admitted & !flight[a].void & a + ahead < FIRST_PASS + chunks(flight[a].line) then
        assert found = AGES "beats of two transfers at the slice input at once";
        found := a;
      end;
    end;
  end;
  return found;
end;

function in_turn(s: stream_t): boolean;
var c: contribution_t;
var e: entry_t;
begin
  c := queue[s].item[0];
  e := entry_of(line_of(c));
  if entry[e].state = FREE then
    return rank_of(c) = 0;
  end;
  return rank_of(c) = entry[e].next;
end;

function can_decide(s: stream_t): boolean;
begin
  return queue[s].count > 0;
end;

function release_stream(e: entry_t): 0..STREAMS;
var found: 0..STREAMS;
begin
  found := STREAMS;
  for s: stream_t do
    if entry[e].parked[s].valid then
      if entry[e].parked[s].rank = entry[e].next then
        found := s;
      end;
    end;
  end;
  return found;
end;

-- a release follows the previous transfer to its entry by four cycles at least, so every
-- earlier transfer of the entry is resolved when it is issued
function can_release(e: entry_t): boolean;
begin
  if entry[e].state = FREE then
    return false;
  end;
  for a := 0 to 2 do
    if flight[a].valid & flight[a].entry = e then
      return false;
    end;
  end;
  return release_stream(e) != STREAMS;
end;

function can_send(s: stream_t): boolean;
begin
  if sent[s] = stream_length(s) | request_gap[s] then
    return false;
  end;
  return may_start(line_of(stream_contribution(s, sent[s])));
end;

procedure issue(kind: transfer_t; s: stream_t; e: entry_t; r: rank_t);
begin
  assert !flight[0].valid "two transfers in one cycle";
  flight[0].valid := true;
  flight[0].kind := kind;
  flight[0].stream := s;
  flight[0].entry := e;
  flight[0].line := entry[e].line;
  flight[0].rank := r;
  flight[0].void := false;
  assert entry[e].unresolved < 2 "three unresolved transfers to one entry";
  entry[e].unresolved := entry[e].unresolved + 1;
  entry[e].next := r + 1;
  if bf16(entry[e].line) then
    transfer_gap := 3;
  else
    transfer_gap := 1;
  end;
end;

procedure decide(s: stream_t);
var c: contribution_t;
var e: entry_t;
var r: rank_t;
begin
  c := queue[s].item[0];
  e := entry_of(line_of(c));
  r := rank_of(c);
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue[s].count then
      queue[s].item[i] := queue[s].item[i+1];
    else
      undefine queue[s].item[i];
    end;
  end;
  undefine queue[s].item[QUEUE_DEPTH-1];
  queue[s].count := queue[s].count - 1;

  if entry[e].state = FREE then
    entry[e].state := OPEN;
    entry[e].line := line_of(c);
    entry[e].next := 0;
    for t: stream_t do
      entry[e].seen[t] := false;
      entry[e].parked[t].valid := false;
    end;
  end;
  assert entry[e].line = line_of(c) "request for another line on an open entry";
  assert !entry[e].seen[s] "second contribution of one line on a stream";
  entry[e].seen[s] := true;

  if r = entry[e].next then
    issue(GRANT, s, e, r);
  else
    entry[e].parked[s].valid := true;
    entry[e].parked[s].rank := r;
  end;
end;

-- the admission result of a transfer issued in T is usable in T+2, after the decision of
-- that cycle, so a transfer issued in T+2 to the same entry is void when it lapsed. the next
-- port was advanced at issue and is set back by a lapse, never by a void
procedure resolve(f: flight_r);
var e: entry_t;
var s: stream_t;
begin
  e := f.entry;
  s := f.stream;
  assert entry[e].unresolved > 0 & entry[e].state = OPEN "admission result without an unresolved transfer";
  entry[e].unresolved := entry[e].unresolved - 1;
  if f.admitted & !f.void then
    if f.kind = RELEASE then
      entry[e].parked[s].valid := false;
      undefine entry[e].parked[s].rank;
    end;
    if f.rank + 1 = members(entry[e].line) then
      assert entry[e].unresolved = 0 "last member admitted before an earlier transfer resolved";
      closed[entry[e].line] := true;
      undefine entry[e];
      entry[e].state := FREE;
      entry[e].unresolved := 0;
    end;
  else
    cover "void transfer that was admitted" f.void & f.admitted;
    cover "void transfer that lapsed" f.void & !f.admitted;
    cover "lapse of a release" !f.void & f.kind = RELEASE;
    if !f.void then
      entry[e].next := f.rank;
    end;
    if f.kind = GRANT then
      entry[e].parked[s].valid := true;
      entry[e].parked[s].rank := f.rank;
    end;
  end;
  if flight[0].valid & flight[0].entry = e & !f.admitted & !f.void then
    flight[0].void := true;
  end;
end;

-- lanes, history and partial-sum memory
procedure accumulate();
var a: 0..AGES;
var e: entry_t;
var c: chunk_t;
var l: line_t;
var r: rank_t;
var operand: sum_r;
var forwarded: boolean;
var result: result_r;
begin
  undefine result;
  result.valid := false;

  a := pass_age(0);
  if a != AGES then
    e := flight[a].entry;
    c := a - FIRST_PASS;
    l := flight[a].line;
    r := flight[a].rank;
    if r > 0 then
      operand := read_data[0];
      forwarded := false;
      for k := 0 to HISTORY-1 do
        if !forwarded & history[k].valid then
          if history[k].entry = e & history[k].chunk = c then
            operand := history[k].sum;
            forwarded := true;
            assert k != 1 "passes of one chunk three cycles apart";
            cover "operand from the sum register at distance 2" k = 0;
            cover "operand from the history at distance 4" k = HISTORY-1;
          end;
        end;
      end;
      cover "operand from the partial-sum memory" !forwarded;
      assert operand.line = latest[e][c].line & operand.count = latest[e][c].count
        "operand is not the latest sum of its entry and chunk";
      assert latest[e][c].line = l & latest[e][c].count = r "ranks added out of order";
    end;
    result.valid := true;
    result.entry := e;
    result.chunk := c;
    result.sum.line := l;
    result.sum.count := r + 1;
    latest[e][c] := result.sum;
    if c + 1 = chunks(l) then
      added[l] := added[l] + 1;
    end;
  end;

  -- memory read for the pass that reaches stage A in READ_LEAD cycles, before this
  -- cycle's write because both happen at the same edge
  for k := 0 to READ_LEAD-2 do
    if isundefined(read_data[k+1].line) then
      undefine read_data[k];
    else
      read_data[k] := read_data[k+1];
    end;
  end;
  undefine read_data[READ_LEAD-1];
  a := pass_age(READ_LEAD);
  if a != AGES then
    if flight[a].rank > 0 then
      read_data[READ_LEAD-1] := memory[flight[a].entry][a + READ_LEAD - FIRST_PASS];
    end;
  end;

  if history[WRITE_LAG].valid then
    memory[history[WRITE_LAG].entry][history[WRITE_LAG].chunk] := history[WRITE_LAG].sum;
  end;

  for k := HISTORY-1 to 1 by -1 do
    history[k] := history[k-1];
  end;
  history[0] := stage_b;
  stage_b := result;
end;

startstate
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].unresolved := 0;
    for c: chunk_t do
      memory[e][c].line := NO_LINE;
      memory[e][c].count := 0;
      latest[e][c].line := NO_LINE;
      latest[e][c].count := 0;
    end;
  end;
  for s: stream_t do
    undefine queue[s];
    queue[s].count := 0;
    sent[s] := 0;
    request_gap[s] := false;
  end;
  transfer_gap := 0;
  phase := false;
  for a: age_t do
    undefine flight[a];
    flight[a].valid := false;
  end;
  undefine read_data;
  undefine stage_b;
  stage_b.valid := false;
  for k := 0 to HISTORY-1 do
    undefine history[k];
    history[k].valid := false;
  end;
  for l: line_t do
    added[l] := 0;
    closed[l] := false;
  end;
end;

-- in one cycle the slice decides at most one request and issues at most one transfer, the
-- top admits or lapses the transfer of the previous cycle, and each stream may send a request
ruleset d: 0..STREAMS; release: 0..ENTRIES; admit: boolean;
        send0: boolean; send1: boolean; send2: boolean do
  rule "cycle"
    (d = STREAMS | can_decide(d)) &
    (release != ENTRIES -> can_release(release) & transfer_gap = 0 & phase) &
    (d != STREAMS & release != ENTRIES -> !in_turn(d)) &
    (d != STREAMS -> (in_turn(d) -> transfer_gap = 0 & phase)) &
    (admit -> flight[0].valid) &
    (send0 -> can_send(0)) & (send1 -> can_send(1)) & (send2 -> can_send(2))
  ==>
  var send: array [stream_t] of boolean;
  var c: contribution_t;
  var resolving: flight_r;
  begin
    accumulate();

    if transfer_gap > 0 then
      transfer_gap := transfer_gap - 1;
    end;
    resolving := flight[1];

    -- transfers age by one cycle, a lapsed or void one carries no beats
    for a := AGES-1 to 2 by -1 do
      flight[a] := flight[a-1];
    end;
    if flight[2].valid & (!flight[2].admitted | flight[2].void) then
      undefine flight[2];
      flight[2].valid := false;
    end;
    flight[1] := flight[0];
    if flight[1].valid then
      flight[1].admitted := admit;
    end;
    undefine flight[0];
    flight[0].valid := false;

    if d != STREAMS then
      decide(d);
    end;
    if release != ENTRIES then
      issue(RELEASE, release_stream(release), release, entry[release].next);
    end;
    if resolving.valid then
      resolve(resolving);
    end;
    phase := !phase;

    send[0] := send0;
    send[1] := send1;
    send[2] := send2;
    for s: stream_t do
      request_gap[s] := send[s];
      if send[s] then
        c := stream_contribution(s, sent[s]);
        sent[s] := sent[s] + 1;
        assert queue[s].count < QUEUE_DEPTH "request queue overflow";
        queue[s].item[queue[s].count] := c;
        queue[s].count := queue[s].count + 1;
      end;
    end;
  end;
end;

liveness "every line finishes"
  forall l: line_t do
    added[l] = members(l)
  end;
