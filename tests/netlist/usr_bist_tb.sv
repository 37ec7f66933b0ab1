// Memory BIST through the test access port, on a gate-level netlist
`timescale 1ns / 1ps

module usr_bist_tb;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CONTROL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_1001;
  localparam int READY_LIMIT = 2000;
  localparam int BIST_LIMIT = 150000;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [8:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic [7:0] scan_out;

  usr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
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
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial forever #4.255 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  longint core_cycles = 0;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  task automatic fail(input string message);
    $display("BIST-NETLIST FAIL %s", message);
    $finish;
  endtask

  // Test access port
  // TMS and TDI change on the falling edge of reg_clk, and TDO, which the
  // port launches on the rising edge, is read there too.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge reg_clk);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_pass(input bit tms);
    logic tdo;
    tap_step(tms, 1'b0, tdo);
    if (tdo !== 1'b0) fail("tap_tdo not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_reset();
    for (int step = 0; step < 5; step++) tap_pass(1'b1);
    tap_pass(1'b0);
  endtask

  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_pass(1'b1);
    if (instruction) tap_pass(1'b1);
    tap_pass(1'b0);
    tap_pass(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_pass(1'b1);
    tap_pass(1'b0);
  endtask

  task automatic select(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(instruction), captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("instruction register captured %04b", captured[3:0]));
  endtask

  // Run
  logic [31:0] value;
  longint start;

  initial begin
    repeat (4) @(posedge reg_clk);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;

    start = core_cycles;
    while (s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycles - start > READY_LIMIT) fail("s_axis_tready did not rise after reset");
    end
    $display("s_axis_tready rose %0d core cycles after reset", core_cycles - start);

    tap_reset();
    tap_shift(1'b0, 32, 32'd0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE read 0x%08h", value));

    select(IR_BIST_CONTROL);
    tap_shift(1'b0, 4, 32'd1, value);
    select(IR_BIST_STATUS);
    start = core_cycles;
    $display("BIST started at %0.1f ns", $realtime);
    do begin
      tap_shift(1'b0, 16, 32'd0, value);
      if (core_cycles - start > BIST_LIMIT) fail("BIST did not finish");
    end while (value[0] !== 1'b1);
    $display("BIST_STATUS 0x%04h after %0d core cycles", value[15:0], core_cycles - start);

    start = core_cycles;
    while (s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
      if (core_cycles - start > READY_LIMIT) fail("s_axis_tready did not rise after BIST");
    end
    $display("s_axis_tready rose %0d core cycles after done was read", core_cycles - start);
    $display("BIST-NETLIST END at %0.1f ns", $realtime);
    $finish;
  end

endmodule
