// Test access port
//
// An IEEE 1149.1 controller with reg_clk as TCK and the register domain
// reset in place of TRST, in which every data register shares one 32-bit
// shift register. Unlike the standard, we launch tap_tdo from a register on
// the rising edge, because a falling-edge launch leaves too little of the
// port output budget. BIST is started by a request level, and its status
// comes back from the core domain as held words qualified by a synchronised
// done.
module usr_tap (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       tap_tms,
  input  logic                       tap_tdi,
  output logic                       tap_tdo,
  output logic                       bist_start,
  input  logic                       bist_done,
  input  logic                       bist_fail,
  input  logic [usr_pkg::MACROS-1:0] bist_fail_vector
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CONTROL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  // Version 1, part number 0x0A51, manufacturer field zero
  localparam logic [31:0] IDCODE_VALUE = 32'h10A5_1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [31:0] dr_capture;
  logic [4:0]  dr_msb;
  logic        dr_load;
  logic        dr_clk;
  logic        status_rst_n;
  logic        done_sync;
  logic [15:0] bist_status;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // BIST status from the core domain
  // The core reset clears done and the result at once, so it clears the
  // synchronised done at once too, through its reg_clk copy. Otherwise the
  // status would read done and no failure for two cycles.
  assign status_rst_n = rst_n && core_rst_n;

  usr_sync u_done_sync (
    .clk(clk),
    .rst_n(status_rst_n),
    .d(bist_done),
    .q(done_sync)
  );

  assign bist_status = done_sync ? {1'b0, bist_fail_vector, bist_fail, 1'b1} : 16'd0;

  // Data registers
  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_msb = 5'd31;
        dr_capture = IDCODE_VALUE;
      end
      IR_BIST_CONTROL: begin
        dr_msb = 5'd3;
        dr_capture = {31'd0, bist_start};
      end
      IR_BIST_STATUS: begin
        dr_msb = 5'd15;
        dr_capture = {16'd0, bist_status};
      end
      default: begin
        dr_msb = 5'd0;
        dr_capture = 32'd0;
      end
    endcase
  end

  // TDI enters at the top bit of the selected register.
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift_next = dr_shift >> 1;
      dr_shift_next[dr_msb] = tap_tdi;
    end
  end

  assign dr_load = (state == CAPTURE_DR) || (state == SHIFT_DR);

  usr_clock_gate u_dr_gate (
    .clk(clk),
    .enable(dr_load),
    .test_enable(scan_en),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // BIST start request
  // A level rather than a toggle, so that a reset of either domain alone
  // cannot look like a new request. A run needs a 0 written before the next 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_BIST_CONTROL)) begin
      bist_start <= dr_shift[0];
    end
  end

  // Test data out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state_next == SHIFT_IR) begin
      tap_tdo <= ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tap_tdo <= dr_shift_next[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
