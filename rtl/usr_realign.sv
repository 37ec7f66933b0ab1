// Byte realigner and packet output
//
// This runs in two steps. The gather step takes up to two words a cycle from
// four cell slots in stream order and packs them into whole eight-byte words
// for a three-entry stream queue, each byte tagged with its cell. The framer
// puts the queue head behind the bytes left from the last beat and sends the
// first eight bytes, or the frame's last bytes, reading the next LEN field
// from that window and the queue entry behind it so that frames leave back to
// back. Cell returns at frame ends follow a cycle later.
module usr_realign (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,
  // slot writes
  output logic                         slot_space,
  output logic [1:0]                   slot_next,
  input  logic                         open_valid,
  input  logic [8:0]                   open_cell,
  input  logic [5:0]                   open_first,
  input  logic                         open_live,
  input  logic                         open_job,
  input  logic                         open_spec,
  input  logic                         close_valid,
  input  logic [1:0]                   close_slot,
  input  logic [6:0]                   close_end,
  input  logic                         fill_valid,
  input  logic [1:0]                   fill_slot,
  input  logic [7:0]                   fill_mask,
  input  logic [63:0]                  fill_data [8],
  // jobs, in the order of their first slots
  input  logic                         job_push,
  input  logic [7:0]                   job_flow,
  input  usr_extract_pkg::position_t   job_head,
  input  logic                         job_live,
  input  usr_extract_pkg::position_t   job_ready,
  input  logic [1:0]                   job_partial,
  input  logic                         job_spec,
  output logic                         job_space,
  input  logic                         bytes_valid,
  input  logic [15:0]                  bytes_total,
  output logic                         job_over,
  output logic [7:0]                   job_over_flow,
  output logic                         job_over_live,
  // front-end state writes, to keep our copies current, and the flow whose
  // release the front end is working on
  input  logic                         front_write,
  input  logic [7:0]                   front_flow,
  input  usr_extract_pkg::position_t   front_ready,
  input  logic [1:0]                   front_partial,
  input  logic                         front_holds,
  input  logic [7:0]                   front_holds_flow,
  // cut-through control
  input  logic                         streaming,
  input  logic                         segment_failed,
  input  logic                         fetch_quiet,
  input  logic                         following,
  input  logic                         spec_confirm,
  input  logic                         spec_cancel,
  input  logic                         abort_request,
  output logic                         abort_done,
  output logic                         held,
  output logic [7:0]                   held_flow,
  output logic                         live_frame,
  input  logic                         stop,
  input  logic [7:0]                   stop_flow,
  // state write at the end of a job
  output logic                         commit_request,
  output logic [7:0]                   commit_flow,
  output usr_extract_pkg::flow_state_t commit_state,
  output logic                         commit_requeue,
  input  logic                         commit_grant,
  // cell returns
  output logic                         free_request,
  output logic [8:0]                   free_head,
  output logic [8:0]                   free_tail,
  output logic [9:0]                   free_count,
  input  logic                         free_ready,
  // status
  output logic                         busy,
  output logic                         owner_valid [3],
  output logic [7:0]                   owner_flow [3],
  // packet output
  output logic [63:0]                  m_axis_tdata,
  output logic [7:0]                   m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic [8:0]                   m_axis_tuser,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  // counter pulses
  output logic                         count_frames_out,
  output logic                         count_frame_abort
);

  import usr_extract_pkg::*;

  // Where a byte came from. Cells are numbered in the order the gather step
  // enters them, and the low bits of that number index the cell history.
  typedef struct packed {
    logic [9:0] order;
    logic [5:0] end_byte;
    logic       last;
    logic       live;
  } tag_t;

  typedef struct packed {
    logic [63:0] data;
    tag_t [7:0]  tag;
    logic [3:0]  count;
    logic        start;
    logic [1:0]  job_number;
    logic [9:0]  head_order;
    logic        head_live;
    logic        length_valid;
    logic [11:0] length;
  } word_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  flow;
    position_t   head;
    logic        live;
    position_t   ready;
    logic [1:0]  partial;
    logic        spec;
    logic        bytes_valid;
    logic [15:0] bytes_total;
  } job_t;

  typedef struct packed {
    logic [8:0] head;
    logic [8:0] tail;
    logic [9:0] count;
  } chain_t;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return index + 2'd1;
  endfunction

  function automatic logic [2:0] last_word(input logic [6:0] end_byte);
    return 3'((end_byte - 7'd1) >> 3);
  endfunction

  // Bytes of a word below its end, eight unless the cell ends inside it
  function automatic logic [3:0] word_high(input logic closed, input logic [6:0] end_byte, input logic [2:0] word);
    if (closed && word == last_word(end_byte)) begin
      return 4'(((end_byte - 7'd1) & 7'd7) + 7'd1);
    end
    return 4'd8;
  endfunction

  // ---------------------------------------------------------------------------
  // Slots

  logic [63:0] slot_word [4][8];
  logic [7:0]  slot_have [4];
  logic [3:0]  slot_open;
  logic [8:0]  slot_cell [4];
  logic [5:0]  slot_first [4];
  logic [6:0]  slot_end [4];
  logic [3:0]  slot_closed;
  logic [3:0]  slot_live;
  logic [3:0]  slot_job;
  logic [3:0]  slot_spec;
  logic [3:0]  slot_lead;
  logic [1:0]  fill_index;
  logic [3:0]  release_mask;

  assign slot_space = !slot_open[fill_index];
  assign slot_next = fill_index;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic opening;

    assign opening = open_valid && fill_index == 2'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_open[s] <= 1'b0;
        slot_have[s] <= '0;
        slot_closed[s] <= 1'b0;
        slot_live[s] <= 1'b0;
        slot_job[s] <= 1'b0;
        slot_spec[s] <= 1'b0;
        slot_lead[s] <= 1'b0;
        slot_cell[s] <= '0;
        slot_first[s] <= '0;
        slot_end[s] <= '0;
      end else if (clear) begin
        slot_open[s] <= 1'b0;
        slot_have[s] <= '0;
        slot_spec[s] <= 1'b0;
      end else if (opening) begin
        // A cell that ends the job is closed as it opens. A job whose head
        // cell has nothing left starts in the cell after it.
        slot_open[s] <= 1'b1;
        slot_have[s] <= '0;
        slot_closed[s] <= close_valid && close_slot == 2'(s);
        slot_end[s] <= close_end;
        slot_live[s] <= open_live;
        slot_job[s] <= open_job;
        slot_spec[s] <= open_spec;
        slot_lead[s] <= open_job && job_head.cell_id != open_cell;
        slot_cell[s] <= open_cell;
        slot_first[s] <= open_first;
      end else begin
        // Read-ahead confirmed or cancelled
        if (spec_confirm) begin
          slot_spec[s] <= 1'b0;
        end
        if (spec_cancel && slot_spec[s]) begin
          slot_spec[s] <= 1'b0;
          slot_job[s] <= 1'b0;
        end
        if (release_mask[s]) begin
          slot_open[s] <= 1'b0;
        end
        if (fill_valid && fill_slot == 2'(s)) begin
          slot_have[s] <= slot_have[s] | fill_mask;
        end
        if (close_valid && close_slot == 2'(s)) begin
          slot_closed[s] <= 1'b1;
          slot_end[s] <= close_end;
        end
      end
    end

    // Slot words
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_clk;
      logic [63:0] stored;

      usr_clock_gate u_gate (
        .clk(clk),
        .enable(fill_valid && fill_slot == 2'(s) && fill_mask[w]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= fill_data[w];
      end

      assign slot_word[s][w] = stored;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_index <= '0;
    end else if (clear) begin
      fill_index <= '0;
    end else if (open_valid) begin
      fill_index <= ring_next(fill_index);
    end
  end

  // ---------------------------------------------------------------------------
  // The two words at the read point

  logic [1:0]  read_slot;
  logic [2:0]  read_word;
  logic        fresh;
  logic [1:0]  slot1;
  logic [2:0]  word1;
  logic [2:0]  low1;
  logic [3:0]  count1;
  logic        last1;
  logic        valid1;
  logic [63:0] data1;
  logic        next_slot2;
  logic [1:0]  slot2;
  logic [2:0]  word2;
  logic [3:0]  count2;
  logic        last2;
  logic        valid2;
  logic [63:0] data2;
  logic        fill_hit1;
  logic        fill_hit2;

  assign slot1 = read_slot;
  assign word1 = fresh ? slot_first[slot1][5:3] : read_word;
  assign low1 = fresh ? slot_first[slot1][2:0] : 3'd0;
  assign count1 = word_high(slot_closed[slot1], slot_end[slot1], word1) - 4'(low1);
  assign last1 = word1 == 3'd7 || (slot_closed[slot1] && word1 == last_word(slot_end[slot1]));

  // A word being filled this cycle is used straight from the read data,
  // which saves a cycle on the cut-through path.
  assign fill_hit1 = fill_valid && fill_slot == slot1 && fill_mask[word1];
  assign valid1 = slot_open[slot1] && (slot_have[slot1][word1] || fill_hit1) && (slot_live[slot1] || slot_closed[slot1])
                  && !slot_spec[slot1];
  assign data1 = fill_hit1 ? fill_data[word1] : slot_word[slot1][word1];

  // The second word continues the stream, inside the slot or at the start of
  // the next one, but never into another job.
  assign next_slot2 = last1;
  assign slot2 = next_slot2 ? ring_next(slot1) : slot1;
  assign word2 = next_slot2 ? slot_first[slot2][5:3] : word1 + 3'd1;
  assign count2 = word_high(slot_closed[slot2], slot_end[slot2], word2);
  assign last2 = word2 == 3'd7 || (slot_closed[slot2] && word2 == last_word(slot_end[slot2]));
  assign fill_hit2 = fill_valid && fill_slot == slot2 && fill_mask[word2];
  assign valid2 = valid1 && slot_open[slot2] && (slot_have[slot2][word2] || fill_hit2)
                  && (slot_live[slot2] || slot_closed[slot2])
                  && !slot_spec[slot2] && !(next_slot2 && (slot_job[slot2] || slot_first[slot2][2:0] != 3'd0));
  assign data2 = fill_hit2 ? fill_data[word2] : slot_word[slot2][word2];

  // ---------------------------------------------------------------------------
  // Gather step

  logic [55:0] gather_bytes;
  logic [2:0]  gather_count;
  tag_t        gather_tag [7];
  logic [9:0]  gather_order;
  logic        gather_entered;
  logic        gather_start;
  logic [1:0]  gather_job;
  logic [9:0]  gather_head_order;
  logic        gather_head_live;
  logic        gather_skipping;
  logic [1:0]  stream_count;
  logic        skip_request;

  // Cell numbers of the two words. A job that starts past its head cell
  // keeps a number for the head in front of its first slot.
  logic [9:0] order1;
  logic [9:0] order2;
  logic       new_job;
  logic       flush;
  logic       gather_take1;
  logic       gather_take2;
  logic [4:0] gather_total;
  logic       push_full;
  logic       push_two;
  logic       push_part;
  logic       push;
  logic       enter;

  assign new_job = slot_open[slot1] && fresh && slot_job[slot1] && !slot_spec[slot1] && !gather_entered;
  assign order1 = fresh && !gather_entered ? gather_order + 10'd1 + 10'(slot_lead[slot1] && slot_job[slot1])
                                           : gather_order;
  assign order2 = next_slot2 ? order1 + 10'd1 : order1;

  // The last bytes of a job go out before the next job is entered, and a
  // short word goes out at once when the framer is short of bytes. A live
  // job is started with an empty word if it has no bytes yet, so that the
  // framer can end it should its segment be lost.
  always_comb begin
    logic room;
    logic eager;
    room = stream_count != 2'd3;
    eager = stream_count[1] == 1'b0;
    flush = new_job && (gather_count != 3'd0 || gather_start);
    gather_take1 = room && valid1 && !flush && (!gather_skipping || new_job);
    gather_take2 = gather_take1 && valid2 && (4'(gather_count) + count1 < 4'd8 || eager);
    gather_total = 5'(gather_count) + (gather_take1 ? 5'(count1) : 5'd0) + (gather_take2 ? 5'(count2) : 5'd0);
    push_full = gather_take1 && gather_total >= 5'd8;
    push_two = gather_take1 && gather_total >= 5'd16;
    push_part = room && !push_full
                && (flush || (eager && (gather_total != 5'd0 || gather_start || (new_job && slot_live[slot1]))));
    push = push_full || push_part;
    enter = new_job && !flush && (gather_take1 || push);
  end

  // Packed bytes and their tags
  logic [7:0] gather_window [24];
  tag_t       gather_window_tag [24];

  always_comb begin
    logic [191:0] joined;
    logic [63:0]  part1;
    logic [63:0]  part2;
    logic [6:0]   start1;
    logic [6:0]   start2;
    part1 = (data1 >> {low1, 3'b000}) & ~(64'hFFFF_FFFF_FFFF_FFFF << {count1, 3'b000});
    part2 = data2 & ~(64'hFFFF_FFFF_FFFF_FFFF << {count2, 3'b000});
    joined = {136'd0, gather_bytes};
    if (gather_take1) begin
      joined = joined | ({128'd0, part1} << {gather_count, 3'b000});
      if (gather_take2) begin
        joined = joined | ({128'd0, part2} << {5'(gather_count) + 5'(count1), 3'b000});
      end
    end
    start1 = {1'b0, word1, 3'b000} + 7'(low1);
    start2 = {1'b0, word2, 3'b000};
    for (int i = 0; i < 24; i++) begin
      logic [6:0] place;
      gather_window[i] = joined[8 * i +: 8];
      if (5'(i) < 5'(gather_count)) begin
        gather_window_tag[i] = gather_tag[i < 7 ? i : 0];
      end else if (5'(i) < 5'(gather_count) + 5'(count1)) begin
        place = start1 + 7'(i) - 7'(gather_count) + 7'd1;
        gather_window_tag[i].order = order1;
        gather_window_tag[i].end_byte = 6'(place);
        gather_window_tag[i].last = place == 7'd64 || !slot_closed[slot1] || place == slot_end[slot1];
        gather_window_tag[i].live = slot_live[slot1];
      end else begin
        place = start2 + 7'(i) - 7'(gather_count) - 7'(count1) + 7'd1;
        gather_window_tag[i].order = order2;
        gather_window_tag[i].end_byte = 6'(place);
        gather_window_tag[i].last = place == 7'd64 || !slot_closed[slot2] || place == slot_end[slot2];
        gather_window_tag[i].live = slot_live[slot2];
      end
    end
  end

  // Pushed words, two when the queue is short. The first word of a job
  // brings its first LEN.
  word_t pushed;
  word_t pushed_second;

  always_comb begin
    logic [15:0] field;
    field = {gather_window[2], gather_window[3]};
    pushed = '0;
    for (int i = 0; i < 8; i++) begin
      pushed.data[8 * i +: 8] = gather_window[i];
      pushed.tag[i] = gather_window_tag[i];
    end
    pushed.count = push_full ? 4'd8 : 4'(gather_total);
    pushed.start = gather_start || enter;
    pushed.job_number = enter ? gather_job + 2'd1 : gather_job;
    pushed.head_order = enter ? gather_order + 10'd1 : gather_head_order;
    pushed.head_live = enter ? !slot_lead[slot1] && slot_live[slot1] : gather_head_live;
    pushed.length_valid = pushed.start && pushed.count >= 4'd4 && field <= 16'd2042;
    pushed.length = 12'(field + 16'd6);
    pushed_second = '0;
    for (int i = 0; i < 8; i++) begin
      pushed_second.data[8 * i +: 8] = gather_window[i + 8];
      pushed_second.tag[i] = gather_window_tag[i + 8];
    end
    pushed_second.count = 4'd8;
    pushed_second.job_number = pushed.job_number;
  end

  // Cell history
  logic [8:0] history [64];
  logic       history_live [64];

  always_ff @(posedge clk) begin
    if (gather_take1 || enter) begin
      history[order1[5:0]] <= slot_cell[slot1];
      history_live[order1[5:0]] <= slot_live[slot1];
    end
    if (gather_take2 && next_slot2) begin
      history[order2[5:0]] <= slot_cell[slot2];
      history_live[order2[5:0]] <= slot_live[slot2];
    end
  end

  // Read point
  logic [1:0] next_read_slot;
  logic [2:0] next_read_word;
  logic       next_fresh;

  always_comb begin
    release_mask = '0;
    next_read_slot = read_slot;
    next_read_word = read_word;
    next_fresh = fresh;
    if (gather_take2) begin
      if (next_slot2) begin
        release_mask[slot1] = 1'b1;
      end
      if (last2) begin
        release_mask[slot2] = 1'b1;
        next_read_slot = ring_next(slot2);
        next_fresh = 1'b1;
      end else begin
        next_read_slot = slot2;
        next_read_word = word2 + 3'd1;
        next_fresh = 1'b0;
      end
    end else if (gather_take1) begin
      if (last1) begin
        release_mask[slot1] = 1'b1;
        next_read_slot = ring_next(slot1);
        next_fresh = 1'b1;
      end else begin
        next_read_word = word1 + 3'd1;
        next_fresh = 1'b0;
      end
    end else if (gather_skipping && !new_job && slot_open[read_slot]
                 && !(fresh && slot_job[read_slot] && !gather_entered)) begin
      // Rest of an ended job
      release_mask[read_slot] = 1'b1;
      next_read_slot = ring_next(read_slot);
      next_fresh = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_word <= '0;
      fresh <= 1'b1;
      gather_bytes <= '0;
      gather_count <= '0;
      for (int i = 0; i < 7; i++) begin
        gather_tag[i] <= '0;
      end
      gather_order <= '0;
      gather_entered <= 1'b0;
      gather_start <= 1'b0;
      gather_job <= '0;
      gather_head_order <= '0;
      gather_head_live <= 1'b0;
      gather_skipping <= 1'b1;
    end else if (clear) begin
      read_slot <= '0;
      read_word <= '0;
      fresh <= 1'b1;
      gather_bytes <= '0;
      gather_count <= '0;
      gather_entered <= 1'b0;
      gather_start <= 1'b0;
      gather_skipping <= 1'b1;
    end else begin
      logic [55:0] low_bytes;
      logic [55:0] middle_bytes;
      logic [55:0] high_bytes;
      for (int i = 0; i < 7; i++) begin
        low_bytes[8 * i +: 8] = gather_window[i];
        middle_bytes[8 * i +: 8] = gather_window[i + 8];
        high_bytes[8 * i +: 8] = gather_window[i + 16];
      end
      read_slot <= next_read_slot;
      read_word <= next_read_word;
      fresh <= next_fresh;

      // Leftover bytes
      if (push_two) begin
        gather_count <= 3'(gather_total - 5'd16);
        gather_bytes <= high_bytes;
        for (int i = 0; i < 7; i++) begin
          gather_tag[i] <= gather_window_tag[i + 16];
        end
      end else if (push_full) begin
        gather_count <= 3'(gather_total - 5'd8);
        gather_bytes <= middle_bytes;
        for (int i = 0; i < 7; i++) begin
          gather_tag[i] <= gather_window_tag[i + 8];
        end
      end else if (push_part) begin
        gather_count <= '0;
        gather_bytes <= '0;
      end else if (gather_take1) begin
        gather_count <= 3'(gather_total);
        gather_bytes <= low_bytes;
        for (int i = 0; i < 7; i++) begin
          gather_tag[i] <= gather_window_tag[i];
        end
      end

      // Cell numbers and the job being packed
      if (gather_take2) begin
        gather_order <= order2;
      end else if (gather_take1 || enter) begin
        gather_order <= order1;
      end
      if (gather_take1 || release_mask != 4'd0) begin
        gather_entered <= 1'b0;
      end else if (enter) begin
        gather_entered <= 1'b1;
      end
      if (enter) begin
        gather_job <= gather_job + 2'd1;
        gather_head_order <= gather_order + 10'd1;
        gather_head_live <= !slot_lead[slot1] && slot_live[slot1];
        gather_skipping <= 1'b0;
      end
      if (push) begin
        gather_start <= 1'b0;
      end else if (enter) begin
        gather_start <= 1'b1;
      end

      // Job ended by the framer
      if (skip_request && !enter) begin
        gather_skipping <= 1'b1;
        gather_count <= '0;
        gather_bytes <= '0;
        gather_start <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream queue

  word_t stream [3];
  logic  stream_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= '0;
      for (int i = 0; i < 3; i++) begin
        stream[i] <= '0;
      end
    end else if (clear) begin
      stream_count <= '0;
    end else begin
      // The pop comes late in the cycle, so it only picks between the two
      // versions of each entry.
      for (int i = 0; i < 3; i++) begin
        word_t stay;
        word_t shift;
        stay = stream[i];
        if (push && 2'(i) == stream_count) begin
          stay = pushed;
        end
        if (push_two && 2'(i) == stream_count + 2'd1) begin
          stay = pushed_second;
        end
        shift = stream[i < 2 ? i + 1 : i];
        if (push && 2'(i) + 2'd1 == stream_count) begin
          shift = pushed;
        end
        if (push_two && 2'(i) == stream_count) begin
          shift = pushed_second;
        end
        stream[i] <= stream_pop ? shift : stay;
      end
      stream_count <= stream_count - 2'(stream_pop) + 2'(push) + 2'(push_two);
    end
  end

  // ---------------------------------------------------------------------------
  // Jobs

  job_t job [2];
  logic job_active;
  logic [1:0] job_number;
  logic job_pop;
  logic newest;

  assign job_space = !job[1].valid;
  assign newest = job[1].valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job[0] <= '0;
      job[1] <= '0;
    end else if (clear) begin
      job[0] <= '0;
      job[1] <= '0;
    end else begin
      job_t updated [2];
      job_t entry;
      updated = job;
      for (int j = 0; j < 2; j++) begin
        if (front_write && job[j].flow == front_flow) begin
          updated[j].ready = front_ready;
          updated[j].partial = front_partial;
        end
      end
      if (bytes_valid && !job_push) begin
        updated[newest].bytes_valid = 1'b1;
        updated[newest].bytes_total = bytes_total;
      end
      if (spec_confirm) begin
        updated[0].spec = 1'b0;
        updated[1].spec = 1'b0;
      end
      if (job_pop) begin
        updated[0] = updated[1];
        updated[1] = '0;
      end
      if (spec_cancel && updated[1].spec) begin
        updated[1] = '0;
      end
      if (spec_cancel && updated[0].spec) begin
        updated[0] = updated[1];
        updated[1] = '0;
      end
      entry = '0;
      entry.valid = 1'b1;
      entry.flow = job_flow;
      entry.head = job_head;
      entry.live = job_live;
      entry.ready = job_ready;
      entry.partial = job_partial;
      entry.spec = job_spec;
      entry.bytes_valid = bytes_valid;
      entry.bytes_total = bytes_total;
      if (job_push) begin
        if (!updated[0].valid) begin
          updated[0] = entry;
        end else begin
          updated[1] = entry;
        end
      end
      job <= updated;
    end
  end

  // ---------------------------------------------------------------------------
  // Framer window
  // Words left over from an ended job are dropped.

  logic        job_starting;
  logic        discard;
  logic        own_a;
  logic        own_b;
  logic [3:0]  count_a;
  logic [55:0] left_bytes;
  logic [2:0]  left_count;
  tag_t        left_tag [7];
  logic [7:0]  window [24];
  tag_t        window_tag [15];
  logic [3:0]  avail;
  logic [4:0]  avail_ahead;

  assign job_starting = !job_active && job[0].valid && !job[0].spec && stream_count != 2'd0 && stream[0].start;
  assign discard = !job_active && stream_count != 2'd0 && !stream[0].start;
  assign own_a = stream_count != 2'd0 && (job_active ? stream[0].job_number == job_number : job_starting);
  assign own_b = own_a && stream_count[1] && stream[1].job_number == stream[0].job_number;
  assign count_a = own_a ? stream[0].count : 4'd0;
  assign avail = 4'(left_count) + count_a;
  assign avail_ahead = 5'(avail) + (own_b ? 5'(stream[1].count) : 5'd0);

  always_comb begin
    logic [191:0] joined;
    joined = {136'd0, left_bytes};
    if (own_a) begin
      joined = joined | ({128'd0, stream[0].data} << {left_count, 3'b000});
    end
    if (own_b) begin
      joined = joined | ({128'd0, stream[1].data} << {avail, 3'b000});
    end
    for (int i = 0; i < 24; i++) begin
      window[i] = joined[8 * i +: 8];
    end
    for (int i = 0; i < 15; i++) begin
      if (4'(i) < 4'(left_count)) begin
        window_tag[i] = left_tag[i < 7 ? i : 0];
      end else begin
        window_tag[i] = stream[0].tag[3'(4'(i) - 4'(left_count))];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and job state

  logic        frame_active;
  logic [11:0] frame_left;
  logic        next_valid;
  logic [11:0] next_length;
  logic [15:0] job_sent;
  position_t   anchor;
  logic [9:0]  anchor_order;
  logic        anchor_last;
  logic        anchor_live;
  logic        out_ready;
  logic        commit_valid;
  logic        pending_valid;
  logic        pending_closed;
  logic        event_valid;
  logic        event_ends;

  // Job start
  position_t  anchor_now;
  logic [9:0] anchor_order_now;
  logic       anchor_live_now;
  logic [1:0] job_number_now;

  assign anchor_now = job_starting ? job[0].head : anchor;
  assign anchor_order_now = job_starting ? stream[0].head_order : anchor_order;
  assign anchor_live_now = job_starting ? stream[0].head_live : anchor_live;
  assign job_number_now = job_starting ? stream[0].job_number : job_number;

  // A live job starts every frame whose LEN it sees, the unfinished one at
  // the end included. Any other job goes on until it has sent the bytes the
  // fetcher counted.
  logic job_goes_on;
  assign job_goes_on = job[0].live || !job[0].bytes_valid || job_sent != job[0].bytes_total;

  // Nothing more on the way
  logic nothing_behind;
  assign nothing_behind = fetch_quiet && !own_b
                          && (gather_job != job_number_now
                              || (gather_count == 3'd0 && !gather_start && !(valid1 && !new_job)));

  logic        load_next;
  logic        active_now;
  logic [11:0] left_now;
  logic        hold_back;
  logic        first_now;

  // A live job starts no frame while the front end drops the flow's partial
  // frame, nor one past the last complete frame once the segment is in and
  // the flow has no partial frame.
  logic start_allowed;
  assign start_allowed = !job[0].live || (!(stop && stop_flow == job[0].flow)
                                          && (streaming || anchor_now != job[0].ready
                                              || job[0].partial != PARTIAL_NONE));

  assign load_next = job_active && !frame_active && next_valid && job_goes_on && start_allowed;
  assign first_now = job_starting && stream[0].length_valid && start_allowed;
  assign active_now = frame_active || load_next || first_now;
  assign left_now = frame_active ? frame_left : job_starting ? stream[0].length : next_length;

  // A live frame keeps one byte back when no more of it is on the way, so
  // that it can still end on a beat with data if it has to be cut short.
  assign hold_back = job[0].live && nothing_behind;

  logic end_allowed;
  logic frame_ends_job;
  logic stored_job_ends;
  logic job_end_allowed;

  // A frame that ends a job waits for the last job's state write, and any
  // frame end waits for the last job's returns to move on. Both clear within
  // a cycle or two.
  logic [15:0] job_rest;
  assign job_rest = job[0].bytes_total - (job_starting ? 16'd0 : job_sent);
  assign stored_job_ends = job[0].bytes_valid && job_rest == 16'(left_now);
  assign job_end_allowed = !commit_valid && !(pending_valid && pending_closed) && !(event_valid && event_ends);
  assign end_allowed = !(commit_valid && frame_ends_job) && !(pending_valid && pending_closed)
                       && !(event_valid && event_ends);

  // Emission, or a merge of a short word into the leftover bytes
  logic       send_last;
  logic       send_full;
  logic       merge;
  logic       take_a;
  logic [3:0] sent;

  always_comb begin
    send_last = 1'b0;
    send_full = 1'b0;
    merge = 1'b0;
    take_a = 1'b0;
    sent = 4'd0;
    if (out_ready && (job_active || job_starting)) begin
      if (active_now && left_now <= 12'd8 && 4'(left_now) <= avail && end_allowed) begin
        send_last = 1'b1;
        sent = 4'(left_now);
        take_a = 4'(left_now) > 4'(left_count);
      end else if (active_now && left_now > 12'd8 && avail >= (hold_back ? 4'd9 : 4'd8)) begin
        send_full = 1'b1;
        sent = 4'd8;
        take_a = 1'b1;
      end else if (own_a && avail <= 4'd7 && !(active_now && left_now <= 12'd8 && 4'(left_now) <= avail)) begin
        merge = 1'b1;
        take_a = 1'b1;
      end
    end
  end

  assign stream_pop = take_a || discard;

  // Abort of a held live frame
  logic stalled;
  logic abort_go;
  logic abort_send;
  logic idle_end;

  assign stalled = !send_last && !send_full && !merge;
  assign held = job_active && job[0].live && !streaming && frame_active && stalled && nothing_behind;
  assign abort_go = abort_request && job_active && job[0].live && !streaming && stalled && nothing_behind && out_ready
                    && job_end_allowed;
  assign abort_send = abort_go && frame_active && avail != 4'd0;
  assign abort_done = abort_go;

  // A live job ends by itself once its segment is in and no frame can start
  // from what is left. It must stay so for a cycle, so that a frame that
  // could start has had the chance to.
  logic live_done;
  logic idle_now;
  logic idle_before;

  assign live_done = !streaming && !following && nothing_behind;
  assign idle_now = job_active && job[0].live && live_done && !frame_active && !next_valid && anchor == job[0].ready;
  assign idle_end = idle_now && idle_before && job_end_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_before <= 1'b0;
    end else begin
      idle_before <= idle_now && !clear;
    end
  end

  // The frame's last byte, and the cells in front of its cell that can go
  tag_t       end_tag;
  position_t  end_here;
  logic [9:0] cells_behind;

  assign end_tag = window_tag[4'(left_now) - 4'd1];
  assign end_here.cell_id = history[end_tag.order[5:0]];
  assign end_here.end_byte = end_tag.end_byte;
  assign cells_behind = end_tag.order - anchor_order_now;

  // Job end
  logic job_ends;
  assign frame_ends_job = !job[0].live && stored_job_ends;
  assign job_ends = send_last ? frame_ends_job : abort_go || idle_end;
  assign skip_request = job_ends && job_number_now == gather_job;

  // LEN of a following frame, from bytes 2 and 3 behind the current frame's
  // end, or behind the window start when no frame is going.
  logic [4:0]  peek;
  logic        peek_ok;
  logic [11:0] peek_length;

  always_comb begin
    logic [15:0] field;
    peek = active_now ? 5'(left_now) : 5'd0;
    field = {window[peek + 5'd2], window[peek + 5'd3]};
    peek_ok = (job_active || job_starting) && (!active_now || left_now <= 12'd19) && peek + 5'd4 <= avail_ahead
              && field <= 16'd2042;
    peek_length = 12'(field + 16'd6);
  end

  logic        frame_active_next;
  logic [11:0] frame_left_next;
  logic        next_valid_next;
  logic [11:0] next_length_next;

  always_comb begin
    frame_active_next = frame_active;
    frame_left_next = frame_left;
    next_valid_next = next_valid;
    next_length_next = next_length;
    if (job_ends) begin
      frame_active_next = 1'b0;
      next_valid_next = 1'b0;
    end else if (send_last) begin
      next_valid_next = 1'b0;
      if (next_valid && !load_next) begin
        frame_active_next = 1'b1;
        frame_left_next = next_length;
      end else if (peek_ok) begin
        frame_active_next = 1'b1;
        frame_left_next = peek_length;
      end else begin
        frame_active_next = 1'b0;
      end
    end else begin
      if (active_now) begin
        frame_active_next = 1'b1;
        frame_left_next = send_full ? left_now - 12'd8 : left_now;
      end
      if (load_next) begin
        next_valid_next = 1'b0;
      end
      if (peek_ok && (!next_valid || load_next)) begin
        next_valid_next = 1'b1;
        next_length_next = peek_length;
      end
    end
  end

  // Leftover after this cycle, cleared above its count so that the window
  // can be built by OR
  logic [2:0]  left_count_next;
  logic [55:0] left_bytes_next;
  tag_t        left_tag_next [7];

  always_comb begin
    logic [119:0] joined;
    logic [3:0]   taken;
    for (int i = 0; i < 15; i++) begin
      joined[8 * i +: 8] = window[i];
    end
    taken = 4'(left_count) + (take_a ? count_a : 4'd0);
    left_count_next = 3'(taken - sent);
    left_bytes_next = 56'(joined >> {sent, 3'b000}) & ~(56'hFF_FFFF_FFFF_FFFF << {left_count_next, 3'b000});
    for (int i = 0; i < 7; i++) begin
      left_tag_next[i] = window_tag[4'(sent) + 4'(i) < 4'd15 ? 4'(sent) + 4'(i) : 4'd0];
    end
  end

  // ---------------------------------------------------------------------------
  // Cell returns
  // Each frame end hands the cells in front of its last byte's cell to the
  // return step a cycle later. The step gathers them in a chain per job,
  // which moves to a two-entry queue. The chain waits while a live segment
  // streams, because its cells are not ours until its last beat is in.

  logic       event_extend;
  logic       event_single;
  logic       event_head_live;
  logic [8:0] event_head;
  logic [5:0] event_tail_order;
  logic [9:0] event_count;
  logic [8:0] event_tail;
  logic       event_live;
  logic       failed_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_extend <= 1'b0;
      event_ends <= 1'b0;
      event_single <= 1'b0;
      event_head_live <= 1'b0;
      event_head <= '0;
      event_tail_order <= '0;
      event_count <= '0;
      failed_before <= 1'b0;
    end else begin
      event_valid <= (send_last || job_ends) && !clear;
      event_extend <= send_last && cells_behind != 10'd0;
      event_ends <= job_ends;
      event_single <= cells_behind == 10'd1;
      event_head_live <= anchor_live_now;
      event_head <= anchor_now.cell_id;
      event_tail_order <= 6'(end_tag.order - 10'd1);
      event_count <= cells_behind;
      failed_before <= segment_failed;
    end
  end

  assign event_tail = event_single ? event_head : history[event_tail_order];
  assign event_live = event_single ? event_head_live : history_live[event_tail_order];

  chain_t     pending;
  logic       pending_live;
  chain_t     queue [2];
  logic [1:0] queue_count;
  logic       extend;
  logic       drop_event;
  logic       hold_returns;
  logic       move_pending;
  logic       close_anchor;
  logic [8:0] anchor_close;
  logic       queue_pop;
  logic       queue_full;

  // Cells of a lost cut-through segment are the ingress's to return.
  assign drop_event = event_valid && event_extend && event_live && (segment_failed || failed_before);
  assign extend = event_valid && event_extend && !drop_event;
  assign hold_returns = job_active && job[0].live && streaming;
  assign queue_full = queue_count == 2'd2;
  assign move_pending = pending_valid && !extend && (!hold_returns || pending_closed) && !queue_full && !segment_failed;
  assign queue_pop = queue_count != 2'd0 && free_ready;

  assign free_request = queue_count != 2'd0;
  assign free_head = queue[0].head;
  assign free_tail = queue[0].tail;
  assign free_count = queue[0].count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_closed <= 1'b0;
      pending_live <= 1'b0;
      pending <= '0;
      queue_count <= '0;
      queue[0] <= '0;
      queue[1] <= '0;
    end else if (clear) begin
      pending_valid <= 1'b0;
      pending_closed <= 1'b0;
      pending_live <= 1'b0;
      queue_count <= '0;
    end else begin
      chain_t queue_next [2];
      logic [1:0] count_next;
      queue_next = queue;
      count_next = queue_count;
      if (queue_pop) begin
        queue_next[0] = queue_next[1];
        count_next = count_next - 2'd1;
      end
      if (move_pending) begin
        queue_next[count_next[0]] = pending;
        count_next = count_next + 2'd1;
      end
      if (close_anchor) begin
        queue_next[count_next[0]].head = anchor_close;
        queue_next[count_next[0]].tail = anchor_close;
        queue_next[count_next[0]].count = 10'd1;
        count_next = count_next + 2'd1;
      end
      queue <= queue_next;
      queue_count <= count_next;

      if (segment_failed && pending_live) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
        pending_live <= 1'b0;
      end else if (extend) begin
        if (pending_valid) begin
          pending.tail <= event_tail;
          pending.count <= pending.count + event_count;
          pending_live <= pending_live || event_live;
        end else begin
          pending_valid <= 1'b1;
          pending.head <= event_head;
          pending.tail <= event_tail;
          pending.count <= event_count;
          pending_live <= event_live;
        end
        pending_closed <= event_ends;
      end else if (move_pending) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
        pending_live <= 1'b0;
      end else if (event_valid && event_ends && pending_valid) begin
        pending_closed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State write at the end of a job
  // Whether the queue closes is decided when the write is granted, from our
  // copy of the front end's fields as they are then.

  logic [7:0] saved_flow;
  position_t  saved_head;
  logic       saved_head_last;
  position_t  saved_ready;
  logic [1:0] saved_partial;
  logic       saved_close;
  logic       count_free_ok;

  assign count_free_ok = queue_count == 2'd0 || (queue_count == 2'd1 && !move_pending);

  // The front end closes the queue itself if it is working on the flow.
  assign saved_close = saved_partial == PARTIAL_NONE && saved_head == saved_ready
                       && !(front_holds && front_holds_flow == saved_flow);
  assign commit_request = commit_valid && count_free_ok;
  assign commit_flow = saved_flow;
  assign commit_requeue = saved_head != saved_ready;
  assign close_anchor = commit_request && commit_grant && saved_close;
  assign anchor_close = saved_head.cell_id;

  always_comb begin
    commit_state = '0;
    commit_state.open = !saved_close;
    commit_state.head = saved_head;
    commit_state.head_at_end = saved_head_last;
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // The second register catches the beat made in the cycle that the sink
  // stopped taking, so that m_axis_tready only drives the output stage.

  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [8:0]  beat_user;
  logic        beat_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [8:0]  skid_user;

  assign out_ready = !skid_valid;

  always_comb begin
    logic [3:0] count;
    count = abort_go ? avail : sent;
    for (int i = 0; i < 8; i++) begin
      beat_data[8 * i +: 8] = window[i];
      beat_keep[i] = 4'(i) < count;
    end
    beat_valid = send_last || send_full || abort_send;
    beat_last = send_last || abort_send;
    beat_user = {abort_send, job[0].flow};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (clear) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        m_axis_tvalid <= beat_valid;
      end
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (beat_valid) begin
        m_axis_tdata <= beat_data;
        m_axis_tkeep <= beat_keep;
        m_axis_tlast <= beat_last;
        m_axis_tuser <= beat_user;
      end
    end else if (beat_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_user <= beat_user;
    end
  end

  // ---------------------------------------------------------------------------
  // Status

  assign job_pop = job_ends;
  assign job_over = job_ends;
  assign job_over_flow = job[0].flow;
  assign job_over_live = job[0].live;
  assign held_flow = job[0].flow;
  assign live_frame = job_active && job[0].live && frame_active;
  assign busy = job_active || job[0].valid || slot_open != 4'b0000 || commit_valid || pending_valid
                || queue_count != 2'd0 || stream_count != 2'd0 || gather_count != 3'd0 || gather_start || event_valid;
  assign owner_valid[0] = job[0].valid && !job[0].spec;
  assign owner_valid[1] = job[1].valid && !job[1].spec;
  assign owner_valid[2] = commit_valid;
  assign owner_flow[0] = job[0].flow;
  assign owner_flow[1] = job[1].flow;
  assign owner_flow[2] = saved_flow;

  // ---------------------------------------------------------------------------
  // Framer registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_bytes <= '0;
      left_count <= '0;
      for (int i = 0; i < 7; i++) begin
        left_tag[i] <= '0;
      end
      frame_active <= 1'b0;
      frame_left <= '0;
      next_valid <= 1'b0;
      next_length <= '0;
      job_active <= 1'b0;
      job_sent <= '0;
      job_number <= '0;
      anchor <= '0;
      anchor_order <= '0;
      anchor_last <= 1'b1;
      anchor_live <= 1'b0;
      commit_valid <= 1'b0;
      saved_flow <= '0;
      saved_head <= '0;
      saved_head_last <= 1'b1;
      saved_ready <= '0;
      saved_partial <= '0;
      count_frames_out <= 1'b0;
      count_frame_abort <= 1'b0;
    end else if (clear) begin
      left_count <= '0;
      frame_active <= 1'b0;
      next_valid <= 1'b0;
      job_active <= 1'b0;
      commit_valid <= 1'b0;
      count_frames_out <= 1'b0;
      count_frame_abort <= 1'b0;
    end else begin
      count_frames_out <= send_last || abort_send;
      count_frame_abort <= abort_send;
      frame_active <= frame_active_next;
      frame_left <= frame_left_next;
      next_valid <= next_valid_next;
      next_length <= next_length_next;

      // Leftover bytes and where they came from
      if (job_ends) begin
        left_count <= '0;
        left_bytes <= '0;
      end else if (take_a || sent != 4'd0) begin
        left_count <= left_count_next;
        left_bytes <= left_bytes_next;
        left_tag <= left_tag_next;
      end

      // Job progress, and the end of the last frame sent
      if (job_starting) begin
        job_active <= 1'b1;
        job_sent <= 16'(sent);
        job_number <= stream[0].job_number;
      end else begin
        job_sent <= job_sent + 16'(sent);
      end
      anchor <= anchor_now;
      anchor_order <= anchor_order_now;
      anchor_live <= anchor_live_now;
      if (job_starting) begin
        anchor_last <= 1'b1;
      end
      if (send_last) begin
        anchor <= end_here;
        anchor_order <= end_tag.order;
        anchor_last <= end_tag.last;
        anchor_live <= end_tag.live;
      end

      // End of a job
      if (job_ends) begin
        job_active <= 1'b0;
        commit_valid <= 1'b1;
        saved_flow <= job[0].flow;
        saved_head <= send_last ? end_here : anchor_now;
        saved_head_last <= send_last ? end_tag.last : job_starting || anchor_last;
        if (front_write && front_flow == job[0].flow) begin
          saved_ready <= front_ready;
          saved_partial <= front_partial;
        end else begin
          saved_ready <= job[0].ready;
          saved_partial <= job[0].partial;
        end
      end
      if (commit_valid && front_write && front_flow == saved_flow) begin
        saved_ready <= front_ready;
        saved_partial <= front_partial;
      end
      if (commit_request && commit_grant) begin
        commit_valid <= 1'b0;
      end
    end
  end

endmodule
