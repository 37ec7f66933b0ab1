// Ingress parser, one context per upstream channel
//
// The first stage registers each beat, checks the header CRC and the keep
// pattern, and finds where each channel's segments start, so the window
// manager hears of a segment one cycle later. Three cycles after that, when
// the window's cut-through answer is due, the beat reaches its channel
// context, which takes and links cells, counts the length and tells the word
// store what to keep and what to write. Every segment end then passes a small
// queue that writes its header update or returns its cells before the window
// manager is told.
module usr_ingress #(
  parameter int CHANNELS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic        ready,
  // segment input
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [12:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  // word store
  output logic [63:0] ws_beat_data,
  output logic [4:0]  ws_beat_channel,
  output logic [2:0]  ws_beat_word,
  output logic        ws_beat_load,
  output logic [7:0]  ws_cell_write,
  output logic [8:0]  ws_cell_addr,
  output logic [4:0]  ws_cell_channel,
  output logic        ws_cell_direct,
  output logic        ws_header_merge,
  output logic        ws_header_write,
  output logic [8:0]  ws_header_addr,
  output logic [8:0]  ws_header_tail,
  output logic [11:0] ws_header_length,
  input  logic [7:0]  ws_read_wait,
  // buffer manager
  input  logic        alloc_valid,
  input  logic [8:0]  alloc_cell,
  output logic        alloc_take,
  output logic        link_write_req,
  output logic [8:0]  link_write_cell,
  output logic [8:0]  link_write_next,
  output logic        link_write_end,
  output logic [5:0]  link_write_count,
  output logic        free_req,
  output logic [8:0]  free_head,
  output logic [8:0]  free_tail,
  output logic [9:0]  free_cells,
  input  logic        free_ready,
  // window manager
  output logic        seg_open_valid,
  output logic [4:0]  seg_open_channel,
  output logic [7:0]  seg_open_flow,
  output logic [12:0] seg_open_seq,
  output logic        seg_open_alone,
  output logic        seg_refuse_valid,
  output logic [7:0]  seg_refuse_flow,
  output logic        seg_done_valid,
  input  logic        seg_done_ready,
  output logic [4:0]  seg_done_channel,
  output logic [7:0]  seg_done_flow,
  output logic [12:0] seg_done_seq,
  output logic [8:0]  seg_done_head,
  output logic [1:0]  seg_done_status,
  output logic [8:0]  seg_done_tail,
  output logic [5:0]  seg_done_cells,
  output logic        seg_done_ct,
  output logic        seg_done_pinned,
  input  logic        ct_grant_valid,
  input  logic        ct_grant,
  input  logic        ct_pinned,
  // cut-through beats
  output logic        ct_beat_valid,
  output logic [8:0]  ct_beat_cell,
  output logic [2:0]  ct_beat_word,
  output logic [7:0]  ct_beat_bank,
  output logic [3:0]  ct_beat_bytes,
  output logic        ct_beat_last,
  output logic        ct_beat_fail,
  // counter pulses
  output logic        count_segments_in,
  output logic        count_crc_drop,
  output logic        count_length_drop,
  output logic        count_nocell_drop,
  output logic        count_channel_drop
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOCELL = 2'd1;
  localparam logic [1:0] STATUS_LENGTH = 2'd2;
  // Every channel may have a segment in progress while CHANNELS more ends
  // wait for the window manager.
  localparam int DONE_DEPTH = 2 * CHANNELS;
  localparam int DONE_INDEX_BITS = $clog2(DONE_DEPTH);
  localparam int DONE_COUNT_BITS = $clog2(DONE_DEPTH + 1);

  typedef struct packed {
    logic        first;
    logic        last;
    logic [4:0]  channel;
    logic [7:0]  flow;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic        keep_ok;
  } beat_t;

  // process: the beat belongs to an opened segment
  typedef struct packed {
    logic process;
    logic crc_drop;
    logic short_drop;
    logic channel_drop;
    logic refuse_drop;
    logic refuse_keep_drop;
  } tag_t;

  // The beat count stops at the first error, so that the cells taken can be
  // worked out from it. The pointer is kept only as far as the check at the
  // last beat needs it. A segment that was opened has at least nine bytes,
  // so a pointer of 0 always passes and stands for pfv clear, and any pointer
  // of 2047 or more always fails.
  typedef struct packed {
    logic [8:0]  beats;
    logic [8:0]  head;
    logic [8:0]  current;
    logic        nocell;
    logic        length_error;
    logic        cut_through;
    logic        pinned;
    logic [7:0]  flow;
    logic [12:0] seq;
    logic [10:0] pointer;
  } context_t;

  // size is the length of a stored segment and the cells taken by a
  // dropped one.
  typedef struct packed {
    logic [4:0]  channel;
    logic [7:0]  flow;
    logic [12:0] seq;
    logic [1:0]  status;
    logic [8:0]  head;
    logic [8:0]  tail;
    logic [11:0] size;
    logic        cut_through;
    logic        pinned;
    logic        merged;
  } done_t;

  // Input register
  logic        a_valid;
  logic [63:0] a_data;
  logic [7:0]  a_keep;
  logic        a_last;
  logic [12:0] a_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= s_axis_tvalid && ready && !init_active;
    end
  end

  always_ff @(posedge clk) begin
    a_data <= s_axis_tdata;
    a_keep <= s_axis_tkeep;
    a_last <= s_axis_tlast;
    a_user <= s_axis_tuser;
  end

  // Beat checks
  logic [4:0]          a_channel;
  logic                a_channel_ok;
  logic [CHANNELS-1:0] in_segment;
  logic [CHANNELS-1:0] opened;
  logic                a_in_segment;
  logic                a_opened;
  logic [15:0]         a_crc;
  logic                a_crc_ok;
  logic [3:0]          a_bytes;
  logic                a_keep_ok;
  logic                a_open;
  logic                a_refuse;
  logic                done_room;
  beat_t               a_beat;
  tag_t                a_tag;

  assign a_channel = a_user[4:0];
  assign a_channel_ok = int'(a_channel) < CHANNELS;

  always_comb begin
    a_in_segment = 1'b0;
    a_opened = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (a_channel == 5'(c)) begin
        a_in_segment = in_segment[c];
        a_opened = opened[c];
      end
    end
  end

  usr_crc16 #(
    .BYTES(6)
  ) u_crc (
    .data(a_data[47:0]),
    .crc(a_crc)
  );

  // The check sequence is sent high byte first, in bytes 6 and 7.
  assign a_crc_ok = a_crc == {a_data[55:48], a_data[63:56]};

  always_comb begin
    a_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      a_bytes = a_bytes + 4'(a_keep[i]);
    end
  end

  assign a_keep_ok = a_last ? a_keep != 8'h00 && (a_keep & (a_keep + 8'h01)) == 8'h00 : a_keep == 8'hFF;

  // A one-beat segment is too short whatever its header says, so it is
  // counted here and never opened.
  assign a_open = a_valid && a_channel_ok && !a_in_segment && a_crc_ok && !a_last && done_room;

  // A segment is opened only with a place for its end in the done queue.
  // Without one it is dropped whole, because the input is never held back.
  assign a_refuse = a_valid && a_channel_ok && !a_in_segment && a_crc_ok && !a_last && !done_room;

  always_comb begin
    a_beat.first = !a_in_segment;
    a_beat.last = a_last;
    a_beat.channel = a_channel;
    a_beat.flow = a_user[12:5];
    a_beat.data = a_data;
    a_beat.bytes = a_bytes;
    a_beat.keep_ok = a_keep_ok;
    a_tag.process = a_valid && a_channel_ok && (a_in_segment ? a_opened : a_open);
    a_tag.crc_drop = a_valid && a_channel_ok && !a_in_segment && !a_crc_ok;
    a_tag.short_drop = a_valid && a_channel_ok && !a_in_segment && a_crc_ok && a_last;
    a_tag.channel_drop = a_valid && !a_channel_ok && a_last;
    a_tag.refuse_drop = a_refuse && a_keep_ok;
    a_tag.refuse_keep_drop = a_refuse && !a_keep_ok;
  end

  // Segment boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_segment <= '0;
      opened <= '0;
    end else if (init_active) begin
      in_segment <= '0;
      opened <= '0;
    end else if (a_valid && a_channel_ok) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (a_channel == 5'(c)) begin
          in_segment[c] <= !a_last;
          if (!a_in_segment) begin
            opened[c] <= a_open;
          end
        end
      end
    end
  end

  // Segment open and refusal
  // The window manager registers both at its end of the wire, so they leave
  // here straight from the checks on the input register. A refused segment
  // still arms its flow's timer, as any NOCELL drop does.
  logic opened_last;

  assign seg_open_valid = a_open && !init_active;
  assign seg_open_channel = a_channel;
  assign seg_open_flow = a_user[12:5];
  assign seg_open_seq = {a_data[23:16], a_data[31:27]};
  assign seg_refuse_valid = a_refuse && !init_active;
  assign seg_refuse_flow = a_user[12:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_last <= 1'b0;
    end else begin
      opened_last <= seg_open_valid;
    end
  end

  // Delay stages
  // The beats wait here for the window manager's cut-through answer, which
  // comes three cycles after the open and must be known when the header
  // reaches its context.
  beat_t       b_beat;
  beat_t       c_beat;
  beat_t       d_beat;
  tag_t        b_tag;
  tag_t        c_tag;
  tag_t        d_tag;
  tag_t        e_tag;
  logic        e_first;
  logic        e_last;
  logic [4:0]  e_channel;
  logic [63:0] e_data;
  logic [3:0]  e_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_tag <= '0;
      c_tag <= '0;
      d_tag <= '0;
      e_tag <= '0;
    end else if (init_active) begin
      b_tag <= '0;
      c_tag <= '0;
      d_tag <= '0;
      e_tag <= '0;
    end else begin
      b_tag <= a_tag;
      c_tag <= b_tag;
      d_tag <= c_tag;
      e_tag <= d_tag;
    end
  end

  // The first stage loads only with a beat. The window manager registers the
  // same flow and sequence bits at its end of the wire, and an ungated copy
  // here would let synthesis merge the two into one flop beside the ingress.
  logic beat_clk;

  usr_clock_gate u_beat_gate (
    .clk(clk),
    .enable(a_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    b_beat <= a_beat;
  end

  always_ff @(posedge clk) begin
    c_beat <= b_beat;
    d_beat <= c_beat;
  end

  // Context select, decoded one stage early
  logic [CHANNELS-1:0] d_select;
  logic                d_bypass;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      d_select[c] <= c_beat.channel == 5'(c);
    end
    d_bypass <= d_tag.process && d_beat.channel == c_beat.channel;
  end

  // Context read
  // The beat ahead in the last stage may be of the same channel, and its
  // update is taken over directly.
  context_t contexts [CHANNELS];
  context_t d_stored;
  context_t d_fresh;
  context_t d_base;
  context_t e_next;

  always_comb begin
    d_stored = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      d_stored = context_t'(d_stored | ({$bits(context_t){d_select[c]}} & contexts[c]));
    end
  end

  always_comb begin
    d_fresh = '0;
    d_fresh.flow = d_beat.flow;
    d_fresh.seq = {d_beat.data[23:16], d_beat.data[31:27]};
    if (!d_beat.data[7]) begin
      d_fresh.pointer = '0;
    end else if (d_beat.data[5:3] != 3'd0) begin
      d_fresh.pointer = '1;
    end else begin
      d_fresh.pointer = {d_beat.data[2:0], d_beat.data[15:8]};
    end
  end

  always_comb begin
    if (d_beat.first) begin
      d_base = d_fresh;
    end else if (d_bypass) begin
      d_base = e_next;
    end else begin
      d_base = d_stored;
    end
  end

  // Length and keep checks
  // The pointer is checked one stage later, since it matters only on the
  // last beat, where no cell is taken and no later beat reads the context.
  logic [2:0]  d_word;
  logic [11:0] d_length;
  logic        d_beat_error;
  logic        d_ok_before;
  logic        d_needs_cell;
  logic        d_complete;

  assign d_word = d_base.beats[2:0];
  assign d_length = {d_base.beats, 3'b000} + 12'(d_beat.bytes);

  // With 256 beats already counted, any further beat passes 2048 bytes.
  assign d_beat_error = !d_beat.keep_ok || d_base.beats[8];
  assign d_ok_before = !d_base.nocell && !d_base.length_error && !d_beat_error;

  // The next cell is taken with word 7, not with the word after it, so that
  // no beat has to write two link words.
  assign d_needs_cell = d_ok_before && (d_beat.first || (d_word == 3'd7 && !d_beat.last));
  assign d_complete = d_word == 3'd7 || d_beat.last;

  // Context stage registers
  context_t    e_base;
  logic [2:0]  e_word;
  logic [11:0] e_length;
  logic        e_beat_error;
  logic        e_ok_before;
  logic        e_needs_cell;
  logic        e_complete;

  always_ff @(posedge clk) begin
    e_first <= d_beat.first;
    e_last <= d_beat.last;
    e_channel <= d_beat.channel;
    e_data <= d_beat.data;
    e_bytes <= d_beat.bytes;
    e_base <= d_base;
    e_word <= d_word;
    e_length <= d_length;
    e_beat_error <= d_beat_error;
    e_ok_before <= d_ok_before;
    e_needs_cell <= d_needs_cell;
    e_complete <= d_complete;
  end

  // Pointer check
  logic e_pointer_bad;
  logic e_length_error;
  logic e_ok_final;

  assign e_pointer_bad = e_last && 12'(e_base.pointer) + 12'd8 >= e_length;
  assign e_length_error = e_base.length_error || e_beat_error || e_pointer_bad;
  assign e_ok_final = e_ok_before && !e_pointer_bad;

  // Cell allocation
  logic       e_take;
  logic       e_nocell;
  logic       e_ok;
  logic       e_cut_through;
  logic       e_pinned;
  logic [8:0] e_landing;
  logic       e_ending;
  logic [1:0] e_status;
  logic       e_store_ct;
  logic       e_store_cell;
  logic       e_store_load;
  logic       e_merge;
  logic       e_defer;
  logic [7:0] e_write_banks;
  logic       e_bank0_busy;
  logic       e_counting;
  logic       e_one_cell;
  logic [5:0] e_cells;
  done_t      e_done;

  assign e_take = e_tag.process && e_needs_cell && alloc_valid;
  assign e_nocell = e_tag.process && e_needs_cell && !alloc_valid;
  assign e_ok = e_tag.process && e_ok_final && !e_nocell;
  assign e_cut_through = e_first ? ct_grant_valid && ct_grant : e_base.cut_through;
  assign e_pinned = e_first ? ct_grant_valid && ct_pinned : e_base.pinned;
  assign e_landing = e_first ? alloc_cell : e_base.current;
  assign alloc_take = e_take;

  // Cells are taken at beat 0 and at every word 7 but the last, until the
  // first error. The count stops at a length error and one beat after a
  // missing cell, which is then counted once too often.
  assign e_counting = !e_base.nocell && !e_base.length_error && !e_beat_error;
  assign e_one_cell = e_base.beats[8:3] == 6'd0;
  assign e_cells = 6'(e_base.beats != 9'd0) + e_base.beats[8:3] - 6'(e_base.nocell);

  always_comb begin
    e_next = e_base;
    e_next.beats = e_base.beats + 9'(e_counting);
    e_next.nocell = e_base.nocell || e_nocell;
    e_next.length_error = e_base.length_error || e_beat_error;
    e_next.cut_through = e_cut_through;
    e_next.pinned = e_pinned;
    if (e_first) begin
      e_next.head = alloc_cell;
    end
    if (e_take) begin
      e_next.current = alloc_cell;
    end
  end

  // Segment end
  assign e_ending = e_tag.process && e_last;

  // A segment counts under the first cause found. A no-cell drop always
  // comes from an earlier beat than any length error that follows it.
  always_comb begin
    if (e_base.nocell) begin
      e_status = STATUS_NOCELL;
    end else if (e_length_error) begin
      e_status = STATUS_LENGTH;
    end else begin
      e_status = STATUS_OK;
    end
  end

  always_comb begin
    e_done.channel = e_channel;
    e_done.flow = e_base.flow;
    e_done.seq = e_base.seq;
    e_done.status = e_status;
    e_done.head = e_base.head;
    e_done.tail = e_base.current;
    e_done.size = e_status == STATUS_OK ? e_length : 12'(e_cells);
    e_done.cut_through = e_cut_through;
    e_done.pinned = e_pinned;
    e_done.merged = e_merge;
  end

  // Word store commands
  assign e_store_ct = e_ok && e_cut_through;
  assign e_store_cell = e_ok && !e_cut_through && e_complete;
  assign e_store_load = e_ok && !e_cut_through && !e_complete;
  assign e_merge = e_store_cell && e_last && e_one_cell && !e_defer;

  // First beat of a cut-through segment that breaks a rule or finds no cell.
  // The extractor hears of it at once, because the window's flush for it can
  // queue behind other releases.
  logic e_ct_fail;
  assign e_ct_fail = e_tag.process && e_cut_through && !e_ok && !e_base.nocell && !e_base.length_error;

  always_comb begin
    if (e_store_ct) begin
      e_write_banks = 8'h01 << e_word;
    end else if (e_store_cell) begin
      e_write_banks = 8'hFF >> (3'd7 - e_word);
    end else begin
      e_write_banks = 8'h00;
    end
  end

  // Worked out before the allocation and the pointer check, which keeps
  // both out of the header update's path. At worst the update waits a cycle.
  // The grant is a register, so we can also tell a cut-through beat, which
  // writes only the bank of its own word.
  assign e_bank0_busy = e_tag.process && e_ok_before && (e_cut_through ? e_word == 3'd0 : e_complete);

  // Segment end queue
  // The read pointer is one-hot, so that the entry select is a flat AND-OR
  // with a small load on each select bit.
  done_t                      done_fifo [DONE_DEPTH];
  done_t                      done_head;
  logic [DONE_INDEX_BITS-1:0] done_write_index;
  logic [DONE_DEPTH-1:0]      done_read_select;
  logic [DONE_COUNT_BITS-1:0] done_count;
  logic                       done_push;
  logic                       done_pop;

  assign done_push = e_ending;

  for (genvar i = 0; i < DONE_DEPTH; i++) begin : g_done_entry
    logic entry_clk;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(done_push && done_write_index == DONE_INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    done_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= e_done;
    end

    assign done_fifo[i] = entry;
  end

  always_comb begin
    done_head = '0;
    for (int i = 0; i < DONE_DEPTH; i++) begin
      done_head = done_t'(done_head | ({$bits(done_t){done_read_select[i]}} & done_fifo[i]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_write_index <= '0;
      done_read_select <= DONE_DEPTH'(1);
      done_count <= '0;
    end else if (init_active) begin
      done_write_index <= '0;
      done_read_select <= DONE_DEPTH'(1);
      done_count <= '0;
    end else begin
      if (done_push) begin
        done_write_index <= done_write_index == DONE_INDEX_BITS'(DONE_DEPTH - 1) ? '0 : done_write_index + 1'b1;
      end
      if (done_pop) begin
        done_read_select <= {done_read_select[DONE_DEPTH-2:0], done_read_select[DONE_DEPTH-1]};
      end
      done_count <= done_count + DONE_COUNT_BITS'(done_push) - DONE_COUNT_BITS'(done_pop);
    end
  end

  // Done queue reservations
  // A reservation is taken at the open and given back when the end leaves
  // the queue. The open is counted a cycle late, from opened_last, and
  // done_room assumes one more open and no pop, so that it needs nothing
  // but registers.
  logic [DONE_COUNT_BITS-1:0] done_reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_reserved <= '0;
      done_room <= 1'b0;
    end else if (init_active) begin
      done_reserved <= '0;
      done_room <= 1'b0;
    end else begin
      done_reserved <= done_reserved + DONE_COUNT_BITS'(opened_last) - DONE_COUNT_BITS'(done_pop);
      done_room <= 32'(done_reserved) + 32'(opened_last) <= DONE_DEPTH - 2;
    end
  end

  // Header update or cell return
  // The return is finished a cycle after the buffer manager takes it, which
  // keeps the window's ready and the buffer's ready out of one path.
  done_t action;
  logic  action_patch;
  logic  action_returns;
  logic  action_valid;
  logic  action_returned;
  logic  action_finish;
  logic  action_clk;
  logic  patch_issue;
  logic  report_full;
  logic  report_hold;
  logic  report_space;
  logic  report_clk;

  // Deferred cells
  // When every channel fills a cell at once, the cell writes take all eight
  // banks for a cycle per channel, longer than the realigner's slots can
  // cover. So a full or last cell is deferred while a read waits for one of
  // its banks, and written in a later cycle in which the beat writes
  // nothing. Its words stay in the channel's assembly cell, so it is written
  // at the latest together with the channel's next beat, which overwrites
  // word 0, and the segment's end is reported only after the write. A
  // deferred one-cell segment is written without its header merge, and its
  // header word is updated afterwards as for a longer segment. No cell is
  // deferred while a cut-through segment is open or may yet be granted, and
  // no segment is granted cut-through while a cell is deferred, so the
  // write never meets a cut-through beat in its cycle.
  logic [CHANNELS-1:0] defer_valid;
  logic [8:0]          defer_cell [CHANNELS];
  logic [2:0]          defer_top [CHANNELS];
  logic                ct_open;
  logic [CHANNELS-1:0] e_channel_hot;
  logic [CHANNELS-1:0] action_channel_hot;
  logic                e_deadline;
  logic                e_followed;
  logic                e_may_defer;
  logic                e_own_may;
  logic                action_blocked;
  logic [CHANNELS-1:0] early_pick;
  logic                early_go;
  logic [4:0]          early_channel;
  logic                defer_go;
  logic [4:0]          defer_channel;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_hot
    assign e_channel_hot[c] = e_channel == 5'(c);
    assign action_channel_hot[c] = action.channel == 5'(c);
  end

  // The beat after a last cell on its channel is always a segment's first
  // beat, which writes no bank, since that segment cannot be cut-through.
  // The beat after a full cell may end the segment in word 0, and that
  // one-word cell is then deferred in its turn.
  assign e_deadline = e_tag.process && (defer_valid & e_channel_hot) != '0;

  // A beat of its channel, or the first beat of any segment, in the delay
  // stages rules a cell out, because that beat may come too soon or may
  // already be granted cut-through.
  assign e_followed = (b_tag.process && (b_beat.first || b_beat.channel == e_channel))
                      || (c_tag.process && (c_beat.first || c_beat.channel == e_channel))
                      || (d_tag.process && (d_beat.first || d_beat.channel == e_channel));
  assign e_may_defer = e_tag.process && !ct_open && (e_last || e_word == 3'd7);
  assign e_defer = e_store_cell && (e_deadline || e_may_defer && !e_followed
                                    && (ws_read_wait & (8'hFF >> (3'd7 - e_word))) != 8'h00);

  // The beat may write a bank, worked out from registers alone
  assign e_own_may = e_tag.process && (e_complete || e_cut_through);

  // The segment end at the head of the queue waits for its last cell, which
  // then goes first.
  assign action_blocked = action_valid && (defer_valid & action_channel_hot) != '0;

  always_comb begin
    early_pick = '0;
    if (action_blocked) begin
      early_pick = defer_valid & action_channel_hot;
    end else begin
      for (int c = CHANNELS - 1; c >= 0; c--) begin
        if (defer_valid[c] && (ws_read_wait & (8'hFF >> (3'd7 - defer_top[c]))) == 8'h00) begin
          early_pick = CHANNELS'(1) << c;
        end
      end
    end
    early_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (early_pick[c]) begin
        early_channel = 5'(c);
      end
    end
  end

  assign early_go = early_pick != '0 && !e_own_may && !e_deadline && !patch_issue;
  assign defer_go = e_deadline || early_go;
  assign defer_channel = e_deadline ? e_channel : early_channel;

  // A deferred cell, or one that may be deferred in this cycle, counts as a
  // segment still in progress for the cut-through grant.
  assign seg_open_alone = in_segment == '0 && defer_valid == '0 && !e_may_defer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defer_valid <= '0;
      ct_open <= 1'b0;
    end else if (init_active) begin
      defer_valid <= '0;
      ct_open <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (e_defer && e_channel == 5'(c)) begin
          defer_valid[c] <= 1'b1;
        end else if (defer_go && defer_channel == 5'(c)) begin
          defer_valid[c] <= 1'b0;
        end
      end
      if (e_tag.process && e_cut_through) begin
        ct_open <= !e_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (e_defer && e_channel == 5'(c)) begin
        defer_cell[c] <= e_landing;
        defer_top[c] <= e_word;
      end
    end
  end

  assign report_space = !report_full || (seg_done_valid && seg_done_ready);
  assign patch_issue = action_valid && action_patch && !e_bank0_busy && report_space && !e_deadline
                       && !action_blocked;
  assign free_req = action_valid && action_returns && !action_returned;
  assign free_head = action.head;
  assign free_tail = action.tail;
  assign free_cells = 10'(action.size[5:0]);

  always_comb begin
    action_finish = 1'b0;
    if (action_valid && report_space && !action_blocked) begin
      if (action_patch) begin
        action_finish = !e_bank0_busy && !e_deadline;
      end else if (action_returns) begin
        action_finish = action_returned;
      end else begin
        action_finish = 1'b1;
      end
    end
  end

  assign done_pop = done_count != '0 && (!action_valid || action_finish);

  usr_clock_gate u_action_gate (
    .clk(clk),
    .enable(done_pop),
    .test_enable(scan_en),
    .gated_clk(action_clk)
  );

  // A stored segment needs its header word updated unless its one cell was
  // written with the header merged, and a dropped one returns what it took.
  always_ff @(posedge action_clk) begin
    action <= done_head;
    action_patch <= done_head.status == STATUS_OK && !done_head.merged;
    action_returns <= done_head.status != STATUS_OK && done_head.size != 12'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action_valid <= 1'b0;
      action_returned <= 1'b0;
    end else if (init_active) begin
      action_valid <= 1'b0;
      action_returned <= 1'b0;
    end else begin
      if (done_pop) begin
        action_valid <= 1'b1;
      end else if (action_finish) begin
        action_valid <= 1'b0;
      end
      if (done_pop) begin
        action_returned <= 1'b0;
      end else if (free_req && free_ready) begin
        action_returned <= 1'b1;
      end
    end
  end

  // Segment done
  // After a header update the report waits one more cycle, so that it
  // cannot reach the window manager before the bank write has happened.
  usr_clock_gate u_report_gate (
    .clk(clk),
    .enable(action_finish),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    seg_done_channel <= action.channel;
    seg_done_flow <= action.flow;
    seg_done_seq <= action.seq;
    seg_done_head <= action.head;
    seg_done_status <= action.status;
    seg_done_tail <= action.tail;
    seg_done_cells <= action.status == STATUS_OK ? 6'((action.size + 12'd63) >> 6) : action.size[5:0];
    seg_done_ct <= action.cut_through;
    seg_done_pinned <= action.pinned;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_full <= 1'b0;
      report_hold <= 1'b0;
    end else if (init_active) begin
      report_full <= 1'b0;
      report_hold <= 1'b0;
    end else if (action_finish) begin
      report_full <= 1'b1;
      report_hold <= action_patch;
    end else begin
      report_hold <= 1'b0;
      if (seg_done_valid && seg_done_ready) begin
        report_full <= 1'b0;
      end
    end
  end

  assign seg_done_valid = report_full && !report_hold;

  // Context write
  for (genvar c = 0; c < CHANNELS; c++) begin : g_context
    logic context_clk;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(e_tag.process && e_channel == 5'(c)),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    context_t stored;

    always_ff @(posedge context_clk) begin
      stored <= e_next;
    end

    assign contexts[c] = stored;
  end

  // Word store, link and counter outputs
  // A cut-through beat is announced together with its word store command, a
  // cycle before its bank write. An extractor read asked for in the next
  // cycle reaches the bank right after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_beat_load <= 1'b0;
      ws_cell_write <= 8'h00;
      ws_header_merge <= 1'b0;
      ws_header_write <= 1'b0;
      link_write_req <= 1'b0;
      ct_beat_valid <= 1'b0;
      ct_beat_bank <= 8'h00;
      ct_beat_fail <= 1'b0;
      count_segments_in <= 1'b0;
      count_crc_drop <= 1'b0;
      count_length_drop <= 1'b0;
      count_nocell_drop <= 1'b0;
      count_channel_drop <= 1'b0;
    end else begin
      ws_beat_load <= e_store_load || e_defer;
      if (defer_go) begin
        ws_cell_write <= 8'hFF >> (3'd7 - defer_top[defer_channel]);
      end else if (e_defer) begin
        ws_cell_write <= 8'h00;
      end else begin
        ws_cell_write <= e_write_banks;
      end
      ws_header_merge <= e_merge;
      ws_header_write <= patch_issue;
      link_write_req <= (e_take && !e_first) || (e_ok && e_last);
      ct_beat_valid <= e_store_ct;
      ct_beat_bank <= e_store_ct ? 8'h01 << e_word : 8'h00;
      ct_beat_fail <= e_ct_fail;
      count_segments_in <= e_ending && e_status == STATUS_OK;
      count_crc_drop <= e_tag.crc_drop;
      count_length_drop <= (e_ending && e_status == STATUS_LENGTH) || e_tag.short_drop || e_tag.refuse_keep_drop;
      count_nocell_drop <= (e_ending && e_status == STATUS_NOCELL) || e_tag.refuse_drop;
      count_channel_drop <= e_tag.channel_drop;
    end
  end

  always_ff @(posedge clk) begin
    ws_beat_data <= e_data;
    ws_beat_channel <= e_channel;
    ws_beat_word <= e_word;
    if (defer_go) begin
      ws_cell_addr <= defer_cell[defer_channel];
      ws_cell_channel <= defer_channel;
      ws_cell_direct <= 1'b0;
    end else begin
      ws_cell_addr <= e_landing;
      ws_cell_channel <= e_channel;
      ws_cell_direct <= 1'b1;
    end
    ws_header_addr <= action.head;
    ws_header_tail <= e_merge ? e_base.current : action.tail;
    ws_header_length <= e_merge ? e_length : action.size;
    link_write_cell <= e_base.current;
    link_write_next <= e_last ? 9'd0 : alloc_cell;
    link_write_end <= e_last;
    link_write_count <= 6'({e_word, 3'b000}) + 6'(e_bytes);
    ct_beat_cell <= e_landing;
    ct_beat_word <= e_word;
    ct_beat_bytes <= e_bytes;
    ct_beat_last <= e_last;
  end

endmodule
