// SRAM macro of the kit with a read data bit that can be held at 0
//
// The netlist checks put this wrapper in place of each macro instance, with
// the instance's own INDEX. +broken_macro=INDEX and +broken_bit=BIT then make
// that one macro return BIT stuck at 0, so that BIST must report it.
module usr_macro_fault #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9,
  parameter int INDEX = 0
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]     A_DIN,
  input  wire                 A_DLY,
  output wire [WIDTH-1:0]     A_DOUT,
  input  wire [WIDTH-1:0]     A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]     A_BIST_DIN,
  input  wire [WIDTH-1:0]     A_BIST_BM
);

  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] stuck_mask;

  initial begin
    int broken;
    int broken_bit;
    stuck_mask = '0;
    broken_bit = 0;
    if ($value$plusargs("broken_macro=%d", broken) && broken == INDEX) begin
      void'($value$plusargs("broken_bit=%d", broken_bit));
      stuck_mask[broken_bit % WIDTH] = 1'b1;
      $display("macro %0d returns read data bit %0d stuck at 0", INDEX, broken_bit % WIDTH);
    end
  end

  assign A_DOUT = macro_dout & ~stuck_mask;

  if (WORDS == 512 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(A_CLK),
      .A_MEN(A_MEN),
      .A_WEN(A_WEN),
      .A_REN(A_REN),
      .A_ADDR(A_ADDR),
      .A_DIN(A_DIN),
      .A_DLY(A_DLY),
      .A_DOUT(macro_dout),
      .A_BM(A_BM),
      .A_BIST_CLK(A_BIST_CLK),
      .A_BIST_EN(A_BIST_EN),
      .A_BIST_MEN(A_BIST_MEN),
      .A_BIST_WEN(A_BIST_WEN),
      .A_BIST_REN(A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR),
      .A_BIST_DIN(A_BIST_DIN),
      .A_BIST_BM(A_BIST_BM)
    );
  end else if (WORDS == 256 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(A_CLK),
      .A_MEN(A_MEN),
      .A_WEN(A_WEN),
      .A_REN(A_REN),
      .A_ADDR(A_ADDR),
      .A_DIN(A_DIN),
      .A_DLY(A_DLY),
      .A_DOUT(macro_dout),
      .A_BM(A_BM),
      .A_BIST_CLK(A_BIST_CLK),
      .A_BIST_EN(A_BIST_EN),
      .A_BIST_MEN(A_BIST_MEN),
      .A_BIST_WEN(A_BIST_WEN),
      .A_BIST_REN(A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR),
      .A_BIST_DIN(A_BIST_DIN),
      .A_BIST_BM(A_BIST_BM)
    );
  end else if (WORDS == 512 && WIDTH == 16) begin : g_macro
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(A_CLK),
      .A_MEN(A_MEN),
      .A_WEN(A_WEN),
      .A_REN(A_REN),
      .A_ADDR(A_ADDR),
      .A_DIN(A_DIN),
      .A_DLY(A_DLY),
      .A_DOUT(macro_dout),
      .A_BM(A_BM),
      .A_BIST_CLK(A_BIST_CLK),
      .A_BIST_EN(A_BIST_EN),
      .A_BIST_MEN(A_BIST_MEN),
      .A_BIST_WEN(A_BIST_WEN),
      .A_BIST_REN(A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR),
      .A_BIST_DIN(A_BIST_DIN),
      .A_BIST_BM(A_BIST_BM)
    );
  end else begin : g_macro
    $error("usr_macro_fault has no model of %0d x %0d bits", WORDS, WIDTH);
  end

endmodule
