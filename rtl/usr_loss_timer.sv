// Loss and idle timers of the flows
//
// A free-running tick count gives the time stamp that each flow keeps in its
// window state. One bitmap marks the flows to visit: those whose timer is
// armed, and those with an unfinished-frame report or a refused segment still
// to be applied. After every tick a sweep offers each marked flow to the
// window pipeline as a scan pass, which applies what is pending, rewrites the
// flow's bit from its state and hands back a copy of that state. Expiry and
// the gap skip are worked out here from the copy, and an expire pass then
// applies the result unless the flow has changed since the copy was taken.
module usr_loss_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        tick,
  input  logic [15:0] cfg_loss_timeout,
  input  logic [15:0] cfg_idle_timeout,
  output logic [16:0] now,
  // unfinished-frame reports and refused segments
  input  logic        partial_valid,
  input  logic [7:0]  partial_flow,
  input  logic        drop_valid,
  input  logic [7:0]  drop_flow,
  input  logic [7:0]  pending_flow,
  output logic        pending,
  // results of the window pipeline
  input  logic        update,
  input  logic [7:0]  update_flow,
  input  logic        update_armed,
  input  logic        update_clear,
  input  logic        update_modified,
  // passes offered to the pipeline
  output logic        offer_valid,
  output logic        offer_expire,
  output logic [7:0]  offer_flow,
  input  logic        offer_take,
  // state copy from a scan pass, and the end of an expire pass
  input  logic        capture,
  input  logic [7:0]  capture_flow,
  input  logic [12:0] capture_expected,
  input  logic [15:0] capture_occupancy,
  input  logic [16:0] capture_stamp,
  input  logic        capture_idle,
  input  logic        expire_finished,
  // expire pass result
  output logic        expire_ok,
  output logic        expire_held,
  output logic [12:0] expire_expected,
  output logic [15:0] expire_occupancy,
  output logic [3:0]  expire_skip,
  output logic [3:0]  expire_first_slot,
  output logic [3:0]  expire_run_length
);

  logic [255:0] marked;
  logic [15:0]  group_marked;
  logic         sweep_active;
  logic         tick_seen;
  logic [7:0]   pointer;
  logic [8:0]   pointer_next;
  logic         candidate_valid;
  logic [7:0]   candidate_flow;

  // Tick count
  // The count and the stamps have 17 bits so that a timeout of 65536 ticks
  // (register value 0) still compares without wrapping.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (tick) begin
      now <= now + 1'b1;
    end
  end

  // Marks arriving in flight
  // A report or refusal that arrives while a transaction of its flow is in
  // the read or update stage was not seen by it, so the bit that the
  // transaction writes back must keep it. A report is dropped when the
  // transaction moved E, since it described the frame before that release.
  function automatic logic report_for(input logic [7:0] flow);
    return partial_valid && partial_flow == flow;
  endfunction

  function automatic logic refusal_for(input logic [7:0] flow);
    return drop_valid && drop_flow == flow;
  endfunction

  logic read_report;
  logic read_refusal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_report <= 1'b0;
      read_refusal <= 1'b0;
    end else begin
      read_report <= report_for(pending_flow);
      read_refusal <= refusal_for(pending_flow);
    end
  end

  // Pipeline results, one cycle late
  // They reach the bitmap a cycle after the window update, which keeps the
  // 256-way decode off the update path.
  logic       late_update;
  logic [7:0] late_flow;
  logic       late_armed;
  logic       late_clear;
  logic       late_report;
  logic       late_refusal;
  logic       late_modified;
  logic       late_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_update <= 1'b0;
      late_flow <= '0;
      late_armed <= 1'b0;
      late_clear <= 1'b0;
      late_report <= 1'b0;
      late_refusal <= 1'b0;
      late_modified <= 1'b0;
    end else begin
      late_update <= update && !clear;
      late_flow <= update_flow;
      late_armed <= update_armed;
      late_clear <= update_clear;
      late_report <= read_report || report_for(update_flow);
      late_refusal <= read_refusal || refusal_for(update_flow);
      late_modified <= update_modified;
    end
  end

  assign late_value = late_armed || (late_report && !late_clear) || late_refusal;

  // Bitmap
  // A mark in the same cycle as the rewrite is newer, so it stays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= '0;
    end else if (clear) begin
      marked <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (report_for(8'(i)) || refusal_for(8'(i))) begin
          marked[i] <= 1'b1;
        end else if (late_update && late_flow == 8'(i)) begin
          marked[i] <= late_value;
        end
      end
    end
  end

  assign pending = late_update && late_flow == pending_flow ? late_value : marked[pending_flow];

  // Sweep over the marked flows
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_marked[g] = |marked[16 * g +: 16];
    end
  end

  assign pointer_next = group_marked[pointer[7:4]] ? {1'b0, pointer} + 9'd1 : {1'b0, pointer[7:4], 4'h0} + 9'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      tick_seen <= 1'b0;
      pointer <= '0;
      candidate_valid <= 1'b0;
      candidate_flow <= '0;
    end else if (clear) begin
      sweep_active <= 1'b0;
      tick_seen <= 1'b0;
      pointer <= '0;
      candidate_valid <= 1'b0;
      candidate_flow <= '0;
    end else begin
      if (!sweep_active && tick_seen) begin
        sweep_active <= 1'b1;
        tick_seen <= tick;
      end else if (tick) begin
        tick_seen <= 1'b1;
      end

      if (sweep_active && (!candidate_valid || (offer_take && !offer_expire))) begin
        candidate_valid <= marked[pointer];
        candidate_flow <= pointer;
        pointer <= pointer_next[7:0];
        if (pointer_next[8]) begin
          sweep_active <= 1'b0;
        end
      end else if (offer_take && !offer_expire) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // Expiry check and gap skip
  // A copy moves through a check stage and, once expired, a skip stage to the
  // expire pass. It carries a watch that any later change of its flow clears.
  // Only one expiry is worked on at a time. The sweep waits meanwhile, and
  // only a scan pass already in flight can find another expired flow, which
  // is then left for the next sweep.
  logic        check_valid;
  logic [7:0]  check_flow;
  logic [12:0] check_expected;
  logic [15:0] check_occupancy;
  logic [16:0] check_stamp;
  logic        check_idle;
  logic [16:0] limit;
  logic        expired;
  logic        skip_valid;
  logic        skip_watch;
  logic [7:0]  skip_flow;
  logic [12:0] skip_expected;
  logic [15:0] waiting;
  logic [15:0] waiting_lowest;
  logic [16:0] waiting_carried;
  logic [4:0]  skip;
  logic [4:0]  skip_end;
  logic [15:0] rest;
  logic        expire_pending;
  logic        expire_taken;
  logic        expire_watch;
  logic [7:0]  expire_flow;
  logic        busy;

  always_comb begin
    if (check_idle) begin
      limit = {cfg_idle_timeout == 16'd0, cfg_idle_timeout};
    end else begin
      limit = {cfg_loss_timeout == 16'd0, cfg_loss_timeout};
    end
  end

  assign expired = 17'(now - check_stamp) >= limit;
  assign busy = skip_valid || expire_pending || expire_taken;

  // Adding the lowest held bit clears the first run of held segments and sets
  // the bit just past it, where the window will start after the skip.
  assign waiting_lowest = waiting & (~waiting + 16'd1);
  assign waiting_carried = {1'b0, waiting} + {1'b0, waiting_lowest};
  assign rest = waiting & waiting_carried[15:0];

  always_comb begin
    skip = '0;
    skip_end = '0;
    for (int i = 16; i >= 0; i--) begin
      if (i < 16 && waiting[i]) begin
        skip = 5'(i);
      end
      if (waiting_carried[i] && (i == 16 || !waiting[i])) begin
        skip_end = 5'(i);
      end
    end
  end

  function automatic logic touched(input logic [7:0] flow);
    return late_update && late_modified && late_flow == flow;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_flow <= '0;
      check_expected <= '0;
      check_occupancy <= '0;
      check_stamp <= '0;
      check_idle <= 1'b0;
      skip_valid <= 1'b0;
      skip_watch <= 1'b0;
      skip_flow <= '0;
      skip_expected <= '0;
      waiting <= '0;
      expire_pending <= 1'b0;
      expire_taken <= 1'b0;
      expire_watch <= 1'b0;
      expire_flow <= '0;
      expire_held <= 1'b0;
      expire_expected <= '0;
      expire_occupancy <= '0;
      expire_skip <= '0;
      expire_first_slot <= '0;
      expire_run_length <= '0;
    end else if (clear) begin
      check_valid <= 1'b0;
      skip_valid <= 1'b0;
      expire_pending <= 1'b0;
      expire_taken <= 1'b0;
    end else begin
      // Check
      check_valid <= capture;
      check_flow <= capture_flow;
      check_expected <= capture_expected;
      check_occupancy <= capture_occupancy;
      check_stamp <= capture_stamp;
      check_idle <= capture_idle;

      // Skip
      if (check_valid && expired && !busy) begin
        skip_valid <= 1'b1;
        skip_watch <= !touched(check_flow);
        skip_flow <= check_flow;
        skip_expected <= check_expected;
        waiting <= (check_occupancy >> check_expected[3:0]) | (check_occupancy << (5'd16 - {1'b0, check_expected[3:0]}));
      end else begin
        skip_valid <= 1'b0;
      end

      // Expire pass
      if (skip_valid) begin
        expire_pending <= 1'b1;
        expire_watch <= skip_watch && !touched(skip_flow);
        expire_flow <= skip_flow;
        expire_held <= waiting != 16'd0;
        expire_expected <= skip_expected + 13'(skip_end);
        expire_occupancy <= (rest << skip_expected[3:0]) | (rest >> (5'd16 - {1'b0, skip_expected[3:0]}));
        expire_skip <= skip[3:0];
        expire_first_slot <= skip_expected[3:0] + skip[3:0];
        expire_run_length <= 4'(skip_end - skip);
      end else begin
        if (touched(expire_flow)) begin
          expire_watch <= 1'b0;
        end
        if (offer_take && offer_expire) begin
          expire_pending <= 1'b0;
          expire_taken <= 1'b1;
        end
        if (expire_finished) begin
          expire_taken <= 1'b0;
        end
      end
    end
  end

  assign expire_ok = expire_watch && !touched(expire_flow);

  // Offers
  assign offer_valid = expire_pending || (candidate_valid && !busy);
  assign offer_expire = expire_pending;
  assign offer_flow = expire_pending ? expire_flow : candidate_flow;

endmodule
