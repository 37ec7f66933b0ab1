// BIST compare of one macro with a sticky fail flag
module usr_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             compare,
  input  logic             expect_bit,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic mismatch;

  // The background is solid, so a word matches when all its bits are equal
  // to the expected bit.
  assign mismatch = expect_bit ? !(&rdata) : |rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
