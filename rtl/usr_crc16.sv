// Segment header check, CRC-16 with polynomial 0x1021 and seed 0xFFFF
module usr_crc16 #(
  parameter int BYTES = 6
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  localparam int BITS = 8 * BYTES;

  // Byte 0 sits in the low bits and goes first, each byte MSB first.
  function automatic logic [15:0] shift_in(input logic [15:0] seed, input logic [BITS-1:0] bytes);
    logic [15:0] state;
    logic        feedback;

    state = seed;
    for (int i = 0; i < BYTES; i++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[15] ^ bytes[8*i + bit_index];
        state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
    return state;
  endfunction

  function automatic logic [BITS-1:0] row_mask(input logic [3:0] row);
    logic [BITS-1:0] mask;
    logic [15:0]     column;

    for (int i = 0; i < BITS; i++) begin
      column = shift_in(16'h0000, BITS'(1) << i);
      mask[i] = column[row];
    end
    return mask;
  endfunction

  localparam logic [15:0] SEED_TERM = shift_in(16'hFFFF, '0);

  // Each check bit is a parity over a fixed set of data bits. Written this
  // way the XOR trees come out balanced instead of as the serial shift.
  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [BITS-1:0] MASK = row_mask(4'(j));

    assign crc[j] = SEED_TERM[j] ^ (^(data & MASK));
  end

endmodule
