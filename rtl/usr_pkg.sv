// Shared sizes and types
package usr_pkg;

  localparam int CHANNEL_BITS = 5;
  localparam int FLOWS = 256;
  localparam int FLOW_BITS = 8;
  localparam int CELLS = 512;
  localparam int CELL_BITS = 9;
  localparam int SEQ_BITS = 13;
  localparam int SLOTS = 16;
  localparam int MIN_SEGMENT_BYTES = 9;
  localparam int MAX_SEGMENT_BYTES = 2048;
  localparam int MAX_FRAME_BYTES = 2048;
  localparam int MACROS = 13;

  // Memory BIST broadcast bus
  // Every field comes straight from a sequencer register. The compare
  // and expect_bit fields line up with the read register, two cycles
  // after the read was issued on men and ren.
  typedef struct packed {
    logic       active;
    logic       clear;
    logic       en;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;
    logic       compare;
    logic       expect_bit;
  } bist_bus_t;

endpackage
