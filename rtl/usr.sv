// Upstream bonded-segment reassembler, top level
module usr #(
  parameter int CHANNELS = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  // segment input
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [12:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  // packet output
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [8:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  // test access port
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  // scan
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import usr_pkg::*;

  // Resets
  logic rst_n;
  logic reg_domain_rst_n;
  logic reg_core_rst_n;

  // Memory sweep and BIST state, one copy beside each unit
  logic       regfile_init_active;
  logic       ingress_init_active;
  logic       word_store_bist_active;
  logic       buffer_init_active;
  logic [8:0] buffer_init_addr;
  logic       buffer_bist_active;
  logic       window_init_active;
  logic [8:0] window_init_addr;
  logic       window_bist_active;
  logic       extractor_init_active;
  logic [8:0] extractor_init_addr;
  logic       extractor_bist_active;
  logic       extractor_clear;

  // Configuration and counts
  logic        cfg_cut_through;
  logic [15:0] cfg_loss_timeout;
  logic [15:0] cfg_idle_timeout;
  logic [15:0] cfg_ct_wait_next;
  logic        tick;
  logic        count_segments_in;
  logic        count_crc_drop;
  logic        count_length_drop;
  logic        count_nocell_drop;
  logic        count_late_drop;
  logic        count_window_drop;
  logic        count_channel_drop;
  logic        count_gap_skip;
  logic [12:0] count_gap_skip_amount;
  logic        count_resync;
  logic        count_frames_out;
  logic        count_frame_drop;
  logic        count_frame_error;
  logic        count_frame_abort;
  logic        count_idle_flush;

  // Register port crossing
  logic        request;
  logic        request_write;
  logic [13:0] request_addr;
  logic [15:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        core_ready;

  // Memory BIST
  bist_bus_t         bist;
  logic [MACROS-1:0] bist_select;
  logic [MACROS-1:0] bist_fail;
  logic              bist_active_set;
  logic              bist_active_clear;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_any_fail;
  logic [MACROS-1:0] bist_fail_vector;
  logic              bist_start;

  // Ingress to word store
  logic [63:0] ws_beat_data;
  logic [4:0]  ws_beat_channel;
  logic [2:0]  ws_beat_word;
  logic        ws_beat_load;
  logic [7:0]  ws_cell_write;
  logic [8:0]  ws_cell_addr;
  logic [4:0]  ws_cell_channel;
  logic        ws_cell_direct;
  logic [7:0]  ws_read_wait;
  logic        ws_header_merge;
  logic        ws_header_write;
  logic [8:0]  ws_header_addr;
  logic [8:0]  ws_header_tail;
  logic [11:0] ws_header_length;

  // Word store read port
  logic        ex_read_req;
  logic [8:0]  ex_read_cell;
  logic [7:0]  ex_read_banks;
  logic [7:0]  ex_read_granted;
  logic [63:0] ex_read_data [8];

  // Buffer manager
  logic        alloc_valid;
  logic [8:0]  alloc_cell;
  logic        alloc_take;
  logic [9:0]  free_count;
  logic        link_write_req;
  logic [8:0]  link_write_cell;
  logic [8:0]  link_write_next;
  logic        link_write_end;
  logic [5:0]  link_write_count;
  logic        ex_link_req;
  logic [8:0]  ex_link_cell;
  logic        ex_link_follow;
  logic [8:0]  ex_link_stop;
  logic        ex_link_grant;
  logic [15:0] ex_link_data;
  logic        ex_chain_req;
  logic [8:0]  ex_chain_tail;
  logic [8:0]  ex_chain_next;
  logic        ex_chain_grant;
  logic        free_req [3];
  logic [8:0]  free_head [3];
  logic [8:0]  free_tail [3];
  logic [9:0]  free_cells [3];
  logic        free_ready [3];

  // Ingress to window
  logic        seg_open_valid;
  logic [4:0]  seg_open_channel;
  logic [7:0]  seg_open_flow;
  logic [12:0] seg_open_seq;
  logic        seg_open_alone;
  logic        seg_refuse_valid;
  logic [7:0]  seg_refuse_flow;
  logic        seg_done_valid;
  logic        seg_done_ready;
  logic [4:0]  seg_done_channel;
  logic [7:0]  seg_done_flow;
  logic [12:0] seg_done_seq;
  logic [8:0]  seg_done_head;
  logic [1:0]  seg_done_status;
  logic [8:0]  seg_done_tail;
  logic [5:0]  seg_done_cells;
  logic        seg_done_ct;
  logic        seg_done_pinned;

  // Cut-through
  logic        ct_grant_valid;
  logic        ct_grant;
  logic        ct_pinned;
  logic        ct_beat_valid;
  logic [8:0]  ct_beat_cell;
  logic [2:0]  ct_beat_word;
  logic [7:0]  ct_beat_bank;
  logic [3:0]  ct_beat_bytes;
  logic        ct_beat_last;
  logic        ct_beat_fail;

  // Window to extractor
  logic        rel_valid;
  logic        rel_ready;
  logic [7:0]  rel_flow;
  logic        rel_segment;
  logic [8:0]  rel_head;
  logic        rel_gap;
  logic        rel_ct;
  logic        ex_partial_valid;
  logic [7:0]  ex_partial_flow;
  logic        ex_ct_ready;
  logic        ex_ct_busy;
  logic [7:0]  ex_ct_flow;

  // Segments are taken once the core is out of reset and its sweep
  assign s_axis_tready = core_ready;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // Reset synchronisers
  usr_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_n)
  );

  usr_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_domain_rst_n)
  );

  // Core reset on reg_clk
  // It clears the register port's handshake and the BIST status as a whole
  // and releases them on a reg_clk edge. A core reset that reached their
  // logic directly could catch only part of a step.
  usr_reset_sync u_reg_core_reset (
    .clk(reg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_core_rst_n)
  );

  // Register port, reg_clk side
  usr_csr_port u_csr_port (
    .clk(reg_clk),
    .rst_n(reg_domain_rst_n),
    .core_rst_n(reg_core_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response(response),
    .response_rdata(response_rdata),
    .core_ready(core_ready)
  );

  // Test access port
  usr_tap u_tap (
    .clk(reg_clk),
    .rst_n(reg_domain_rst_n),
    .core_rst_n(reg_core_rst_n),
    .scan_en(scan_en),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_any_fail),
    .bist_fail_vector(bist_fail_vector)
  );

  // Register file
  usr_regfile u_regfile (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_active(regfile_init_active),
    .request(request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response(response),
    .response_rdata(response_rdata),
    .core_ready(core_ready),
    .free_count(free_count),
    .count_segments_in(count_segments_in),
    .count_crc_drop(count_crc_drop),
    .count_length_drop(count_length_drop),
    .count_nocell_drop(count_nocell_drop),
    .count_late_drop(count_late_drop),
    .count_window_drop(count_window_drop),
    .count_channel_drop(count_channel_drop),
    .count_gap_skip(count_gap_skip),
    .count_gap_skip_amount(count_gap_skip_amount),
    .count_resync(count_resync),
    .count_frames_out(count_frames_out),
    .count_frame_drop(count_frame_drop),
    .count_frame_error(count_frame_error),
    .count_frame_abort(count_frame_abort),
    .count_idle_flush(count_idle_flush),
    .cfg_cut_through(cfg_cut_through),
    .cfg_loss_timeout(cfg_loss_timeout),
    .cfg_idle_timeout(cfg_idle_timeout),
    .cfg_ct_wait_next(cfg_ct_wait_next),
    .tick(tick)
  );

  // Memory BIST and sweep
  usr_mbist u_mbist (
    .clk(core_clk),
    .rst_n(rst_n),
    .start_request(bist_start),
    .macro_fail(bist_fail),
    .bist(bist),
    .bist_select(bist_select),
    .active_set(bist_active_set),
    .active_clear(bist_active_clear),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_any_fail),
    .fail_vector(bist_fail_vector)
  );

  // The sweep and BIST state reach deep logic in every unit, so each unit
  // has its own copy of them. The copies stay apart in synthesis because
  // each counts and holds from its own flops.
  usr_init u_regfile_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .bist_active_set(bist_active_set),
    .bist_active_clear(bist_active_clear),
    .init_active(regfile_init_active),
    .init_addr(),
    .bist_active(),
    .clear()
  );

  usr_init u_ingress_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .bist_active_set(bist_active_set),
    .bist_active_clear(bist_active_clear),
    .init_active(ingress_init_active),
    .init_addr(),
    .bist_active(),
    .clear()
  );

  usr_init u_word_store_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .bist_active_set(bist_active_set),
    .bist_active_clear(bist_active_clear),
    .init_active(),
    .init_addr(),
    .bist_active(word_store_bist_active),
    .clear()
  );

  usr_init u_buffer_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .bist_active_set(bist_active_set),
    .bist_active_clear(bist_active_clear),
    .init_active(buffer_init_active),
    .init_addr(buffer_init_addr),
    .bist_active(buffer_bist_active),
    .clear()
  );

  usr_init u_window_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .bist_active_set(bist_active_set),
    .bist_active_clear(bist_active_clear),
    .init_active(window_init_active),
    .init_addr(window_init_addr),
    .bist_active(window_bist_active),
    .clear()
  );

  usr_init u_extractor_init (
    .clk(core_clk),
    .rst_n(rst_n),
    .bist_busy(bist_busy),
    .bist_active_set(bist_active_set),
    .bist_active_clear(bist_active_clear),
    .init_active(extractor_init_active),
    .init_addr(extractor_init_addr),
    .bist_active(extractor_bist_active),
    .clear(extractor_clear)
  );

  // Ingress parser
  usr_ingress #(
    .CHANNELS(CHANNELS)
  ) u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_active(ingress_init_active),
    .ready(core_ready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .ws_beat_data(ws_beat_data),
    .ws_beat_channel(ws_beat_channel),
    .ws_beat_word(ws_beat_word),
    .ws_beat_load(ws_beat_load),
    .ws_cell_write(ws_cell_write),
    .ws_cell_addr(ws_cell_addr),
    .ws_cell_channel(ws_cell_channel),
    .ws_cell_direct(ws_cell_direct),
    .ws_header_merge(ws_header_merge),
    .ws_header_write(ws_header_write),
    .ws_header_addr(ws_header_addr),
    .ws_header_tail(ws_header_tail),
    .ws_header_length(ws_header_length),
    .ws_read_wait(ws_read_wait),
    .alloc_valid(alloc_valid),
    .alloc_cell(alloc_cell),
    .alloc_take(alloc_take),
    .link_write_req(link_write_req),
    .link_write_cell(link_write_cell),
    .link_write_next(link_write_next),
    .link_write_end(link_write_end),
    .link_write_count(link_write_count),
    .free_req(free_req[0]),
    .free_head(free_head[0]),
    .free_tail(free_tail[0]),
    .free_cells(free_cells[0]),
    .free_ready(free_ready[0]),
    .seg_open_valid(seg_open_valid),
    .seg_open_channel(seg_open_channel),
    .seg_open_flow(seg_open_flow),
    .seg_open_seq(seg_open_seq),
    .seg_open_alone(seg_open_alone),
    .seg_refuse_valid(seg_refuse_valid),
    .seg_refuse_flow(seg_refuse_flow),
    .seg_done_valid(seg_done_valid),
    .seg_done_ready(seg_done_ready),
    .seg_done_channel(seg_done_channel),
    .seg_done_flow(seg_done_flow),
    .seg_done_seq(seg_done_seq),
    .seg_done_head(seg_done_head),
    .seg_done_status(seg_done_status),
    .seg_done_tail(seg_done_tail),
    .seg_done_cells(seg_done_cells),
    .seg_done_ct(seg_done_ct),
    .seg_done_pinned(seg_done_pinned),
    .ct_grant_valid(ct_grant_valid),
    .ct_grant(ct_grant),
    .ct_pinned(ct_pinned),
    .ct_beat_valid(ct_beat_valid),
    .ct_beat_cell(ct_beat_cell),
    .ct_beat_word(ct_beat_word),
    .ct_beat_bank(ct_beat_bank),
    .ct_beat_bytes(ct_beat_bytes),
    .ct_beat_last(ct_beat_last),
    .ct_beat_fail(ct_beat_fail),
    .count_segments_in(count_segments_in),
    .count_crc_drop(count_crc_drop),
    .count_length_drop(count_length_drop),
    .count_nocell_drop(count_nocell_drop),
    .count_channel_drop(count_channel_drop)
  );

  // Payload banks
  usr_word_store #(
    .CHANNELS(CHANNELS)
  ) u_word_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_active(word_store_bist_active),
    .bist(bist),
    .bist_select(bist_select[7:0]),
    .bist_fail(bist_fail[7:0]),
    .ws_beat_data(ws_beat_data),
    .ws_beat_channel(ws_beat_channel),
    .ws_beat_word(ws_beat_word),
    .ws_beat_load(ws_beat_load),
    .ws_cell_write(ws_cell_write),
    .ws_cell_addr(ws_cell_addr),
    .ws_cell_channel(ws_cell_channel),
    .ws_cell_direct(ws_cell_direct),
    .ws_header_merge(ws_header_merge),
    .ws_header_write(ws_header_write),
    .ws_header_addr(ws_header_addr),
    .ws_header_tail(ws_header_tail),
    .ws_header_length(ws_header_length),
    .ws_read_wait(ws_read_wait),
    .ex_read_req(ex_read_req),
    .ex_read_cell(ex_read_cell),
    .ex_read_banks(ex_read_banks),
    .ex_read_granted(ex_read_granted),
    .ex_read_data(ex_read_data)
  );

  // Buffer manager
  usr_buffer #(
    .CHANNELS(CHANNELS)
  ) u_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_active(buffer_bist_active),
    .init_active(buffer_init_active),
    .init_addr(buffer_init_addr),
    .bist(bist),
    .bist_select(bist_select[12]),
    .bist_fail(bist_fail[12]),
    .alloc_valid(alloc_valid),
    .alloc_cell(alloc_cell),
    .alloc_take(alloc_take),
    .free_count(free_count),
    .link_write_req(link_write_req),
    .link_write_cell(link_write_cell),
    .link_write_next(link_write_next),
    .link_write_end(link_write_end),
    .link_write_count(link_write_count),
    .ex_link_req(ex_link_req),
    .ex_link_cell(ex_link_cell),
    .ex_link_follow(ex_link_follow),
    .ex_link_stop(ex_link_stop),
    .ex_link_grant(ex_link_grant),
    .ex_link_data(ex_link_data),
    .ex_chain_req(ex_chain_req),
    .ex_chain_tail(ex_chain_tail),
    .ex_chain_next(ex_chain_next),
    .ex_chain_grant(ex_chain_grant),
    .free_req(free_req),
    .free_head(free_head),
    .free_tail(free_tail),
    .free_cells(free_cells),
    .free_ready(free_ready)
  );

  // Window manager and loss timer
  usr_window #(
    .CHANNELS(CHANNELS)
  ) u_window (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_active(window_bist_active),
    .init_active(window_init_active),
    .init_addr(window_init_addr),
    .tick(tick),
    .cfg_cut_through(cfg_cut_through),
    .cfg_loss_timeout(cfg_loss_timeout),
    .cfg_idle_timeout(cfg_idle_timeout),
    .seg_open_valid(seg_open_valid),
    .seg_open_channel(seg_open_channel),
    .seg_open_flow(seg_open_flow),
    .seg_open_seq(seg_open_seq),
    .seg_open_alone(seg_open_alone),
    .seg_refuse_valid(seg_refuse_valid),
    .seg_refuse_flow(seg_refuse_flow),
    .seg_done_valid(seg_done_valid),
    .seg_done_ready(seg_done_ready),
    .seg_done_channel(seg_done_channel),
    .seg_done_flow(seg_done_flow),
    .seg_done_seq(seg_done_seq),
    .seg_done_head(seg_done_head),
    .seg_done_status(seg_done_status),
    .seg_done_tail(seg_done_tail),
    .seg_done_cells(seg_done_cells),
    .seg_done_ct(seg_done_ct),
    .seg_done_pinned(seg_done_pinned),
    .alloc_valid(alloc_valid),
    .ct_grant_valid(ct_grant_valid),
    .ct_grant(ct_grant),
    .ct_pinned(ct_pinned),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_flow(rel_flow),
    .rel_segment(rel_segment),
    .rel_head(rel_head),
    .rel_gap(rel_gap),
    .rel_ct(rel_ct),
    .ex_partial_valid(ex_partial_valid),
    .ex_partial_flow(ex_partial_flow),
    .ex_ct_ready(ex_ct_ready),
    .ex_ct_busy(ex_ct_busy),
    .ex_ct_flow(ex_ct_flow),
    .free_req(free_req[1]),
    .free_head(free_head[1]),
    .free_tail(free_tail[1]),
    .free_cells(free_cells[1]),
    .free_ready(free_ready[1]),
    .count_late_drop(count_late_drop),
    .count_window_drop(count_window_drop),
    .count_gap_skip(count_gap_skip),
    .count_gap_skip_amount(count_gap_skip_amount),
    .count_resync(count_resync),
    .count_idle_flush(count_idle_flush),
    .bist(bist),
    .bist_select(bist_select[10:8]),
    .bist_fail(bist_fail[10:8])
  );

  // Frame extractor
  usr_extractor u_extractor (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_active(extractor_bist_active),
    .init_active(extractor_init_active),
    .init_addr(extractor_init_addr),
    .clear(extractor_clear),
    .tick(tick),
    .cfg_ct_wait_next(cfg_ct_wait_next),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_flow(rel_flow),
    .rel_segment(rel_segment),
    .rel_head(rel_head),
    .rel_gap(rel_gap),
    .rel_ct(rel_ct),
    .ex_partial_valid(ex_partial_valid),
    .ex_partial_flow(ex_partial_flow),
    .ex_ct_ready(ex_ct_ready),
    .ex_ct_busy(ex_ct_busy),
    .ex_ct_flow(ex_ct_flow),
    .ct_beat_valid(ct_beat_valid),
    .ct_beat_cell(ct_beat_cell),
    .ct_beat_word(ct_beat_word),
    .ct_beat_bank(ct_beat_bank),
    .ct_beat_bytes(ct_beat_bytes),
    .ct_beat_last(ct_beat_last),
    .ct_beat_fail(ct_beat_fail),
    .ct_beat_data(ws_beat_data),
    .ex_read_req(ex_read_req),
    .ex_read_cell(ex_read_cell),
    .ex_read_banks(ex_read_banks),
    .ex_read_granted(ex_read_granted),
    .ex_read_data(ex_read_data),
    .ex_link_req(ex_link_req),
    .ex_link_cell(ex_link_cell),
    .ex_link_follow(ex_link_follow),
    .ex_link_stop(ex_link_stop),
    .ex_link_grant(ex_link_grant),
    .ex_link_data(ex_link_data),
    .ex_chain_req(ex_chain_req),
    .ex_chain_tail(ex_chain_tail),
    .ex_chain_next(ex_chain_next),
    .ex_chain_grant(ex_chain_grant),
    .free_req(free_req[2]),
    .free_head(free_head[2]),
    .free_tail(free_tail[2]),
    .free_cells(free_cells[2]),
    .free_ready(free_ready[2]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .count_frames_out(count_frames_out),
    .count_frame_drop(count_frame_drop),
    .count_frame_error(count_frame_error),
    .count_frame_abort(count_frame_abort),
    .bist(bist),
    .bist_select(bist_select[11]),
    .bist_fail(bist_fail[11])
  );

endmodule
