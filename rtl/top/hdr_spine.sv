// Header path of one port from the partition to the notch pins.
// Two spine stages and the output register add three cycles. The spine
// cannot stall, so the port sends only against credits for the output
// register and a three-word skid queue behind it, which covers the words
// in flight while the pin ready is low.
module hdr_spine
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // partition side
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  logic              in_last,
  input  logic [4:0]        in_bytes,
  input  logic [SEQ_W-1:0]  in_seq,
  output logic              in_ready,

  // pins
  output logic              hdr_valid,
  output logic [DATA_W-1:0] hdr_data,
  output logic              hdr_last,
  output logic [4:0]        hdr_bytes,
  output logic [SEQ_W-1:0]  hdr_seq,
  input  logic              hdr_ready
);

  localparam int WORD_W  = DATA_W + 1 + 5 + SEQ_W;
  localparam int SKID    = 3;
  localparam int CREDITS = SKID + 1;

  logic              stage1_valid;
  logic [WORD_W-1:0] stage1_word;
  logic              stage2_valid;
  logic [WORD_W-1:0] stage2_word;
  logic [WORD_W-1:0] skid_word [SKID];
  logic [WORD_W-1:0] skid_head;
  logic [1:0]        skid_write;
  logic [1:0]        skid_read;
  logic [1:0]        skid_count;
  logic              skid_push;
  logic              skid_pop;
  logic              out_load;
  logic              out_leave;
  logic [2:0]        credits;
  logic [2:0]        credits_next;
  logic              take;

  // spine stages
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word <= {in_seq, in_bytes, in_last, in_data};
    stage2_word <= stage1_word;
  end

  // Output register, fed from the skid queue first. Every word from the
  // spine is written into the skid slot at the write pointer, and only the
  // pointers depend on the pin ready, which keeps it off the wide enables.
  assign out_leave = hdr_valid & hdr_ready;
  assign out_load  = ~hdr_valid | out_leave;
  assign skid_pop  = out_load & (skid_count != 2'd0);
  assign skid_push = stage2_valid & ((skid_count != 2'd0) | ~out_load);

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      skid_word[skid_write] <= stage2_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  assign skid_head = skid_word[skid_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else if (out_load) begin
      hdr_valid <= (skid_count != 2'd0) | stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      {hdr_seq, hdr_bytes, hdr_last, hdr_data} <= (skid_count != 2'd0) ? skid_head : stage2_word;
    end
  end

  // credits
  assign credits_next = credits - 3'(take) + 3'(out_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= 3'(CREDITS);
      in_ready <= 1'b0;
    end else begin
      credits  <= credits_next;
      in_ready <= credits_next != 3'd0;
    end
  end

endmodule
