// Progress of the cut-through segments being written
module usr_extract_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  // beats written by the ingress
  input  logic       ct_beat_valid,
  input  logic [8:0] ct_beat_cell,
  input  logic [2:0] ct_beat_word,
  input  logic [3:0] ct_beat_bytes,
  input  logic       ct_beat_last,
  input  logic       ct_beat_fail,
  // the front end gives up on its segment, which is looked up by number
  input  logic       fail,
  input  logic [2:0] lookup_id,
  input  logic       lookup_load,
  input  logic [2:0] lookup_loaded,
  // the ingress dropped the segment, and the front end has yet to give up
  output logic       segment_broken,
  // the segment was dropped, by the ingress or by the front end
  output logic       segment_dropped,
  // segment seen so far
  output logic       segment_valid,
  output logic [2:0] segment_id,
  output logic       next_valid,
  output logic [2:0] next_id,
  output logic [8:0] segment_head,
  output logic [8:0] segment_cell,
  output logic [5:0] segment_index,
  output logic [8:0] segment_beats,
  output logic       segment_ended,
  output logic [3:0] segment_last_bytes,
  // a segment's header beat written this cycle
  output logic       starting_now,
  output logic [2:0] starting_id,
  output logic [8:0] starting_cell,
  // a segment dropped at its header beat this cycle, numbered starting_id
  output logic       dropping_now,
  // the segment's next cell, written this cycle
  output logic       advancing_now,
  // one of the three segments before it, the one numbered lookup_id
  output logic       before_valid,
  output logic       before_broken,
  output logic [8:0] before_head,
  output logic [8:0] before_cell,
  output logic [5:0] before_index,
  output logic [8:0] before_beats,
  output logic [3:0] before_last_bytes
);

  logic starting;
  logic segment_failed;

  // The three segments before the current one. The front end can be that far
  // behind, because a grant needs an empty release queue in the window
  // manager, and our own release queue holds two.
  logic       history_valid [3];
  logic [2:0] history_id [3];
  logic [8:0] history_head [3];
  logic [8:0] history_cell [3];
  logic [5:0] history_index [3];
  logic [8:0] history_beats [3];
  logic [3:0] history_last_bytes [3];
  logic       history_broken [3];

  // A beat after an ended segment starts the next one, whose first beat is
  // its header.
  assign starting = !segment_valid || segment_ended || segment_broken;
  assign segment_dropped = segment_failed || segment_broken;
  assign starting_now = ct_beat_valid && starting && !clear;
  assign dropping_now = ct_beat_fail && starting && !clear;
  assign starting_id = segment_id + 3'd1;
  assign starting_cell = ct_beat_cell;
  assign advancing_now = ct_beat_valid && !starting && ct_beat_cell != segment_cell && !clear;

  // The record's flag and number in the next cycle, for matches made a
  // cycle ahead
  always_comb begin
    next_valid = segment_valid;
    next_id = segment_id;
    if (clear) begin
      next_valid = 1'b0;
      next_id = '0;
    end else if ((ct_beat_fail || ct_beat_valid) && starting) begin
      next_valid = 1'b1;
      next_id = segment_id + 3'd1;
    end
  end

  // History shift as a segment starts
  logic shift;
  assign shift = starting_now || dropping_now;

  // Record lookup
  // The record is picked a cycle ahead, from the next history and the
  // number the front end will have, because that number reaches most of
  // the parser. The numbers in the history are consecutive, so at most one
  // record matches.
  logic       valid_next [3];
  logic [2:0] id_next [3];
  logic [2:0] pick;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      valid_next[k] = history_valid[k];
      id_next[k] = history_id[k];
    end
    if (clear) begin
      for (int k = 0; k < 3; k++) begin
        valid_next[k] = 1'b0;
      end
    end else if (shift) begin
      valid_next[0] = segment_valid;
      valid_next[1] = history_valid[0];
      valid_next[2] = history_valid[1];
    end
    if (shift) begin
      id_next[0] = segment_id;
      id_next[1] = history_id[0];
      id_next[2] = history_id[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        pick[k] <= valid_next[k] && (lookup_load ? id_next[k] == lookup_loaded : id_next[k] == lookup_id);
      end
    end
  end

  always_comb begin
    before_valid = pick != 3'b000;
    before_broken = 1'b0;
    before_head = '0;
    before_cell = '0;
    before_index = '0;
    before_beats = '0;
    before_last_bytes = '0;
    for (int k = 0; k < 3; k++) begin
      before_broken = before_broken | (pick[k] && history_broken[k]);
      before_head = before_head | (pick[k] ? history_head[k] : 9'd0);
      before_cell = before_cell | (pick[k] ? history_cell[k] : 9'd0);
      before_index = before_index | (pick[k] ? history_index[k] : 6'd0);
      before_beats = before_beats | (pick[k] ? history_beats[k] : 9'd0);
      before_last_bytes = before_last_bytes | (pick[k] ? history_last_bytes[k] : 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < 3; k++) begin
        history_valid[k] <= 1'b0;
      end
    end else if (shift) begin
      history_valid[0] <= segment_valid;
      history_valid[1] <= history_valid[0];
      history_valid[2] <= history_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      history_id[0] <= segment_id;
      history_head[0] <= segment_head;
      history_cell[0] <= segment_cell;
      history_index[0] <= segment_index;
      history_beats[0] <= segment_beats;
      history_last_bytes[0] <= segment_last_bytes;
      history_broken[0] <= segment_dropped;
      for (int k = 1; k < 3; k++) begin
        history_id[k] <= history_id[k - 1];
        history_head[k] <= history_head[k - 1];
        history_cell[k] <= history_cell[k - 1];
        history_index[k] <= history_index[k - 1];
        history_beats[k] <= history_beats[k - 1];
        history_last_bytes[k] <= history_last_bytes[k - 1];
        history_broken[k] <= history_broken[k - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_id <= '0;
      segment_head <= '0;
      segment_cell <= '0;
      segment_index <= '0;
      segment_beats <= '0;
      segment_ended <= 1'b0;
      segment_failed <= 1'b0;
      segment_broken <= 1'b0;
      segment_last_bytes <= '0;
    end else if (clear) begin
      segment_valid <= 1'b0;
      segment_id <= '0;
      segment_ended <= 1'b0;
      segment_failed <= 1'b0;
      segment_broken <= 1'b0;
    end else if (ct_beat_fail) begin
      // A segment dropped at its header beat is counted as one that started,
      // so that the front end's numbering stays in step.
      if (starting) begin
        segment_valid <= 1'b1;
        segment_id <= segment_id + 3'd1;
        segment_head <= ct_beat_cell;
        segment_index <= '0;
        segment_beats <= '0;
        segment_failed <= 1'b0;
      end
      segment_broken <= 1'b1;
    end else if (ct_beat_valid) begin
      segment_ended <= ct_beat_last;
      segment_last_bytes <= ct_beat_bytes;
      segment_cell <= ct_beat_cell;
      if (starting) begin
        segment_valid <= 1'b1;
        segment_id <= segment_id + 3'd1;
        segment_head <= ct_beat_cell;
        segment_index <= '0;
        segment_beats <= 9'(ct_beat_word) + 9'd1;
        segment_failed <= 1'b0;
        segment_broken <= 1'b0;
      end else begin
        segment_beats <= segment_beats + 9'd1;
        if (ct_beat_cell != segment_cell) begin
          segment_index <= segment_index + 6'd1;
        end
      end
    end else if (fail && lookup_id == segment_id) begin
      // A segment that the monitor has moved past has ended already.
      segment_ended <= 1'b1;
      segment_failed <= 1'b1;
      segment_broken <= 1'b0;
    end
  end

endmodule
