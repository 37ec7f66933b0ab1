// One payload bank with word SLICE of every channel's assembly cell
//
// The slice keeps its word of each channel's cell and registers every access
// to its bank, so that each macro pin is driven from a flop beside it. A
// write is taken from the assembly word of the beat's channel, or from the
// beat itself, through one binary select into the write data register. The
// same registers carry the BIST operations into the macro's BIST port.
module usr_word_slice #(
  parameter int CHANNELS = 12,
  parameter int SLICE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bist_active,
  input  usr_pkg::bist_bus_t bist,
  input  logic               bist_select,
  output logic               bist_fail,
  // beat broadcast
  input  logic [63:0]        beat_data,
  input  logic [4:0]         beat_channel,
  input  logic [2:0]         beat_word,
  input  logic               beat_load,
  // writes to this bank, one cycle ahead of the bank
  input  logic               cell_write,
  input  logic [8:0]         cell_addr,
  input  logic [4:0]         cell_channel,
  input  logic               cell_direct,
  input  logic               header_merge,
  input  logic               header_write,
  input  logic [8:0]         header_addr,
  input  logic [31:0]        header_upper,
  // granted extractor read, one cycle ahead of the bank
  input  logic               read,
  input  logic [8:0]         read_cell,
  output logic [63:0]        read_data
);

  logic        direct;
  logic        header_leg;
  logic [63:0] assembled;
  logic [63:0] store_data;
  logic        store;
  logic        access;
  logic        store_clk;
  logic        access_clk;
  logic        ram_req;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [63:0] ram_data;
  logic        ram_lower;
  logic [63:0] ram_mask;
  logic        bist_selected;
  logic        bist_compare;
  logic        bist_expect;

  // The beat itself goes to the bank whose word it is, both for the last
  // word of a cell and for cut-through beats.
  assign direct = beat_word == 3'(SLICE);

  // Assembly words
  // Word 7 completes its cell and is normally written straight from the
  // beat, so the last slice loads its words only for a deferred cell.
  logic [63:0] word [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic        load_clk;
    logic [63:0] stored;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(beat_load && direct && beat_channel == 5'(c)),
      .test_enable(scan_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      stored <= beat_data;
    end

    assign word[c] = stored;
  end

  // Channel select
  // A binary select on the channel number maps to fewer gates than a
  // one-hot AND-OR over decoded channels. Channels from CHANNELS up never
  // write a cell, so their codes are left free. A deferred write takes
  // every word from its channel's cell, also in the slice of the beat then
  // on the bus.
  assign assembled = cell_direct && direct ? beat_data : word[cell_channel];

  // Write data
  // The header update replaces the upper half of a segment's first word.
  // BIST takes its background from bit 0 alone.
  assign header_leg = header_merge || (header_write && !cell_write);

  always_comb begin
    store_data = assembled;
    if (header_leg) begin
      store_data[63:32] = header_upper;
    end
    if (bist_active) begin
      store_data[0] = bist.data;
    end
  end

  // Bank access
  // A read and a store never come together, because the grant leaves out
  // every bank that the ingress writes in the same cycle.
  assign store = cell_write || header_write;
  assign access = store || read;

  // Bank registers
  // While BIST runs they carry the sequencer's operations, a cycle late, and
  // drive the macro's BIST port as well as its functional port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req <= 1'b0;
      ram_write <= 1'b0;
    end else if (bist_active) begin
      ram_req <= bist.men && bist_select;
      ram_write <= bist.wen;
    end else begin
      ram_req <= access;
      ram_write <= store;
    end
  end

  // The BIST controls below share this gate. Their select holds it open one
  // cycle longer, so that they return to 0 even when their group is the
  // last of a run and bist_active has already fallen.
  usr_clock_gate u_access_gate (
    .clk(clk),
    .enable(access || bist_active || bist_selected),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (bist_active) begin
      ram_addr <= bist.addr;
    end else if (cell_write) begin
      ram_addr <= cell_addr;
    end else if (header_write) begin
      ram_addr <= header_addr;
    end else begin
      ram_addr <= read_cell;
    end
  end

  usr_clock_gate u_store_gate (
    .clk(clk),
    .enable(store || bist_active),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    ram_data <= store_data;
  end

  // Lower-half mask
  // A header write alone writes only the upper half of the word. Header
  // writes come to slice 0 alone, and the other slices write whole words.
  if (SLICE == 0) begin : g_header_mask
    always_ff @(posedge store_clk) begin
      ram_lower <= !header_write || cell_write;
    end
  end else begin : g_word_mask
    assign ram_lower = 1'b1;
  end

  assign ram_mask = {{32{1'b1}}, {32{ram_lower}}};

  // BIST controls
  // The select, compare and expected value move a cycle late with the
  // operations. The macro takes its BIST port while the group is selected,
  // which covers its first and last operation with a quiet cycle each side.
  // Every slice of a group loads the same values, and only the slice's own
  // gated clock keeps synthesis from merging them into one flop that would
  // drive four macros across the array.
  usr_pkg::bist_bus_t bist_port;

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_selected <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_selected <= bist_select;
      bist_compare <= bist.compare && bist_select;
      bist_expect <= bist.expect_bit;
    end
  end

  always_comb begin
    bist_port.active = bist_selected;
    bist_port.clear = bist.clear;
    bist_port.en = bist_selected;
    bist_port.men = ram_req;
    bist_port.wen = ram_write;
    bist_port.ren = !ram_write;
    bist_port.addr = ram_addr;
    bist_port.data = ram_data[0];
    bist_port.compare = bist_compare;
    bist_port.expect_bit = bist_expect;
  end

  // Bank
  usr_sram #(
    .WORDS(512),
    .WIDTH(64),
    .ADDR_BITS(9),
    .MASK_GROUPS(2)
  ) u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(ram_req),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_data),
    .wmask(ram_mask),
    .rdata(read_data),
    .bist(bist_port),
    .bist_select(bist_selected),
    .bist_fail(bist_fail)
  );

endmodule
