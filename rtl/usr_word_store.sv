// Payload store: eight banks, bank k holds word k of every cell
//
// Each slice sits beside its bank and keeps its word of every channel's
// assembly cell, so only the beat and a few control bits run along the
// streets. Every bank access, write or read, is registered in its slice and
// reaches the macro one cycle after it is decided. A read is therefore granted
// against the writes of the next cycle, which the ingress has already
// registered, and its data comes three cycles after the grant. Each bank is
// granted on its own, so a write takes only its own banks away from a read.
module usr_word_store #(
  parameter int CHANNELS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bist_active,
  input  usr_pkg::bist_bus_t bist,
  input  logic [7:0]         bist_select,
  output logic [7:0]         bist_fail,
  // from the ingress
  input  logic [63:0]        ws_beat_data,
  input  logic [4:0]         ws_beat_channel,
  input  logic [2:0]         ws_beat_word,
  input  logic               ws_beat_load,
  input  logic [7:0]         ws_cell_write,
  input  logic [8:0]         ws_cell_addr,
  input  logic [4:0]         ws_cell_channel,
  input  logic               ws_cell_direct,
  input  logic               ws_header_merge,
  input  logic               ws_header_write,
  input  logic [8:0]         ws_header_addr,
  input  logic [8:0]         ws_header_tail,
  input  logic [11:0]        ws_header_length,
  output logic [7:0]         ws_read_wait,
  // extractor read port
  input  logic               ex_read_req,
  input  logic [8:0]         ex_read_cell,
  input  logic [7:0]         ex_read_banks,
  output logic [7:0]         ex_read_granted,
  output logic [63:0]        ex_read_data [8]
);

  logic [7:0]  write_next;
  logic [7:0]  read;
  logic [31:0] header_upper;

  // Header word bits 63:32
  assign header_upper = {4'b0000, ws_header_length, 7'b0000000, ws_header_tail};

  // Read grant
  // The ingress commands are registers, so this is a gate from the request
  // to the grant. The banks that a write takes are left for a later cycle.
  assign write_next = ws_cell_write | {7'b0000000, ws_header_write};
  assign ex_read_granted = ex_read_req && !bist_active ? ex_read_banks & ~write_next : 8'h00;
  assign read = ex_read_granted;

  // Banks a read was kept from, for the ingress's deferred writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_read_wait <= 8'h00;
    end else begin
      ws_read_wait <= ex_read_req && !bist_active ? ex_read_banks & write_next : 8'h00;
    end
  end

  // Slices
  for (genvar k = 0; k < 8; k++) begin : g_slice
    usr_word_slice #(
      .CHANNELS(CHANNELS),
      .SLICE(k)
    ) u_slice (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .bist_active(bist_active),
      .bist(bist),
      .bist_select(bist_select[k]),
      .bist_fail(bist_fail[k]),
      .beat_data(ws_beat_data),
      .beat_channel(ws_beat_channel),
      .beat_word(ws_beat_word),
      .beat_load(ws_beat_load),
      .cell_write(ws_cell_write[k]),
      .cell_addr(ws_cell_addr),
      .cell_channel(ws_cell_channel),
      .cell_direct(ws_cell_direct),
      .header_merge(k == 0 ? ws_header_merge : 1'b0),
      .header_write(k == 0 ? ws_header_write : 1'b0),
      .header_addr(ws_header_addr),
      .header_upper(header_upper),
      .read(read[k]),
      .read_cell(ex_read_cell),
      .read_data(ex_read_data[k])
    );
  end

endmodule
