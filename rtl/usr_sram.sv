// Single-port SRAM macro with its read register, scan bypass and BIST collar
//
// The functional port drives the macro pins directly, and the read register
// at the macro output loads A_DOUT in the cycle after a read, so read data
// appears two cycles after the request and is held until the next read.
// In test_mode we switch the macro off and let the read register capture an
// XOR fold of the macro inputs, so scan observes the logic driving the
// address, data, mask and control pins. While BIST owns the macros the
// functional enable is held low and the collar checks the read register
// against the expected background.
module usr_sram #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter int MASK_GROUPS = WIDTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 req,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,
  input  logic [WIDTH-1:0]     wmask,
  output logic [WIDTH-1:0]     rdata,
  input  usr_pkg::bist_bus_t   bist,
  input  logic                 bist_select,
  output logic                 bist_fail
);

  localparam int FOLD_BITS = ADDR_BITS + WIDTH + MASK_GROUPS + 2;
  localparam int GROUP_BITS = WIDTH / MASK_GROUPS;

  logic                   memory_enable;
  logic                   read_enable;
  logic                   bist_enable;
  logic                   bist_memory_enable;
  logic [ADDR_BITS-1:0]   bist_addr;
  logic [WIDTH-1:0]       bist_wdata;
  logic [WIDTH-1:0]       bist_wmask;
  logic                   read_pending;
  logic [WIDTH-1:0]       macro_rdata;
  logic [MASK_GROUPS-1:0] mask_groups;
  logic [FOLD_BITS-1:0]   fold_inputs;
  logic [WIDTH-1:0]       bypass;
  logic                   rdata_clk;

  // Macro controls
  assign memory_enable = req & ~test_mode & ~bist.active;
  assign read_enable = ~write;
  assign bist_enable = bist.en & bist_select;
  assign bist_memory_enable = bist.men & bist_select & ~test_mode;
  assign bist_addr = bist.addr[ADDR_BITS-1:0];
  assign bist_wdata = {WIDTH{bist.data}};
  assign bist_wmask = {WIDTH{1'b1}};

  // Macro
  if (WORDS == 512 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(memory_enable),
      .A_WEN(write),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM(wmask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_enable),
      .A_BIST_MEN(bist_memory_enable),
      .A_BIST_WEN(bist.wen),
      .A_BIST_REN(bist.ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_wdata),
      .A_BIST_BM(bist_wmask)
    );
  end else if (WORDS == 256 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(memory_enable),
      .A_WEN(write),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM(wmask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_enable),
      .A_BIST_MEN(bist_memory_enable),
      .A_BIST_WEN(bist.wen),
      .A_BIST_REN(bist.ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_wdata),
      .A_BIST_BM(bist_wmask)
    );
  end else if (WORDS == 512 && WIDTH == 16) begin : g_macro
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(memory_enable),
      .A_WEN(write),
      .A_REN(read_enable),
      .A_ADDR(addr),
      .A_DIN(wdata),
      .A_DLY(1'b1),
      .A_DOUT(macro_rdata),
      .A_BM(wmask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_enable),
      .A_BIST_MEN(bist_memory_enable),
      .A_BIST_WEN(bist.wen),
      .A_BIST_REN(bist.ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_wdata),
      .A_BIST_BM(bist_wmask)
    );
  end else begin : g_macro
    $error("usr_sram has no macro of %0d x %0d bits", WORDS, WIDTH);
  end

  // Read pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (memory_enable & read_enable) | (bist_enable & bist_memory_enable & bist.ren);
    end
  end

  // Scan bypass
  // A mask that comes in groups of equal bits is folded in once per group,
  // since more copies of one signal would add gates and observe nothing new.
  for (genvar g = 0; g < MASK_GROUPS; g++) begin : g_mask_group
    assign mask_groups[g] = wmask[g * GROUP_BITS];
  end

  assign fold_inputs = {addr, wdata, mask_groups, write, req};

  always_comb begin
    bypass = '0;
    for (int i = 0; i < FOLD_BITS; i++) begin
      bypass[i % WIDTH] = bypass[i % WIDTH] ^ fold_inputs[i];
    end
  end

  // Read register
  // The gate is held open in test_mode, because the register captures the
  // bypass on every test clock and must shift with the chain.
  usr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(test_mode),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (test_mode) begin
      rdata <= bypass;
    end else begin
      rdata <= macro_rdata;
    end
  end

  // BIST compare
  usr_mbist_collar #(
    .WIDTH(WIDTH)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist.clear),
    .compare(bist.compare & bist_select),
    .expect_bit(bist.expect_bit),
    .rdata(rdata),
    .fail(bist_fail)
  );

endmodule
