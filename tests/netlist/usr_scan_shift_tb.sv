// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

`include "scan_chains.svh"

module usr_scan_shift_tb;

  // Bits shifted beyond the longest chain, and the period of the marker
  localparam int EXTRA_BITS = 300;
  localparam int MARKER_PERIOD = 61;
  localparam int SHIFT_PERIOD_NS = 40;

  function automatic int longest();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
  endfunction

  localparam int CYCLES = longest() + EXTRA_BITS;

  // 0011 repeated, with one bit inverted every MARKER_PERIOD bits at a place
  // that walks from chain to chain. A chain that is one flop short or long, or
  // two chains that swap, then show as a mismatch.
  function automatic bit pattern(input int chain, input int position);
    pattern = bit'(((position + chain) >> 1) & 1);
    if (position % MARKER_PERIOD == (7 * chain + 3) % MARKER_PERIOD) pattern = ~pattern;
  endfunction

  logic tester_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic tap_tdo;

  // Both clock pins carry the tester clock, and the resets are held released.
  usr dut (
    .core_clk(tester_clk),
    .core_rst_n(1'b1),
    .reg_clk(tester_clk),
    .reg_rst_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tkeep(8'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(13'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(16'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .tap_tdo(tap_tdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit observed [CHAINS][CYCLES];

  // Shift
  // scan_in changes and scan_out is read at the falling edge, half a cycle
  // away from the rising edge that shifts.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SHIFT_PERIOD_NS / 2);
      tester_clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][cycle] = scan_out[i];
        scan_in[i] = pattern(i, cycle);
      end
      #(SHIFT_PERIOD_NS / 2);
      tester_clk = 1'b1;
    end

    // Compare
    // The bit shifted in at cycle t must appear at cycle t + length. We also
    // look for every delay at which the whole stream matches, which names the
    // length the chain really has when it fails.
    begin
      int failures;
      failures = 0;
      for (int i = 0; i < CHAINS; i++) begin
        int mismatches;
        int first_mismatch;
        string delays;
        mismatches = 0;
        first_mismatch = -1;
        for (int cycle = CHAIN_LENGTH[i]; cycle < CYCLES; cycle++) begin
          if (observed[i][cycle] != (pattern(i, cycle - CHAIN_LENGTH[i]) ^ CHAIN_INVERTED[i])) begin
            if (mismatches == 0) first_mismatch = cycle;
            mismatches++;
          end
        end
        delays = "";
        for (int delay = 0; delay <= CYCLES - EXTRA_BITS / 2; delay++) begin
          bit same;
          same = 1'b1;
          for (int cycle = delay; cycle < CYCLES && same; cycle++)
            if (observed[i][cycle] != (pattern(i, cycle - delay) ^ CHAIN_INVERTED[i])) same = 1'b0;
          if (same) delays = {delays, $sformatf(" %0d", delay)};
        end
        if (delays == "") delays = " none";
        if (mismatches == 0) begin
          $display("PASS chain %0d length %0d, %0d bits compared, stream matches at delay%s", i, CHAIN_LENGTH[i],
                   CYCLES - CHAIN_LENGTH[i], delays);
        end else begin
          $display("FAIL chain %0d length %0d, %0d of %0d bits wrong, first at cycle %0d, stream matches at delay%s",
                   i, CHAIN_LENGTH[i], mismatches, CYCLES - CHAIN_LENGTH[i], first_mismatch, delays);
          failures++;
        end
      end
      $display("SCAN-SHIFT %s, %0d cycles of %0d ns", failures == 0 ? "PASS" : "FAIL", CYCLES, SHIFT_PERIOD_NS);
    end
    $finish;
  end

endmodule
