// Flow-state cache of the window manager
//
// Flow states are kept in a small fully associative set of registers, looked
// up by flow through two match ports. A miss takes a registered victim
// that is clean, unpinned and outside the window pipeline, so a fill never
// waits for a write-back. Dirty entries that nobody pins are offered for
// write-back, and the window manager reads them out through the read port in
// cycles without a transaction.
module usr_flow_cache #(
  parameter int ENTRIES = 24,
  parameter int STATE_BITS = 51,
  parameter int PORTS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  // match ports
  input  logic [7:0]            match_flow [PORTS],
  output logic [ENTRIES-1:0]    match_entry [PORTS],
  // allocation
  output logic                  victim_valid,
  output logic [ENTRIES-1:0]    victim_entry,
  input  logic                  allocate,
  input  logic [7:0]            allocate_flow,
  input  logic [ENTRIES-1:0]    busy_entries,
  // pins
  input  logic                  pin,
  input  logic [ENTRIES-1:0]    pin_entry,
  input  logic                  unpin,
  input  logic [ENTRIES-1:0]    unpin_entry,
  // state access
  input  logic [ENTRIES-1:0]    read_entry,
  output logic [STATE_BITS-1:0] read_state,
  input  logic                  write,
  input  logic [ENTRIES-1:0]    write_entry,
  input  logic [STATE_BITS-1:0] write_state,
  input  logic                  write_dirty,
  // write-back
  output logic                  writeback_valid,
  output logic [ENTRIES-1:0]    writeback_entry,
  output logic [7:0]            writeback_flow,
  input  logic                  writeback_start,
  input  logic                  writeback_written,
  input  logic [ENTRIES-1:0]    writeback_written_entry
);

  // A pin stands for a segment that is open or whose done has not yet been
  // taken. The ingress holds at most 2 x CHANNELS of those and the registers
  // between it and the cache at most six more, so five bits cover up to 12
  // channels, and an unpin only follows its own pin.
  localparam int PIN_BITS = ENTRIES > 24 ? 6 : 5;

  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    dirty;
  logic [ENTRIES-1:0]    unpinned;
  logic [7:0]            tags [ENTRIES];
  logic [PIN_BITS-1:0]   pins [ENTRIES];
  logic [STATE_BITS-1:0] states [ENTRIES];

  // Fill register
  // An allocation reaches the tag and valid flags a cycle late, which keeps
  // the issue decision off their enables. Meanwhile the filled entry matches
  // by the fill register alone, so that its old flow no longer hits.
  logic               fill_valid;
  logic [ENTRIES-1:0] fill_entry;
  logic [7:0]         fill_flow;
  logic [ENTRIES-1:0] filling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
      fill_flow <= '0;
    end else begin
      fill_valid <= allocate && !clear;
      fill_entry <= victim_entry;
      fill_flow <= allocate_flow;
    end
  end

  assign filling = fill_valid ? fill_entry : '0;

  // Match
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (filling[i]) begin
          match_entry[p][i] = fill_flow == match_flow[p];
        end else begin
          match_entry[p][i] = valid[i] && tags[i] == match_flow[p];
        end
      end
    end
  end

  // Lowest set bit, through a prefix OR of log depth, because the flow maps
  // for area and would turn x & -x into a ripple chain.
  function automatic logic [ENTRIES-1:0] above_lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits << 1;
    for (int distance = 1; distance < ENTRIES; distance = 2 * distance) begin
      seen = seen | (seen << distance);
    end
    return seen;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    return bits & ~above_lowest(bits);
  endfunction

  // Victim for the next cycle
  // Entries in the pipeline and entries that a port matches this cycle are
  // left out, because their flags do not yet show the pin or the dirty
  // write on its way. The next choice is made among the other entries, and
  // the current victim is kept while it stays a candidate and is not taken,
  // so that a lone free entry is offered in every cycle.
  logic [ENTRIES-1:0] victim_candidates;
  logic [ENTRIES-1:0] victim_others;
  logic [ENTRIES-1:0] victim_upper;
  logic [ENTRIES-1:0] victim_next;
  logic               victim_keep;
  logic [ENTRIES-1:0] rotation_mask;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      unpinned[i] = pins[i] == '0;
    end
  end

  assign victim_candidates = (~valid | (~dirty & unpinned)) & ~busy_entries & ~filling;
  assign victim_others = victim_candidates & ~victim_entry;
  assign victim_keep = victim_valid && |(victim_entry & victim_candidates);
  assign victim_upper = victim_others & rotation_mask;
  assign victim_next = |victim_upper ? lowest(victim_upper) : lowest(victim_others);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
      victim_entry <= '0;
      rotation_mask <= '1;
    end else if (clear) begin
      victim_valid <= 1'b0;
      victim_entry <= '0;
      rotation_mask <= '1;
    end else begin
      if (allocate || !victim_keep) begin
        victim_valid <= |victim_others;
        victim_entry <= victim_next;
      end
      if (allocate) begin
        rotation_mask <= above_lowest(victim_entry);
      end
    end
  end

  // Flags and pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        pins[i] <= '0;
      end
    end else if (clear) begin
      valid <= '0;
      dirty <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        pins[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (filling[i]) begin
          valid[i] <= 1'b1;
        end

        if (write && write_entry[i] && write_dirty) begin
          dirty[i] <= 1'b1;
        end else if (writeback_written && writeback_written_entry[i]) begin
          dirty[i] <= 1'b0;
        end

        if (pin && pin_entry[i] && !(unpin && unpin_entry[i])) begin
          pins[i] <= pins[i] + 1'b1;
        end else if (unpin && unpin_entry[i] && !(pin && pin_entry[i])) begin
          pins[i] <= pins[i] - 1'b1;
        end
      end
    end
  end

  // Tags
  // A tag is read only while its entry is valid, so it needs no reset.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_tag
    logic tag_clk;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(filling[i]),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    logic [7:0] tag;

    always_ff @(posedge tag_clk) begin
      tag <= fill_flow;
    end

    assign tags[i] = tag;
  end

  // States
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_entry[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [STATE_BITS-1:0] stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_state;
      end
    end

    assign states[i] = stored;
  end

  // Read port
  always_comb begin
    read_state = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_state = read_state | (states[i] & {STATE_BITS{read_entry[i]}});
    end
  end

  // Write-back selection
  // As with the victim, the choice is kept until its read starts, and the
  // alternative is worked out beside it, so that writeback_start only
  // drives the last select. A write-back that then finds the memory port
  // busy leaves its entry dirty, to be chosen again.
  logic [ENTRIES-1:0] writeback_candidates;
  logic [ENTRIES-1:0] writeback_others;
  logic               writeback_keep;

  assign writeback_candidates = valid & dirty & unpinned;
  assign writeback_others = writeback_candidates & ~writeback_entry;
  assign writeback_keep = writeback_valid && |(writeback_entry & writeback_candidates);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_entry <= '0;
    end else if (clear) begin
      writeback_valid <= 1'b0;
      writeback_entry <= '0;
    end else if (writeback_start || !writeback_keep) begin
      writeback_valid <= |writeback_others;
      writeback_entry <= lowest(writeback_others);
    end
  end

  always_comb begin
    writeback_flow = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      writeback_flow = writeback_flow | (tags[i] & {8{writeback_entry[i]}});
    end
  end

endmodule
