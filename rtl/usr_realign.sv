// Byte realigner and packet output
//
// Cells come in through four slots in stream order, and each cycle we take
// up to two words from them, put them behind the bytes left over from the
// last beat, and send the first eight bytes of that window, or the frame's
// last bytes. The LEN field of the next frame is picked out of the window
// while the current frame is still going out, so frames leave back to back.
// A job is one flow's run of frames from its head to the end the fetcher
// found. At frame ends we return the cells passed since the last one, and at
// the end of a job we write the flow's new head back to the state memory.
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
  // jobs, one per job slot and in the same order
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

  typedef struct packed {
    logic        valid;
    logic [7:0]  flow;
    position_t   head;
    logic        live;
    position_t   ready;
    logic [1:0]  partial;
    logic        spec;
    logic [1:0]  first_slot;
    logic        first_valid;
    logic [11:0] first_length;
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
  logic [1:0]  fill_index;
  logic        first_job;
  logic        first_found;
  logic [11:0] first_found_length;
  logic        peek_ok;
  logic [8:0] anchor_close;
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
        slot_cell[s] <= '0;
        slot_first[s] <= '0;
        slot_end[s] <= '0;
      end else if (clear) begin
        slot_open[s] <= 1'b0;
        slot_have[s] <= '0;
        slot_spec[s] <= 1'b0;
      end else if (opening) begin
        // A cell that ends the job is closed as it opens.
        slot_open[s] <= 1'b1;
        slot_have[s] <= '0;
        slot_closed[s] <= close_valid && close_slot == 2'(s);
        slot_end[s] <= close_end;
        slot_live[s] <= open_live;
        slot_job[s] <= open_job;
        slot_spec[s] <= open_spec;
        slot_cell[s] <= open_cell;
        slot_first[s] <= open_first;
      end else begin
        // Read-ahead cells become ours to send, or are passed over.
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

  assign slot1 = read_slot;
  assign word1 = fresh ? slot_first[slot1][5:3] : read_word;
  assign low1 = fresh ? slot_first[slot1][2:0] : 3'd0;
  assign count1 = word_high(slot_closed[slot1], slot_end[slot1], word1) - 4'(low1);
  assign last1 = word1 == 3'd7 || (slot_closed[slot1] && word1 == last_word(slot_end[slot1]));
  // A word being filled this cycle is used straight from the read data,
  // which saves a cycle on the cut-through path.
  logic fill_hit1;
  logic fill_hit2;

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
  // Window
  // Each leftover byte keeps where it came from: how many cells back from the
  // newest cell taken, and its end byte in that cell. A frame can end in
  // leftover bytes from an older cell when short cell tails have been merged.

  logic [55:0] left_bytes;
  logic [2:0]  left_count;
  logic [3:0]  left_back [7];
  logic [5:0]  left_end [7];
  logic        left_last [7];
  logic [7:0]  window [24];
  logic [4:0]  avail;

  always_comb begin
    logic [191:0] joined;
    logic [63:0]  part1;
    logic [63:0]  part2;
    part1 = (data1 >> {low1, 3'b000}) & ~(64'hFFFF_FFFF_FFFF_FFFF << {count1, 3'b000});
    part2 = data2 & ~(64'hFFFF_FFFF_FFFF_FFFF << {count2, 3'b000});
    joined = {136'd0, left_bytes};
    avail = 5'(left_count);
    if (valid1) begin
      joined = joined | ({128'd0, part1} << {left_count, 3'b000});
      avail = avail + 5'(count1);
      if (valid2) begin
        joined = joined | ({128'd0, part2} << {5'(left_count) + 5'(count1), 3'b000});
        avail = avail + 5'(count2);
      end
    end
    for (int i = 0; i < 24; i++) begin
      window[i] = joined[8 * i +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Jobs

  job_t job [2];
  logic job_active;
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
      if (first_found) begin
        updated[first_job].first_valid = 1'b1;
        updated[first_job].first_length = first_found_length;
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
      entry.first_slot = fill_index;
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

  // First frame of the job that starts next
  // Its LEN is read out of the job's first slot as soon as the bytes are
  // there, even as they are filled, so that the job can start in the cycle
  // after the one before it ends. A header that crosses into the following
  // slot is read from there, once that slot holds the next cell rather than
  // an older one.

  assign first_job = job_active || job[0].first_valid ? 1'b1 : 1'b0;

  always_comb begin
    logic [1:0]  slot;
    logic [1:0]  after;
    logic [5:0]  first;
    logic [6:0]  limit;
    logic [6:0]  position;
    logic [7:0]  field [2];
    logic [1:0]  found;
    logic        filling;
    slot = job[first_job].first_slot;
    filling = 1'b0;
    after = ring_next(slot);
    first = slot_first[slot];
    limit = slot_closed[slot] ? slot_end[slot] : 7'd64;
    found = '0;
    field[0] = '0;
    field[1] = '0;
    for (int b = 0; b < 2; b++) begin
      position = 7'(first) + 7'd2 + 7'(b);
      if (position < limit) begin
        filling = fill_valid && fill_slot == slot && fill_mask[position[5:3]];
        found[b] = (slot_have[slot][position[5:3]] || filling) && (slot_live[slot] || slot_closed[slot]);
        field[b] = filling ? fill_data[position[5:3]][8 * position[2:0] +: 8]
                           : slot_word[slot][position[5:3]][8 * position[2:0] +: 8];
      end else if (slot_closed[slot]) begin
        position = position - limit + 7'(slot_first[after]);
        found[b] = slot_open[after] && after != read_slot && !slot_job[after] && slot_have[after][position[5:3]]
                   && (slot_live[after] || slot_closed[after])
                   && (!slot_closed[after] || position < slot_end[after]);
        field[b] = slot_word[after][position[5:3]][8 * position[2:0] +: 8];
      end
    end
    first_found = job[first_job].valid && !job[first_job].first_valid && slot_open[slot] && slot_job[slot]
                  && found == 2'b11 && {field[0], field[1]} <= 16'd2042;
    first_found_length = 12'({field[0], field[1]} + 16'd6);
  end

  // ---------------------------------------------------------------------------
  // Frame and job state

  logic        frame_active;
  logic [11:0] frame_left;
  logic        next_valid;
  logic [11:0] next_length;
  logic [15:0] job_sent;
  position_t   anchor;
  logic        anchor_last;
  logic [8:0]  history [10];
  logic [9:0]  history_live;
  logic [9:0]  cells_since;
  logic        skipping;
  logic        out_ready;
  logic        commit_valid;
  logic        pending_valid;
  logic        pending_closed;

  // A job starts once its first slot is at the read point. Its first LEN is
  // normally known by then, else it is read from the window.
  logic      job_starting;
  position_t anchor_now;
  assign job_starting = !job_active && job[0].valid && !job[0].spec && slot_open[read_slot] && slot_job[read_slot];

  // A live job starts every frame whose LEN it sees, the unfinished one at
  // the end included. Any other job goes on until it has sent the bytes the
  // fetcher counted.
  logic job_goes_on;
  assign job_goes_on = job[0].live || !job[0].bytes_valid || job_sent != job[0].bytes_total;

  logic        load_next;
  logic        active_now;
  logic [11:0] left_now;
  logic        hold_back;

  // A live job starts no frame while the front end drops the flow's partial
  // frame, nor one past the last complete frame once the segment is in and
  // the flow has no partial frame.
  logic start_allowed;
  assign start_allowed = !job[0].live || (!(stop && stop_flow == job[0].flow)
                                          && (streaming || anchor_now != job[0].ready
                                              || job[0].partial != PARTIAL_NONE));

  assign load_next = job_active && !frame_active && next_valid && job_goes_on && start_allowed;
  logic first_now;

  assign first_now = job[0].first_valid || (first_found && !first_job);
  assign active_now = frame_active || load_next || (job_starting && first_now && start_allowed);
  assign left_now = frame_active ? frame_left
                    : job_starting ? (job[0].first_valid ? job[0].first_length : first_found_length)
                    : next_length;

  // A live frame keeps one byte back when no more of it is on the way, so
  // that it can still end on a beat with data if it has to be cut short.
  assign hold_back = job[0].live && fetch_quiet;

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
  assign job_end_allowed = !commit_valid && !(pending_valid && pending_closed);
  assign end_allowed = !(commit_valid && frame_ends_job) && !(pending_valid && pending_closed);

  // Emission, or a merge of a short word into the leftover bytes
  logic       send_last;
  logic       send_full;
  logic       merge;
  logic       take1;
  logic       take2;
  logic [3:0] sent;

  always_comb begin
    send_last = 1'b0;
    send_full = 1'b0;
    merge = 1'b0;
    take1 = 1'b0;
    take2 = 1'b0;
    sent = 4'd0;
    if (out_ready && (job_active || job_starting)) begin
      if (active_now && left_now <= 12'd8 && 5'(left_now) <= avail && end_allowed) begin
        send_last = 1'b1;
        sent = 4'(left_now);
        take1 = 5'(left_now) > 5'(left_count);
        take2 = 5'(left_now) > 5'(left_count) + 5'(count1);
      end else if (active_now && left_now > 12'd8 && avail >= (hold_back ? 5'd9 : 5'd8)) begin
        send_full = 1'b1;
        sent = 4'd8;
        take1 = 1'b1;
        take2 = 5'(left_count) + 5'(count1) < 5'd8;
      end else if (valid1 && 5'(left_count) + 5'(count1) <= 5'd7
                   && !(active_now && left_now <= 12'd8 && 5'(left_now) <= 5'(left_count) + 5'(count1))) begin
        merge = 1'b1;
        take1 = 1'b1;
      end
    end
  end

  // Abort of a held live frame
  logic stalled;
  logic abort_go;
  logic abort_send;
  logic idle_end;

  assign stalled = !send_last && !send_full && !merge;
  assign held = job_active && job[0].live && !streaming && frame_active && stalled && fetch_quiet;
  assign abort_go = abort_request && job_active && job[0].live && !streaming && stalled && fetch_quiet && out_ready
                    && job_end_allowed;
  assign abort_send = abort_go && frame_active && avail != 5'd0;
  assign abort_done = abort_go;

  // A live job ends by itself once its segment is in, all of it has been
  // read, and no frame can be started from what is left.
  logic live_done;
  assign live_done = !streaming && !following && fetch_quiet;
  // It is idle when it has been so for a cycle, so that a frame that could
  // start has had the chance to.
  logic idle_now;
  logic idle_before;

  assign idle_now = job_active && job[0].live && live_done && !frame_active && !next_valid && anchor == job[0].ready;
  assign idle_end = idle_now && idle_before && job_end_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_before <= 1'b0;
    end else begin
      idle_before <= idle_now && !clear;
    end
  end

  // Cells taken this cycle
  logic [8:0] cell1;
  logic [8:0] cell2;
  logic [6:0] start1;
  logic [6:0] start2;
  logic [8:0] newest_now;
  logic       enter1;
  logic       enter2;
  logic [1:0] pushes;
  logic [8:0] history_next [10];
  logic [9:0] history_live_next;
  logic [9:0] cells_since_next;

  assign cell1 = slot_cell[slot1];
  assign cell2 = slot_cell[slot2];
  assign start1 = {1'b0, word1, 3'b000} + 7'(low1);
  assign start2 = {1'b0, word2, 3'b000};

  // A starting job counts from its head cell.
  assign anchor_now = job_starting ? job[0].head : anchor;
  assign newest_now = job_starting ? job[0].head.cell_id : history[0];
  assign enter1 = take1 && cell1 != newest_now;
  assign enter2 = take2 && cell2 != (enter1 ? cell1 : newest_now);
  assign pushes = 2'(enter1) + 2'(enter2);

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      history_next[i] = history[i];
    end
    history_live_next = history_live;
    cells_since_next = cells_since;
    if (job_starting) begin
      history_next[0] = job[0].head.cell_id;
      history_live_next[0] = 1'b0;
      cells_since_next = 10'd1;
    end
    if (enter1) begin
      for (int i = 9; i > 0; i--) begin
        history_next[i] = history_next[i - 1];
      end
      history_live_next = history_live_next << 1;
      history_next[0] = cell1;
      history_live_next[0] = slot_live[slot1];
      cells_since_next = cells_since_next + 10'd1;
    end
    if (enter2) begin
      for (int i = 9; i > 0; i--) begin
        history_next[i] = history_next[i - 1];
      end
      history_live_next = history_live_next << 1;
      history_next[0] = cell2;
      history_live_next[0] = slot_live[slot2];
      cells_since_next = cells_since_next + 10'd1;
    end
  end

  // Where each window byte came from, counted after this cycle's cells, and
  // whether it may be the last byte of its cell. A cell still being written
  // may end anywhere.
  logic [3:0] tag_back [24];
  logic [5:0] tag_end [24];
  logic       tag_last [24];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      logic [6:0] place;
      if (5'(i) < 5'(left_count)) begin
        place = '0;
        tag_back[i] = left_back[i < 7 ? i : 0] + 4'(pushes);
        tag_end[i] = left_end[i < 7 ? i : 0];
        tag_last[i] = left_last[i < 7 ? i : 0];
      end else if (5'(i) < 5'(left_count) + 5'(count1)) begin
        place = start1 + 7'(i) - 7'(left_count) + 7'd1;
        tag_back[i] = enter2 ? 4'd1 : 4'd0;
        tag_end[i] = 6'(place);
        tag_last[i] = place == 7'd64 || !slot_closed[slot1] || place == slot_end[slot1];
      end else begin
        place = start2 + 7'(i) - 7'(left_count) - 7'(count1) + 7'd1;
        tag_back[i] = 4'd0;
        tag_end[i] = 6'(place);
        tag_last[i] = place == 7'd64 || !slot_closed[slot2] || place == slot_end[slot2];
      end
    end
  end

  // The frame's last byte
  logic [3:0] end_back;
  position_t  end_here;
  logic       end_last;
  logic [9:0] cells_behind;

  always_comb begin
    logic [4:0] last_index;
    last_index = 5'(left_now) - 5'd1;
    end_back = tag_back[last_index];
    end_here.cell_id = history_next[end_back];
    end_here.end_byte = tag_end[last_index];
    end_last = tag_last[last_index];
    cells_behind = cells_since_next - 10'd1 - 10'(end_back);
  end

  // Job end, at the end of its last frame or by itself. A live job ends by
  // itself after its last frame.
  logic job_ends;
  assign frame_ends_job = !job[0].live && stored_job_ends;
  assign job_ends = send_last ? frame_ends_job : abort_go || idle_end;

  // LEN of a following frame, from bytes 2 and 3 behind the current frame's
  // end, or behind the window start when no frame is going.
  logic [4:0]  peek;
  logic [11:0] peek_length;

  always_comb begin
    logic [15:0] field;
    peek = active_now ? 5'(left_now) : 5'd0;
    field = {window[peek + 5'd2], window[peek + 5'd3]};
    peek_ok = (job_active || job_starting) && (!active_now || left_now <= 12'd19) && peek + 5'd4 <= avail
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
  logic [3:0]  left_back_next [7];
  logic [5:0]  left_end_next [7];
  logic        left_last_next [7];

  always_comb begin
    logic [191:0] joined;
    logic [4:0]   taken;
    for (int i = 0; i < 24; i++) begin
      joined[8 * i +: 8] = window[i];
    end
    taken = 5'(left_count) + (take1 ? 5'(count1) : 5'd0) + (take2 ? 5'(count2) : 5'd0);
    left_count_next = 3'(taken - 5'(sent));
    left_bytes_next = 56'(joined >> {sent, 3'b000}) & ~(56'hFF_FFFF_FFFF_FFFF << {left_count_next, 3'b000});
    for (int i = 0; i < 7; i++) begin
      left_back_next[i] = tag_back[5'(sent) + 5'(i)];
      left_end_next[i] = tag_end[5'(sent) + 5'(i)];
      left_last_next[i] = tag_last[5'(sent) + 5'(i)];
    end
  end

  // ---------------------------------------------------------------------------
  // Read point

  logic [1:0] next_read_slot;
  logic [2:0] next_read_word;
  logic       next_fresh;

  always_comb begin
    release_mask = '0;
    next_read_slot = read_slot;
    next_read_word = read_word;
    next_fresh = fresh;
    if (take2) begin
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
    end else if (take1) begin
      if (last1) begin
        release_mask[slot1] = 1'b1;
        next_read_slot = ring_next(slot1);
        next_fresh = 1'b1;
      end else begin
        next_read_word = word1 + 3'd1;
        next_fresh = 1'b0;
      end
    end
    // The bytes behind a job's end go with the rest of their slot, and a live
    // job's surplus slots are passed over up to the next job.
    if (job_ends && !next_fresh) begin
      release_mask[next_read_slot] = 1'b1;
      next_read_slot = ring_next(next_read_slot);
      next_fresh = 1'b1;
    end else if (skipping && slot_open[read_slot] && !slot_job[read_slot]) begin
      release_mask[read_slot] = 1'b1;
      next_read_slot = ring_next(read_slot);
      next_fresh = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell returns
  // Cells of one job gather in a chain that moves to a two-entry queue. The
  // chain waits while a live segment streams, because its cells are not ours
  // until its last beat is in.

  chain_t pending;
  logic   pending_live;
  chain_t queue [2];
  logic [1:0] queue_count;
  logic   extend;
  logic   hold_returns;
  logic   move_pending;
  logic   close_anchor;
  logic   queue_pop;
  logic   queue_full;

  assign extend = send_last && cells_behind != 10'd0;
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

      // Cells of a lost cut-through segment are the ingress's to return.
      if (segment_failed && pending_live) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
        pending_live <= 1'b0;
      end else if (extend) begin
        // The cells in front of the one holding the frame's last byte
        if (pending_valid) begin
          pending.tail <= history_next[end_back + 4'd1];
          pending.count <= pending.count + cells_behind;
          pending_live <= pending_live || history_live_next[end_back + 4'd1];
        end else begin
          pending_valid <= 1'b1;
          pending.head <= anchor_now.cell_id;
          pending.tail <= history_next[end_back + 4'd1];
          pending.count <= cells_behind;
          pending_live <= history_live_next[end_back + 4'd1];
        end
        pending_closed <= job_ends;
      end else if (move_pending) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
        pending_live <= 1'b0;
      end else if (job_ends && pending_valid) begin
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

  logic count_free_ok;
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
    logic [4:0] count;
    count = abort_go ? avail : 5'(sent);
    for (int i = 0; i < 8; i++) begin
      beat_data[8 * i +: 8] = window[i];
      beat_keep[i] = 5'(i) < count;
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
                || queue_count != 2'd0;
  assign owner_valid[0] = job[0].valid && !job[0].spec;
  assign owner_valid[1] = job[1].valid && !job[1].spec;
  assign owner_valid[2] = commit_valid;
  assign owner_flow[0] = job[0].flow;
  assign owner_flow[1] = job[1].flow;
  assign owner_flow[2] = saved_flow;

  // ---------------------------------------------------------------------------
  // Registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_word <= '0;
      fresh <= 1'b1;
      left_bytes <= '0;
      left_count <= '0;
      for (int i = 0; i < 7; i++) begin
        left_back[i] <= '0;
        left_end[i] <= '0;
        left_last[i] <= 1'b0;
      end
      frame_active <= 1'b0;
      frame_left <= '0;
      next_valid <= 1'b0;
      next_length <= '0;
      job_active <= 1'b0;
      job_sent <= '0;
      anchor <= '0;
      anchor_last <= 1'b1;
      for (int i = 0; i < 10; i++) begin
        history[i] <= '0;
      end
      history_live <= '0;
      cells_since <= '0;
      skipping <= 1'b0;
      commit_valid <= 1'b0;
      saved_flow <= '0;
      saved_head <= '0;
      saved_head_last <= 1'b1;
      saved_ready <= '0;
      saved_partial <= '0;
      count_frames_out <= 1'b0;
      count_frame_abort <= 1'b0;
    end else if (clear) begin
      read_slot <= '0;
      read_word <= '0;
      fresh <= 1'b1;
      left_count <= '0;
      frame_active <= 1'b0;
      next_valid <= 1'b0;
      job_active <= 1'b0;
      skipping <= 1'b0;
      commit_valid <= 1'b0;
      count_frames_out <= 1'b0;
      count_frame_abort <= 1'b0;
    end else begin
      count_frames_out <= send_last || abort_send;
      count_frame_abort <= abort_send;
      read_slot <= next_read_slot;
      read_word <= next_read_word;
      fresh <= next_fresh;
      frame_active <= frame_active_next;
      frame_left <= frame_left_next;
      next_valid <= next_valid_next;
      next_length <= next_length_next;

      // Leftover bytes and where they came from
      if (job_ends) begin
        left_count <= '0;
        left_bytes <= '0;
      end else if (take1 || take2 || sent != 4'd0) begin
        left_count <= left_count_next;
        left_bytes <= left_bytes_next;
        left_back <= left_back_next;
        left_end <= left_end_next;
        left_last <= left_last_next;
      end

      // Job progress
      if (job_starting) begin
        job_active <= 1'b1;
        job_sent <= 16'(sent);
      end else begin
        job_sent <= job_sent + 16'(sent);
      end
      anchor <= anchor_now;
      if (job_starting) begin
        anchor_last <= 1'b1;
      end
      history <= history_next;
      history_live <= history_live_next;
      cells_since <= cells_since_next;
      if (job_starting) begin
        end
      if (send_last) begin
        // The cell of the frame's last byte, and the newer cells behind it
        anchor <= end_here;
        anchor_last <= end_last;
        cells_since <= 10'd1 + 10'(end_back);
      end

      // End of a job
      if (job_ends) begin
        job_active <= 1'b0;
        skipping <= 1'b1;
        commit_valid <= 1'b1;
        saved_flow <= job[0].flow;
        saved_head <= send_last ? end_here : anchor_now;
        saved_head_last <= send_last ? end_last : job_starting || anchor_last;
        if (front_write && front_flow == job[0].flow) begin
          saved_ready <= front_ready;
          saved_partial <= front_partial;
        end else begin
          saved_ready <= job[0].ready;
          saved_partial <= job[0].partial;
        end
      end else if (spec_cancel && !job_active) begin
        skipping <= 1'b1;
      end else if (job_starting || (slot_open[read_slot] && slot_job[read_slot] && !slot_spec[read_slot])) begin
        skipping <= 1'b0;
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
