// Register slice for one lane's header copy, meant to sit beside the lane's
// header pins. The pin ready arrives late and may only pick hold or load at a
// register next to the pins, so the output register lives here and not in the
// far partition. The partition sees a ready from a flop of this slice, and a
// skid entry catches the word that it sends in the cycle before that ready
// falls, so a word can pass every cycle while the pin ready stays high.
module hdr_slice
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // from the partition
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  logic              in_last,
  input  logic [4:0]        in_bytes,
  input  logic [SEQ_W-1:0]  in_seq,
  output logic              in_ready,

  // to the pins
  output logic              hdr_valid,
  output logic [DATA_W-1:0] hdr_data,
  output logic              hdr_last,
  output logic [4:0]        hdr_bytes,
  output logic [SEQ_W-1:0]  hdr_seq,
  input  logic              hdr_ready
);

  localparam int SIDE_W = 1 + 5 + SEQ_W;

  // skid entry
  logic              skid_valid;
  logic [DATA_W-1:0] skid_data;
  logic [SIDE_W-1:0] skid_side;

  // The skid entry loads whenever it is empty, which is whenever the
  // partition may send, so its load does not wait for the pin ready.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
      skid_side <= {in_last, in_bytes, in_seq};
    end
  end

  // word for the output register
  logic              next_valid;
  logic [DATA_W-1:0] next_data;
  logic [SIDE_W-1:0] next_side;
  logic              take;

  assign next_valid = skid_valid || (in_valid && in_ready);
  assign next_data  = skid_valid ? skid_data : in_data;
  assign next_side  = skid_valid ? skid_side : {in_last, in_bytes, in_seq};
  assign take       = hdr_ready || !hdr_valid;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      hdr_valid  <= take ? next_valid : 1'b1;
      skid_valid <= take ? 1'b0 : next_valid;
      in_ready   <= take ? 1'b1 : !next_valid;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (take) begin
      hdr_data <= next_data;
    end
  end

  // cleared at reset so that no control output is unknown while valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {hdr_last, hdr_bytes, hdr_seq} <= '0;
    end else if (take) begin
      {hdr_last, hdr_bytes, hdr_seq} <= next_side;
    end
  end

endmodule
