// Cell fetch for the realigner
//
// A job runs from the flow's head to the end of its last complete frame. We
// walk its cells through the link memory, read each one whole into a slot and
// count the job's bytes for the realigner. A live job follows the flow's cell
// chain through every segment in order and goes on past the last complete
// frame only in the cut-through segments, whose words are read as the ingress
// writes them. It waits at the end of the flow's bytes until the realigner
// ends it.
module usr_extract_fetch (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  // next job from the scheduler
  input  logic                         job_valid,
  input  logic [7:0]                   job_flow,
  input  usr_extract_pkg::position_t   job_head,
  input  logic                         job_head_at_end,
  input  usr_extract_pkg::position_t   job_ready,
  input  logic [8:0]                   job_tail,
  input  logic [1:0]                   job_partial,
  input  logic                         job_live,
  output logic                         job_take,
  // front-end state writes
  input  logic                         front_write,
  input  logic [7:0]                   front_flow,
  input  logic                         front_same,
  input  usr_extract_pkg::position_t   front_ready,
  input  logic [8:0]                   front_tail,
  input  logic [1:0]                   front_partial,
  // cut-through segment of the live flow
  input  logic                         streaming,
  input  logic                         live_after_valid,
  input  logic [8:0]                   live_after,
  input  logic [8:0]                   live_head,
  input  logic [5:0]                   live_head_index,
  // the front end drops the rest of a flow's bytes
  input  logic                         drop,
  input  logic [7:0]                   drop_flow,
  // cut-through segment the front end has not yet checked, and a job of
  // our own on it when the back end is idle as its release is taken
  input  logic                         spec_take,
  input  logic [7:0]                   spec_take_flow,
  input  logic                         spec_valid,
  input  logic [7:0]                   spec_flow,
  input  logic [2:0]                   spec_id,
  input  logic                         spec_confirm,
  input  logic                         spec_cancel,
  // a segment confirmed ahead of the parse, numbered cleared_id
  input  logic                         run_confirm,
  input  logic [2:0]                   cleared_id,
  // segment monitor
  input  logic                         segment_valid,
  input  logic [2:0]                   segment_id,
  input  logic [8:0]                   segment_head,
  input  logic [8:0]                   segment_cell,
  input  logic [5:0]                   segment_index,
  input  logic [8:0]                   segment_beats,
  input  logic                         segment_ended,
  input  logic                         segment_dropped,
  input  logic [3:0]                   segment_last_bytes,
  input  logic                         starting_now,
  input  logic [2:0]                   starting_id,
  input  logic [8:0]                   starting_cell,
  input  logic                         advancing_now,
  // realigner slots and jobs
  input  logic                         slot_space,
  input  logic [1:0]                   slot_next,
  output logic                         open_valid,
  output logic [8:0]                   open_cell,
  output logic [5:0]                   open_first,
  output logic                         open_live,
  output logic                         open_writing,
  output logic                         open_job,
  output logic                         open_spec,
  output logic                         open_far,
  output logic                         close_valid,
  output logic [1:0]                   close_slot,
  output logic [6:0]                   close_end,
  output logic                         job_push,
  output logic [7:0]                   job_push_flow,
  output usr_extract_pkg::position_t   job_push_head,
  output logic                         job_push_live,
  output usr_extract_pkg::position_t   job_push_ready,
  output logic [1:0]                   job_push_partial,
  output logic                         job_push_spec,
  input  logic                         job_space,
  output logic                         bytes_valid,
  output logic [15:0]                  bytes_total,
  input  logic                         job_over,
  input  logic [7:0]                   job_over_flow,
  input  logic                         job_over_live,
  // payload and link reads
  output logic                         read_request,
  output logic [8:0]                   read_cell,
  output logic [7:0]                   read_banks,
  output logic [1:0]                   read_slot,
  input  logic                         read_grant,
  input  logic                         read_space,
  output logic                         link_request,
  output logic [8:0]                   link_cell,
  input  logic                         link_grant,
  input  logic                         link_arrived,
  input  logic                         link_coming,
  output logic                         follow,
  output logic [8:0]                   follow_stop,
  input  logic [15:0]                  link_data,
  input  logic                         reads_pending,
  input  logic [7:0]                   ct_bank,
  // cut-through beats on the word store bus, one and two cycles old, and
  // read data reaching the realigner this cycle
  input  logic                         beat_valid [2],
  input  logic [8:0]                   beat_cell [2],
  input  logic [7:0]                   beat_bank [2],
  input  logic                         beat_last [2],
  input  logic                         beat_match [2],
  input  logic                         read_elsewhere,
  output logic [7:0]                   snoop_mask [2],
  output logic [1:0]                   snoop_slot,
  // status
  output logic                         owner_valid,
  output logic [7:0]                   owner_flow,
  output logic                         owner_live,
  output logic                         owner_spec,
  output logic                         following,
  output logic                         stopped,
  output logic                         parked,
  output logic                         quiet
);

  import usr_extract_pkg::*;

  typedef enum logic [3:0] {
    FETCH_IDLE,
    FETCH_HEAD,
    FETCH_CELL,
    FETCH_LINK,
    FETCH_LIVE,
    FETCH_STEP,
    FETCH_WAIT,
    FETCH_SPEC,
    FETCH_PARK,
    FETCH_STOP
  } fetch_state_t;

  fetch_state_t state;
  logic [7:0]   flow;
  logic         live;
  position_t    head;
  position_t    ready;
  logic [8:0]   tail;
  logic [1:0]   partial;
  logic         pushed;
  logic [8:0]   walk_cell;
  logic [5:0]   first;
  logic [15:0]  bytes;
  logic         opened;
  logic         closed;
  logic [1:0]   slot;
  logic [7:0]   got;
  logic         link_asked;
  logic         link_waiting;
  logic         link_known;
  logic         primary;
  logic         ahead_flight;
  logic         ahead_known;
  logic [15:0]  ahead_word;
  logic [5:0]   cell_end;
  logic [8:0]   next_cell;
  logic         next_head;

  // Reading ahead on a segment the front end has not yet checked, for a job
  // of our own or as the next segment of the live job
  logic         ahead;
  logic         ahead_far;
  logic         ahead_job;
  logic         walked;

  // The front end has released the segment the walk is in, the flow's tail
  // has moved since we last read a tail cell's link, and the front end has
  // made its check of the segment after ours
  logic         released;
  logic         recheck;
  logic         checked;

  // Cut-through segment being walked, and the monitor's view of it, kept
  // after the monitor has moved on to the next segment
  logic         in_segment;
  logic [5:0]   index;
  logic [5:0]   index_next;
  logic [2:0]   next_word;
  logic [2:0]   seen_id;
  logic         seen_far;
  logic         seen_tail;
  logic         seen_load;
  logic [8:0]   seen_cell;
  logic [5:0]   seen_index;
  logic [8:0]   seen_beats;
  logic         seen_ended;
  logic         seen_dropped;
  logic [3:0]   seen_last_bytes;
  logic         segment_here;
  logic [8:0]   view_cell;
  logic         view_dropped;

  // Segment numbers wrap, so ours is matched only until the
  // monitor has started two segments past it.
  assign segment_here = segment_valid && segment_id == seen_id && !seen_far;
  assign view_cell = segment_here ? segment_cell : seen_cell;
  assign view_dropped = segment_here ? segment_dropped : seen_dropped;

  logic view_ended;
  assign view_ended = segment_here ? segment_ended : seen_ended;

  // Where the segment is against our cell, compared on both records. The
  // index after ours is kept in a register of its own.
  logic       view_at_next;
  logic       view_past_next;

  assign view_at_next = segment_here ? segment_index == index_next : seen_index == index_next;
  assign view_past_next = segment_here ? segment_index > index_next : seen_index > index_next;

  always_ff @(posedge clk) begin
    if (segment_here || seen_load) begin
      seen_cell <= segment_cell;
      seen_index <= segment_index;
      seen_beats <= segment_beats;
      seen_ended <= segment_ended;
      seen_dropped <= segment_dropped;
      seen_last_bytes <= segment_last_bytes;
    end
  end

  // Front-end writes of this cycle count at once, so that no decision is made
  // on a state that has just changed.
  position_t ready_now;
  logic [8:0] tail_now;
  logic [1:0] partial_now;
  logic       front_here;

  assign front_here = front_write && front_same;
  assign ready_now = front_here ? front_ready : ready;
  assign tail_now = front_here ? front_tail : tail;
  assign partial_now = front_here ? front_partial : partial;

  // Words of the current segment cell that the ingress has written. They are
  // worked out from the monitor's record and from our copy side by side, and
  // the record is picked last, so that the segment compare does not hold up
  // the arithmetic.
  typedef struct packed {
    logic [3:0] words_written;
    logic       last_here;
    logic [6:0] live_end;
    logic       cell_complete;
  } written_t;

  // The beat count is compared with the cell index by its whole cells, so
  // that no 9-bit subtraction sits in front of the compares. The last index
  // counts as full, as it did with the 9-bit sum.
  function automatic written_t written_in_cell(input logic [8:0] beats, input logic ended, input logic dropped,
                                               input logic [3:0] last_bytes, input logic [5:0] cell_index,
                                               input logic [5:0] cell_after);
    written_t result;
    logic     full;
    logic     in_cell;
    full = beats[8:3] > cell_index || cell_index == 6'd63;
    in_cell = beats[8:3] == cell_index;
    result.words_written = full ? 4'd8 : in_cell ? {1'b0, beats[2:0]} : 4'd0;
    result.last_here = ended && !dropped && (beats[2:0] != 3'd0 ? in_cell : beats[8:3] == cell_after);
    result.live_end = {1'b0, beats[2:0] - 3'd1, 3'b000} + 7'(last_bytes);
    result.cell_complete = full || result.last_here;
    return result;
  endfunction

  written_t   written_now;
  written_t   written_seen;
  logic [3:0] words_written;
  logic       last_here;
  logic [6:0] live_end;
  logic       cell_complete;

  assign written_now = written_in_cell(segment_beats, segment_ended, segment_dropped, segment_last_bytes, index,
                                       index_next);
  assign written_seen = written_in_cell(seen_beats, seen_ended, seen_dropped, seen_last_bytes, index, index_next);
  assign {words_written, last_here, live_end, cell_complete} = segment_here ? written_now : written_seen;

  // The next segment of a live job: the one the front end is streaming,
  // linked behind this cell and still the monitor's, or the one right after
  // ours on the monitor, read ahead of the front end's check at the end of
  // our segment. While we hold a live job, the window manager gives
  // cut-through only to this flow. Nothing follows a dropped segment in the
  // same frame, and one dropped at its header is not entered at all. Any
  // other segment is reached through the links.
  logic       enter_handed;
  logic       enter_ahead;
  logic       ahead_current;
  logic       ahead_starting;
  logic [8:0] ahead_cell;

  assign enter_handed = live && streaming && live_after_valid && live_after == walk_cell && segment_valid
                        && segment_head == live_head;
  assign ahead_current = segment_valid && segment_id == seen_id + 3'd1;
  assign ahead_starting = starting_now && starting_id == seen_id + 3'd1;
  assign ahead_cell = ahead_current ? segment_head : starting_cell;
  // A segment already confirmed ahead of the parse is entered as one that
  // is checked, so its slots open to the framer at once. We keep the newest
  // such confirmation until we enter its segment, since the front end may
  // have handled that segment long before we reach it.
  logic       confirmed_valid;
  logic [2:0] confirmed_id;
  logic       next_cleared;

  assign next_cleared = confirmed_valid && 3'(confirmed_id - seen_id - 3'd1) < 3'd4;

  assign enter_ahead = live && !ahead && (!spec_valid || spec_flow == flow || next_cleared) && walked && !view_dropped
                       && !seen_far && (!checked || next_cleared) && (in_segment || seen_tail)
                       && ((ahead_current && !segment_dropped) || ahead_starting);

  // A live job may also read ahead into the segment after the one it reads
  // ahead in, so that it keeps up with the bus in a run of short segments,
  // but no further. Checks come in segment order, so the first one confirms
  // the nearer segment, and the realigner opens the slots of the farther one
  // only on the next.
  logic enter_far;
  logic enter_next;

  assign enter_far = live && ahead && !ahead_far && !ahead_job && (!spec_valid || spec_flow == flow) && walked
                     && !view_dropped && !seen_far && (in_segment || seen_tail)
                     && ((ahead_current && !segment_dropped) || ahead_starting);
  assign enter_next = enter_ahead || enter_far;

  // The front end's write that ends a handed segment can come in the very
  // cycle we enter it, and counts as that segment's release.
  logic handed_released;
  assign handed_released = front_here && front_tail == segment_cell;

  // The front end can finish the monitor's newest segment, tail write and
  // all, long before a stalled live job reads ahead into it. We keep that
  // write until the next segment starts and enter the segment released,
  // because its end would otherwise wait for a write that has gone by.
  logic current_released;
  logic current_release_now;
  logic ahead_released;

  assign current_release_now = front_write && segment_valid && segment_ended && front_tail == segment_cell;
  assign ahead_released = ahead_current && (current_released || current_release_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_released <= 1'b0;
    end else if (clear || starting_now) begin
      current_released <= 1'b0;
    end else if (current_release_now) begin
      current_released <= 1'b1;
    end
  end

  // A live job is ended by the realigner.
  logic over;
  logic dropped;
  assign over = job_over && job_over_live && live && pushed && job_over_flow == flow;

  // ---------------------------------------------------------------------------
  // Requests

  logic       stop_here;
  logic [6:0] ready_end;
  logic       need_read;
  logic [7:0] banks;

  // The cell of the job's last complete byte ends the walk. A live job goes
  // on past it while a cut-through segment streams, and otherwise stops
  // there if it meets it in a stored cell, since bytes after it may be
  // sent only from a granted segment. Whether it stops is kept from the
  // cell's opening.
  logic stop_live;
  logic stop_kept;

  assign ready_end = ready.end_byte == 6'd0 ? 7'd64 : 7'(ready.end_byte);
  assign stop_live = !streaming && walk_cell == ready.cell_id && (ready.end_byte == 6'd0 || ready.end_byte > first);
  assign stop_here = !live ? walk_cell == ready.cell_id : opened ? stop_kept : stop_live;

  // Words of the cell wanted so far, and those still to read. The bank the
  // ingress writes this cycle is left for the next read.
  logic [7:0] wanted;
  logic [7:0] wanted_stored;
  logic       read_done;
  logic       done_now;
  logic [7:0] snoop_now;
  logic [7:0] snoop_next;
  logic       beat_here;

  assign beat_here = beat_valid[0] && in_segment && beat_cell[0] == walk_cell;

  // A live job that stops reads its last cell whole, and only the slot ends
  // at the frame, so that the stop stays off the read requests.
  always_comb begin
    logic [2:0] high;
    if (!live && stop_here) begin
      high = 3'((ready_end - 7'd1) >> 3);
    end else if (link_known) begin
      high = cell_end == 6'd0 ? 3'd7 : 3'((cell_end - 6'd1) >> 3);
    end else begin
      high = 3'd7;
    end
    wanted_stored = (8'hFF << first[5:3]) & ~(8'hFE << high);
  end

  logic [7:0] wanted_live;

  always_comb begin
    logic [2:0] high;
    high = words_written == 4'd0 ? 3'd0 : 3'(words_written - 4'd1);
    wanted_live = words_written > 4'(next_word) ? (8'hFF << next_word) & ~(8'hFE << high) : 8'h00;
    wanted = in_segment ? wanted_live : wanted_stored;
    banks = wanted & ~got & ~ct_bank & ~snoop_now & ~snoop_next;
    need_read = banks != 8'h00;
  end

  // Live beats go from the bus straight into the open slot, sharing the fill
  // with read data for that slot, and are not read while they may still go a
  // cycle later. Beats read ahead of the front end's check go the same way,
  // since a slot of a read ahead that is given up is only skipped. A
  // segment's last beat before its cell is closed goes through the banks,
  // because the realigner would take it as a middle word. When both beats
  // are of one word (a segment that ends in the first word of a cell, and the
  // next one's header), the newer beat waits a cycle, so that the fill data
  // of each word can be picked from the banks alone.
  // The beats' cells are compared with ours a cycle ahead, from the next
  // values of the beat registers and our present cell. A cell is open at the
  // earliest in the second cycle of the walk on it, so the compare is
  // current whenever a snoop is possible.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [7:0] bit_mask;
      bit_mask = beat_bank[b];
      snoop_mask[b] = 8'h00;
      if (beat_valid[b] && state == FETCH_LIVE && in_segment && opened
          && beat_match[b] && ((8'hFF << next_word) & ~got & bit_mask) != 8'h00
          && !read_elsewhere
          && (closed || !beat_last[b])
          && !(b == 0 && beat_valid[1] && (beat_bank[0] & beat_bank[1]) != 8'h00)) begin
        snoop_mask[b] = bit_mask;
      end
    end
    snoop_now = snoop_mask[0] | snoop_mask[1];
    snoop_next = beat_here && snoop_mask[0] == 8'h00 ? beat_bank[0] : 8'h00;
  end

  assign snoop_slot = slot;

  // A cell of the live segment is read in the cycle its slot opens.
  logic read_want;
  logic link_want;
  logic open_want;
  logic dropping;

  // A read ahead given up this cycle opens no slot.
  assign dropping = spec_cancel && ahead;

  assign read_want = (opened || open_want) && need_read
                     && (state == FETCH_CELL || state == FETCH_LINK || state == FETCH_LIVE);

  // Bank 0 is written for many cycles in a row when every channel ends a
  // cell at once. A stored cell whose only word left is in bank 0 is then
  // left behind with its slot open and closed, and its read is made later,
  // ahead of any read of the cells after it that also needs bank 0.
  logic       lag_valid;
  logic [8:0] lag_cell;
  logic [1:0] lag_slot;
  logic       lag_read;
  logic       lag_now;
  logic       cell_read;

  assign lag_read = lag_valid && (!read_want || (banks & 8'hFE) == 8'h00);
  // A slot opened or read as a live job ends is skipped by the realigner,
  // which releases the rest of an ended job, so the end gates neither. A
  // read ahead that is given up opens nothing, and reads only a slot that is
  // already open.
  assign cell_read = read_want && !lag_read && (opened || !dropping);
  assign read_request = lag_read || cell_read;
  assign read_cell = lag_read ? lag_cell : walk_cell;
  assign read_banks = lag_read ? 8'h01 : banks;
  assign read_slot = lag_read ? lag_slot : opened ? slot : slot_next;

  assign read_done = (wanted & ~got) == 8'h00 && (!in_segment || cell_complete);

  // Whether the cell is done is needed only for a slot that is open or opens
  // now, for which a read ahead given up this cycle does not matter. So the
  // read taken here leaves out the front end's cancel, and the two outcomes
  // of the read are worked out side by side.
  logic       open_granted;
  logic [7:0] missing;

  assign open_granted = read_want && !lag_read && read_space;
  assign missing = wanted & ~got & ~snoop_now;
  assign done_now = (open_granted ? (missing & (ct_bank | snoop_next)) == 8'h00 : missing == 8'h00)
                    && (!in_segment || cell_complete);

  // A stored cell (FETCH_CELL and FETCH_LINK, never in a segment being
  // written) has the same test without the monitor and the snoops, so that
  // the walk of a stored job does not wait on the ingress's progress.
  logic [7:0] stored_banks;
  logic [7:0] stored_missing;
  logic       stored_read_want;
  logic       stored_lag_read;
  logic       stored_granted;
  logic       stored_lag_ready;
  logic       done_stored;

  assign stored_banks = wanted_stored & ~got & ~ct_bank;
  assign stored_missing = wanted_stored & ~got;
  assign stored_read_want = (opened || open_want) && stored_banks != 8'h00;
  assign stored_lag_read = lag_valid && (!stored_read_want || (stored_banks & 8'hFE) == 8'h00);
  assign stored_granted = stored_read_want && !stored_lag_read && read_space;
  assign stored_lag_ready = state == FETCH_LINK && !live && !lag_valid && opened && (link_known || primary)
                            && stored_missing == 8'h01;
  assign lag_now = stored_lag_ready && !stored_granted;
  assign done_stored = stored_granted ? (stored_missing & ct_bank) == 8'h00
                                      : (stored_missing & ~(stored_lag_ready ? 8'h01 : 8'h00)) == 8'h00;

  logic link_needed;
  always_comb begin
    case (state)
      FETCH_HEAD: link_needed = 1'b1;
      FETCH_CELL: link_needed = (opened || open_want || !live) && !stop_here && !link_known;
      FETCH_STEP: link_needed = view_past_next;
      default: link_needed = 1'b0;
    endcase
  end

  // The next cell's link is asked for as soon as this one's arrives, even
  // while this cell is still being read, so that the walk of a stored job
  // does not wait on its reads. One link is asked for ahead at a time, and
  // an arrival for the cell after the walk's is kept until the walk moves.
  logic link_ahead;
  logic link_chase;
  logic moving;
  assign primary = link_arrived && !ahead_flight;
  assign link_ahead = (state == FETCH_CELL || state == FETCH_LINK) && primary && !live && !stop_here && !ahead_known
                      && link_data[8:0] != ready.cell_id;

  // A walk that takes up a link read ahead asks at once for the one after.
  assign moving = state == FETCH_LINK && (link_known || primary) && done_stored && !over;
  assign link_chase = moving && ahead_known && !live && next_cell != ready.cell_id && ahead_word[8:0] != ready.cell_id;

  assign link_want = link_needed && !link_asked;
  assign link_request = (link_want || link_ahead || link_chase) && !over;
  assign link_cell = link_ahead ? link_data[8:0] : link_chase ? ahead_word[8:0] : walk_cell;

  // The read ahead that a primary arrival will ask for is known a cycle
  // early, so that the link port can ask it straight from the arriving link
  // word, two cycles after the last read instead of three.
  assign follow_stop = ready.cell_id;

  // ---------------------------------------------------------------------------
  // Slots

  logic open_now;
  assign open_want = !opened && slot_space && (pushed || job_space) && (state == FETCH_CELL || state == FETCH_LIVE);
  assign open_now = open_want && !dropping;

  assign open_valid = open_now;
  assign open_cell = walk_cell;
  assign open_first = first;
  assign open_live = in_segment;
  // The ingress returns the cell if its segment breaks before the last beat.
  assign open_writing = in_segment && !(view_ended && !view_dropped);
  assign open_job = !pushed;
  assign open_spec = ahead && (ahead_far || !(spec_confirm || run_confirm));
  assign open_far = ahead_far && !(spec_confirm || run_confirm);

  assign job_push = open_now && !pushed;
  assign job_push_flow = flow;
  assign job_push_head = head;
  assign job_push_live = live;
  assign job_push_ready = ready_now;
  assign job_push_partial = partial_now;
  assign job_push_spec = ahead_job && !spec_confirm;

  assign bytes_valid = open_now && stop_here;
  assign bytes_total = bytes + 16'(ready_end - 7'(first));

  logic       link_end;
  logic [6:0] link_count;
  assign link_end = link_data[9];
  assign link_count = link_data[15:10] == 6'd0 ? 7'd64 : 7'(link_data[15:10]);

  always_comb begin
    close_valid = 1'b0;
    close_slot = slot;
    close_end = 7'd64;
    if (state == FETCH_CELL && open_now && stop_here) begin
      close_valid = 1'b1;
      close_slot = slot_next;
      close_end = ready_end;
    end else if (state == FETCH_LINK && primary) begin
      close_valid = 1'b1;
      close_end = link_end ? link_count : 7'd64;
    end else if (state == FETCH_LINK && link_known && !closed) begin
      close_valid = 1'b1;
      close_end = {cell_end == 6'd0, cell_end};
    end else if (state == FETCH_LIVE && (opened || open_now) && !closed && cell_complete) begin
      // A cell written in full before its slot opens is closed as it opens.
      close_valid = 1'b1;
      close_slot = opened ? slot : slot_next;
      close_end = last_here ? live_end : 7'd64;
    end
  end

  assign job_take = state == FETCH_IDLE && job_valid && !spec_take;
  assign owner_valid = state != FETCH_IDLE;
  assign owner_flow = flow;
  assign owner_live = live;
  assign owner_spec = ahead_job;
  assign following = ahead;
  assign stopped = state == FETCH_STOP;
  assign parked = state == FETCH_PARK;

  // Nothing more will come from here for the current frame until the ingress
  // or the front end moves. What we read ahead does not count. A stop counts
  // once the reads of its last cell have landed.
  // The test is made state by state, with the request terms that each state
  // can raise. The walk is in a segment in FETCH_LIVE and FETCH_STEP and in
  // no other state, so FETCH_LIVE takes the wanted words of the segment
  // alone. This keeps the stop compare of a stored cell off the job end.
  logic live_quiet;
  logic [7:0] live_missing;

  // The newer beat is snooped only in FETCH_LIVE, and quiet needs no snoop
  // now, so beat_here stands for snoop_next here. This keeps the snoop
  // decision, which starts at state, off the job end.
  logic [7:0] here_bank;

  assign here_bank = beat_here ? beat_bank[0] : 8'h00;
  assign live_missing = wanted_live & ~got;
  assign live_quiet = snoop_now == 8'h00 && !open_want
                      && !((opened || open_want) && (live_missing & ~ct_bank & ~here_bank) != 8'h00)
                      && !(opened && cell_complete && live_missing == 8'h00);

  assign quiet = ahead || state == FETCH_PARK
                 || (!reads_pending && !beat_here && !lag_valid && !link_waiting
                     && (state == FETCH_IDLE || state == FETCH_WAIT || state == FETCH_SPEC || state == FETCH_STOP
                         || (state == FETCH_LIVE && live_quiet)
                         || (state == FETCH_STEP && !view_past_next && !view_at_next)));

  // ---------------------------------------------------------------------------
  // Walk

  // Where a new job starts
  position_t  take_ready;
  logic [8:0] take_tail;
  logic [1:0] take_partial;
  logic       take_here;
  logic       take_in_segment;

  assign take_here = front_write && front_flow == job_flow;
  assign take_ready = take_here ? front_ready : job_ready;
  assign take_tail = take_here ? front_tail : job_tail;
  assign take_partial = take_here ? front_partial : job_partial;
  assign take_in_segment = job_live && streaming && !live_after_valid && segment_valid && segment_head == live_head;

  // Steps into the monitor's current segment, whose record becomes ours at
  // once, in case the monitor moves on in the same cycle
  logic segment_done;

  assign segment_done = state == FETCH_LIVE && opened && cell_complete && done_now && last_here && !over;

  logic entering_ahead;

  assign entering_ahead = !enter_handed && enter_next
                          && ((state == FETCH_LIVE && segment_done) || (state == FETCH_WAIT && !over));

  always_comb begin
    case (state)
      FETCH_IDLE: seen_load = !spec_take && job_valid && take_in_segment;
      FETCH_LINK: seen_load = (link_known || primary) && done_stored && enter_handed && !over;
      FETCH_LIVE: seen_load = segment_done && (enter_handed || (enter_next && ahead_current));
      FETCH_WAIT: seen_load = !over && (enter_handed || (enter_next && ahead_current));
      FETCH_SPEC: seen_load = segment_valid && segment_id == spec_id;
      default: seen_load = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FETCH_IDLE;
      flow <= '0;
      live <= 1'b0;
      head <= '0;
      ready <= '0;
      tail <= '0;
      partial <= '0;
      pushed <= 1'b0;
      walk_cell <= '0;
      first <= '0;
      bytes <= '0;
      opened <= 1'b0;
      closed <= 1'b0;
      slot <= '0;
      got <= '0;
      link_asked <= 1'b0;
      link_waiting <= 1'b0;
      link_known <= 1'b0;
      ahead_flight <= 1'b0;
      ahead_known <= 1'b0;
      ahead_word <= '0;
      follow <= 1'b0;
      cell_end <= '0;
      next_cell <= '0;
      next_head <= 1'b0;
      lag_valid <= 1'b0;
      lag_cell <= '0;
      lag_slot <= '0;
      in_segment <= 1'b0;
      index <= '0;
      index_next <= 6'd1;
      next_word <= '0;
      seen_id <= '0;
      seen_far <= 1'b0;
      seen_tail <= 1'b0;
      ahead <= 1'b0;
      ahead_far <= 1'b0;
      ahead_job <= 1'b0;
      confirmed_valid <= 1'b0;
      confirmed_id <= '0;
      walked <= 1'b0;
      released <= 1'b0;
      recheck <= 1'b0;
      checked <= 1'b0;
      stop_kept <= 1'b0;
      dropped <= 1'b0;
    end else if (clear) begin
      state <= FETCH_IDLE;
      ahead_flight <= 1'b0;
      ahead_known <= 1'b0;
      follow <= 1'b0;
      lag_valid <= 1'b0;
      opened <= 1'b0;
      link_asked <= 1'b0;
      link_waiting <= 1'b0;
      link_known <= 1'b0;
      next_cell <= '0;
      next_head <= 1'b0;
      in_segment <= 1'b0;
      ahead <= 1'b0;
      ahead_far <= 1'b0;
      ahead_job <= 1'b0;
      confirmed_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      dropped <= drop && drop_flow == flow;

      // Our segment's release is done once the flow's tail is its last cell.
      if (front_here && (front_tail == walk_cell || ((in_segment || seen_tail) && view_ended
                                                     && front_tail == view_cell))) begin
        released <= 1'b1;
      end
      if (front_here && front_tail != tail) begin
        recheck <= 1'b1;
      end
      if (in_segment) begin
        walked <= 1'b1;
      end
      if (state == FETCH_IDLE) begin
        walked <= 1'b0;
        ahead_far <= 1'b0;
      end
      if (segment_valid && segment_id == seen_id + 3'd2) begin
        seen_far <= 1'b1;
      end
      if (front_here) begin
        ready <= front_ready;
        tail <= front_tail;
        partial <= front_partial;
      end
      if (link_arrived) begin
        link_waiting <= 1'b0;
      end
      if (link_request && link_grant) begin
        link_asked <= 1'b1;
        link_waiting <= 1'b1;
      end
      follow <= (state == FETCH_CELL || state == FETCH_LINK) && !live && !stop_here && link_coming && !link_arrived
                && !ahead_flight && !ahead_known && !(link_request && link_grant);
      if (link_ahead && link_grant && !(state == FETCH_LINK && done_stored)) begin
        ahead_flight <= 1'b1;
      end
      if (link_arrived && ahead_flight) begin
        ahead_flight <= 1'b0;
        ahead_known <= 1'b1;
        ahead_word <= link_data;
      end
      if (open_now) begin
        opened <= 1'b1;
        slot <= slot_next;
        pushed <= 1'b1;
        stop_kept <= stop_live;
      end
      if (close_valid) begin
        closed <= 1'b1;
      end
      if ((cell_read && read_grant) || snoop_now != 8'h00) begin
        got <= got | (cell_read && read_grant ? banks : 8'h00) | snoop_now;
      end
      if (lag_read && read_grant) begin
        lag_valid <= 1'b0;
      end
      if (lag_now) begin
        lag_valid <= 1'b1;
        lag_cell <= walk_cell;
        lag_slot <= slot;
      end

      // A link asked for ahead can arrive before the cell's slot is open.
      if (primary && (state == FETCH_CELL || state == FETCH_LINK)) begin
        logic [6:0] end_byte;
        end_byte = link_end ? link_count : 7'd64;
        cell_end <= 6'(end_byte);
        bytes <= bytes + 16'(end_byte - 7'(first));
        next_cell <= link_data[8:0];
        next_head <= link_end;
        link_known <= 1'b1;
      end

      case (state)
        FETCH_IDLE: begin
          if (spec_take) begin
            // Our own job on the cut-through segment about to arrive
            flow <= spec_take_flow;
            live <= 1'b1;
            pushed <= 1'b0;
            bytes <= '0;
            opened <= 1'b0;
            closed <= 1'b0;
            got <= '0;
            link_asked <= 1'b0;
            link_known <= 1'b0;
            in_segment <= 1'b0;
            partial <= PARTIAL_NONE;
            ahead <= 1'b1;
            ahead_job <= 1'b1;
            state <= FETCH_SPEC;
          end else if (job_valid) begin
            flow <= job_flow;
            live <= job_live;
            head <= job_head;
            ready <= take_ready;
            tail <= take_tail;
            partial <= take_partial;
            pushed <= 1'b0;
            bytes <= '0;
            opened <= 1'b0;
            closed <= 1'b0;
            got <= '0;
            // A live job ended in the cycle its link arrived leaves that link
            // marked known, and the next job must not follow it.
            link_asked <= 1'b0;
            link_known <= 1'b0;
            in_segment <= 1'b0;
            seen_tail <= 1'b0;
            checked <= 1'b0;
            recheck <= 1'b0;
            released <= !(job_live && streaming && !live_after_valid);
            walk_cell <= job_head.cell_id;
            first <= job_head.end_byte;
            next_word <= job_head.end_byte[5:3];
            if (!job_live && job_head == take_ready) begin
              state <= FETCH_IDLE;
            end else if (take_in_segment) begin
              // A queue that starts inside the live segment
              in_segment <= 1'b1;
              seen_id <= segment_id;
              seen_far <= 1'b0;
              released <= take_here && front_tail == segment_cell;
              index <= live_head_index;
              index_next <= live_head_index + 6'd1;
              state <= job_head.end_byte == 6'd0 ? FETCH_STEP : FETCH_LIVE;
            end else if ((!job_live && job_head.cell_id == take_ready.cell_id)
                         || (!job_head_at_end && job_head.end_byte != 6'd0)) begin
              // The head cell has bytes left.
              state <= FETCH_CELL;
            end else begin
              state <= FETCH_HEAD;
            end
          end
        end

        // The job's first byte is in the head cell or at the start of the one
        // after it.
        FETCH_HEAD: begin
          if (over) begin
            state <= FETCH_IDLE;
          end else if (primary) begin
            logic [6:0] head_end;
            head_end = head.end_byte == 6'd0 ? 7'd64 : 7'(head.end_byte);
            link_asked <= 1'b0;
            state <= FETCH_CELL;
            if (head_end < (link_end ? link_count : 7'd64)) begin
              first <= head.end_byte;
            end else if (live && link_end && (link_data[8:0] == walk_cell || walk_cell == tail_now)) begin
              // A segment's last cell links to itself until the next
              // segment is linked behind it, and that link is followed
              // only once the next segment's release is done.
              cell_end <= 6'(link_count);
              released <= 1'b0;
              seen_tail <= 1'b0;
              state <= FETCH_WAIT;
            end else begin
              walk_cell <= link_data[8:0];
              first <= link_end ? 6'd8 : 6'd0;
              seen_tail <= 1'b0;
              released <= released || link_end;
            end
          end
        end

        FETCH_CELL: begin
          if (over) begin
            state <= FETCH_IDLE;
          end else if ((opened || open_now) && stop_here && done_stored) begin
            opened <= 1'b0;
            state <= live ? FETCH_STOP : FETCH_IDLE;
          end else if ((opened || open_now) && !stop_here
                       && (link_asked || link_known || (link_request && link_grant))) begin
            state <= FETCH_LINK;
          end
        end

        FETCH_LINK: begin
          if (over) begin
            state <= FETCH_IDLE;
          end else if ((link_known || primary) && done_stored) begin
            logic [8:0]  following_cell;
            logic        following_head;
            logic [15:0] word;
            logic [6:0]  end_byte;
            logic [5:0]  first_byte;
            following_cell = primary ? link_data[8:0] : next_cell;
            following_head = primary ? link_end : next_head;
            word = ahead_known ? ahead_word : link_data;
            end_byte = !word[9] ? 7'd64 : word[15:10] == 6'd0 ? 7'd64 : 7'(word[15:10]);
            first_byte = following_head ? 6'd8 : 6'd0;
            ahead_flight <= 1'b0;
            ahead_known <= 1'b0;
            opened <= 1'b0;
            closed <= 1'b0;
            got <= '0;
            link_asked <= link_ahead && link_grant;
            link_known <= 1'b0;
            if (enter_handed) begin
              // Into the cut-through segment chained behind this cell
              walk_cell <= live_head;
              first <= 6'd8;
              next_word <= 3'd1;
              index <= '0;
              index_next <= 6'd1;
              in_segment <= 1'b1;
              seen_id <= segment_id;
              seen_far <= 1'b0;
              released <= handed_released;
              checked <= 1'b0;
              state <= FETCH_LIVE;
            end else if (live && ((following_head && following_cell == walk_cell) || walk_cell == tail_now)) begin
              state <= FETCH_WAIT;
            end else begin
              walk_cell <= following_cell;
              first <= first_byte;
              seen_tail <= 1'b0;
              released <= released || following_head;
              state <= FETCH_CELL;
              // The link asked for ahead is this cell's.
              if (ahead_known || link_arrived && ahead_flight) begin
                cell_end <= 6'(end_byte);
                bytes <= bytes + 16'(end_byte - 7'(first_byte));
                next_cell <= word[8:0];
                next_head <= word[9];
                link_known <= 1'b1;
                link_asked <= 1'b1;
                ahead_flight <= link_chase && link_grant;
              end else if (ahead_flight) begin
                link_asked <= 1'b1;
              end
            end
          end
        end

        // A cell of the segment being written. The next one is taken at
        // once when the monitor shows it, or as its first beat is written.
        FETCH_LIVE: begin
          if (over) begin
            in_segment <= 1'b0;
            state <= FETCH_IDLE;
          end else if (view_dropped) begin
            // Nothing more comes of a dropped segment. A read ahead ends
            // with it, so that the front end reads the header it still
            // needs, and a job of our own is cancelled there.
            in_segment <= 1'b0;
            opened <= 1'b0;
            ahead <= 1'b0;
            ahead_far <= 1'b0;
            ahead_job <= 1'b0;
            state <= pushed && !ahead_job ? FETCH_PARK : FETCH_IDLE;
          end else if (opened && cell_complete && done_now) begin
            opened <= 1'b0;
            closed <= 1'b0;
            got <= '0;
            next_word <= '0;
            if (last_here) begin
              // Straight on into the next segment when it has started.
              cell_end <= 6'(live_end);
              if (enter_handed) begin
                walk_cell <= live_head;
                first <= 6'd8;
                next_word <= 3'd1;
                index <= '0;
                index_next <= 6'd1;
                seen_id <= segment_id;
                seen_far <= 1'b0;
                released <= handed_released;
                checked <= 1'b0;
              end else if (enter_next) begin
                walk_cell <= ahead_cell;
                first <= 6'd8;
                next_word <= 3'd1;
                index <= '0;
                index_next <= 6'd1;
                seen_id <= seen_id + 3'd1;
                seen_far <= 1'b0;
                released <= ahead_released;
                checked <= 1'b0;
                if (enter_far) begin
                  ahead_far <= 1'b1;
                end else begin
                  ahead <= !next_cleared;
                end
              end else begin
                in_segment <= 1'b0;
                seen_tail <= 1'b1;
                state <= FETCH_WAIT;
              end
            end else if (view_at_next || (advancing_now && segment_here && segment_index == index)) begin
              walk_cell <= view_at_next ? view_cell : starting_cell;
              index <= index_next;
              index_next <= index_next + 6'd1;
              first <= '0;
              link_asked <= 1'b0;
            end else begin
              state <= FETCH_STEP;
            end
          end
        end

        // Next cell of the segment, from the monitor while it is the newest,
        // else from the link the ingress wrote when this cell filled
        FETCH_STEP: begin
          if (over) begin
            in_segment <= 1'b0;
            state <= FETCH_IDLE;
          end else if (view_dropped) begin
            in_segment <= 1'b0;
            ahead <= 1'b0;
            ahead_far <= 1'b0;
            ahead_job <= 1'b0;
            state <= pushed && !ahead_job ? FETCH_PARK : FETCH_IDLE;
          end else if (view_at_next) begin
            walk_cell <= view_cell;
            index <= index_next;
            index_next <= index_next + 6'd1;
            first <= '0;
            next_word <= '0;
            link_asked <= 1'b0;
            state <= FETCH_LIVE;
          end else if (link_arrived) begin
            walk_cell <= link_data[8:0];
            index <= index_next;
            index_next <= index_next + 6'd1;
            first <= '0;
            next_word <= '0;
            link_asked <= 1'b0;
            state <= FETCH_LIVE;
          end
        end

        // End of the flow's bytes in a live job. A job that has handed the
        // realigner nothing has nothing to send when the front end drops the
        // flow, for example after its live segment was lost, so it ends here
        // a cycle after the drop starts.
        FETCH_WAIT: begin
          if (over || (!pushed && dropped)) begin
            state <= FETCH_IDLE;
          end else if (enter_handed) begin
            // The front end has already handed this segment over, so it is
            // not read ahead. Its check is past and would never confirm it.
            walk_cell <= live_head;
            first <= 6'd8;
            next_word <= 3'd1;
            index <= '0;
            index_next <= 6'd1;
            in_segment <= 1'b1;
            seen_id <= segment_id;
            seen_far <= 1'b0;
            seen_tail <= 1'b0;
            released <= handed_released;
            checked <= 1'b0;
            state <= FETCH_LIVE;
          end else if (enter_next) begin
            walk_cell <= ahead_cell;
            first <= 6'd8;
            next_word <= 3'd1;
            index <= '0;
            index_next <= 6'd1;
            in_segment <= 1'b1;
            seen_id <= seen_id + 3'd1;
            seen_far <= 1'b0;
            seen_tail <= 1'b0;
            released <= ahead_released;
            checked <= 1'b0;
            if (enter_far) begin
              ahead_far <= 1'b1;
            end else begin
              ahead <= !next_cleared;
            end
            state <= FETCH_LIVE;
          end else if (tail_now != walk_cell && (released || (recheck && !seen_tail))) begin
            // The flow's tail has moved on past our segment, so the next
            // one is linked behind this cell. After a stored cell we may
            // not know whether the front end has come this far, and read
            // the link again each time the tail moves.
            head.cell_id <= walk_cell;
            head.end_byte <= cell_end;
            recheck <= 1'b0;
            state <= FETCH_HEAD;
          end
        end

        // The segment's first beat is its header, read with the payload.
        FETCH_SPEC: begin
          if ((segment_valid && segment_id == spec_id) || (starting_now && starting_id == spec_id)) begin
            logic [8:0] spec_head;
            spec_head = segment_valid && segment_id == spec_id ? segment_head : starting_cell;
            walk_cell <= spec_head;
            head.cell_id <= spec_head;
            head.end_byte <= 6'd8;
            ready.cell_id <= spec_head;
            ready.end_byte <= 6'd8;
            first <= 6'd8;
            next_word <= 3'd1;
            index <= '0;
            index_next <= 6'd1;
            in_segment <= 1'b1;
            seen_id <= spec_id;
            seen_far <= 1'b0;
            released <= 1'b0;
            checked <= 1'b0;
            state <= FETCH_LIVE;
          end
        end

        // Read ahead given up: wait for the realigner to end the job.
        FETCH_PARK: begin
          if (over) begin
            state <= FETCH_IDLE;
          end
        end

        // A live job stopped at the end of the last complete frame
        FETCH_STOP: begin
          if (over) begin
            state <= FETCH_IDLE;
          end
        end

        default: state <= FETCH_IDLE;
      endcase

      // A check made as we step into its segment counts for that segment.
      // One made while we are not ahead is of the segment after ours, which
      // is then taken only once the front end hands it over.
      if (over) begin
        ahead <= 1'b0;
        ahead_far <= 1'b0;
        ahead_job <= 1'b0;
      end else if ((spec_confirm || run_confirm) && (ahead_far || (enter_far && entering_ahead))) begin
        ahead_far <= 1'b0;
      end else if (spec_confirm || run_confirm) begin
        ahead <= 1'b0;
        ahead_job <= 1'b0;
      end
      if ((spec_confirm || spec_cancel || run_confirm) && !ahead) begin
        checked <= 1'b1;
      end
      if (state == FETCH_IDLE || (in_segment && seen_id == confirmed_id)) begin
        confirmed_valid <= 1'b0;
      end
      if (run_confirm) begin
        confirmed_valid <= 1'b1;
        confirmed_id <= cleared_id;
      end

      // Read ahead given up
      if (spec_cancel && (ahead || (entering_ahead && !next_cleared))) begin
        ahead <= 1'b0;
        ahead_far <= 1'b0;
        ahead_job <= 1'b0;
        in_segment <= 1'b0;
        opened <= 1'b0;
        state <= ahead_job ? FETCH_IDLE : FETCH_PARK;
      end
    end
  end

endmodule
