// Flow state and stream positions of the frame extractor
package usr_extract_pkg;

  // Partial frame at the end of a flow's released bytes
  localparam logic [1:0] PARTIAL_NONE = 2'd0;
  localparam logic [1:0] PARTIAL_HEADER = 2'd1;
  localparam logic [1:0] PARTIAL_BODY = 2'd2;

  // A position names the byte just sent or released by its cell and its byte
  // index plus one, so that a cell end is byte 64. The 64 is kept as 0 in six
  // bits, which cannot clash because a position never points before a cell.
  typedef struct packed {
    logic [8:0] cell_id;
    logic [5:0] end_byte;
  } position_t;

  // Extractor state word, one per flow
  // The front end writes sync, partial, left, tail and ready. The back end
  // writes open, head and head_at_end, except that the front end opens and
  // closes a queue while the back end has no job for the flow.
  typedef struct packed {
    logic [8:0]  spare;
    logic        open;
    position_t   head;
    logic        head_at_end;
    logic        sync;
    logic [1:0]  partial;
    logic [10:0] left;
    logic [8:0]  tail;
    position_t   ready;
  } flow_state_t;

  // Fields the back end writes
  localparam logic [63:0] BACK_FIELDS = 64'h007F_FFC0_0000_0000;

endpackage
