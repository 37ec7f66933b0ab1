// Byte realigner and packet output
//
// We move slot words in stream order, up to two a cycle, into a seven-word
// queue, each word shifted down to its first byte and tagged with its cell.
// The framer joins the bytes left from the last beat with the first two queue
// words, sends a full beat or the frame's last bytes, and reads the next LEN
// field from the same window, so that frames leave back to back. Cell returns
// at frame ends follow a cycle later.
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
  input  logic                         open_writing,
  input  logic                         open_job,
  input  logic                         open_spec,
  input  logic                         open_far,
  input  logic                         close_valid,
  input  logic [1:0]                   close_slot,
  input  logic [6:0]                   close_end,
  input  logic                         fill_valid,
  input  logic [1:0]                   fill_slot,
  input  logic [7:0]                   fill_mask,
  input  logic [63:0]                  fill_data [8],
  // the fetcher read among the fills, from flops
  input  logic                         fill_read,
  input  logic [1:0]                   fill_read_slot,
  input  logic [7:0]                   fill_read_mask,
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
  input  logic [2:0]                   sendable_id,
  input  logic [2:0]                   front_id,
  input  logic                         segment_complete,
  input  logic                         flow_lost,
  input  logic                         fetch_quiet,
  input  logic                         fetch_stopped,
  input  logic                         following,
  input  logic                         spec_confirm,
  input  logic                         spec_cancel,
  input  logic                         abort_request,
  output logic                         abort_done,
  output logic                         held,
  output logic [7:0]                   held_flow,
  output logic                         live_frame,
  input  logic                         stop,
  input  logic                         drop,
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

  localparam int QUEUE_DEPTH = 7;

  // A queue word is one slot word shifted down to its first byte. Cells are
  // numbered in the order we enter them, and the low bits of the number index
  // the cell history. A word's bytes are all of one cell. The tag carries
  // the cell's address as well, so that a frame end needs no history read.
  typedef struct packed {
    logic [8:0] cell_id;
    logic [3:0] count;
    logic [4:0] order;
    logic [5:0] place;
    logic       open;
    logic       ends;
  } word_place_t;

  typedef struct packed {
    word_place_t where;
    logic        start;
    logic        lead;
    logic        head_same;
    logic [1:0]  job_number;
    logic        length_valid;
    logic        length_small;
    logic [11:0] length;
  } word_tag_t;

  // Leftover byte: its cell, its place in the cell plus one, and whether it
  // can be the cell's last byte
  typedef struct packed {
    logic [8:0] cell_id;
    logic [4:0] order;
    logic [5:0] end_byte;
    logic       last;
  } tag_t;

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

  typedef job_t [1:0] job_pair_t;

  typedef struct packed {
    logic [8:0] head;
    logic [8:0] tail;
    logic [9:0] count;
  } chain_t;

  // Read-ahead given up, then a new job, on the two entries as they stand
  function automatic job_pair_t settle(input job_pair_t jobs, input job_t entry, input logic cancel, input logic push);
    job_pair_t result;
    result = jobs;
    if (cancel && result[1].spec) begin
      result[1] = '0;
    end
    if (cancel && result[0].spec) begin
      result[0] = result[1];
      result[1] = '0;
    end
    if (push) begin
      if (!result[0].valid) begin
        result[0] = entry;
      end else begin
        result[1] = entry;
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return index + 2'd1;
  endfunction

  // LEN plus the six header bytes, and a frame length less one beat. Both
  // are spelt out bit by bit, because the adders that synthesis builds for
  // them ripple through the framer's decision.
  function automatic logic [11:0] plus_six(input logic [11:0] value);
    logic       carry;
    logic [8:0] high;
    carry = value[2:1] != 2'd0;
    for (int k = 0; k < 9; k++) begin
      high[k] = value[3 + k] ^ (carry && (value[3 +: 9] | ~(9'h1FF >> (9 - k))) == 9'h1FF);
    end
    return {high, 3'(value[2:0] + 3'd6)};
  endfunction

  function automatic logic [11:0] minus_eight(input logic [11:0] value);
    logic [8:0] high;
    for (int k = 0; k < 9; k++) begin
      high[k] = value[3 + k] ^ ((value[3 +: 9] & ~(9'h1FF << k)) == 9'd0);
    end
    return {high, value[2:0]};
  endfunction

  // Whether first plus second equals total, without a carry chain. With
  // w = ~total, first + second + w is all ones exactly when the sum matches,
  // and that holds when the carry-save sum and carry bits are complements.
  function automatic logic sum_equals(input logic [15:0] first, input logic [15:0] second, input logic [15:0] total);
    logic [15:0] inverse;
    logic [15:0] half_sum;
    logic [15:0] carry;
    inverse = ~total;
    half_sum = first ^ second ^ inverse;
    carry = (first & second) | (first & inverse) | (second & inverse);
    return (half_sum ^ {carry[14:0], 1'b0}) == 16'hFFFF;
  endfunction

  // Slot and word numbers of one-hot read points
  function automatic logic [1:0] slot_number(input logic [3:1] hot);
    return {hot[3] | hot[2], hot[3] | hot[1]};
  endfunction

  function automatic logic [2:0] word_number(input logic [7:1] hot);
    return {hot[7] | hot[6] | hot[5] | hot[4], hot[7] | hot[6] | hot[3] | hot[2], hot[7] | hot[5] | hot[3] | hot[1]};
  endfunction

  // Whole cell number of a history index. At most seven leftover bytes,
  // seven queue words and a few head numbers are in flight, so every cell
  // still referred to is well under 32 numbers behind the newest.
  function automatic logic [9:0] full_order(input logic [9:0] newest, input logic [4:0] order);
    return {newest[9:5] - 5'(order > newest[4:0]), order};
  endfunction

  // ---------------------------------------------------------------------------
  // Slots

  logic [63:0] slot_word [4][8];
  logic [7:0]  slot_have [4];
  logic [3:0]  slot_open;
  logic [8:0]  slot_cell [4];
  logic [5:0]  slot_first [4];
  logic [7:0]  slot_end [4];
  logic [3:0]  slot_end_count [4];
  logic [3:0]  slot_closed;
  logic [3:0]  slot_live;
  logic [3:0]  slot_writing;
  logic [3:0]  slot_job;
  logic [3:0]  slot_spec;
  logic [3:0]  slot_far;
  logic [3:0]  slot_void;
  logic [3:0]  slot_lead;
  logic [3:0]  slot_last;
  logic [1:0]  fill_index;
  logic [3:0]  release_mask;
  logic [7:0]  close_word;
  logic [3:0]  close_count;

  // Last word of a closing cell, one-hot, and its bytes
  assign close_word = 8'b0000_0001 << ((close_end - 7'd1) >> 3);
  assign close_count = 4'((close_end - 7'd1) & 7'd7) + 4'd1;

  assign slot_space = !slot_open[fill_index];
  assign slot_next = fill_index;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic opening;
    logic waiting;
    logic closing;

    assign opening = open_valid && fill_index == 2'(s);
    assign waiting = fill_index == 2'(s) && !slot_open[s];
    assign closing = close_valid && close_slot == 2'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_open[s] <= 1'b0;
      end else if (clear) begin
        slot_open[s] <= 1'b0;
      end else if (opening) begin
        slot_open[s] <= 1'b1;
      end else if (release_mask[s]) begin
        slot_open[s] <= 1'b0;
      end
    end

    // Nothing reads a slot's other fields while it is closed, so the slot
    // next in line takes them from the open request every cycle until it
    // opens, and the late open_valid reaches only slot_open. A cell that
    // ends the job is closed as it opens.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_have[s] <= '0;
        slot_closed[s] <= 1'b0;
        slot_job[s] <= 1'b0;
        slot_spec[s] <= 1'b0;
        slot_far[s] <= 1'b0;
        slot_void[s] <= 1'b0;
        slot_last[s] <= 1'b0;
        slot_end[s] <= '0;
      end else if (clear) begin
        slot_have[s] <= '0;
        slot_spec[s] <= 1'b0;
        slot_far[s] <= 1'b0;
        slot_void[s] <= 1'b0;
      end else if (waiting) begin
        slot_have[s] <= '0;
        slot_closed[s] <= closing;
        slot_end[s] <= closing ? close_word : 8'd0;
        slot_job[s] <= open_job;
        slot_spec[s] <= open_spec;
        slot_far[s] <= open_far;
        slot_void[s] <= 1'b0;
        slot_last[s] <= bytes_valid;
      end else begin
        // Read ahead confirmed or given up. A slot given up keeps its spec
        // flag, so that nothing takes its words, and is released unread,
        // also behind a running live job that read ahead into it. A slot
        // of the second segment read ahead waits for the next check.
        if (spec_confirm && slot_far[s]) begin
          slot_far[s] <= 1'b0;
        end else if (spec_confirm && !slot_void[s]) begin
          slot_spec[s] <= 1'b0;
        end
        if (spec_cancel && slot_spec[s]) begin
          slot_void[s] <= 1'b1;
          slot_job[s] <= 1'b0;
        end
        if (fill_valid && fill_slot == 2'(s)) begin
          slot_have[s] <= slot_have[s] | fill_mask;
        end
        if (closing) begin
          slot_closed[s] <= 1'b1;
          slot_end[s] <= close_word;
        end
      end
    end

    // The end count is read only behind a bit of slot_end, which loads with
    // it. A job whose head cell has nothing left starts in the cell after it.
    // A cell stays writing until its segment's last beat is in, and the
    // ingress returns it if the segment breaks before then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_live[s] <= 1'b0;
        slot_writing[s] <= 1'b0;
        slot_lead[s] <= 1'b0;
        slot_cell[s] <= '0;
        slot_first[s] <= '0;
        slot_end_count[s] <= '0;
      end else begin
        if (waiting) begin
          slot_live[s] <= open_live;
          slot_writing[s] <= open_writing && !segment_complete;
          slot_lead[s] <= open_job && job_head.cell_id != open_cell;
          slot_cell[s] <= open_cell;
          slot_first[s] <= open_first;
        end else if (segment_complete) begin
          slot_writing[s] <= 1'b0;
        end
        if (closing) begin
          slot_end_count[s] <= close_count;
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
  // The read point is kept one-hot, which turns its flag lookups into plain
  // AND-OR terms. Its word and first byte are loaded when it moves, and
  // again each cycle while its slot waits to open. The second word is the
  // next one of the same cell, so that nothing waits on the first word's
  // cell end.

  logic [3:0]  read_slot;
  logic [7:0]  read_word;
  logic [2:0]  read_low;
  logic        fresh;
  logic [1:0]  slot1;
  logic [3:0]  slot_after;
  logic [2:0]  word1;
  logic [7:0]  word_after;
  logic [2:0]  low1;
  logic        open1;
  logic        closed1;
  logic        void1;
  logic        usable1;
  logic [7:0]  have1;
  logic [7:0]  end1;
  logic        last1;
  logic [3:0]  count1;
  logic        fill_hit1;
  logic        valid1;
  logic        last2;
  logic [3:0]  count2;
  logic        valid2;
  logic [63:0] row [8];
  logic [63:0] data1;
  logic [63:0] data2;

  assign slot1 = slot_number(read_slot[3:1]);
  assign slot_after = {read_slot[2:0], read_slot[3]};
  assign word1 = word_number(read_word[7:1]);
  assign word_after = {read_word[6:0], 1'b0};
  assign low1 = fresh ? read_low : 3'd0;

  always_comb begin
    open1 = 1'b0;
    closed1 = 1'b0;
    void1 = 1'b0;
    usable1 = 1'b0;
    have1 = '0;
    end1 = '0;
    for (int s = 0; s < 4; s++) begin
      if (read_slot[s]) begin
        open1 = slot_open[s];
        closed1 = slot_closed[s];
        void1 = slot_open[s] && slot_void[s];
        usable1 = slot_open[s] && (slot_live[s] || slot_closed[s]) && !slot_spec[s];
        have1 = slot_have[s];
        end1 = slot_end[s];
      end
    end
  end

  // A word being filled this cycle is used straight from the read data,
  // which saves a cycle on the cut-through path.
  assign fill_hit1 = fill_valid && read_slot[fill_slot] && (fill_mask & read_word) != 8'd0;
  assign last1 = (read_word & (end1 | 8'h80)) != 8'd0;
  assign count1 = ((read_word & end1) != 8'd0 ? slot_end_count[slot1] : 4'd8) - 4'(low1);
  assign valid1 = usable1 && ((have1 & read_word) != 8'd0 || fill_hit1);

  // The same without the snoops. While the fetcher is quiet it snoops only
  // when it reads ahead, and then into a slot that is still speculative, at
  // which the read point is never usable. So the job end can leave the
  // snoop decision out.
  logic valid1_read;
  assign valid1_read = usable1 && ((have1 & read_word) != 8'd0
                                   || (fill_read && read_slot[fill_read_slot] && (fill_read_mask & read_word) != 8'd0));

  assign last2 = (word_after & (end1 | 8'h80)) != 8'd0;
  assign count2 = (word_after & end1) != 8'd0 ? slot_end_count[slot1] : 4'd8;
  assign valid2 = valid1 && !last1 && (have1 & word_after) != 8'd0;

  // Both words come from one row of the read point's slot. Each word of the
  // row has its own copy of the read point, so that no flop drives all 512
  // row bits.
  logic [3:0] row_slot [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      row[w] = '0;
      for (int s = 0; s < 4; s++) begin
        row[w] = row[w] | (row_slot[w][s] ? slot_word[s][w] : 64'd0);
      end
    end
  end

  assign data1 = fill_hit1 ? fill_data[word1] : row[word1];
  assign data2 = row[word1 + 3'd1];

  // ---------------------------------------------------------------------------
  // Gather step

  logic [9:0] gather_order;
  logic       gather_entered;
  logic [1:0] gather_job;
  logic       gather_skipping;
  logic       skip_request;
  logic [2:0] word_count;
  logic [2:0] word_valid;
  logic       word_full;
  logic       gather_done;

  // Cell number of the words at the read point. A job that starts past its
  // head cell keeps a number for the head in front of its first slot.
  logic [9:0] order1;
  logic       new_job;
  logic       take1;
  logic       take2;
  logic       push_empty;
  logic       enter;
  logic [1:0] push_count;

  assign new_job = slot_open[slot1] && fresh && slot_job[slot1] && !slot_spec[slot1] && !gather_entered;
  assign order1 = fresh && !gather_entered ? gather_order + 10'd1 + 10'(slot_lead[slot1] && slot_job[slot1])
                                           : gather_order;

  // A live job with no bytes yet starts with an empty word, so that the
  // framer can end it should its segment be lost.
  assign take1 = word_count != 3'(QUEUE_DEPTH) && valid1 && (!gather_skipping || new_job);
  assign take2 = take1 && word_count <= 3'(QUEUE_DEPTH - 2) && valid2;
  assign push_empty = new_job && slot_live[slot1] && !take1 && word_count <= 3'(QUEUE_DEPTH - 2);
  assign enter = new_job && (take1 || push_empty);
  assign push_count = take2 ? 2'd2 : 2'(take1 || push_empty);

  // First bytes of the next slot, for a first LEN that runs into the next
  // cell. Such a cell carries on its segment from word 0, or starts the next
  // segment at word 1, and only a full stored word will do.
  logic [1:0]  slot_next_read;
  logic        word_next_read;
  logic        next_ready;
  logic [23:0] next_head;

  assign slot_next_read = slot_number(slot_after[3:1]);
  assign word_next_read = slot_first[slot_next_read][3];
  assign next_ready = slot_open[slot_next_read] && (slot_live[slot_next_read] || slot_closed[slot_next_read])
                      && !slot_spec[slot_next_read] && !slot_job[slot_next_read]
                      && slot_first[slot_next_read][5:4] == 2'd0 && slot_first[slot_next_read][2:0] == 3'd0
                      && slot_have[slot_next_read][{2'd0, word_next_read}] && !slot_end[slot_next_read][{2'd0, word_next_read}];
  assign next_head = slot_word[slot_next_read][{2'd0, word_next_read}][23:0];

  // Pushed words. The first word of a job brings its first LEN when the
  // words at the read point hold it, even if the second waits for room.
  word_tag_t   first_tag;
  word_tag_t   second_tag;
  logic [63:0] first_data;
  logic [63:0] second_data;

  always_comb begin
    logic [31:0] after_first;
    logic [7:0]  field_high;
    logic [7:0]  field_low;
    logic [15:0] field;
    logic [4:0]  total;
    first_data = (data1 >> {low1, 3'b000}) & ~(64'hFFFF_FFFF_FFFF_FFFF << {count1, 3'b000});
    if (!take1) begin
      first_data = '0;
    end
    second_data = data2 & ~(64'hFFFF_FFFF_FFFF_FFFF << {count2, 3'b000});

    // Bytes 2 and 3 of the job are picked straight from the read words
    after_first = last1 ? {8'd0, next_head} : data2[31:0];
    total = 5'(count1) + (last1 ? (next_ready ? 5'd8 : 5'd0) : (valid2 ? 5'(count2) : 5'd0));
    field_high = count1 > 4'd2 ? 8'(data1 >> {low1 + 3'd2, 3'b000}) : 8'(after_first >> {2'd2 - count1[1:0], 3'b000});
    field_low = count1 > 4'd3 ? 8'(data1 >> {low1 + 3'd3, 3'b000}) : 8'(after_first >> {2'd3 - count1[1:0], 3'b000});
    field = {field_high, field_low};

    first_tag.where.cell_id = slot_cell[slot1];
    first_tag.where.count = take1 ? count1 : 4'd0;
    first_tag.where.order = order1[4:0];
    first_tag.where.place = {word1, low1};
    first_tag.where.open = !closed1;
    first_tag.where.ends = last1;
    first_tag.start = enter;
    first_tag.lead = slot_lead[slot1] && slot_job[slot1];
    first_tag.head_same = !(slot_lead[slot1] && slot_first[slot1][3]);
    first_tag.job_number = enter ? gather_job + 2'd1 : gather_job;
    first_tag.length_valid = enter && take1 && total >= 5'd4 && field <= 16'd2042;
    first_tag.length = plus_six(field[11:0]);
    first_tag.length_small = field <= 16'd2;

    second_tag = '0;
    second_tag.where.cell_id = slot_cell[slot1];
    second_tag.where.count = count2;
    second_tag.where.order = order1[4:0];
    second_tag.where.place = {word1 + 3'd1, 3'b000};
    second_tag.where.open = !closed1;
    second_tag.where.ends = last2;
    second_tag.job_number = first_tag.job_number;
  end

  // Cell history
  logic [8:0] history [32];
  logic       history_live [32];
  logic       write1;

  assign write1 = take1 || enter;

  for (genvar i = 0; i < 32; i++) begin : g_history
    logic       entry_clk;
    logic [8:0] entry_cell;
    logic       entry_live;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(write1 && order1[4:0] == 5'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_cell <= slot_cell[slot1];
    end

    // A cell stops being live once its segment's last beat is in, whatever
    // the entry's clock gate does, so the live bit has a clock of its own.
    always_ff @(posedge clk) begin
      if (write1 && order1[4:0] == 5'(i)) begin
        entry_live <= slot_writing[slot1] && !segment_complete;
      end else if (segment_complete) begin
        entry_live <= 1'b0;
      end
    end

    assign history[i] = entry_cell;
    assign history_live[i] = entry_live;
  end

  // Read point. A new slot is always the one after the read point's. While
  // the read point's slot is closed its word and first byte are not used, so
  // they follow the open request, which is the slot's own when it opens.
  // That keeps the late open_valid out of the read point.
  logic       move;
  logic [5:0] first_after;

  always_comb begin
    release_mask = '0;
    move = 1'b0;
    if (take2) begin
      move = last2;
    end else if (take1) begin
      move = last1;
    end else if (gather_skipping && !new_job && open1 && !(fresh && slot_job[slot1] && !gather_entered)) begin
      // Rest of an ended job
      move = 1'b1;
    end else if (void1) begin
      // Read ahead given up
      move = 1'b1;
    end
    if (move) begin
      release_mask = read_slot;
    end
  end

  assign first_after = slot_open[slot_number(slot_after[3:1])] ? slot_first[slot_number(slot_after[3:1])] : open_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 4'b0001;
      read_word <= 8'b0000_0001;
      read_low <= '0;
      fresh <= 1'b1;
      gather_order <= '0;
      gather_entered <= 1'b0;
      gather_job <= '0;
      gather_skipping <= 1'b1;
      gather_done <= 1'b0;
    end else if (clear) begin
      read_slot <= 4'b0001;
      read_word <= 8'b0000_0001;
      read_low <= '0;
      fresh <= 1'b1;
      gather_entered <= 1'b0;
      gather_skipping <= 1'b1;
      gather_done <= 1'b0;
    end else begin
      if (move) begin
        read_slot <= slot_after;
        read_word <= 8'b0000_0001 << first_after[5:3];
        read_low <= first_after[2:0];
        fresh <= 1'b1;
      end else if (take2) begin
        read_word <= {word_after[6:0], 1'b0};
        fresh <= 1'b0;
      end else if (take1) begin
        read_word <= word_after;
        fresh <= 1'b0;
      end else if (!open1) begin
        read_word <= 8'b0000_0001 << open_first[5:3];
        read_low <= open_first[2:0];
      end

      // Cell numbers and the job being gathered
      if (write1) begin
        gather_order <= order1;
      end
      if (take1 || release_mask != 4'd0) begin
        gather_entered <= 1'b0;
      end else if (enter) begin
        gather_entered <= 1'b1;
      end
      if (enter) begin
        gather_job <= gather_job + 2'd1;
        gather_skipping <= 1'b0;
      end

      // Last cell of a stored job gathered
      gather_done <= (gather_done && !enter) || (move && (read_slot & slot_last) != 4'd0);

      // Job ended by the framer
      if (skip_request && !enter) begin
        gather_skipping <= 1'b1;
      end
    end
  end

  // Each copy turns on its own bits, which keeps synthesis from merging
  // the copies.
  for (genvar w = 0; w < 8; w++) begin : g_row_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_slot[w] <= 4'b0001;
      end else if (clear) begin
        row_slot[w] <= 4'b0001;
      end else if (move) begin
        row_slot[w] <= {row_slot[w][2:0], row_slot[w][3]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word queue
  // Seven words, the head first, so that the framer starts from flops. The
  // whole queue loads through one clock gate whenever a word comes or goes.
  // Only the first two reach the framer. The other five let the gather
  // empty slots early, so that the fetch can refill them before the ingress
  // holds off its bank reads, for a cycle per channel when every channel
  // fills a cell at once.

  logic [63:0] word_data [QUEUE_DEPTH];
  word_tag_t   word_tag [QUEUE_DEPTH];
  logic [1:0]  pop_count;
  logic        queue_clk;
  word_tag_t   tag_a;
  word_place_t place_b;
  logic [1:0]  job_b;
  logic [1:0]  job_c;
  logic [63:0] data_a;
  logic [63:0] data_b;

  usr_clock_gate u_queue_gate (
    .clk(clk),
    .enable(push_count != 2'd0 || pop_count != 2'd0),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  // Queue with this cycle's words behind it, then moved up by the pops.
  // Each entry picks its source by its own one-hot select, so that the late
  // pop count and the late pushed words meet only an AND-OR at the flops.
  logic [QUEUE_DEPTH - 1:0] from_first;
  logic [QUEUE_DEPTH - 1:0] from_second;
  logic [QUEUE_DEPTH - 1:0] from_word [3];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      from_first[i] = 1'b0;
      from_second[i] = 1'b0;
      for (int d = 0; d < 3; d++) begin
        from_first[i] = from_first[i] || (pop_count == 2'(d) && 4'(i + d) == 4'(word_count));
        from_second[i] = from_second[i] || (pop_count == 2'(d) && 4'(i + d) > 4'(word_count));
        from_word[d][i] = pop_count == 2'(d) && i + d < QUEUE_DEPTH && 4'(i + d) < 4'(word_count);
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [63:0] data_next;
      word_tag_t   tag_next;
      data_next = (from_first[i] ? first_data : 64'd0) | (from_second[i] ? second_data : 64'd0);
      tag_next = (from_first[i] ? first_tag : word_tag_t'('0)) | (from_second[i] ? second_tag : word_tag_t'('0));
      for (int d = 0; d < 3; d++) begin
        if (i + d < QUEUE_DEPTH) begin
          data_next = data_next | (from_word[d][i] ? word_data[i + d] : 64'd0);
          tag_next = tag_next | (from_word[d][i] ? word_tag[i + d] : word_tag_t'('0));
        end
      end
      word_data[i] <= data_next;
      word_tag[i] <= tag_next;
    end
  end

  assign tag_a = word_tag[0];
  assign place_b = word_tag[1].where;
  assign job_b = word_tag[1].job_number;
  assign job_c = word_tag[2].job_number;
  assign data_a = word_data[0];
  assign data_b = word_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      word_valid <= '0;
      word_full <= 1'b0;
    end else if (clear) begin
      word_count <= '0;
      word_valid <= '0;
      word_full <= 1'b0;
    end else begin
      logic [2:0] count_pushed;
      logic [2:0] count_next;
      count_pushed = word_count + 3'(push_count);
      case (pop_count)
        2'd1: count_next = count_pushed - 3'd1;
        2'd2: count_next = count_pushed - 3'd2;
        default: count_next = count_pushed;
      endcase
      word_count <= count_next;
      word_valid <= {count_next >= 3'd3, count_next >= 3'd2, count_next != 3'd0};
      word_full <= count_next == 3'(QUEUE_DEPTH);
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
      job_t      updated [2];
      job_pair_t kept;
      job_pair_t popped;
      job_pair_t chosen;
      job_t      entry;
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

      // With and without the framer's pop, which is picked last because it
      // comes late in the cycle
      kept = settle({updated[1], updated[0]}, entry, spec_cancel, job_push);
      popped = settle({job_t'('0), updated[1]}, entry, spec_cancel, job_push);
      chosen = job_pop ? popped : kept;
      job[0] <= chosen[0];
      job[1] <= chosen[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Framer window
  // Words left over from an ended job are dropped.

  logic         job_starting;
  logic         discard;
  logic         own_a;
  logic         own_b;
  logic         own_c;
  logic [3:0]   count_a;
  logic [3:0]   count_b;
  logic [55:0]  left_bytes;
  logic [2:0]   left_count;
  logic [7:0]   left_shift;
  tag_t [6:0]   left_tag;
  logic [7:0]   window [15];
  logic [3:0]   avail_a;
  logic [4:0]   avail;

  // word_valid mirrors word_count for the first three entries, for the
  // framer alone, so that neither register drives both queue and framer.
  // A live job ended by a drop can leave its first word in the queue, which
  // must not start the next job.
  logic [1:0] ended_job;
  logic       ended_valid;
  logic       stale;

  assign stale = ended_valid && tag_a.job_number == ended_job;
  assign job_starting = !job_active && job[0].valid && !job[0].spec && word_valid[0] && tag_a.start && !stale;
  assign discard = !job_active && word_valid[0] && (!tag_a.start || stale);
  assign own_a = word_valid[0] && (job_active ? tag_a.job_number == job_number : job_starting);
  assign own_b = own_a && word_valid[1] && job_b == tag_a.job_number;
  assign own_c = own_b && word_valid[2] && job_c == tag_a.job_number;
  assign count_a = own_a ? tag_a.where.count : 4'd0;
  assign count_b = own_b ? place_b.count : 4'd0;
  assign avail_a = 4'(left_count) + count_a;
  assign avail = 5'(avail_a) + 5'(count_b);

  // Word B is shifted past word A's bytes and then past the leftover bytes,
  // so that both shifts are selected by flops rather than by avail_a. Only
  // the shifted words meet own_a and own_b, which keeps those two off the
  // shifters.
  always_comb begin
    logic [119:0] joined;
    logic [119:0] after_a;
    logic [119:0] placed_a;
    logic [119:0] placed_b;
    after_a = '0;
    for (int k = 0; k <= 8; k++) begin
      if (tag_a.where.count == 4'(k)) begin
        after_a = after_a | 120'({56'd0, data_b} << (8 * k));
      end
    end
    placed_a = '0;
    placed_b = '0;
    for (int i = 0; i < 8; i++) begin
      if (left_shift[i]) begin
        placed_a = placed_a | 120'({56'd0, data_a} << (8 * i));
        placed_b = placed_b | (after_a << (8 * i));
      end
    end
    joined = {64'd0, left_bytes} | (own_a ? placed_a : 120'd0) | (own_b ? placed_b : 120'd0);
    for (int i = 0; i < 15; i++) begin
      window[i] = joined[8 * i +: 8];
    end
  end

  // Tag of each window byte: its cell, its place in the cell plus one, and
  // whether it can be the cell's last byte, as every byte of a cell that was
  // still open when we read it can. Each byte is worked out once against
  // shared compares, so that left_count and avail_a do not fan out to every
  // user of a tag.
  tag_t [14:0] window_tags;

  always_comb begin
    logic [5:0] base_a;
    logic [5:0] base_b;
    logic [4:0] last_in_a;
    logic [4:0] last_in_b;
    base_a = tag_a.where.place + 6'd1 - 6'(left_count);
    base_b = place_b.place + 6'd1 - 6'(avail_a);
    last_in_a = 5'(avail_a) - 5'd1;
    last_in_b = 5'(avail_a) + 5'(place_b.count) - 5'd1;
    for (int k = 0; k < 15; k++) begin
      if (k < 7 && 3'(k) < left_count) begin
        window_tags[k] = left_tag[k < 7 ? k : 0];
      end else if (4'(k) < avail_a) begin
        window_tags[k].cell_id = tag_a.where.cell_id;
        window_tags[k].order = tag_a.where.order;
        window_tags[k].end_byte = base_a + 6'(k);
        window_tags[k].last = tag_a.where.open || (tag_a.where.ends && 5'(k) == last_in_a);
      end else begin
        window_tags[k].cell_id = place_b.cell_id;
        window_tags[k].order = place_b.order;
        window_tags[k].end_byte = base_b + 6'(k);
        window_tags[k].last = place_b.open || (place_b.ends && 5'(k) == last_in_b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and job state

  logic        frame_active;
  logic [11:0] frame_left;
  logic        frame_small;
  logic        next_valid;
  logic [11:0] next_length;
  logic        next_small;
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
  logic        commit_waits;
  logic        returns_wait;
  logic        job_lost;
  logic        lost_now;
  logic        losing;

  // Job start
  position_t  anchor_now;
  logic [9:0] anchor_order_now;
  logic       anchor_live_now;
  logic [1:0] job_number_now;

  assign anchor_now = job_starting ? job[0].head : anchor;
  assign anchor_order_now = job_starting ? full_order(gather_order, tag_a.where.order - 5'(tag_a.lead)) : anchor_order;
  // The head cell is live while its segment is still being written, which
  // its first word's history entry tells, since the word may have waited in
  // the queue while the segment ended.
  assign anchor_live_now = job_starting ? tag_a.head_same && history_live[tag_a.where.order] : anchor_live;
  assign job_number_now = job_starting ? tag_a.job_number : job_number;

  // A live job starts every frame whose LEN it sees, the unfinished one at
  // the end included. Any other job goes on until it has sent the bytes the
  // fetcher counted.
  logic job_goes_on;
  assign job_goes_on = job[0].live || !job[0].bytes_valid || job_sent != job[0].bytes_total;

  // Nothing more on the way
  logic nothing_behind;
  assign nothing_behind = fetch_quiet && !own_c && (gather_job != job_number_now || !(valid1_read && !new_job));

  // The front end drops the rest of this job's flow, so once the complete
  // frames have gone (or frames of a lost segment past them), what is behind
  // no longer matters. The flow compare is registered, to keep it off the
  // job end.
  logic dropping;
  logic drop_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else begin
      dropping <= drop && stop_flow == job[0].flow && !clear;
    end
  end

  logic        load_next;
  logic        active_now;
  logic        start_base;
  logic [11:0] left_now;
  logic        left_small;
  logic        hold_back;

  // A live job starts no frame while the front end drops the flow's partial
  // frame, nor one past the last complete frame once the segment is in and
  // the flow has no partial frame.
  logic start_allowed;
  logic anchor_moved;

  assign anchor_moved = job_starting ? job[0].head != job[0].ready : anchor != job[0].ready;
  assign start_allowed = !job[0].live || (!(stop && stop_flow == job[0].flow)
                                          && (streaming || anchor_moved || job[0].partial != PARTIAL_NONE));

  // Stored frame start
  // A stored frame starts only when it can leave at one beat per cycle. A
  // cell read takes about five cycles from its request to the queue, so a
  // frame started on a word or two runs dry. We count the bytes in hand: the
  // leftover bytes, the queue, and the slots from the read point on that are
  // closed and landed to their end, up to the first that is not. A frame
  // starts once all its bytes are in hand, or with 40 bytes in hand or the
  // next cell's first word in. While a cut-through segment streams, its
  // beats take a bank a cycle, so the frame then needs seven words' worth
  // (or a full queue) and the next cell whole. Once the rest of its job is
  // gathered, or nothing more is on the way, it starts anyway. A frame
  // whose LEN is read with the last beat before it follows at once only
  // under the same rule, and otherwise keeps its LEN and waits. The terms
  // are registered, a cycle late, to keep them out of the send decision, and
  // the count is taken less eight, the most that can leave in that cycle. A
  // live job's frame that starts at or past the end of its last complete
  // frame is cut through and does not wait.
  logic [3:0] slot_whole;
  logic [6:0] slot_bytes [4];
  logic [9:0] stock_total;
  logic [9:0] stock;
  logic       stock_deep;
  logic       next_landed;
  logic       next_filled;
  logic       stock_held;
  logic       frame_in;
  logic       stocked;

  for (genvar s = 0; s < 4; s++) begin : g_stock
    logic [7:0] from_word;
    logic [7:0] to_end;
    logic [7:0] needed;
    logic [2:0] end_index;
    logic [5:0] from_byte;

    assign from_word = read_slot[s] ? 8'hFF << word1 : 8'hFF << slot_first[s][5:3];
    assign to_end = {slot_end[s][6:0], 1'b0} - 8'd1 | slot_end[s];
    assign needed = from_word & to_end;
    assign end_index = word_number(slot_end[s][7:1]);
    assign from_byte = read_slot[s] ? {word1, low1} : slot_first[s];
    assign slot_whole[s] = slot_open[s] && slot_closed[s] && !slot_spec[s] && !slot_void[s]
                           && (slot_have[s] & needed) == needed;
    assign slot_bytes[s] = {1'b0, end_index, 3'b000} + 7'(slot_end_count[s]) - 7'(from_byte);
  end

  // The byte counts are summed as a tree rather than one after another.
  always_comb begin
    logic [1:0] index;
    logic       whole;
    logic [3:0] queue_bytes [8];
    logic [6:0] whole_bytes [4];
    logic [9:0] queue_total;
    logic [9:0] slot_total;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_bytes[i] = 3'(i) < word_count ? word_tag[i].where.count : 4'd0;
    end
    queue_bytes[QUEUE_DEPTH] = 4'(left_count);
    whole = 1'b1;
    for (int k = 0; k < 4; k++) begin
      index = slot1 + 2'(k);
      whole = whole && slot_whole[index];
      whole_bytes[k] = whole ? slot_bytes[index] : 7'd0;
    end
    queue_total = ((10'(queue_bytes[0]) + 10'(queue_bytes[1])) + (10'(queue_bytes[2]) + 10'(queue_bytes[3])))
                  + ((10'(queue_bytes[4]) + 10'(queue_bytes[5])) + (10'(queue_bytes[6]) + 10'(queue_bytes[7])));
    slot_total = (10'(whole_bytes[0]) + 10'(whole_bytes[1])) + (10'(whole_bytes[2]) + 10'(whole_bytes[3]));
    stock_total = queue_total + slot_total;
  end

  assign stock_deep = stock_total >= 10'(8 * QUEUE_DEPTH) || word_full;
  assign next_landed = slot_open[slot_next_read] && slot_have[slot_next_read][slot_first[slot_next_read][5:3]];
  assign next_filled = next_landed && slot_closed[slot_next_read] && (slot_have[slot_next_read] & slot_end[slot_next_read]) != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stock_held <= 1'b0;
      stock <= '0;
    end else begin
      stock_held <= !clear && (fetch_quiet || (streaming ? stock_deep && next_filled : stock_total >= 10'd40 || next_landed));
      stock <= clear || stock_total < 10'd8 ? 10'd0 : stock_total - 10'd8;
    end
  end

  assign frame_in = !job[0].live && {2'b00, stock} >= (job_active ? next_length : tag_a.length);

  // Past the last complete frame
  // The front end moves the ready position only at a segment's hand-over or
  // end, so the anchor passes it after the first frame that ends in a
  // streaming segment. The flag records that the anchor has reached it, and
  // is cleared when the ready position moves, after which the compare decides.
  logic ready_moves;
  logic reached;
  logic at_ready;

  assign ready_moves = front_write && front_flow == job[0].flow && front_ready != job[0].ready;
  assign at_ready = job_active ? reached || anchor == job[0].ready : job[0].head == job[0].ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached <= 1'b0;
    end else begin
      reached <= at_ready && !ready_moves && !clear;
    end
  end

  assign stocked = (job[0].live && at_ready) || gather_done || gather_job != job_number_now || stock_held || frame_in;

  // The start permission comes late, so every choice below is made both
  // with and without a frame going, and active_now picks one at the end.
  assign start_base = job_active ? !frame_active && next_valid && job_goes_on && stocked
                                 : job_starting && tag_a.length_valid && stocked;
  assign load_next = job_active && start_base && start_allowed;
  assign active_now = frame_active || (start_base && start_allowed);
  // Outside a job nothing is sent unless one starts, so the first LEN is
  // picked by job_active alone, which is a flop, rather than by job_starting.
  assign left_now = frame_active ? frame_left : job_active ? next_length : tag_a.length;
  assign left_small = frame_active ? frame_small : job_active ? next_small : tag_a.length_small;

  // A live frame always keeps one byte back, so that it can still end on a
  // beat with data if it has to be cut short. Waiting until nothing more is
  // on the way is too late when the next segment fails at its first beats
  // while the last one's bytes are still going out.
  assign hold_back = job[0].live;

  logic end_allowed;
  logic frame_ends_job;
  logic stored_job_ends;
  logic job_end_allowed;

  // A frame that ends a job waits while the last job's state write is held
  // back, and any frame end waits while the last job's chain cannot go to
  // the return queue. Neither happens unless the return queue is backed up.
  logic rest_match;
  assign rest_match = frame_active ? sum_equals(job_sent, 16'(frame_left), job[0].bytes_total)
                    : job_active ? sum_equals(job_sent, 16'(next_length), job[0].bytes_total)
                    : job[0].bytes_total == 16'(tag_a.length);
  assign stored_job_ends = job[0].bytes_valid && rest_match;
  assign job_end_allowed = !commit_valid && !(pending_valid && pending_closed) && !(event_valid && event_ends);
  assign end_allowed = !(commit_waits && frame_ends_job) && !returns_wait;

  // Emission, or a merge of a short word into the leftover bytes. What each
  // choice takes from the queue is worked out beside the choice itself.
  logic       send_last;
  logic       send_full;
  logic       merge;
  logic       take_a;
  logic       take_b;
  logic [3:0] sent;
  logic [3:0] last_bytes;
  logic       last_fits;
  logic       last_a;
  logic       last_b;
  logic       full_b;
  logic       merge_b;

  assign last_bytes = left_now[3:0];
  assign last_fits = left_small && 5'(last_bytes) <= avail;
  assign last_a = last_bytes > 4'(left_count);
  assign last_b = last_bytes > avail_a;
  assign full_b = avail_a < 4'd8;
  assign merge_b = own_b && avail <= 5'd7;

  // With a frame going
  logic       framer_on;
  logic       going_last;
  logic       going_full;
  logic       going_merge;
  logic [1:0] going_pop;

  // Without one
  logic       idle_merge;
  logic [1:0] idle_pop;

  assign framer_on = out_ready && (job_active || job_starting);
  assign going_last = framer_on && last_fits && end_allowed;
  assign going_full = framer_on && !(last_fits && end_allowed) && !left_small && avail >= (hold_back ? 5'd9 : 5'd8);
  assign going_merge = framer_on && !going_full && !last_fits && own_a && avail_a <= 4'd7;
  assign going_pop = going_last ? 2'(last_a) + 2'(last_b) : going_full ? 2'd1 + 2'(full_b) : 2'(going_merge) + 2'(going_merge && merge_b);
  assign idle_merge = framer_on && own_a && avail_a <= 4'd7;
  assign idle_pop = 2'(idle_merge) + 2'(idle_merge && merge_b);

  assign send_last = active_now && going_last;
  assign send_full = active_now && going_full;
  assign merge = active_now ? going_merge : idle_merge;
  assign sent = send_last ? last_bytes : send_full ? 4'd8 : 4'd0;
  assign take_a = send_last ? last_a : send_full || merge;
  assign take_b = send_last ? last_b : send_full ? full_b : merge && merge_b;
  assign pop_count = discard ? 2'd1 : active_now ? going_pop : idle_pop;

  // Abort of a held live frame
  // Both need a live job with streaming low, for which the start permission
  // reduces to quiet_start, so the stall is worked out from that and not
  // from the late active_now.
  logic quiet_start;
  logic stalled;
  logic abort_go;
  logic abort_send;
  logic idle_end;

  assign quiet_start = !(stop && stop_flow == job[0].flow) && (anchor_moved || job[0].partial != PARTIAL_NONE);
  assign stalled = frame_active || (start_base && quiet_start) ? !(going_last || going_full || going_merge) : !idle_merge;
  // A live job whose flow ends inside a MAC header waits for the flow's next
  // segment as a held frame does, so that the frame streams as soon as its
  // LEN field is complete. It ends with nothing sent when the wait is over.
  logic waiting_header;

  assign waiting_header = job_active && job[0].live && !streaming && !frame_active && !next_valid
                          && anchor == job[0].ready && job[0].partial == PARTIAL_HEADER;
  assign held = job_active && job[0].live && !streaming && (frame_active && !(going_last || going_full || going_merge)
                                                            || waiting_header) && nothing_behind;
  assign drop_done = dropping && (anchor == job[0].ready || anchor_live);

  // The last words of a stopped fetch can land in the very cycle that it
  // goes quiet, and their LEN is loaded only in the next. So nothing behind
  // must hold for two cycles before an abort, or a complete frame that is
  // about to start is cut off.
  logic behind_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind_before <= 1'b0;
    end else begin
      behind_before <= nothing_behind && !clear;
    end
  end

  assign abort_go = abort_request && job_active && job[0].live && !streaming && stalled
                    && ((nothing_behind && behind_before) || drop_done) && out_ready && job_end_allowed;
  assign abort_send = abort_go && frame_active && avail != 5'd0;
  assign abort_done = abort_go;

  // A live job ends by itself once its segment is in and no frame can start
  // from what is left, or once everything the fetcher stopped at has gone.
  // It must stay so for a cycle, so that a frame that could start has had
  // the chance to.
  logic live_done;
  logic idle_now;
  logic idle_before;

  assign live_done = (!following && nothing_behind && fetch_stopped)
                     || (!streaming && anchor == job[0].ready && job[0].partial != PARTIAL_HEADER
                         && (drop_done || (!following && nothing_behind)));
  // A frame whose LEN is in but which may not start no longer counts once
  // the front end drops the flow's bytes past the job's end.
  assign idle_now = job_active && job[0].live && live_done && !frame_active && (!next_valid || drop_done);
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
  logic [9:0] end_order;
  position_t  end_here;
  logic       end_live;

  // A last beat has at most eight bytes, so its end is among the first eight
  assign end_tag = window_tags[3'(left_now[2:0] - 3'd1)];

  // Both ends are counted back from the newest cell number, so that the end
  // tag only meets compares here. The number of cells in between is taken
  // from the event registers a cycle later.
  logic [9:0] anchor_distance;
  logic [9:0] anchor_before;
  logic [4:0] end_distance;

  assign anchor_distance = gather_order - anchor_order_now;
  assign anchor_before = anchor_distance - 10'd1;
  assign end_distance = gather_order[4:0] - end_tag.order;
  assign end_order = full_order(gather_order, end_tag.order);
  assign end_here.cell_id = end_tag.cell_id;
  assign end_here.end_byte = end_tag.end_byte;
  assign end_live = history_live[end_tag.order];

  // Job end
  logic job_ends;
  assign frame_ends_job = !job[0].live && stored_job_ends;
  // An abort or an idle end never comes with a send, so the three ends are
  // ORed, and the frame end is spelt out from the terms of send_last. Only a
  // job that is not live ends at a frame end, and such a job may always
  // start a frame, so the late start permission drops out.
  logic job_ends_frame;
  assign job_ends_frame = (frame_active || start_base) && framer_on && last_fits && !commit_waits && !returns_wait
                          && frame_ends_job;
  assign job_ends = job_ends_frame || abort_go || idle_end;
  assign skip_request = job_ends && job_number_now == gather_job;

  // LEN of a following frame, from bytes 2 and 3 behind the current frame's
  // end, or behind the window start when no frame is going. We look only at
  // frames that end within 11 bytes, which still finds the LEN in the
  // cycle of the last beat whenever two full words are queued.
  logic        peek_ok;
  logic        going_peek_ok;
  logic [11:0] going_peek_length;
  logic        going_peek_small;
  logic        idle_peek_ok;
  logic [11:0] idle_peek_length;
  logic        idle_peek_small;

  always_comb begin
    logic [3:0]  peek;
    logic [15:0] going_field;
    logic [15:0] idle_field;
    peek = 4'(left_now);
    going_field = {window[peek + 4'd2], window[peek + 4'd3]};
    going_peek_ok = (job_active || job_starting) && left_now <= 12'd11 && 5'(peek) + 5'd4 <= avail
                    && going_field <= 16'd2042;
    going_peek_length = plus_six(going_field[11:0]);
    going_peek_small = going_field <= 16'd2;
    idle_field = {window[2], window[3]};
    idle_peek_ok = (job_active || job_starting) && avail >= 5'd4 && idle_field <= 16'd2042;
    idle_peek_length = plus_six(idle_field[11:0]);
    idle_peek_small = idle_field <= 16'd2;
  end

  assign peek_ok = active_now ? going_peek_ok : idle_peek_ok;

  // Frame length and LEN registers are read only while their valid flag is
  // set, so they load without waiting for the job end or the send decision
  // whenever the flag will be clear.
  logic        frame_active_next;
  logic [11:0] frame_left_next;
  logic        frame_small_next;
  logic        next_valid_next;
  logic [11:0] next_length_next;
  logic        next_small_next;
  logic        next_kept;
  logic        after_full_small;

  assign after_full_small = left_now <= 12'd16;
  assign next_kept = next_valid && !load_next;

  always_comb begin
    if (send_last) begin
      frame_left_next = next_kept ? next_length : going_peek_length;
      frame_small_next = next_kept ? next_small : going_peek_small;
    end else if (send_full) begin
      frame_left_next = minus_eight(left_now);
      frame_small_next = after_full_small;
    end else begin
      frame_left_next = left_now;
      frame_small_next = left_small;
    end
    if (next_kept) begin
      next_length_next = next_length;
      next_small_next = next_small;
    end else if (active_now) begin
      next_length_next = going_peek_length;
      next_small_next = going_peek_small;
    end else begin
      next_length_next = idle_peek_length;
      next_small_next = idle_peek_small;
    end
    frame_active_next = !job_ends && (send_last ? (next_kept || going_peek_ok) && stocked : active_now);
    next_valid_next = !job_ends && (send_last ? (next_kept || going_peek_ok) && !stocked : next_kept || peek_ok);
  end

  // Leftover after this cycle, cleared above its count so that the window
  // can be built by OR
  logic [2:0]  left_count_next;
  logic [55:0] left_bytes_next;

  always_comb begin
    logic [119:0] joined;
    logic [2:0]   count_last;
    logic [2:0]   count_full;
    logic [2:0]   count_merge;
    logic [55:0]  bytes_last;
    logic [55:0]  bytes_full;
    logic [55:0]  bytes_merge;
    for (int i = 0; i < 15; i++) begin
      joined[8 * i +: 8] = window[i];
    end
    count_last = 3'((last_b ? avail : last_a ? 5'(avail_a) : 5'(left_count)) - 5'(last_bytes));
    count_full = 3'((full_b ? avail : 5'(avail_a)) - 5'd8);
    count_merge = 3'(merge_b ? avail : 5'(avail_a));
    bytes_last = 56'(joined >> {last_bytes, 3'b000}) & ~(56'hFF_FFFF_FFFF_FFFF << {count_last, 3'b000});
    bytes_full = joined[119:64] & ~(56'hFF_FFFF_FFFF_FFFF << {count_full, 3'b000});
    bytes_merge = joined[55:0] & ~(56'hFF_FFFF_FFFF_FFFF << {count_merge, 3'b000});
    left_count_next = send_last ? count_last : send_full ? count_full : count_merge;
    left_bytes_next = send_last ? bytes_last : send_full ? bytes_full : bytes_merge;
  end

  // Tags of the leftover bytes, picked the same three ways as the bytes.
  // Tags above left_count are never read, so they load without waiting for
  // the job end.
  tag_t [6:0] tags_last;
  tag_t [6:0] tags_full;
  tag_t [6:0] tags_merge;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      tags_last[i] = window_tags[14];
      for (int k = 0; k < 15; k++) begin
        if (k >= i && 4'(k - i) == last_bytes) begin
          tags_last[i] = window_tags[k];
        end
      end
      tags_full[i] = window_tags[8 + i];
      tags_merge[i] = window_tags[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_tag <= '0;
    end else if (take_a || sent != 4'd0) begin
      left_tag <= send_last ? tags_last : send_full ? tags_full : tags_merge;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell returns
  // Each frame end hands the cells in front of its last byte's cell to the
  // return step a cycle later. The step gathers them in a chain per job,
  // which moves to a three-entry queue. The chain waits while a live segment
  // streams, because its cells are not ours until its last beat is in.

  logic        event_extend;
  logic        event_single;
  logic        event_head_live;
  logic [8:0]  event_head;
  logic [31:0] event_tail_entry;
  logic [9:0]  event_anchor;
  logic [4:0]  event_end;
  logic [9:0]  event_count;
  logic [8:0]  event_tail;
  logic        event_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_extend <= 1'b0;
      event_ends <= 1'b0;
      event_single <= 1'b0;
      event_head_live <= 1'b0;
      event_head <= '0;
      event_tail_entry <= '0;
      event_anchor <= '0;
      event_end <= '0;
      event_lost <= 1'b0;
    end else begin
      event_valid <= (send_last || job_ends) && !clear;
      event_extend <= send_last && anchor_distance != 10'(end_distance);
      event_ends <= job_ends;
      event_single <= anchor_before == 10'(end_distance);
      event_head_live <= anchor_live_now && !segment_complete;
      event_head <= anchor_now.cell_id;
      event_tail_entry <= 32'd1 << (end_tag.order - 5'd1);
      event_anchor <= anchor_distance;
      event_end <= end_distance;
      event_lost <= losing;
    end
  end

  assign event_count = event_anchor - 10'(event_end);
  // The history entry of the cell in front of the end cell is kept one-hot,
  // so that no single flop selects all 320 history bits.
  always_comb begin
    event_tail = event_head;
    if (!event_single) begin
      event_tail = '0;
      for (int i = 0; i < 32; i++) begin
        event_tail = event_tail | (event_tail_entry[i] ? history[i] : 9'd0);
      end
    end
  end

  chain_t     pending;
  logic       pending_head_live;
  logic       pending_mine;
  chain_t     queue [3];
  logic [1:0] queue_count;
  logic       extend;
  logic       drop_event;
  logic       hold_returns;
  logic       move_pending;
  chain_t     waiting;
  logic       waiting_valid;
  logic       waiting_closed;
  logic       waiting_head_live;
  logic [2:0] waiting_id;
  logic       waiting_ripe;
  logic       waiting_mine;
  logic       park;
  logic       move_waiting;
  chain_t     moved_chain;
  logic       close_anchor;
  logic [8:0] anchor_close;
  logic       queue_pop;
  logic       queue_full;

  // Lost segment
  // Once the front end has lost the flow's live segment, the job hands back
  // no more cells. Its first cell not yet handed back is kept for its state
  // write, and the front end returns the flow's cells from there to its old
  // tail, unless that cell is of the lost segment, which the ingress returns
  // whole. A chain of cells cannot be split at the lost segment's head here,
  // because the cell in front of it is not known.
  logic       rewind_take;
  logic       rewind_taken;
  logic [8:0] rewind_cell;
  logic       rewind_live;
  logic [8:0] rewind_cell_now;
  logic       rewind_live_now;

  assign lost_now = flow_lost && job[0].valid && job[0].live && !job[0].spec && job[0].flow == stop_flow;
  assign losing = job_lost || lost_now;
  assign pending_mine = pending_valid && !pending_closed;
  assign waiting_mine = waiting_valid && !waiting_closed;
  assign rewind_take = losing && job_active && !rewind_taken;

  // A chain that is not closed belongs to the job that runs, since a job
  // sends no frame end before the last job's chain has moved on.
  always_comb begin
    if (rewind_taken) begin
      rewind_cell_now = rewind_cell;
      rewind_live_now = rewind_live;
    end else if (job_starting) begin
      rewind_cell_now = anchor_now.cell_id;
      rewind_live_now = anchor_live_now;
    end else if (waiting_mine) begin
      rewind_cell_now = waiting.head;
      rewind_live_now = waiting_head_live;
    end else if (pending_mine) begin
      rewind_cell_now = pending.head;
      rewind_live_now = pending_head_live;
    end else if (event_valid && event_extend && !event_ends) begin
      rewind_cell_now = event_head;
      rewind_live_now = event_head_live;
    end else begin
      rewind_cell_now = anchor.cell_id;
      rewind_live_now = anchor_live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_taken <= 1'b0;
      rewind_cell <= '0;
      rewind_live <= 1'b0;
    end else if (clear || job_ends) begin
      rewind_taken <= 1'b0;
    end else if (rewind_take) begin
      rewind_taken <= 1'b1;
      rewind_cell <= rewind_cell_now;
      rewind_live <= rewind_live_now;
    end
  end

  assign drop_event = event_valid && event_extend && (event_lost || (lost_now && !event_ends));
  assign extend = event_valid && event_extend && !drop_event;
  assign hold_returns = job_active && job[0].live && streaming;
  assign queue_full = queue_count == 2'd3;

  // A job's chain, with the cells of its last frame end, goes to the queue in
  // the cycle of its end event, so that the next job's first frame end finds
  // the chain register empty. Only with the queue full does the chain wait
  // there closed, and frame ends wait with it.
  logic   closing;
  logic   close_push;
  chain_t closed_chain;

  assign closing = event_valid && event_ends && !queue_full;
  assign close_push = closing && (waiting_valid || pending_valid || extend);
  assign returns_wait = (pending_valid && pending_closed) || (waiting_valid && waiting_closed)
                        || (event_valid && event_ends && queue_full);
  assign closed_chain.head = waiting_valid ? waiting.head : pending_valid ? pending.head : event_head;
  assign closed_chain.tail = extend ? event_tail : pending_valid ? pending.tail : waiting.tail;
  assign closed_chain.count = (waiting_valid ? waiting.count : 10'd0) + (pending_valid ? pending.count : 10'd0)
                              + (extend ? event_count : 10'd0);

  assign move_pending = pending_valid && !extend && (!hold_returns || pending_closed) && !queue_full
                        && !(losing && pending_mine) && !closing && !(waiting_valid && waiting_ripe);

  // While the live job streams, the front end may not yet have linked or
  // seen the end of the segments that the chain reaches, so the chain is
  // parked with the newest segment we may send from. It goes back once the
  // parse has moved past that segment or nothing streams any more, and the
  // next chain gathers behind it meanwhile.
  assign park = pending_mine && !extend && hold_returns && !waiting_valid && !losing && !closing;
  assign move_waiting = waiting_valid && waiting_ripe && !queue_full && !(losing && waiting_mine) && !closing;
  assign moved_chain = waiting_valid && waiting_ripe ? waiting : pending;

  assign queue_pop = queue_count != 2'd0 && free_ready;

  assign free_request = queue_count != 2'd0;
  assign free_head = queue[0].head;
  assign free_tail = queue[0].tail;
  assign free_count = queue[0].count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_closed <= 1'b0;
      pending_head_live <= 1'b0;
      pending <= '0;
      queue_count <= '0;
      queue[0] <= '0;
      queue[1] <= '0;
      queue[2] <= '0;
    end else if (clear) begin
      pending_valid <= 1'b0;
      pending_closed <= 1'b0;
      pending_head_live <= 1'b0;
      queue_count <= '0;
    end else begin
      // With and without the pop, which free_ready decides late
      chain_t     kept [3];
      chain_t     popped [3];
      logic [1:0] kept_count;
      logic [1:0] popped_count;
      kept = queue;
      kept_count = queue_count;
      popped[0] = queue[1];
      popped[1] = queue[2];
      popped[2] = queue[2];
      popped_count = queue_count - 2'd1;
      if (move_pending || move_waiting) begin
        kept[kept_count] = moved_chain;
        kept_count = kept_count + 2'd1;
        popped[popped_count] = moved_chain;
        popped_count = popped_count + 2'd1;
      end
      if (close_push) begin
        kept[kept_count] = closed_chain;
        kept_count = kept_count + 2'd1;
        popped[popped_count] = closed_chain;
        popped_count = popped_count + 2'd1;
      end
      if (close_anchor) begin
        kept[kept_count] = '{head: anchor_close, tail: anchor_close, count: 10'd1};
        kept_count = kept_count + 2'd1;
        popped[popped_count] = '{head: anchor_close, tail: anchor_close, count: 10'd1};
        popped_count = popped_count + 2'd1;
      end
      queue <= queue_pop ? popped : kept;
      queue_count <= queue_pop ? popped_count : kept_count;

      if (segment_complete) begin
        pending_head_live <= 1'b0;
      end
      if (rewind_take && pending_mine) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
      end else if (closing) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
      end else if (extend) begin
        if (pending_valid) begin
          pending.tail <= event_tail;
          pending.count <= pending.count + event_count;
        end else begin
          pending_valid <= 1'b1;
          pending.head <= event_head;
          pending.tail <= event_tail;
          pending.count <= event_count;
          pending_head_live <= event_head_live && !segment_complete;
        end
        pending_closed <= event_ends;
      end else if (move_pending || park) begin
        pending_valid <= 1'b0;
        pending_closed <= 1'b0;
      end else if (event_valid && event_ends && pending_valid) begin
        pending_closed <= 1'b1;
      end
    end
  end

  // Parked chain
  logic front_past;

  assign front_past = 3'(front_id - waiting_id - 3'd1) < 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      waiting_closed <= 1'b0;
      waiting_head_live <= 1'b0;
      waiting_ripe <= 1'b0;
      waiting <= '0;
      waiting_id <= '0;
    end else if (clear) begin
      waiting_valid <= 1'b0;
      waiting_closed <= 1'b0;
      waiting_head_live <= 1'b0;
      waiting_ripe <= 1'b0;
    end else begin
      waiting_ripe <= waiting_valid && !move_waiting && !closing && !(rewind_take && waiting_mine)
                      && (waiting_ripe || waiting_closed || !hold_returns || front_past);
      if (segment_complete) begin
        waiting_head_live <= 1'b0;
      end
      if (park) begin
        waiting_valid <= 1'b1;
        waiting <= pending;
        waiting_head_live <= pending_head_live && !segment_complete;
        waiting_id <= sendable_id;
      end else if ((rewind_take && waiting_mine) || closing || move_waiting) begin
        waiting_valid <= 1'b0;
        waiting_closed <= 1'b0;
      end else if (event_valid && event_ends && waiting_valid) begin
        waiting_closed <= 1'b1;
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
  logic       saved_lost;
  logic       saved_rewind_live;
  logic       count_free_ok;

  // The write waits for room in the return queue for both the pending chain
  // and the closed anchor, counted from the queue register alone, so that
  // the request is a function of flops.
  assign count_free_ok = queue_count <= 2'd1;

  // The front end closes the queue itself if it is working on the flow.
  assign saved_close = saved_partial == PARTIAL_NONE && saved_head == saved_ready
                       && !(front_holds && front_holds_flow == saved_flow);
  assign commit_request = commit_valid && count_free_ok;
  assign commit_waits = commit_valid && !(commit_request && commit_grant);
  assign commit_flow = saved_flow;
  // A live job whose segment was lost has sent all it could, so it is not
  // queued again, whatever the front end's copy of its end says.
  assign commit_requeue = saved_head != saved_ready && !saved_lost;
  assign close_anchor = commit_request && commit_grant && saved_close && !saved_lost;
  assign anchor_close = saved_head.cell_id;

  // After a lost segment the queue stays open only for the front end to
  // return it from the kept cell.
  always_comb begin
    commit_state = '0;
    commit_state.open = saved_lost ? !saved_rewind_live : !saved_close;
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

  // Data registers load whatever the framer makes while they may change.
  // Only the valid flags follow beat_valid, which keeps the late send
  // decision off 160 enables.
  logic out_load;
  logic from_skid;

  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign from_skid = out_load && skid_valid;

  // The last flag is a control output, so unlike the data bits it is reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (from_skid) begin
      m_axis_tlast <= skid_last;
    end else if (out_load) begin
      m_axis_tlast <= beat_last;
    end
  end

  // out_ready is the inverse of skid_valid, kept in its own flop because
  // skid_valid also selects the 82 output bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      out_ready <= 1'b1;
    end else if (clear) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      out_ready <= 1'b1;
    end else if (out_load) begin
      m_axis_tvalid <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
      out_ready <= 1'b1;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
      out_ready <= 1'b0;
    end
  end

  // Frames are counted when the sink takes their last beat, so a frame that
  // a reset or BIST cuts off in the output registers is never counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frames_out <= 1'b0;
      count_frame_abort <= 1'b0;
    end else begin
      count_frames_out <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      count_frame_abort <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser[8];
    end
  end

  always_ff @(posedge clk) begin
    if (from_skid) begin
      m_axis_tdata <= skid_data;
      m_axis_tkeep <= skid_keep;
      m_axis_tuser <= skid_user;
    end else if (out_load) begin
      m_axis_tdata <= beat_data;
      m_axis_tkeep <= beat_keep;
      m_axis_tuser <= beat_user;
    end
    // The skid register follows the framer while it is empty, whatever the
    // sink does, so that m_axis_tready stays off its 82 enables.
    if (!skid_valid) begin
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
                || queue_count != 2'd0 || word_count != 3'd0 || event_valid;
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
      left_shift <= 8'b0000_0001;
      frame_active <= 1'b0;
      frame_left <= '0;
      frame_small <= 1'b0;
      next_valid <= 1'b0;
      next_length <= '0;
      next_small <= 1'b0;
      job_active <= 1'b0;
      job_sent <= '0;
      job_number <= '0;
      ended_job <= '0;
      ended_valid <= 1'b0;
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
      saved_lost <= 1'b0;
      saved_rewind_live <= 1'b0;
      job_lost <= 1'b0;
    end else if (clear) begin
      left_bytes <= '0;
      left_count <= '0;
      left_shift <= 8'b0000_0001;
      frame_active <= 1'b0;
      next_valid <= 1'b0;
      job_active <= 1'b0;
      commit_valid <= 1'b0;
      job_lost <= 1'b0;
      ended_valid <= 1'b0;
    end else begin
      frame_active <= frame_active_next;
      frame_left <= frame_left_next;
      frame_small <= frame_small_next;
      next_valid <= next_valid_next;
      next_length <= next_length_next;
      next_small <= next_small_next;

      // Leftover bytes and where they came from
      if (job_ends) begin
        left_count <= '0;
        left_shift <= 8'b0000_0001;
        left_bytes <= '0;
      end else if (take_a || sent != 4'd0) begin
        left_count <= left_count_next;
        left_shift <= 8'b0000_0001 << left_count_next;
        left_bytes <= left_bytes_next;
      end

      // Job progress, and the end of the last frame sent
      if (job_starting) begin
        job_active <= 1'b1;
        job_sent <= 16'(sent);
        job_number <= tag_a.job_number;
      end else begin
        job_sent <= send_full ? job_sent + 16'd8 : send_last ? job_sent + 16'(last_bytes) : job_sent;
      end
      anchor <= anchor_now;
      anchor_order <= anchor_order_now;
      anchor_live <= anchor_live_now && !segment_complete;
      if (job_starting) begin
        anchor_last <= 1'b1;
      end
      if (send_last) begin
        anchor <= end_here;
        anchor_order <= end_order;
        anchor_last <= end_tag.last;
        anchor_live <= end_live && !segment_complete;
      end

      // A segment of the front end's flow lost while its live job runs
      if (job_ends) begin
        job_lost <= 1'b0;
      end else if (lost_now) begin
        job_lost <= 1'b1;
      end

      // End of a job
      if (job_ends) begin
        ended_job <= job_number_now;
        ended_valid <= 1'b1;
      end else if (job_starting) begin
        ended_valid <= 1'b0;
      end
      // A job can end in the cycle in which the last job's write is made
      if (commit_request && commit_grant) begin
        commit_valid <= 1'b0;
      end
      if (job_ends) begin
        job_active <= 1'b0;
        commit_valid <= 1'b1;
        saved_flow <= job[0].flow;
        saved_lost <= losing;
        saved_rewind_live <= rewind_live_now;
        if (losing) begin
          saved_head <= '{cell_id: rewind_cell_now, end_byte: 6'd0};
        end else begin
          saved_head <= send_last ? end_here : anchor_now;
        end
        saved_head_last <= send_last ? end_tag.last : job_starting || anchor_last;
        if (front_write && front_flow == job[0].flow) begin
          saved_ready <= front_ready;
          saved_partial <= front_partial;
        end else begin
          saved_ready <= job[0].ready;
          saved_partial <= job[0].partial;
        end
      end
      if (commit_valid && front_write && front_flow == saved_flow && !job_ends) begin
        saved_ready <= front_ready;
        saved_partial <= front_partial;
      end
    end
  end

endmodule
