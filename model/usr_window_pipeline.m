-- Window manager pipeline, one rule per core_clk cycle

const
  CHANNELS: 1;
  ENTRIES: 2 * CHANNELS;
  FLOWS: 3;
  SEQ_MOD: 4;
  SLOTS: 2;
  RELEASE_DEPTH: 4;
  INGRESS_DEPTH: 1;
  PIN_MAX: 3;

  -- Quiet cycles a done may wait before it counts as stuck
  STALL_LIMIT: 12;

  -- Segments the bench sends in a run. Timer passes go on after the last one.
  SEGMENTS: 3;

  -- Faults of the RTL before P1 and P2 were fixed, kept to show that the
  -- checks catch them: the current victim is left out of the next victim
  -- search (P1), and a done unpins its flow's entry whenever it hits (P2)
  VICTIM_SKIP: false;
  UNPIN_ON_HIT: false;

  -- An open that misses gets the victim whenever some entry was free for it
  -- (off for the run of the RTL as it was, so that P2 shows)
  CHECK_FREE_VICTIM: true;

type
  flow_t: scalarset(FLOWS);
  entry_t: 0..ENTRIES-1;
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..8;
  kind_t: enum { KIND_OPEN, KIND_DONE, KIND_SCAN, KIND_EXPIRE };
  phase_t: enum { CH_IDLE, CH_WAIT_GRANT, CH_RECEIVE };

  -- Flows start synchronised, and the cause and drop flags are left out
  flow_state_t: record
    expected: seq_t;
    occupancy: array [slot_t] of boolean;
    armed: boolean;
  end;

  -- pinned records whether the segment's open took a pin
  done_t: record
    flow: flow_t;
    seq: seq_t;
    cut_through: boolean;
    pinned: boolean;
  end;

  release_t: record
    flow: flow_t;
    segment: boolean;
    head: seq_t;
    gap: boolean;
    ct: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    dirty: boolean;
    tag: flow_t;
    pins: 0..PIN_MAX;
    state: flow_state_t;
  end;

  channel_state_t: record
    phase: phase_t;
    flow: flow_t;
    seq: seq_t;
    granted: boolean;
    pinned: boolean;
  end;

  copy_t: record
    expected: seq_t;
    occupancy: array [slot_t] of boolean;
  end;

  input_t: record
    open: boolean;
    open_flow: flow_t;
    open_seq: seq_t;
    finish: boolean;
    rel_ready: boolean;
    ct_ready: boolean;
    offer: boolean;
    offer_flow: flow_t;
    expired: boolean;
  end;

var
  -- Ingress side
  channel: channel_state_t;
  ingress_queue: array [0..INGRESS_DEPTH-1] of done_t;
  ingress_count: 0..INGRESS_DEPTH;

  -- Done buffer and replays
  done_queue: array [0..1] of done_t;
  done_count: 0..2;
  replay_queue: array [0..1] of done_t;
  replay_count: 0..2;

  -- Flow cache
  cache: array [entry_t] of entry_state_t;
  victim_valid: boolean;
  victim_entry: entry_t;
  rotation: array [entry_t] of boolean;
  writeback_valid: boolean;
  writeback_entry: entry_t;
  writeback_stage: boolean;
  writeback_stage_entry: entry_t;
  unpin_valid: boolean;
  unpin_entry: entry_t;
  unpin_pinned: boolean;

  -- Window state memory and its read register
  state_mem: array [flow_t] of flow_state_t;
  state_stage_valid: boolean;
  state_stage: flow_state_t;
  state_rdata: flow_state_t;

  -- Read stage
  read_valid: boolean;
  read_kind: kind_t;
  read_flow: flow_t;
  read_seq: seq_t;
  read_done: done_t;
  read_has_entry: boolean;
  read_entry: entry_t;
  read_filled: boolean;

  -- Update stage
  update_valid: boolean;
  update_kind: kind_t;
  update_flow: flow_t;
  update_seq: seq_t;
  update_done: done_t;
  update_has_entry: boolean;
  update_entry: entry_t;
  update_filled: boolean;
  update_cached: flow_state_t;
  update_expire_ok: boolean;

  -- Write stage, from which the entry is written a cycle after the update
  write_valid: boolean;
  write_entry: entry_t;
  write_state: flow_state_t;
  write_dirty: boolean;

  -- Cut-through answer, with the pin that the open took
  ct_grant_valid: boolean;
  ct_grant: boolean;
  ct_pinned: boolean;

  -- Release queue
  release_queue: array [0..RELEASE_DEPTH-1] of release_t;
  release_count: 0..RELEASE_DEPTH;
  release_taken_last: boolean;

  -- Runs and slot memory
  run_active: boolean;
  run_starting: boolean;
  run_flow: flow_t;
  run_slot: slot_t;
  run_left: 0..SLOTS;
  run_first: boolean;
  run_gap: boolean;
  slot_arriving: boolean;
  slot_loaded: boolean;
  slot_mem: array [flow_t] of array [slot_t] of seq_t;
  slot_stage_valid: boolean;
  slot_stage: array [slot_t] of seq_t;
  slot_rdata: array [slot_t] of seq_t;
  slot_write: boolean;
  slot_write_flow: flow_t;
  slot_write_slot: slot_t;
  slot_write_head: seq_t;

  -- Loss timer
  armed_map: array [flow_t] of boolean;
  late_update: boolean;
  late_flow: flow_t;
  late_armed: boolean;
  late_modified: boolean;
  candidate_valid: boolean;
  candidate_flow: flow_t;
  check_valid: boolean;
  check_watch: boolean;
  check_flow: flow_t;
  check_copy: copy_t;
  skip_valid: boolean;
  skip_watch: boolean;
  skip_flow: flow_t;
  skip_copy: copy_t;
  expire_pending: boolean;
  expire_taken: boolean;
  expire_watch: boolean;
  expire_flow: flow_t;
  expire_copy: copy_t;

  -- Checker
  ghost: array [flow_t] of flow_state_t;
  released_last: array [flow_t] of seq_t;
  run_next: seq_t;
  stall: 0..STALL_LIMIT;
  sent: 0..SEGMENTS;
  free_entry: boolean;

-- Helpers

function step(a: seq_t; n: count_t): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % SLOTS;
end;

function empty(o: array [slot_t] of boolean): boolean;
begin
  return forall s: slot_t do !o[s] end;
end;

function hit(f: flow_t): boolean;
begin
  return exists e: entry_t do cache[e].valid & cache[e].tag = f end;
end;

function entry_of(f: flow_t): entry_t;
begin
  for e: entry_t do
    if cache[e].valid & cache[e].tag = f then
      return e;
    endif;
  end;
  error "entry_of without a hit";
end;

function touched(f: flow_t): boolean;
begin
  return late_update & late_modified & late_flow = f;
end;

-- Pins that the checker expects on a flow: open segments whose open took one
function pins_expected(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  if channel.phase != CH_IDLE & channel.pinned & channel.flow = f then
    n := n + 1;
  endif;
  for i: 0..INGRESS_DEPTH-1 do
    if i < ingress_count then
      if ingress_queue[i].pinned & ingress_queue[i].flow = f then
        n := n + 1;
      endif;
    endif;
  end;
  for i: 0..1 do
    if i < done_count then
      if done_queue[i].pinned & done_queue[i].flow = f then
        n := n + 1;
      endif;
    endif;
  end;
  -- A taken done's unpin reaches the cache a cycle later
  if unpin_valid & unpin_pinned then
    if cache[unpin_entry].tag = f then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function candidates_of(e: entry_t; busy: array [entry_t] of boolean): boolean;
begin
  if busy[e] then
    return false;
  endif;
  return !cache[e].valid | (!cache[e].dirty & cache[e].pins = 0);
end;

-- Release queue push, with the order check
procedure push_release(r: release_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  if r.segment then
    if !r.gap then
      assert !isundefined(released_last[r.flow]) "release without gap after nothing";
      assert r.head = step(released_last[r.flow], 1) "release out of sequence order";
    endif;
    released_last[r.flow] := r.head;
  endif;
  release_queue[release_count] := r;
  release_count := release_count + 1;
end;

procedure pop_release();
begin
  for i: 0..RELEASE_DEPTH-1 do
    if i < RELEASE_DEPTH - 1 then
      release_queue[i] := release_queue[i + 1];
    else
      undefine release_queue[i];
    endif;
  end;
  release_count := release_count - 1;
end;

-- One core_clk cycle

procedure clock(input: input_t);
var
  open_issue: boolean;
  replay_waiting: boolean;
  others_in_flight: count_t;
  room: boolean;
  pipe_open: boolean;
  pipe_free: boolean;
  offer_valid: boolean;
  offer_expire: boolean;
  offer_flow: flow_t;
  b_valid: boolean;
  b_flow: flow_t;
  b_hit: boolean;
  a_hit: boolean;
  lookup_ok: boolean;
  done_quiet: boolean;
  done_take: boolean;
  issue_done: boolean;
  issue_replay: boolean;
  issue_pass: boolean;
  issue: boolean;
  issue_hit: boolean;
  issue_flow: flow_t;
  issue_kind: kind_t;
  issue_seq: seq_t;
  issue_record: done_t;
  allocate: boolean;
  issue_has_entry: boolean;
  issue_entry: entry_t;
  busy: array [entry_t] of boolean;
  candidate: array [entry_t] of boolean;
  flushable: array [entry_t] of boolean;
  allocated: entry_t;
  state_fill: boolean;
  fill_flow: flow_t;
  writeback_start: boolean;
  writeback_write: boolean;
  writeback_keep: boolean;
  victim_keep: boolean;
  others: array [entry_t] of boolean;

  current: flow_state_t;
  next_state: flow_state_t;
  updated_state: flow_state_t;
  writes_cache: boolean;
  commit: boolean;
  modified: boolean;
  grant: boolean;
  release_push: boolean;
  release_entry: release_t;
  hold: boolean;
  run_start: boolean;
  run_first_slot: slot_t;
  run_length: 0..SLOTS;
  run_first_gap: boolean;
  run_first_seq: seq_t;
  capture: boolean;
  expire_ok: boolean;
  d: seq_t;
  h: count_t;
  rest: array [slot_t] of boolean;

  read_forward: boolean;
  read_forward_write: boolean;
  new_cached: flow_state_t;
  new_expire_ok: boolean;

  run_read: boolean;
  run_emit: boolean;
  emitted: release_t;
  release_out: boolean;
  replay_push: boolean;
  done_accept: boolean;
  incoming: done_t;
  pinned_now: boolean;
  unpin_now: boolean;
  new_victim_valid: boolean;
  new_writeback_valid: boolean;
  chosen: boolean;
  waiting: boolean;
begin
  ---------------------------------------------------------------- issue
  waiting := done_count != 0 | replay_count != 0;
  open_issue := input.open;
  replay_waiting := replay_count != 0;
  others_in_flight := 0;
  if read_valid & read_kind != KIND_OPEN then
    others_in_flight := others_in_flight + 1;
  endif;
  if update_valid & update_kind != KIND_OPEN then
    others_in_flight := others_in_flight + 1;
  endif;
  room := release_count + others_in_flight <= RELEASE_DEPTH - 2;
  -- A write-back read out last cycle has the memory port, so only an open
  -- issues beside it
  pipe_open := !open_issue & !run_active & !writeback_stage;
  pipe_free := pipe_open & room;

  offer_expire := expire_pending;
  offer_valid := expire_pending | (candidate_valid & !(skip_valid | expire_pending | expire_taken));
  if expire_pending then
    offer_flow := expire_flow;
  elsif candidate_valid then
    offer_flow := candidate_flow;
  else
    undefine offer_flow;
  endif;

  b_valid := true;
  if replay_waiting then
    b_flow := replay_queue[0].flow;
  elsif done_count != 0 then
    b_flow := done_queue[0].flow;
  elsif offer_valid then
    b_flow := offer_flow;
  else
    b_valid := false;
    undefine b_flow;
  endif;
  b_hit := b_valid & hit(b_flow);
  a_hit := open_issue & hit(input.open_flow);
  lookup_ok := b_hit | victim_valid;
  if CHECK_FREE_VICTIM & open_issue & !a_hit then
    assert victim_valid | !free_entry "open found no victim although an entry was free";
  endif;

  done_quiet := done_count != 0 & done_queue[0].cut_through;
  if done_quiet then
    done_take := pipe_open;
  else
    done_take := pipe_free;
  endif;
  done_take := done_take & !replay_waiting & done_count != 0;
  if done_count != 0 then
    done_take := done_take & (done_queue[0].cut_through | lookup_ok);
    issue_done := done_take & !done_queue[0].cut_through;
  else
    issue_done := false;
  endif;
  issue_replay := pipe_free & replay_waiting & lookup_ok & others_in_flight = 0;
  -- A scan pass pushes no release, so only an expire pass needs room
  if offer_expire then
    issue_pass := pipe_free;
  else
    issue_pass := pipe_open;
  endif;
  issue_pass := issue_pass & !replay_waiting & done_count = 0 & offer_valid & lookup_ok;
  issue := open_issue | issue_replay | issue_done | issue_pass;

  if open_issue then
    issue_hit := a_hit;
    issue_flow := input.open_flow;
  elsif issue then
    issue_hit := b_hit;
    issue_flow := b_flow;
  else
    issue_hit := false;
    undefine issue_flow;
  endif;
  allocate := issue & !issue_hit & victim_valid;

  undefine issue_kind;
  undefine issue_seq;
  undefine issue_record;
  if !issue then
  elsif open_issue then
    issue_kind := KIND_OPEN;
    issue_seq := input.open_seq;
  elsif issue_replay then
    issue_kind := KIND_DONE;
    issue_seq := replay_queue[0].seq;
    issue_record := replay_queue[0];
  elsif issue_done then
    issue_kind := KIND_DONE;
    issue_seq := done_queue[0].seq;
    issue_record := done_queue[0];
  elsif offer_expire then
    issue_kind := KIND_EXPIRE;
  else
    issue_kind := KIND_SCAN;
  endif;
  issue_has_entry := issue & (issue_hit | allocate);
  if issue_hit then
    issue_entry := entry_of(issue_flow);
  elsif allocate then
    issue_entry := victim_entry;
  else
    undefine issue_entry;
  endif;

  -- Entries that the victim search leaves out
  for e: entry_t do
    busy[e] := false;
    if cache[e].valid then
      if open_issue then
        if cache[e].tag = input.open_flow then
          busy[e] := true;
        endif;
      endif;
      if b_valid then
        if cache[e].tag = b_flow then
          busy[e] := true;
        endif;
      endif;
    endif;
    if read_valid & read_has_entry then
      if read_entry = e then
        busy[e] := true;
      endif;
    endif;
    if update_valid & update_has_entry then
      if update_entry = e then
        busy[e] := true;
      endif;
    endif;
    if write_valid then
      if write_entry = e then
        busy[e] := true;
      endif;
    endif;
    if writeback_stage then
      if writeback_stage_entry = e then
        busy[e] := true;
      endif;
    endif;
  end;

  for e: entry_t do
    candidate[e] := candidates_of(e, busy);
  end;

  state_fill := open_issue | allocate;
  if open_issue then
    fill_flow := input.open_flow;
  elsif allocate then
    fill_flow := issue_flow;
  else
    undefine fill_flow;
  endif;
  -- A dirty entry is read out through the read port in a cycle without a
  -- transaction, and written to the memory in the next cycle unless an open
  -- takes the port. Then it stays dirty and is offered again.
  writeback_start := writeback_valid & !issue & !writeback_stage;
  writeback_write := writeback_stage & !open_issue;

  ---------------------------------------------------------------- update
  writes_cache := update_valid & update_has_entry;
  commit := writes_cache & !(run_active & update_kind != KIND_OPEN);
  modified := false;
  grant := false;
  release_push := false;
  hold := false;
  run_start := false;
  run_first_gap := false;
  capture := false;
  undefine release_entry;
  undefine run_first_slot;
  undefine run_first_seq;
  run_length := 0;

  if writes_cache then
    if update_filled then
      current := state_rdata;
    else
      current := update_cached;
    endif;
    assert current = ghost[update_flow] "pipeline read a stale flow state";
    next_state := current;

    switch update_kind
    case KIND_OPEN:
      if update_seq = current.expected & empty(current.occupancy)
         & input.ct_ready & !release_taken_last & release_count = 0 & !run_active then
        grant := true;
        modified := true;
        next_state.expected := step(current.expected, 1);
        next_state.armed := false;
        release_push := true;
        release_entry.flow := update_flow;
        release_entry.segment := true;
        release_entry.head := update_seq;
        release_entry.gap := false;
        release_entry.ct := true;
      endif;

    case KIND_DONE:
      modified := true;
      d := distance(update_seq, current.expected);
      release_entry.flow := update_flow;
      release_entry.segment := true;
      release_entry.head := update_seq;
      release_entry.gap := false;
      release_entry.ct := false;
      if d = 0 then
        -- Held run right behind the segment
        release_push := true;
        h := 0;
        while h < SLOTS - 1 & current.occupancy[slot_of(step(update_seq, h + 1))] do
          h := h + 1;
        end;
        next_state.expected := step(update_seq, h + 1);
        for i: 1..SLOTS-1 do
          if i <= h then
            next_state.occupancy[slot_of(step(update_seq, i))] := false;
          endif;
        end;
        next_state.armed := !empty(next_state.occupancy);
        if h != 0 then
          run_start := true;
          run_first_slot := slot_of(step(update_seq, 1));
          run_length := h;
          run_first_seq := step(update_seq, 1);
        endif;
      elsif d < SLOTS & !current.occupancy[slot_of(update_seq)] then
        hold := true;
        next_state.armed := true;
        next_state.occupancy[slot_of(update_seq)] := true;
      elsif d < SLOTS then
        modified := false;
      else
        next_state.armed := true;
      endif;

    case KIND_SCAN:
      capture := commit & current.armed;

    case KIND_EXPIRE:
      if update_expire_ok then
        assert expire_copy.expected = current.expected & expire_copy.occupancy = current.occupancy
          "expiry applied to a changed flow state";
        modified := true;
        if !empty(expire_copy.occupancy) then
          -- Skip to the first held segment and release the run that starts there
          h := 1;
          while !expire_copy.occupancy[slot_of(step(expire_copy.expected, h))] do
            h := h + 1;
          end;
          run_first_seq := step(expire_copy.expected, h);
          run_length := 0;
          rest := expire_copy.occupancy;
          while run_length + h < SLOTS & rest[slot_of(step(run_first_seq, run_length))] do
            rest[slot_of(step(run_first_seq, run_length))] := false;
            run_length := run_length + 1;
          end;
          next_state.expected := step(run_first_seq, run_length);
          next_state.occupancy := rest;
          next_state.armed := !empty(rest);
          run_start := true;
          run_first_slot := slot_of(run_first_seq);
          run_first_gap := true;
        else
          next_state.armed := false;
          release_push := true;
          release_entry.flow := update_flow;
          release_entry.segment := false;
          release_entry.gap := true;
          release_entry.ct := false;
        endif;
      endif;
    endswitch;

    if commit then
      updated_state := next_state;
    else
      updated_state := current;
    endif;
  endif;

  expire_ok := (expire_pending | expire_taken) & expire_watch & !touched(expire_flow);

  ---------------------------------------------------------------- read
  -- The entry is stale while an earlier transaction of its flow is in the
  -- update or the write stage, and the newer of the two is taken
  read_forward := false;
  read_forward_write := false;
  if update_valid & update_has_entry & read_valid & read_has_entry then
    read_forward := update_entry = read_entry;
  endif;
  if write_valid & read_valid & read_has_entry then
    read_forward_write := write_entry = read_entry;
  endif;
  if read_valid & read_has_entry then
    if read_forward then
      new_cached := updated_state;
    elsif read_forward_write then
      new_cached := write_state;
    else
      new_cached := cache[read_entry].state;
    endif;
  else
    undefine new_cached;
  endif;
  new_expire_ok := expire_ok & !(read_forward & commit & modified);

  ---------------------------------------------------------------- runs
  run_read := run_starting;
  run_emit := run_active & !run_starting & slot_loaded & release_count < RELEASE_DEPTH;
  release_out := release_count != 0 & input.rel_ready;

  if run_emit then
    assert !isundefined(slot_rdata[run_slot]) "run released a slot that was not written";
    assert slot_rdata[run_slot] = run_next "run released a slot that was not read back";
    emitted.flow := run_flow;
    emitted.segment := true;
    emitted.head := slot_rdata[run_slot];
    emitted.gap := run_first & run_gap;
    emitted.ct := false;
  endif;

  ---------------------------------------------------------------- registers
  -- Release queue: out, then in
  if release_out then
    pop_release();
  endif;
  if commit & release_push then
    push_release(release_entry);
  endif;
  if run_emit then
    push_release(emitted);
  endif;
  release_taken_last := release_out;

  -- Run state
  if commit & run_start then
    assert !run_active "run started during a run";
    run_active := true;
    run_starting := true;
    run_flow := update_flow;
    run_slot := run_first_slot;
    run_left := run_length;
    run_first := true;
    run_gap := run_first_gap;
    run_next := run_first_seq;
  else
    run_starting := false;
    if run_emit then
      -- The slot is dead once its run has read it
      if !isundefined(slot_mem[run_flow][run_slot]) then
        if slot_mem[run_flow][run_slot] = slot_rdata[run_slot] then
          undefine slot_mem[run_flow][run_slot];
        endif;
      endif;
      run_slot := (run_slot + 1) % SLOTS;
      run_left := run_left - 1;
      run_first := false;
      run_next := step(run_next, 1);
      if run_left = 0 then
        run_active := false;
        undefine run_flow;
        undefine run_slot;
        undefine run_next;
        run_first := false;
        run_gap := false;
      endif;
    endif;
  endif;

  -- Slot memory: a slot write takes the port, and a read in that cycle is lost
  if slot_stage_valid then
    slot_rdata := slot_stage;
  elsif !run_active then
    undefine slot_rdata;
  endif;
  slot_stage_valid := false;
  if slot_write then
    slot_mem[slot_write_flow][slot_write_slot] := slot_write_head;
  elsif run_read then
    slot_stage := slot_mem[run_flow];
    slot_stage_valid := true;
  endif;
  if run_read then
    slot_loaded := false;
  elsif slot_arriving then
    slot_loaded := true;
  endif;
  slot_arriving := run_read;
  slot_write := commit & hold;
  if slot_write then
    slot_write_flow := update_flow;
    slot_write_slot := slot_of(update_seq);
    slot_write_head := update_seq;
  else
    undefine slot_write_flow;
    undefine slot_write_slot;
    undefine slot_write_head;
  endif;

  -- Replays of dones cancelled behind a run
  replay_push := update_valid & update_kind = KIND_DONE & run_active;
  if replay_push then
    assert replay_count < 2 "replay queue overflow";
    replay_queue[replay_count] := update_done;
    replay_count := replay_count + 1;
  elsif issue_replay then
    replay_queue[0] := replay_queue[1];
    undefine replay_queue[1];
    replay_count := replay_count - 1;
  endif;

  -- Window state memory. Read data is used only by the fill two cycles after
  -- the read, so it is dropped afterwards.
  if state_stage_valid then
    state_rdata := state_stage;
  else
    undefine state_rdata;
  endif;
  state_stage_valid := state_fill;
  if state_fill then
    state_stage := state_mem[fill_flow];
  else
    undefine state_stage;
  endif;
  if writeback_write then
    state_mem[cache[writeback_stage_entry].tag] := cache[writeback_stage_entry].state;
  endif;

  -- Checker copy of the sequential state
  if commit then
    ghost[update_flow] := next_state;
  endif;

  -- Cache victim and write-back choice, from this cycle's flags. Each is
  -- kept while it stays a candidate and is not taken, and otherwise the
  -- next one is chosen among the others.
  for e: entry_t do
    others[e] := candidate[e];
    if allocate then
      if victim_entry = e then
        others[e] := false;
      endif;
    endif;
  end;
  free_entry := exists e: entry_t do others[e] end;
  victim_keep := false;
  if victim_valid then
    victim_keep := candidate[victim_entry];
  endif;
  for e: entry_t do
    others[e] := candidate[e];
    if victim_valid then
      if victim_entry = e then
        others[e] := false;
      endif;
    endif;
  end;
  if VICTIM_SKIP | allocate | !victim_keep then
    new_victim_valid := exists e: entry_t do others[e] end;
  else
    new_victim_valid := true;
  endif;

  for e: entry_t do
    flushable[e] := cache[e].valid & cache[e].dirty & cache[e].pins = 0;
  end;
  writeback_keep := false;
  if writeback_valid then
    writeback_keep := flushable[writeback_entry];
    flushable[writeback_entry] := false;
  endif;
  if writeback_start | !writeback_keep then
    new_writeback_valid := exists e: entry_t do flushable[e] end;
  else
    new_writeback_valid := true;
  endif;

  -- Cache tags, pins, states and flags
  if allocate then
    allocated := victim_entry;
    assert cache[victim_entry].pins = 0 | !cache[victim_entry].valid "pinned entry evicted";
    assert !cache[victim_entry].dirty | !cache[victim_entry].valid "dirty entry evicted";
    cache[victim_entry].valid := true;
    cache[victim_entry].tag := issue_flow;
  endif;
  pinned_now := open_issue & (a_hit | victim_valid);
  if pinned_now then
    if a_hit then
      assert cache[entry_of(input.open_flow)].pins < PIN_MAX "pin count overflow";
      cache[entry_of(input.open_flow)].pins := cache[entry_of(input.open_flow)].pins + 1;
    else
      assert cache[victim_entry].pins < PIN_MAX "pin count overflow";
      cache[victim_entry].pins := cache[victim_entry].pins + 1;
    endif;
  endif;
  -- A taken done unpins its entry a cycle later, and only if its open
  -- took a pin
  if unpin_valid then
    if cache[unpin_entry].pins != 0 then
      cache[unpin_entry].pins := cache[unpin_entry].pins - 1;
    endif;
  endif;
  if UNPIN_ON_HIT then
    unpin_now := done_take & b_hit;
  else
    unpin_now := done_take & done_queue[0].pinned;
  endif;
  unpin_valid := unpin_now;
  if unpin_now then
    unpin_entry := entry_of(b_flow);
    unpin_pinned := done_queue[0].pinned;
  else
    undefine unpin_entry;
    unpin_pinned := false;
  endif;
  if writeback_write then
    cache[writeback_stage_entry].dirty := false;
  endif;
  if write_valid then
    cache[write_entry].state := write_state;
    if write_dirty then
      cache[write_entry].dirty := true;
    endif;
  endif;

  -- Lowest other candidate above the last allocation, else the lowest one
  victim_valid := new_victim_valid;
  if !new_victim_valid then
    undefine victim_entry;
  elsif VICTIM_SKIP | allocate | !victim_keep then
    chosen := false;
    for e: entry_t do
      if !chosen & others[e] & rotation[e] then
        victim_entry := e;
        chosen := true;
      endif;
    end;
    for e: entry_t do
      if !chosen & others[e] then
        victim_entry := e;
        chosen := true;
      endif;
    end;
  endif;
  if allocate then
    for e: entry_t do
      rotation[e] := e > allocated;
    end;
  endif;

  writeback_stage := writeback_start;
  if writeback_start then
    writeback_stage_entry := writeback_entry;
  else
    undefine writeback_stage_entry;
  endif;
  writeback_valid := new_writeback_valid;
  if !new_writeback_valid then
    undefine writeback_entry;
  elsif writeback_start | !writeback_keep then
    chosen := false;
    for e: entry_t do
      if !chosen & flushable[e] then
        writeback_entry := e;
        chosen := true;
      endif;
    end;
  endif;

  -- Cut-through answer to the ingress, three cycles after the open
  ct_grant_valid := update_valid & update_kind = KIND_OPEN;
  ct_grant := commit & grant;
  ct_pinned := update_valid & update_kind = KIND_OPEN & update_has_entry;

  ---------------------------------------------------------------- timer
  if late_update then
    armed_map[late_flow] := late_armed;
  endif;

  if check_valid & input.expired & !(skip_valid | expire_pending | expire_taken) then
    skip_valid := true;
    skip_watch := check_watch & !touched(check_flow);
    skip_flow := check_flow;
    skip_copy := check_copy;
  elsif skip_valid then
    expire_pending := true;
    expire_watch := skip_watch & !touched(skip_flow);
    expire_flow := skip_flow;
    expire_copy := skip_copy;
    skip_valid := false;
    undefine skip_flow;
    undefine skip_copy;
    skip_watch := false;
  else
    if expire_pending | expire_taken then
      if touched(expire_flow) then
        expire_watch := false;
      endif;
    endif;
    if issue_pass & offer_expire then
      expire_pending := false;
      expire_taken := true;
    endif;
    if update_valid & update_kind = KIND_EXPIRE then
      expire_taken := false;
    endif;
    if !expire_pending & !expire_taken then
      expire_watch := false;
      undefine expire_flow;
      undefine expire_copy;
    endif;
  endif;

  check_valid := capture;
  check_watch := capture;
  if capture then
    check_flow := update_flow;
    check_copy.expected := current.expected;
    check_copy.occupancy := current.occupancy;
  else
    undefine check_flow;
    undefine check_copy;
  endif;

  if issue_pass & !offer_expire then
    candidate_valid := false;
    undefine candidate_flow;
  endif;
  if input.offer then
    candidate_valid := true;
    candidate_flow := input.offer_flow;
  endif;

  -- The bitmap takes the armed flag from every change and every scan pass
  late_update := commit & (modified | update_kind = KIND_SCAN);
  if late_update then
    late_flow := update_flow;
    late_armed := updated_state.armed;
    late_modified := commit & modified;
  else
    undefine late_flow;
    late_armed := false;
    late_modified := false;
  endif;

  ---------------------------------------------------------------- done buffer
  done_accept := ingress_count != 0 & done_count != 2;
  if done_accept then
    incoming := ingress_queue[0];
  endif;
  if done_take then
    done_queue[0] := done_queue[1];
    undefine done_queue[1];
    done_count := done_count - 1;
  endif;
  if done_accept then
    done_queue[done_count] := incoming;
    done_count := done_count + 1;
    for i: 0..INGRESS_DEPTH-1 do
      if i < INGRESS_DEPTH - 1 then
        ingress_queue[i] := ingress_queue[i + 1];
      else
        undefine ingress_queue[i];
      endif;
    end;
    ingress_count := ingress_count - 1;
  endif;

  ---------------------------------------------------------------- ingress
  -- The ingress learns from the answer whether the open took a pin, and
  -- sends that back with the done
  if channel.phase = CH_WAIT_GRANT & ct_grant_valid then
    assert ct_pinned = channel.pinned "the answer to an open carries the wrong pin";
    channel.phase := CH_RECEIVE;
    channel.granted := ct_grant;
  endif;
  if input.finish then
    ingress_queue[ingress_count].flow := channel.flow;
    ingress_queue[ingress_count].seq := channel.seq;
    ingress_queue[ingress_count].cut_through := channel.granted;
    ingress_queue[ingress_count].pinned := channel.pinned;
    ingress_count := ingress_count + 1;
    undefine channel;
    channel.phase := CH_IDLE;
  endif;
  if open_issue then
    channel.phase := CH_WAIT_GRANT;
    channel.flow := input.open_flow;
    channel.seq := input.open_seq;
    channel.granted := false;
    channel.pinned := pinned_now;
  endif;

  -- Pipeline stages
  write_valid := writes_cache;
  write_dirty := commit & modified;
  if writes_cache then
    write_entry := update_entry;
    write_state := updated_state;
  else
    undefine write_entry;
    undefine write_state;
  endif;
  update_valid := read_valid;
  if read_valid then
    update_kind := read_kind;
    update_flow := read_flow;
  else
    undefine update_kind;
    undefine update_flow;
  endif;
  if read_valid & (read_kind = KIND_OPEN | read_kind = KIND_DONE) then
    update_seq := read_seq;
  else
    undefine update_seq;
  endif;
  update_done := read_done;
  update_has_entry := read_valid & read_has_entry;
  if update_has_entry then
    update_entry := read_entry;
  else
    undefine update_entry;
  endif;
  update_filled := read_filled;
  update_cached := new_cached;
  update_expire_ok := new_expire_ok;

  read_valid := issue;
  read_has_entry := issue_has_entry;
  read_filled := allocate;
  if issue_has_entry then
    read_entry := issue_entry;
  else
    undefine read_entry;
  endif;
  read_done := issue_record;
  if issue then
    read_kind := issue_kind;
    read_flow := issue_flow;
  else
    undefine read_kind;
    undefine read_flow;
  endif;
  if issue & (issue_kind = KIND_OPEN | issue_kind = KIND_DONE) then
    read_seq := issue_seq;
  else
    undefine read_seq;
  endif;

  ---------------------------------------------------------------- progress
  if done_take | issue_replay | !waiting then
    stall := 0;
  elsif !input.open & (release_count = 0 | input.rel_ready) then
    assert stall < STALL_LIMIT - 1 "a done waits forever";
    stall := stall + 1;
  endif;
end;

-- Environment choices of a cycle. Choices that cannot matter in a state are
-- held at one value, so that each successor is reached once.

function may_finish(finish: boolean): boolean;
begin
  return !finish | (channel.phase = CH_RECEIVE & ingress_count < INGRESS_DEPTH);
end;

function choices_ok(input: input_t): boolean;
begin
  if !may_finish(input.finish) then
    return false;
  endif;
  if input.rel_ready & release_count = 0 then
    return false;
  endif;
  if input.ct_ready & !(update_valid & update_kind = KIND_OPEN & update_has_entry) then
    return false;
  endif;
  return !input.expired | check_valid;
end;

function fill_input(finish: boolean; rel_ready: boolean; ct_ready: boolean; expired: boolean): input_t;
var input: input_t;
begin
  undefine input;
  input.open := false;
  input.offer := false;
  input.finish := finish;
  input.rel_ready := rel_ready;
  input.ct_ready := ct_ready;
  input.expired := expired;
  return input;
end;

ruleset finish: boolean; rel_ready: boolean; ct_ready: boolean; expired: boolean do

  rule "cycle"
    choices_ok(fill_input(finish, rel_ready, ct_ready, expired))
  ==>
  begin
    clock(fill_input(finish, rel_ready, ct_ready, expired));
  end;

  -- The bench sends the flow's expected segment or the one after it, so that
  -- segments are held and runs released, and nothing is far out of order
  ruleset f: flow_t; ahead: boolean do
    rule "cycle with an open"
      channel.phase = CH_IDLE & !finish & sent < SEGMENTS
      & choices_ok(fill_input(finish, rel_ready, ct_ready, expired))
    ==>
    var input: input_t;
    begin
      input := fill_input(finish, rel_ready, ct_ready, expired);
      input.open := true;
      sent := sent + 1;
      input.open_flow := f;
      if ahead then
        input.open_seq := step(ghost[f].expected, 1);
      else
        input.open_seq := ghost[f].expected;
      endif;
      clock(input);
    end;
  end;

  ruleset g: flow_t do
    rule "cycle with a timer offer"
      !candidate_valid & armed_map[g]
      & choices_ok(fill_input(finish, rel_ready, ct_ready, expired))
    ==>
    var input: input_t;
    begin
      input := fill_input(finish, rel_ready, ct_ready, expired);
      input.offer := true;
      input.offer_flow := g;
      clock(input);
    end;
  end;

end;

startstate
begin
  undefine channel;
  channel.phase := CH_IDLE;
  undefine ingress_queue;
  ingress_count := 0;
  undefine done_queue;
  done_count := 0;
  undefine replay_queue;
  replay_count := 0;

  for e: entry_t do
    cache[e].valid := false;
    cache[e].dirty := false;
    undefine cache[e].tag;
    cache[e].pins := 0;
    undefine cache[e].state;
  end;
  -- The sweep after reset leaves a victim chosen before traffic starts
  victim_valid := true;
  victim_entry := 0;
  for e: entry_t do
    rotation[e] := true;
  end;
  writeback_valid := false;
  undefine writeback_entry;
  writeback_stage := false;
  undefine writeback_stage_entry;
  unpin_valid := false;
  undefine unpin_entry;
  unpin_pinned := false;

  for f: flow_t do
    state_mem[f].expected := 0;
    for s: slot_t do
      state_mem[f].occupancy[s] := false;
    end;
    state_mem[f].armed := false;
    ghost[f] := state_mem[f];
    released_last[f] := SEQ_MOD - 1;
    armed_map[f] := false;
    undefine slot_mem[f];
  end;
  state_stage_valid := false;
  undefine state_stage;
  undefine state_rdata;

  read_valid := false;
  undefine read_kind;
  undefine read_flow;
  undefine read_seq;
  undefine read_done;
  read_has_entry := false;
  undefine read_entry;
  read_filled := false;

  update_valid := false;
  undefine update_kind;
  undefine update_flow;
  undefine update_seq;
  undefine update_done;
  update_has_entry := false;
  undefine update_entry;
  update_filled := false;
  undefine update_cached;
  update_expire_ok := false;

  write_valid := false;
  undefine write_entry;
  undefine write_state;
  write_dirty := false;

  ct_grant_valid := false;
  ct_grant := false;
  ct_pinned := false;

  undefine release_queue;
  release_count := 0;
  release_taken_last := false;

  run_active := false;
  run_starting := false;
  undefine run_flow;
  undefine run_slot;
  run_left := 0;
  run_first := false;
  run_gap := false;
  slot_arriving := false;
  slot_loaded := false;
  slot_stage_valid := false;
  undefine slot_stage;
  undefine slot_rdata;
  slot_write := false;
  undefine slot_write_flow;
  undefine slot_write_slot;
  undefine slot_write_head;

  late_update := false;
  undefine late_flow;
  late_armed := false;
  late_modified := false;
  candidate_valid := false;
  undefine candidate_flow;
  check_valid := false;
  check_watch := false;
  undefine check_flow;
  undefine check_copy;
  skip_valid := false;
  skip_watch := false;
  undefine skip_flow;
  undefine skip_copy;
  expire_pending := false;
  expire_taken := false;
  expire_watch := false;
  undefine expire_flow;
  undefine expire_copy;

  undefine run_next;
  stall := 0;
  sent := 0;
  free_entry := true;
end;

invariant "every open segment that took a pin keeps its flow's entry"
  forall f: flow_t do
    pins_expected(f) = 0
    | exists e: entry_t do cache[e].valid & cache[e].tag = f & cache[e].pins = pins_expected(f) end
  end;

invariant "a flow has at most one cache entry"
  forall a: entry_t do forall b: entry_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].tag != cache[b].tag
  end end;

invariant "a clean entry matches the state memory"
  forall e: entry_t do
    (cache[e].valid & !cache[e].dirty
     & !(update_valid & update_has_entry & update_entry = e)
     & !(read_valid & read_has_entry & read_entry = e)
     & !(write_valid & write_entry = e))
    -> cache[e].state = state_mem[cache[e].tag]
  end;
