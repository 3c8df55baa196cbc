-- this model leaves out cycle timing and lane spacing (the tracker pipeline model has them),
-- result credits, buffer ids and their reuse, ready, malformed beats, table writes and every
-- drop cause but FLUSHED. traffic keeps the contract, so a breach check is an assertion here.
-- a decision or an admission result reaches its ingress sooner than any later release of
-- the same slot can, so the ingress takes it in the step that sends it, and the beats of an
-- admitted transfer reach the lanes in admission order.

const
  SLICES: 2;
  STREAMS: 3;
  LINES: 3;
  CONTRIBUTIONS: 7;
  QUEUE_DEPTH: 4;
  EMPTY: CONTRIBUTIONS;

type
  slice_t: 0..SLICES-1;
  stream_t: 0..STREAMS-1;
  line_t: 0..LINES-1;
  contribution_t: 0..CONTRIBUTIONS-1;
  content_t: 0..CONTRIBUTIONS;
  rank_t: 0..2;
  count_t: 0..3;
  beat_t: 0..1;

  entry_state_t: enum {FREE, OPEN, FLUSHED};
  transfer_t: enum {NO_TRANSFER, GRANT, RELEASE};
  verdict_t: enum {NO_VERDICT, ADMITTED, LAPSED};
  buffer_state_t: enum {ABSENT, REQUESTED, PARKING, GONE};

  queue_r: record
    count: 0..QUEUE_DEPTH;
    item: array [0..QUEUE_DEPTH-1] of contribution_t;
    stale: array [0..QUEUE_DEPTH-1] of boolean;
  end;

  parked_r: record
    valid: boolean;
    rank: rank_t;
  end;

  entry_r: record
    state: entry_state_t;
    line: line_t;
    next: rank_t;
    seen: array [stream_t] of boolean;
    parked: array [stream_t] of parked_r;
    pending: transfer_t;
    pending_stream: stream_t;
    pending_rank: rank_t;
  end;

  offer_r: record
    kind: transfer_t;
    contribution: contribution_t;
  end;

  buffer_r: record
    state: buffer_state_t;
    slot: slice_t;
    beat: beat_t;
  end;

var
  buffer: array [contribution_t] of buffer_r;
  staging: array [stream_t] of array [slice_t] of array [beat_t] of content_t;
  queue: array [slice_t] of array [stream_t] of queue_r;
  entry: array [slice_t] of entry_r;
  offer: array [stream_t] of array [slice_t] of offer_r;
  verdict: array [slice_t] of verdict_t;

  owner: array [stream_t] of array [slice_t] of content_t;
  added: array [line_t] of count_t;
  delivered: array [contribution_t] of boolean;
  discarded: array [line_t] of boolean;
  result_sent: array [line_t] of boolean;
  flush_used: boolean;
  freed_by_software: boolean;

-- streams 1 and 2 carry members of both slices, and line 2 reuses the entry of line 0
function line_of(c: contribution_t): line_t;
begin
  switch c
  case 0, 1, 2: return 0;
  case 3, 4: return 1;
  else return 2;
  endswitch;
end;

function stream_of(c: contribution_t): stream_t;
begin
  switch c
  case 0, 6: return 0;
  case 1, 4, 5: return 1;
  else return 2;
  endswitch;
end;

function rank_of(c: contribution_t): rank_t;
begin
  switch c
  case 0, 3, 6: return 0;
  case 1, 4, 5: return 1;
  else return 2;
  endswitch;
end;

function slice_of(l: line_t): slice_t;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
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
    return result_sent[0] | (discarded[0] & freed_by_software);
  end;
  return true;
end;

procedure pop_request(k: slice_t; s: stream_t);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue[k][s].count then
      queue[k][s].item[i] := queue[k][s].item[i+1];
      queue[k][s].stale[i] := queue[k][s].stale[i+1];
    else
      undefine queue[k][s].item[i];
      undefine queue[k][s].stale[i];
    end;
  end;
  undefine queue[k][s].item[QUEUE_DEPTH-1];
  undefine queue[k][s].stale[QUEUE_DEPTH-1];
  queue[k][s].count := queue[k][s].count - 1;
end;

procedure close_entry(k: slice_t; state: entry_state_t);
begin
  undefine entry[k];
  entry[k].state := state;
  entry[k].pending := NO_TRANSFER;
end;

procedure retire(c: contribution_t);
begin
  undefine buffer[c];
  buffer[c].state := GONE;
end;

-- park after a PARK decision or a lapsed grant
procedure park(s: stream_t; c: contribution_t; k: slice_t);
begin
  assert buffer[c].state = REQUESTED "park of a contribution that is not waiting";

  -- a write still pending for this slot belongs to a flushed line and is cancelled. left
  -- alone it could land after this one or serve this slot's release bypass
  for d: contribution_t do
    if buffer[d].state = PARKING & stream_of(d) = s then
      if buffer[d].slot = k then
        assert discarded[line_of(d)] "park write of an open line cancelled";
        cover "pending park write of a flushed line cancelled" true;
        retire(d);
      end;
    end;
  end;

  if owner[s][k] != EMPTY then
    assert discarded[line_of(owner[s][k])] "slot taken while its contribution is parked";
  end;
  owner[s][k] := c;
  buffer[c].state := PARKING;
  buffer[c].slot := k;
  buffer[c].beat := 0;
end;

-- beats of the admitted transfer at the lanes
procedure add(k: slice_t; s: stream_t; beat0: content_t; beat1: content_t);
var l: line_t;
var r: rank_t;
begin
  l := entry[k].line;
  r := entry[k].pending_rank;
  assert beat0 != EMPTY & beat1 != EMPTY "lanes got a staging word that was never written";
  assert beat1 = beat0 "lanes got beats of two contributions";
  assert line_of(beat0) = l & rank_of(beat0) = r & stream_of(beat0) = s
    "lanes got another contribution than the one admitted";
  assert !delivered[beat0] "contribution reached the lanes twice";
  assert r = added[l] "contribution added out of rank order";
  delivered[beat0] := true;
  added[l] := added[l] + 1;
  if added[l] = members(l) then
    assert !discarded[l] "result of a flushed line";
    result_sent[l] := true;
  end;
end;

startstate
begin
  for c: contribution_t do
    undefine buffer[c];
    buffer[c].state := ABSENT;
    delivered[c] := false;
  end;
  for s: stream_t do
    for k: slice_t do
      undefine offer[s][k];
      offer[s][k].kind := NO_TRANSFER;
      owner[s][k] := EMPTY;
      for b: beat_t do
        staging[s][k][b] := EMPTY;
      end;
    end;
  end;
  for k: slice_t do
    close_entry(k, FREE);
    verdict[k] := NO_VERDICT;
    for s: stream_t do
      undefine queue[k][s];
      queue[k][s].count := 0;
    end;
  end;
  for l: line_t do
    added[l] := 0;
    discarded[l] := false;
    result_sent[l] := false;
  end;
  flush_used := false;
  freed_by_software := false;
end;

-- complete contribution and its request
ruleset c: contribution_t do
  rule "request"
    buffer[c].state = ABSENT & may_start(line_of(c))
  ==>
  var k: slice_t;
  var s: stream_t;
  begin
    k := slice_of(line_of(c));
    s := stream_of(c);
    assert queue[k][s].count < QUEUE_DEPTH "request queue overflow";
    queue[k][s].item[queue[k][s].count] := c;
    queue[k][s].stale[queue[k][s].count] := false;
    queue[k][s].count := queue[k][s].count + 1;
    buffer[c].state := REQUESTED;
  end;
end;

-- tracker decision on a queue head
ruleset k: slice_t; s: stream_t do
  rule "decide"
    queue[k][s].count > 0 & entry[k].pending = NO_TRANSFER
  ==>
  var c: contribution_t;
  var r: rank_t;
  var stale: boolean;
  begin
    c := queue[k][s].item[0];
    r := rank_of(c);
    stale := queue[k][s].stale[0];
    pop_request(k, s);

    if stale | entry[k].state = FLUSHED then
      assert buffer[c].state = REQUESTED "drop of a contribution that is not waiting";
      if stale then
        assert discarded[line_of(c)] "marked request of a line that was not flushed";
        cover "marked request dropped after the free" entry[k].state != FLUSHED;
      end;
      retire(c);
    else
      if entry[k].state = FREE then
        entry[k].state := OPEN;
        entry[k].line := line_of(c);
        entry[k].next := 0;
        for t: stream_t do
          entry[k].seen[t] := false;
          entry[k].parked[t].valid := false;
        end;
      end;

      assert entry[k].line = line_of(c) "request for another line on an open entry";
      assert !entry[k].seen[s] "second contribution of one line on a stream";
      assert r >= entry[k].next "contribution of a rank already added";
      entry[k].seen[s] := true;

      if r = entry[k].next then
        assert offer[s][k].kind = NO_TRANSFER "second transfer offer of a slice on a stream";
        offer[s][k].kind := GRANT;
        offer[s][k].contribution := c;
        entry[k].pending := GRANT;
        entry[k].pending_stream := s;
        entry[k].pending_rank := r;
      else
        entry[k].parked[s].valid := true;
        entry[k].parked[s].rank := r;
        park(s, c, k);
      end;
    end;
  end;
end;

-- release of a parked contribution in turn
ruleset k: slice_t; s: stream_t do
  rule "release"
    entry[k].state = OPEN & entry[k].pending = NO_TRANSFER &
    entry[k].parked[s].valid & entry[k].parked[s].rank = entry[k].next
  ==>
  begin
    assert offer[s][k].kind = NO_TRANSFER "second transfer offer of a slice on a stream";
    offer[s][k].kind := RELEASE;
    entry[k].pending := RELEASE;
    entry[k].pending_stream := s;
    entry[k].pending_rank := entry[k].next;
  end;
end;

-- stream arbiter and transfer start
ruleset s: stream_t; k: slice_t do
  rule "admit"
    offer[s][k].kind != NO_TRANSFER
  ==>
  var c: contribution_t;
  var hit: content_t;
  begin
    assert verdict[k] = NO_VERDICT "admission result before the previous one was taken";
    verdict[k] := ADMITTED;

    if offer[s][k].kind = GRANT then
      c := offer[s][k].contribution;
      assert buffer[c].state = REQUESTED "grant of a contribution that is not waiting";
      add(k, s, c, c);
      retire(c);
    else
      assert owner[s][k] != EMPTY "release of an empty slot";
      owner[s][k] := EMPTY;

      -- release bypass for a slot whose park write is not complete
      hit := EMPTY;
      for d: contribution_t do
        if buffer[d].state = PARKING & stream_of(d) = s then
          if buffer[d].slot = k then
            hit := d;
          end;
        end;
      end;
      if hit != EMPTY then
        cover "release taken from the buffer" true;
        add(k, s, hit, hit);
        retire(hit);
      else
        cover "release read from staging" true;
        add(k, s, staging[s][k][0], staging[s][k][1]);
      end;
    end;

    undefine offer[s][k];
    offer[s][k].kind := NO_TRANSFER;
  end;

  rule "lapse"
    offer[s][k].kind != NO_TRANSFER
  ==>
  begin
    assert verdict[k] = NO_VERDICT "admission result before the previous one was taken";
    verdict[k] := LAPSED;
    if offer[s][k].kind = GRANT then
      cover "lapsed grant parked" true;
      park(s, offer[s][k].contribution, k);
    end;
    undefine offer[s][k];
    offer[s][k].kind := NO_TRANSFER;
  end;
end;

-- admission result at the tracker
ruleset k: slice_t do
  rule "verdict"
    verdict[k] != NO_VERDICT
  ==>
  var s: stream_t;
  begin
    assert entry[k].pending != NO_TRANSFER "admission result without a pending transfer";
    s := entry[k].pending_stream;

    if verdict[k] = ADMITTED then
      if entry[k].pending = RELEASE then
        entry[k].parked[s].valid := false;
        undefine entry[k].parked[s].rank;
      end;
      if entry[k].next + 1 = members(entry[k].line) then
        close_entry(k, FREE);
      else
        entry[k].next := entry[k].next + 1;
      end;
    elsif entry[k].pending = GRANT then
      entry[k].parked[s].valid := true;
      entry[k].parked[s].rank := entry[k].pending_rank;
    end;

    if entry[k].state = OPEN then
      entry[k].pending := NO_TRANSFER;
      undefine entry[k].pending_stream;
      undefine entry[k].pending_rank;
    end;
    verdict[k] := NO_VERDICT;
  end;
end;

-- park engine, one beat per step
ruleset c: contribution_t do
  rule "park write"
    buffer[c].state = PARKING
  ==>
  var s: stream_t;
  begin
    s := stream_of(c);
    staging[s][buffer[c].slot][buffer[c].beat] := c;
    if buffer[c].beat = 1 then
      retire(c);
    else
      buffer[c].beat := 1;
    end;
  end;
end;

-- software flushes line 0 once and frees the entry after the line's other contributions
-- have been requested. the free marks every request for the entry that is still queued
rule "flush"
  !flush_used & entry[0].state = OPEN & entry[0].line = 0 & entry[0].pending = NO_TRANSFER
==>
begin
  discarded[0] := true;
  close_entry(0, FLUSHED);
  flush_used := true;
end;

rule "free"
  entry[0].state = FLUSHED &
  forall c: contribution_t do
    line_of(c) != 0 | buffer[c].state != ABSENT
  end
==>
begin
  for s: stream_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue[0][s].count then
        queue[0][s].stale[i] := true;
      end;
    end;
  end;
  close_entry(0, FREE);
  freed_by_software := true;
end;

-- end state, kept so that it is not taken for a deadlock
rule "finished"
  result_sent[1] & result_sent[2]
==>
begin
end;

cover "two slices release on one stream"
  exists s: stream_t do
    offer[s][0].kind = RELEASE & offer[s][1].kind = RELEASE
  end;

invariant "lines close only after all members"
  forall l: line_t do
    result_sent[l] ->
      forall c: contribution_t do
        line_of(c) != l | delivered[c]
      end
  end;

liveness "every line finishes"
  result_sent[1] & result_sent[2] & (result_sent[0] | discarded[0]) &
  forall c: contribution_t do
    buffer[c].state = GONE
  end;
