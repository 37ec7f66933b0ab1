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
  // the front end gives up on the segment
  input  logic       fail,
  // the ingress dropped the segment, and the front end has yet to give up
  output logic       segment_broken,
  // the segment was dropped, by the ingress or by the front end
  output logic       segment_dropped,
  // segment seen so far
  output logic       segment_valid,
  output logic [1:0] segment_id,
  output logic [8:0] segment_head,
  output logic [8:0] segment_cell,
  output logic [5:0] segment_index,
  output logic [8:0] segment_beats,
  output logic       segment_ended,
  output logic [3:0] segment_last_bytes,
  // a segment's header beat written this cycle
  output logic       starting_now,
  output logic [1:0] starting_id,
  output logic [8:0] starting_cell,
  // the segment's next cell, written this cycle
  output logic       advancing_now,
  // the segment before it, once the next one has started
  output logic       before_valid,
  output logic [1:0] before_id,
  output logic [8:0] before_head,
  output logic [8:0] before_cell,
  output logic [5:0] before_index,
  output logic [8:0] before_beats,
  output logic [3:0] before_last_bytes
);

  logic starting;
  logic segment_failed;

  // A beat after an ended segment starts the next one, whose first beat is
  // its header.
  assign starting = !segment_valid || segment_ended || segment_broken;
  assign segment_dropped = segment_failed || segment_broken;
  assign starting_now = ct_beat_valid && starting && !clear;
  assign starting_id = segment_id + 2'd1;
  assign starting_cell = ct_beat_cell;
  assign advancing_now = ct_beat_valid && !starting && ct_beat_cell != segment_cell && !clear;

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
      before_valid <= 1'b0;
      before_id <= '0;
      before_head <= '0;
      before_cell <= '0;
      before_index <= '0;
      before_beats <= '0;
      before_last_bytes <= '0;
    end else if (clear) begin
      segment_valid <= 1'b0;
      segment_id <= '0;
      segment_ended <= 1'b0;
      segment_failed <= 1'b0;
      segment_broken <= 1'b0;
      before_valid <= 1'b0;
    end else if (ct_beat_fail) begin
      // A segment dropped at its header beat is counted as one that started,
      // so that the front end's numbering stays in step.
      if (starting) begin
        segment_valid <= 1'b1;
        segment_id <= segment_id + 2'd1;
        segment_head <= ct_beat_cell;
        segment_index <= '0;
        segment_beats <= '0;
        segment_failed <= 1'b0;
        before_valid <= segment_valid && !segment_failed && !segment_broken;
        before_id <= segment_id;
        before_head <= segment_head;
        before_cell <= segment_cell;
        before_index <= segment_index;
        before_beats <= segment_beats;
        before_last_bytes <= segment_last_bytes;
      end
      segment_broken <= 1'b1;
    end else if (ct_beat_valid) begin
      segment_ended <= ct_beat_last;
      segment_last_bytes <= ct_beat_bytes;
      segment_cell <= ct_beat_cell;
      if (starting) begin
        segment_valid <= 1'b1;
        segment_id <= segment_id + 2'd1;
        segment_head <= ct_beat_cell;
        segment_index <= '0;
        segment_beats <= 9'(ct_beat_word) + 9'd1;
        segment_failed <= 1'b0;
        segment_broken <= 1'b0;
        before_valid <= segment_valid && !segment_failed && !segment_broken;
        before_id <= segment_id;
        before_head <= segment_head;
        before_cell <= segment_cell;
        before_index <= segment_index;
        before_beats <= segment_beats;
        before_last_bytes <= segment_last_bytes;
      end else begin
        segment_beats <= segment_beats + 9'd1;
        if (ct_beat_cell != segment_cell) begin
          segment_index <= segment_index + 6'd1;
        end
      end
    end else if (fail) begin
      segment_ended <= 1'b1;
      segment_failed <= 1'b1;
      segment_broken <= 1'b0;
    end
  end

endmodule
