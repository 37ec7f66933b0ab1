// Flow-state cache of the window manager
//
// Flow states are kept in a small fully associative set of registers, looked
// up by flow through several match ports. A miss takes a registered victim
// that is clean, unpinned and outside the window pipeline, so a fill never
// waits for a write-back. Dirty entries that nobody pins are offered for
// write-back, and the window manager reads them out through the read port in
// cycles without a transaction.
module usr_flow_cache #(
  parameter int ENTRIES = 24,
  parameter int STATE_BITS = 51,
  parameter int PORTS = 4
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
  // channels. The count saturates rather than wraps.
  localparam int PIN_BITS = ENTRIES > 24 ? 6 : 5;

  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    dirty;
  logic [ENTRIES-1:0]    unpinned;
  logic [7:0]            tags [ENTRIES];
  logic [PIN_BITS-1:0]   pins [ENTRIES];
  logic [STATE_BITS-1:0] states [ENTRIES];

  // Match
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        match_entry[p][i] = valid[i] && tags[i] == match_flow[p];
      end
    end
  end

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

  assign victim_candidates = (~valid | (~dirty & unpinned)) & ~busy_entries;
  assign victim_others = victim_candidates & ~victim_entry;
  assign victim_keep = victim_valid && |(victim_entry & victim_candidates);
  assign victim_upper = victim_others & rotation_mask;
  assign victim_next = |victim_upper ? victim_upper & (~victim_upper + 1'b1) : victim_others & (~victim_others + 1'b1);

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
        rotation_mask <= ~(victim_entry | (victim_entry - 1'b1));
      end
    end
  end

  // Tags, flags and pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        tags[i] <= '0;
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
        if (allocate && victim_entry[i]) begin
          valid[i] <= 1'b1;
          tags[i] <= allocate_flow;
        end

        if (write && write_entry[i] && write_dirty) begin
          dirty[i] <= 1'b1;
        end else if (writeback_written && writeback_written_entry[i]) begin
          dirty[i] <= 1'b0;
        end

        if (pin && pin_entry[i] && !(unpin && unpin_entry[i]) && pins[i] != '1) begin
          pins[i] <= pins[i] + 1'b1;
        end else if (unpin && unpin_entry[i] && !(pin && pin_entry[i]) && pins[i] != '0) begin
          pins[i] <= pins[i] - 1'b1;
        end
      end
    end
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
      writeback_entry <= writeback_others & (~writeback_others + 1'b1);
    end
  end

  always_comb begin
    writeback_flow = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      writeback_flow = writeback_flow | (tags[i] & {8{writeback_entry[i]}});
    end
  end

endmodule
