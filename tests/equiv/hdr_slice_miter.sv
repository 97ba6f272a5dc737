// Two copies of the header slice whose input words agree only up to their
// byte count
module hdr_slice_miter
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [DATA_W-1:0] gold_in,
  input  logic [DATA_W-1:0] gate_in,
  input  logic              in_last,
  input  logic [4:0]        in_bytes,
  input  logic [SEQ_W-1:0]  in_seq,
  input  logic              hdr_ready
);

  logic              gold_ready, gate_ready;
  logic              gold_valid, gate_valid;
  logic [DATA_W-1:0] gold_data, gate_data;
  logic              gold_last, gate_last;
  logic [4:0]        gold_bytes, gate_bytes;
  logic [SEQ_W-1:0]  gold_seq, gate_seq;

  hdr_slice gold (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_data (gold_in), .in_last (in_last),
    .in_bytes (in_bytes), .in_seq (in_seq), .in_ready (gold_ready), .hdr_valid (gold_valid),
    .hdr_data (gold_data), .hdr_last (gold_last), .hdr_bytes (gold_bytes), .hdr_seq (gold_seq),
    .hdr_ready (hdr_ready)
  );

  hdr_slice gate (
    .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .in_data (gate_in), .in_last (in_last),
    .in_bytes (in_bytes), .in_seq (in_seq), .in_ready (gate_ready), .hdr_valid (gate_valid),
    .hdr_data (gate_data), .hdr_last (gate_last), .hdr_bytes (gate_bytes), .hdr_seq (gate_seq),
    .hdr_ready (hdr_ready)
  );

  function automatic logic same_up_to(input logic [DATA_W-1:0] a, input logic [DATA_W-1:0] b,
                                      input logic [4:0] last);
    for (int j = 0; j < 32; j++)
      if (5'(j) <= last && a[8*j +: 8] != b[8*j +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  always_comb
    assume (same_up_to(gold_in, gate_in, in_bytes));

  // the skid entry and the output register each agree up to their own count
  always_comb begin
    assert ({gold.skid_valid, gold.skid_side} == {gate.skid_valid, gate.skid_side});
    assert (same_up_to(gold.skid_data, gate.skid_data, gold.skid_side[SEQ_W +: 5]));
    assert ({gold_ready, gold_valid, gold_last, gold_bytes, gold_seq} ==
            {gate_ready, gate_valid, gate_last, gate_bytes, gate_seq});
    assert (same_up_to(gold_data, gate_data, gold_bytes));
  end

endmodule
