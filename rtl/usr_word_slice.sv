// One payload bank with word SLICE of every channel's assembly cell
module usr_word_slice #(
  parameter int CHANNELS = 16,
  parameter int SLICE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bist_active,
  input  logic               init_active,
  input  logic [8:0]         init_addr,
  input  usr_pkg::bist_bus_t bist,
  input  logic               bist_select,
  output logic               bist_fail,
  // beat broadcast
  input  logic [63:0]        beat_data,
  input  logic [4:0]         beat_channel,
  input  logic [2:0]         beat_word,
  input  logic               beat_load,
  // writes to this bank
  input  logic               cell_write,
  input  logic [8:0]         cell_addr,
  input  logic               header_merge,
  input  logic               header_write,
  input  logic [8:0]         header_addr,
  input  logic [31:0]        header_upper,
  // extractor read
  input  logic               read,
  input  logic [8:0]         read_cell,
  output logic               busy,
  output logic [63:0]        read_data
);

  logic        direct;
  logic [63:0] assembled;
  logic [63:0] store_data;
  logic        store;
  logic        store_clk;
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        write_upper_only;
  logic [63:0] write_mask;

  // The beat itself goes to the bank whose word it is, both for the last
  // word of a cell and for cut-through beats.
  assign direct = beat_word == 3'(SLICE);

  // Assembly words
  // Word 7 always completes its cell and is written straight from the beat,
  // so the last slice keeps no assembly words at all.
  if (SLICE < 7) begin : g_assembly
    logic [63:0] word [CHANNELS];
    logic [CHANNELS-1:0] select;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      logic        load_clk;
      logic [63:0] stored;

      usr_clock_gate u_gate (
        .clk(clk),
        .enable(beat_load && beat_word == 3'(SLICE) && beat_channel == 5'(c)),
        .test_enable(scan_en),
        .gated_clk(load_clk)
      );

      always_ff @(posedge load_clk) begin
        stored <= beat_data;
      end

      assign word[c] = stored;

      assign select[c] = beat_channel == 5'(c);
    end

    // Channel select
    always_comb begin
      assembled = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        assembled = assembled | ({64{select[c]}} & word[c]);
      end
    end
  end else begin : g_no_assembly
    assign assembled = '0;
  end

  // The sweep clears the banks.
  always_comb begin
    if (init_active) begin
      store_data = '0;
    end else if (direct) begin
      store_data = beat_data;
    end else begin
      store_data = assembled;
    end
    if (header_merge || (header_write && !cell_write)) begin
      store_data[63:32] = header_upper;
    end
  end

  // Write register
  assign store = !bist_active && (init_active || cell_write || header_write);

  usr_clock_gate u_store_gate (
    .clk(clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  always_ff @(posedge store_clk) begin
    write_data <= store_data;
    write_upper_only <= header_write && !cell_write && !init_active;
    if (init_active) begin
      write_addr <= init_addr;
    end else if (cell_write) begin
      write_addr <= cell_addr;
    end else begin
      write_addr <= header_addr;
    end
  end

  assign write_mask = write_upper_only ? {{32{1'b1}}, {32{1'b0}}} : {64{1'b1}};
  assign busy = write_valid;

  // Bank
  usr_sram #(
    .WORDS(512),
    .WIDTH(64),
    .ADDR_BITS(9)
  ) u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(!bist_active && (write_valid || read)),
    .write(write_valid),
    .addr(write_valid ? write_addr : read_cell),
    .wdata(write_data),
    .wmask(write_mask),
    .rdata(read_data),
    .bist(bist),
    .bist_select(bist_select),
    .bist_fail(bist_fail)
  );

endmodule
