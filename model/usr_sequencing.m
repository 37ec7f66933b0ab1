-- Sequencing rules of the segment reassembler, as messages between its units

const
  CHANNELS: 2;
  FLOWS: 1;
  CELLS: 3;
  SEQ_MOD: 8;
  SLOTS: 3;
  LATE_FROM: 4;
  DONE_DEPTH: 2;
  FAULTS: 1;

  -- Counterexample replays keep absolute sequence numbers, so traces read naturally
  RELATIVE_SEQ: true;

  -- Variants that each replay a counterexample (true), against the rules as checked (false)
  CANCEL_ON_IN_ORDER: false;
  UNSYNC_ON_IDLE: false;
  INGRESS_FREES_CT: false;
  CT_FAIL_BY_RELEASE: false;
  GRANT_WITHOUT_CELL: false;
  GRANT_BY_CHANNEL: false;
  KEEP_DROP_AT_SKIP: false;

  -- Arming rules that the model must show to be needed
  ARM_ON_LATE: true;
  ARM_ON_PARTIAL: true;

type
  channel_t: scalarset(CHANNELS);
  flow_t: scalarset(FLOWS);
  cell_t: scalarset(CELLS);
  seq_t: 0..SEQ_MOD-1;
  slot_t: 1..SLOTS-1;
  done_index_t: 0..DONE_DEPTH-1;
  list_index_t: 0..CELLS-1;
  count_t: 0..SEQ_MOD;

  -- WHOLE holds a frame, HEAD starts one, TAIL ends one, BRIDGE ends one and starts the next
  kind_t: enum { WHOLE, HEAD, TAIL, BRIDGE };
  status_t: enum { STORED, NOCELL, LENGTH };
  stream_t: enum { STREAM_NONE, STREAM_OPEN, STREAM_END, STREAM_FAIL };
  output_t: enum { OUT_FREE, OUT_HELD };

  segment_t: record
    flow: flow_t;
    seq: seq_t;
    kind: kind_t;
    cell: cell_t;
  end;

  channel_state_t: record
    open: boolean;
    segment: segment_t;
    granted: boolean;
  end;

  done_t: record
    channel: channel_t;
    segment: segment_t;
    status: status_t;
    granted: boolean;
  end;

  held_t: record
    kind: kind_t;
    cell: cell_t;
  end;

  window_t: record
    synced: boolean;
    expected: seq_t;
    held: array [slot_t] of held_t;
    armed: boolean;
    drop_seen: boolean;
  end;

  entry_t: record
    kind: kind_t;
    cell: cell_t;
    gap: boolean;
    ct: boolean;
    stream: stream_t;
  end;

  extractor_t: record
    list: array [list_index_t] of entry_t;
    count: 0..CELLS;
    flush: boolean;
    in_sync: boolean;
    partial: cell_t;
  end;

  source_t: record
    next: seq_t;
    in_frame: boolean;
  end;

var
  channel: array [channel_t] of channel_state_t;
  done_queue: array [done_index_t] of done_t;
  done_count: 0..DONE_DEPTH;
  window: array [flow_t] of window_t;
  window_grant: array [channel_t] of boolean;
  extractor: array [flow_t] of extractor_t;
  output: output_t;
  output_flow: flow_t;
  free: array [cell_t] of boolean;

  -- Bench and checker
  source: array [flow_t] of source_t;
  silent: boolean;
  faults: 0..FAULTS;
  disturbed: array [flow_t] of boolean;
  released_last: array [flow_t] of seq_t;

-- Sequence arithmetic

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function step(a: seq_t; n: count_t): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

-- Queries

function any_free(): boolean;
begin
  return exists c: cell_t do free[c] end;
end;

function held_count(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(window[f].held[s].cell) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function first_held(f: flow_t): count_t;
begin
  for s: slot_t do
    if !isundefined(window[f].held[s].cell) then
      return s;
    endif;
  end;
  return SLOTS;
end;

-- A segment of the flow that the window has not seen yet, at a distance in [low, high)
function in_flight(f: flow_t; low: count_t; high: count_t): boolean;
var d: seq_t;
begin
  for c: channel_t do
    if channel[c].open & !channel[c].granted & channel[c].segment.flow = f then
      d := distance(channel[c].segment.seq, window[f].expected);
      if low <= d & d < high then
        return true;
      endif;
    endif;
  end;
  for i: done_index_t do
    if i < done_count then
      if done_queue[i].segment.flow = f & !done_queue[i].granted then
        d := distance(done_queue[i].segment.seq, window[f].expected);
        if low <= d & d < high then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

function streaming_out(f: flow_t): boolean;
begin
  return extractor[f].count > 0 & extractor[f].list[0].stream = STREAM_OPEN;
end;

function streaming(f: flow_t): boolean;
begin
  return exists c: channel_t do channel[c].open & channel[c].granted & channel[c].segment.flow = f end;
end;

-- Extractor idle, or busy only with this flow's previous cut-through segment
function ct_ready(f: flow_t): boolean;
var head: entry_t;
begin
  for g: flow_t do
    if g != f & extractor[g].count != 0 then
      return false;
    endif;
  end;
  if output != OUT_FREE & output_flow != f then
    return false;
  endif;
  if extractor[f].count = 0 then
    return true;
  endif;
  head := extractor[f].list[0];
  return extractor[f].count = 1 & head.ct & head.stream = STREAM_END;
end;

function owners(c: cell_t): count_t;
var n: count_t;
begin
  n := 0;
  if free[c] then
    n := n + 1;
  endif;
  for ch: channel_t do
    if channel[ch].open & !channel[ch].granted & !isundefined(channel[ch].segment.cell) then
      if channel[ch].segment.cell = c then
        n := n + 1;
      endif;
    endif;
  end;
  for i: done_index_t do
    if i < done_count then
      if done_queue[i].status = STORED & !done_queue[i].granted then
        if done_queue[i].segment.cell = c then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  for f: flow_t do
    for s: slot_t do
      if !isundefined(window[f].held[s].cell) then
        if window[f].held[s].cell = c then
          n := n + 1;
        endif;
      endif;
    end;
    for i: list_index_t do
      if i < extractor[f].count then
        if extractor[f].list[i].cell = c then
          n := n + 1;
        endif;
      endif;
    end;
    if !isundefined(extractor[f].partial) then
      if extractor[f].partial = c then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- Nothing of the flow is in flight, held, queued, partial or waiting to resynchronise
function quiet(f: flow_t): boolean;
begin
  if !window[f].synced | window[f].expected != source[f].next | source[f].in_frame | window[f].drop_seen then
    return false;
  endif;
  if held_count(f) != 0 | extractor[f].count != 0 | extractor[f].flush | !isundefined(extractor[f].partial) then
    return false;
  endif;
  if output != OUT_FREE & output_flow = f then
    return false;
  endif;
  if exists c: channel_t do channel[c].open & channel[c].segment.flow = f end then
    return false;
  endif;
  for i: done_index_t do
    if i < done_count then
      if done_queue[i].segment.flow = f then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- Every cell is back, and no flow waits to resynchronise
function drained(): boolean;
begin
  if done_count != 0 | output != OUT_FREE then
    return false;
  endif;
  if exists c: channel_t do channel[c].open end then
    return false;
  endif;
  if exists c: cell_t do !free[c] end then
    return false;
  endif;
  for f: flow_t do
    if extractor[f].count != 0 | extractor[f].flush | held_count(f) != 0 | window[f].drop_seen then
      return false;
    endif;
  end;
  return true;
end;

-- Cells

procedure release_cell(c: cell_t);
begin
  assert !free[c] "cell returned twice";
  free[c] := true;
end;

-- Window to extractor

procedure release(f: flow_t; seq: seq_t; kind: kind_t; cell: cell_t; gap: boolean; ct: boolean);
var e: entry_t;
begin
  if !gap then
    assert !isundefined(released_last[f]) "release without gap after nothing";
    assert seq = step(released_last[f], 1) "release out of sequence order";
  endif;
  released_last[f] := seq;

  e.kind := kind;
  e.cell := cell;
  e.gap := gap | extractor[f].flush;
  e.ct := ct;
  if ct then
    e.stream := STREAM_OPEN;
  else
    e.stream := STREAM_NONE;
  endif;
  extractor[f].flush := false;
  extractor[f].list[extractor[f].count] := e;
  extractor[f].count := extractor[f].count + 1;
end;

-- A flush ahead of the next release acts as that release's gap
procedure release_flush(f: flow_t);
begin
  extractor[f].flush := true;
end;

-- Slots are indexed by distance from the expected sequence
procedure shift(f: flow_t);
begin
  for s: slot_t do
    if s < SLOTS - 1 then
      window[f].held[s] := window[f].held[s + 1];
    else
      undefine window[f].held[s];
    endif;
  end;
  window[f].expected := step(window[f].expected, 1);
end;

-- Step past the released segment and release every held one that follows
procedure release_run(f: flow_t);
var h: held_t;
var more: boolean;
begin
  more := true;
  while more do
    h := window[f].held[1];
    shift(f);
    if isundefined(h.cell) then
      more := false;
    else
      release(f, window[f].expected, h.kind, h.cell, false, false);
    endif;
  end;
end;

procedure disarm(f: flow_t);
begin
  window[f].armed := false;
end;

-- Timer after a segment was taken in order
procedure accepted_in_order(f: flow_t);
begin
  window[f].drop_seen := false;
  if held_count(f) != 0 & !CANCEL_ON_IN_ORDER then
    window[f].armed := true;
  else
    disarm(f);
  endif;
end;

-- Extractor

procedure drop_partial(f: flow_t);
begin
  if output = OUT_HELD & output_flow = f then
    output := OUT_FREE;
    undefine output_flow;
  endif;
  if !isundefined(extractor[f].partial) then
    assert disturbed[f] "partial frame dropped in an undisturbed flow";
    release_cell(extractor[f].partial);
    undefine extractor[f].partial;
  endif;
  extractor[f].in_sync := false;
end;

-- A held cut-through frame goes out aborted. Its cells stay for the resend.
procedure abort_held();
begin
  output := OUT_FREE;
  undefine output_flow;
end;

function emits(f: flow_t): boolean;
var e: entry_t;
begin
  e := extractor[f].list[0];
  if e.stream = STREAM_FAIL then
    return false;
  endif;
  if e.kind = WHOLE then
    return true;
  endif;
  if e.kind = HEAD | e.gap | !extractor[f].in_sync then
    return false;
  endif;
  return !isundefined(extractor[f].partial);
end;

procedure pop(f: flow_t);
begin
  for i: list_index_t do
    if i < CELLS - 1 then
      extractor[f].list[i] := extractor[f].list[i + 1];
    else
      undefine extractor[f].list[i];
    endif;
  end;
  extractor[f].count := extractor[f].count - 1;
end;

procedure consume(f: flow_t);
var e: entry_t;
begin
  e := extractor[f].list[0];
  pop(f);

  if e.gap then
    drop_partial(f);
  endif;

  assert !isundefined(e.cell) "released segment has no cell";

  -- Failed cut-through segment
  if e.stream = STREAM_FAIL then
    drop_partial(f);
    release_cell(e.cell);
    return;
  endif;

  -- End of the previous frame
  switch e.kind
  case WHOLE, HEAD:
    if !isundefined(extractor[f].partial) then
      assert disturbed[f] "framing error in an undisturbed flow";
      drop_partial(f);
    endif;
  case TAIL, BRIDGE:
    if !extractor[f].in_sync then
      assert disturbed[f] "tail discarded in an undisturbed flow";
    elsif isundefined(extractor[f].partial) then
      -- Taken as a frame start, so it ends in a framing error
      assert disturbed[f] "framing error in an undisturbed flow";
      extractor[f].in_sync := false;
    else
      release_cell(extractor[f].partial);
      undefine extractor[f].partial;
    endif;
  endswitch;

  -- Frames that start in this segment
  switch e.kind
  case WHOLE:
    release_cell(e.cell);
    extractor[f].in_sync := true;
  case HEAD, BRIDGE:
    extractor[f].partial := e.cell;
    extractor[f].in_sync := true;
  case TAIL:
    release_cell(e.cell);
  endswitch;

  if output != OUT_FREE & output_flow = f then
    output := OUT_FREE;
    undefine output_flow;
  endif;
  if e.ct & !isundefined(extractor[f].partial) then
    output := OUT_HELD;
    output_flow := f;
  endif;

  -- Partial frame report to the window
  if !isundefined(extractor[f].partial) & ARM_ON_PARTIAL then
    window[f].armed := true;
  endif;
end;

-- Window: segment open, with the cut-through decision

procedure window_open(c: channel_t);
var s: segment_t;
var f: flow_t;
var grant: boolean;
begin
  s := channel[c].segment;
  f := s.flow;
  grant := window[f].synced;
  if grant then
    grant := s.seq = window[f].expected & ct_ready(f);
  endif;
  if !GRANT_WITHOUT_CELL & isundefined(s.cell) then
    grant := false;
  endif;
  for i: channel_t do
    if i != c & channel[i].open then
      grant := false;
    endif;
  end;

  if grant then
    if isundefined(s.cell) then
      error "cut-through release of a segment without a head cell";
    endif;
    release(f, s.seq, s.kind, s.cell, false, true);
    release_run(f);
    accepted_in_order(f);
  endif;

  channel[c].granted := grant;
  if GRANT_BY_CHANNEL then
    window_grant[c] := grant;
  endif;
end;

-- Window: segment done, one transaction

procedure window_done(d: done_t);
var s: segment_t;
var f: flow_t;
var dist: seq_t;
var granted: boolean;
begin
  s := d.segment;
  f := s.flow;

  if GRANT_BY_CHANNEL then
    granted := window_grant[d.channel];
    window_grant[d.channel] := false;
  else
    granted := d.granted;
  endif;

  -- Released at the header already
  if granted then
    if d.status != STORED & CT_FAIL_BY_RELEASE then
      release_flush(f);
    endif;
    return;
  endif;

  if d.status = NOCELL then
    window[f].drop_seen := true;
    window[f].armed := true;
    return;
  endif;
  if d.status = LENGTH then
    return;
  endif;

  if !window[f].synced then
    window[f].synced := true;
    window[f].expected := s.seq;
    release(f, s.seq, s.kind, s.cell, true, false);
    release_run(f);
    accepted_in_order(f);
    return;
  endif;

  dist := distance(s.seq, window[f].expected);
  if dist = 0 then
    release(f, s.seq, s.kind, s.cell, false, false);
    release_run(f);
    accepted_in_order(f);
  elsif dist < SLOTS then
    if !isundefined(window[f].held[dist].cell) then
      assert disturbed[f] "duplicate dropped in an undisturbed flow";
      release_cell(s.cell);
    else
      window[f].held[dist].kind := s.kind;
      window[f].held[dist].cell := s.cell;
      window[f].armed := true;
    endif;
  elsif dist < LATE_FROM then
    assert disturbed[f] "segment ahead of the window in an undisturbed flow";
    release_cell(s.cell);
    window[f].drop_seen := true;
    window[f].armed := true;
  else
    assert disturbed[f] "late segment dropped in an undisturbed flow";
    release_cell(s.cell);
    window[f].drop_seen := true;
    if ARM_ON_LATE then
      window[f].armed := true;
    endif;
  endif;
end;

-- Checker: a flow counts as undisturbed again once it is quiet
procedure settle();
begin
  for f: flow_t do
    if disturbed[f] & quiet(f) then
      disturbed[f] := false;
    endif;
  end;
end;

-- Bench: a channel opens a segment after skip lost sequence numbers

-- Sequence numbers of a flow are kept relative to the bench's next one. The rules
-- use only distances, so this merges states that differ by a constant offset.
procedure rotate(f: flow_t);
var back: count_t;
begin
  back := (SEQ_MOD - source[f].next) % SEQ_MOD;
  source[f].next := 0;
  if !isundefined(window[f].expected) then
    window[f].expected := step(window[f].expected, back);
  endif;
  if !isundefined(released_last[f]) then
    released_last[f] := step(released_last[f], back);
  endif;
  for c: channel_t do
    if channel[c].open then
      if channel[c].segment.flow = f then
        channel[c].segment.seq := step(channel[c].segment.seq, back);
      endif;
    endif;
  end;
  for i: done_index_t do
    if i < done_count then
      if done_queue[i].segment.flow = f then
        done_queue[i].segment.seq := step(done_queue[i].segment.seq, back);
      endif;
    endif;
  end;
end;

-- Every segment still in flight is less than LATE_FROM behind the new one. This is
-- the channel skew bound, and it keeps the short sequence numbers unambiguous.
function skew_ok(f: flow_t; s: seq_t): boolean;
begin
  for c: channel_t do
    if channel[c].open & !channel[c].granted & channel[c].segment.flow = f then
      if distance(s, channel[c].segment.seq) >= LATE_FROM then
        return false;
      endif;
    endif;
  end;
  for i: done_index_t do
    if i < done_count then
      if done_queue[i].segment.flow = f & !done_queue[i].granted then
        if distance(s, done_queue[i].segment.seq) >= LATE_FROM then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

function may_send(c: channel_t; f: flow_t; skip: seq_t; kind: kind_t): boolean;
begin
  if channel[c].open | !skew_ok(f, step(source[f].next, skip)) then
    return false;
  endif;
  if silent then
    return false;
  endif;
  if skip != 0 then
    return faults < FAULTS;
  endif;
  if source[f].in_frame != (kind = TAIL | kind = BRIDGE) then
    return false;
  endif;
  -- Undisturbed flows are reordered by less than the window
  if !disturbed[f] & window[f].synced then
    return distance(source[f].next, window[f].expected) < SLOTS;
  endif;
  return true;
end;

procedure send(c: channel_t; f: flow_t; skip: seq_t; kind: kind_t; s: segment_t);
begin
  source[f].next := step(s.seq, 1);
  source[f].in_frame := kind = HEAD | kind = BRIDGE;
  if skip != 0 then
    faults := faults + 1;
    disturbed[f] := true;
  endif;

  channel[c].open := true;
  channel[c].segment := s;
  window_open(c);
  if RELATIVE_SEQ then
    rotate(f);
  endif;
  settle();
end;

ruleset c: channel_t; f: flow_t; skip: seq_t; kind: kind_t do
  ruleset x: cell_t do
    rule "segment opens"
      may_send(c, f, skip, kind) & free[x]
    ==>
    var s: segment_t;
    begin
      s.flow := f;
      s.seq := step(source[f].next, skip);
      s.kind := kind;
      s.cell := x;
      free[x] := false;
      send(c, f, skip, kind, s);
    end;
  end;

  -- A full buffer counts as the run's fault, and otherwise the bench waits
  rule "segment opens without a cell"
    may_send(c, f, skip, kind) & !any_free() & faults < FAULTS & (skip = 0 | faults + 1 < FAULTS)
  ==>
  var s: segment_t;
  begin
    faults := faults + 1;
    s.flow := f;
    s.seq := step(source[f].next, skip);
    s.kind := kind;
    undefine s.cell;
    send(c, f, skip, kind, s);
  end;
end;

-- Ingress: last beat of a segment

ruleset c: channel_t; failed: boolean do
  rule "segment ends"
    channel[c].open & done_count < DONE_DEPTH
    & (failed -> !silent & faults < FAULTS & !isundefined(channel[c].segment.cell))
  ==>
  var d: done_t;
  var s: segment_t;
  var found: boolean;
  begin
    s := channel[c].segment;
    if GRANT_BY_CHANNEL then
      d.channel := c;
    else
      undefine d.channel;
    endif;
    d.granted := channel[c].granted;
    if isundefined(s.cell) then
      d.status := NOCELL;
    elsif failed then
      d.status := LENGTH;
      faults := faults + 1;
    else
      d.status := STORED;
    endif;
    if d.status != STORED then
      disturbed[s.flow] := true;
    endif;

    -- Cut-through beats go to the extractor as well
    if channel[c].granted then
      found := false;
      for i: list_index_t do
        if i < extractor[s.flow].count then
          if extractor[s.flow].list[i].stream = STREAM_OPEN then
            found := true;
            if d.status = STORED then
              extractor[s.flow].list[i].stream := STREAM_END;
            elsif !CT_FAIL_BY_RELEASE then
              extractor[s.flow].list[i].stream := STREAM_FAIL;
            endif;
          endif;
        endif;
      end;
      if !found then
        error "cut-through beat for a segment the extractor does not hold";
      endif;
    endif;

    -- Dropped segments give their cells back
    if d.status = LENGTH & (!channel[c].granted | INGRESS_FREES_CT) then
      release_cell(s.cell);
    endif;
    if d.status != STORED then
      undefine s.cell;
    endif;
    d.segment := s;

    done_queue[done_count] := d;
    done_count := done_count + 1;
    channel[c].open := false;
    undefine channel[c].segment;
    channel[c].granted := false;
    settle();
  end;
end;

rule "window takes done"
  done_count > 0
==>
var d: done_t;
begin
  d := done_queue[0];
  for i: done_index_t do
    if i < DONE_DEPTH - 1 then
      done_queue[i] := done_queue[i + 1];
    else
      undefine done_queue[i];
    endif;
  end;
  done_count := done_count - 1;
  window_done(d);
  settle();
end;

ruleset f: flow_t do

  -- Loss timer. It runs out only once nothing that could fill the gap is in flight,
  -- which is the bench's side of LOSS_TIMEOUT being longer than the channel skew.
  rule "loss timer expires"
    window[f].armed & !streaming(f)
    & (window[f].synced -> !in_flight(f, 0, first_held(f)))
  ==>
  var h: held_t;
  begin
    if held_count(f) != 0 then
      assert disturbed[f] "gap skipped in an undisturbed flow";
      while isundefined(window[f].held[1].cell) do
        shift(f);
      end;
      h := window[f].held[1];
      shift(f);
      release(f, window[f].expected, h.kind, h.cell, true, false);
      release_run(f);
      if !KEEP_DROP_AT_SKIP then
        window[f].drop_seen := false;
      endif;
      window[f].armed := held_count(f) != 0;
    else
      -- The bench fell silent in mid-frame
      if source[f].in_frame then
        disturbed[f] := true;
      endif;
      release_flush(f);
      if UNSYNC_ON_IDLE | window[f].drop_seen then
        window[f].synced := false;
        undefine window[f].expected;
        undefine released_last[f];
      endif;
      window[f].drop_seen := false;
      disarm(f);
    endif;
    settle();
  end;

  -- A cut-through segment is output as it arrives, and nothing else meanwhile
  rule "extractor takes segment"
    extractor[f].count > 0
    & extractor[f].list[0].stream != STREAM_OPEN
    & !(exists g: flow_t do streaming_out(g) end)
  ==>
  begin
    if output = OUT_HELD & output_flow != f & (emits(f) | extractor[f].list[0].ct) then
      abort_held();
    endif;
    consume(f);
    settle();
  end;

  rule "extractor takes flush"
    extractor[f].count = 0 & extractor[f].flush
  ==>
  begin
    extractor[f].flush := false;
    drop_partial(f);
    settle();
  end;


end;

-- A held cut-through frame waits at most CT_WAIT
rule "held frame times out"
  output = OUT_HELD & !streaming_out(output_flow)
==>
begin
  abort_held();
  settle();
end;

-- From here on the bench sends nothing. Resuming once all is drained keeps
-- the deadlock check meaningful.
rule "bench falls silent"
  !silent
==>
begin
  silent := true;
end;

rule "bench resumes"
  silent & drained()
==>
begin
  silent := false;
end;

startstate
begin
  for c: channel_t do
    channel[c].open := false;
    undefine channel[c].segment;
    channel[c].granted := false;
    window_grant[c] := false;
  end;
  undefine done_queue;
  done_count := 0;

  for f: flow_t do
    window[f].synced := false;
    undefine window[f].expected;
    undefine window[f].held;
    window[f].armed := false;
    window[f].drop_seen := false;

    undefine extractor[f].list;
    extractor[f].count := 0;
    extractor[f].flush := false;
    extractor[f].in_sync := false;
    undefine extractor[f].partial;

    source[f].next := 0;
    source[f].in_frame := false;
    disturbed[f] := true;
    undefine released_last[f];
  end;
  output := OUT_FREE;
  undefine output_flow;
  for c: cell_t do
    free[c] := true;
  end;
  silent := false;
  faults := 0;
end;

invariant "every cell has exactly one owner"
  forall c: cell_t do owners(c) = 1 end;

invariant "nothing held while unsynchronised"
  forall f: flow_t do !window[f].synced -> held_count(f) = 0 end;

invariant "held segments and dropped ones keep the timer armed"
  forall f: flow_t do (held_count(f) != 0 | window[f].drop_seen) -> window[f].armed end;
