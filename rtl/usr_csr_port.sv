// Register port, reg_clk side
//
// A request is captured into held registers and passed to the core domain
// as a level, and the core answers with a level once it has done the access
// (a four-phase handshake). We give the acknowledge only while the
// synchronised core ready state is high, so a request made during a memory
// sweep or BIST waits and is served afterwards. The core reset, already
// synchronised to clk, clears the whole handshake at once, and a request
// still held by the master is then taken again. A new request is taken only
// after the core has dropped its answer to the previous one.
module usr_csr_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [15:0] request_wdata,
  input  logic        response,
  input  logic [31:0] response_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RELEASE
  } state_t;

  state_t state;
  logic   handshake_rst_n;
  logic   response_sync;
  logic   ready_sync;
  logic   accept;
  logic   answer;
  logic   request_clk;
  logic   rdata_clk;

  assign handshake_rst_n = rst_n && core_rst_n;

  // Crossings from the core domain
  usr_sync u_response_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(response),
    .q(response_sync)
  );

  usr_sync u_ready_sync (
    .clk(clk),
    .rst_n(handshake_rst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // Handshake
  assign accept = (state == IDLE) && csr_req && !response_sync;
  assign answer = (state == WAIT) && response_sync && ready_sync;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      csr_ack <= answer;
      case (state)
        IDLE: begin
          if (accept) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (answer) begin
            request <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!response_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          request <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request
  // Only the low half of the write data is held, because no register is
  // wider than 16 bits. Address bits 1 and 0 are ignored.
  usr_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= csr_write;
    request_addr <= csr_addr[15:2];
    request_wdata <= csr_wdata[15:0];
  end

  // Read data
  // Kept out of the core reset, so that csr_rdata holds until the next
  // acknowledge. A core reset that falls in an answer cycle can upset this
  // register, but it also withholds the acknowledge, and the request is
  // answered again after the sweep.
  usr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(answer),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= response_rdata;
    end
  end

endmodule
