// Window manager
//
// Each segment passes the window pipeline twice, at its header (seg_open) to
// fetch and pin its flow state and answer the cut-through question, and once
// stored (seg_done) to be released, held in its reorder slot or dropped. The
// pipeline reads the cached flow state in one cycle and works out the update
// in the next, forwarding it to later transactions of the same flow until
// the entry has been written. Runs of held segments are read from the slot
// memories while the pipeline waits, and idle cycles go to the loss timer.
module usr_window #(
  parameter int CHANNELS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bist_active,
  input  logic               init_active,
  input  logic [8:0]         init_addr,
  input  usr_pkg::bist_bus_t bist,
  input  logic [2:0]         bist_select,
  output logic [2:0]         bist_fail,
  // configuration
  input  logic               tick,
  input  logic               cfg_cut_through,
  input  logic [15:0]        cfg_loss_timeout,
  input  logic [15:0]        cfg_idle_timeout,
  // segment open
  input  logic               seg_open_valid,
  input  logic [4:0]         seg_open_channel,
  input  logic [7:0]         seg_open_flow,
  input  logic [12:0]        seg_open_seq,
  input  logic               seg_open_alone,
  // segment refused at the ingress for want of a done entry
  input  logic               seg_refuse_valid,
  input  logic [7:0]         seg_refuse_flow,
  // segment done
  input  logic               seg_done_valid,
  output logic               seg_done_ready,
  input  logic [4:0]         seg_done_channel,
  input  logic [7:0]         seg_done_flow,
  input  logic [12:0]        seg_done_seq,
  input  logic [8:0]         seg_done_head,
  input  logic [8:0]         seg_done_tail,
  input  logic [5:0]         seg_done_cells,
  input  logic [1:0]         seg_done_status,
  input  logic               seg_done_ct,
  input  logic               seg_done_pinned,
  // cut-through
  input  logic               alloc_valid,
  output logic               ct_grant_valid,
  output logic               ct_grant,
  output logic               ct_pinned,
  // releases
  output logic               rel_valid,
  input  logic               rel_ready,
  output logic [7:0]         rel_flow,
  output logic               rel_segment,
  output logic [8:0]         rel_head,
  output logic               rel_gap,
  output logic               rel_ct,
  // extractor
  input  logic               ex_partial_valid,
  input  logic [7:0]         ex_partial_flow,
  input  logic               ex_ct_ready,
  input  logic               ex_ct_busy,
  input  logic [7:0]         ex_ct_flow,
  // returns of dropped segments
  output logic               free_req,
  output logic [8:0]         free_head,
  output logic [8:0]         free_tail,
  output logic [9:0]         free_cells,
  input  logic               free_ready,
  // counter pulses
  output logic               count_late_drop,
  output logic               count_window_drop,
  output logic               count_gap_skip,
  output logic [12:0]        count_gap_skip_amount,
  output logic               count_resync,
  output logic               count_idle_flush
);

  localparam int ENTRIES = 2 * CHANNELS;
  localparam int STATE_BITS = 51;
  // Releases wait here while the extractor works through a slow stretch, so
  // that dones and holds keep flowing and the ingress end queue stays short.
  localparam int RELEASE_DEPTH = 32;
  localparam int RELEASE_INDEX_BITS = $clog2(RELEASE_DEPTH);
  localparam int RELEASE_COUNT_BITS = $clog2(RELEASE_DEPTH + 1);
  localparam int FREE_DEPTH = 4;

  localparam logic [1:0] KIND_OPEN = 2'd0;
  localparam logic [1:0] KIND_DONE = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;
  localparam logic [1:0] KIND_EXPIRE = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOCELL = 2'd1;

  localparam logic [1:0] CAUSE_GAP = 2'd0;
  localparam logic [1:0] CAUSE_DROP = 2'd1;
  localparam logic [1:0] CAUSE_IDLE = 2'd2;

  // Window state word, bits [50:0] of the memory word
  typedef struct packed {
    logic        drop_seen;
    logic [1:0]  cause;
    logic        armed;
    logic        synced;
    logic [16:0] stamp;
    logic [15:0] occupancy;
    logic [12:0] expected;
  } flow_state_t;

  typedef struct packed {
    logic [7:0] flow;
    logic       segment;
    logic [8:0] head;
    logic       gap;
    logic       ct;
  } release_t;

  typedef struct packed {
    logic [8:0] head;
    logic [8:0] tail;
    logic [5:0] cells;
  } chain_t;

  typedef struct packed {
    logic [7:0]  flow;
    logic [12:0] seq;
    logic [8:0]  head;
    logic [8:0]  tail;
    logic [5:0]  cells;
    logic [1:0]  status;
    logic        cut_through;
    logic        pinned;
  } done_t;

  function automatic flow_state_t arm_for_loss(input flow_state_t state, input logic [1:0] cause, input logic [16:0] stamp);
    flow_state_t armed;
    armed = state;
    if (!state.armed || state.cause == CAUSE_IDLE) begin
      armed.armed = 1'b1;
      armed.cause = cause;
      armed.stamp = stamp;
    end
    return armed;
  endfunction

  logic sweep;
  logic refuse_write;

  assign sweep = init_active || bist_active;

  // Opens and refusals come straight from the ingress checks and are
  // registered here, so that the wire across the die ends at a flop.
  logic        open_valid;
  logic [7:0]  open_flow;
  logic [12:0] open_seq;
  logic        open_alone;
  logic        refuse_valid;
  logic [7:0]  refuse_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      refuse_valid <= 1'b0;
    end else begin
      open_valid <= seg_open_valid;
      refuse_valid <= seg_refuse_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_flow <= seg_open_flow;
    open_seq <= seg_open_seq;
    open_alone <= seg_open_alone;
    refuse_flow <= seg_refuse_flow;
  end

  assign refuse_write = refuse_valid && !sweep;

  // Pipeline state

  logic                  run_active;
  logic [RELEASE_COUNT_BITS-1:0] release_count;
  logic [2:0]            chain_count;
  logic [1:0]            replay_held;
  done_t                 replay_queue [2];
  logic [1:0]            done_held;
  done_t                 done_queue [2];
  logic [16:0]           now;

  logic                  read_valid;
  logic [1:0]            read_kind;
  logic [7:0]            read_flow;
  logic [12:0]           read_seq;
  logic                  read_alone;
  done_t                 read_done;
  logic [ENTRIES-1:0]    read_entry;
  logic                  read_has_entry;
  logic                  read_filled;
  logic                  read_after_update;
  logic                  read_after_write;
  logic                  writeback_valid;
  logic [ENTRIES-1:0]    writeback_entry;
  logic [7:0]            writeback_flow;
  logic                  writeback_start;
  logic                  writeback_stage;
  logic [ENTRIES-1:0]    writeback_stage_entry;
  logic [7:0]            writeback_stage_flow;
  logic                  writeback_write;

  logic                  update_valid;
  logic [1:0]            update_kind;
  logic [7:0]            update_flow;
  logic [12:0]           update_seq;
  logic [12:0]           update_next_seq;
  logic [15:0]           update_slot_bit;
  logic                  update_single;
  done_t                 update_done;
  logic [ENTRIES-1:0]    update_entry;
  logic                  update_has_entry;
  logic                  update_filled;
  logic                  update_locate_filled;
  logic [8:0]            update_next_high;
  logic [8:0]            update_next_high_plus;
  logic [8:0]            update_high_minus;
  logic                  update_pending;
  logic                  update_refused;
  logic                  update_cleared;
  logic                  update_expire_ok;
  flow_state_t           update_cached;
  logic                  commit;
  logic                  modified;
  logic                  clear_pending;
  logic                  report_waiting;
  logic [7:0]            report_flow;
  logic                  handed_over;
  logic [7:0]            handed_flow;
  logic                  handed_before;
  logic [7:0]            handed_before_flow;
  logic                  read_pending;

  // Issue

  // The b side of the lookup serves a replay, a done or a timer pass. Its
  // flow is a register of its own, loaded with what the replay queue, the
  // done buffer and the timer will offer in the next cycle, so that the
  // compare starts from a flop.
  localparam int LOOKUP_OPEN = 0;
  localparam int LOOKUP_OTHER = 1;

  logic [7:0] other_flow;

  logic [7:0]         lookup_flow [2];
  logic [ENTRIES-1:0] lookup_entry [2];
  logic [ENTRIES-1:0] match_a_entry;
  logic               match_a_hit;
  logic [7:0]         match_b_flow;
  logic               match_b_hit;
  logic [ENTRIES-1:0] match_b_entry;
  logic               victim_valid;
  logic [ENTRIES-1:0] victim_entry;
  logic               offer_valid;
  logic [7:0]         offer_next_flow;
  logic               offer_expire;

  logic               open_issue;
  logic               mark_clear_write;
  logic               mark_clear_pending;
  logic [7:0]         mark_clear_flow;
  logic               replay_waiting;
  logic [1:0]         others_in_flight;
  logic               room;
  logic               pipe_open;
  logic               pipe_free;
  logic               done_passes;
  logic               done_quiet;
  logic               lookup_ok;
  logic               done_take;
  logic               issue_replay;
  logic               issue_done;
  logic               issue_pass;
  logic               issue;
  logic               issue_hit;
  logic [ENTRIES-1:0] issue_hit_entry;
  logic               allocate;
  logic [ENTRIES-1:0] issue_entry;
  logic [7:0]         issue_flow;
  done_t              incoming_done;

  assign open_issue = open_valid && !sweep;
  assign replay_waiting = replay_held[0];

  assign others_in_flight = 2'(read_valid && read_kind != KIND_OPEN) + 2'(update_valid && update_kind != KIND_OPEN);

  // Every transaction in flight may still push one release and one chain, and
  // one release entry is kept for a cut-through grant. The counts are held
  // against each possible number in flight, which keeps adders off the issue.
  logic [3:0] release_room;
  logic [3:0] chain_room;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      release_room[k] = 32'(release_count) <= RELEASE_DEPTH - 2 - k;
      chain_room[k] = 32'(chain_count) <= FREE_DEPTH - 1 - k;
    end
  end

  assign room = release_room[others_in_flight] && chain_room[others_in_flight];

  // A refusal mark, its clear or a write-back takes the state memory port
  // for the cycle, so only an open can issue alongside it. Refusals come at
  // most every other cycle, because a segment has at least two beats.
  assign pipe_open = !sweep && !open_issue && !run_active && !refuse_write && !mark_clear_write && !writeback_stage;
  assign pipe_free = pipe_open && room;

  assign match_b_flow = other_flow;
  assign lookup_flow[LOOKUP_OPEN] = open_flow;
  assign lookup_flow[LOOKUP_OTHER] = match_b_flow;

  assign match_a_entry = lookup_entry[LOOKUP_OPEN];
  assign match_a_hit = |match_a_entry;
  assign match_b_entry = lookup_entry[LOOKUP_OTHER];
  assign match_b_hit = |match_b_entry;

  // Only the lookups that stand for a waiting transaction keep their entry
  // from becoming the victim. A stale flow in an empty queue place, or on
  // the open port between headers, could otherwise hold the last free entry
  // for good.
  logic [ENTRIES-1:0] lookup_busy;

  assign lookup_busy = (open_issue ? match_a_entry : '0) | (replay_waiting || done_held[0] || offer_valid ? match_b_entry : '0);
  assign lookup_ok = match_b_hit || victim_valid;

  // A cut-through segment was released at its header, so once stored its
  // done only unpins the cache entry and takes no pipeline slot. One that
  // failed on the way goes through to clear the flow's unfinished-frame
  // report in the loss timer, and after a cell drop to arm the drop timer
  // and set the drop flag. A dropped segment pushes neither a release nor
  // a chain, so it need not wait for room, which keeps NOCELL drops flowing
  // while the extractor is slow.
  assign done_passes = done_queue[0].cut_through && done_queue[0].status == STATUS_OK;
  assign done_quiet = done_passes || (!done_queue[0].cut_through && done_queue[0].status != STATUS_OK);
  assign done_take = (done_quiet ? pipe_open : pipe_free) && !replay_waiting && done_held[0] && (done_passes || lookup_ok);
  assign issue_done = done_take && !done_passes;

  // A replayed done goes alone through the pipeline, so a run that it starts
  // cannot cancel an older transaction behind it.
  assign issue_replay = pipe_free && replay_waiting && lookup_ok && others_in_flight == 2'd0;
  assign issue_pass = (offer_expire ? pipe_free : pipe_open) && !replay_waiting && !done_held[0] && offer_valid && lookup_ok;

  assign issue = open_issue || issue_replay || issue_done || issue_pass;
  assign issue_hit = open_issue ? match_a_hit : match_b_hit;
  assign issue_hit_entry = open_issue ? match_a_entry : match_b_entry;
  assign allocate = issue && !issue_hit && victim_valid;
  assign issue_flow = open_issue ? open_flow : match_b_flow;

  always_comb begin
    if (issue_hit) begin
      issue_entry = issue_hit_entry;
    end else if (allocate) begin
      issue_entry = victim_entry;
    end else begin
      issue_entry = '0;
    end
  end

  assign incoming_done.flow = seg_done_flow;
  assign incoming_done.seq = seg_done_seq;
  assign incoming_done.head = seg_done_head;
  assign incoming_done.tail = seg_done_tail;
  assign incoming_done.cells = seg_done_cells;
  assign incoming_done.status = seg_done_status;
  assign incoming_done.cut_through = seg_done_ct;
  assign incoming_done.pinned = seg_done_pinned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // These load every cycle, so the issue decision stays out of their enables,
  // and read_valid marks a transaction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind <= KIND_OPEN;
      read_flow <= '0;
      read_seq <= '0;
      read_alone <= 1'b0;
      read_entry <= '0;
      read_has_entry <= 1'b0;
      read_filled <= 1'b0;
      read_after_update <= 1'b0;
      read_after_write <= 1'b0;
    end else begin
      read_flow <= issue_flow;
      read_entry <= writeback_start ? writeback_entry : issue ? issue_entry : '0;
      read_has_entry <= issue && (issue_hit || allocate);
      read_filled <= allocate;
      read_after_update <= read_valid && read_flow == issue_flow;
      read_after_write <= update_valid && update_flow == issue_flow;
      read_alone <= open_alone;
      if (open_issue) begin
        read_kind <= KIND_OPEN;
        read_seq <= open_seq;
      end else if (replay_waiting) begin
        read_kind <= KIND_DONE;
        read_seq <= replay_queue[0].seq;
      end else if (done_held[0]) begin
        read_kind <= KIND_DONE;
        read_seq <= done_queue[0].seq;
      end else begin
        read_kind <= offer_expire ? KIND_EXPIRE : KIND_SCAN;
      end
    end
  end

  // The done's own fields load only when a done could issue, and its flow
  // and sequence number travel in read_flow and read_seq.
  logic read_done_clk;

  usr_clock_gate u_read_done_gate (
    .clk(clk),
    .enable(!open_issue && (replay_waiting || done_held[0])),
    .test_enable(scan_en),
    .gated_clk(read_done_clk)
  );

  always_ff @(posedge read_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= replay_waiting ? replay_queue[0] : done_queue[0];
    end
  end

  // Done buffer
  // The dones come from across the die, so they land in two registers and
  // seg_done_ready is a register too.
  logic done_accept;

  // done_held[k] says that place k is taken, so the issue logic reads
  // flops rather than a decoded count.
  assign seg_done_ready = !done_held[1] && !sweep;
  assign done_accept = seg_done_valid && seg_done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_held <= '0;
      done_queue[0] <= '0;
      done_queue[1] <= '0;
    end else if (sweep) begin
      done_held <= '0;
    end else begin
      if (done_take) begin
        done_queue[0] <= done_queue[1];
      end
      if (done_accept) begin
        done_queue[done_take ? done_held[1] : done_held[0]] <= incoming_done;
      end
      if (done_accept && !done_take) begin
        done_held <= {done_held[0], 1'b1};
      end else if (done_take && !done_accept) begin
        done_held <= {1'b0, done_held[1]};
      end
    end
  end

  // Flow cache and loss timer
  // A done's unpin reaches the cache a cycle after the done is taken, which
  // keeps the issue decision off the pin counters. The entry simply stays
  // pinned for one more cycle.
  logic               unpin_valid;
  logic [ENTRIES-1:0] unpin_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpin_valid <= 1'b0;
      unpin_entry <= '0;
    end else begin
      unpin_valid <= done_take && done_queue[0].pinned && !sweep;
      unpin_entry <= match_b_entry;
    end
  end

  logic [STATE_BITS-1:0] cache_read_state;
  flow_state_t           updated_state;
  logic                  write_valid;
  logic [ENTRIES-1:0]    write_entry;
  flow_state_t           write_state;
  logic                  write_dirty;

  usr_flow_cache #(
    .ENTRIES(ENTRIES),
    .STATE_BITS(STATE_BITS),
    .PORTS(2)
  ) u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(sweep),
    .match_flow(lookup_flow),
    .match_entry(lookup_entry),
    .victim_valid(victim_valid),
    .victim_entry(victim_entry),
    .allocate(allocate),
    .allocate_flow(issue_flow),
    .busy_entries(lookup_busy | read_entry | update_entry | write_entry),
    .pin(open_issue && (match_a_hit || victim_valid)),
    .pin_entry(match_a_hit ? match_a_entry : victim_entry),
    .unpin(unpin_valid),
    .unpin_entry(unpin_entry),
    .read_entry(read_entry),
    .read_state(cache_read_state),
    .write(write_valid),
    .write_entry(write_entry),
    .write_state(write_state),
    .write_dirty(write_dirty),
    .writeback_valid(writeback_valid),
    .writeback_entry(writeback_entry),
    .writeback_flow(writeback_flow),
    .writeback_start(writeback_start),
    .writeback_written(writeback_write),
    .writeback_written_entry(writeback_stage_entry)
  );

  // Write-back
  // A dirty entry is written back in two steps. In a cycle without a
  // transaction its state is read through the read port, and in the next
  // cycle it goes to the state memory if the port is free. Otherwise the
  // entry stays dirty and is offered again.
  assign writeback_start = writeback_valid && !issue && !sweep && !writeback_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_stage <= 1'b0;
      writeback_stage_entry <= '0;
      writeback_stage_flow <= '0;
    end else begin
      writeback_stage <= writeback_start;
      writeback_stage_entry <= writeback_entry;
      writeback_stage_flow <= writeback_flow;
    end
  end

  logic        timer_pending;
  logic        timer_mark;
  logic        timer_update;
  logic        timer_modified;
  logic        expire_finished;
  logic        capture;
  logic        report;
  flow_state_t current;
  logic        expire_ok;
  logic        expire_held;
  logic [12:0] expire_expected;
  logic [15:0] expire_occupancy;
  logic [3:0]  expire_skip;
  logic [3:0]  expire_first_slot;
  logic [3:0]  expire_run_length;

  usr_loss_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(sweep),
    .clear_flow(init_addr[7:0]),
    .tick(tick),
    .cfg_loss_timeout(cfg_loss_timeout),
    .cfg_idle_timeout(cfg_idle_timeout),
    .now(now),
    .partial_valid(report),
    .partial_flow(report_flow),
    .drop_valid(refuse_write),
    .drop_flow(refuse_flow),
    .pending_flow(read_flow),
    .pending(timer_pending),
    .update(timer_update),
    .update_flow(update_flow),
    .update_armed(timer_mark),
    .update_clear(clear_pending),
    .update_modified(timer_modified),
    .offer_valid(offer_valid),
    .offer_expire(offer_expire),
    .offer_next_flow(offer_next_flow),
    .offer_take(issue_pass),
    .capture(capture),
    .capture_flow(update_flow),
    .capture_expected(current.expected),
    .capture_occupancy(current.occupancy),
    .capture_stamp(current.stamp),
    .capture_idle(current.cause == CAUSE_IDLE),
    .expire_finished(expire_finished),
    .expire_ok(expire_ok),
    .expire_held(expire_held),
    .expire_expected(expire_expected),
    .expire_occupancy(expire_occupancy),
    .expire_skip(expire_skip),
    .expire_first_slot(expire_first_slot),
    .expire_run_length(expire_run_length)
  );

  // Read

  logic                read_forward;
  logic                read_forward_write;

  // The entry copy is stale while an earlier transaction of the flow is in
  // the update or write stage, so their state is taken instead, the newer
  // one first. Both selects come from flow compares made at issue. The
  // report bit and the expire check are corrected for the update in the
  // same way, while the timer itself covers the write stage.
  assign read_forward = read_after_update && update_has_entry;
  assign read_forward_write = read_after_write && write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid && !sweep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_kind <= KIND_OPEN;
      update_flow <= '0;
      update_seq <= '0;
      update_next_seq <= '0;
      update_slot_bit <= '0;
      update_single <= 1'b0;
      update_done <= '0;
      update_entry <= '0;
      update_has_entry <= 1'b0;
      update_filled <= 1'b0;
      update_locate_filled <= 1'b0;
      update_next_high <= '0;
      update_next_high_plus <= '0;
      update_high_minus <= '0;
      update_pending <= 1'b0;
      update_refused <= 1'b0;
      update_cleared <= 1'b0;
      update_expire_ok <= 1'b0;
      update_cached <= '0;
    end else begin
      update_kind <= read_kind;
      update_flow <= read_flow;
      update_seq <= read_seq;
      update_next_seq <= read_seq + 13'd1;
      update_slot_bit <= 16'd1 << read_seq[3:0];
      update_single <= read_alone && !read_pending;
      update_done <= read_done;
      update_entry <= read_valid ? read_entry : '0;
      update_has_entry <= read_valid && read_has_entry;
      update_filled <= read_filled;
      update_locate_filled <= read_filled && (read_kind == KIND_OPEN || read_kind == KIND_DONE);
      update_next_high <= 9'((read_seq + 13'd1) >> 4);
      update_next_high_plus <= 9'((read_seq + 13'd1) >> 4) + 9'd1;
      update_high_minus <= read_seq[12:4] - 9'd1;
      update_pending <= read_forward && timer_update ? timer_mark : timer_pending;
      update_refused <= refuse_write && refuse_flow == read_flow;
      update_cleared <= mark_clear_write && mark_clear_flow == read_flow;
      update_expire_ok <= expire_ok && !(read_forward && commit && modified);
      if (read_forward) begin
        update_cached <= updated_state;
      end else if (read_forward_write) begin
        update_cached <= write_state;
      end else begin
        update_cached <= flow_state_t'(cache_read_state);
      end
    end
  end

  // Update

  logic [63:0] state_rdata;
  logic        refusal_seen;

  // Every transaction reads its flow's word at issue, so its read data
  // carries the refusal mark. Only a scan pass applies it, and until then
  // the flow's bit in the timer stays set, even when E moves. A mark whose
  // clear is on its way, or was written after the read, is already applied.
  logic mark_current;

  assign mark_current = state_rdata[STATE_BITS] && !update_cleared && !(mark_clear_pending && mark_clear_flow == update_flow);
  assign refusal_seen = update_kind == KIND_SCAN && mark_current;
  assign timer_mark = updated_state.armed || mark_current;

  always_comb begin
    if (update_filled) begin
      current = flow_state_t'(state_rdata[STATE_BITS-1:0]);
    end else begin
      current = update_cached;
    end
  end

  // Position of the segment against the window
  // Every step below is of log depth, because the flow maps for area and
  // would turn a subtraction or a carry across the occupancy into a ripple
  // chain. The distance checks compare the sequence number against E in
  // parts, with the upper part of the sequence number less one worked out a
  // stage early.
  //
  // For the run behind an in-order segment, the occupancy is rotated so that
  // the slot after the segment comes first. The run is then a prefix of ones,
  // its length moves E on, and the run's bits rotated back are cleared.
  typedef struct packed {
    logic        in_order;
    logic        in_window;
    logic        not_behind;
    logic        slot_taken;
    logic        run_follows;
    logic        held_after_run;
    logic [3:0]  run_length;
    logic [15:0] occupancy_after_run;
    logic [12:0] expected_after_run;
  } position_t;

  function automatic logic lower(input logic [11:0] a, input logic [11:0] b);
    logic [15:0] less;
    logic [15:0] equal;
    less = {4'd0, ~a & b};
    equal = {4'hF, ~(a ^ b)};
    for (int width = 1; width < 16; width = 2 * width) begin
      for (int i = 0; i < 16; i += 2 * width) begin
        less[i] = less[i + width] || (equal[i + width] && less[i]);
        equal[i] = equal[i + width] && equal[i];
      end
    end
    return less[0];
  endfunction

  function automatic position_t locate(input flow_state_t state, input logic [12:0] seq, input logic [15:0] slot_bit, input logic [3:0] next_low, input logic [8:0] high, input logic [8:0] high_plus, input logic [8:0] seq_high_minus);
    position_t   result;
    logic [15:0] rotated;
    logic [15:0] run;
    logic [15:0] run_back;
    logic [4:0]  run_end;

    result.in_order = seq == state.expected;
    if (seq[3:0] >= state.expected[3:0]) begin
      result.in_window = seq[12:4] == state.expected[12:4];
    end else begin
      result.in_window = seq_high_minus == state.expected[12:4];
    end
    result.not_behind = !(seq[12] ^ state.expected[12] ^ lower(seq[11:0], state.expected[11:0]));
    result.slot_taken = |(state.occupancy & slot_bit);

    rotated = 16'({state.occupancy, state.occupancy} >> next_low);
    run = rotated;
    for (int distance = 1; distance < 16; distance = 2 * distance) begin
      run = run & ((run << distance) | 16'((1 << distance) - 1));
    end
    result.run_length = '0;
    for (int i = 0; i < 15; i++) begin
      if (run[i] && !run[i + 1]) begin
        result.run_length = result.run_length | 4'(i + 1);
      end
    end
    run_back = 16'(({run, run} << next_low) >> 16);
    run_end = {1'b0, next_low} + {1'b0, result.run_length};

    result.run_follows = rotated[0];
    result.occupancy_after_run = state.occupancy & ~run_back;
    result.held_after_run = |(rotated & ~run);
    result.expected_after_run = {run_end[4] ? high_plus : high, run_end[3:0]};
    return result;
  endfunction

  // Only opens and dones use the position, so its fill select is a register
  // of its own, which halves the load on each select.
  flow_state_t located;
  position_t   position;
  logic        in_order;
  logic        in_window;
  logic        not_behind;
  logic        slot_taken;
  logic        granted_last;

  assign located = update_locate_filled ? flow_state_t'(state_rdata[STATE_BITS-1:0]) : update_cached;
  assign position = locate(located, update_seq, update_slot_bit, update_next_seq[3:0], update_next_high, update_next_high_plus, update_high_minus);
  assign in_order = position.in_order;
  assign in_window = position.in_window;
  assign not_behind = position.not_behind;
  assign slot_taken = position.slot_taken;

  // No later segment has moved E since a granted segment's own grant
  assign granted_last = located.expected == update_next_seq;

  // Cut-through decision
  // The ingress tells whether any other channel was inside a segment when the
  // header came. A segment that ended before it, even one whose done has not
  // come yet, cannot put its beats between those of the granted segment, but
  // if it is of the same flow it is not yet in the occupancy, so
  // update_single also says that no such segment was counted at the read.
  logic extractor_free;

  assign extractor_free = ex_ct_ready && (!ex_ct_busy || ex_ct_flow == update_flow) && release_count == '0 && !run_active;

  assign cut_through_ok = cfg_cut_through && current.synced && in_order && current.occupancy == 16'd0 && update_single && extractor_free && alloc_valid;

  // Decision
  flow_state_t next_state;
  logic        grant;
  logic        release_push;
  release_t    release_entry;
  logic        chain_push;
  logic        hold;
  logic        run_start;
  logic [3:0]  run_first_slot;
  logic [3:0]  run_length;
  logic        run_first_gap;
  logic        late_drop;
  logic        window_drop;
  logic        gap_skip;
  logic        resync;
  logic        idle_flush;
  logic        applied;

  // Transactions behind a run are cancelled, and a cancelled done is
  // replayed once the run has been read, so that its slot write and release
  // come after the run's.
  assign commit = update_valid && update_has_entry && !(run_active && update_kind != KIND_OPEN);

  always_comb begin
    next_state = current;
    modified = 1'b0;
    grant = 1'b0;
    release_push = 1'b0;
    chain_push = 1'b0;
    hold = 1'b0;
    run_start = 1'b0;
    run_first_slot = update_next_seq[3:0];
    run_length = position.run_length;
    run_first_gap = 1'b0;
    clear_pending = 1'b0;
    late_drop = 1'b0;
    window_drop = 1'b0;
    gap_skip = 1'b0;
    resync = 1'b0;
    idle_flush = 1'b0;
    applied = 1'b0;

    case (update_kind)
      KIND_OPEN: begin
        if (cut_through_ok) begin
          grant = 1'b1;
          modified = 1'b1;
          next_state.expected = update_next_seq;
          next_state.armed = 1'b0;
          next_state.drop_seen = 1'b0;
          release_push = 1'b1;
          clear_pending = 1'b1;
        end
      end

      KIND_DONE: begin
        modified = 1'b1;
        if (update_done.cut_through) begin
          // A cut-through segment dropped while it streamed. E moved on at its
          // header, and the extractor heard of the drop from the ingress. The
          // done acts only while E still stands just past the segment, because
          // a later segment that moved E since has taken over the timer.
          modified = 1'b0;
          if (granted_last) begin
            clear_pending = 1'b1;
            if (update_done.status == STATUS_NOCELL) begin
              modified = 1'b1;
              next_state = arm_for_loss(current, CAUSE_DROP, now);
              next_state.drop_seen = 1'b1;
            end
          end
        end else if (update_done.status == STATUS_NOCELL) begin
          next_state = arm_for_loss(current, CAUSE_DROP, now);
          next_state.drop_seen = 1'b1;
        end else if (update_done.status != STATUS_OK) begin
          modified = 1'b0;
        end else if (!current.synced) begin
          resync = 1'b1;
          next_state.synced = 1'b1;
          next_state.expected = update_next_seq;
          next_state.occupancy = '0;
          next_state.armed = 1'b0;
          next_state.drop_seen = 1'b0;
          release_push = 1'b1;
          clear_pending = 1'b1;
        end else if (in_order) begin
          release_push = 1'b1;
          next_state.expected = position.expected_after_run;
          next_state.occupancy = position.occupancy_after_run;
          next_state.drop_seen = 1'b0;
          if (position.held_after_run) begin
            next_state.armed = 1'b1;
            next_state.cause = CAUSE_GAP;
            next_state.stamp = now;
          end else begin
            next_state.armed = 1'b0;
          end
          run_start = position.run_follows;
          clear_pending = 1'b1;
        end else if (in_window && !slot_taken) begin
          hold = 1'b1;
          next_state = arm_for_loss(current, CAUSE_GAP, now);
          next_state.occupancy = current.occupancy | update_slot_bit;
        end else if (in_window) begin
          chain_push = 1'b1;
          late_drop = 1'b1;
          modified = 1'b0;
        end else if (not_behind) begin
          chain_push = 1'b1;
          window_drop = 1'b1;
          next_state = arm_for_loss(current, CAUSE_DROP, now);
          next_state.drop_seen = 1'b1;
        end else begin
          chain_push = 1'b1;
          late_drop = 1'b1;
          next_state = arm_for_loss(current, CAUSE_DROP, now);
          next_state.drop_seen = 1'b1;
        end
      end

      // A segment refused at the ingress is applied here as a NOCELL drop. Its
      // mark is not cleared when E moves, because the dones that move E may
      // be of segments that ended before it. A marked flow that is not armed
      // has an unfinished-frame report waiting.
      KIND_SCAN: begin
        applied = update_pending && !current.armed && current.synced;
        if (refusal_seen) begin
          modified = 1'b1;
          next_state = arm_for_loss(current, CAUSE_DROP, now);
          next_state.drop_seen = 1'b1;
        end else if (applied) begin
          modified = 1'b1;
          next_state.armed = 1'b1;
          next_state.cause = CAUSE_IDLE;
          next_state.stamp = now;
        end
      end

      default: begin
        if (update_expire_ok) begin
          modified = 1'b1;
          if (expire_held) begin
            gap_skip = 1'b1;
            next_state.expected = expire_expected;
            next_state.occupancy = expire_occupancy;
            run_start = 1'b1;
            run_first_slot = expire_first_slot;
            run_length = expire_run_length;
            run_first_gap = 1'b1;
            next_state.drop_seen = 1'b0;
            if (expire_occupancy != 16'd0) begin
              next_state.stamp = now;
              next_state.cause = CAUSE_GAP;
            end else begin
              next_state.armed = 1'b0;
            end
          end else begin
            // A quiet flow keeps its place unless it has lost segments.
            idle_flush = current.cause == CAUSE_IDLE;
            next_state.armed = 1'b0;
            next_state.synced = current.synced && !current.drop_seen;
            next_state.drop_seen = 1'b0;
            release_push = 1'b1;
          end
        end
      end
    endcase
  end

  // The release's content follows from the transaction alone, and only its
  // push waits for the decision.
  always_comb begin
    release_entry.flow = update_flow;
    release_entry.segment = update_kind != KIND_EXPIRE;
    release_entry.head = update_kind == KIND_DONE ? update_done.head : '0;
    release_entry.gap = update_kind == KIND_EXPIRE || (update_kind == KIND_DONE && !current.synced);
    release_entry.ct = update_kind == KIND_OPEN;
  end

  assign updated_state = commit ? next_state : current;

  // Write stage
  // The entry is written a cycle after the update from these registers, which
  // keeps the decision logic off the entries' inputs. A fill is written even
  // when its transaction changes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= '0;
      write_dirty <= 1'b0;
    end else begin
      write_valid <= update_valid && update_has_entry && !sweep;
      write_entry <= update_valid && update_has_entry ? update_entry : '0;
      write_dirty <= commit && modified;
    end
  end

  logic write_clk;

  usr_clock_gate u_write_gate (
    .clk(clk),
    .enable(update_valid && update_has_entry),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_state <= updated_state;
  end
  assign timer_update = commit && (modified || clear_pending || update_kind == KIND_SCAN);
  assign timer_modified = commit && modified;
  assign expire_finished = update_valid && update_kind == KIND_EXPIRE;
  assign capture = update_valid && update_kind == KIND_SCAN && commit && !applied && !refusal_seen && current.armed;

  // Cut-through answer and counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_grant_valid <= 1'b0;
      ct_grant <= 1'b0;
      ct_pinned <= 1'b0;
      count_late_drop <= 1'b0;
      count_window_drop <= 1'b0;
      count_gap_skip <= 1'b0;
      count_gap_skip_amount <= '0;
      count_resync <= 1'b0;
      count_idle_flush <= 1'b0;
    end else begin
      ct_grant_valid <= update_valid && update_kind == KIND_OPEN;
      ct_grant <= commit && grant;
      ct_pinned <= update_has_entry;
      count_late_drop <= commit && late_drop;
      count_window_drop <= commit && window_drop;
      count_gap_skip <= commit && gap_skip;
      count_gap_skip_amount <= 13'(expire_skip);
      count_resync <= commit && resync;
      count_idle_flush <= commit && idle_flush;
    end
  end

  // Replay of cancelled dones
  logic  replay_push;
  done_t replay_entry;

  always_comb begin
    replay_entry = update_done;
    replay_entry.flow = update_flow;
    replay_entry.seq = update_seq;
  end

  assign replay_push = update_valid && update_kind == KIND_DONE && run_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_held <= '0;
      replay_queue[0] <= '0;
      replay_queue[1] <= '0;
    end else if (sweep) begin
      replay_held <= '0;
    end else if (replay_push) begin
      replay_queue[replay_held[0]] <= replay_entry;
      replay_held <= {replay_held[0], 1'b1};
    end else if (issue_replay) begin
      replay_queue[0] <= replay_queue[1];
      replay_held <= {1'b0, replay_held[1]};
    end
  end

  // Stored segments in flight
  // A stored segment is counted on its flow's cache entry, which its pin
  // holds, from the answer to its open until its done is taken. An open
  // samples the count in the read stage. An open two transactions ahead has
  // not reached the count by then, and a done cancelled behind a run has
  // already left it, so both are added there. An open one transaction ahead
  // came a beat before this header and fails the channel check anyway.
  // Opens that found no entry are counted together and stop every grant.
  // up to 2 x CHANNELS + 6 segments, as for the pins
  localparam int PENDING_BITS = $clog2(2 * CHANNELS + 7);

  logic                    stored_open;
  logic                    settle_valid;
  logic                    settle_pinned;
  logic [PENDING_BITS-1:0] stored_count [ENTRIES];
  logic [ENTRIES-1:0]      stored_any;
  logic [PENDING_BITS-1:0] unpinned_count;
  logic                    replay_pending;

  assign stored_open = ct_grant_valid && !ct_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_valid <= 1'b0;
      settle_pinned <= 1'b0;
    end else begin
      settle_valid <= done_take && !done_queue[0].cut_through && !sweep;
      settle_pinned <= done_queue[0].pinned;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpinned_count <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        stored_count[i] <= '0;
      end
    end else if (sweep) begin
      unpinned_count <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        stored_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (stored_open && ct_pinned && write_entry[i] && !(settle_valid && settle_pinned && unpin_entry[i])) begin
          stored_count[i] <= stored_count[i] + 1'b1;
        end else if (settle_valid && settle_pinned && unpin_entry[i] && !(stored_open && ct_pinned && write_entry[i])) begin
          stored_count[i] <= stored_count[i] - 1'b1;
        end
      end
      unpinned_count <= unpinned_count + PENDING_BITS'(stored_open && !ct_pinned) - PENDING_BITS'(settle_valid && !settle_pinned);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stored_any[i] = stored_count[i] != '0;
    end
  end

  assign replay_pending = (replay_push && read_after_update) || (replay_held[0] && replay_queue[0].flow == read_flow) || (replay_held[1] && replay_queue[1].flow == read_flow);
  assign read_pending = |(read_entry & stored_any) || unpinned_count != '0 || (read_after_write && stored_open) || replay_pending;

  // Next b-side flow, following the updates of the replay queue and the
  // done buffer below
  logic       replay_next;
  logic [7:0] replay_next_flow;
  logic       done_next;
  logic [7:0] done_next_flow;

  assign replay_next = !sweep && (replay_push || (issue_replay ? replay_held[1] : replay_held[0]));
  assign done_next = !sweep && (done_accept && !done_take ? 1'b1 : done_take && !done_accept ? done_held[1] : done_held[0]);

  always_comb begin
    if (replay_push && !replay_held[0]) begin
      replay_next_flow = update_flow;
    end else if (!replay_push && issue_replay) begin
      replay_next_flow = replay_queue[1].flow;
    end else begin
      replay_next_flow = replay_queue[0].flow;
    end
    if (done_accept && (done_take ? !done_held[1] : !done_held[0])) begin
      done_next_flow = seg_done_flow;
    end else if (done_take) begin
      done_next_flow = done_queue[1].flow;
    end else begin
      done_next_flow = done_queue[0].flow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_flow <= '0;
    end else if (replay_next) begin
      other_flow <= replay_next_flow;
    end else if (done_next) begin
      other_flow <= done_next_flow;
    end else begin
      other_flow <= offer_next_flow;
    end
  end

  // Runs of held segments
  // Slot s of flow f is bits [16*s[1:0] +: 16] of word {f, s[3]} in slot
  // memory s[2], so consecutive groups of four slots alternate between the
  // two memories and a run reads both in the same cycle.

  logic       run_starting;
  logic [7:0] run_flow;
  logic [3:0] run_slot;
  logic [3:0] run_left;
  logic       run_first;
  logic       run_gap;
  logic [1:0] slot_loaded;
  logic [1:0] slot_arriving;
  logic [1:0] slot_loaded_high;
  logic [1:0] run_read;
  logic [1:0] run_read_high;
  logic       run_macro;
  logic       run_emit;
  logic [8:0] run_head;
  logic       release_full;
  logic [63:0] slot_rdata [2];

  assign run_macro = run_slot[2];
  assign release_full = release_count == RELEASE_COUNT_BITS'(RELEASE_DEPTH);
  assign run_emit = run_active && !run_starting && slot_loaded[run_macro] && slot_loaded_high[run_macro] == run_slot[3] && !release_full;
  assign run_head = slot_rdata[run_macro][16 * run_slot[1:0] +: 9];

  always_comb begin
    run_read = 2'b00;
    run_read_high = 2'b00;
    if (run_starting) begin
      run_read = 2'b11;
      run_read_high[run_macro] = run_slot[3];
      run_read_high[!run_macro] = run_slot[3] ^ run_slot[2];
    end else if (run_emit && run_slot[1:0] == 2'd3 && run_left > 4'd5) begin
      run_read[run_macro] = 1'b1;
      run_read_high[run_macro] = !run_slot[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_starting <= 1'b0;
      run_flow <= '0;
      run_slot <= '0;
      run_left <= '0;
      run_first <= 1'b0;
      run_gap <= 1'b0;
    end else if (sweep) begin
      run_active <= 1'b0;
      run_starting <= 1'b0;
    end else if (commit && run_start) begin
      run_active <= 1'b1;
      run_starting <= 1'b1;
      run_flow <= update_flow;
      run_slot <= run_first_slot;
      run_left <= run_length;
      run_first <= 1'b1;
      run_gap <= run_first_gap;
    end else begin
      run_starting <= 1'b0;
      if (run_emit) begin
        run_slot <= run_slot + 1'b1;
        run_left <= run_left - 1'b1;
        run_first <= 1'b0;
        if (run_left == 4'd1) begin
          run_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_loaded <= '0;
      slot_arriving <= '0;
      slot_loaded_high <= '0;
    end else begin
      slot_arriving <= run_read;
      for (int m = 0; m < 2; m++) begin
        if (run_read[m]) begin
          slot_loaded[m] <= 1'b0;
          slot_loaded_high[m] <= run_read_high[m];
        end else if (slot_arriving[m]) begin
          slot_loaded[m] <= 1'b1;
        end
      end
    end
  end

  // Slot writes of held segments, one cycle after the decision
  logic       slot_write;
  logic [7:0] slot_write_flow;
  logic [3:0] slot_write_slot;
  logic [8:0] slot_write_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_write_flow <= '0;
      slot_write_slot <= '0;
      slot_write_head <= '0;
    end else begin
      slot_write <= commit && hold;
      slot_write_flow <= update_flow;
      slot_write_slot <= update_seq[3:0];
      slot_write_head <= update_done.head;
    end
  end

  // Release queue

  release_t   release_queue [RELEASE_DEPTH];
  logic [RELEASE_DEPTH-1:0] release_held;
  logic [RELEASE_INDEX_BITS-1:0] release_write_index;
  logic       release_in;
  release_t   release_in_entry;
  logic       release_out;

  assign release_in = (commit && release_push) || run_emit;

  always_comb begin
    if (run_emit) begin
      release_in_entry.flow = run_flow;
      release_in_entry.segment = 1'b1;
      release_in_entry.head = run_head;
      release_in_entry.gap = run_first && run_gap;
      release_in_entry.ct = 1'b0;
    end else begin
      release_in_entry = release_entry;
    end
  end

  // Unfinished-frame reports
  // A report is dropped while a release of its flow is still on its way to
  // the extractor, or was handed over in the cycle of the report or the one
  // before, since the frame may yet end in that segment. The extractor in turn
  // reports only when no released segment of the flow waits in its own list,
  // and reports again once it has consumed the later one.
  logic [RELEASE_DEPTH-1:0] release_of_reported;

  // Each entry is checked in place against its own held flag, which needs
  // no rotation of the queue.
  always_comb begin
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      release_of_reported[i] = release_held[i] && release_queue[i].flow == report_flow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_waiting <= 1'b0;
      report_flow <= '0;
      handed_over <= 1'b0;
      handed_flow <= '0;
      handed_before <= 1'b0;
      handed_before_flow <= '0;
    end else begin
      report_waiting <= ex_partial_valid && !sweep;
      report_flow <= ex_partial_flow;
      handed_over <= release_out;
      handed_flow <= rel_flow;
      handed_before <= handed_over;
      handed_before_flow <= handed_flow;
    end
  end

  assign report = report_waiting && !(|release_of_reported) && !(handed_over && handed_flow == report_flow) && !(handed_before && handed_before_flow == report_flow) && !(run_active && run_flow == report_flow);

  // The extractor sees the head of the queue from a register of its own, so
  // the 32-way select stays inside the window. On a pop the register loads
  // the next entry, or the entry pushed in the same cycle when the queue
  // held only one. The next entry is picked by a one-hot pointer, which
  // keeps the select's fanout off a binary decode.
  release_t                 release_front;
  release_t                 release_second;
  logic [RELEASE_DEPTH-1:0] release_next_select;

  always_comb begin
    release_second = '0;
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      release_second = release_second | (release_queue[i] & {$bits(release_t){release_next_select[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_front <= '0;
      release_next_select <= RELEASE_DEPTH'(2);
    end else if (sweep) begin
      release_next_select <= RELEASE_DEPTH'(2);
    end else begin
      if (release_out) begin
        release_front <= release_count == RELEASE_COUNT_BITS'(1) ? release_in_entry : release_second;
        release_next_select <= {release_next_select[RELEASE_DEPTH-2:0], release_next_select[RELEASE_DEPTH-1]};
      end else if (release_count == '0) begin
        release_front <= release_in_entry;
      end
    end
  end

  logic [RELEASE_COUNT_BITS-1:0] release_count_up;
  logic [RELEASE_COUNT_BITS-1:0] release_count_down;

  assign release_count_up = release_count + 1'b1;
  assign release_count_down = release_count - 1'b1;
  assign rel_valid = release_count != '0;
  assign rel_flow = release_front.flow;
  assign rel_segment = release_front.segment;
  assign rel_head = release_front.head;
  assign rel_gap = release_front.gap;
  assign rel_ct = release_front.ct;
  assign release_out = rel_valid && rel_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      release_held <= '0;
      release_write_index <= '0;
    end else if (sweep) begin
      release_count <= '0;
      release_held <= '0;
      release_write_index <= '0;
    end else begin
      // The entry that leaves sits just before the one-hot next select.
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        if (release_in && release_write_index == RELEASE_INDEX_BITS'(i)) begin
          release_held[i] <= 1'b1;
        end else if (release_out && release_next_select[(i + 1) % RELEASE_DEPTH]) begin
          release_held[i] <= 1'b0;
        end
      end
      if (release_in) begin
        release_write_index <= release_write_index + 1'b1;
      end
      // rel_ready only picks among counts worked out from registers
      if (release_in && !release_out) begin
        release_count <= release_count_up;
      end else if (release_out && !release_in) begin
        release_count <= release_count_down;
      end
    end
  end

  // Each entry has its own clock gate and holds no reset, since
  // release_held says which entries are live. The entry under the write
  // index loads in every cycle whether or not a release comes, which keeps
  // the decision off the gate's enable.
  for (genvar i = 0; i < RELEASE_DEPTH; i++) begin : g_release_entry
    logic entry_clk;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(!release_full && release_write_index == RELEASE_INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    release_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= release_in_entry;
    end

    assign release_queue[i] = stored;
  end

  // Chain returns of dropped segments

  // A return leaves the queue a cycle after the buffer manager takes it, so
  // that free_ready, which comes from across the buffer's arbitration, ends
  // at a single flop.
  chain_t     chain_queue [FREE_DEPTH];
  logic [1:0] chain_read_index;
  logic [1:0] chain_write_index;
  logic       chain_in;
  logic       chain_out;

  assign chain_in = commit && chain_push;
  assign free_req = chain_count != 3'd0 && !chain_out;
  assign free_head = chain_queue[chain_read_index].head;
  assign free_tail = chain_queue[chain_read_index].tail;
  assign free_cells = 10'(chain_queue[chain_read_index].cells);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= 1'b0;
    end else begin
      chain_out <= free_req && free_ready && !sweep;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_count <= '0;
      chain_read_index <= '0;
      chain_write_index <= '0;
    end else if (sweep) begin
      chain_count <= '0;
      chain_read_index <= '0;
      chain_write_index <= '0;
    end else begin
      if (chain_in) begin
        chain_write_index <= chain_write_index + 1'b1;
      end
      if (chain_out) begin
        chain_read_index <= chain_read_index + 1'b1;
      end
      chain_count <= chain_count + 3'(chain_in) - 3'(chain_out);
    end
  end

  // As in the release queue, the entry under the write index loads in every
  // cycle while there is room.
  for (genvar i = 0; i < FREE_DEPTH; i++) begin : g_chain_entry
    logic entry_clk;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(!sweep && chain_count != 3'(FREE_DEPTH) && chain_write_index == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    chain_t stored;

    always_ff @(posedge entry_clk) begin
      stored.head <= update_done.head;
      stored.tail <= update_done.tail;
      stored.cells <= update_done.cells;
    end

    assign chain_queue[i] = stored;
  end

  // Memories

  logic        state_req;
  logic        state_write;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;

  // Refusal marks
  // A refused segment sets bit 51 of its flow's word with a masked write, and
  // the scan pass that applies it clears the bit again. The clear is dropped
  // when a refusal of the same flow came after the scan read the word, since
  // that refusal set the bit anew and the next sweep applies it. Write-backs
  // leave the bit alone.
  logic       mark_clear_request;

  assign mark_clear_request = commit && refusal_seen && !update_refused && !(refuse_write && refuse_flow == update_flow);
  assign mark_clear_write = mark_clear_pending && !sweep && !open_issue && !refuse_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_clear_pending <= 1'b0;
      mark_clear_flow <= '0;
    end else if (sweep) begin
      mark_clear_pending <= 1'b0;
    end else if (mark_clear_request && (!mark_clear_pending || mark_clear_write)) begin
      mark_clear_pending <= 1'b1;
      mark_clear_flow <= update_flow;
    end else if (mark_clear_write || (refuse_write && refuse_flow == mark_clear_flow)) begin
      mark_clear_pending <= 1'b0;
    end
  end

  // The sweep clears every flow to unsynchronised and unarmed. The port is
  // given out from registered state alone, so it waits for no cache lookup.
  // Every open reads its flow's word, whether it hits or not, and so does
  // the transaction on the other side of the lookup whenever it could issue
  // but for the lookup. A write-back, once read out, has the port before
  // that read, and the issue logic holds back everything but an open
  // meanwhile.
  logic other_read;

  assign writeback_write = writeback_stage && !sweep && !open_issue && !refuse_write && !mark_clear_write;
  assign other_read = replay_waiting ? pipe_free && others_in_flight == 2'd0 : done_held[0] ? (done_quiet ? pipe_open : pipe_free) : offer_valid && (offer_expire ? pipe_free : pipe_open);
  assign state_req = (sweep && !init_addr[8]) || open_issue || refuse_write || mark_clear_write || writeback_write || other_read;
  assign state_write = sweep || refuse_write || mark_clear_write || writeback_write;

  always_comb begin
    state_wdata = '0;
    state_wmask = '1;
    if (sweep) begin
      state_addr = init_addr[7:0];
    end else if (open_issue) begin
      state_addr = open_flow;
    end else if (refuse_write) begin
      state_addr = refuse_flow;
      state_wdata[STATE_BITS] = 1'b1;
      state_wmask = 64'(1) << STATE_BITS;
    end else if (mark_clear_write) begin
      state_addr = mark_clear_flow;
      state_wmask = 64'(1) << STATE_BITS;
    end else if (writeback_stage) begin
      state_addr = writeback_stage_flow;
      state_wdata[STATE_BITS-1:0] = cache_read_state;
      state_wmask = {{(64 - STATE_BITS){1'b0}}, {STATE_BITS{1'b1}}};
    end else begin
      state_addr = match_b_flow;
    end
  end

  usr_sram #(
    .WORDS(256),
    .WIDTH(64),
    .ADDR_BITS(8)
  ) u_state_ram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(state_req),
    .write(state_write),
    .addr(state_addr),
    .wdata(state_wdata),
    .wmask(state_wmask),
    .rdata(state_rdata),
    .bist(bist),
    .bist_select(bist_select[2]),
    .bist_fail(bist_fail[2])
  );

  logic [1:0]  slot_req;
  logic [1:0]  slot_write_here;
  logic [8:0]  slot_addr [2];
  logic [63:0] slot_wdata;
  logic [63:0] slot_wmask;

  assign slot_wdata = {4{7'd0, slot_write_head}};
  assign slot_wmask = 64'hFFFF << {slot_write_slot[1:0], 4'd0};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      slot_write_here[m] = slot_write && slot_write_slot[2] == 1'(m);
      slot_req[m] = slot_write_here[m] || run_read[m];
      if (slot_write_here[m]) begin
        slot_addr[m] = {slot_write_flow, slot_write_slot[3]};
      end else begin
        slot_addr[m] = {run_flow, run_read_high[m]};
      end
    end
  end

  usr_sram #(
    .WORDS(512),
    .WIDTH(64),
    .ADDR_BITS(9)
  ) u_slot_ram0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(slot_req[0]),
    .write(slot_write_here[0]),
    .addr(slot_addr[0]),
    .wdata(slot_wdata),
    .wmask(slot_wmask),
    .rdata(slot_rdata[0]),
    .bist(bist),
    .bist_select(bist_select[0]),
    .bist_fail(bist_fail[0])
  );

  usr_sram #(
    .WORDS(512),
    .WIDTH(64),
    .ADDR_BITS(9)
  ) u_slot_ram1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(slot_req[1]),
    .write(slot_write_here[1]),
    .addr(slot_addr[1]),
    .wdata(slot_wdata),
    .wmask(slot_wmask),
    .rdata(slot_rdata[1]),
    .bist(bist),
    .bist_select(bist_select[1]),
    .bist_fail(bist_fail[1])
  );

endmodule
