// Reset synchroniser, asynchronous assert and two-flop release
module usr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test_mode the domain takes the pin directly, because these two flops
  // sit in a scan chain and a shifted 0 would otherwise clear the domain.
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
