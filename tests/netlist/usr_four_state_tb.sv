// Four-state reset check of the usr control outputs
`timescale 1ns / 1ps

module usr_four_state_tb;

  localparam int SETTLE_CYCLES = 4;
  localparam int SWEEP_CYCLES = 700;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg [63:0] s_axis_tdata = 64'd0;
  reg [7:0] s_axis_tkeep = 8'd0;
  reg s_axis_tlast = 1'b0;
  reg [12:0] s_axis_tuser = 13'd0;
  reg s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [8:0] m_axis_tuser;
  wire m_axis_tvalid;
  reg m_axis_tready = 1'b1;
  reg csr_req = 1'b0;
  reg csr_write = 1'b0;
  reg [15:0] csr_addr = 16'd0;
  reg [31:0] csr_wdata = 32'd0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  reg tap_tms = 1'b1;
  reg tap_tdi = 1'b0;
  wire tap_tdo;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  usr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #4.255 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  // Watched outputs
  // Index 0 to 5 are the control outputs, 6 to 9 data outputs that are only
  // read with a valid or an acknowledge and are reported for information.
  localparam int OUTPUTS = 10;
  localparam int CONTROLS = 6;

  reg watching [OUTPUTS];
  integer unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];
  real watch_start [OUTPUTS];
  reg [63:0] last_value [OUTPUTS];

  function automatic reg [63:0] output_value(input integer index);
    case (index)
      0: output_value = {63'd0, s_axis_tready};
      1: output_value = {63'd0, m_axis_tvalid};
      2: output_value = {63'd0, m_axis_tlast};
      3: output_value = {63'd0, csr_ack};
      4: output_value = {63'd0, tap_tdo};
      5: output_value = {56'd0, scan_out};
      6: output_value = m_axis_tdata;
      7: output_value = {56'd0, m_axis_tkeep};
      8: output_value = {55'd0, m_axis_tuser};
      default: output_value = {32'd0, csr_rdata};
    endcase
  endfunction

  function automatic string output_name(input integer index);
    case (index)
      0: output_name = "s_axis_tready";
      1: output_name = "m_axis_tvalid";
      2: output_name = "m_axis_tlast";
      3: output_name = "csr_ack";
      4: output_name = "tap_tdo";
      5: output_name = "scan_out";
      6: output_name = "m_axis_tdata";
      7: output_name = "m_axis_tkeep";
      8: output_name = "m_axis_tuser";
      default: output_name = "csr_rdata";
    endcase
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      watching[i] = 1'b0;
      unknown_count[i] = 0;
      first_unknown[i] = -1.0;
      watch_start[i] = -1.0;
    end
  end

  task automatic watch(input integer index);
    watching[index] = 1'b1;
    watch_start[index] = $realtime;
  endtask

  // Samples in the middle of each clock's cycle
  task automatic sample();
    reg [63:0] value;
    for (int i = 0; i < OUTPUTS; i++) begin
      value = output_value(i);
      last_value[i] = value;
      if (watching[i] && $isunknown(value)) begin
        if (unknown_count[i] == 0) first_unknown[i] = $realtime;
        unknown_count[i] = unknown_count[i] + 1;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge reg_clk) sample();

  // Reset sequence
  integer failures;

  initial begin
    // The block starts unknown, since nothing has been reset yet.
    repeat (4) @(posedge reg_clk);

    // power-on reset of both domains
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    watch(3);
    watch(4);
    watch(9);
    repeat (3) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watch(0);
    watch(1);
    watch(2);
    watch(5);
    watch(6);
    watch(7);
    watch(8);
    $display("power-on reset released, reg_rst_n at %0.1f ns and core_rst_n at %0.1f ns", watch_start[3],
             watch_start[0]);
    repeat (SWEEP_CYCLES) @(posedge core_clk);

    // core reset alone
    #1 core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES + SWEEP_CYCLES) @(posedge core_clk);

    // register reset alone
    #1 reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES + 50) @(posedge reg_clk);

    // Report
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0) begin
        $display("%s %-14s defined from %0.1f ns to the end, last value 'h%0h", i < CONTROLS ? "PASS" : "INFO",
                 output_name(i), watch_start[i], last_value[i]);
      end else begin
        $display("%s %-14s unknown in %0d samples, first at %0.1f ns, last value 'h%0h",
                 i < CONTROLS ? "FAIL" : "INFO", output_name(i), unknown_count[i], first_unknown[i],
                 last_value[i]);
        if (i < CONTROLS) failures = failures + 1;
      end
    end
    if (s_axis_tready !== 1'b1) begin
      $display("FAIL s_axis_tready did not rise after the core reset");
      failures = failures + 1;
    end
    $display("FOUR-STATE %s at %0.1f ns", failures == 0 ? "PASS" : "FAIL", $realtime);
    $finish;
  end

endmodule
