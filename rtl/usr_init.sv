// Memory sweep after core reset and after BIST, with copies of bist_active
module usr_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_busy,
  input  logic       bist_active_set,
  input  logic       bist_active_clear,
  output logic       init_active,
  output logic [8:0] init_addr,
  output logic       bist_active,
  output logic       clear
);

  // Sweep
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

  // BIST state
  // The set and clear come a cycle ahead from the sequencer, so this flop
  // follows its bist_active exactly. It is written as one expression,
  // because as an if-else chain it becomes a flop with an enable and
  // synthesis merges the copies of every unit back into one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_active_set || (bist_active && !bist_active_clear);
    end
  end

  // Sweep or BIST
  // This is init_active || bist_active from a flop of its own, built from
  // the next values of both. A unit that idles on either then starts its
  // widest fan-out at a flop rather than at an OR of two distant ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= bist_busy || (init_active && init_addr != 9'd511)
               || bist_active_set || (bist_active && !bist_active_clear);
    end
  end

endmodule
