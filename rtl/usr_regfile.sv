// Register file, configuration and event counters
//
// Requests arrive from the reg_clk side as a level with held words. Once the
// synchronised request is seen and the core is ready, we copy the held words
// into core registers, decode the address in the next cycle, do the access in
// the cycle after and raise the answer, which falls again after the request
// does. A write to a counter clears it, and an increment in the same cycle is
// kept.
module usr_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  // register port
  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_addr,
  input  logic [15:0] request_wdata,
  output logic        response,
  output logic [31:0] response_rdata,
  output logic        core_ready,
  // status
  input  logic [9:0]  free_count,
  // event counts
  input  logic        count_segments_in,
  input  logic        count_crc_drop,
  input  logic        count_length_drop,
  input  logic        count_nocell_drop,
  input  logic        count_late_drop,
  input  logic        count_window_drop,
  input  logic        count_channel_drop,
  input  logic        count_gap_skip,
  input  logic [12:0] count_gap_skip_amount,
  input  logic        count_resync,
  input  logic        count_frames_out,
  input  logic        count_frame_drop,
  input  logic        count_frame_error,
  input  logic        count_frame_abort,
  input  logic        count_idle_flush,
  // configuration
  output logic        cfg_cut_through,
  output logic [15:0] cfg_loss_timeout,
  output logic [15:0] cfg_idle_timeout,
  output logic [15:0] cfg_ct_wait_next,
  output logic        tick
);

  localparam int COUNTERS = 14;
  localparam int REGISTERS = 7;
  localparam logic [31:0] ID_VALUE = 32'h5553_5201;

  // Word addresses (byte address / 4)
  localparam logic [13:0] ADDR_COUNTER_BASE = 14'h0040;

  // Registers below the counters, in address order
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_LOSS_TIMEOUT = 3;
  localparam int REG_TICK_PRESCALE = 4;
  localparam int REG_CT_WAIT = 5;
  localparam int REG_IDLE_TIMEOUT = 6;

  logic                 request_sync;
  logic                 capture;
  logic                 decode;
  logic                 access;
  logic                 access_write;
  logic [13:0]          access_addr;
  logic [15:0]          access_wdata;
  logic                 capture_clk;
  logic                 rdata_clk;
  logic [REGISTERS-1:0] register_hit;
  logic [COUNTERS-1:0]  counter_hit;
  logic [15:0]          tick_prescale;
  logic [15:0]          cfg_ct_wait;
  logic [15:0]          prescale_count;
  logic [COUNTERS-1:0]  counter_increment;
  logic [3:0]           config_load;
  logic [3:0]           config_clk;
  logic [31:0]          counter [COUNTERS];
  logic [31:0]          read_value;

  // Ready state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !init_active;
    end
  end

  // Request handshake
  // A request is captured, decoded in the next cycle and done in the one
  // after, so the access sees only registered selects.
  usr_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  assign capture = core_ready && request_sync && !response && !decode && !access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode <= 1'b0;
      access <= 1'b0;
      response <= 1'b0;
    end else begin
      decode <= capture;
      access <= decode;
      if (access) begin
        response <= 1'b1;
      end else if (!request_sync) begin
        response <= 1'b0;
      end
    end
  end

  // Held words into the core domain
  usr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // Address decode
  // The address changes only at a capture, so these registers toggle once
  // per access and need no gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_hit <= '0;
      counter_hit <= '0;
    end else begin
      for (int i = 0; i < REGISTERS; i++) begin
        register_hit[i] <= access_addr == 14'(i);
      end
      for (int k = 0; k < COUNTERS; k++) begin
        counter_hit[k] <= access_addr == ADDR_COUNTER_BASE + 14'(k);
      end
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_cut_through <= 1'b1;
    end else if (access && access_write && register_hit[REG_CONTROL]) begin
      cfg_cut_through <= access_wdata[0];
    end
  end

  // Timeouts and prescaler
  assign config_load[0] = access && access_write && register_hit[REG_LOSS_TIMEOUT];
  assign config_load[1] = access && access_write && register_hit[REG_TICK_PRESCALE];
  assign config_load[2] = access && access_write && register_hit[REG_CT_WAIT];
  assign config_load[3] = access && access_write && register_hit[REG_IDLE_TIMEOUT];

  for (genvar k = 0; k < 4; k++) begin : g_config
    usr_clock_gate u_gate (
      .clk(clk),
      .enable(config_load[k]),
      .test_enable(scan_en),
      .gated_clk(config_clk[k])
    );
  end

  always_ff @(posedge config_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loss_timeout <= 16'h0400;
    end else begin
      cfg_loss_timeout <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tick_prescale <= 16'h0075;
    end else begin
      tick_prescale <= access_wdata[15:0];
    end
  end

  always_ff @(posedge config_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ct_wait <= 16'h0040;
    end else begin
      cfg_ct_wait <= access_wdata[15:0];
    end
  end

  // The extractor compares its held-frame wait against CT_WAIT a cycle
  // ahead, so it gets the value that the register holds from the next cycle.
  assign cfg_ct_wait_next = config_load[2] ? access_wdata[15:0] : cfg_ct_wait;

  always_ff @(posedge config_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_idle_timeout <= 16'h1000;
    end else begin
      cfg_idle_timeout <= access_wdata[15:0];
    end
  end

  // Tick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_count <= '0;
      tick <= 1'b0;
    end else if (prescale_count == 16'd0) begin
      prescale_count <= tick_prescale;
      tick <= 1'b1;
    end else begin
      prescale_count <= prescale_count - 16'd1;
      tick <= 1'b0;
    end
  end

  // Counters, in register map order
  assign counter_increment = {
    count_idle_flush,
    count_frame_abort,
    count_frame_error,
    count_frame_drop,
    count_frames_out,
    count_resync,
    count_gap_skip,
    count_channel_drop,
    count_window_drop,
    count_late_drop,
    count_nocell_drop,
    count_length_drop,
    count_crc_drop,
    count_segments_in
  };

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic        enable;
    logic [31:0] next;
    logic        counter_clk;
    logic [31:0] value;

    assign clear = access && access_write && counter_hit[k];

    // GAP_SKIP grows by the size of the gap and saturates through the
    // carry. The others count by one and simply stop at all ones.
    if (k == 7) begin : g_amount
      logic [12:0] amount;
      logic [32:0] sum;

      assign amount = counter_increment[k] ? count_gap_skip_amount : 13'd0;
      assign sum = {1'b0, value} + 33'(amount);
      assign enable = clear || counter_increment[k];

      always_comb begin
        if (clear) begin
          next = 32'(amount);
        end else if (sum[32]) begin
          next = '1;
        end else begin
          next = sum[31:0];
        end
      end
    end else begin : g_step
      assign enable = clear || (counter_increment[k] && !(&value));
      assign next = clear ? 32'(counter_increment[k]) : value + 32'd1;
    end

    usr_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next;
      end
    end

    assign counter[k] = value;
  end

  // Read data
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{register_hit[REG_ID]}} & ID_VALUE);
    read_value = read_value | ({32{register_hit[REG_CONTROL]}} & {31'd0, cfg_cut_through});
    read_value = read_value | ({32{register_hit[REG_STATUS]}} & {6'd0, free_count, 15'd0, core_ready});
    read_value = read_value | ({32{register_hit[REG_LOSS_TIMEOUT]}} & {16'd0, cfg_loss_timeout});
    read_value = read_value | ({32{register_hit[REG_TICK_PRESCALE]}} & {16'd0, tick_prescale});
    read_value = read_value | ({32{register_hit[REG_CT_WAIT]}} & {16'd0, cfg_ct_wait});
    read_value = read_value | ({32{register_hit[REG_IDLE_TIMEOUT]}} & {16'd0, cfg_idle_timeout});
    for (int k = 0; k < COUNTERS; k++) begin
      read_value = read_value | ({32{counter_hit[k]}} & counter[k]);
    end
  end

  usr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  // Loaded on writes too, so that the read data crossing back is never
  // unknown, although this register has no reset.
  always_ff @(posedge rdata_clk) begin
    response_rdata <= access_write ? 32'd0 : read_value;
  end

endmodule
