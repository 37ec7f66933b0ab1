// Memory sweep after core reset and after BIST
module usr_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_busy,
  output logic       init_active,
  output logic [8:0] init_addr
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= '0;
    end else if (bist_busy) begin
      init_active <= 1'b1;
      init_addr <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_active <= 1'b0;
      end
    end
  end

endmodule
