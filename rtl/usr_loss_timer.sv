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
  input  logic        scan_en,
  input  logic        clear,
  input  logic [7:0]  clear_flow,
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
  output logic [7:0]  offer_next_flow,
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
  logic         candidate_load;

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
  // A mark in the same cycle as the rewrite is newer, so it stays. Each
  // port's flow is decoded in two halves and a bit is picked by one gate of
  // each pair. During the memory sweep the rewrite port clears the flow
  // under the sweep address instead, so the bits need no clear of their own.
  logic [15:0] report_high;
  logic [15:0] report_low;
  logic [15:0] refusal_high;
  logic [15:0] refusal_low;
  logic [15:0] rewrite_high;
  logic [15:0] rewrite_low;
  logic [7:0]  rewrite_flow;
  logic        rewrite_value;

  assign rewrite_flow = clear ? clear_flow : late_flow;
  assign rewrite_value = !clear && late_value;

  always_comb begin
    report_high = partial_valid && !clear ? 16'd1 << partial_flow[7:4] : '0;
    report_low = 16'd1 << partial_flow[3:0];
    refusal_high = drop_valid && !clear ? 16'd1 << drop_flow[7:4] : '0;
    refusal_low = 16'd1 << drop_flow[3:0];
    rewrite_high = late_update || clear ? 16'd1 << rewrite_flow[7:4] : '0;
    rewrite_low = 16'd1 << rewrite_flow[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        for (int b = 0; b < 16; b++) begin
          if ((report_high[g] && report_low[b]) || (refusal_high[g] && refusal_low[b])) begin
            marked[16 * g + b] <= 1'b1;
          end else if (rewrite_high[g] && rewrite_low[b]) begin
            marked[16 * g + b] <= rewrite_value;
          end
        end
      end
    end
  end

  // Only a scan pass asks for its flow's bit, and a scan pass is always the
  // candidate's. So the candidate's bit is followed in a register of its own
  // by the bitmap's own rule, and handed on to the read stage, instead of a
  // 256-way select on the read stage's flow.
  function automatic logic mark_next(input logic [7:0] flow, input logic value);
    if (report_for(flow) || refusal_for(flow)) begin
      return 1'b1;
    end else if (late_update && late_flow == flow) begin
      return late_value;
    end
    return value;
  endfunction

  logic candidate_marked;
  logic read_marked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_marked <= 1'b0;
      read_marked <= 1'b0;
    end else if (clear) begin
      candidate_marked <= 1'b0;
      read_marked <= 1'b0;
    end else begin
      candidate_marked <= candidate_load ? mark_next(pointer, marked[pointer]) : mark_next(candidate_flow, candidate_marked);
      read_marked <= mark_next(candidate_flow, candidate_marked);
    end
  end

  assign pending = late_update && late_flow == pending_flow ? late_value : read_marked;

  // Sweep over the marked flows
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_marked[g] = |marked[16 * g +: 16];
    end
  end

  assign candidate_load = sweep_active && (!candidate_valid || (offer_take && !offer_expire));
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

      if (candidate_load) begin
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
  logic [8:0]  skip_high_plus;
  logic [4:0]  skip_low_end;
  logic [15:0] waiting;
  logic [16:0] age;
  logic [16:0] held_seen;
  logic [16:0] first_run;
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

  // The flow maps for area, which makes a ripple chain of every adder, so
  // the age and its compare use a carry tree of log depth.
  function automatic logic [17:0] add(input logic [16:0] a, input logic [16:0] b, input logic carry_in);
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    logic [16:0] half_sum;

    half_sum = a ^ b;
    generate_bits = a & b;
    generate_bits[0] = generate_bits[0] || (half_sum[0] && carry_in);
    propagate_bits = half_sum;
    for (int distance = 1; distance < 17; distance = 2 * distance) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << distance));
      propagate_bits = propagate_bits & (propagate_bits << distance);
    end
    return {generate_bits[16], half_sum ^ {generate_bits[15:0], carry_in}};
  endfunction

  logic [17:0] margin;

  assign age = 17'(add(now, ~check_stamp, 1'b1));
  assign margin = add(age, ~limit, 1'b1);
  assign expired = margin[17];
  assign busy = skip_valid || expire_pending || expire_taken;

  // First run of held segments
  // Bits below the first held one pass, so a prefix AND from bit 0 marks the
  // first run. The window starts again just past it, and the rest stays held.
  always_comb begin
    logic [16:0] passing;

    held_seen = {1'b0, waiting};
    for (int distance = 1; distance < 17; distance = 2 * distance) begin
      held_seen = held_seen | (held_seen << distance);
    end
    passing = {1'b0, waiting} | ~held_seen;
    for (int distance = 1; distance < 17; distance = 2 * distance) begin
      passing = passing & ((passing << distance) | 17'((1 << distance) - 1));
    end
    first_run = held_seen & passing;
  end

  assign rest = waiting & ~first_run[15:0];
  assign skip_low_end = {1'b0, skip_expected[3:0]} + skip_end;

  always_comb begin
    skip = '0;
    skip_end = '0;
    for (int i = 0; i < 16; i++) begin
      if (waiting[i] && (i == 0 || !held_seen[i - 1])) begin
        skip = skip | 5'(i);
      end
    end
    for (int i = 1; i < 17; i++) begin
      if (first_run[i - 1] && !first_run[i]) begin
        skip_end = skip_end | 5'(i);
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
      expire_pending <= 1'b0;
      expire_taken <= 1'b0;
      expire_watch <= 1'b0;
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
      skip_valid <= check_valid && expired && !busy;
      skip_watch <= !touched(check_flow);

      // Expire pass
      if (skip_valid) begin
        expire_pending <= 1'b1;
        expire_watch <= skip_watch && !touched(skip_flow);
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

  // The skip stage follows the check stage in every cycle and is read only
  // in the cycle after an expired check.
  always_ff @(posedge clk) begin
    skip_flow <= check_flow;
    skip_expected <= check_expected;
    skip_high_plus <= check_expected[12:4] + 9'd1;
    waiting <= (check_occupancy >> check_expected[3:0]) | (check_occupancy << (5'd16 - {1'b0, check_expected[3:0]}));
  end

  // The expire pass's result is held until the pass is taken.
  logic expire_clk;

  usr_clock_gate u_expire_gate (
    .clk(clk),
    .enable(skip_valid),
    .test_enable(scan_en),
    .gated_clk(expire_clk)
  );

  always_ff @(posedge expire_clk or negedge rst_n) begin
    if (!rst_n) begin
      expire_flow <= '0;
      expire_held <= 1'b0;
      expire_expected <= '0;
      expire_occupancy <= '0;
      expire_skip <= '0;
      expire_first_slot <= '0;
      expire_run_length <= '0;
    end else begin
      expire_flow <= skip_flow;
      expire_held <= waiting != 16'd0;
      expire_expected <= {skip_low_end[4] ? skip_high_plus : skip_expected[12:4], skip_low_end[3:0]};
      expire_occupancy <= (rest << skip_expected[3:0]) | (rest >> (5'd16 - {1'b0, skip_expected[3:0]}));
      expire_skip <= skip[3:0];
      expire_first_slot <= skip_expected[3:0] + skip[3:0];
      expire_run_length <= 4'(skip_end - skip);
    end
  end

  assign expire_ok = expire_watch && !touched(expire_flow);

  // Offers
  // The flow of the next cycle's offer is handed out a cycle ahead, so that
  // the window manager can register it for its cache compare.
  logic       expire_next;
  logic [7:0] offer_next;

  assign expire_next = skip_valid || (expire_pending && !(offer_take && offer_expire));

  always_comb begin
    if (skip_valid) begin
      offer_next = skip_flow;
    end else if (expire_next) begin
      offer_next = expire_flow;
    end else if (candidate_load) begin
      offer_next = pointer;
    end else begin
      offer_next = candidate_flow;
    end
  end

  assign offer_next_flow = clear ? '0 : offer_next;

  assign offer_valid = expire_pending || (candidate_valid && !busy);
  assign offer_expire = expire_pending;

endmodule
