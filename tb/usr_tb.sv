// Self-checking top-level testbench of the upstream segment reassembler
`timescale 1ns / 1ps

module usr_tb;

  localparam int RECORD_BITS = 160;
  localparam int STIMULUS_WORDS = 16384;
  localparam int EXPECTED_WORDS = 4096;
  localparam int PIECES = 4096;
  localparam int BUS_CHANNELS = 32;
  // Must equal the CHANNELS default of the top, usr
  localparam int CORE_CHANNELS = 12;
  localparam int FIFO_DEPTH = 1024;
  localparam int FLOWS = 256;
  localparam int FRAME_LIMIT = 2048;
  localparam int PROBES = 1024;

  // Command codes, as written by model/gen_cases.py
  localparam int OP_SEG = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_CSR = 3;
  localparam int OP_CSR_WAIT = 4;
  localparam int OP_TREADY = 5;
  localparam int OP_MARK = 6;
  localparam int OP_DRAIN = 7;
  localparam int OP_CORE_RST = 8;
  localparam int OP_REG_RST = 9;
  localparam int OP_REG_WAIT = 10;
  localparam int OP_CORE_WAIT = 11;
  localparam int OP_EPOCH = 12;
  localparam int OP_TAP_RESET = 13;
  localparam int OP_TAP_IR = 14;
  localparam int OP_TAP_DR = 15;
  localparam int OP_TAP_POLL = 16;
  localparam int OP_CSR_POLL = 17;
  localparam int OP_PROGRESS = 18;
  localparam int OP_PROBE_CHECK = 19;
  localparam int OP_END = 20;
  localparam int OP_HALT = 21;
  localparam int OP_COUNTER_RANGE = 22;
  localparam int OP_TAP_TMS = 23;
  localparam int OP_BIST_CUT = 24;
  localparam int OP_TAP_DR_CORE_RST = 25;
  localparam int OP_PIECE = 'hA0;

  localparam int EXP_FRAME = 1;
  localparam int EXP_COUNTER = 2;
  localparam int EXP_FREE = 3;

  localparam int MARK_IN_START = 1;
  localparam int MARK_IN_END = 2;
  localparam int MARK_OUT_START = 3;
  localparam int MARK_OUT_END = 4;
  localparam int MARK_PEAK_START = 5;
  localparam int MARK_PEAK_END = 6;

  localparam int TREADY_ON = 0;
  localparam int TREADY_OFF = 1;
  localparam int TREADY_THROTTLE = 2;

  localparam int KEEP_MIDDLE_HOLE = 1;
  localparam int KEEP_LAST_SPLIT = 2;
  localparam int KEEP_EMPTY_LAST = 3;
  localparam int KEEP_HEADER_HOLE = 4;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] SEGMENTS_IN_ADDRESS = 16'h0100;

  // Device under test
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [12:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  usr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // reg_clk starts 3.3 ns in and runs at 20 ns, so its edges drift against core_clk.
  real core_period_ns = 8.51;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  // Case files
  logic [RECORD_BITS-1:0] stimulus [STIMULUS_WORDS];
  logic [RECORD_BITS-1:0] expected [EXPECTED_WORDS];
  string test_name = "";
  int command_count = 0;
  int piece_count = 0;
  int expected_count = 0;
  longint watchdog_cycles = 100000;

  int piece_seed [PIECES];
  int piece_length [PIECES];
  bit piece_raw [PIECES];
  logic [7:0] piece_fc [PIECES];
  logic [7:0] piece_parm [PIECES];
  logic [15:0] piece_len_field [PIECES];
  int piece_flow [PIECES];
  int piece_position [PIECES];

  int flow_end [FLOWS];
  int flow_next [FLOWS];

  // State common to the dispatcher, the segment driver and the monitors
  longint cycle = 0;
  int pc = 0;
  bit failed = 1'b0;

  int fifo [BUS_CHANNELS][FIFO_DEPTH];
  int fifo_tail [BUS_CHANNELS];
  int fifo_head [BUS_CHANNELS];
  longint done_cycle [STIMULUS_WORDS];
  realtime done_time [STIMULUS_WORDS];

  int epoch_request = 0;
  int epoch_served = 0;
  int halt_request = 0;
  int halt_served = 0;
  bit epoch_active = 1'b0;
  longint epoch_cycle = 0;
  bit core_blocked = 1'b1;
  int segments_done = 0;

  int tready_mode = TREADY_ON;
  logic [7:0] throttle_level = 8'hFF;
  bit in_window = 1'b0;
  bit out_window = 1'b0;
  realtime peak_from = -1.0;
  realtime peak_to = -1.0;
  longint in_beats = 0;
  int in_segment_beats = 0;
  longint in_cycles = 0;
  bit in_idle_seen = 1'b0;
  longint out_beats = 0;
  longint out_cycles = 0;
  int input_run = 0;
  longint full_rate_cycle = -1000;

  // Output rate
  // A frame waits from 300 cycles after the last beat of the segment that
  // completes it is accepted until its last beat leaves. The rate counts every
  // stretch of at least 200 cycles with m_axis_tready high in which some frame
  // waits. The waiting frames are counted as they come and go, with the
  // frames due to start waiting kept per cycle in a ring of 512.
  localparam int WAIT_CYCLES = 300;
  localparam int STRETCH_CYCLES = 200;
  int frames_pending [STIMULUS_WORDS];
  int wait_starts [512];
  int frames_waiting = 0;
  longint stretch_cycles = 0;
  longint stretch_beats = 0;
  int stretches = 0;
  bit out_marked = 1'b0;

  bit cut_through_enabled = 1'b1;
  int frames_seen = 0;
  int aborts_seen = 0;
  longint latency_worst = -1;
  int latency_record = 0;
  int latency_count = 0;
  int latency_over = 0;
  string latency_streamed = "";
  longint last_frame_cycle = 0;

  realtime probe_time [PROBES];
  int probe_count = 0;
  int probe_base = 0;

  int csr_post_count = 0;
  int csr_served = 0;
  bit csr_post_write = 1'b0;
  logic [15:0] csr_post_address = '0;
  logic [31:0] csr_post_data = '0;
  logic [31:0] csr_result = '0;
  realtime csr_request_time = 0;
  realtime csr_ack_time = 0;
  bit csr_abandoned = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (core cycle %0d, command %0d)", test_name, message, cycle, pc);
    end
    $finish;
    wait (1'b0);
  endtask

  // Stream contents
  function automatic logic [7:0] pattern_byte(input logic [31:0] seed, input logic [31:0] index);
    logic [31:0] mixed;
    mixed = seed * 32'h9E3779B1 + index * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7:0];
  endfunction

  function automatic logic [7:0] stream_byte(input int piece, input int offset);
    if (piece >= piece_count) return 8'h00;
    if (!piece_raw[piece] && offset < 4) begin
      case (offset)
        0: return piece_fc[piece];
        1: return piece_parm[piece];
        2: return piece_len_field[piece][15:8];
        default: return piece_len_field[piece][7:0];
      endcase
    end
    return pattern_byte(piece_seed[piece], offset);
  endfunction

  // Cycle count
  // We count on the rising edge. The driver and the monitors act on the
  // falling edge and then read the same number for one transfer.
  always @(posedge core_clk) cycle <= cycle + 1;

  // Segment driver
  bit channel_busy [BUS_CHANNELS];
  int channel_command [BUS_CHANNELS];
  int channel_beat [BUS_CHANNELS];
  int channel_beats [BUS_CHANNELS];
  int channel_piece [BUS_CHANNELS];
  int channel_offset [BUS_CHANNELS];
  int round_robin = 0;
  bit beat_pending = 1'b0;
  int pending_channel = 0;

  function automatic int segment_beats(input logic [RECORD_BITS-1:0] record);
    int length;
    length = int'(record[74:63]);
    return (length + 7) / 8 + ((int'(record[34:32]) == KEEP_EMPTY_LAST) ? 1 : 0);
  endfunction

  task automatic drive_beat(input int channel);
    logic [RECORD_BITS-1:0] record;
    int beat;
    int length;
    int valid;
    int keep_mode;
    logic [63:0] data;
    logic [7:0] keep;
    bit last;
    record = stimulus[channel_command[channel]];
    beat = channel_beat[channel];
    length = int'(record[74:63]);
    keep_mode = int'(record[34:32]);
    last = (beat == channel_beats[channel] - 1);
    valid = length - 8 * beat;
    if (valid > 8) valid = 8;
    if (valid < 0) valid = 0;
    data = '0;
    if (beat == 0) begin
      data = record[138:75];
    end else begin
      for (int lane = 0; lane < valid; lane++) begin
        data[8 * lane +: 8] = stream_byte(channel_piece[channel], channel_offset[channel]);
        channel_offset[channel]++;
        if (channel_offset[channel] >= piece_length[channel_piece[channel]]) begin
          channel_piece[channel]++;
          channel_offset[channel] = 0;
        end
      end
    end
    keep = (valid >= 8) ? 8'hFF : 8'((1 << valid) - 1);

    // deliberate tkeep errors
    if (keep_mode == KEEP_MIDDLE_HOLE && beat == 1) keep = 8'h7F;
    if (keep_mode == KEEP_HEADER_HOLE && beat == 0) keep = 8'h7F;
    if (keep_mode == KEEP_LAST_SPLIT && last) keep = 8'(((1 << (valid - 1)) - 1) | (1 << valid));
    if (keep_mode == KEEP_EMPTY_LAST && last) begin
      keep = 8'h00;
      data = '0;
    end

    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    s_axis_tuser = {record[146:139], record[151:147]};
    s_axis_tvalid = 1'b1;
  endtask

  always @(negedge core_clk) begin
    int channel;
    int picked;
    logic [RECORD_BITS-1:0] record;
    if (cycle > watchdog_cycles) begin
      if (frame_bytes > 0)
        fail($sformatf("watchdog expired with a frame of flow %0d open on m_axis after %0d bytes, its last beat taken in cycle %0d",
                       frame_flow, frame_bytes, frame_beat_cycle[(frame_bytes - 1) / 8]));
      fail("watchdog expired");
    end

    if (!core_rst_n) core_blocked = 1'b1;
    else if (core_blocked && s_axis_tready === 1'b1) core_blocked = 1'b0;

    // reset stops the traffic and forgets queued segments
    if (halt_request != halt_served) begin
      epoch_active = 1'b0;
      beat_pending = 1'b0;
      for (int index = 0; index < BUS_CHANNELS; index++) begin
        channel_busy[index] = 1'b0;
        fifo_head[index] = fifo_tail[index];
      end
      halt_served = halt_request;
    end

    // beat accepted at the last rising edge
    if (beat_pending) begin
      beat_pending = 1'b0;
      channel = pending_channel;
      channel_beat[channel]++;
      if (channel_beat[channel] == channel_beats[channel]) begin
        channel_busy[channel] = 1'b0;
        segments_done++;
        if (stimulus[channel_command[channel]][30] && probe_count < PROBES) begin
          probe_time[probe_count] = $realtime - core_period_ns / 2.0;
          probe_count++;
        end
      end
    end

    // a new timeline starts at the first cycle with s_axis_tready high
    if (epoch_request != epoch_served && (epoch_active || s_axis_tready === 1'b1)) begin
      epoch_active = 1'b1;
      epoch_cycle = -1;
      round_robin = 0;
      epoch_served = epoch_request;
    end

    s_axis_tvalid = 1'b0;
    if (!epoch_active) input_run = 0;
    if (epoch_active) begin
      epoch_cycle++;
      if (s_axis_tready !== 1'b1) fail("s_axis_tready low outside reset and sweep");
      picked = -1;
      for (int step = 0; step < BUS_CHANNELS && picked < 0; step++) begin
        channel = (round_robin + step) % BUS_CHANNELS;
        if (channel_busy[channel]) begin
          picked = channel;
        end else if (fifo_head[channel] != fifo_tail[channel]) begin
          record = stimulus[fifo[channel][fifo_head[channel] % FIFO_DEPTH]];
          if (longint'(record[23:0]) <= epoch_cycle) picked = channel;
        end
      end
      if (picked >= 0) begin
        if (!channel_busy[picked]) begin
          channel_busy[picked] = 1'b1;
          channel_command[picked] = fifo[picked][fifo_head[picked] % FIFO_DEPTH];
          fifo_head[picked]++;
          record = stimulus[channel_command[picked]];
          channel_beat[picked] = 0;
          channel_beats[picked] = segment_beats(record);
          channel_piece[picked] = int'(record[62:47]);
          channel_offset[picked] = int'(record[46:35]);
        end
        drive_beat(picked);
        if (channel_beat[picked] == channel_beats[picked] - 1) begin
          done_cycle[channel_command[picked]] = cycle;
          wait_starts[int'((cycle + WAIT_CYCLES) % 512)] += frames_pending[channel_command[picked]];
          done_time[channel_command[picked]] = $realtime + core_period_ns / 2.0;
        end
        beat_pending = 1'b1;
        pending_channel = picked;
        round_robin = (picked + 1) % BUS_CHANNELS;
      end
      if (picked >= 0) input_run++;
      else input_run = 0;
      if (input_run >= FULL_RATE_CYCLES) full_rate_cycle = cycle;

      if (in_window) begin
        in_cycles++;
        if (picked >= 0) begin
          in_beats++;
          if (channel_beats[picked] > in_segment_beats) in_segment_beats = channel_beats[picked];
        end
        else in_idle_seen = 1'b1;
      end
    end
  end

  // Output monitor
  logic [7:0] frame_data [FRAME_LIMIT + 8];
  longint frame_beat_cycle [FRAME_LIMIT / 8 + 2];
  longint frame_first_cycle = 0;
  int frame_bytes = 0;
  int frame_pauses = 0;
  logic [7:0] frame_flow = '0;
  logic [15:0] throttle_state = 16'hACE1;
  bit out_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic [7:0] stalled_keep = '0;
  logic stalled_last = 1'b0;
  logic [8:0] stalled_user = '0;
  bit monitor_armed = 1'b0;
  bit reset_held = 1'b0;
  int cut_request = 0;
  int cut_served = 0;

  function automatic bit record_matches(input int index, input int count, input bit whole);
    logic [RECORD_BITS-1:0] record;
    int piece;
    int offset;
    record = expected[index];
    if (whole && count != int'(record[115:104])) return 1'b0;
    if (count > int'(record[115:104])) return 1'b0;
    piece = int'(record[143:128]);
    offset = int'(record[127:116]);
    for (int position = 0; position < count; position++) begin
      if (frame_data[position] != stream_byte(piece, offset)) return 1'b0;
      offset++;
      if (offset >= piece_length[piece]) begin
        piece++;
        offset = 0;
      end
    end
    return 1'b1;
  endfunction

  // Diagnosis
  // A failure names the input segments behind a wrong or missing frame by
  // channel, flow, sequence number and cycle, to find them in the waves.
  function automatic int header_seq(input logic [RECORD_BITS-1:0] record);
    return int'({record[98:91], record[106:102]});
  endfunction

  function automatic int record_position(input int index);
    return piece_position[int'(expected[index][143:128])] + int'(expected[index][127:116]);
  endfunction

  function automatic string segments_at(input int flow, input int position);
    logic [RECORD_BITS-1:0] record;
    string text;
    int start;
    int payload;
    text = "";
    for (int index = 1; index <= command_count; index++) begin
      record = stimulus[index];
      if (int'(record[159:152]) != OP_SEG || int'(record[146:139]) != flow) continue;
      payload = int'(record[74:63]) - 8;
      if (payload <= 0) continue;
      start = piece_position[int'(record[62:47])] + int'(record[46:35]);
      if (position < start || position >= start + payload) continue;
      text = {text, $sformatf(" [seq %0d, channel %0d, %0d bytes, payload byte %0d, command %0d, ", header_seq(record),
                              record[151:147], record[74:63], position - start, index)};
      if (done_cycle[index] >= 0)
        text = {text, $sformatf("last beat in cycle %0d at %.1f ns]", done_cycle[index], done_time[index])};
      else
        text = {text, "not sent]"};
    end
    if (text == "") text = " [no segment]";
    return text;
  endfunction

  function automatic string locate_bytes(input int first, input int count);
    int piece;
    int offset;
    int matched;
    for (int start_piece = 0; start_piece < piece_count; start_piece++) begin
      for (int start_offset = 0; start_offset < piece_length[start_piece]; start_offset++) begin
        piece = start_piece;
        offset = start_offset;
        matched = 0;
        while (matched < count && frame_data[first + matched] == stream_byte(piece, offset)) begin
          matched++;
          offset++;
          if (offset >= piece_length[piece]) begin
            piece++;
            offset = 0;
            if (piece >= piece_count || piece_flow[piece] != piece_flow[start_piece]) break;
          end
        end
        if (matched == count)
          return $sformatf("flow %0d stream byte %0d,%s", piece_flow[start_piece],
                           piece_position[start_piece] + start_offset,
                           segments_at(piece_flow[start_piece], piece_position[start_piece] + start_offset));
      end
    end
    return "no stream of this case";
  endfunction

  function automatic string mismatch(input int index, input int count);
    logic [RECORD_BITS-1:0] record;
    int piece;
    int offset;
    int wrong;
    int position;
    int length;
    record = expected[index];
    piece = int'(record[143:128]);
    offset = int'(record[127:116]);
    length = int'(record[115:104]);
    position = record_position(index);
    wrong = -1;
    for (int byte_index = 0; byte_index < count && byte_index < length && wrong < 0; byte_index++) begin
      if (frame_data[byte_index] != stream_byte(piece, offset)) wrong = byte_index;
      offset++;
      if (offset >= piece_length[piece]) begin
        piece++;
        offset = 0;
      end
    end
    if (wrong < 0)
      return $sformatf(" The bytes agree, but %0d came for %0d; the frame starts at stream byte %0d,%s", count,
                       length, position, segments_at(int'(record[151:144]), position));
    return $sformatf(" Byte %0d (stream byte %0d, beat taken in cycle %0d) is wrong. It belongs to%s. The bytes received from there come from %s",
                     wrong, position + wrong, frame_beat_cycle[wrong / 8],
                     segments_at(int'(record[151:144]), position + wrong),
                     locate_bytes(wrong, (count - wrong < 8) ? count - wrong : 8));
  endfunction

  // Latency
  // A cut-through frame can end before the segment that holds its last byte
  // does. Only frames that leave after that segment's last beat are counted.
  // Bit 58 of the record marks a frame that starts a run with nothing of its
  // flow on the output, and such a frame fails the run above the limit.
  localparam int LATENCY_LIMIT = 14;

  task automatic latency_measured(input int index);
    longint latency;
    int segment;
    segment = int'(expected[index][76:61]);
    if (done_cycle[segment] < 0) return;
    latency = cycle - done_cycle[segment];
    latency_count++;
    if (latency > LATENCY_LIMIT) begin
      latency_over++;
      $display("latency: %0d cycles, flow %0d seq %0d (segment of %0d bytes), frame of %0d bytes, %s", latency,
               expected[index][151:144], header_seq(stimulus[segment]), stimulus[segment][74:63],
               expected[index][115:104], streamed(segment));
    end
    if (expected[index][58] && latency > LATENCY_LIMIT)
      fail($sformatf("flow %0d: frame of %0d bytes that starts a run left %0d cycles after the last beat of seq %0d, over %0d",
                     expected[index][151:144], expected[index][115:104], latency, header_seq(stimulus[segment]),
                     LATENCY_LIMIT));
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_record = index;
      latency_streamed = streamed(segment);
    end
  endtask

  // A stored frame starts only after its last byte is in. A frame whose first
  // beat left before that segment's last beat was therefore cut through.
  function automatic string streamed(input int segment);
    if (frame_first_cycle < done_cycle[segment])
      return $sformatf("first beat out %0d cycles before the last beat in, cut through", done_cycle[segment] - frame_first_cycle);
    return $sformatf("first beat out %0d cycles after the last beat in, not cut through", frame_first_cycle - done_cycle[segment]);
  endfunction

  task automatic latency_report();
    logic [RECORD_BITS-1:0] record;
    logic [RECORD_BITS-1:0] segment;
    record = expected[latency_record];
    segment = stimulus[int'(record[76:61])];
    $display("latency: %0d frames measured, %0d over %0d cycles", latency_count, latency_over, LATENCY_LIMIT);
    $display("latency: worst %0d cycles, flow %0d seq %0d (segment of %0d bytes on channel %0d, last beat in cycle %0d at %.1f ns), frame of %0d bytes",
             latency_worst, record[151:144], header_seq(segment), segment[74:63], segment[151:147],
             done_cycle[int'(record[76:61])], done_time[int'(record[76:61])], record[115:104]);
    $display("latency: the worst frame's %s", latency_streamed);
  endtask

  // Pace of stored frames
  // A frame that starts well after its last segment is in comes from stored
  // cells, and must leave at one beat per cycle while m_axis_tready is high.
  // The margin covers a cut-through segment's last beat, which reaches the
  // realigner 8 cycles after the west pins. The record marks the frames to
  // check, leaving out those with bytes from segments of fewer than 8 payload
  // bytes. A pause while the input runs at full rate is allowed too, and we
  // take the input to run so when a beat was taken in each of 16 cycles in a
  // row, ending at most 16 cycles before the pause, since the cell writes of
  // those beats come later.
  localparam int STORED_MARGIN = 16;
  localparam int FULL_RATE_CYCLES = 16;

  function automatic bit segment_in(input logic [15:0] segment);
    return segment == 16'hFFFF || (done_cycle[int'(segment)] >= 0 && done_cycle[int'(segment)] < frame_first_cycle);
  endfunction

  function automatic bit stored_frame(input int index);
    int segment;
    segment = int'(expected[index][76:61]);
    if (segment == 16'hFFFF || done_cycle[segment] < 0) return 1'b0;
    return frame_first_cycle >= done_cycle[segment] + STORED_MARGIN;
  endfunction

  // A frame that leaves before its segment is in never waits
  task automatic frame_left(input int index);
    int segment;
    if (expected[index][103] || expected[index][92:77] == 16'hFFFF) return;
    segment = int'(expected[index][92:77]);
    if (done_cycle[segment] < 0) frames_pending[segment]--;
    else if (done_cycle[segment] + WAIT_CYCLES <= cycle) frames_waiting--;
    else wait_starts[int'((done_cycle[segment] + WAIT_CYCLES) % 512)]--;
  endtask

  task automatic stretch_end();
    if (stretch_cycles >= STRETCH_CYCLES) begin
      out_cycles += stretch_cycles;
      out_beats += stretch_beats;
      stretches++;
    end
    stretch_cycles = 0;
    stretch_beats = 0;
  endtask

  task automatic frame_received(input logic [7:0] flow, input bit aborted, input int count);
    int index;
    logic [RECORD_BITS-1:0] record;
    frames_seen++;
    last_frame_cycle = cycle;
    if (aborted) aborts_seen++;
    index = flow_next[flow];
    while (index < flow_end[flow]) begin
      record = expected[index];
      if (aborted) begin
        if (record_matches(index, count, 1'b0)) begin
          if (record[102]) flow_next[flow] = index + 1;
          return;
        end
      end else if (!record[102] && record_matches(index, count, 1'b1)) begin
        flow_next[flow] = index + 1;
        frame_left(index);
        if (!cut_through_enabled && !segment_in(record[76:61]))
          fail($sformatf("flow %0d: stored frame of %0d bytes started before its last segment was in", flow, count));
        // bit 60 marks a frame made ready by a segment that must be stored,
        // bit 59 a frame whose pace is checked once it is stored
        if (record[60] && !(segment_in(record[76:61]) && segment_in(record[92:77])))
          fail($sformatf("flow %0d: frame of %0d bytes started before the stored segment that completes it was in",
                         flow, count));
        if (record[59] && frame_pauses != 0 && stored_frame(index))
          fail($sformatf("flow %0d: stored frame of %0d bytes paused %0d cycles with m_axis_tready high and the input below full rate",
                         flow, count, frame_pauses));
        if (record[101]) latency_measured(index);
        return;
      end
      if (!record[103]) begin
        if (aborted)
          fail($sformatf("aborted frame of flow %0d (%0d bytes) is no prefix of its expected frame %0d.%s", flow, count,
                         index, mismatch(index, count)));
        else if (record[102])
          fail($sformatf("flow %0d: frame of %0d bytes came where an aborted cut-through frame was due.%s", flow,
                         count, mismatch(index, count)));
        else
          fail($sformatf("flow %0d: frame of %0d bytes does not match expected frame %0d (%0d bytes).%s", flow, count,
                         index, int'(record[115:104]), mismatch(index, count)));
      end
      index++;
    end
    fail($sformatf("flow %0d: unexpected %sframe of %0d bytes", flow, aborted ? "aborted " : "", count));
  endtask

  always @(negedge core_clk) begin
    bit ready;
    int valid;
    if (!core_rst_n) monitor_armed = 1'b1;
    frames_waiting += wait_starts[int'(cycle % 512)];
    wait_starts[int'(cycle % 512)] = 0;

    case (tready_mode)
      TREADY_OFF: ready = 1'b0;
      TREADY_THROTTLE: begin
        throttle_state = {throttle_state[14:0], throttle_state[15] ^ throttle_state[13] ^ throttle_state[12] ^
                          throttle_state[10]};
        ready = throttle_state[7:0] < throttle_level;
      end
      default: ready = 1'b1;
    endcase
    m_axis_tready = ready;

    if (!core_rst_n) begin
      if (reset_held && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
      if (reset_held && s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
      reset_held = 1'b1;
      cut_through_enabled = 1'b1;
      frame_bytes = 0;
      frame_pauses = 0;
      out_stalled = 1'b0;
      frames_seen = 0;
      aborts_seen = 0;
    end else if (monitor_armed) begin
      reset_held = 1'b0;
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown after reset");
      // A BIST run started with traffic in the block stops the frame being
      // sent without its last beat.
      if (cut_request != cut_served) begin
        frame_bytes = 0;
        frame_pauses = 0;
        cut_served = cut_request;
      end
      if (out_stalled) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_data || m_axis_tkeep !== stalled_keep ||
            m_axis_tlast !== stalled_last || m_axis_tuser !== stalled_user)
          fail("m_axis changed while stalled");
      end
      out_stalled = m_axis_tvalid && !ready;
      stalled_data = m_axis_tdata;
      stalled_keep = m_axis_tkeep;
      stalled_last = m_axis_tlast;
      stalled_user = m_axis_tuser;
      if (out_window && ready && frames_waiting > 0) begin
        stretch_cycles++;
        if (m_axis_tvalid) stretch_beats++;
      end else begin
        stretch_end();
      end
      if (frame_bytes > 0 && ready && m_axis_tvalid !== 1'b1 && cycle - full_rate_cycle > FULL_RATE_CYCLES)
        frame_pauses++;
      if (m_axis_tvalid && ready) begin
        valid = 0;
        while (valid < 8 && m_axis_tkeep[valid]) valid++;
        if (m_axis_tkeep != 8'((1 << valid) - 1) && m_axis_tkeep != 8'hFF) fail("m_axis_tkeep not contiguous");
        if (!m_axis_tlast && m_axis_tkeep != 8'hFF) fail("partial m_axis_tkeep before the last beat");
        if (m_axis_tlast && valid == 0) fail("empty last beat");
        if (!m_axis_tlast && m_axis_tuser[8]) fail("m_axis_tuser[8] set before the last beat");
        if (m_axis_tlast && m_axis_tuser[8] && !cut_through_enabled) fail("aborted frame with cut-through disabled");
        if (frame_bytes < FRAME_LIMIT + 8) frame_beat_cycle[frame_bytes / 8] = cycle;
        if (frame_bytes == 0) begin
          frame_flow = m_axis_tuser[7:0];
          frame_first_cycle = cycle;
          frame_pauses = 0;
        end
        else if (m_axis_tuser[7:0] != frame_flow) fail("m_axis_tuser flow changed inside a frame");
        for (int lane = 0; lane < valid; lane++) begin
          if (frame_bytes < FRAME_LIMIT + 8) frame_data[frame_bytes] = m_axis_tdata[8 * lane +: 8];
          frame_bytes++;
        end
        if (frame_bytes > FRAME_LIMIT) fail($sformatf("frame of flow %0d longer than %0d bytes", frame_flow,
                                                      FRAME_LIMIT));
        if (m_axis_tlast) begin
          frame_received(frame_flow, m_axis_tuser[8], frame_bytes);
          frame_bytes = 0;
        end
      end
    end
  end

  // Register port master
  // A request that meets a core reset, BIST or a sweep waits for its end.
  // Only the other requests are held to the acknowledge limit.
  localparam int CSR_LIMIT = 16;
  int csr_state = 0;
  int csr_wait_cycles = 0;
  bit csr_blocked = 1'b0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      if (csr_ack !== 1'b0) fail("csr_ack during register reset");
      if (csr_state != 0) begin
        csr_abandoned = 1'b1;
        csr_served = csr_post_count;
      end
      csr_req = 1'b0;
      csr_state = 0;
    end else begin
      if (csr_ack === 1'b1 && csr_state != 1) fail("csr_ack without a request, or longer than one cycle");
      if (csr_ack === 1'b1 && core_blocked) fail("csr_ack while the core is in reset or sweeping");
      case (csr_state)
        1: begin
          if (s_axis_tready !== 1'b1) csr_blocked = 1'b1;
          if (csr_ack === 1'b1) begin
            csr_result = csr_rdata;
            csr_ack_time = $realtime;
            csr_state = 2;
            if (csr_write && csr_rdata !== 32'h0) fail($sformatf("csr_rdata 0x%08h on the acknowledge of a write", csr_rdata));
            if (!csr_blocked && csr_wait_cycles + 1 > CSR_LIMIT)
              fail($sformatf("csr_ack %0d reg_clk cycles after csr_req", csr_wait_cycles + 1));
            if (csr_write && csr_addr[15:2] == 14'h0001) cut_through_enabled = csr_wdata[0];
          end else begin
            csr_wait_cycles++;
            if (csr_wait_cycles > 20000) fail($sformatf("no csr_ack for address 0x%04h", csr_addr));
          end
        end
        2: begin
          csr_req = 1'b0;
          csr_served++;
          csr_state = 0;
        end
        default: begin
          if (csr_post_count != csr_served) begin
            csr_write = csr_post_write;
            csr_addr = csr_post_address;
            csr_wdata = csr_post_data;
            csr_req = 1'b1;
            csr_abandoned = 1'b0;
            csr_wait_cycles = 0;
            csr_blocked = s_axis_tready !== 1'b1;
            csr_request_time = $realtime;
            csr_state = 1;
          end
        end
      endcase
    end
  end

  bit pending_check = 1'b0;
  logic [15:0] pending_address = '0;
  logic [31:0] pending_mask = '0;
  logic [31:0] pending_expected = '0;

  task automatic csr_wait();
    longint start;
    start = cycle;
    while (csr_served != csr_post_count) begin
      @(posedge core_clk);
      if (cycle - start > 200000) fail("register access never completed");
    end
    if (pending_check && !csr_abandoned && (csr_result & pending_mask) != pending_expected)
      fail($sformatf("register 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", pending_address, csr_result,
                     pending_expected, pending_mask));
    pending_check = 1'b0;
  endtask

  task automatic csr_post(input bit write, input logic [15:0] address, input logic [31:0] data, input bit check,
                          input logic [31:0] mask, input logic [31:0] value);
    if (csr_served != csr_post_count) csr_wait();
    csr_post_write = write;
    csr_post_address = address;
    csr_post_data = data;
    pending_check = check;
    pending_address = address;
    pending_mask = mask;
    pending_expected = value;
    csr_post_count++;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_post(1'b0, address, '0, 1'b0, '0, '0);
    csr_wait();
    data = csr_result;
  endtask

  // Test access port
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge reg_clk);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  // tap_tdo is 0 in every state but Shift-IR and Shift-DR
  task automatic tap_pass(input bit tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0) fail("tap_tdo not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_reset();
    for (int step = 0; step < 5; step++) tap_pass(1'b1);
    tap_pass(1'b0);
  endtask

  // With core_reset set, the core reset falls a cycle and a half before the
  // Capture-DR edge.
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           input int pause_after, input int pause_cycles, input bit core_reset,
                           output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_pass(1'b1);
    if (instruction) tap_pass(1'b1);
    tap_pass(1'b0);
    if (core_reset) core_reset_assert();
    tap_pass(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1 || bit_index == pause_after, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;

      // through Exit1, Pause and Exit2 back to Shift
      if (bit_index == pause_after && bit_index != length - 1) begin
        tap_pass(1'b0);
        repeat (pause_cycles) tap_pass(1'b0);
        tap_pass(1'b1);
        tap_pass(1'b0);
      end
    end
    tap_pass(1'b1);
    tap_pass(1'b0);
  endtask

  // Dispatcher tasks
  task automatic core_reset_assert();
    halt_request++;
    core_rst_n = 1'b0;
  endtask

  task automatic push_segment(input int index, input bit ahead);
    logic [RECORD_BITS-1:0] record;
    int channel;
    record = stimulus[index];
    channel = int'(record[151:147]);
    if (fifo_tail[channel] - fifo_head[channel] >= FIFO_DEPTH) fail("segment queue overflow");
    if (!ahead && epoch_active && longint'(record[23:0]) <= epoch_cycle)
      fail($sformatf("stimulus overrun: segment due in cycle %0d queued in cycle %0d", record[23:0], epoch_cycle));
    fifo[channel][fifo_tail[channel] % FIFO_DEPTH] = index;
    fifo_tail[channel]++;
  endtask

  task automatic push_ahead();
    while (pc + 1 <= command_count && int'(stimulus[pc + 1][159:152]) == OP_SEG) begin
      pc++;
      push_segment(pc, 1'b1);
    end
  endtask

  task automatic start_epoch(input longint deadline);
    longint start;
    push_ahead();
    epoch_request++;
    start = cycle;
    while (epoch_served != epoch_request) begin
      @(posedge core_clk);
      if (cycle - start > deadline) fail($sformatf("s_axis_tready did not rise within %0d cycles", deadline));
    end
  endtask

  task automatic wait_epoch(input longint at);
    while (!(epoch_active && epoch_cycle >= at)) @(posedge core_clk);
  endtask

  function automatic bit driver_idle();
    for (int channel = 0; channel < BUS_CHANNELS; channel++) begin
      if (channel_busy[channel] || fifo_head[channel] != fifo_tail[channel]) return 1'b0;
    end
    return !beat_pending;
  endfunction

  function automatic int frames_missing(input int phase);
    int missing;
    missing = 0;
    for (int index = 1; index <= expected_count; index++) begin
      if (int'(expected[index][159:152]) == EXP_FRAME && !expected[index][103] &&
          int'(expected[index][100:93]) <= phase && index >= flow_next[int'(expected[index][151:144])])
        missing++;
    end
    return missing;
  endfunction

  function automatic string counter_name(input logic [15:0] address);
    case (address)
      16'h0100: return "SEGMENTS_IN";
      16'h0104: return "CRC_DROP";
      16'h0108: return "LENGTH_DROP";
      16'h010C: return "NOCELL_DROP";
      16'h0110: return "LATE_DROP";
      16'h0114: return "WINDOW_DROP";
      16'h0118: return "CHANNEL_DROP";
      16'h011C: return "GAP_SKIP";
      16'h0120: return "RESYNC";
      16'h0124: return "FRAMES_OUT";
      16'h0128: return "FRAME_DROP";
      16'h012C: return "FRAME_ERROR";
      16'h0130: return "FRAME_ABORT";
      16'h0134: return "IDLE_FLUSH";
      default: return "register";
    endcase
  endfunction

  task automatic show_counters();
    logic [31:0] value;
    string text;
    csr_read(STATUS_ADDRESS, value);
    text = $sformatf("STATUS 0x%08h", value);
    for (int address = 'h100; address <= 'h134; address += 4) begin
      csr_read(16'(address), value);
      text = {text, $sformatf(", %s %0d", counter_name(16'(address)), value)};
    end
    $display("counters: %s", text);
  endtask

  function automatic string missing_flows(input int phase);
    string text;
    bit listed [FLOWS];
    int flow;
    text = "";
    for (int index = 0; index < FLOWS; index++) listed[index] = 1'b0;
    for (int index = 1; index <= expected_count; index++) begin
      flow = int'(expected[index][151:144]);
      if (int'(expected[index][159:152]) == EXP_FRAME && !expected[index][103] &&
          int'(expected[index][100:93]) <= phase && index >= flow_next[flow] && !listed[flow]) begin
        listed[flow] = 1'b1;
        text = {text, $sformatf(" %0d", flow)};
      end
    end
    return text;
  endfunction

  task automatic first_missing(input int phase);
    string kind;
    string stopped;
    int flow;
    int position;
    int length;
    for (int index = 1; index <= expected_count; index++) begin
      flow = int'(expected[index][151:144]);
      if (int'(expected[index][159:152]) == EXP_FRAME && !expected[index][103] &&
          int'(expected[index][100:93]) <= phase && index >= flow_next[flow]) begin
        show_counters();
        kind = "Frame";
        if (expected[index][102]) kind = "Aborted frame";
        position = record_position(index);
        length = int'(expected[index][115:104]);
        stopped = $sformatf("%0d frames never arrived, of flows%s. ", frames_missing(phase), missing_flows(phase));
        if (frame_bytes > 0)
          stopped = {$sformatf("The output stopped with a frame of flow %0d open after %0d bytes, its last beat taken in cycle %0d. ",
                               frame_flow, frame_bytes, frame_beat_cycle[(frame_bytes - 1) / 8]), stopped};
        fail($sformatf("%s%s %0d of flow %0d (%0d bytes) never arrived. It starts at stream byte %0d,%s and ends in%s",
                       stopped, kind, index, flow, length, position, segments_at(flow, position),
                       segments_at(flow, position + length - 1)));
      end
    end
  endtask

  task automatic wait_frames(input int phase);
    longint quiet_since;
    while (!driver_idle()) @(posedge core_clk);
    quiet_since = cycle;
    while (frames_missing(phase) != 0) begin
      repeat (8) @(posedge core_clk);
      if (last_frame_cycle > quiet_since) quiet_since = last_frame_cycle;
      if (cycle - quiet_since > 20000) first_missing(phase);
    end
  endtask

  // Final checks
  task automatic check_counters();
    logic [RECORD_BITS-1:0] record;
    logic [31:0] value;
    longint low;
    longint high;
    for (int index = 1; index <= expected_count; index++) begin
      record = expected[index];
      if (int'(record[159:152]) == EXP_COUNTER) begin
        csr_read(record[151:136], value);
        low = longint'(record[135:104]);
        high = longint'(record[103:72]);
        if (int'(record[71:64]) == 1) begin
          low = frames_seen;
          high = frames_seen;
        end else if (int'(record[71:64]) == 2) begin
          low = aborts_seen;
          high = aborts_seen;
        end
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("counter %s (0x%04h) reads %0d, expected %0d to %0d", counter_name(record[151:136]),
                         record[151:136], value, low, high));
      end else if (int'(record[159:152]) == EXP_FREE) begin
        csr_read(STATUS_ADDRESS, value);
        if (value[0] !== 1'b1 || int'(value[25:16]) != int'(record[151:136]))
          fail($sformatf("STATUS reads 0x%08h, expected %0d free cells and ready", value, record[151:136]));
      end
    end
  endtask

  task automatic finish_run();
    logic [31:0] stored;
    longint dropped;
    wait_frames(255);
    repeat (1000) @(posedge core_clk);
    if (frame_bytes != 0) fail("a frame was left open on m_axis");
    check_counters();
    if (in_cycles > 0) begin
      csr_read(SEGMENTS_IN_ADDRESS, stored);
      dropped = longint'(segments_done) - longint'(stored);
      if (dropped < 0) dropped = 0;
      $display("FIGURE in_words_per_cycle %.3f", real'(in_beats - in_segment_beats * dropped) / real'(in_cycles));
    end
    stretch_end();
    if (out_marked) begin
      if (out_cycles == 0) fail("no stretch of waiting frames to measure the output rate on");
      $display("output rate: %0d beats in %0d cycles over %0d stretches", out_beats, out_cycles, stretches);
      $display("FIGURE out_words_per_cycle %.3f", real'(out_beats) / real'(out_cycles));
    end
    if (latency_worst >= 0) begin
      latency_report();
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    if (peak_from >= 0.0 && peak_to > peak_from) begin
      $display("FIGURE peak_from_ns %.0f", peak_from);
      $display("FIGURE peak_to_ns %.0f", peak_to);
    end
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
    wait (1'b0);
  endtask

  // Main sequence
  initial begin
    logic [RECORD_BITS-1:0] record;
    logic [31:0] value;
    logic [31:0] previous;
    longint start;
    longint changed;
    int flow;
    int probe_low;
    int probe_high;
    realtime margin;

    // bench state
    for (int index = 0; index < BUS_CHANNELS; index++) begin
      fifo_tail[index] = 0;
      fifo_head[index] = 0;
      channel_busy[index] = 1'b0;
      channel_command[index] = 0;
      channel_beat[index] = 0;
      channel_beats[index] = 0;
      channel_piece[index] = 0;
      channel_offset[index] = 0;
    end
    for (int index = 0; index < PIECES; index++) begin
      piece_seed[index] = 0;
      piece_length[index] = 0;
      piece_raw[index] = 1'b0;
      piece_fc[index] = 8'h00;
      piece_parm[index] = 8'h00;
      piece_len_field[index] = 16'h0000;
      piece_flow[index] = 0;
      piece_position[index] = 0;
    end
    for (int index = 0; index < FLOWS; index++) begin
      flow_end[index] = 0;
      flow_next[index] = 0;
    end
    for (int index = 0; index < STIMULUS_WORDS; index++) begin
      done_cycle[index] = -1;
      frames_pending[index] = 0;
    end
    for (int index = 0; index < 512; index++) begin
      wait_starts[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh({"tests/cases/", test_name, "_stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, "_expected.hex"}, expected);
    command_count = int'(stimulus[0][31:0]);
    piece_count = int'(stimulus[0][63:32]);
    watchdog_cycles = longint'(stimulus[0][95:64]);
    expected_count = int'(expected[0][31:0]);
    if (command_count == 0 || expected_count == 0) fail("case files missing or empty");
    if (int'(stimulus[0][103:96]) != CORE_CHANNELS)
      fail($sformatf("case files were made for %0d channels, the bench expects %0d", stimulus[0][103:96],
                     CORE_CHANNELS));
    if (piece_count > PIECES) fail("too many pieces for the bench");
    for (int index = 0; index < piece_count; index++) begin
      record = stimulus[1 + command_count + index];
      if (int'(record[159:152]) != OP_PIECE) fail("piece table damaged");
      piece_seed[index] = int'(record[151:136]);
      piece_length[index] = int'(record[135:124]);
      piece_raw[index] = record[123];
      piece_fc[index] = record[122:115];
      piece_parm[index] = record[114:107];
      piece_len_field[index] = record[106:91];
      piece_flow[index] = int'(record[90:83]);
      if (index > 0 && piece_flow[index] == piece_flow[index - 1])
        piece_position[index] = piece_position[index - 1] + piece_length[index - 1];
      else
        piece_position[index] = 0;
    end
    for (int index = 1; index <= expected_count; index++) begin
      if (int'(expected[index][159:152]) == EXP_FRAME) begin
        flow = int'(expected[index][151:144]);
        if (flow_end[flow] == 0) flow_next[flow] = index;
        flow_end[flow] = index + 1;
        if (!expected[index][103] && expected[index][92:77] != 16'hFFFF)
          frames_pending[int'(expected[index][92:77])]++;
      end
    end

    // power-on reset of both domains
    // The resets start released for a few cycles and then fall, so that the
    // reset synchronisers' outputs make an edge that every asynchronously
    // reset register sees, whatever state the simulation starts in.
    repeat (4) @(posedge reg_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    tap_tms = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    pc = 0;
    start_epoch(600);

    pc++;
    while (pc <= command_count) begin
      record = stimulus[pc];
      if (int'(record[159:152]) == OP_SEG) begin
        push_segment(pc, 1'b0);
        pc++;
        continue;
      end
      if (record[23:0] != 0) wait_epoch(longint'(record[23:0]));
      case (int'(record[159:152]))
        OP_WAIT: ;
        OP_CSR: begin
          csr_post(record[24], record[151:136], record[135:104], record[26], record[103:72], record[71:40]);
          if (!record[25]) csr_wait();
        end
        OP_CSR_WAIT: csr_wait();
        OP_TREADY: begin
          tready_mode = int'(record[39:24]);
          throttle_level = record[111:104];
        end
        OP_MARK: begin
          case (int'(record[39:24]))
            MARK_IN_START: in_window = 1'b1;
            MARK_IN_END: begin
              in_window = 1'b0;
              if (in_idle_seen) fail("input window had a cycle without a beat offered");
            end
            MARK_OUT_START: begin
              out_window = 1'b1;
              out_marked = 1'b1;
            end
            MARK_PEAK_START: peak_from = $realtime;
            MARK_PEAK_END: peak_to = $realtime;
            default: out_window = 1'b0;
          endcase
        end
        OP_DRAIN: begin
          wait_frames(int'(record[151:136]));
          repeat (int'(record[135:104])) @(posedge core_clk);
          start_epoch(10);
        end
        OP_CORE_RST: begin
          if (!record[24]) begin
            core_reset_assert();
          end else begin
            core_rst_n = 1'b1;
          end
        end
        OP_REG_RST: reg_rst_n = record[24];
        OP_REG_WAIT: repeat (int'(record[135:104])) @(posedge reg_clk);
        OP_CORE_WAIT: repeat (int'(record[135:104])) @(posedge core_clk);
        OP_EPOCH: start_epoch(longint'(record[135:104]));
        OP_HALT: begin
          halt_request++;
          while (halt_served != halt_request) @(posedge core_clk);
        end
        OP_TAP_RESET: tap_reset();
        OP_TAP_IR: begin
          tap_shift(1'b1, 4, 32'(record[139:136]), int'(record[31:24]) - 1, int'(record[39:32]), 1'b0, value);
          if (value[1:0] != 2'b01) fail($sformatf("instruction register captured %04b", value[3:0]));
        end
        OP_TAP_DR, OP_TAP_DR_CORE_RST: begin
          tap_shift(1'b0, int'(record[151:136]), record[135:104], int'(record[31:24]) - 1, int'(record[39:32]),
                    int'(record[159:152]) == OP_TAP_DR_CORE_RST, value);
          if ((value & record[103:72]) != record[71:40])
            fail($sformatf("TAP data register read 0x%08h, expected 0x%08h under 0x%08h", value, record[71:40],
                           record[103:72]));
        end
        OP_TAP_TMS: begin
          for (int step = 0; step < int'(record[151:136]); step++) tap_pass(record[104 + step]);
        end
        OP_BIST_CUT: begin
          while (s_axis_tready !== 1'b0) @(posedge core_clk);
          repeat (8) @(posedge core_clk);
          if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during BIST");
          cut_request++;
          while (cut_served != cut_request) @(posedge core_clk);
        end
        OP_TAP_POLL: begin
          start = cycle;
          tap_shift(1'b0, int'(record[151:136]), '0, -1, 0, 1'b0, value);
          while ((value & record[103:72]) != record[71:40]) begin
            if (cycle - start > longint'(record[135:104])) fail("BIST did not finish");
            tap_shift(1'b0, int'(record[151:136]), '0, -1, 0, 1'b0, value);
          end
        end
        OP_CSR_POLL: begin
          start = cycle;
          csr_read(record[151:136], value);
          while ((value & record[103:72]) != record[71:40]) begin
            if (cycle - start > longint'(record[135:104]))
              fail($sformatf("register 0x%04h stayed at 0x%08h", record[151:136], value));
            repeat (100) @(posedge core_clk);
            csr_read(record[151:136], value);
          end
        end
        OP_PROGRESS: begin
          start = cycle;
          changed = cycle;
          previous = '0;
          while (cycle - start < longint'(record[135:104])) begin
            csr_read(record[151:136], value);
            if (value != previous) changed = cycle;
            previous = value;
            if (cycle - changed > longint'(record[71:40]))
              fail($sformatf("no segment stored for %0d cycles", cycle - changed));
            repeat (int'(record[103:72])) @(posedge core_clk);
          end
        end
        OP_PROBE_CHECK: begin
          margin = 40 * core_period_ns;
          probe_low = 0;
          probe_high = 0;
          for (int index = probe_base; index < probe_count; index++) begin
            if (probe_time[index] > csr_ack_time) probe_low++;
            if (probe_time[index] >= csr_request_time - margin) probe_high++;
          end
          csr_read(record[151:136], value);
          probe_base = probe_count;
          if (int'(value) < probe_low || int'(value) > probe_high)
            fail($sformatf("counter 0x%04h cleared during increments reads %0d, expected %0d to %0d",
                           record[151:136], value, probe_low, probe_high));
        end
        OP_COUNTER_RANGE: begin
          csr_read(record[151:136], value);
          if (longint'(value) < longint'(record[135:104]) || longint'(value) > longint'(record[103:72]))
            fail($sformatf("counter %s (0x%04h) reads %0d, expected %0d to %0d", counter_name(record[151:136]),
                           record[151:136], value, record[135:104], record[103:72]));
        end
        OP_END: finish_run();
        default: fail($sformatf("unknown command %0d", record[159:152]));
      endcase
      pc++;
    end
    fail("stimulus ended without an end command");
  end

endmodule
