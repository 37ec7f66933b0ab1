// Release handling and framing for the frame extractor
//
// Each release from the window manager is taken whole: we read the flow's
// state and the segment's head cell, check the pointer field, link the
// segment behind the flow's tail and follow the LEN fields through it, so
// that the flow's state always says where its last complete frame ends. The
// back end sends everything up to there. A cut-through segment is checked at
// its header, handed to the back end to stream while it arrives, and parsed
// like any other once its last beat is in.
module usr_extract_parse (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,
  // releases
  input  logic                         rel_valid,
  output logic                         rel_ready,
  output logic                         rel_ready_base,
  input  logic [7:0]                   rel_flow,
  input  logic                         rel_segment,
  input  logic [8:0]                   rel_head,
  input  logic                         rel_gap,
  input  logic                         rel_ct,
  // the queue head's flow in the next cycle, after a take and without one
  input  logic [7:0]                   next_flow_taken,
  input  logic [7:0]                   next_flow_kept,
  input  logic [8:0]                   next_head_kept,
  // a release entering the empty release queue this cycle
  input  logic                         incoming_valid,
  input  logic [7:0]                   incoming_flow,
  input  logic [8:0]                   incoming_head,
  // state memory
  output logic                         state_read,
  output logic                         state_write,
  output logic [7:0]                   state_flow,
  output logic [7:0]                   front_flow,
  output usr_extract_pkg::flow_state_t state_wdata,
  input  logic                         state_grant,
  input  logic                         state_arrived,
  input  usr_extract_pkg::flow_state_t state_data,
  // the next release's state and head cell, read while this one is handled
  output logic                         pre_state_read,
  output logic [7:0]                   pre_state_flow,
  input  logic                         pre_state_grant,
  input  logic                         pre_state_arrived,
  output logic                         pre_read_request,
  input  logic                         pre_read_grant,
  // back-end state writes, and whether the back end holds the flow
  input  logic                         back_write,
  input  logic [7:0]                   back_flow,
  input  logic                         back_open,
  input  usr_extract_pkg::position_t   back_head,
  input  logic                         back_head_at_end,
  input  logic                         back_owns,
  input  logic                         back_parked,
  input  logic                         ahead_own,
  output logic                         make_ready,
  // payload reads, and the data of every extractor read
  output logic                         read_request,
  output logic [8:0]                   read_cell,
  output logic [7:0]                   read_banks,
  output logic                         read_live,
  input  logic                         read_grant,
  input  logic [7:0]                   ct_bank,
  input  logic                         data_valid,
  input  logic [8:0]                   data_cell,
  input  logic [7:0]                   data_mask,
  input  logic [63:0]                  data_words [8],
  // the cut-through beat on the bus, which read data landing in the same
  // cycle keeps off data_cell, and whose words come through data_words
  // wherever no read lands
  input  logic                         beat_valid,
  input  logic [8:0]                   beat_cell,
  input  logic [7:0]                   beat_mask,
  // link reads, segment linking and returns
  output logic                         link_request,
  output logic [8:0]                   link_cell,
  input  logic                         link_grant,
  input  logic                         link_arrived,
  input  logic [8:0]                   link_data,
  output logic                         chain_request,
  output logic [8:0]                   chain_tail,
  output logic [8:0]                   chain_next,
  input  logic                         chain_grant,
  output logic                         free_request,
  output logic [8:0]                   free_head,
  output logic [8:0]                   free_tail,
  output logic [9:0]                   free_count,
  input  logic                         free_ready,
  // segment monitor
  input  logic                         segment_valid,
  input  logic [2:0]                   segment_id,
  input  logic                         segment_next_valid,
  input  logic [2:0]                   segment_next_id,
  input  logic [8:0]                   segment_head,
  input  logic [8:0]                   segment_cell,
  input  logic [5:0]                   segment_index,
  input  logic [8:0]                   segment_beats,
  input  logic                         segment_ended,
  input  logic [3:0]                   segment_last_bytes,
  input  logic                         segment_broken,
  input  logic                         before_valid,
  input  logic                         before_broken,
  input  logic [8:0]                   before_head,
  input  logic [8:0]                   before_cell,
  input  logic [5:0]                   before_index,
  input  logic [8:0]                   before_beats,
  input  logic [3:0]                   before_last_bytes,
  output logic                         segment_fail,
  output logic [2:0]                   own_id,
  // own_id moves on to own_id_loaded in this cycle
  output logic                         own_id_load,
  output logic [2:0]                   own_id_loaded,
  // the flow's live segment was lost, while we drop the rest of its bytes
  output logic                         flow_lost,
  // header word of the newest cut-through segment, from any read of it
  input  logic                         header_valid,
  input  logic [2:0]                   header_id,
  input  logic [63:0]                  header_word,
  input  logic                         payload_word_valid,
  input  logic [1:0]                   payload_word_bytes,
  input  logic [63:0]                  payload_word,
  // the back end may run ahead on a cut-through segment until we decide
  output logic                         spec_valid,
  output logic [7:0]                   spec_flow,
  output logic [2:0]                   spec_id,
  output logic                         spec_confirm,
  output logic                         spec_cancel,
  // later segments of the run, checked ahead of the parse from their header
  // entries and lengths
  input  logic                         live_carries,
  output logic [2:0]                   run_id,
  input  logic                         run_header_valid,
  input  logic [15:0]                  run_header,
  input  logic                         run_length_valid,
  input  logic [11:0]                  run_length,
  input  logic                         next_header_valid,
  input  logic [15:0]                  next_header,
  input  logic                         next_length_valid,
  input  logic                         own_length_valid,
  input  logic [11:0]                  own_length,
  input  logic [8:0]                   own_tail,
  input  logic [8:0]                   own_head,
  output logic                         run_confirm,
  output logic                         cleared_valid,
  output logic [2:0]                   cleared_id,
  // live cut-through flow
  output logic                         live_request,
  output logic [7:0]                   live_flow,
  input  logic                         live_taken,
  output logic                         streaming,
  output logic                         live_after_valid,
  output logic [8:0]                   live_after,
  output logic [8:0]                   live_head,
  output logic                         live_continues,
  output logic [5:0]                   live_head_index,
  // held frame
  input  logic                         held,
  input  logic [7:0]                   held_flow,
  output logic                         abort_load,
  input  logic                         live_frame,
  output logic                         stop,
  output logic                         drop,
  input  logic                         other_ready,
  input  logic                         tick,
  input  logic [15:0]                  cfg_ct_wait_next,
  output logic                         abort_request,
  input  logic                         abort_done,
  // status
  output logic                         holding,
  output logic                         holding_cut,
  output logic                         ex_partial_valid,
  output logic [7:0]                   ex_partial_flow,
  output logic                         count_frame_drop,
  output logic                         count_frame_error
);

  import usr_extract_pkg::*;

  typedef enum logic [4:0] {
    PARSE_IDLE,
    PARSE_READ,
    PARSE_LOAD,
    PARSE_GAP,
    PARSE_HEADER,
    PARSE_CT_START,
    PARSE_DECIDE,
    PARSE_SAVE,
    PARSE_DRAIN,
    PARSE_WALK,
    PARSE_RETURN,
    PARSE_RESYNC,
    PARSE_LIVE,
    PARSE_STREAM,
    PARSE_LOST,
    PARSE_END,
    PARSE_RESOLVE,
    PARSE_START,
    PARSE_MSB,
    PARSE_LSB,
    PARSE_EVAL,
    PARSE_DISCARD,
    PARSE_COMMIT,
    PARSE_ABORT
  } parse_state_t;

  // Where to go once a dropped queue has been returned
  typedef enum logic [1:0] {
    THEN_GAP,
    THEN_RESYNC,
    THEN_DISCARD,
    THEN_COMMIT
  } then_t;

  // How the partial frame meets the segment
  typedef enum logic [1:0] {
    FIRST_NONE,
    FIRST_BODY,
    FIRST_SHORT
  } first_t;

  // Outcome of the pointer check
  typedef enum logic [3:0] {
    CHECK_WAIT,
    CHECK_LOST,
    CHECK_SYNC,
    CHECK_DISCARD,
    CHECK_MOVED,
    CHECK_CHAIN,
    CHECK_NEW,
    CHECK_SHORT_MOVED,
    CHECK_SHORT,
    CHECK_OVERSIZE,
    CHECK_MISMATCH,
    CHECK_BODY
  } check_t;

  parse_state_t state;
  parse_state_t resume;
  then_t        then_go;
  first_t       first_kind;

  // Release and flow state
  logic [7:0]  flow;
  logic [7:0]  flow_copy;
  logic        segment;
  logic        gap;
  logic        cut;
  logic        tail_lost;
  logic        current;
  flow_state_t st;

  // Segment
  logic [8:0]  seg_head;
  logic [8:0]  seg_tail;
  logic [11:0] seg_length;
  logic [5:0]  seg_cells;
  logic        seg_known;
  logic        seg_known_len;
  logic        seg_started;
  logic        seg_pfv;
  logic [10:0] seg_pointer;
  logic [2:0]  seg_id;
  logic [2:0]  next_id;

  // Parse
  logic [11:0] x;
  logic [11:0] x_eleven;
  logic [7:0]  eleven_word;
  logic [63:0] eleven_byte;
  logic        ready_due;
  logic [7:0]  len_high;
  logic [15:0] len_field;
  logic        chained;
  logic        chain_done;
  logic [8:0]  chain_from;
  logic        queue_new;
  logic        queue_lost;
  logic        cut_lost;
  logic        header_lost;
  logic        lost_clean;
  logic        lost_live;
  logic        started_live;
  position_t   ready_live;
  logic        lead_valid;
  logic [8:0]  lead_tail;
  logic [9:0]  lead_count;

  // Cell register, one cell of the segment at a time, with the one before it
  // for frame ends just behind a cell boundary
  logic [63:0] cell_words [8];
  logic [7:0]  cell_have;
  logic [8:0]  cell_id;
  logic [5:0]  cell_index;
  logic [5:0]  cell_index_next;
  logic [5:0]  cell_index_after_next;
  logic [8:0]  cell_pred;
  logic [8:0]  cell_next;
  logic        cell_next_known;
  logic        cell_read_pending;
  logic        cell_link_asked;
  logic [11:0] want;
  logic        want_valid;
  logic        want_data;

  // Walk of a dropped queue
  logic [8:0]  walk_cell;
  logic [9:0]  walk_count;
  logic        walk_asked;
  logic [8:0]  seen_head;
  logic take;

  // ---------------------------------------------------------------------------
  // Cell register view
  // Read data is written into the cell register as it lands, and every
  // decision on it is made from the register in the cycle after. The bank
  // data arrives too late in the cycle for the LEN adders behind it. Words
  // landing this cycle count as present only for the read requests.

  logic [7:0]  view_have;
  logic [7:0]  kept_have;
  logic        landing;

  // Before its header is checked, a cut-through segment's head cell is
  // caught as the back end reads it. A cut-through release carries no head
  // cell, so nothing lands by the cell number until we have the head's.
  logic early_head;
  logic segment_mine;
  logic cell_stale;
  logic cell_known;

  // The head cell compares are made against both records at once, which
  // keeps the record choice off the path into the LEN field.
  logic data_head_now;
  logic data_head_before;
  logic cell_head_now;
  logic cell_head_before;

  assign data_head_now = data_cell == segment_head;
  assign data_head_before = data_cell == before_head;
  assign cell_head_now = cell_id == segment_head;
  assign cell_head_before = cell_id == before_head;
  assign landing = data_valid && ((data_cell == cell_id && cell_known)
                                  || (early_head && (segment_mine ? data_head_now : data_head_before)));
  assign cell_stale = early_head && !(segment_mine ? cell_head_now : cell_head_before);

  assign kept_have = cell_stale ? 8'h00 : cell_have;
  // A beat beside a read is taken only for a cell that is already known.
  logic beat_landing;
  assign beat_landing = beat_valid && beat_cell == cell_id && cell_known && !early_head;

  // Beats of the newest cell on the bus, while the cell register is on an
  // earlier one. The cell register takes them when it moves onto that cell,
  // so that words that passed while we were busy elsewhere, such as the low
  // byte of a LEN field that straddles two cells or the first payload words
  // of the next segment, need not be read back. Only a cut-through segment
  // takes them, since every word of its cells comes over the bus after the
  // cell is taken, and a cell's word 0 comes first.
  logic [8:0]  ahead_cell;
  logic [7:0]  ahead_have;
  logic [63:0] ahead_words [8];

  // Word 0 of the newest cell that does not start a segment. A LEN field
  // can straddle a segment's last two cells, and the next segment's header
  // may follow at once and take over the record above.
  logic        opening_valid;
  logic [8:0]  opening_cell;
  logic [63:0] opening_word;

  assign view_have = kept_have | (landing ? data_mask : 8'h00) | (beat_landing ? beat_mask : 8'h00);

  function automatic logic [7:0] byte_at(input logic [63:0] words [8], input logic [5:0] place);
    return words[place[5:3]][8 * place[2:0] +: 8];
  endfunction

  // Byte of the cell register at a one-hot place, kept one-hot so that no
  // flop drives every byte mux
  function automatic logic [7:0] byte_hot_at(input logic [63:0] words [8], input logic [63:0] place);
    logic [7:0] picked;
    picked = '0;
    for (int b = 0; b < 64; b++) begin
      picked = picked | (place[b] ? words[b / 8][8 * (b % 8) +: 8] : 8'h00);
    end
    return picked;
  endfunction

  function automatic logic [7:0] word_hot(input logic [11:0] place);
    return 8'b0000_0001 << place[5:3];
  endfunction

  function automatic logic [63:0] byte_hot(input logic [11:0] place);
    return 64'd1 << place[5:0];
  endfunction

  // End of the byte at a segment position
  function automatic position_t position_of(input logic [8:0] cell_number, input logic [5:0] place);
    position_t result;
    result.cell_id = cell_number;
    result.end_byte = 6'(place[5:0] + 6'd1);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Our cut-through segment, as the monitor sees it now or just saw it

  logic        segment_seen;
  logic        segment_over;
  logic        seen_broken;
  logic [8:0]  seen_cell;
  logic [5:0]  seen_index;
  logic [8:0]  seen_beats;
  logic [3:0]  seen_last_bytes;
  logic [11:0] seen_length;
  logic [11:0] limit;
  logic        final_known;
  logic [8:0]  written;

  // The match with the monitor's record is made a cycle ahead from both
  // sides' next values, because the record number fans out to most of the
  // parser, the cell register and the realigner behind them.
  logic seg_id_load;
  assign seg_id_load = !clear && (take || (state == PARSE_GAP && !gap && segment && cut));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_mine <= 1'b0;
    end else begin
      segment_mine <= segment_next_valid && segment_next_id == (seg_id_load ? next_id : seg_id);
    end
  end
  assign segment_seen = segment_mine || before_valid;
  assign segment_over = !segment_mine || segment_ended;
  assign seen_broken = segment_mine ? segment_broken : before_broken;
  assign own_id = seg_id;
  assign own_id_load = seg_id_load;
  assign own_id_loaded = next_id;
  assign seen_head = segment_mine ? segment_head : before_head;
  assign seen_cell = segment_mine ? segment_cell : before_cell;
  assign seen_index = segment_mine ? segment_index : before_index;
  assign seen_beats = segment_mine ? segment_beats : before_beats;
  assign seen_last_bytes = segment_mine ? segment_last_bytes : before_last_bytes;
  assign seen_length = 12'({seen_beats - 9'd1, 3'b000}) + 12'(seen_last_bytes);

  // Payload bytes we may parse: all of a stored or finished segment, else
  // the whole beats written so far. The monitor's count is registered here
  // and so lags by a cycle.
  logic [11:0] live_limit;
  logic signed [13:0] live_room_base;
  logic signed [13:0] seg_room_base;
  logic        live_final;

  always_ff @(posedge clk) begin
    live_final <= segment_seen && segment_over && !seen_broken;
    live_limit <= segment_seen && segment_over ? seen_length - 12'd8 : 12'({seen_beats - 9'd1, 3'b000});
    live_room_base <= 14'(segment_seen && segment_over ? seen_length - 12'd8 : 12'({seen_beats - 9'd1, 3'b000}))
                      - 14'd6;
  end

  assign final_known = seg_known || live_final;
  assign limit = seg_known ? seg_length : live_limit;

  assign written = cut && segment_mine && !segment_ended ? segment_beats : 9'd511;
  assign early_head = cut && !seg_started && segment_seen && state != PARSE_IDLE;

  logic [5:0] want_index;
  logic       have_want;
  logic       step_needed;

  assign want_index = 6'(want >> 6);
  assign have_want = want_valid && want_index == cell_index && (!want_data || kept_have[want[5:3]]);
  assign step_needed = want_valid && want_index != cell_index;

  // A segment that ends one or two bytes into a frame needs only the end of
  // the frame before it, which may lie in the cell behind the cell register.
  logic end_behind;
  assign end_behind = want_valid && !want_data && want_index + 6'd1 == cell_index;

  // Next cell: the tail when it is one step away, the monitor's newest cell
  // while the segment is written, else the link written when the cell filled.
  logic       next_ready;
  logic [8:0] next_cell;
  logic       link_valid_now;

  always_comb begin
    next_ready = 1'b0;
    next_cell = cell_next;
    if (seg_known && cell_index_after_next == seg_cells) begin
      next_ready = 1'b1;
      next_cell = seg_tail;
    end else if (cut && segment_mine && segment_index == cell_index_next) begin
      next_ready = 1'b1;
      next_cell = segment_cell;
    end else if (cell_next_known) begin
      next_ready = 1'b1;
    end
  end

  assign link_valid_now = !cut || segment_over || segment_index > cell_index;

  // While a cut-through segment streams, the cell register is sent on to
  // each new cell as the monitor shows it, so that it catches the beats off
  // the bus. A wanted byte past the segment's last cell is never reached,
  // and that cell's link is not read.
  logic at_last;
  assign at_last = seg_known ? cell_index_next == seg_cells
                             : cut && segment_seen && segment_over && cell_index == seen_index;

  // Words of the next cell that land in the cycle we step onto it are kept
  // as well, since a beat is on the bus for one cycle only.
  logic       stepping;
  logic       seeding;
  logic [7:0] step_landing;
  logic [7:0] step_have;
  logic [7:0] ahead_head;
  logic [7:0] ahead_next;
  logic       opening_next;
  logic [7:0] from_data;
  logic [7:0] from_ahead;
  logic       from_opening;
  logic       from_entry;

  assign stepping = step_needed && next_ready;
  assign seeding = cell_stale
                   || (state == PARSE_CT_START && segment_seen && header_valid && header_id == seg_id);
  assign step_landing = (data_valid && data_cell == next_cell ? data_mask : 8'h00)
                        | (beat_valid && beat_cell == next_cell ? beat_mask : 8'h00);
  assign ahead_head = cut && ahead_cell == seen_head ? ahead_have : 8'h00;
  assign ahead_next = cut && ahead_cell == next_cell ? ahead_have : 8'h00;
  assign opening_next = cut && opening_valid && opening_cell == next_cell;
  assign step_have = step_landing | ahead_next | {7'd0, opening_next};
  assign from_data = (landing ? data_mask : 8'h00) | (beat_landing ? beat_mask : 8'h00)
                     | (stepping ? step_landing : 8'h00);
  assign from_ahead = ((seeding ? ahead_head : 8'h00) | (stepping ? ahead_next : 8'h00)) & ~from_data;
  assign from_opening = stepping && opening_next && !from_data[0] && !from_ahead[0];
  assign from_entry = state == PARSE_CT_START && segment_seen && header_valid && header_id == seg_id
                      && payload_word_valid && !from_data[1] && !from_ahead[1];

  // ---------------------------------------------------------------------------
  // Requests

  logic [7:0] present;
  logic       walking;

  always_comb begin
    logic [8:0] below;
    below = {cell_index, 3'b000};
    if (written >= below + 9'd8) begin
      present = 8'hFF;
    end else if (written > below) begin
      present = ~(8'hFF << 3'(written - below));
    end else begin
      present = 8'h00;
    end
  end

  assign walking = state == PARSE_WALK;
  assign read_request = want_valid && want_data && want_index == cell_index && !view_have[want[5:3]]
                        && present[want[5:3]] && !ct_bank[want[5:3]] && !cell_read_pending;
  assign read_cell = cell_id;
  // While a cut-through segment streams in, one bank is written every cycle,
  // so only the wanted word and the one after it are asked for.
  assign read_live = cut;
  assign read_banks = present & ~view_have & ~ct_bank & (segment_valid && !segment_ended ? 8'h03 << want[5:3] : 8'hFF);

  always_comb begin
    if (walking) begin
      link_request = !walk_asked;
      link_cell = walk_cell;
    end else begin
      link_request = step_needed && !next_ready && link_valid_now && !cell_link_asked && !at_last;
      link_cell = cell_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Read ahead for the next release
  // The release at the head of the queue stays there until we take it, so
  // its flow's state word and its head cell are read while we are busy with
  // the one before. A release of the same flow needs no state read, but its
  // head cell is read all the same, since runs of one flow are common.

  logic        pre_valid;
  logic [7:0]  pre_flow;
  logic [8:0]  pre_head;
  logic        pre_state_asked;
  logic        pre_state_have;
  flow_state_t pre_st;
  logic        pre_cell_asked;
  logic [7:0]  pre_cell_have;
  logic [63:0] pre_words [8];
  logic        pre_wanted;
  logic        pre_same;
  logic        pre_landing;
  logic        pre_loads;
  logic [1:0]  pre_flight;
  logic        pre_arrival;
  logic        load_ahead;

  // A state read in flight when its release is taken is waited for in
  // PARSE_LOAD. Later ones belong to the next release.
  assign pre_arrival = pre_state_arrived && pre_flight[1];

  // A release that enters the empty queue is read for a cycle early, so that
  // an idle front end does not wait the whole state read after taking it.
  logic [8:0] pre_target_head;

  assign pre_state_flow = rel_valid ? rel_flow : incoming_flow;
  assign pre_target_head = rel_valid ? rel_head : incoming_head;
  assign pre_wanted = (rel_valid || incoming_valid) && !(current && pre_state_flow == flow) && !clear;
  assign pre_same = pre_valid && pre_flow == pre_state_flow && pre_head == pre_target_head;
  assign pre_state_read = pre_wanted && !(pre_same && pre_state_asked);
  assign pre_read_request = rel_valid && !clear && rel_segment && !rel_ct && !(pre_same && pre_cell_asked);
  assign pre_landing = pre_valid && pre_cell_asked && data_valid && data_cell == pre_head;
  assign pre_loads = (pre_state_read && pre_state_grant) || (pre_read_request && pre_read_grant);

  // pre_same for the queue head, registered for the loads at a take. Without
  // a take the head moves only when a release enters the empty queue
  // (next_flow_kept, next_head_kept), and a prefetch always loads the head
  // or that release, so the flag is set whenever the prefetch loads.
  logic pre_head_same;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_head_same <= 1'b0;
    end else if (clear || take) begin
      pre_head_same <= 1'b0;
    end else if (pre_loads) begin
      pre_head_same <= 1'b1;
    end else begin
      pre_head_same <= pre_valid && pre_flow == next_flow_kept && pre_head == next_head_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_flow <= '0;
      pre_head <= '0;
      pre_state_asked <= 1'b0;
      pre_state_have <= 1'b0;
      pre_st <= '0;
      pre_cell_asked <= 1'b0;
      pre_cell_have <= '0;
      pre_flight <= '0;
    end else if (clear || take) begin
      pre_flight <= '0;
      pre_valid <= 1'b0;
      pre_state_asked <= 1'b0;
      pre_state_have <= 1'b0;
      pre_cell_asked <= 1'b0;
      pre_cell_have <= '0;
    end else begin
      pre_flight <= {pre_flight[0], pre_state_read && pre_state_grant};
      if (pre_loads) begin
        if (!pre_same) begin
          pre_state_asked <= 1'b0;
          pre_state_have <= 1'b0;
          pre_cell_asked <= 1'b0;
          pre_cell_have <= '0;
        end
        pre_valid <= 1'b1;
        pre_flow <= pre_state_flow;
        pre_head <= pre_target_head;
        if (pre_state_read && pre_state_grant) begin
          pre_state_asked <= 1'b1;
        end
        if (pre_read_request && pre_read_grant) begin
          pre_cell_asked <= 1'b1;
        end
      end
      // Our own state writes count too, because the next release may be of
      // the flow we are finishing, and we may have moved to another flow
      // before we take it.
      if (pre_arrival) begin
        pre_st <= state_data;
        pre_state_have <= 1'b1;
      end else if (state_write && state_grant && flow == pre_flow && pre_state_have) begin
        pre_st <= st;
      end else if (back_write && back_flow == pre_flow && pre_state_have) begin
        pre_st.open <= back_open;
        pre_st.head <= back_head;
        pre_st.head_at_end <= back_head_at_end;
      end
      if (pre_landing) begin
        pre_cell_have <= pre_cell_have | data_mask;
      end
    end
  end

  // Record words
  // Every word is loaded on a clock gate of its own, to avoid a load mux on
  // each of these 1,088 bits.
  logic [7:0]  ahead_load;
  logic        opening_load;
  logic [7:0]  pre_load;
  logic        opening_clk;
  logic [63:0] opening_stored;

  assign ahead_load = beat_valid && beat_cell != cell_id ? beat_mask : 8'h00;
  assign opening_load = ahead_load[0] && !(segment_valid && beat_cell == segment_head);
  assign pre_load = pre_landing ? data_mask : 8'h00;

  for (genvar w = 0; w < 8; w++) begin : g_record
    logic        ahead_clk;
    logic        pre_clk;
    logic [63:0] ahead_stored;
    logic [63:0] pre_stored;

    usr_clock_gate u_ahead_gate (
      .clk(clk),
      .enable(ahead_load[w]),
      .test_enable(scan_en),
      .gated_clk(ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      ahead_stored <= data_words[w];
    end

    usr_clock_gate u_pre_gate (
      .clk(clk),
      .enable(pre_load[w]),
      .test_enable(scan_en),
      .gated_clk(pre_clk)
    );

    always_ff @(posedge pre_clk) begin
      pre_stored <= data_words[w];
    end

    assign ahead_words[w] = ahead_stored;
    assign pre_words[w] = pre_stored;
  end

  usr_clock_gate u_opening_gate (
    .clk(clk),
    .enable(opening_load),
    .test_enable(scan_en),
    .gated_clk(opening_clk)
  );

  always_ff @(posedge opening_clk) begin
    opening_stored <= data_words[0];
  end

  assign opening_word = opening_stored;

  // ---------------------------------------------------------------------------
  // Held cut-through frame

  logic [16:0] wait_ticks;
  logic [16:0] wait_ticks_next;
  logic [16:0] wait_limit_next;
  logic        wait_over;
  logic        abort_now;
  logic        held_mine;
  // The hold and the other flow's frame are registered here, so an abort
  // starts a cycle after the frame is held. The realigner checks again that
  // the frame is held before it ends it.
  logic held_seen;
  logic other_seen;

  assign abort_now = held_seen && (other_seen || wait_over);
  assign abort_load = !clear && state == PARSE_IDLE && abort_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_seen <= 1'b0;
      other_seen <= 1'b0;
    end else begin
      held_seen <= held && !clear;
      other_seen <= other_ready;
    end
  end
  assign held_mine = live_frame && held_flow == flow;

  // The wait compare is made on the next count and the next CT_WAIT value
  // and registered, so that it stays off the release take.
  always_comb begin
    wait_limit_next = cfg_ct_wait_next == 16'd0 ? 17'h10000 : 17'(cfg_ct_wait_next);
    if (!held_seen || clear) begin
      wait_ticks_next = '0;
    end else if (tick && !wait_over) begin
      wait_ticks_next = wait_ticks + 17'd1;
    end else begin
      wait_ticks_next = wait_ticks;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_ticks <= '0;
      wait_over <= 1'b0;
    end else begin
      wait_ticks <= wait_ticks_next;
      wait_over <= wait_ticks_next >= wait_limit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs

  logic close_empty;
  logic commit_done;
  logic pass_now;
  logic lost_now;

  // A queue left open and empty by the back end is closed here, since the
  // back end leaves that to us while we hold the flow.
  assign close_empty = st.open && !chained && !queue_new && st.head == st.ready && st.partial == PARTIAL_NONE
                       && !back_owns && !free_request && !lead_valid;

  assign state_read = state == PARSE_READ;
  assign state_write = (state == PARSE_COMMIT && !free_request && !lead_valid || state == PARSE_SAVE
                        || state == PARSE_LIVE) && (!chained || chain_done);
  // The back end compares the flow number in many places far from the state
  // memory port, so it gets a copy of its own.
  assign state_flow = flow;
  assign front_flow = flow_copy;
  assign state_wdata = st;

  // A frame start is worked out in PARSE_START, and already in the cycle in
  // which PARSE_LIVE's state write goes in.
  logic starting;

  // Byte in front of a frame start, still in the head cell
  logic ready_here;

  assign ready_here = x < 12'd57 && cell_index == 6'd0;

  assign starting = state == PARSE_START
                    || (state == PARSE_LIVE && (!chained || chain_done) && state_grant && first_kind != FIRST_SHORT
                        && !lost_now);

  // The next release is taken as the last one's state write goes in.
  assign commit_done = state == PARSE_COMMIT && !close_empty && state_write && state_grant;
  assign rel_ready_base = (state == PARSE_IDLE || commit_done) && !abort_now;
  assign rel_ready = rel_ready_base || (pass_now && !abort_now);
  assign take = rel_valid && rel_ready;

  // A take through pass_now is always of the run's next confirmed segment,
  // so the check ahead and the cell register look only at the other takes,
  // which keeps pass_now's logic off their registers.
  logic take_base;
  logic take_stored;
  assign take_base = rel_valid && rel_ready_base;
  assign take_stored = take_base && rel_segment && !rel_ct;

  // The back end may start on the flow once its complete frames have moved.
  // After a lost segment it has sent all it could.
  assign make_ready = state_write && state_grant && st.open && st.head != st.ready && !back_owns && !lost_live;

  // Where we wait for the back end to let go of our flow, its job may be
  // queued behind another flow's held frame, so that frame is ended from
  // here as it would be from PARSE_IDLE. The hold is seen a cycle late, so
  // the cycle after an abort asks for none.
  logic abort_other;
  logic abort_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_before <= 1'b0;
    end else begin
      abort_before <= abort_done && !clear;
    end
  end

  assign abort_other = abort_now && !abort_before && held_flow != flow
                       && (state == PARSE_DRAIN || state == PARSE_END);

  assign abort_request = state == PARSE_ABORT || (state == PARSE_END && held_flow == flow) || abort_other;

  assign holding = state != PARSE_IDLE;
  // The loss of a cut-through segment is still work on that flow's
  // cut-through segments, so the flow's next segments can be granted meanwhile.
  assign holding_cut = state != PARSE_IDLE && (cut || cut_lost);

  // A segment dropped at its header beat, while the flow has no partial
  // frame, takes nothing from the flow. The queue stays as it is, with
  // complete frames only, and the live job goes on with the flow's next
  // segment, so the back end is not told. A job parked on a read ahead has
  // to end first, which the drain of the flow sees to.
  assign lost_clean = header_lost && st.partial == PARTIAL_NONE && !back_parked;

  // The queue head against our flow, registered. Our flow moves only on a
  // take and on an abort from PARSE_IDLE, and the queue gives its head's
  // flow for the next cycle either way, so rel_mine equals rel_flow == flow
  // whenever rel_valid is asserted.
  logic rel_mine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_mine <= 1'b0;
    end else if (take) begin
      rel_mine <= next_flow_taken == rel_flow;
    end else if (abort_load) begin
      rel_mine <= next_flow_kept == held_flow;
    end else begin
      rel_mine <= next_flow_kept == flow;
    end
  end

  // A cut-through segment is lost while it streams when the ingress drops
  // it, or when a flush of the flow comes.
  logic broken_mine;
  assign broken_mine = cut && segment_seen && seen_broken;
  assign lost_now = cut && seg_started && !seg_known
                    && (broken_mine || (rel_valid && rel_mine && rel_gap && !segment_over));

  // ---------------------------------------------------------------------------
  // Partial header completed from the segment's first bytes

  logic [1:0]  seen;
  logic [2:0]  need;
  logic [15:0] completed;
  logic [11:0] completed_left;
  logic [11:0] completed_eleven;

  assign seen = st.left[9:8];
  assign need = 3'd4 - 3'(seen);

  always_comb begin
    logic [7:0] high;
    logic [7:0] low;
    case (seen)
      2'd1: begin
        high = byte_at(cell_words, 6'd9);
        low = byte_at(cell_words, 6'd10);
      end
      2'd2: begin
        high = byte_at(cell_words, 6'd8);
        low = byte_at(cell_words, 6'd9);
      end
      default: begin
        high = st.left[7:0];
        low = byte_at(cell_words, 6'd8);
      end
    endcase
    completed = {high, low};
    completed_left = 12'(completed) + (12'd6 - 12'(seen));
    completed_eleven = 12'(completed) + (12'd17 - 12'(seen));
  end

  // ---------------------------------------------------------------------------
  // Pointer check

  check_t      check_now;
  check_t      check_header;
  check_t      check_plain;
  check_t      check;
  check_t      check_early;
  logic        early;
  logic [11:0] remaining;
  logic [11:0] remaining_eleven;
  logic        partial_kept_now;
  logic        partial_kept;
  logic [11:0] kept_left;
  logic        confirmed_early;
  logic        new_start;

  // Check of a flow without a partial header, which needs only the header's
  // pointer field
  function automatic check_t check_pointer(input logic pfv, input logic [10:0] pointer, input flow_state_t flow_state,
                                           input logic owned);
    if (!flow_state.sync) begin
      // A flow out of sync holds only complete frames in its queue, so a
      // frame at the segment's first byte carries on that queue.
      if (pfv && pointer == 11'd0 && (flow_state.open || owned)) begin
        return CHECK_CHAIN;
      end
      return pfv ? CHECK_SYNC : CHECK_DISCARD;
    end else if (flow_state.partial == PARTIAL_NONE) begin
      if (pfv && pointer != 11'd0) begin
        return CHECK_MOVED;
      end else if (flow_state.open || owned) begin
        return CHECK_CHAIN;
      end else begin
        return CHECK_NEW;
      end
    end else if (pfv && pointer != flow_state.left) begin
      return CHECK_MISMATCH;
    end else begin
      return CHECK_BODY;
    end
  endfunction

  // The check runs as soon as the header is in, from the header word itself.
  // Only a flow without a partial header is checked there.
  logic        header_here;

  assign header_here = state == PARSE_CT_START && segment_seen && header_valid && header_id == seg_id;
  assign check_header = lost_now ? CHECK_LOST
                      : check_pointer(header_word[7], 11'({header_word[5:0], header_word[15:8]}), st, back_owns);
  assign check_plain = check_pointer(seg_pfv, seg_pointer, st, back_owns);

  assign remaining = st.partial != PARTIAL_HEADER ? 12'(st.left) : partial_kept ? kept_left : completed_left;
  assign remaining_eleven = st.partial != PARTIAL_HEADER ? 12'(st.left) + 12'd11
                          : partial_kept ? kept_left + 12'd11 : completed_eleven;

  // A partial header is checked once the LEN field it starts is complete
  always_comb begin
    logic short;
    short = final_known && limit < 12'(need);
    check_now = CHECK_WAIT;
    if (have_want || short) begin
      if (short) begin
        check_now = seg_pfv ? CHECK_SHORT_MOVED : CHECK_SHORT;
      end else if (completed > 16'd2042) begin
        // An oversized frame at a pointer is left for the frame there.
        check_now = seg_pfv ? CHECK_MISMATCH : CHECK_OVERSIZE;
      end else if (seg_pfv && 12'(seg_pointer) != completed_left) begin
        check_now = CHECK_MISMATCH;
      end else begin
        check_now = CHECK_BODY;
      end
    end
  end

  // A partial header completed from the first payload bytes kept at the
  // header. Only the outcome that keeps the frame is taken from here, and the
  // check in PARSE_DECIDE still runs and comes to the same outcome.
  logic [15:0] start_completed;
  logic [11:0] start_left;

  always_comb begin
    case (seen)
      2'd1: start_completed = {payload_word[15:8], payload_word[23:16]};
      2'd2: start_completed = {payload_word[7:0], payload_word[15:8]};
      default: start_completed = {st.left[7:0], payload_word[7:0]};
    endcase
    start_left = 12'(start_completed) + (12'd6 - 12'(seen));
  end

  assign partial_kept_now = payload_word_valid && 3'(payload_word_bytes) >= need && st.sync && st.partial == PARTIAL_HEADER && !lost_now
                            && start_completed <= 16'd2042
                            && !(header_word[7] && 12'(11'({header_word[5:0], header_word[15:8]})) != start_left);

  // Without a partial header the check needs only the header word, and its
  // outcome is kept from the cycle the header came in. With one, the check
  // waits on the completed LEN field and takes most of the cycle, so its
  // outcome is registered and acted on in the next cycle.
  check_t check_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_late <= CHECK_WAIT;
    end else begin
      check_late <= state == PARSE_DECIDE && check == CHECK_WAIT && !clear ? check_now : CHECK_WAIT;
    end
  end

  // A partial header kept at the header goes on at once from the registered
  // bytes left, without the check on the cell register.
  assign check = lost_now ? CHECK_LOST
               : early ? check_early
               : st.sync && st.partial == PARTIAL_HEADER ? (partial_kept ? CHECK_BODY : check_late)
               : check_plain;

  // While the flow's partial frame may be dropped, the back end must not
  // start it. A check made at the header that keeps the frame does not stop
  // it, so that a held frame goes on as soon as its next segment is read.
  logic keeps_frame;
  assign keeps_frame = !lost_now
                       && ((early && (check_early == CHECK_CHAIN || check_early == CHECK_NEW || check_early == CHECK_BODY))
                           || partial_kept);
  assign stop = state == PARSE_SAVE || state == PARSE_LOST || (state == PARSE_DECIDE && !keeps_frame)
                || (state == PARSE_GAP && gap);

  // While we drop the rest of the flow's bytes, the back end's live job ends
  // once it has sent the complete frames, whatever it still holds behind them.
  assign drop = state == PARSE_END || state == PARSE_SAVE || state == PARSE_DRAIN;
  assign flow_lost = lost_live && drop;

  // A new queue needs no drain when the flow has none and the back end has
  // nothing of it.
  assign new_start = !st.open && !back_owns;

  // What the back end ran ahead on is good when the segment carries on the
  // flow's live job, or starts a new queue at its first byte.
  // A job of the back end's own on the segment starts at its first byte, so
  // it serves only a new queue. The flow may then be held by a job of its
  // complete frames that waits behind it, which the segment does not carry on.
  logic back_carries;
  assign back_carries = back_owns && !ahead_own;

  always_comb begin
    spec_confirm = 1'b0;
    spec_cancel = 1'b0;
    // A segment that the ingress has already dropped is never confirmed,
    // because a frame held open for it must keep its last bytes to end on.
    if (header_here && cut && spec_valid && st.partial != PARTIAL_HEADER && !broken_mine
        && (check_header == CHECK_NEW
            || ((check_header == CHECK_CHAIN || check_header == CHECK_BODY) && back_carries))) begin
      spec_confirm = 1'b1;
    end else if (header_here && cut && spec_valid && !broken_mine && partial_kept_now && back_carries) begin
      spec_confirm = 1'b1;
    end else if (state == PARSE_DECIDE && cut && spec_valid && check != CHECK_WAIT) begin
      case (check)
        CHECK_CHAIN, CHECK_SHORT, CHECK_BODY: spec_confirm = back_carries;
        CHECK_NEW: spec_confirm = 1'b1;
        default: spec_confirm = 1'b0;
      endcase
      spec_cancel = !spec_confirm;
    end else if (spec_valid && (state == PARSE_LOST
                                || (state == PARSE_CT_START && rel_valid && rel_mine && rel_gap
                                    && !segment_seen))) begin
      spec_cancel = 1'b1;
    end
  end

  // A segment with pfv 0 that has ended whole with fewer payload bytes than
  // the partial header still needs is found short at the header. Its length
  // is taken from the entry beside its header's, which is selected by the
  // low bits of our number alone.
  logic short_at_header;
  assign short_at_header = st.sync && st.partial == PARTIAL_HEADER && !header_word[7] && segment_over && !seen_broken
                           && own_length_valid && own_length < 12'(need);

  // A segment whose check at its header ties it to the flow's queue asks
  // for its link from the cycle after PARSE_CT_START, so that the link is in
  // by the hand-over.
  logic chain_at_header;
  assign chain_at_header = header_here
                           && (st.partial == PARTIAL_HEADER ? partial_kept_now || short_at_header
                                                            : check_header == CHECK_CHAIN || check_header == CHECK_BODY);
  // A segment confirmed ahead of the parse is linked from PARSE_CT_START
  // itself, from the flow's tail and the head cell kept beside its header
  // entry, all registers.
  logic chain_confirmed;
  assign chain_confirmed = state == PARSE_CT_START && confirmed_early && !chained;
  assign chain_request = (chained && !chain_done) || chain_confirmed;
  assign chain_tail = chained ? chain_from : st.tail;
  assign chain_next = chained ? seg_head : own_head;

  // ---------------------------------------------------------------------------
  // LEN field and where its frame ends

  typedef enum logic [2:0] {
    EVAL_WAIT,
    EVAL_OVERSIZE,
    EVAL_NEXT,
    EVAL_START,
    EVAL_PARTIAL
  } eval_t;

  // The high byte of a LEN field is always the one before the low byte.
  logic [63:0] ten_byte;
  logic [7:0]  ten_word;

  assign ten_byte = {eleven_byte[0], eleven_byte[63:1]};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      ten_word[w] = ten_byte[8 * w +: 8] != 8'h00;
    end
  end

  // The LEN field's high byte is in the cell register.
  logic ten_here;
  assign ten_here = x_eleven[11:6] == cell_index && !eleven_byte[0] && (kept_have & ten_word) != 8'h00;

  logic        len_ready;
  logic [15:0] len_use;
  logic [12:0] frame_end;
  logic [11:0] end_plus_seven;
  logic [11:0] end_plus_ten;
  logic [11:0] end_plus_eleven;
  logic [12:0] left_base;
  logic [10:0] left_after;
  eval_t       eval_kind;

  // The LEN field is compared with the room behind x (limit - x - 6), which
  // comes from registers while the field is picked, so that no compare waits
  // for the frame end's adder. Both limits are kept less 6 beside their own
  // registers, and x is taken off each before the choice, which is made by a
  // copy of seg_known that serves only here.
  logic signed [13:0] room;
  logic signed [13:0] length;
  logic               length_big;
  logic               fits;
  logic               reaches;
  logic               three_left;
  logic               four_left;

  assign room = seg_known_len ? seg_room_base - 14'(x) : live_room_base - 14'(x);

  // Bytes from x to the limit, with x taken off each limit before the choice
  logic [11:0] limit_gap;
  assign limit_gap = seg_known_len ? seg_length - x : live_limit - x;
  assign left_base = 13'(x) + 13'd6 - 13'(seg_length);

  always_comb begin
    // The field is picked by state alone, and whether it is in only enables
    // the registers.
    if (state == PARSE_MSB) begin
      len_use = {byte_hot_at(cell_words, ten_byte), byte_hot_at(cell_words, eleven_byte)};
    end else if (state == PARSE_LSB) begin
      len_use = {len_high, byte_hot_at(cell_words, eleven_byte)};
    end else begin
      len_use = len_field;
    end
    len_ready = (state == PARSE_MSB && have_want && (seg_known || limit_gap >= 12'd4) && limit_gap >= 12'd4
                 && x_eleven[11:6] == cell_index && (kept_have & eleven_word) != 8'h00)
                || (state == PARSE_LSB && have_want);
    frame_end = 13'(x) + 13'(len_use) + 13'd6;
    // The sums kept to 12 bits start from x_eleven, which shares out the
    // load on x.
    end_plus_seven = x_eleven + 12'(len_use) + 12'd2;
    end_plus_ten = x_eleven + 12'(len_use) + 12'd5;
    end_plus_eleven = x_eleven + 12'(len_use) + 12'd6;
    left_after = 11'(13'(len_use) + left_base);
    // frame_end < limit, frame_end <= limit, and at least three or four
    // bytes between them. The room is never 4096 or more, so a field of
    // that size fails every compare, and the rest are 14 bits wide.
    length = $signed(14'(len_use[11:0]));
    length_big = len_use[15:12] != 4'd0;
    fits = !length_big && length < room;
    reaches = !length_big && length <= room;
    three_left = !length_big && length <= room - 14'sd3;
    four_left = !length_big && length <= room - 14'sd4;
    if (len_use > 16'd2042) begin
      eval_kind = seg_known ? EVAL_OVERSIZE : EVAL_WAIT;
    end else if (fits && (final_known || four_left)) begin
      eval_kind = EVAL_NEXT;
    end else if (reaches) begin
      eval_kind = EVAL_START;
    end else begin
      eval_kind = seg_known ? EVAL_PARTIAL : EVAL_WAIT;
    end
  end

  // ---------------------------------------------------------------------------
  // Check ahead of the parse
  // In a run of granted segments of our flow the parse can fall behind the
  // bus, so later segments of the run are checked here from their header
  // entries and the bytes left of the frame in progress, and confirmed at
  // once. The parse still checks them and must come to the same outcome.

  logic        run_valid;
  logic        run_checked;
  logic [10:0] run_left;
  logic        run_pfv;
  logic [13:0] run_pointer;
  logic        run_live;
  logic        run_fits;
  logic        run_goes_on;
  logic        run_confirm_here;
  logic        run_confirm_now;
  logic [2:0]  confirm_id;
  logic        run_advance;
  logic        run_stop;
  logic        run_kill;
  logic        run_start;
  logic [10:0] run_start_left;
  logic        taken_cleared;
  logic        pass_kept;

  assign run_pfv = run_header[7];
  assign run_pointer = {run_header[5:0], run_header[15:8]};
  // The segment is still being written whole, or has ended whole.
  assign run_live = (segment_valid && segment_id == run_id && !segment_broken) || run_length_valid;
  assign run_fits = !run_pfv || run_pointer == 14'(run_left);
  assign run_goes_on = !run_pfv && run_left != 11'd0;
  assign run_confirm_here = run_valid && !run_checked && run_header_valid && run_live && run_fits && back_carries
                            && live_carries && !abort_request && !run_stop;
  assign run_advance = run_length_valid && (run_checked || (run_confirm_here && run_goes_on));

  // The segment after a confirmed one is checked in the cycle its length
  // comes in, from the header entry of the next number, so that the run
  // keeps one segment a cycle.
  logic        next_pfv;
  logic [13:0] next_pointer;
  logic [11:0] next_left;
  logic        next_live;
  logic        run_confirm_next;
  logic        next_goes_on;

  assign next_pfv = next_header[7];
  assign next_pointer = {next_header[5:0], next_header[15:8]};
  assign next_left = 12'(run_left) - run_length;
  assign next_live = (segment_valid && segment_id == run_id + 3'd1 && !segment_broken) || next_length_valid;
  assign run_confirm_next = run_valid && run_checked && run_length_valid && 12'(run_left) >= run_length
                            && next_header_valid && next_live && (!next_pfv || next_pointer == 14'(next_left))
                            && back_carries && live_carries && !abort_request && !run_stop;
  assign next_goes_on = !next_pfv && next_left != 12'd0;
  assign run_confirm_now = run_confirm_here || run_confirm_next;
  assign confirm_id = run_checked ? run_id + 3'd1 : run_id;

  // Anything but the plain parse of a run ends it, and so does a release
  // that is not the run's next segment. The take depends on the check ahead
  // through pass_now, so it reaches only the registers here.
  assign run_stop = clear || spec_cancel || stop || drop || !live_carries || state == PARSE_LOST || state == PARSE_ABORT
                    || state == PARSE_DISCARD || state == PARSE_STREAM || state == PARSE_GAP;
  assign run_kill = run_stop || (take_base && !(rel_ct && rel_segment && !rel_gap && rel_mine));

  // A run starts from our own streamed segment once we know that it ends
  // inside a frame whose LEN field is in, or on a frame boundary: at its
  // header when it has no frame start, else when its last frame start is
  // worked out or its last LEN field evaluated.
  logic        run_base;
  logic        header_fits;
  logic [11:0] header_left;
  logic        header_kept;
  logic [11:0] header_kept_left;
  logic        header_start;

  assign run_base = cut && live_carries && !lost_now && !run_valid && (!cleared_valid || cleared_id == seg_id);
  assign header_left = st.partial == PARTIAL_HEADER ? start_left : 12'(st.left);
  assign header_fits = header_here && (spec_confirm || streaming) && !header_word[7] && !broken_mine
                       && (st.partial == PARTIAL_HEADER ? partial_kept_now : check_header == CHECK_BODY
                                                                             && st.partial == PARTIAL_BODY);

  // The segment's length comes from the entry beside its header's, which is
  // filled a few cycles after the last beat on the bus, so the bytes left
  // at the header are kept until it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_kept <= 1'b0;
      header_kept_left <= '0;
    end else begin
      if (take || run_kill || run_start || (header_kept && own_length_valid)) begin
        header_kept <= 1'b0;
      end else if (header_fits && !own_length_valid) begin
        header_kept <= 1'b1;
      end
      if (state == PARSE_CT_START) begin
        header_kept_left <= header_left;
      end
    end
  end

  assign header_start = own_length_valid && header_valid
                        && ((header_fits && header_left >= own_length)
                            || (header_kept && header_kept_left >= own_length));

  always_comb begin
    run_start = 1'b0;
    run_start_left = 11'(x - limit);
    if (header_start && run_base) begin
      run_start = 1'b1;
      run_start_left = 11'((header_fits ? header_left : header_kept_left) - own_length);
    end else if (starting && run_base && seg_known && streaming && x >= limit) begin
      run_start = 1'b1;
    end else if ((len_ready || state == PARSE_EVAL) && eval_kind == EVAL_PARTIAL && run_base && streaming) begin
      run_start = 1'b1;
      run_start_left = left_after;
    end
  end

  // A segment confirmed ahead of the parse that has ended whole inside the
  // frame in progress needs no parse at all.
  logic passing;
  assign passing = confirmed_early && st.partial == PARTIAL_BODY && !header_word[7] && own_length_valid
                   && 12'(st.left) > own_length;

  // A segment that ends inside a frame moves neither the ready position nor
  // anything else that the back end waits for. When the next release is the
  // run's next confirmed segment, we take it at once and leave the state
  // write to a later segment of the run, so that we catch up with the bus.
  // These decisions are taken from registers only, since the take reaches
  // every register of the parse.
  logic ends_inside;
  logic next_cleared;
  assign ends_inside = (state == PARSE_COMMIT && pass_kept || state == PARSE_START && seg_known && x > limit
                        && started_live && !live_request)
                       && (!chained || chain_done) && !free_request && !lead_valid;
  assign next_cleared = cleared_valid && 3'(cleared_id - next_id) < 3'd4;
  assign pass_now = ends_inside && rel_valid && rel_mine && rel_ct && rel_segment && !rel_gap && next_cleared;
  assign taken_cleared = next_cleared || (run_confirm_now && confirm_id == next_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_checked <= 1'b0;
      run_id <= '0;
      run_left <= '0;
      run_confirm <= 1'b0;
      cleared_valid <= 1'b0;
      cleared_id <= '0;
    end else begin
      run_confirm <= run_confirm_now && !run_kill;
      if (run_kill) begin
        run_valid <= 1'b0;
        cleared_valid <= 1'b0;
      end else begin
        if (commit_done && seg_id == cleared_id) begin
          cleared_valid <= 1'b0;
        end
        if (take_base && !taken_cleared) begin
          run_valid <= 1'b0;
        end else if (run_start) begin
          run_valid <= 1'b1;
          run_checked <= 1'b0;
          run_id <= seg_id + 3'd1;
          run_left <= run_start_left;
        end else if (run_valid && !run_checked && run_header_valid && !(run_live && run_fits && back_carries)) begin
          run_valid <= 1'b0;
        end else if (run_confirm_next) begin
          run_id <= run_id + 3'd1;
          run_left <= 11'(next_left);
          if (!next_goes_on) begin
            run_valid <= 1'b0;
          end
        end else if (run_advance) begin
          run_checked <= 1'b0;
          run_id <= run_id + 3'd1;
          run_left <= 11'(run_left - 11'(run_length));
          if (12'(run_left) < run_length) begin
            run_valid <= 1'b0;
          end
        end else if (run_confirm_here) begin
          run_checked <= 1'b1;
          if (!run_goes_on) begin
            run_valid <= 1'b0;
          end
        end
        if (run_confirm_now) begin
          cleared_valid <= 1'b1;
          cleared_id <= confirm_id;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State machine

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARSE_IDLE;
      resume <= PARSE_IDLE;
      then_go <= THEN_COMMIT;
      first_kind <= FIRST_NONE;
      flow <= '0;
      flow_copy <= '0;
      segment <= 1'b0;
      gap <= 1'b0;
      cut <= 1'b0;
      tail_lost <= 1'b0;
      current <= 1'b0;
      st <= '0;
      seg_head <= '0;
      seg_tail <= '0;
      seg_length <= '0;
      seg_room_base <= -14'sd6;
      seg_cells <= '0;
      seg_known <= 1'b0;
      seg_known_len <= 1'b0;
      seg_started <= 1'b0;
      early <= 1'b0;
      partial_kept <= 1'b0;
      kept_left <= '0;
      confirmed_early <= 1'b0;
      pass_kept <= 1'b0;
      load_ahead <= 1'b0;
      check_early <= CHECK_WAIT;
      seg_pfv <= 1'b0;
      seg_pointer <= '0;
      seg_id <= '0;
      next_id <= 3'd1;
      x <= '0;
      x_eleven <= 12'd11;
      eleven_word <= 8'b0000_0010;
      eleven_byte <= 64'd1 << 11;
      ready_due <= 1'b0;
      len_high <= '0;
      len_field <= '0;
      chained <= 1'b0;
      chain_done <= 1'b0;
      chain_from <= '0;
      queue_new <= 1'b0;
      queue_lost <= 1'b0;
      cut_lost <= 1'b0;
      header_lost <= 1'b0;
      lost_live <= 1'b0;
      started_live <= 1'b0;
      ready_live <= '0;
      lead_valid <= 1'b0;
      lead_tail <= '0;
      lead_count <= '0;
      cell_have <= '0;
      cell_id <= '0;
      cell_known <= 1'b0;
      cell_index <= '0;
      cell_index_next <= 6'd1;
      cell_index_after_next <= 6'd2;
      cell_pred <= '0;
      cell_next <= '0;
      cell_next_known <= 1'b0;
      cell_read_pending <= 1'b0;
      cell_link_asked <= 1'b0;
      ahead_cell <= '0;
      ahead_have <= '0;
      opening_valid <= 1'b0;
      opening_cell <= '0;
      want <= '0;
      want_valid <= 1'b0;
      want_data <= 1'b0;
      walk_cell <= '0;
      walk_count <= '0;
      walk_asked <= 1'b0;
      live_request <= 1'b0;
      live_flow <= '0;
      streaming <= 1'b0;
      live_after_valid <= 1'b0;
      live_after <= '0;
      live_head <= '0;
      live_continues <= 1'b0;
      live_head_index <= '0;
      spec_valid <= 1'b0;
      spec_flow <= '0;
      spec_id <= '0;
      free_request <= 1'b0;
      free_head <= '0;
      free_tail <= '0;
      free_count <= '0;
      segment_fail <= 1'b0;
      ex_partial_valid <= 1'b0;
      ex_partial_flow <= '0;
      count_frame_drop <= 1'b0;
      count_frame_error <= 1'b0;
    end else if (clear) begin
      state <= PARSE_IDLE;
      current <= 1'b0;
      next_id <= 3'd1;
      chained <= 1'b0;
      chain_done <= 1'b0;
      want_valid <= 1'b0;
      live_request <= 1'b0;
      streaming <= 1'b0;
      live_after_valid <= 1'b0;
      spec_valid <= 1'b0;
      free_request <= 1'b0;
      lead_valid <= 1'b0;
      cell_read_pending <= 1'b0;
      cell_link_asked <= 1'b0;
      ahead_have <= '0;
      opening_valid <= 1'b0;
      walk_asked <= 1'b0;
      segment_fail <= 1'b0;
      ex_partial_valid <= 1'b0;
      count_frame_drop <= 1'b0;
      count_frame_error <= 1'b0;
    end else begin
      ex_partial_valid <= 1'b0;
      count_frame_drop <= 1'b0;
      count_frame_error <= 1'b0;
      segment_fail <= 1'b0;

      // Back-end writes keep our copy of the flow current.
      if (back_write && back_flow == flow) begin
        st.open <= back_open;
        st.head <= back_head;
        st.head_at_end <= back_head_at_end;
      end

      // Cell register
      if (cell_stale) begin
        cell_id <= seen_head;
        cell_have <= view_have | ahead_head;
      end
      if (early_head) begin
        cell_known <= 1'b1;
      end
      if (landing || beat_landing) begin
        cell_have <= view_have;
      end
      for (int w = 0; w < 8; w++) begin
        if (from_data[w] || from_ahead[w] || (w == 0 && from_opening) || (w == 1 && from_entry)) begin
          cell_words[w] <= from_ahead[w] ? ahead_words[w]
                         : w == 0 && from_opening ? opening_word
                         : w == 1 && from_entry ? payload_word
                         : data_words[w];
        end
      end

      // Beats ahead of the cell register. A new cell, or a cell's word 0,
      // starts the record again, and so does a beat whose data a read keeps
      // off the bus. Once the cell register is on a cell, the records of
      // that cell are dropped.
      if (ahead_cell == cell_id) begin
        ahead_have <= '0;
      end
      if (opening_cell == cell_id) begin
        opening_valid <= 1'b0;
      end
      if (beat_valid && beat_cell != cell_id) begin
        ahead_cell <= beat_cell;
        ahead_have <= (beat_cell != ahead_cell || beat_mask[0] || beat_mask == 8'h00 ? 8'h00 : ahead_have)
                      | beat_mask;
        if (beat_mask[0] && !(segment_valid && beat_cell == segment_head)) begin
          opening_valid <= 1'b1;
          opening_cell <= beat_cell;
        end else if (beat_mask == 8'h00 && beat_cell == opening_cell) begin
          opening_valid <= 1'b0;
        end
      end
      if (landing) begin
        cell_read_pending <= 1'b0;
      end
      if (read_request && read_grant) begin
        cell_read_pending <= 1'b1;
      end
      if (link_request && link_grant) begin
        if (walking) begin
          walk_asked <= 1'b1;
        end else begin
          cell_link_asked <= 1'b1;
        end
      end
      if (link_arrived && !walking) begin
        cell_next <= link_data;
        cell_next_known <= 1'b1;
      end
      if (step_needed && next_ready) begin
        cell_pred <= cell_id;
        cell_id <= next_cell;
        cell_index <= cell_index_next;
        cell_index_next <= cell_index_after_next;
        cell_index_after_next <= cell_index_after_next + 6'd1;
        cell_have <= step_have;
        cell_next_known <= 1'b0;
        cell_link_asked <= 1'b0;
        cell_read_pending <= 1'b0;
      end

      if (chain_request && chain_grant) begin
        chain_done <= 1'b1;
      end
      if (free_request && free_ready) begin
        free_request <= 1'b0;
      end
      if (live_taken) begin
        live_request <= 1'b0;
      end
      if (spec_confirm || spec_cancel) begin
        spec_valid <= 1'b0;
      end
      if (spec_confirm) begin
        streaming <= 1'b1;
      end

      // The end of a cut-through segment, once its last beat is in. A
      // segment that has ended whole by its header check takes it there.
      if (cut && !seg_known && segment_seen && segment_over && !seen_broken
          && (seg_started || header_here)) begin
        seg_tail <= seen_cell;
        seg_length <= seen_length - 12'd8;
        seg_room_base <= 14'(12'(seen_length - 12'd8)) - 14'd6;
        seg_cells <= seen_index + 6'd1;
        seg_known <= 1'b1;
        seg_known_len <= 1'b1;
      end

      case (state)
        PARSE_IDLE: begin
          if (abort_now) begin
            flow <= held_flow;
            flow_copy <= held_flow;
            current <= current && held_flow == flow;
            resume <= PARSE_IDLE;
            state <= PARSE_ABORT;
          end
        end

        PARSE_READ: begin
          if (state_grant) begin
            state <= PARSE_LOAD;
          end
        end

        PARSE_LOAD: begin
          if (load_ahead ? pre_state_arrived : state_arrived) begin
            st <= state_data;
            current <= 1'b1;
            if (gap || !segment) begin
              state <= PARSE_GAP;
            end else if (cut) begin
              state <= PARSE_CT_START;
            end else begin
              state <= PARSE_HEADER;
            end
          end
        end

        // A gap or flush drops the partial frame. A held cut-through frame
        // has lost its tail: it ends aborted and is not counted as dropped.
        PARSE_GAP: begin
          if (gap && held_mine) begin
            tail_lost <= 1'b1;
            resume <= PARSE_GAP;
            state <= PARSE_ABORT;
          end else if (gap) begin
            gap <= 1'b0;
            count_frame_drop <= st.sync && st.partial != PARTIAL_NONE && !tail_lost;
            st.sync <= 1'b0;
            st.partial <= PARTIAL_NONE;
            if (st.partial != PARTIAL_NONE) begin
              then_go <= THEN_GAP;
              state <= PARSE_SAVE;
            end
          end else if (!segment) begin
            state <= PARSE_COMMIT;
          end else if (cut) begin
            seg_id <= next_id;
            state <= PARSE_CT_START;
          end else begin
            state <= PARSE_HEADER;
          end
        end

        // A stored segment's header word holds its tail cell and length.
        PARSE_HEADER: begin
          if (kept_have[0] && cell_index == 6'd0) begin
            seg_pfv <= cell_words[0][7];
            seg_pointer <= 11'({cell_words[0][5:0], cell_words[0][15:8]});
            seg_tail <= cell_words[0][40:32];
            seg_length <= cell_words[0][59:48] - 12'd8;
            seg_room_base <= 14'(12'(cell_words[0][59:48] - 12'd8)) - 14'd6;
            seg_cells <= 6'((13'(cell_words[0][59:48]) + 13'd63) >> 6);
            seg_known <= 1'b1;
            seg_known_len <= 1'b1;
            want <= 12'd8 + 12'(need) - 12'd1;
            want_valid <= st.sync && st.partial == PARTIAL_HEADER;
            state <= PARSE_DECIDE;
          end
        end

        // A cut-through segment: its header word is kept from the bus, and
        // read from the head cell when it is missing. A flush of the flow
        // that comes before any beat was written leaves nothing to do. Word
        // 1 holds the first LEN field or the end of a partial header, so it
        // is asked for at once.
        PARSE_CT_START: begin
          if (rel_valid && rel_mine && rel_gap && !segment_seen) begin
            cut <= 1'b0;
            state <= PARSE_COMMIT;
          end else if (broken_mine && !(header_valid && header_id == seg_id)) begin
            // Dropped before its header word could be read
            next_id <= next_id + 3'd1;
            header_lost <= 1'b1;
            state <= PARSE_LOST;
          end else if (segment_seen) begin
            if (header_valid && header_id == seg_id) begin
              early <= st.partial != PARTIAL_HEADER || short_at_header;
              partial_kept <= partial_kept_now;
              check_early <= short_at_header ? CHECK_SHORT : check_header;
              seg_head <= seen_head;
              cell_id <= seen_head;
              cell_words[0] <= header_word;
              cell_have <= view_have | ahead_head | 8'h01 | (payload_word_valid ? 8'h02 : 8'h00);
              cell_read_pending <= 1'b0;
              seg_pfv <= header_word[7];
              seg_pointer <= 11'({header_word[5:0], header_word[15:8]});
              seg_started <= 1'b1;
              next_id <= next_id + 3'd1;
              want <= 12'd8 + 12'(need) - 12'd1;
              want_valid <= 1'b1;
              want_data <= 1'b1;
              state <= PARSE_DECIDE;
              // Linked from the next cycle when the check here ties the
              // segment to the flow's queue. The bytes left of a partial
              // header kept here are registered for PARSE_DECIDE.
              if (chain_at_header) begin
                chained <= 1'b1;
                chain_from <= st.tail;
              end
              kept_left <= start_left;
              // A segment confirmed ahead of the parse continues the frame
              // in progress or starts on a frame boundary, and is streaming
              // already, so it needs neither PARSE_DECIDE nor a hand-over.
              // One that lies wholly inside the frame is committed at once.
              if (confirmed_early) begin
                chained <= 1'b1;
                chain_from <= st.tail;
                chain_done <= chain_confirmed && chain_grant;
                want_valid <= 1'b0;
                started_live <= 1'b1;
                ready_live <= st.ready;
                if (st.partial == PARTIAL_NONE) begin
                  st.sync <= 1'b1;
                  x <= '0;
                  x_eleven <= 12'd11;
                  eleven_word <= 8'b0000_0010;
                  eleven_byte <= 64'd1 << 11;
                end else begin
                  first_kind <= FIRST_BODY;
                  x <= 12'(st.left);
                  x_eleven <= 12'(st.left) + 12'd11;
                  eleven_word <= word_hot(12'(st.left) + 12'd11);
                  eleven_byte <= byte_hot(12'(st.left) + 12'd11);
                  ready_due <= 1'b1;
                end
                state <= PARSE_START;
                if (passing) begin
                  st.left <= 11'(12'(st.left) - own_length);
                  st.tail <= own_tail;
                  pass_kept <= 1'b1;
                  state <= PARSE_COMMIT;
                end
              end
            end else if (!want_valid) begin
              cell_id <= seen_head;
              seg_head <= seen_head;
              want <= '0;
              want_valid <= 1'b1;
              want_data <= 1'b1;
            end else if (have_want) begin
              seg_pfv <= cell_words[0][7];
              seg_pointer <= 11'({cell_words[0][5:0], cell_words[0][15:8]});
              seg_started <= 1'b1;
              next_id <= next_id + 3'd1;
              want <= 12'd8 + 12'(need) - 12'd1;
              want_valid <= st.sync && st.partial == PARTIAL_HEADER;
              state <= PARSE_DECIDE;
            end
          end
        end

        // Pointer check, and where the segment's first frame starts
        PARSE_DECIDE: begin
          if (check != CHECK_WAIT) begin
            want_valid <= 1'b0;
          end
          case (check)
            CHECK_LOST: state <= PARSE_LOST;
            // Out of frame sync, up to a pointer
            CHECK_SYNC: begin
              st.sync <= 1'b1;
              x <= 12'(seg_pointer);
              x_eleven <= 12'(seg_pointer) + 12'd11;
              eleven_word <= word_hot(12'(seg_pointer) + 12'd11);
              eleven_byte <= byte_hot(12'(seg_pointer) + 12'd11);
              if (new_start) begin
                want <= 12'(seg_pointer) + 12'd7;
                want_valid <= 1'b1;
                want_data <= 1'b0;
                state <= PARSE_RESYNC;
              end else begin
                then_go <= THEN_RESYNC;
                state <= PARSE_SAVE;
              end
            end
            CHECK_DISCARD: begin
              state <= PARSE_DISCARD;
            end
            CHECK_MOVED: begin
              count_frame_error <= 1'b1;
              x <= 12'(seg_pointer);
              x_eleven <= 12'(seg_pointer) + 12'd11;
              eleven_word <= word_hot(12'(seg_pointer) + 12'd11);
              eleven_byte <= byte_hot(12'(seg_pointer) + 12'd11);
              if (new_start) begin
                want <= 12'(seg_pointer) + 12'd7;
                want_valid <= 1'b1;
                want_data <= 1'b0;
                state <= PARSE_RESYNC;
              end else begin
                then_go <= THEN_RESYNC;
                state <= PARSE_SAVE;
              end
            end
            CHECK_CHAIN: begin
              st.sync <= 1'b1;
              chained <= 1'b1;
              chain_from <= st.tail;
              x <= '0;
              x_eleven <= 12'd11;
              eleven_word <= 8'b0000_0010;
              eleven_byte <= 64'd1 << 11;
              state <= cut ? PARSE_LIVE : PARSE_START;
            end
            CHECK_NEW: begin
              x <= '0;
              x_eleven <= 12'd11;
              eleven_word <= 8'b0000_0010;
              eleven_byte <= 64'd1 << 11;
              want <= 12'd7;
              want_data <= 1'b0;
              // The new queue starts in the head cell, which the cell
              // register already holds, so PARSE_RESYNC's step is done here.
              if (cell_index == 6'd0 && !cell_stale) begin
                st.open <= 1'b1;
                st.head <= position_of(cell_id, 6'd7);
                st.head_at_end <= 1'b0;
                st.ready <= position_of(cell_id, 6'd7);
                st.partial <= PARTIAL_NONE;
                queue_new <= 1'b1;
                want_valid <= 1'b0;
                live_head_index <= '0;
                state <= cut ? PARSE_LIVE : PARSE_START;
              end else begin
                want_valid <= 1'b1;
                state <= PARSE_RESYNC;
              end
            end
            // The partial header does not complete in this segment.
            CHECK_SHORT_MOVED: begin
              count_frame_error <= 1'b1;
              st.partial <= PARTIAL_NONE;
              x <= 12'(seg_pointer);
              x_eleven <= 12'(seg_pointer) + 12'd11;
              eleven_word <= word_hot(12'(seg_pointer) + 12'd11);
              eleven_byte <= byte_hot(12'(seg_pointer) + 12'd11);
              then_go <= THEN_RESYNC;
              state <= PARSE_SAVE;
            end
            CHECK_SHORT: begin
              chained <= 1'b1;
              chain_from <= st.tail;
              first_kind <= FIRST_SHORT;
              state <= cut ? PARSE_LIVE : PARSE_RESOLVE;
              // A segment found short at its header while the live job reads
              // it needs no hand-over. Its bytes are already in word 1, so
              // PARSE_RESOLVE's update is made here. The terms are those of
              // spec_confirm in this case, taken without its priority chain.
              if (early && cut && spec_valid && back_carries
                  && (seen == 2'd3 || 12'(seen) + seg_length != 12'd3 || kept_have[1])) begin
                st.left[9:8] <= seen + 2'(seg_length);
                if (seen != 2'd3 && 12'(seen) + seg_length == 12'd3) begin
                  st.left[7:0] <= byte_at(cell_words, 6'd10 - 6'(seen));
                end
                st.tail <= seg_tail;
                started_live <= 1'b1;
                ready_live <= st.ready;
                state <= PARSE_COMMIT;
              end
            end
            // Oversized frame: it and this segment are dropped.
            CHECK_OVERSIZE: begin
              count_frame_error <= 1'b1;
              st.sync <= 1'b0;
              st.partial <= PARTIAL_NONE;
              then_go <= THEN_DISCARD;
              state <= PARSE_SAVE;
            end
            CHECK_MISMATCH: begin
              count_frame_error <= 1'b1;
              st.partial <= PARTIAL_NONE;
              x <= 12'(seg_pointer);
              x_eleven <= 12'(seg_pointer) + 12'd11;
              eleven_word <= word_hot(12'(seg_pointer) + 12'd11);
              eleven_byte <= byte_hot(12'(seg_pointer) + 12'd11);
              then_go <= THEN_RESYNC;
              if (held_mine) begin
                tail_lost <= 1'b1;
                resume <= PARSE_SAVE;
                state <= PARSE_ABORT;
              end else begin
                state <= PARSE_SAVE;
              end
            end
            // The partial frame goes on into this segment.
            CHECK_BODY: begin
              chained <= 1'b1;
              chain_from <= st.tail;
              first_kind <= FIRST_BODY;
              st.partial <= PARTIAL_BODY;
              st.left <= 11'(remaining);
              x <= remaining;
              x_eleven <= remaining_eleven;
              eleven_word <= word_hot(remaining_eleven);
              eleven_byte <= byte_hot(remaining_eleven);
              ready_due <= 1'b1;
              state <= cut ? PARSE_LIVE : PARSE_START;
            end
            default: ;
          endcase
        end

        // Before a drop the flow's state is written, so that the back end
        // sends the complete frames, and the queue's cells are returned once
        // it has. Our copy then says the queue is closed.
        PARSE_SAVE: begin
          if ((!chained || chain_done) && state_grant) begin
            state <= PARSE_DRAIN;
          end
        end

        // A frame still held open for the flow has to end first. The back
        // end's current job never waits for a release queued behind this
        // one. It needs only checks and state writes of segments taken
        // before, since grants go to one flow at a time, and otherwise it
        // ends once its complete frames have gone or is ended as a held
        // frame from here.
        PARSE_DRAIN: begin
          if (held_mine) begin
            resume <= PARSE_DRAIN;
            state <= PARSE_ABORT;
          end else if (!back_owns && (st.head == st.ready || lost_live) && !free_request) begin
            walk_cell <= st.head.cell_id;
            walk_count <= 10'd1;
            walk_asked <= 1'b0;
            // A queue opened inside a lost cut-through segment holds only
            // cells that the ingress has already returned, so it is closed
            // without a walk or a return. After a lost segment the back end
            // leaves the queue open only from a cell in front of it.
            if (queue_lost) begin
              st.open <= 1'b0;
              state <= PARSE_RETURN;
            end else if (!st.open) begin
              state <= PARSE_RETURN;
            end else if (st.head.cell_id == st.tail) begin
              state <= PARSE_RETURN;
            end else begin
              state <= PARSE_WALK;
            end
          end
        end

        PARSE_WALK: begin
          if (link_arrived) begin
            walk_cell <= link_data;
            walk_count <= walk_count + 10'd1;
            walk_asked <= 1'b0;
            if (link_data == st.tail) begin
              state <= PARSE_RETURN;
            end
          end
        end

        PARSE_RETURN: begin
          if (st.open) begin
            free_request <= 1'b1;
            free_head <= st.head.cell_id;
            free_tail <= st.tail;
            free_count <= walk_count;
            st.open <= 1'b0;
          end
          want <= x + 12'd7;
          want_valid <= then_go == THEN_RESYNC;
          want_data <= 1'b0;
          case (then_go)
            THEN_GAP: state <= PARSE_GAP;
            THEN_RESYNC: state <= PARSE_RESYNC;
            THEN_DISCARD: state <= PARSE_DISCARD;
            default: state <= PARSE_COMMIT;
          endcase
        end

        // A new queue from the pointer. The bytes in front of it are dropped,
        // and whole cells of them go back when the segment is done.
        PARSE_RESYNC: begin
          want <= x + 12'd7;
          want_valid <= 1'b1;
          want_data <= 1'b0;
          if (have_want && want == x + 12'd7) begin
            logic [5:0] leading;
            leading = 6'((x + 12'd7) >> 6);
            st.open <= 1'b1;
            st.head <= position_of(cell_id, 6'(x + 12'd7));
            st.head_at_end <= 1'b0;
            st.ready <= position_of(cell_id, 6'(x + 12'd7));
            st.partial <= PARTIAL_NONE;
            queue_new <= 1'b1;
            want_valid <= 1'b0;
            if (leading != 6'd0) begin
              lead_valid <= 1'b1;
              lead_tail <= cell_pred;
              lead_count <= 10'(leading);
            end
            live_head_index <= leading;
            state <= cut ? PARSE_LIVE : PARSE_START;
          end
        end

        // Hand the segment to the back end, which sends it as it arrives,
        // and parse it as it comes in.
        PARSE_LIVE: begin
          if ((!chained || chain_done) && state_grant) begin
            live_request <= 1'b1;
            live_flow <= flow;
            streaming <= 1'b1;
            started_live <= 1'b1;
            ready_live <= st.ready;
            live_after_valid <= chained;
            live_after <= chain_from;
            live_head <= seg_head;
            live_continues <= first_kind != FIRST_NONE;
            state <= first_kind == FIRST_SHORT ? PARSE_RESOLVE : PARSE_START;
          end
        end

        // A segment out of frame sync waits here for its last beat.
        PARSE_STREAM: begin
          if (lost_now) begin
            state <= PARSE_LOST;
          end else if (seg_known) begin
            state <= PARSE_DISCARD;
          end
        end

        // A lost cut-through segment: its cells are already back, so the old
        // queue ends at its old tail. The frame that was streaming ends
        // aborted.
        PARSE_LOST: begin
          segment_fail <= !lost_clean;
          streaming <= 1'b0;
          count_frame_drop <= st.sync && st.partial != PARTIAL_NONE && !held_mine;
          st.sync <= 1'b0;
          st.partial <= PARTIAL_NONE;
          cut <= 1'b0;
          cut_lost <= 1'b1;
          chained <= 1'b0;
          queue_lost <= queue_new;
          then_go <= THEN_COMMIT;
          lead_valid <= 1'b0;
          // The back end may stream the segment once the check has
          // confirmed its read ahead, before we hand it over.
          if (started_live || streaming) begin
            // Nothing of the segment counts as complete any more.
            if (started_live) begin
              st.ready <= ready_live;
            end
            lost_live <= 1'b1;
            live_request <= 1'b0;
            state <= PARSE_END;
          end else if (lost_clean) begin
            state <= PARSE_COMMIT;
          end else if (held_mine) begin
            resume <= PARSE_SAVE;
            state <= PARSE_ABORT;
          end else begin
            state <= PARSE_SAVE;
          end
        end

        // The back end's live job of a lost segment is ended as soon as it
        // has sent what it holds. A frame still going ends aborted.
        PARSE_END: begin
          if ((abort_done && held_flow == flow) || !back_owns) begin
            state <= PARSE_SAVE;
          end
        end

        // A partial header that the segment does not complete
        PARSE_RESOLVE: begin
          want <= 12'd8 + 12'd2 - 12'(seen);
          want_valid <= seen != 2'd3 && 12'(seen) + seg_length == 12'd3;
          want_data <= 1'b1;
          if (seg_known && (seen == 2'd3 || 12'(seen) + seg_length != 12'd3 || have_want)) begin
            st.left[9:8] <= seen + 2'(seg_length);
            if (seen != 2'd3 && 12'(seen) + seg_length == 12'd3) begin
              st.left[7:0] <= byte_at(cell_words, 6'd10 - 6'(seen));
            end
            st.tail <= seg_tail;
            state <= PARSE_COMMIT;
          end
        end

        // Worked out below, with the hand-over
        PARSE_START: ;

        PARSE_MSB: begin
          if ((have_want || end_behind) && (seg_known || limit_gap >= 12'd4)) begin
            if (ready_due) begin
              st.ready <= position_of(6'((x + 12'd7) >> 6) == cell_index ? cell_id : cell_pred, 6'(x + 12'd7));
              ready_due <= 1'b0;
            end
            len_high <= byte_hot_at(cell_words, ten_byte);
            if (limit_gap < 12'd4) begin
              // The segment ends inside the frame's header.
              st.partial <= PARTIAL_HEADER;
              st.left <= {1'b0, 2'(limit_gap), limit_gap == 12'd3 ? byte_hot_at(cell_words, ten_byte) : 8'h00};
              st.tail <= seg_tail;
              want_valid <= 1'b0;
              state <= PARSE_COMMIT;
            end else if (!len_ready) begin
              want <= x + 12'd11;
              state <= PARSE_LSB;
            end
          end
        end

        PARSE_LSB: ;

        // Waiting for the end of a cut-through segment
        PARSE_EVAL: ;

        // A segment out of frame sync goes straight back, a cut-through one
        // once its last beat is in.
        PARSE_DISCARD: begin
          if (!seg_known) begin
            state <= PARSE_STREAM;
          end else if (!free_request) begin
            free_request <= 1'b1;
            free_head <= seg_head;
            free_tail <= seg_tail;
            free_count <= 10'(seg_cells);
            state <= PARSE_COMMIT;
          end
        end

        // Cells in front of a pointer go back first.
        PARSE_COMMIT: begin
          if (lead_valid) begin
            if (!free_request) begin
              lead_valid <= 1'b0;
              free_request <= 1'b1;
              free_head <= seg_head;
              free_tail <= lead_tail;
              free_count <= lead_count;
            end
          end else if (close_empty) begin
            free_request <= 1'b1;
            free_head <= st.head.cell_id;
            free_tail <= st.head.cell_id;
            free_count <= 10'd1;
            st.open <= 1'b0;
          end else if (state_write && state_grant) begin
            ex_partial_valid <= st.sync && st.partial != PARTIAL_NONE;
            ex_partial_flow <= flow;
            // A hand-over the back end has not taken yet is dropped, since
            // the segment's frames are now ready as stored ones. Waiting
            // for it would keep every other flow off the back end.
            if (started_live) begin
              streaming <= 1'b0;
              live_request <= 1'b0;
            end
            want_valid <= 1'b0;
            state <= PARSE_IDLE;
          end
        end

        // A live job waiting inside a MAC header has no frame going, so it is
        // waited for as long as the realigner holds it.
        PARSE_ABORT: begin
          if (abort_done || !(held_mine || (held_seen && held_flow == flow))) begin
            state <= resume;
          end
        end

        default: state <= PARSE_IDLE;
      endcase

      // A frame starts at x, or the partial frame goes on past the segment.
      // The byte before x ends the last complete frame, and the frame's LEN
      // field is wanted. This is also done in the cycle in which PARSE_LIVE
      // hands the segment over, because nothing here reads what the hand-over
      // writes.
      if (starting) begin
        if (final_known && x > limit) begin
          st.left <= 11'(x - limit);
          st.tail <= seg_tail;
          if (seg_known) begin
            state <= PARSE_COMMIT;
          end
        end else if (final_known && x == limit) begin
          if (seg_known) begin
            if (ready_due) begin
              st.ready <= position_of(seg_tail, 6'(x + 12'd7));
            end
            st.partial <= PARTIAL_NONE;
            st.tail <= seg_tail;
            state <= PARSE_COMMIT;
          end
        end else if (seg_known && (!ready_due || ready_here) && (limit_gap < 12'd3 || (limit_gap == 12'd3 && ten_here))) begin
          // The segment ends before the LEN field's low byte, and its high
          // byte, if the segment holds it, is already at hand.
          if (ready_due) begin
            st.ready <= position_of(cell_id, 6'(x + 12'd7));
            ready_due <= 1'b0;
          end
          st.partial <= PARTIAL_HEADER;
          st.left <= {1'b0, 2'(limit_gap), limit_gap == 12'd3 ? byte_hot_at(cell_words, ten_byte) : 8'h00};
          st.tail <= seg_tail;
          want_valid <= 1'b0;
          state <= PARSE_COMMIT;
        end else if (final_known || limit >= x + 12'd4) begin
          want <= limit_gap >= 12'd3 ? x + 12'd10 : x + 12'd7;
          want_valid <= 1'b1;
          want_data <= limit_gap >= 12'd3;
          state <= PARSE_MSB;
        end else begin
          want <= x + 12'd10;
          want_valid <= !seg_known;
          want_data <= 1'b0;
        end
      end

      // A frame's LEN field is in: on to the next frame, or the segment ends
      // inside this one.
      if (len_ready || state == PARSE_EVAL) begin
        len_field <= len_use;
        case (eval_kind)
          // While the segment streams in, the cell register follows it, so
          // that it is at hand when the next LEN field is written.
          EVAL_WAIT: begin
            want <= len_use > 16'd2042 ? limit + 12'd7 : 12'(end_plus_ten);
            want_valid <= !seg_known;
            want_data <= 1'b0;
            state <= PARSE_EVAL;
          end
          // Oversized frame: it and the rest of the segment are dropped.
          EVAL_OVERSIZE: begin
            count_frame_error <= 1'b1;
            if (started_live) begin
              streaming <= 1'b0;
              live_request <= 1'b0;
              started_live <= 1'b0;
            end
            st.sync <= 1'b0;
            st.partial <= PARTIAL_NONE;
            st.tail <= seg_tail;
            then_go <= THEN_COMMIT;
            want_valid <= 1'b0;
            state <= PARSE_SAVE;
          end
          EVAL_NEXT: begin
            x <= 12'(frame_end);
            x_eleven <= end_plus_eleven;
            eleven_word <= word_hot(end_plus_eleven);
            eleven_byte <= byte_hot(end_plus_eleven);
            ready_due <= 1'b1;
            want <= three_left ? 12'(end_plus_ten) : end_plus_seven;
            want_valid <= 1'b1;
            want_data <= three_left;
            state <= PARSE_MSB;
          end
          EVAL_START: begin
            x <= 12'(frame_end);
            x_eleven <= end_plus_eleven;
            eleven_word <= word_hot(end_plus_eleven);
            eleven_byte <= byte_hot(end_plus_eleven);
            ready_due <= 1'b1;
            want_valid <= 1'b0;
            state <= PARSE_START;
          end
          default: begin
            st.partial <= PARTIAL_BODY;
            st.left <= left_after;
            st.tail <= seg_tail;
            want_valid <= 1'b0;
            state <= PARSE_COMMIT;
          end
        endcase
      end

      // A cut-through segment lost while we parse it
      if (lost_now && (state == PARSE_RESOLVE || state == PARSE_START || state == PARSE_MSB
                       || state == PARSE_LSB || state == PARSE_EVAL || state == PARSE_RESYNC)) begin
        want_valid <= 1'b0;
        state <= PARSE_LOST;
      end

      // The next release, with our copy of the flow's state kept when it is
      // the same flow
      if (take) begin
        flow <= rel_flow;
        flow_copy <= rel_flow;
        segment <= rel_segment;
        gap <= rel_gap;
        cut <= rel_ct && rel_segment;
        tail_lost <= 1'b0;
        seg_head <= rel_head;
        seg_known <= 1'b0;
        seg_known_len <= 1'b0;
        seg_started <= 1'b0;
        early <= 1'b0;
        partial_kept <= 1'b0;
        chained <= 1'b0;
        chain_done <= 1'b0;
        queue_new <= 1'b0;
        queue_lost <= 1'b0;
        cut_lost <= 1'b0;
        header_lost <= 1'b0;
        lost_live <= 1'b0;
        started_live <= 1'b0;
        ready_due <= 1'b0;
        first_kind <= FIRST_NONE;
        cell_id <= rel_head;
        cell_known <= !(rel_ct && rel_segment);
        cell_index <= '0;
        cell_index_next <= 6'd1;
        cell_index_after_next <= 6'd2;
        cell_have <= '0;
        cell_next_known <= 1'b0;
        cell_link_asked <= 1'b0;
        cell_read_pending <= 1'b0;
        want <= '0;
        want_data <= 1'b1;
        want_valid <= rel_segment && !rel_ct;
        // A segment confirmed ahead of the parse is streaming already.
        confirmed_early <= rel_ct && rel_segment && !rel_gap && taken_cleared;
        pass_kept <= 1'b0;
        if (rel_ct && rel_segment && !rel_gap && taken_cleared) begin
          streaming <= 1'b1;
        end else if (rel_ct && rel_segment && !rel_gap) begin
          spec_valid <= 1'b1;
          spec_flow <= rel_flow;
          spec_id <= next_id;
        end
        seg_id <= next_id;
        load_ahead <= 1'b0;
        if ((current && rel_mine) || (pre_head_same && (pre_state_have || pre_arrival))) begin
          if (!(current && rel_mine)) begin
            st <= pre_state_have ? pre_st : state_data;
            if (back_write && back_flow == rel_flow) begin
              st.open <= back_open;
              st.head <= back_head;
              st.head_at_end <= back_head_at_end;
            end
          end
          current <= 1'b1;
          if (rel_gap || !rel_segment) begin
            state <= PARSE_GAP;
          end else if (rel_ct) begin
            state <= PARSE_CT_START;
          end else begin
            state <= PARSE_HEADER;
          end
        end else begin
          // The state read of this release may go out in this very cycle.
          current <= 1'b0;
          load_ahead <= (pre_head_same && pre_state_asked) || (pre_state_read && pre_state_grant);
          state <= (pre_head_same && pre_state_asked) || (pre_state_read && pre_state_grant) ? PARSE_LOAD : PARSE_READ;
        end
      end

      // A stored release is never taken through pass_now, which is kept out
      // of the cell register's load enable for its timing.
      if (take_stored && pre_head_same) begin
        for (int w = 0; w < 8; w++) begin
          cell_words[w] <= pre_landing && data_mask[w] ? data_words[w] : pre_words[w];
        end
        cell_have <= pre_cell_have | (pre_landing ? data_mask : 8'h00);
      end
    end
  end

endmodule
