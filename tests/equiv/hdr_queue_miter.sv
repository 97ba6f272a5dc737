// The header split beside a changed copy, compared whole
module hdr_queue_miter
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              beat_valid,
  input  logic [DATA_W-1:0] beat_data,
  input  logic [5:0]        keep_bytes,
  input  logic              a_end,
  input  logic              a_resolve,
  input  logic              a_runt,
  input  logic              b_admit,
  input  logic [1:0]        b_lane,
  input  logic [SEQ_W-1:0]  b_seq,
  input  logic              hdr_ready
);

  logic              gold_room, gate_room;
  logic              gold_valid, gate_valid;
  logic [DATA_W-1:0] gold_data, gate_data;
  logic              gold_last, gate_last;
  logic [4:0]        gold_bytes, gate_bytes;
  logic [SEQ_W-1:0]  gold_seq, gate_seq;

  hdr_split gold (
    .clk (clk), .reset (reset), .beat_valid (beat_valid), .beat_data (beat_data),
    .keep_bytes (keep_bytes), .a_end (a_end), .a_resolve (a_resolve), .a_runt (a_runt),
    .b_admit (b_admit), .b_lane (b_lane), .b_seq (b_seq), .hdr_room (gold_room),
    .hdr_valid (gold_valid), .hdr_data (gold_data), .hdr_last (gold_last), .hdr_bytes (gold_bytes),
    .hdr_seq (gold_seq), .hdr_ready (hdr_ready)
  );

  hdr_split_changed gate (
    .clk (clk), .reset (reset), .beat_valid (beat_valid), .beat_data (beat_data),
    .keep_bytes (keep_bytes), .a_end (a_end), .a_resolve (a_resolve), .a_runt (a_runt),
    .b_admit (b_admit), .b_lane (b_lane), .b_seq (b_seq), .hdr_room (gate_room),
    .hdr_valid (gate_valid), .hdr_data (gate_data), .hdr_last (gate_last), .hdr_bytes (gate_bytes),
    .hdr_seq (gate_seq), .hdr_ready (hdr_ready)
  );

  // queue pointers stay inside the ten entries
  always_comb begin
    assert (gold.write_ptr < 4'd10 && gold.commit_ptr < 4'd10 && gold.read_ptr < 4'd10);
  end

  always_comb begin
    assert (gold.previous == gate.previous);
    for (int i = 0; i < 10; i++)
      assert ({gold.entry_data[i], gold.entry_last[i], gold.entry_bytes[i], gold.entry_seq[i]} ==
              {gate.entry_data[i], gate.entry_last[i], gate.entry_bytes[i], gate.entry_seq[i]});
    assert (gold.slot_word == gate.slot_word);
    assert (gold.out_word_q == gate.out_word_q);
    assert ({gold.active, gold.resolved, gold.word, gold.lane, gold.seq, gold.write_ptr, gold.commit_ptr,
             gold.read_ptr, gold.slot_valid, gold.slot_read, gold.slot_write, gold.valid_copy, gold.next_copy,
             gold.reset_held, gold.reset_copy} ==
            {gate.active, gate.resolved, gate.word, gate.lane, gate.seq, gate.write_ptr, gate.commit_ptr,
             gate.read_ptr, gate.slot_valid, gate.slot_read, gate.slot_write, gate.valid_copy, gate.next_copy,
             gate.reset_held, gate.reset_copy});
  end

  always_comb begin
    assert ({gold_room, gold_valid, gold_data, gold_last, gold_bytes, gold_seq} ==
            {gate_room, gate_valid, gate_data, gate_last, gate_bytes, gate_seq});
  end

endmodule
