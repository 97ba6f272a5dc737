// The packer beside a changed copy, with the invariants that make the
// comparison inductive
module pack_shift_miter
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              reset,
  input  logic              restart,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  logic [5:0]        in_a_bytes,
  input  logic              in_a_end,
  input  logic              in_b_start,
  input  logic [1:0]        in_b_lane
);

  logic              gold_write, gate_write;
  logic [7:0]        gold_word, gate_word;
  logic [DATA_W-1:0] gold_data, gate_data;
  logic [31:0]       gold_mask, gate_mask;
  logic              gold_full, gate_full;
  logic [12:0]       gold_position, gate_position;
  logic              gold_start, gate_start;
  logic              gold_end, gate_end;
  logic [12:0]       gold_mark, gate_mark;
  logic              gold_busy, gate_busy;

  pack_shift gold (
    .clk (clk), .gated_clk (gated_clk), .reset (reset), .restart (restart),
    .in_valid (in_valid), .in_data (in_data), .in_a_bytes (in_a_bytes), .in_a_end (in_a_end),
    .in_b_start (in_b_start), .in_b_lane (in_b_lane),
    .stage_write (gold_write), .stage_word (gold_word), .stage_data (gold_data), .stage_mask (gold_mask),
    .stage_full (gold_full), .stage_position (gold_position),
    .mark_start (gold_start), .mark_end (gold_end), .mark_position (gold_mark), .busy (gold_busy)
  );

  pack_shift_changed gate (
    .clk (clk), .gated_clk (gated_clk), .reset (reset), .restart (restart),
    .in_valid (in_valid), .in_data (in_data), .in_a_bytes (in_a_bytes), .in_a_end (in_a_end),
    .in_b_start (in_b_start), .in_b_lane (in_b_lane),
    .stage_write (gate_write), .stage_word (gate_word), .stage_data (gate_data), .stage_mask (gate_mask),
    .stage_full (gate_full), .stage_position (gate_position),
    .mark_start (gate_start), .mark_end (gate_end), .mark_position (gate_mark), .busy (gate_busy)
  );

  // Copies of one shift amount load together, and each stage's carry is the
  // top bit of its own offset plus byte count.
  function automatic logic carry_of(input logic [4:0] offset, input logic [5:0] total);
    logic [5:0] sum;
    sum = {1'b0, offset} + total;
    return sum[5];
  endfunction

  always_comb begin
    for (int c = 1; c < 8; c++) begin
      assert (gold.s1_shift[c] == gold.s1_shift[0]);
      assert (gold.s2_rotate[c] == gold.s2_rotate[0]);
      assert (gold.s3_rotate[c] == gold.s3_rotate[0]);
    end
    assert (gold.s2_carry == carry_of(gold.s2_offset, gold.s2_total));
    assert (gold.s3_carry == carry_of(gold.s3_offset, gold.s3_total));
    assert (gold.s4_carry == carry_of(gold.s4_offset, gold.s4_total));
  end

  // state of both copies
  always_comb begin
    assert ({gold.s1_valid, gold.s1_first, gold.s1_total, gold.s1_keep_low, gold.s1_a_end, gold.s1_b_start,
             gold.s1_data} ==
            {gate.s1_valid, gate.s1_first, gate.s1_total, gate.s1_keep_low, gate.s1_a_end, gate.s1_b_start,
             gate.s1_data});
    assert (gold.s1_shift == gate.s1_shift);
    assert ({gold.offset, gold.word, gold.s2_valid, gold.s2_data, gold.s2_offset, gold.s2_carry, gold.s2_first,
             gold.s2_total, gold.s2_a_end, gold.s2_b_start} ==
            {gate.offset, gate.word, gate.s2_valid, gate.s2_data, gate.s2_offset, gate.s2_carry, gate.s2_first,
             gate.s2_total, gate.s2_a_end, gate.s2_b_start});
    assert (gold.s2_rotate == gate.s2_rotate);
    assert ({gold.s3_valid, gold.s3_data, gold.s3_offset, gold.s3_word, gold.s3_carry, gold.s3_total,
             gold.s3_a_end, gold.s3_b_start, gold.s3_mark} ==
            {gate.s3_valid, gate.s3_data, gate.s3_offset, gate.s3_word, gate.s3_carry, gate.s3_total,
             gate.s3_a_end, gate.s3_b_start, gate.s3_mark});
    assert (gold.s3_rotate == gate.s3_rotate);
    assert ({gold.s4_valid, gold.s4_data, gold.s4_offset, gold.s4_word, gold.s4_carry, gold.s4_total,
             gold.s4_a_end, gold.s4_b_start, gold.s4_mark} ==
            {gate.s4_valid, gate.s4_data, gate.s4_offset, gate.s4_word, gate.s4_carry, gate.s4_total,
             gate.s4_a_end, gate.s4_b_start, gate.s4_mark});
    assert ({gold.residue, gold.flush_pending, gold.fill_word, gold.fill_offset} ==
            {gate.residue, gate.flush_pending, gate.fill_word, gate.fill_offset});
  end

  // outputs
  always_comb begin
    assert ({gold_write, gold_word, gold_data, gold_mask, gold_full, gold_position,
             gold_start, gold_end, gold_mark, gold_busy} ==
            {gate_write, gate_word, gate_data, gate_mask, gate_full, gate_position,
             gate_start, gate_end, gate_mark, gate_busy});
  end

endmodule
