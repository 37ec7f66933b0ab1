// Memory BIST sequencer
//
// We run March C- through the BIST ports of the macros, one group at a time,
// so that at most four macros are active at once. Each group runs at its own
// depth, and its A_BIST_EN is raised and lowered with A_MEN and A_BIST_MEN
// held low for a cycle on each side of the change, as the macro datasheet
// requires. The collars compare the read data and keep sticky flags, which are
// captured here when the run ends. A run starts on a rising edge of the
// request level from the test access port.
module usr_mbist (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start_request,
  input  logic [usr_pkg::MACROS-1:0] macro_fail,
  output usr_pkg::bist_bus_t         bist,
  output logic [usr_pkg::MACROS-1:0] bist_select,
  output logic                       active_set,
  output logic                       active_clear,
  output logic                       busy,
  output logic                       done,
  output logic                       fail,
  output logic [usr_pkg::MACROS-1:0] fail_vector
);

  import usr_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    QUIET,
    CLEAR,
    SELECT,
    ENTER,
    RUN,
    LEAVE,
    EXIT,
    DRAIN,
    FINISH
  } state_t;

  // Macro order: payload 0 to 7, slot 0, slot 1, window state, extractor
  // state, links. Groups 0 to 2 are 512 words deep, group 3 is 256.
  localparam logic [MACROS-1:0] GROUP0 = 13'h000F;
  localparam logic [MACROS-1:0] GROUP1 = 13'h00F0;
  localparam logic [MACROS-1:0] GROUP2 = 13'h1300;
  localparam logic [MACROS-1:0] GROUP3 = 13'h0C00;

  state_t            state;
  logic [1:0]        group;
  logic [2:0]        element;
  logic              phase;
  logic [8:0]        address;
  logic              start_sync;
  logic              start_seen;
  logic [2:0]        start_armed;
  logic              start;
  logic [8:0]        depth_last;
  logic              element_down;
  logic              next_element_down;
  logic              two_ops;
  logic              step_done;
  logic              address_last;
  logic              op_read;
  logic              op_write;
  logic              read_value;
  logic              write_value;
  logic [MACROS-1:0] group_select;
  logic              read_expect;
  logic              read_stage;
  logic              expect_stage;

  // Start request
  usr_sync u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_armed <= '0;
    end else begin
      start_seen <= start_sync;
      start_armed <= {start_armed[1:0], 1'b1};
    end
  end

  // The request can already be high when the core domain leaves a reset of
  // its own, so no edge is taken until the synchroniser has settled.
  assign start = start_armed[2] && start_sync && !start_seen;

  // March C- decode
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign depth_last = (group == 2'd3) ? 9'd255 : 9'd511;
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign next_element_down = (element == 3'd2) || (element == 3'd3);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign step_done = !two_ops || phase;
  assign address_last = element_down ? (address == 9'd0) : (address == depth_last);
  assign op_read = (element == 3'd5) || (two_ops && !phase);
  assign op_write = !op_read;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  always_comb begin
    case (group)
      2'd0: group_select = GROUP0;
      2'd1: group_select = GROUP1;
      2'd2: group_select = GROUP2;
      default: group_select = GROUP3;
    endcase
  end

  // Sequencer
  // Busy is a flop of its own, equal to a state other than IDLE, because it
  // reaches the sweep counter of every unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_vector <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= QUIET;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // One cycle for the segment input to close before the macros are taken
        QUIET: begin
          state <= CLEAR;
        end

        CLEAR: begin
          group <= 2'd0;
          state <= SELECT;
        end

        SELECT: begin
          element <= 3'd0;
          phase <= 1'b0;
          address <= 9'd0;
          state <= ENTER;
        end

        ENTER: begin
          state <= RUN;
        end

        RUN: begin
          if (two_ops) begin
            phase <= !phase;
          end
          if (step_done) begin
            if (!address_last) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              state <= LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= next_element_down ? depth_last : 9'd0;
            end
          end
        end

        LEAVE: begin
          state <= EXIT;
        end

        EXIT: begin
          if (group == 2'd3) begin
            state <= DRAIN;
          end else begin
            group <= group + 2'd1;
            state <= SELECT;
          end
        end

        DRAIN: begin
          state <= FINISH;
        end

        FINISH: begin
          done <= 1'b1;
          fail <= |macro_fail;
          fail_vector <= macro_fail;
          state <= IDLE;
          busy <= 1'b0;
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // Bus register
  // The bus runs one cycle behind the sequencer state, so every pin of the
  // macros is driven from a flop. Read compares follow two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
      bist_select <= '0;
      read_expect <= 1'b0;
      read_stage <= 1'b0;
      expect_stage <= 1'b0;
      active_set <= 1'b0;
      active_clear <= 1'b0;
    end else begin
      bist.active <= (state != IDLE) && (state != QUIET) && (state != DRAIN) && (state != FINISH);
      bist.clear <= (state == CLEAR);
      bist.en <= (state == ENTER) || (state == RUN) || (state == LEAVE);
      bist.men <= (state == RUN);
      bist.wen <= (state == RUN) && op_write;
      bist.ren <= (state == RUN) && op_read;
      bist.addr <= address;
      bist.data <= write_value;
      read_expect <= read_value;
      read_stage <= bist.men && bist.ren;
      expect_stage <= read_expect;
      bist.compare <= read_stage;
      bist.expect_bit <= expect_stage;
      if ((state == SELECT) || (state == ENTER) || (state == RUN) || (state == LEAVE) || (state == EXIT)) begin
        bist_select <= group_select;
      end else begin
        bist_select <= '0;
      end
      // A cycle ahead of each change of bist.active, for its copies
      active_set <= (state == QUIET);
      active_clear <= (state == EXIT) && (group == 2'd3);
    end
  end

endmodule
