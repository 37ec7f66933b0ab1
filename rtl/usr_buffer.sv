// Buffer manager: cell links, free lists and the prefetch queue
//
// Free cells are kept on two lists threaded through the link memory, each
// with its own head and count, so that one list can be popped while the read
// of the other is still on its way. A returned chain is pushed on a list with
// one write of its tail's next pointer, after it has waited in a return
// register. Each requester hands its chain to a slot of its own first, so
// that its ready is a flop. The ingress link writes wait in a short write
// queue, so that the extractor's link reads and segment links can pass them.
// Any access to a cell with a queued write waits until that write is done.
module usr_buffer #(
  parameter int CHANNELS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               bist_active,
  input  logic               init_active,
  input  logic [8:0]         init_addr,
  input  usr_pkg::bist_bus_t bist,
  input  logic [0:0]         bist_select,
  output logic [0:0]         bist_fail,
  // allocation
  output logic               alloc_valid,
  output logic [8:0]         alloc_cell,
  input  logic               alloc_take,
  output logic [9:0]         free_count,
  // ingress link writes
  input  logic               link_write_req,
  input  logic [8:0]         link_write_cell,
  input  logic [8:0]         link_write_next,
  input  logic               link_write_end,
  input  logic [5:0]         link_write_count,
  // extractor link read
  input  logic               ex_link_req,
  input  logic [8:0]         ex_link_cell,
  input  logic               ex_link_follow,
  input  logic [8:0]         ex_link_stop,
  output logic               ex_link_grant,
  output logic [15:0]        ex_link_data,
  // extractor segment linking
  input  logic               ex_chain_req,
  input  logic [8:0]         ex_chain_tail,
  input  logic [8:0]         ex_chain_next,
  output logic               ex_chain_grant,
  // chain returns from the ingress, the window manager and the extractor
  input  logic               free_req [3],
  input  logic [8:0]         free_head [3],
  input  logic [8:0]         free_tail [3],
  input  logic [9:0]         free_cells [3],
  output logic               free_ready [3]
);

  // A burst in which every channel reaches word 7 of a cell at once takes
  // CHANNELS cells in a row, hence the reserve. The cells above it let the
  // extractor's link accesses go ahead of the refills after such a burst.
  localparam int RESERVE = CHANNELS + 2;
  localparam int PREFETCH = 2 * CHANNELS + 2;
  localparam int QUEUE_BITS = $clog2(PREFETCH + 1);
  localparam int WRITES = 8;
  localparam int WRITE_BITS = $clog2(WRITES);

  logic                  active;
  logic [8:0]            list_head [2];
  logic [9:0]            list_count [2];
  logic [9:0]            count_less [2];
  logic [9:0]            count_more [2];
  logic [1:0]            list_filled;
  logic                  list_longer;
  logic                  list_shorter;
  logic [1:0]            read_pending;
  logic [1:0]            read_arriving;
  logic [8:0]            head_now [2];
  logic [1:0]            can_pop;
  logic                  ingress_pending;
  logic [15:0]           ingress_word;
  logic [8:0]            ingress_cell;
  logic [8:0]            write_cell [WRITES];
  logic [15:0]           write_word [WRITES];
  logic [WRITES-1:0]     write_valid;
  logic [WRITE_BITS-1:0] write_head;
  logic [WRITE_BITS-1:0] write_tail;
  logic                  write_full;
  logic                  write_any;
  logic                  write_now;
  logic                  write_clk;
  logic                  refill;
  logic                  refill_urgent;
  logic                  can_refill;
  logic                  link_free;
  logic                  chain_free;
  logic                  return_free;
  logic                  refill_free;
  logic                  refill_list;
  logic                  return_write;
  logic                  return_take;
  logic                  return_valid;
  logic [8:0]            return_head;
  logic [8:0]            return_tail;
  logic [9:0]            return_cells;
  logic                  return_clk;
  logic [2:0]            slot_valid;
  logic [8:0]            slot_head [3];
  logic [8:0]            slot_tail [3];
  logic [9:0]            slot_cells [3];
  logic [9:0]            slot_free [3];
  logic                  rdata_queued;
  logic [1:0]            head_queued;
  logic                  free_any;
  logic [1:0]            free_pick;
  logic [1:0]            free_turn;
  logic                  return_list;
  logic                  link_req;
  logic                  link_write;
  logic [8:0]            link_addr;
  logic [15:0]           link_wdata;
  logic [15:0]           link_wmask;
  logic [15:0]           link_rdata;
  logic [PREFETCH-1:0][8:0] queue;
  logic [QUEUE_BITS-1:0] queue_count;
  logic [QUEUE_BITS-1:0] queue_held;
  logic                  push;
  logic                  pop;
  logic [8:0]            push_cell;
  logic                  queue_clk;
  logic                  follow_go;
  logic [8:0]            link_cell;

  assign active = !init_active && !bist_active;

  // List heads
  // A pop reads the head's link word, and the next head arrives in the read
  // register two cycles later. It is used from there in that cycle.
  for (genvar j = 0; j < 2; j++) begin : g_list
    assign head_now[j] = read_arriving[j] ? link_rdata[8:0] : list_head[j];
    assign can_pop[j] = list_filled[j] && !read_pending[j];
    assign count_less[j] = list_count[j] - 10'd1;
    assign count_more[j] = list_count[j] + return_cells;
  end

  // Ingress link writes
  // They are registered here once more, which keeps the port decision and
  // the list counts clear of the long wires from the ingress.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_pending <= 1'b0;
    end else begin
      ingress_pending <= active && link_write_req;
    end
  end

  // A segment's last cell links to itself until the extractor links the
  // next segment behind it, so that a read of it can tell the two apart.
  always_ff @(posedge clk) begin
    ingress_cell <= link_write_cell;
    ingress_word <= {link_write_count, link_write_end, link_write_end ? link_write_cell : link_write_next};
  end

  // Write queue
  // A cell whose write is still queued, or on its way in, is busy.
  function automatic logic queued(input logic [8:0] address);
    logic hit;
    hit = ingress_pending && ingress_cell == address;
    for (int i = 0; i < WRITES; i++) begin
      hit = hit || (write_valid[i] && write_cell[i] == address);
    end
    return hit;
  endfunction

  assign write_any = write_valid != '0;
  assign write_full = write_valid == '1;

  usr_clock_gate u_write_gate (
    .clk(clk),
    .enable(ingress_pending),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_cell[write_tail] <= ingress_cell;
    write_word[write_tail] <= ingress_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else if (init_active) begin
      write_valid <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else begin
      logic [WRITES-1:0] valid_next;
      valid_next = write_valid;
      if (write_now) begin
        valid_next[write_head] = 1'b0;
        write_head <= write_head + WRITE_BITS'(1);
      end
      if (ingress_pending) begin
        valid_next[write_tail] = 1'b1;
        write_tail <= write_tail + WRITE_BITS'(1);
      end
      write_valid <= valid_next;
    end
  end

  // Port arbitration
  // A full write queue goes first, so that the ingress never waits. Then
  // come the extractor's link reads and segment links, which hold up the
  // output, refills below their reserve, the queued writes, returns, and the
  // refills above the reserve. A return with another one waiting behind it
  // goes ahead of the queued writes. Otherwise a run of link writes backs up
  // the realigner's return queue, and a frame that ends a job waits for it.
  assign refill_urgent = queue_count < QUEUE_BITS'(RESERVE);
  assign can_refill = queue_count < QUEUE_BITS'(PREFETCH) && can_pop != 2'b00;
  // A follow read takes its cell from the link word in the read register,
  // so that a walk of the extractor goes on without a round trip through
  // it. It stops at the cell the extractor names.
  assign follow_go = ex_link_follow && link_rdata[8:0] != ex_link_stop;
  assign link_cell = follow_go ? link_rdata[8:0] : ex_link_cell;

  // Every candidate cell is checked against the write queue at once, and
  // the result is picked afterwards. The compares stay off the select paths.
  assign rdata_queued = queued(link_rdata[8:0]);

  for (genvar j = 0; j < 2; j++) begin : g_head_queued
    assign head_queued[j] = read_arriving[j] ? rdata_queued : queued(list_head[j]);
  end

  assign link_free = follow_go ? !rdata_queued : ex_link_req && !queued(ex_link_cell);
  assign chain_free = ex_chain_req && !queued(ex_chain_tail);
  assign return_free = return_valid && !queued(return_tail);
  assign refill_free = can_refill && !head_queued[refill_list];

  always_comb begin
    write_now = 1'b0;
    ex_link_grant = 1'b0;
    ex_chain_grant = 1'b0;
    refill = 1'b0;
    return_write = 1'b0;
    if (active) begin
      if (write_full) begin
        write_now = 1'b1;
      end else if (link_free) begin
        ex_link_grant = 1'b1;
      end else if (chain_free) begin
        ex_chain_grant = 1'b1;
      end else if (refill_free && refill_urgent) begin
        refill = 1'b1;
      end else if (return_free && free_any) begin
        return_write = 1'b1;
      end else if (write_any) begin
        write_now = 1'b1;
      end else if (return_free) begin
        return_write = 1'b1;
      end else if (refill_free) begin
        refill = 1'b1;
      end
    end
  end

  assign refill_list = can_pop == 2'b11 ? list_longer : can_pop[1];

  // The lengths are compared a cycle late, which keeps the compare off the
  // port decision. Either list will do, so a stale choice costs nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_longer <= 1'b0;
      list_shorter <= 1'b0;
    end else begin
      list_longer <= list_count[1] > list_count[0];
      list_shorter <= list_count[1] < list_count[0];
    end
  end

  // Chain return slots
  // A slot loads in every cycle while it is empty, so that its clock enable
  // is a flop as well.
  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic       slot_clk;
    logic [8:0] head;
    logic [8:0] tail;
    logic [9:0] cells;

    assign free_ready[i] = active && !slot_valid[i];

    usr_clock_gate u_slot_gate (
      .clk(clk),
      .enable(free_ready[i]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      head <= free_head[i];
      tail <= free_tail[i];
      cells <= free_cells[i];
    end

    assign slot_head[i] = head;
    assign slot_tail[i] = tail;
    assign slot_cells[i] = cells;
    assign slot_free[i] = slot_valid[i] ? cells : 10'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
      end else if (init_active) begin
        slot_valid[i] <= 1'b0;
      end else if (free_ready[i]) begin
        slot_valid[i] <= free_req[i];
      end else if (return_take && free_pick == 2'(i)) begin
        slot_valid[i] <= 1'b0;
      end
    end
  end

  // Slots to the return register, round robin
  always_comb begin
    logic [1:0] index;

    free_any = 1'b0;
    free_pick = 2'd0;
    for (int step = 2; step >= 0; step--) begin
      index = 2'((int'(free_turn) + step) % 3);
      if (slot_valid[index]) begin
        free_any = 1'b1;
        free_pick = index;
      end
    end
  end

  assign return_take = active && free_any && (!return_valid || return_write);

  usr_clock_gate u_return_gate (
    .clk(clk),
    .enable(return_take),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_head <= slot_head[free_pick];
    return_tail <= slot_tail[free_pick];
    return_cells <= slot_cells[free_pick];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      free_turn <= 2'd0;
    end else if (init_active) begin
      return_valid <= 1'b0;
      free_turn <= 2'd0;
    end else begin
      return_valid <= return_take || (return_valid && !return_write);
      if (return_take) begin
        free_turn <= free_pick == 2'd2 ? 2'd0 : free_pick + 2'd1;
      end
    end
  end

  // A chain goes on the list whose head is known, else on the shorter one.
  always_comb begin
    if (read_pending[0]) begin
      return_list = 1'b1;
    end else if (read_pending[1]) begin
      return_list = 1'b0;
    end else begin
      return_list = list_shorter;
    end
  end

  // Link port
  always_comb begin
    link_req = 1'b0;
    link_write = 1'b1;
    link_addr = init_addr;
    link_wdata = {7'b0000000, init_addr + 9'd1};
    link_wmask = 16'hFFFF;
    if (init_active) begin
      link_req = 1'b1;
    end else if (write_now) begin
      link_req = 1'b1;
      link_addr = write_cell[write_head];
      link_wdata = write_word[write_head];
    end else if (ex_link_grant) begin
      link_req = 1'b1;
      link_write = 1'b0;
      link_addr = link_cell;
    end else if (ex_chain_grant) begin
      link_req = 1'b1;
      link_addr = ex_chain_tail;
      link_wdata = {7'b0000000, ex_chain_next};
      link_wmask = 16'h01FF;
    end else if (refill) begin
      link_req = 1'b1;
      link_write = 1'b0;
      link_addr = head_now[refill_list];
    end else if (return_write) begin
      link_req = 1'b1;
      link_addr = return_tail;
      link_wdata = {7'b0000000, head_now[return_list]};
      link_wmask = 16'h01FF;
    end
  end

  usr_sram #(
    .WORDS(512),
    .WIDTH(16),
    .ADDR_BITS(9)
  ) u_link_ram (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(link_req && !bist_active),
    .write(link_write),
    .addr(link_addr),
    .wdata(link_wdata),
    .wmask(link_wmask),
    .rdata(link_rdata),
    .bist(bist),
    .bist_select(bist_select[0]),
    .bist_fail(bist_fail[0])
  );

  assign ex_link_data = link_rdata;

  // Free lists
  // The sweep writes link[i].next = i + 1, so cells 0 to 255 and 256 to 511
  // form the two lists, each ended by its count. list_filled tells from a
  // flop whether a list has a cell, so that no count compare comes before
  // the port decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_head[0] <= 9'd0;
      list_head[1] <= 9'd256;
      list_count[0] <= 10'd256;
      list_count[1] <= 10'd256;
      list_filled <= 2'b11;
      read_pending <= 2'b00;
      read_arriving <= 2'b00;
    end else if (init_active) begin
      list_head[0] <= 9'd0;
      list_head[1] <= 9'd256;
      list_count[0] <= 10'd256;
      list_count[1] <= 10'd256;
      list_filled <= 2'b11;
      read_pending <= 2'b00;
      read_arriving <= 2'b00;
    end else begin
      read_arriving <= read_pending;
      read_pending <= refill ? (refill_list ? 2'b10 : 2'b01) : 2'b00;
      for (int j = 0; j < 2; j++) begin
        if (return_write && return_list == 1'(j)) begin
          list_head[j] <= return_head;
          list_count[j] <= count_more[j];
          list_filled[j] <= count_more[j] != 10'd0;
        end else begin
          list_head[j] <= head_now[j];
          if (refill && refill_list == 1'(j)) begin
            list_count[j] <= count_less[j];
            list_filled[j] <= list_count[j] != 10'd1;
          end
        end
      end
    end
  end

  // Prefetch queue
  // A popped cell is counted in queue_count as soon as its link read is
  // issued, because the cell itself is already known then. It enters the
  // queue a cycle later from the push register, so that the port decision
  // stays off the queue entries, and queue_held counts the entries.
  assign pop = alloc_take && alloc_valid;
  assign alloc_valid = active && queue_held != '0;
  assign alloc_cell = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      queue_count <= '0;
      queue_held <= '0;
    end else if (init_active) begin
      push <= 1'b0;
      queue_count <= '0;
      queue_held <= '0;
    end else begin
      push <= refill;
      queue_count <= queue_count + QUEUE_BITS'(refill) - QUEUE_BITS'(pop);
      queue_held <= queue_held + QUEUE_BITS'(push) - QUEUE_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    push_cell <= head_now[refill_list];
  end

  usr_clock_gate u_queue_gate (
    .clk(clk),
    .enable(push || pop),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (pop) begin
        if (push && QUEUE_BITS'(i + 1) == queue_held) begin
          queue[i] <= push_cell;
        end else if (i < PREFETCH - 1) begin
          queue[i] <= queue[i + 1];
        end
      end else if (push && QUEUE_BITS'(i) == queue_held) begin
        queue[i] <= push_cell;
      end
    end
  end

  // Free cells, lists, queue, return register and slots together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd0;
    end else begin
      free_count <= list_count[0] + list_count[1] + 10'(queue_count) + (return_valid ? return_cells : 10'd0)
                    + slot_free[0] + slot_free[1] + slot_free[2];
    end
  end

endmodule
