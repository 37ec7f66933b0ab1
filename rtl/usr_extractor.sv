// Frame extractor
//
// The front end takes the window manager's releases in order and keeps each
// flow's state word current: where its bytes are queued, where its last
// complete frame ends, and the frame it is in the middle of. Flows with
// complete frames wait in a ready set, and the back end takes them one at a
// time, fetching their cells and realigning the frames onto the output. The
// two halves share the state memory and the read, link and return ports, and
// each keeps its copy of a flow current from the other's state writes.
module usr_extractor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bist_active,
  input  logic               init_active,
  input  logic [8:0]         init_addr,
  // sweep or BIST, which leaves every part idle and empty
  input  logic               clear,
  input  logic               tick,
  input  logic [15:0]        cfg_ct_wait_next,
  // releases from the window manager
  input  logic               rel_valid,
  output logic               rel_ready,
  input  logic [7:0]         rel_flow,
  input  logic               rel_segment,
  input  logic [8:0]         rel_head,
  input  logic               rel_gap,
  input  logic               rel_ct,
  // idle frame tracking and cut-through
  output logic               ex_partial_valid,
  output logic [7:0]         ex_partial_flow,
  output logic               ex_ct_ready,
  output logic               ex_ct_busy,
  output logic [7:0]         ex_ct_flow,
  input  logic               ct_beat_valid,
  input  logic [8:0]         ct_beat_cell,
  input  logic [2:0]         ct_beat_word,
  input  logic [7:0]         ct_beat_bank,
  input  logic [3:0]         ct_beat_bytes,
  input  logic               ct_beat_last,
  input  logic               ct_beat_fail,
  input  logic [63:0]        ct_beat_data,
  // word store read port
  output logic               ex_read_req,
  output logic [8:0]         ex_read_cell,
  output logic [7:0]         ex_read_banks,
  input  logic [7:0]         ex_read_granted,
  input  logic [63:0]        ex_read_data [8],
  // buffer manager
  output logic               ex_link_req,
  output logic [8:0]         ex_link_cell,
  output logic               ex_link_follow,
  output logic [8:0]         ex_link_stop,
  input  logic               ex_link_grant,
  input  logic [15:0]        ex_link_data,
  output logic               ex_chain_req,
  output logic [8:0]         ex_chain_tail,
  output logic [8:0]         ex_chain_next,
  input  logic               ex_chain_grant,
  output logic               free_req,
  output logic [8:0]         free_head,
  output logic [8:0]         free_tail,
  output logic [9:0]         free_cells,
  input  logic               free_ready,
  // packet output
  output logic [63:0]        m_axis_tdata,
  output logic [7:0]         m_axis_tkeep,
  output logic               m_axis_tlast,
  output logic [8:0]         m_axis_tuser,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  // counter pulses
  output logic               count_frames_out,
  output logic               count_frame_drop,
  output logic               count_frame_error,
  output logic               count_frame_abort,
  // memory BIST
  input  usr_pkg::bist_bus_t bist,
  input  logic [0:0]         bist_select,
  output logic [0:0]         bist_fail
);

  import usr_extract_pkg::*;

  // The fields of a state word that a job starts from
  typedef struct packed {
    position_t  head;
    logic       head_at_end;
    position_t  ready;
    logic [8:0] tail;
    logic [1:0] partial;
  } job_fields_t;

  // ---------------------------------------------------------------------------
  // Signals between the parts

  // front end
  logic        fe_state_read;
  logic        fe_state_write;
  logic [7:0]  fe_flow;
  logic [7:0]  fe_front_flow;
  flow_state_t fe_wdata;
  logic        fe_state_grant;
  logic        fe_state_arrived;
  logic        pre_state_read;
  logic [7:0]  pre_state_flow;
  logic        pre_state_grant;
  logic        pre_state_arrived;
  logic        pre_read_request;
  logic        pre_read_grant;
  logic        fe_make_ready;
  logic        fe_read_request;
  logic [8:0]  fe_read_cell;
  logic [7:0]  fe_read_banks;
  logic        fe_read_live;
  logic        fe_read_grant;
  logic        fe_link_request;
  logic [8:0]  fe_link_cell;
  logic        fe_link_grant;
  logic        fe_link_arrived;
  logic        fe_chain_request;
  logic [8:0]  fe_chain_tail;
  logic [8:0]  fe_chain_next;
  logic        fe_chain_grant;
  logic        fe_free_request;
  logic [8:0]  fe_free_head;
  logic [8:0]  fe_free_tail;
  logic [9:0]  fe_free_count;
  logic        fe_free_ready;
  logic        fe_holding;
  logic        fe_holding_cut;
  logic        fe_back_owns;
  logic        fe_ahead_own;
  logic        fe_live_carries;
  logic        live_request;
  logic [7:0]  live_flow;
  logic        live_taken;
  logic        streaming;
  logic        flow_lost;
  logic        live_after_valid;
  logic [8:0]  live_after;
  logic [8:0]  live_head;
  logic        live_continues;
  logic [5:0]  live_head_index;
  logic        segment_fail;
  logic        segment_complete;
  logic        abort_request;
  logic        abort_done;
  logic        spec_take;
  logic        spec_valid;
  logic [7:0]  spec_flow;
  logic [2:0]  spec_id;
  logic        spec_confirm;
  logic        spec_cancel;
  logic        run_confirm;
  logic        cleared_valid;
  logic [2:0]  cleared_id;
  logic        back_streaming;
  logic [2:0]  run_id;
  logic        run_header_valid;
  logic [15:0] run_header;
  logic        run_length_valid;
  logic [11:0] run_length;
  logic [2:0]  next_id_after;
  logic        next_header_valid;
  logic [15:0] next_header;
  logic        next_length_valid;
  logic        own_length_valid;
  logic [11:0] own_length;
  logic [8:0]  own_tail;
  logic [8:0]  own_head;

  // monitor
  logic        segment_valid;
  logic [2:0]  segment_id;
  logic        segment_next_valid;
  logic [2:0]  segment_next_id;
  logic [8:0]  segment_head;
  logic [8:0]  segment_cell;
  logic [5:0]  segment_index;
  logic [8:0]  segment_beats;
  logic        segment_ended;
  logic        segment_broken;
  logic        segment_dropped;
  logic [3:0]  segment_last_bytes;
  logic        starting_now;
  logic [2:0]  starting_id;
  logic [8:0]  starting_cell;
  logic        dropping_now;
  logic        advancing_now;
  logic [2:0]  own_id;
  logic        own_id_load;
  logic [2:0]  own_id_loaded;
  logic        before_valid;
  logic        before_broken;
  logic [8:0]  before_head;
  logic [8:0]  before_cell;
  logic [5:0]  before_index;
  logic [8:0]  before_beats;
  logic [3:0]  before_last_bytes;

  // scheduler and fetcher
  logic        job_valid;
  logic [7:0]  job_flow;
  job_fields_t job_state;
  logic        job_live;
  logic        job_take;
  logic        fetch_read_request;
  logic [8:0]  fetch_read_cell;
  logic [7:0]  fetch_read_banks;
  logic [1:0]  fetch_read_slot;
  logic        fetch_read_grant;
  logic        fetch_link_request;
  logic [8:0]  fetch_link_cell;
  logic        fetch_link_grant;
  logic        fetch_link_arrived;
  logic        fetch_follow;
  logic [8:0]  fetch_follow_stop;
  logic        fetch_reads_pending;
  logic        fetch_owner_valid;
  logic [7:0]  fetch_owner_flow;
  logic        fetch_quiet;
  logic        fetch_live;
  logic        fetch_owner_spec;
  logic        fetch_following;
  logic        fetch_stopped;
  logic        fetch_parked;
  logic        fe_back_parked;

  // realigner
  logic        slot_space;
  logic [1:0]  slot_next;
  logic        open_valid;
  logic [8:0]  open_cell;
  logic [5:0]  open_first;
  logic        open_live;
  logic        open_writing;
  logic        open_job;
  logic        open_spec;
  logic        open_far;
  logic        close_valid;
  logic [1:0]  close_slot;
  logic [6:0]  close_end;
  logic [1:0]  fetch_slot;
  logic        fill_valid;
  logic [1:0]  fill_slot;
  logic [7:0]  fill_mask;
  logic        job_push;
  logic [7:0]  job_push_flow;
  position_t   job_push_head;
  logic        job_push_live;
  position_t   job_push_ready;
  logic [1:0]  job_push_partial;
  logic        job_push_spec;
  logic        job_space;
  logic        bytes_valid;
  logic [15:0] bytes_total;
  logic        job_over;
  logic [7:0]  job_over_flow;
  logic        job_over_live;
  logic        held;
  logic [7:0]  held_flow;
  logic        live_frame;
  logic        fe_stop;
  logic        fe_drop;
  logic        commit_request;
  logic [7:0]  commit_flow;
  flow_state_t commit_state;
  logic        commit_requeue;
  logic        commit_grant;
  logic        re_free_request;
  logic [8:0]  re_free_head;
  logic [8:0]  re_free_tail;
  logic [9:0]  re_free_count;
  logic        re_free_ready;
  logic        re_busy;
  logic        re_owner_valid [3];
  logic [7:0]  re_owner_flow [3];

  // ---------------------------------------------------------------------------
  // Release queue
  // Releases wait in two registers, so that rel_ready is a flop and the front
  // end takes its next release from here.

  logic        take_valid;
  logic        take_ready;
  logic        take_ready_base;
  logic [7:0]  take_flow;
  logic        take_segment;
  logic [8:0]  take_head;
  logic        take_gap;
  logic        take_ct;
  logic        release_push;
  logic        release_pop;
  logic [1:0]  release_count;
  logic [19:0] release_entry [2];
  logic        taken;
  logic [7:0]  taken_flow;
  logic        partial_valid;
  logic        partial_later;

  assign rel_ready = release_count != 2'd2 && !clear;
  assign release_push = rel_valid && rel_ready;
  assign release_pop = take_valid && take_ready;
  assign take_valid = release_count != 2'd0 && !clear;
  assign {take_flow, take_segment, take_head, take_gap, take_ct} = release_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      taken <= 1'b0;
    end else if (clear) begin
      release_count <= '0;
      taken <= 1'b0;
    end else begin
      release_count <= release_count + 2'(release_push) - 2'(release_pop);
      taken <= release_pop;
    end
  end

  // An unfinished-frame report is dropped while a later release of its flow
  // waits here or has just been taken, because the frame may yet end in it.
  // The window manager drops it for releases it handed over since.
  assign partial_later = (release_count != 2'd0 && release_entry[0][19:12] == ex_partial_flow)
                         || (release_count == 2'd2 && release_entry[1][19:12] == ex_partial_flow)
                         || (taken && taken_flow == ex_partial_flow);
  assign ex_partial_valid = partial_valid && !partial_later;

  always_ff @(posedge clk) begin
    logic [1:0] kept;
    kept = release_pop ? release_count - 2'd1 : release_count;
    taken_flow <= take_flow;
    if (release_pop) begin
      release_entry[0] <= release_entry[1];
    end
    if (release_push) begin
      release_entry[kept[0]] <= {rel_flow, rel_segment, rel_head, rel_gap, rel_ct};
    end
  end

  // ---------------------------------------------------------------------------
  // State memory port
  // One access a cycle: the back end's write ends a job and comes first, then
  // the front end's write, its read, and the scheduler's read.

  logic        state_req;
  logic        state_write;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_wmask;
  logic [63:0] state_rdata;
  logic        scheduler_read;
  logic [7:0]  scheduler_flow;
  logic        scheduler_grant;
  logic        back_write;
  logic        front_write;
  logic        front_read;

  assign back_write = commit_request && !clear;
  assign front_write = fe_state_write && !back_write && !clear;
  assign front_read = fe_state_read && !back_write && !front_write && !clear;
  assign pre_state_grant = pre_state_read && !back_write && !front_write && !fe_state_read && !clear;
  assign scheduler_grant = scheduler_read && !back_write && !front_write && !fe_state_read && !pre_state_read
                           && !clear;
  assign commit_grant = back_write;
  assign fe_state_grant = fe_state_write ? front_write : front_read;

  always_comb begin
    state_req = 1'b0;
    state_write = 1'b0;
    state_addr = fe_flow;
    state_wdata = '0;
    state_wmask = '1;
    if (init_active) begin
      state_req = !init_addr[8];
      state_write = 1'b1;
      state_addr = init_addr[7:0];
    end else if (back_write) begin
      state_req = 1'b1;
      state_write = 1'b1;
      state_addr = commit_flow;
      state_wdata = commit_state;
      state_wmask = BACK_FIELDS;
    end else if (front_write) begin
      state_req = 1'b1;
      state_write = 1'b1;
      state_wdata = fe_wdata;
    end else if (front_read) begin
      state_req = 1'b1;
    end else if (pre_state_grant) begin
      state_req = 1'b1;
      state_addr = pre_state_flow;
    end else if (scheduler_grant) begin
      state_req = 1'b1;
      state_addr = scheduler_flow;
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
    .req(state_req && !bist_active),
    .write(state_write),
    .addr(state_addr),
    .wdata(state_wdata),
    .wmask(state_wmask),
    .rdata(state_rdata),
    .bist(bist),
    .bist_select(bist_select[0]),
    .bist_fail(bist_fail[0])
  );

  // Read data arrives two cycles after the read. Writes made in between are
  // merged into it, so that a reader sees every write before its data and
  // snoops every write after. A write in the cycle of arrival is matched by
  // its own flow number rather than by the port address, which keeps the
  // readers' arbitration off the merge.
  logic [1:0]  read_owner [2];
  logic [7:0]  read_flow [2];
  logic        last_write;
  logic [7:0]  last_write_flow;
  logic [63:0] last_write_data;
  logic [63:0] last_write_mask;
  flow_state_t merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_owner[0] <= '0;
      read_owner[1] <= '0;
      read_flow[0] <= '0;
      read_flow[1] <= '0;
      last_write <= 1'b0;
      last_write_flow <= '0;
      last_write_data <= '0;
      last_write_mask <= '0;
    end else begin
      read_owner[0] <= front_read ? 2'd1 : pre_state_grant ? 2'd3 : scheduler_grant ? 2'd2 : 2'd0;
      read_owner[1] <= read_owner[0];
      read_flow[0] <= state_addr;
      read_flow[1] <= read_flow[0];
      last_write <= (back_write || front_write) && !init_active;
      last_write_flow <= state_addr;
      last_write_data <= state_wdata;
      last_write_mask <= state_wmask;
    end
  end

  always_comb begin
    merged = state_rdata;
    if (last_write && last_write_flow == read_flow[1]) begin
      merged = (merged & ~last_write_mask) | (last_write_data & last_write_mask);
    end
    if ((back_write && commit_flow == read_flow[1]) || (front_write && fe_flow == read_flow[1])) begin
      merged = (merged & ~state_wmask) | (state_wdata & state_wmask);
    end
  end

  assign fe_state_arrived = read_owner[1] == 2'd1;
  assign pre_state_arrived = read_owner[1] == 2'd3;

  // ---------------------------------------------------------------------------
  // Flows held by the back end

  logic        next_holds;
  logic [7:0]  next_flow;

  function automatic logic held_by_back(input logic [7:0] flow_number);
    return (next_holds && next_flow == flow_number)
           || (fetch_owner_valid && !fetch_owner_spec && fetch_owner_flow == flow_number)
           || (re_owner_valid[0] && re_owner_flow[0] == flow_number)
           || (re_owner_valid[1] && re_owner_flow[1] == flow_number)
           || (re_owner_valid[2] && re_owner_flow[2] == flow_number);
  endfunction

  // The parser's flow against the fetcher's, registered. Each of the two
  // moves only when it loads, so the compare is made a cycle ahead against
  // the value that each one loads (take_flow, held_flow or job_flow). The
  // fetcher's read ahead loads take_flow, which a take of the parser loads
  // too.
  logic fe_fetch_same;
  logic fe_abort_load;
  logic fetch_takes_spec;
  logic fetch_takes_job;

  assign fetch_takes_spec = spec_take && !fetch_owner_valid;
  assign fetch_takes_job = job_take && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_fetch_same <= 1'b1;
    end else if (release_pop) begin
      fe_fetch_same <= fetch_takes_spec || (fetch_takes_job ? take_flow == job_flow : take_flow == fetch_owner_flow);
    end else if (fe_abort_load) begin
      fe_fetch_same <= fetch_takes_spec ? held_flow == take_flow
                       : fetch_takes_job ? held_flow == job_flow : held_flow == fetch_owner_flow;
    end else if (fetch_takes_spec) begin
      fe_fetch_same <= fe_flow == take_flow;
    end else if (fetch_takes_job) begin
      fe_fetch_same <= fe_flow == job_flow;
    end
  end

  assign fe_back_owns = (next_holds && next_flow == fe_flow)
                        || (fetch_owner_valid && !fetch_owner_spec && fe_fetch_same)
                        || (re_owner_valid[0] && re_owner_flow[0] == fe_flow)
                        || (re_owner_valid[1] && re_owner_flow[1] == fe_flow)
                        || (re_owner_valid[2] && re_owner_flow[2] == fe_flow);
  assign fe_ahead_own = fetch_owner_valid && fetch_owner_spec && fe_fetch_same;
  assign fe_back_parked = fetch_parked && fe_fetch_same;
  assign fe_live_carries = fetch_owner_valid && fetch_live && !fetch_owner_spec && fe_fetch_same;

  // ---------------------------------------------------------------------------
  // Ready set and scheduler
  // A flow is in the ready set when it has complete frames and the back end
  // does not hold it. We take them round robin, reading the state of the
  // next one while the current job runs.

  logic [255:0] ready_set;
  logic [15:0]  ready_groups;
  logic [15:0]  turn_groups_after;
  logic [15:0]  turn_group;
  logic [15:0]  turn_members;
  logic         candidate_valid;
  logic [7:0]   candidate;
  logic         live_pick;
  logic         pick;
  logic [7:0]   picked;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_READ,
    NEXT_WAIT,
    NEXT_FULL
  } next_state_t;

  next_state_t next_state;
  logic        next_live;
  job_fields_t next_data;
  logic        front_last_valid;
  logic [7:0]  front_last_flow;
  job_fields_t front_last;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  // Whether a flow other than the given one is ready
  function automatic logic ready_besides(input logic [7:0] flow_number);
    return (ready_groups & ~(16'h0001 << flow_number[7:4])) != 16'h0000
           || (ready_set[16 * flow_number[7:4] +: 16] & ~(16'h0001 << flow_number[3:0])) != 16'h0000;
  endfunction

  // The next flow at or after the turn, else the first one. The search is
  // registered, so a pick uses the set as it was a cycle before. A flow is
  // taken out of the set only by a pick, after which the scheduler is busy
  // for several cycles, so the registered candidate is always still ready.
  // The search goes by groups of 16 flows. Which groups hold a ready flow is
  // kept in flops of its own, and the turn is kept decoded by group.
  logic [7:0]  turn_next;
  logic [15:0] turn_bits;
  logic [15:0] after_groups;

  assign turn_next = candidate + 8'd1;

  always_comb begin
    turn_bits = '0;
    for (int g = 0; g < 16; g++) begin
      turn_bits = turn_bits | (turn_group[g] ? ready_set[16 * g +: 16] : 16'h0000);
    end
    turn_bits = turn_bits & turn_members;
  end

  assign after_groups = ready_groups & turn_groups_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else begin
      logic [3:0] after_group;
      logic [3:0] first_group;
      after_group = lowest(after_groups);
      first_group = lowest(ready_groups);
      candidate_valid <= ready_groups != 16'h0000 && !clear && !pick;
      if (turn_bits != 16'h0000) begin
        candidate <= {lowest(turn_group), lowest(turn_bits)};
      end else if (after_groups != 16'h0000) begin
        candidate <= {after_group, lowest(ready_set[16 * after_group +: 16])};
      end else begin
        candidate <= {first_group, lowest(ready_set[16 * first_group +: 16])};
      end
    end
  end

  // The live flow goes first, unless its job is already running. A segment
  // that goes on with a frame begun before it is streamed only by a job that
  // is still running, since that frame may be one that was aborted and waits
  // for its last byte.
  logic live_running;
  logic live_closed;

  // A live request whose flow's queue is closed has nothing left to stream,
  // and its head lies in a returned cell. This happens when a stored job of
  // the flow was running as the segment came, took the segment's frames up
  // to their end and closed the queue at its state write.
  assign live_closed = (back_write && commit_flow == live_flow && !commit_state.open)
                       || (front_write && fe_flow == live_flow && !fe_wdata.open);
  assign live_running = (fetch_owner_valid && fetch_live && fetch_owner_flow == live_flow)
                        || (next_holds && next_live && next_flow == live_flow);
  assign live_taken = live_request && (live_running || live_continues || live_pick || live_closed);
  assign live_pick = live_request && !live_running && !live_continues && next_state == NEXT_EMPTY
                     && !held_by_back(live_flow) && !(fe_holding && fe_flow == live_flow && !streaming);
  assign pick = next_state == NEXT_EMPTY && !clear && (live_pick || (candidate_valid && !live_request));
  assign picked = live_pick ? live_flow : candidate;

  assign next_holds = next_state != NEXT_EMPTY;
  assign scheduler_read = next_state == NEXT_READ;
  assign scheduler_flow = next_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_set <= '0;
      ready_groups <= '0;
      turn_groups_after <= 16'hFFFE;
      turn_group <= 16'h0001;
      turn_members <= 16'hFFFF;
      next_state <= NEXT_EMPTY;
      next_flow <= '0;
      next_live <= 1'b0;
      next_data <= '0;
    end else if (clear) begin
      ready_set <= '0;
      ready_groups <= '0;
      turn_groups_after <= 16'hFFFE;
      turn_group <= 16'h0001;
      turn_members <= 16'hFFFF;
      next_state <= NEXT_EMPTY;
    end else begin
      logic [255:0] set_next;
      set_next = ready_set;
      if (fe_make_ready) begin
        set_next[fe_flow] = 1'b1;
      end
      if (commit_grant && commit_requeue) begin
        set_next[commit_flow] = 1'b1;
      end
      case (next_state)
        NEXT_EMPTY: begin
          if (pick) begin
            next_flow <= picked;
            next_live <= live_pick;
            set_next[picked] = 1'b0;
            if (!live_pick) begin
              turn_groups_after <= 16'hFFFE << turn_next[7:4];
              turn_group <= 16'h0001 << turn_next[7:4];
              turn_members <= 16'hFFFF << turn_next[3:0];
            end
            if (front_last_valid && front_last_flow == picked) begin
              next_data <= front_write && fe_flow == picked
                           ? '{fe_wdata.head, fe_wdata.head_at_end, fe_wdata.ready, fe_wdata.tail, fe_wdata.partial}
                           : front_last;
              next_state <= NEXT_FULL;
            end else begin
              next_state <= NEXT_READ;
            end
          end
        end
        NEXT_READ: begin
          if (scheduler_grant) begin
            next_state <= NEXT_WAIT;
          end
        end
        NEXT_WAIT: begin
          if (read_owner[1] == 2'd2) begin
            next_data <= '{merged.head, merged.head_at_end, merged.ready, merged.tail, merged.partial};
            next_state <= NEXT_FULL;
          end
        end
        default: begin
          // Keep the copy current until the fetcher takes it.
          if (back_write && commit_flow == next_flow) begin
            next_data.head <= commit_state.head;
            next_data.head_at_end <= commit_state.head_at_end;
          end
          if (front_write && fe_flow == next_flow) begin
            next_data <= '{fe_wdata.head, fe_wdata.head_at_end, fe_wdata.ready, fe_wdata.tail, fe_wdata.partial};
          end
          if (job_take) begin
            next_state <= NEXT_EMPTY;
          end
        end
      endcase
      ready_set <= set_next;
      for (int g = 0; g < 16; g++) begin
        ready_groups[g] <= set_next[16 * g +: 16] != 16'h0000;
      end
    end
  end

  assign job_valid = next_state == NEXT_FULL;
  assign job_flow = next_flow;
  assign job_state = next_data;
  assign job_live = next_live;

  // ---------------------------------------------------------------------------
  // Last state word written by the front end
  // A flow is usually picked right after the front end wrote its state, and
  // the back end cannot hold a flow that is picked, so the scheduler takes
  // the job from this copy instead of reading it back, three cycles sooner.
  // Back-end writes of the same flow keep the copy current.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_last_valid <= 1'b0;
      front_last_flow <= '0;
      front_last <= '0;
    end else if (clear) begin
      front_last_valid <= 1'b0;
    end else if (front_write) begin
      front_last_valid <= 1'b1;
      front_last_flow <= fe_flow;
      front_last <= '{fe_wdata.head, fe_wdata.head_at_end, fe_wdata.ready, fe_wdata.tail, fe_wdata.partial};
    end else if (back_write && commit_flow == front_last_flow) begin
      front_last.head <= commit_state.head;
      front_last.head_at_end <= commit_state.head_at_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Word store read port
  // Every reader's request waits in registers of its own, so the word store
  // sees only flops and no reader waits on another's request or on the
  // grant. The fetcher has a four-entry queue, which takes a request while it
  // has room, and the front end and its read ahead have one register each,
  // which takes a request while it is empty. The fetcher goes first, except
  // while the front end parses a cut-through segment, which the fetcher reads
  // word by word. The word store grants each bank on its own, and a request
  // stays with the banks it has not been granted.

  logic       read_fetch;
  logic       read_front;
  logic       read_ahead;
  logic [1:0] read_tag_owner [3];
  logic [8:0] read_tag_cell [3];
  logic [7:0] read_tag_banks [3];
  logic [1:0] read_tag_slot [3];
  logic [7:0] ct_bank;
  logic       front_held;
  logic       front_held_live;
  logic [8:0] front_held_cell;
  logic [7:0] front_held_banks;
  logic       ahead_held;
  logic [8:0] ahead_held_cell;
  logic [7:0] ahead_held_banks;
  logic [2:0] fetch_count;
  logic [8:0] fetch_held_cell [4];
  logic [7:0] fetch_held_banks [4];
  logic [1:0] fetch_held_slot [4];
  logic       fetch_held;
  logic       fetch_pop;
  logic [7:0] read_left;
  logic       read_whole;

  // The bank of a cut-through beat announced this cycle is written in the
  // next, when a read granted now reaches the banks. The ingress decodes it
  // into flops of their own, because the word number also steers every
  // payload bank.
  assign ct_bank = ct_beat_bank;

  assign fe_read_grant = fe_read_request && !front_held && !clear;
  assign pre_read_grant = pre_read_request && !ahead_held && !clear;

  assign fetch_read_grant = fetch_read_request && fetch_count != 3'd4 && !clear;
  assign fetch_held = fetch_count != 3'd0;

  assign read_fetch = fetch_held && !(front_held && front_held_live) && !clear;
  assign read_front = front_held && !read_fetch && !clear;
  assign read_ahead = ahead_held && !fetch_held && !front_held && !clear;
  assign ex_read_req = read_fetch || read_front || read_ahead;
  assign ex_read_cell = read_fetch ? fetch_held_cell[0] : read_front ? front_held_cell : ahead_held_cell;
  assign ex_read_banks = read_fetch ? fetch_held_banks[0] : read_front ? front_held_banks : ahead_held_banks;
  assign read_left = ex_read_banks & ~ex_read_granted;
  assign read_whole = read_left == 8'h00;
  assign fetch_pop = read_fetch && read_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
    end else if (clear) begin
      fetch_count <= '0;
    end else begin
      fetch_count <= fetch_count + 3'(fetch_read_grant) - 3'(fetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] kept;
    kept = fetch_pop ? fetch_count - 3'd1 : fetch_count;
    if (fetch_pop) begin
      for (int i = 0; i < 3; i++) begin
        fetch_held_cell[i] <= fetch_held_cell[i + 1];
        fetch_held_banks[i] <= fetch_held_banks[i + 1];
        fetch_held_slot[i] <= fetch_held_slot[i + 1];
      end
    end else if (read_fetch) begin
      fetch_held_banks[0] <= read_left;
    end
    if (fetch_read_grant) begin
      fetch_held_cell[kept[1:0]] <= fetch_read_cell;
      fetch_held_banks[kept[1:0]] <= fetch_read_banks;
      fetch_held_slot[kept[1:0]] <= fetch_read_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_held <= 1'b0;
      ahead_held <= 1'b0;
    end else if (clear) begin
      front_held <= 1'b0;
      ahead_held <= 1'b0;
    end else begin
      front_held <= (front_held && !(read_front && read_whole)) || fe_read_grant;
      ahead_held <= (ahead_held && !(read_ahead && read_whole)) || pre_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (fe_read_grant) begin
      front_held_live <= fe_read_live;
      front_held_cell <= fe_read_cell;
      front_held_banks <= fe_read_banks;
    end else if (read_front) begin
      front_held_banks <= read_left;
    end
    if (pre_read_grant) begin
      ahead_held_cell <= take_head;
      ahead_held_banks <= ~ct_bank;
    end else if (read_ahead) begin
      ahead_held_banks <= read_left;
    end
  end

  // Read data comes three cycles after the grant. Whether any lands is kept
  // in a flop of its own.
  logic read_landing;
  logic [7:0] read_landing_word;

  // Each data word mux has its own copy of read_landing, set only when the
  // read brings that word, so that the front end's landing check does not
  // wait on a buffer tree for 512 loads. The front end takes a word only
  // when its bit of data_mask is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landing_word <= '0;
    end else if (clear) begin
      read_landing_word <= '0;
    end else begin
      read_landing_word <= read_tag_owner[1] != 2'd0 ? read_tag_banks[1] : 8'h00;
    end
  end

  // A fetcher read that lands, and its words, in flops of their own for the
  // same reason. The snoops and the realigner's bypass start from them, and
  // the read tag keeps the other loads. Whether the read lands in a slot
  // other than the fetcher's is worked out from the slot it will have.
  logic       read_fill;
  logic [7:0] read_fill_banks;
  logic       read_elsewhere;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fill <= 1'b0;
      read_fill_banks <= '0;
      read_elsewhere <= 1'b0;
    end else if (clear) begin
      read_fill <= 1'b0;
      read_fill_banks <= '0;
      read_elsewhere <= 1'b0;
    end else begin
      read_fill <= read_tag_owner[1] == 2'd1;
      read_fill_banks <= read_tag_owner[1] == 2'd1 ? read_tag_banks[1] : 8'h00;
      read_elsewhere <= read_tag_owner[1] == 2'd1 && read_tag_slot[1] != (open_valid ? slot_next : fetch_slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_owner[0] <= '0;
      read_tag_owner[1] <= '0;
      read_tag_owner[2] <= '0;
      read_landing <= 1'b0;
    end else if (clear) begin
      read_tag_owner[0] <= '0;
      read_tag_owner[1] <= '0;
      read_tag_owner[2] <= '0;
      read_landing <= 1'b0;
    end else begin
      read_tag_owner[0] <= ex_read_granted == 8'h00 ? 2'd0 : read_fetch ? 2'd1 : read_front ? 2'd2 : 2'd3;
      read_tag_owner[1] <= read_tag_owner[0];
      read_tag_owner[2] <= read_tag_owner[1];
      read_landing <= read_tag_owner[1] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_tag_cell[0] <= ex_read_cell;
    read_tag_banks[0] <= ex_read_granted;
    read_tag_slot[0] <= fetch_held_slot[0];
    read_tag_cell[1] <= read_tag_cell[0];
    read_tag_banks[1] <= read_tag_banks[0];
    read_tag_slot[1] <= read_tag_slot[0];
    read_tag_cell[2] <= read_tag_cell[1];
    read_tag_banks[2] <= read_tag_banks[1];
    read_tag_slot[2] <= read_tag_slot[1];
  end

  // ---------------------------------------------------------------------------
  // Cut-through beats taken off the word store bus
  // The ingress puts each cut-through beat on the bus in the cycle it reports
  // it. We keep it for two cycles, so that the fetcher can hand it to the
  // realigner without reading it back, three cycles sooner than a read.

  logic        beat_valid [2];
  logic [8:0]  beat_cell [2];
  logic [7:0]  beat_bank [2];
  logic        beat_last [2];
  logic [63:0] beat_data [2];
  logic [7:0]  snoop_mask [2];
  logic [63:0] fill_words [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid[0] <= 1'b0;
      beat_valid[1] <= 1'b0;
    end else if (clear) begin
      beat_valid[0] <= 1'b0;
      beat_valid[1] <= 1'b0;
    end else begin
      beat_valid[0] <= ct_beat_valid;
      beat_valid[1] <= beat_valid[0];
    end
  end

  logic        recent_clk;
  logic [8:0]  recent_cell;
  logic [7:0]  recent_bank;
  logic [2:0]  recent_word;
  logic        recent_last;
  logic [63:0] recent_data;
  logic        older_clk;
  logic [8:0]  older_cell;
  logic        older_last;
  logic [63:0] older_data;
  logic [7:0]  older_bank;

  usr_clock_gate u_recent_gate (
    .clk(clk),
    .enable(ct_beat_valid),
    .test_enable(scan_en),
    .gated_clk(recent_clk)
  );

  usr_clock_gate u_older_gate (
    .clk(clk),
    .enable(beat_valid[0]),
    .test_enable(scan_en),
    .gated_clk(older_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_cell <= ct_beat_cell;
    recent_bank <= ct_beat_bank;
    recent_word <= ct_beat_word;
    recent_last <= ct_beat_last;
    recent_data <= ct_beat_data;
  end

  always_ff @(posedge older_clk) begin
    older_cell <= recent_cell;
    older_last <= recent_last;
    older_data <= recent_data;
    older_bank <= recent_bank;
  end

  // The fetcher's own copies of the newer beat's cell and bank, which it
  // reads only with beat_valid[0]. They load in every cycle and have a
  // reset, so that synthesis does not merge them with recent_cell and
  // recent_bank and the placer can put them beside the fetcher's snoop logic.
  logic [8:0] snoop_cell;
  logic [7:0] snoop_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_cell <= '0;
      snoop_bank <= 8'h00;
    end else begin
      snoop_cell <= ct_beat_cell;
      snoop_bank <= ct_beat_bank;
    end
  end

  // Each beat's cell against the fetcher's cell, a cycle ahead
  logic beat_match [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_match[0] <= 1'b0;
      beat_match[1] <= 1'b0;
    end else begin
      beat_match[0] <= (ct_beat_valid ? ct_beat_cell : recent_cell) == open_cell;
      beat_match[1] <= (beat_valid[0] ? recent_cell : older_cell) == open_cell;
    end
  end

  assign beat_cell[0] = snoop_cell;
  assign beat_cell[1] = older_cell;
  assign beat_bank[0] = snoop_bank;
  assign beat_bank[1] = older_bank;
  assign beat_last[0] = recent_last;
  assign beat_last[1] = older_last;
  assign beat_data[0] = recent_data;
  assign beat_data[1] = older_data;

  assign fill_valid = read_fill || snoop_mask[0] != 8'h00 || snoop_mask[1] != 8'h00;
  assign fill_slot = read_fill ? read_tag_slot[2] : fetch_slot;
  assign fill_mask = read_fill_banks | snoop_mask[0] | snoop_mask[1];

  // A fill never takes one word from both a read and a beat, and a newer
  // beat gives way to an older one of the same word, so each word's data is
  // picked from the registered banks alone. The snoop decision then reaches
  // the realigner only on fill_mask, which is all that says which words it
  // takes.
  logic [7:0] fill_from_read;
  logic [7:0] fill_from_newer;

  assign fill_from_read = read_fill_banks;

  // The data selects are decoded a cycle ahead from the word numbers, so
  // that the 512 fill multiplexers load flops of their own and not the bank
  // flops that the snoops start from. The older beat is the newer one of
  // this cycle whenever it is valid in the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_from_newer <= 8'h00;
    end else begin
      for (int w = 0; w < 8; w++) begin
        fill_from_newer[w] <= (ct_beat_valid ? ct_beat_word : recent_word) == 3'(w)
                              && !(beat_valid[0] && !clear && recent_word == 3'(w));
      end
    end
  end

  // The front end sees read data first and a new beat when no read lands.
  logic [63:0] data_words [8];

  for (genvar w = 0; w < 8; w++) begin : g_fill
    assign fill_words[w] = fill_from_read[w] ? ex_read_data[w] : fill_from_newer[w] ? beat_data[0] : beat_data[1];
    assign data_words[w] = read_landing_word[w] ? ex_read_data[w] : beat_data[0];
  end
  assign fetch_reads_pending = fetch_held || read_tag_owner[0] == 2'd1 || read_tag_owner[1] == 2'd1
                               || read_tag_owner[2] == 2'd1;

  // ---------------------------------------------------------------------------
  // Link port: the fetcher first, then the front end's reads, then its
  // segment links
  // Requests wait in a two-entry queue, so that the buffer manager arbitrates
  // from our flops and its grant only pops the queue. A request is taken
  // while the queue has room at the start of the cycle. Reads and links
  // leave in the order they were taken, so a read of a cell always sees a
  // segment link asked for before it.

  logic       link_fetch;
  logic       link_front;
  logic       link_chain;
  logic       follow_go;
  logic       follow_grant;
  logic       port_space;
  logic       port_push;
  logic       port_pop;
  logic [1:0] port_count;
  logic       port_write [2];
  logic       port_front [2];
  logic [8:0] port_cell [2];
  logic [8:0] port_next [2];
  logic       push_write;
  logic       push_front;
  logic [8:0] push_cell;
  logic [1:0] link_tag [2];

  // The fetcher's read ahead goes straight from the arriving link word when
  // it asked for it a cycle early, and through the queue if not granted. The
  // buffer manager makes the same compare and takes the cell from its own
  // read register, so both see the follow read without a round trip.
  assign ex_link_follow = fetch_follow;
  assign ex_link_stop = fetch_follow_stop;
  assign follow_go = fetch_follow && ex_link_data[8:0] != fetch_follow_stop;
  assign follow_grant = follow_go && ex_link_grant;

  assign port_space = port_count != 2'd2;
  assign link_fetch = fetch_link_request && port_space && !follow_grant && !clear;
  assign link_front = fe_link_request && !fetch_link_request && port_space && !clear;
  assign link_chain = fe_chain_request && !fetch_link_request && !fe_link_request && port_space && !clear;
  assign fetch_link_grant = follow_grant || link_fetch;
  assign fe_link_grant = link_front;
  assign fe_chain_grant = link_chain;

  assign port_push = link_fetch || link_front || link_chain;
  assign push_write = link_chain;
  assign push_front = !link_fetch;
  assign push_cell = fetch_link_request ? fetch_link_cell : fe_link_request ? fe_link_cell : fe_chain_tail;

  assign ex_link_req = port_count != 2'd0 && !port_write[0] && !clear;
  assign ex_chain_req = port_count != 2'd0 && port_write[0] && !clear;
  assign ex_link_cell = port_cell[0];
  assign ex_chain_tail = port_cell[0];
  assign ex_chain_next = port_next[0];
  assign port_pop = ex_chain_grant || (ex_link_grant && !follow_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
      port_write[0] <= 1'b0;
      port_write[1] <= 1'b0;
      port_front[0] <= 1'b0;
      port_front[1] <= 1'b0;
    end else if (clear) begin
      port_count <= '0;
    end else begin
      logic [1:0] kept;
      kept = port_pop ? port_count - 2'd1 : port_count;
      if (port_pop) begin
        port_write[0] <= port_write[1];
        port_front[0] <= port_front[1];
      end
      if (port_push) begin
        if (kept == 2'd0) begin
          port_write[0] <= push_write;
          port_front[0] <= push_front;
        end else begin
          port_write[1] <= push_write;
          port_front[1] <= push_front;
        end
      end
      port_count <= kept + 2'(port_push);
    end
  end

  // The first free entry is written every cycle, so that the request
  // decode stays off the entry enables. The count says which entries hold
  // a request.
  always_ff @(posedge clk) begin
    logic [1:0] kept;
    kept = port_pop ? port_count - 2'd1 : port_count;
    if (port_pop) begin
      port_cell[0] <= port_cell[1];
      port_next[0] <= port_next[1];
    end
    if (kept == 2'd0) begin
      port_cell[0] <= push_cell;
      port_next[0] <= fe_chain_next;
    end else if (kept == 2'd1) begin
      port_cell[1] <= push_cell;
      port_next[1] <= fe_chain_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tag[0] <= '0;
      link_tag[1] <= '0;
    end else if (clear) begin
      link_tag[0] <= '0;
      link_tag[1] <= '0;
    end else begin
      link_tag[0] <= !ex_link_grant ? 2'd0 : port_front[0] && !follow_go ? 2'd2 : 2'd1;
      link_tag[1] <= link_tag[0];
    end
  end

  assign fetch_link_arrived = link_tag[1] == 2'd1;
  assign fe_link_arrived = link_tag[1] == 2'd2;

  // ---------------------------------------------------------------------------
  // Header words of the last four cut-through segments
  // Each segment's first beat is taken off the bus into the entry of its
  // number, a cycle before it would reach the beat register. The front end
  // is never more than three segments behind the monitor, so its segment's
  // entry is always there. A segment dropped at its header beat empties its
  // entry, or the entry would still hold the segment eight numbers before.
  // Only the first two bytes (pointer-field-valid bit and pointer) are kept,
  // since the front end checks nothing else.
  // Word 1 of the head cell is kept beside them, with its byte count up to
  // three. Its first payload bytes let a flow that ended its last segment
  // inside a MAC header be checked at the header when they complete the LEN
  // field. The whole word seeds the front end's cell register, because in a
  // run of short segments the beat has long left the bus when the front end
  // gets to the segment.

  logic        header_entry_valid [4];
  logic [2:0]  header_entry_id [4];
  logic [15:0] header_entry [4];
  logic        header_valid;
  logic [2:0]  header_id;
  logic [63:0] header_word;
  logic        word_entry_valid [4];
  logic [1:0]  word_entry_bytes [4];
  logic [63:0] word_entry [4];
  logic        word_arriving;
  logic        payload_word_valid;
  logic [1:0]  payload_word_bytes;
  logic [63:0] payload_word;

  assign word_arriving = ct_beat_bank[1] && !starting_now && !clear && segment_valid && ct_beat_cell == segment_head
                         && ct_beat_bytes != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        header_entry_valid[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < 4; k++) begin
        header_entry_valid[k] <= 1'b0;
      end
    end else if (starting_now || dropping_now) begin
      header_entry_valid[starting_id[1:0]] <= starting_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        word_entry_valid[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < 4; k++) begin
        word_entry_valid[k] <= 1'b0;
      end
    end else if (starting_now || dropping_now) begin
      word_entry_valid[starting_id[1:0]] <= 1'b0;
    end else if (word_arriving) begin
      word_entry_valid[segment_id[1:0]] <= 1'b1;
    end
  end

  // Entry words
  // Every entry is loaded on a clock gate of its own, to avoid a load mux per
  // bit.
  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        header_clk;
    logic        word_clk;
    logic [2:0]  header_stored_id;
    logic [15:0] header_stored;
    logic [8:0]  head_stored;
    logic [63:0] word_stored;
    logic [1:0]  word_bytes;

    usr_clock_gate u_header_gate (
      .clk(clk),
      .enable(starting_now && starting_id[1:0] == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_stored_id <= starting_id;
      header_stored <= ct_beat_data[15:0];
      head_stored <= starting_cell;
    end

    usr_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_arriving && segment_id[1:0] == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_stored <= ct_beat_data;
      word_bytes <= ct_beat_bytes >= 4'd3 ? 2'd3 : 2'(ct_beat_bytes);
    end

    assign header_entry_id[k] = header_stored_id;
    assign header_entry[k] = header_stored;
    assign head_entry[k] = head_stored;
    assign word_entry[k] = word_stored;
    assign word_entry_bytes[k] = word_bytes;
  end

  // Payload length and last cell of each of those segments once it has
  // ended whole, for the front end's check ahead of its parse
  logic        length_entry_valid [4];
  logic [11:0] length_entry [4];
  logic [8:0]  tail_entry [4];
  logic [8:0]  head_entry [4];
  logic        length_ends;

  assign length_ends = segment_valid && segment_ended && !segment_dropped && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        length_entry_valid[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < 4; k++) begin
        length_entry_valid[k] <= 1'b0;
      end
    end else begin
      if (length_ends) begin
        length_entry_valid[segment_id[1:0]] <= 1'b1;
      end
      if (starting_now || dropping_now) begin
        length_entry_valid[starting_id[1:0]] <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_length
    logic        length_clk;
    logic [11:0] length_stored;
    logic [8:0]  tail_stored;

    usr_clock_gate u_length_gate (
      .clk(clk),
      .enable(length_ends && segment_id[1:0] == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(length_clk)
    );

    always_ff @(posedge length_clk) begin
      length_stored <= 12'({segment_beats - 9'd2, 3'b000}) + 12'(segment_last_bytes);
      tail_stored <= segment_cell;
    end

    assign length_entry[k] = length_stored;
    assign tail_entry[k] = tail_stored;
  end

  assign run_header_valid = header_entry_valid[run_id[1:0]] && header_entry_id[run_id[1:0]] == run_id;
  assign run_header = header_entry[run_id[1:0]];
  assign run_length_valid = run_header_valid && length_entry_valid[run_id[1:0]];
  assign run_length = length_entry[run_id[1:0]];
  assign next_id_after = run_id + 3'd1;
  assign next_header_valid = header_entry_valid[next_id_after[1:0]] && header_entry_id[next_id_after[1:0]] == next_id_after;
  assign next_header = header_entry[next_id_after[1:0]];
  assign next_length_valid = next_header_valid && length_entry_valid[next_id_after[1:0]];
  // The flags of the front end's own entries are worked out a cycle ahead,
  // from the next flags and the number it will have, because that number
  // reaches most of the parser.
  logic       header_valid_next [4];
  logic [2:0] header_id_next [4];
  logic       word_valid_next [4];
  logic       length_valid_next [4];
  logic       own_header_valid;
  logic       own_word_valid;
  logic       own_length_ready;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      header_valid_next[k] = header_entry_valid[k];
      header_id_next[k] = header_entry_id[k];
      word_valid_next[k] = word_entry_valid[k];
      length_valid_next[k] = length_entry_valid[k];
      if (starting_now && starting_id[1:0] == 2'(k)) begin
        header_id_next[k] = starting_id;
      end
      if ((starting_now || dropping_now) && starting_id[1:0] == 2'(k)) begin
        header_valid_next[k] = starting_now;
      end
      if (starting_now || dropping_now) begin
        if (starting_id[1:0] == 2'(k)) begin
          word_valid_next[k] = 1'b0;
        end
      end else if (word_arriving && segment_id[1:0] == 2'(k)) begin
        word_valid_next[k] = 1'b1;
      end
      if (length_ends && segment_id[1:0] == 2'(k)) begin
        length_valid_next[k] = 1'b1;
      end
      if ((starting_now || dropping_now) && starting_id[1:0] == 2'(k)) begin
        length_valid_next[k] = 1'b0;
      end
      if (clear) begin
        header_valid_next[k] = 1'b0;
        word_valid_next[k] = 1'b0;
        length_valid_next[k] = 1'b0;
      end
    end
  end

  function automatic logic [2:0] own_flags(input logic [2:0] id);
    logic header;
    header = header_valid_next[id[1:0]] && header_id_next[id[1:0]] == id;
    return {header, header && word_valid_next[id[1:0]], length_valid_next[id[1:0]]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_header_valid <= 1'b0;
      own_word_valid <= 1'b0;
      own_length_ready <= 1'b0;
    end else begin
      {own_header_valid, own_word_valid, own_length_ready} <= own_id_load ? own_flags(own_id_loaded) : own_flags(own_id);
    end
  end

  assign own_length_valid = own_length_ready;
  assign own_length = length_entry[own_id[1:0]];
  assign own_tail = tail_entry[own_id[1:0]];
  assign own_head = head_entry[own_id[1:0]];

  assign header_valid = own_header_valid;
  assign header_id = own_id;
  assign header_word = {48'd0, header_entry[own_id[1:0]]};
  assign payload_word_valid = own_word_valid;
  assign payload_word_bytes = word_entry_bytes[own_id[1:0]];
  assign payload_word = word_entry[own_id[1:0]];

  // ---------------------------------------------------------------------------
  // Chain returns: the realigner's first

  logic free_from_realign;

  assign free_from_realign = re_free_request;
  assign free_req = (re_free_request || fe_free_request) && !clear;
  assign free_head = free_from_realign ? re_free_head : fe_free_head;
  assign free_tail = free_from_realign ? re_free_tail : fe_free_tail;
  assign free_cells = free_from_realign ? re_free_count : fe_free_count;
  assign re_free_ready = free_from_realign && free_ready;
  assign fe_free_ready = !free_from_realign && free_ready;

  // ---------------------------------------------------------------------------
  // Parts

  // The ingress puts a segment's last beat on the bus only if the segment is
  // whole, and then no longer returns its cells.
  assign segment_complete = ct_beat_valid && ct_beat_last && !clear;

  usr_extract_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .ct_beat_valid(ct_beat_valid && !clear),
    .ct_beat_cell(ct_beat_cell),
    .ct_beat_word(ct_beat_word),
    .ct_beat_bytes(ct_beat_bytes),
    .ct_beat_last(ct_beat_last),
    .ct_beat_fail(ct_beat_fail && !clear),
    .fail(segment_fail),
    .lookup_id(own_id),
    .lookup_load(own_id_load),
    .lookup_loaded(own_id_loaded),
    .segment_broken(segment_broken),
    .segment_valid(segment_valid),
    .segment_id(segment_id),
    .next_valid(segment_next_valid),
    .next_id(segment_next_id),
    .segment_head(segment_head),
    .segment_cell(segment_cell),
    .segment_index(segment_index),
    .segment_beats(segment_beats),
    .segment_ended(segment_ended),
    .segment_dropped(segment_dropped),
    .segment_last_bytes(segment_last_bytes),
    .starting_now(starting_now),
    .starting_id(starting_id),
    .starting_cell(starting_cell),
    .dropping_now(dropping_now),
    .advancing_now(advancing_now),
    .before_valid(before_valid),
    .before_broken(before_broken),
    .before_head(before_head),
    .before_cell(before_cell),
    .before_index(before_index),
    .before_beats(before_beats),
    .before_last_bytes(before_last_bytes)
  );

  logic other_ready;

  // Another flow's frame is ready while a cut-through frame is held.
  assign other_ready = ready_besides(held_flow) || (next_holds && next_flow != held_flow);

  // Segments confirmed ahead of the parse stream on as the parse's own
  // segment does.
  assign back_streaming = streaming || cleared_valid;

  // Newest segment that the back end may send from. The realigner keeps the
  // cells of sent frames until the parse has moved past it, by which time
  // that segment and every one before it are linked and whole.
  logic [2:0] sendable_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sendable_id <= '0;
    end else begin
      sendable_id <= cleared_valid && 3'(cleared_id - own_id) < 3'd4 ? cleared_id : own_id;
    end
  end

  usr_extract_parse u_parse (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .rel_valid(take_valid),
    .rel_ready(take_ready),
    .rel_ready_base(take_ready_base),
    .rel_flow(take_flow),
    .rel_segment(take_segment),
    .rel_head(take_head),
    .rel_gap(take_gap),
    .rel_ct(take_ct),
    .next_flow_taken(release_count == 2'd2 ? release_entry[1][19:12] : rel_flow),
    .next_flow_kept(release_count == 2'd0 ? rel_flow : take_flow),
    .next_head_kept(release_count == 2'd0 ? rel_head : take_head),
    .incoming_valid(release_push && release_count == 2'd0),
    .incoming_flow(rel_flow),
    .incoming_head(rel_head),
    .state_read(fe_state_read),
    .state_write(fe_state_write),
    .state_flow(fe_flow),
    .front_flow(fe_front_flow),
    .state_wdata(fe_wdata),
    .state_grant(fe_state_grant),
    .state_arrived(fe_state_arrived),
    .state_data(merged),
    .pre_state_read(pre_state_read),
    .pre_state_flow(pre_state_flow),
    .pre_state_grant(pre_state_grant),
    .pre_state_arrived(pre_state_arrived),
    .pre_read_request(pre_read_request),
    .pre_read_grant(pre_read_grant),
    .back_write(back_write),
    .back_flow(commit_flow),
    .back_open(commit_state.open),
    .back_head(commit_state.head),
    .back_head_at_end(commit_state.head_at_end),
    .back_owns(fe_back_owns),
    .back_parked(fe_back_parked),
    .ahead_own(fe_ahead_own),
    .make_ready(fe_make_ready),
    .read_request(fe_read_request),
    .read_cell(fe_read_cell),
    .read_banks(fe_read_banks),
    .read_live(fe_read_live),
    .read_grant(fe_read_grant),
    .ct_bank(ct_bank),
    .data_valid(read_landing || beat_valid[0]),
    .data_cell(read_landing ? read_tag_cell[2] : recent_cell),
    .data_mask(read_landing ? read_tag_banks[2] : recent_bank),
    .data_words(data_words),
    .beat_valid(beat_valid[0]),
    .beat_cell(recent_cell),
    .beat_mask(recent_bank & ~read_landing_word),
    .link_request(fe_link_request),
    .link_cell(fe_link_cell),
    .link_grant(fe_link_grant),
    .link_arrived(fe_link_arrived),
    .link_data(ex_link_data[8:0]),
    .chain_request(fe_chain_request),
    .chain_tail(fe_chain_tail),
    .chain_next(fe_chain_next),
    .chain_grant(fe_chain_grant),
    .free_request(fe_free_request),
    .free_head(fe_free_head),
    .free_tail(fe_free_tail),
    .free_count(fe_free_count),
    .free_ready(fe_free_ready),
    .segment_valid(segment_valid),
    .segment_id(segment_id),
    .segment_next_valid(segment_next_valid),
    .segment_next_id(segment_next_id),
    .segment_head(segment_head),
    .segment_cell(segment_cell),
    .segment_index(segment_index),
    .segment_beats(segment_beats),
    .segment_ended(segment_ended),
    .segment_last_bytes(segment_last_bytes),
    .segment_broken(segment_broken),
    .before_valid(before_valid),
    .before_broken(before_broken),
    .before_head(before_head),
    .before_cell(before_cell),
    .before_index(before_index),
    .before_beats(before_beats),
    .before_last_bytes(before_last_bytes),
    .segment_fail(segment_fail),
    .own_id(own_id),
    .own_id_load(own_id_load),
    .own_id_loaded(own_id_loaded),
    .flow_lost(flow_lost),
    .header_valid(header_valid),
    .header_id(header_id),
    .header_word(header_word),
    .payload_word_valid(payload_word_valid),
    .payload_word_bytes(payload_word_bytes),
    .payload_word(payload_word),
    .live_carries(fe_live_carries),
    .run_id(run_id),
    .run_header_valid(run_header_valid),
    .run_header(run_header),
    .run_length_valid(run_length_valid),
    .run_length(run_length),
    .next_header_valid(next_header_valid),
    .next_header(next_header),
    .next_length_valid(next_length_valid),
    .own_length_valid(own_length_valid),
    .own_length(own_length),
    .own_tail(own_tail),
    .own_head(own_head),
    .run_confirm(run_confirm),
    .cleared_valid(cleared_valid),
    .cleared_id(cleared_id),
    .spec_valid(spec_valid),
    .spec_flow(spec_flow),
    .spec_id(spec_id),
    .spec_confirm(spec_confirm),
    .spec_cancel(spec_cancel),
    .live_request(live_request),
    .live_flow(live_flow),
    .live_taken(live_taken),
    .streaming(streaming),
    .live_after_valid(live_after_valid),
    .live_after(live_after),
    .live_head(live_head),
    .live_continues(live_continues),
    .live_head_index(live_head_index),
    .held(held),
    .held_flow(held_flow),
    .abort_load(fe_abort_load),
    .live_frame(live_frame),
    .stop(fe_stop),
    .drop(fe_drop),
    .other_ready(other_ready),
    .tick(tick),
    .cfg_ct_wait_next(cfg_ct_wait_next),
    .abort_request(abort_request),
    .abort_done(abort_done),
    .holding(fe_holding),
    .holding_cut(fe_holding_cut),
    .ex_partial_valid(partial_valid),
    .ex_partial_flow(ex_partial_flow),
    .count_frame_drop(count_frame_drop),
    .count_frame_error(count_frame_error)
  );

  usr_extract_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .job_valid(job_valid),
    .job_flow(job_flow),
    .job_head(job_state.head),
    .job_head_at_end(job_state.head_at_end),
    .job_ready(job_state.ready),
    .job_tail(job_state.tail),
    .job_partial(job_state.partial),
    .job_live(job_live),
    .job_take(job_take),
    .front_write(front_write),
    .front_flow(fe_front_flow),
    .front_same(fe_fetch_same),
    .front_ready(fe_wdata.ready),
    .front_tail(fe_wdata.tail),
    .front_partial(fe_wdata.partial),
    .streaming(back_streaming),
    .live_after_valid(live_after_valid),
    .live_after(live_after),
    .live_head(live_head),
    .live_head_index(live_head_index),
    .drop(fe_drop),
    .drop_flow(fe_front_flow),
    .spec_take(spec_take),
    .spec_take_flow(take_flow),
    .spec_valid(spec_valid),
    .spec_flow(spec_flow),
    .spec_id(spec_id),
    .spec_confirm(spec_confirm),
    .spec_cancel(spec_cancel),
    .run_confirm(run_confirm),
    .cleared_id(cleared_id),
    .segment_valid(segment_valid),
    .segment_id(segment_id),
    .segment_head(segment_head),
    .segment_cell(segment_cell),
    .segment_index(segment_index),
    .segment_beats(segment_beats),
    .segment_ended(segment_ended),
    .segment_dropped(segment_dropped),
    .segment_last_bytes(segment_last_bytes),
    .starting_now(starting_now),
    .starting_id(starting_id),
    .starting_cell(starting_cell),
    .advancing_now(advancing_now),
    .slot_space(slot_space),
    .slot_next(slot_next),
    .open_valid(open_valid),
    .open_cell(open_cell),
    .open_first(open_first),
    .open_live(open_live),
    .open_writing(open_writing),
    .open_job(open_job),
    .open_spec(open_spec),
    .open_far(open_far),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_end(close_end),
    .job_push(job_push),
    .job_push_flow(job_push_flow),
    .job_push_head(job_push_head),
    .job_push_live(job_push_live),
    .job_push_ready(job_push_ready),
    .job_push_partial(job_push_partial),
    .job_push_spec(job_push_spec),
    .job_space(job_space),
    .bytes_valid(bytes_valid),
    .bytes_total(bytes_total),
    .job_over(job_over),
    .job_over_flow(job_over_flow),
    .job_over_live(job_over_live),
    .read_request(fetch_read_request),
    .read_cell(fetch_read_cell),
    .read_banks(fetch_read_banks),
    .read_slot(fetch_read_slot),
    .read_grant(fetch_read_grant),
    .read_space(fetch_count != 3'd4 && !clear),
    .link_request(fetch_link_request),
    .link_cell(fetch_link_cell),
    .link_grant(fetch_link_grant),
    .link_arrived(fetch_link_arrived),
    .link_coming(link_tag[0] == 2'd1),
    .follow(fetch_follow),
    .follow_stop(fetch_follow_stop),
    .link_data(ex_link_data),
    .reads_pending(fetch_reads_pending),
    .ct_bank(ct_bank),
    .beat_valid(beat_valid),
    .beat_cell(beat_cell),
    .beat_bank(beat_bank),
    .beat_last(beat_last),
    .beat_match(beat_match),
    .read_elsewhere(read_elsewhere),
    .snoop_mask(snoop_mask),
    .snoop_slot(fetch_slot),
    .owner_valid(fetch_owner_valid),
    .owner_flow(fetch_owner_flow),
    .owner_live(fetch_live),
    .owner_spec(fetch_owner_spec),
    .following(fetch_following),
    .stopped(fetch_stopped),
    .parked(fetch_parked),
    .quiet(fetch_quiet)
  );

  usr_realign u_realign (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .scan_en(scan_en),
    .slot_space(slot_space),
    .slot_next(slot_next),
    .open_valid(open_valid),
    .open_cell(open_cell),
    .open_first(open_first),
    .open_live(open_live),
    .open_writing(open_writing),
    .open_job(open_job),
    .open_spec(open_spec),
    .open_far(open_far),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_end(close_end),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_mask(fill_mask),
    .fill_data(fill_words),
    .fill_read(read_fill),
    .fill_read_slot(read_tag_slot[2]),
    .fill_read_mask(read_fill_banks),
    .job_push(job_push),
    .job_flow(job_push_flow),
    .job_head(job_push_head),
    .job_live(job_push_live),
    .job_ready(job_push_ready),
    .job_partial(job_push_partial),
    .job_spec(job_push_spec),
    .job_space(job_space),
    .bytes_valid(bytes_valid),
    .bytes_total(bytes_total),
    .job_over(job_over),
    .job_over_flow(job_over_flow),
    .job_over_live(job_over_live),
    .front_write(front_write),
    .front_flow(fe_front_flow),
    .front_ready(fe_wdata.ready),
    .front_partial(fe_wdata.partial),
    .front_holds(fe_holding),
    .front_holds_flow(fe_front_flow),
    .streaming(back_streaming),
    .sendable_id(sendable_id),
    .front_id(own_id),
    .segment_complete(segment_complete),
    .flow_lost(flow_lost),
    .fetch_quiet(fetch_quiet),
    .fetch_stopped(fetch_stopped),
    .following(fetch_following),
    .spec_confirm(spec_confirm || run_confirm),
    .spec_cancel(spec_cancel),
    .abort_request(abort_request),
    .abort_done(abort_done),
    .held(held),
    .held_flow(held_flow),
    .live_frame(live_frame),
    .stop(fe_stop),
    .drop(fe_drop),
    .stop_flow(fe_front_flow),
    .commit_request(commit_request),
    .commit_flow(commit_flow),
    .commit_state(commit_state),
    .commit_requeue(commit_requeue),
    .commit_grant(commit_grant),
    .free_request(re_free_request),
    .free_head(re_free_head),
    .free_tail(re_free_tail),
    .free_count(re_free_count),
    .free_ready(re_free_ready),
    .busy(re_busy),
    .owner_valid(re_owner_valid),
    .owner_flow(re_owner_flow),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .count_frames_out(count_frames_out),
    .count_frame_abort(count_frame_abort)
  );

  // ---------------------------------------------------------------------------
  // Cut-through status for the window manager
  // Ready when idle, or when all the work in hand is for one flow and the
  // front end has nothing but that flow's cut-through segments. Busy names
  // the flow. Releases in the release queue, and one handed over in this
  // cycle, count as front-end work. The status is registered, so it shows
  // the cycle before, and a release handed over in that cycle is already in
  // it.

  logic       back_idle;
  logic       one_flow;
  logic [7:0] only_flow;
  logic       queue_work;
  logic       queue_cut;
  logic [7:0] queue_flow;
  logic       front_cut;
  logic       queue_only;

  assign back_idle = !re_busy && !fetch_owner_valid && !next_holds && ready_groups == 16'h0000 && !live_request;

  // Queued releases that are all cut-through segments of one flow
  always_comb begin
    logic [19:0] entry;
    queue_work = release_count != 2'd0 || release_push;
    queue_flow = release_count != 2'd0 ? take_flow : rel_flow;
    queue_cut = 1'b1;
    for (int i = 0; i < 2; i++) begin
      entry = release_entry[i];
      if (release_count > 2'(i) && !(entry[0] && entry[11] && !entry[1] && entry[19:12] == queue_flow)) begin
        queue_cut = 1'b0;
      end
    end
    if (release_push && !(rel_ct && rel_segment && !rel_gap && rel_flow == queue_flow)) begin
      queue_cut = 1'b0;
    end
  end

  // With the back end idle, queued cut-through segments of one flow, and the
  // front end's own when it holds one of that flow, are all the work there is.
  logic front_only;

  assign queue_only = back_idle && !fe_holding && queue_work && queue_cut && !clear;
  assign front_only = back_idle && fe_holding_cut && (!queue_work || (queue_cut && queue_flow == fe_flow)) && !clear;

  always_comb begin
    if (re_owner_valid[0]) begin
      only_flow = re_owner_flow[0];
    end else if (fetch_owner_valid) begin
      only_flow = fetch_owner_flow;
    end else if (next_holds) begin
      only_flow = next_flow;
    end else begin
      only_flow = live_flow;
    end
    one_flow = !ready_besides(only_flow);
    for (int i = 0; i < 3; i++) begin
      if (re_owner_valid[i] && re_owner_flow[i] != only_flow) begin
        one_flow = 1'b0;
      end
    end
    if ((fetch_owner_valid && fetch_owner_flow != only_flow) || (next_holds && next_flow != only_flow)
        || (live_request && live_flow != only_flow)) begin
      one_flow = 1'b0;
    end
    front_cut = (!fe_holding || (fe_holding_cut && fe_flow == only_flow))
                && (!queue_work || (queue_cut && queue_flow == only_flow));
    if (!front_cut) begin
      one_flow = 1'b0;
    end
  end

  // With the back end idle, a cut-through release starts a job of its own at
  // once, which reads the segment as it arrives.
  // The early take of a run's next release needs a live job, so it is left
  // out here, which keeps its logic off the fetcher's state.
  assign spec_take = take_valid && take_ready_base && take_ct && take_segment && !take_gap && back_idle && !clear;

  logic busy_only;

  assign busy_only = !back_idle && one_flow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_ct_ready <= 1'b0;
      ex_ct_busy <= 1'b0;
      ex_ct_flow <= '0;
    end else begin
      ex_ct_ready <= !clear && ((back_idle && !fe_holding && !queue_work) || queue_only || front_only || busy_only);
      ex_ct_busy <= !clear && (queue_only || front_only || busy_only);
      ex_ct_flow <= queue_only ? queue_flow : front_only ? fe_flow : only_flow;
    end
  end

endmodule
