// Two copies of the header split whose beat data and start lane may differ
// while beat_valid is low, as they do with the core clock gate held open
module hdr_undefined_miter
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              beat_valid,
  input  logic [DATA_W-1:0] gold_beat,
  input  logic [DATA_W-1:0] gate_beat,
  input  logic [5:0]        keep_bytes,
  input  logic              a_end,
  input  logic              a_resolve,
  input  logic              a_runt,
  input  logic              b_admit,
  input  logic [1:0]        b_lane,
  input  logic [1:0]        gate_lane,
  input  logic [SEQ_W-1:0]  b_seq,
  input  logic              hdr_ready
);

  localparam int WORD_W = DATA_W + 1 + 5 + SEQ_W;

  logic              gold_room, gate_room;
  logic              gold_valid, gate_valid;
  logic [DATA_W-1:0] gold_data, gate_data;
  logic              gold_last, gate_last;
  logic [4:0]        gold_bytes, gate_bytes;
  logic [SEQ_W-1:0]  gold_seq, gate_seq;

  hdr_split gold (
    .clk (clk), .reset (reset), .beat_valid (beat_valid), .beat_data (gold_beat),
    .keep_bytes (keep_bytes), .a_end (a_end), .a_resolve (a_resolve), .a_runt (a_runt),
    .b_admit (b_admit), .b_lane (b_lane), .b_seq (b_seq), .hdr_room (gold_room),
    .hdr_valid (gold_valid), .hdr_data (gold_data), .hdr_last (gold_last), .hdr_bytes (gold_bytes),
    .hdr_seq (gold_seq), .hdr_ready (hdr_ready)
  );

  hdr_split gate (
    .clk (clk), .reset (reset), .beat_valid (beat_valid), .beat_data (gate_beat),
    .keep_bytes (keep_bytes), .a_end (a_end), .a_resolve (a_resolve), .a_runt (a_runt),
    .b_admit (b_admit), .b_lane (gate_lane), .b_seq (b_seq), .hdr_room (gate_room),
    .hdr_valid (gate_valid), .hdr_data (gate_data), .hdr_last (gate_last), .hdr_bytes (gate_bytes),
    .hdr_seq (gate_seq), .hdr_ready (hdr_ready)
  );

  // Framing keeps no byte and admits no start without a beat. The start
  // lane comes from the beat's sideband, so it too may differ without one.
  always_comb begin
    if (beat_valid)
      assume (gold_beat == gate_beat && b_lane == gate_lane);
    if (!beat_valid)
      assume (keep_bytes == 6'd0 && !b_admit);
  end

  function automatic logic same_up_to(input logic [DATA_W-1:0] a, input logic [DATA_W-1:0] b,
                                      input logic [4:0] last);
    for (int j = 0; j < 32; j++)
      if (5'(j) <= last && a[8*j +: 8] != b[8*j +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic same_word(input logic [WORD_W-1:0] a, input logic [WORD_W-1:0] b);
    return a[WORD_W-1:DATA_W] == b[WORD_W-1:DATA_W] &&
           same_up_to(a[DATA_W-1:0], b[DATA_W-1:0], a[DATA_W+5:DATA_W+1]);
  endfunction

  // queue pointers stay inside the ten entries, and the output groups'
  // copies of valid, next and reset move together
  always_comb begin
    assert (gold.write_ptr < 4'd10 && gold.commit_ptr < 4'd10 && gold.read_ptr < 4'd10);
    assert (gold.valid_copy == {18{gold.hdr_valid}});
    assert (gold.reset_copy == {18{gold.reset_held}});
    assert (gold.next_copy == '0 || gold.next_copy == '1);
  end

  // every word agrees up to its own byte count, and all other state whole
  always_comb begin
    assert (gold.previous == gate.previous);
    for (int i = 0; i < 10; i++) begin
      assert (gold.entry_bytes[i] == gate.entry_bytes[i]);
      assert (gold.entry_last[i] == gate.entry_last[i]);
      assert (gold.entry_seq[i] == gate.entry_seq[i]);
      assert (same_up_to(gold.entry_data[i], gate.entry_data[i], gold.entry_bytes[i]));
    end
    for (int s = 0; s < 2; s++)
      assert (same_word(gold.slot_word[s], gate.slot_word[s]));
    assert (same_word(gold.out_word_q, gate.out_word_q));
    assert ({gold.active, gold.resolved, gold.word, gold.lane, gold.seq, gold.write_ptr, gold.commit_ptr,
             gold.read_ptr, gold.slot_valid, gold.slot_read, gold.slot_write, gold.valid_copy, gold.next_copy,
             gold.reset_held, gold.reset_copy} ==
            {gate.active, gate.resolved, gate.word, gate.lane, gate.seq, gate.write_ptr, gate.commit_ptr,
             gate.read_ptr, gate.slot_valid, gate.slot_read, gate.slot_write, gate.valid_copy, gate.next_copy,
             gate.reset_held, gate.reset_copy});
  end

  // outputs, with hdr_data up to hdr_bytes
  always_comb begin
    assert ({gold_room, gold_valid, gold_last, gold_bytes, gold_seq} ==
            {gate_room, gate_valid, gate_last, gate_bytes, gate_seq});
    assert (same_up_to(gold_data, gate_data, gold_bytes));
  end

endmodule
