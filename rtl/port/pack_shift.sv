// Packs the stored bytes of each beat behind the bytes already in the port's
// stream. The first stage closes the gap of a shared beat (the head of the
// starting packet moves down to the end of the ending packet's tail), then
// a running offset rotates the beat into place, by lanes and then by bytes,
// and the merge stage completes at most one word per beat. A word that ends
// a packet is also written partially, so that its descriptor need not wait
// for more traffic.
module pack_shift
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              reset,
  input  logic              restart,

  // beat from the hold stage
  input  logic              in_valid,
  input  logic [DATA_W-1:0] in_data,
  input  logic [5:0]        in_a_bytes,
  input  logic              in_a_end,
  input  logic              in_b_start,
  input  logic [1:0]        in_b_lane,

  // staging write register
  output logic              stage_write,
  output logic [7:0]        stage_word,
  output logic [DATA_W-1:0] stage_data,
  output logic [31:0]       stage_mask,
  output logic              stage_full,
  output logic [12:0]       stage_position,

  // packet boundaries in the stream
  output logic              mark_start,
  output logic              mark_end,
  output logic [12:0]       mark_position,

  output logic              busy
);

  localparam int COPIES = 8;

  // stage 1: segment sizes and gap shift
  logic              s1_valid;
  logic [DATA_W-1:0] s1_data;
  logic [5:0]        s1_first;
  logic [5:0]        s1_total;
  logic [31:0]       s1_keep_low;
  logic [4:0]        s1_shift [COPIES];
  logic              s1_a_end;
  logic              s1_b_start;
  logic [5:0]        head_bytes;
  logic [5:0]        lane_start;

  assign lane_start = {1'b0, in_b_lane, 3'b000};
  assign head_bytes = in_b_start ? (6'd32 - lane_start) : 6'd0;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
    if (in_valid) begin
      s1_first   <= in_a_bytes;
      s1_total   <= in_a_bytes + head_bytes;
      s1_a_end   <= in_a_end;
      s1_b_start <= in_b_start;
      for (int i = 0; i < 32; i++) begin
        s1_keep_low[i] <= 6'(i) < in_a_bytes;
      end
      for (int c = 0; c < COPIES; c++) begin
        s1_shift[c] <= in_b_start ? 5'(lane_start - in_a_bytes) : 5'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_data <= in_data;
  end

  // stage 2: gap closed; running offset
  logic [DATA_W-1:0] closed;

  always_comb begin
    logic [DATA_W-1:0] level;
    level = s1_data;
    for (int k = 0; k < 5; k++) begin
      logic [DATA_W-1:0] next_level;
      for (int i = 0; i < 32; i++) begin
        if (s1_shift[i / 4][k]) begin
          next_level[8*i +: 8] = level[8*((i + (1 << k)) % 32) +: 8];
        end else begin
          next_level[8*i +: 8] = level[8*i +: 8];
        end
      end
      level = next_level;
    end
    for (int i = 0; i < 32; i++) begin
      closed[8*i +: 8] = s1_keep_low[i] ? s1_data[8*i +: 8] : level[8*i +: 8];
    end
  end

  logic              s2_valid;
  logic [DATA_W-1:0] s2_data;
  logic [4:0]        s2_rotate [COPIES];
  logic [4:0]        s2_offset;
  logic [7:0]        s2_word;
  logic              s2_carry;
  logic [5:0]        s2_first;
  logic [5:0]        s2_total;
  logic              s2_a_end;
  logic              s2_b_start;
  logic [4:0]        offset;
  logic [7:0]        word;
  logic [5:0]        offset_sum;

  assign offset_sum = {1'b0, offset} + s1_total;

  // the running offset loop, alone in its cycle
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      offset <= '0;
    end else if (s1_valid) begin
      offset <= offset_sum[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      word     <= '0;
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      if (s2_valid && s2_carry) begin
        word <= word + 8'd1;
      end
    end
    if (s1_valid) begin
      s2_offset  <= offset;
      s2_carry   <= offset_sum[5];
      s2_first   <= s1_first;
      s2_total   <= s1_total;
      s2_a_end   <= s1_a_end;
      s2_b_start <= s1_b_start;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_data <= closed;
    for (int c = 0; c < COPIES; c++) begin
      s2_rotate[c] <= offset;
    end
  end

  // the word number of a beat is the count of earlier carries
  assign s2_word = word;

  // stage 3: rotate by lanes
  logic [DATA_W-1:0] lane_rotated;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (s2_rotate[i / 4][4:3])
        2'd0:    lane_rotated[8*i +: 8] = s2_data[8*i +: 8];
        2'd1:    lane_rotated[8*i +: 8] = s2_data[8*((i + 24) % 32) +: 8];
        2'd2:    lane_rotated[8*i +: 8] = s2_data[8*((i + 16) % 32) +: 8];
        default: lane_rotated[8*i +: 8] = s2_data[8*((i + 8) % 32) +: 8];
      endcase
    end
  end

  logic              s3_valid;
  logic [DATA_W-1:0] s3_data;
  logic [2:0]        s3_rotate [COPIES];
  logic [4:0]        s3_offset;
  logic [7:0]        s3_word;
  logic              s3_carry;
  logic [5:0]        s3_total;
  logic              s3_a_end;
  logic              s3_b_start;
  logic [12:0]       s3_mark;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    if (s2_valid) begin
      s3_offset  <= s2_offset;
      s3_word    <= s2_word;
      s3_carry   <= s2_carry;
      s3_total   <= s2_total;
      s3_a_end   <= s2_a_end;
      s3_b_start <= s2_b_start;
      s3_mark    <= {s2_word, s2_offset} + {7'd0, s2_first};
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_data <= lane_rotated;
    for (int c = 0; c < COPIES; c++) begin
      s3_rotate[c] <= s2_rotate[c][2:0];
    end
  end

  // stage 4: rotate by bytes
  logic [DATA_W-1:0] byte_rotated;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      byte_rotated[8*i +: 8] = s3_data[8*((i + 32 - 32'(s3_rotate[i / 4])) % 32) +: 8];
    end
  end

  logic              s4_valid;
  logic [DATA_W-1:0] s4_data;
  logic [4:0]        s4_offset;
  logic [7:0]        s4_word;
  logic              s4_carry;
  logic [5:0]        s4_total;
  logic              s4_a_end;
  logic              s4_b_start;
  logic [12:0]       s4_mark;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    if (s3_valid) begin
      s4_offset  <= s3_offset;
      s4_word    <= s3_word;
      s4_carry   <= s3_carry;
      s4_total   <= s3_total;
      s4_a_end   <= s3_a_end;
      s4_b_start <= s3_b_start;
      s4_mark    <= s3_mark;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_data <= byte_rotated;
  end

  // stage 5: merge with the residue into the staging write register
  logic [DATA_W-1:0] residue;
  logic              flush_pending;
  logic [7:0]        fill_word;
  logic [4:0]        fill_offset;
  logic [4:0]        new_offset;
  logic [31:0]       new_bytes;
  logic [31:0]       low_mask;
  logic [31:0]       fill_mask;
  logic [DATA_W-1:0] merged;

  assign new_offset = s4_offset + s4_total[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (s4_carry) begin
        new_bytes[i] = 5'(i) >= s4_offset;
      end else begin
        new_bytes[i] = (5'(i) >= s4_offset) && (6'(i) < ({1'b0, s4_offset} + s4_total));
      end
      low_mask[i]  = 5'(i) < new_offset;
      fill_mask[i] = 5'(i) < fill_offset;
      merged[8*i +: 8] = new_bytes[i] ? s4_data[8*i +: 8] : residue[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      residue       <= '0;
      flush_pending <= 1'b0;
      fill_word     <= '0;
      fill_offset   <= '0;
      stage_write   <= 1'b0;
      mark_start    <= 1'b0;
      mark_end      <= 1'b0;
    end else begin
      stage_write <= 1'b0;
      mark_start  <= s4_valid && s4_b_start;
      mark_end    <= s4_valid && s4_a_end;
      if (s4_valid) begin
        fill_word   <= s4_word + 8'(s4_carry);
        fill_offset <= new_offset;
        if (s4_carry) begin
          residue        <= s4_data;
          flush_pending  <= s4_a_end && (new_offset != 5'd0);
          stage_write    <= 1'b1;
          stage_word     <= s4_word;
          stage_data     <= merged;
          stage_mask     <= '1;
          stage_full     <= 1'b1;
          stage_position <= {s4_word + 8'd1, 5'd0};
        end else begin
          residue       <= merged;
          flush_pending <= 1'b0;
          if ((s4_a_end || flush_pending) && (new_offset != 5'd0)) begin
            stage_write    <= 1'b1;
            stage_word     <= s4_word;
            stage_data     <= merged;
            stage_mask     <= low_mask;
            stage_full     <= 1'b0;
            stage_position <= {s4_word, new_offset};
          end
        end
      end else if (flush_pending) begin
        flush_pending  <= 1'b0;
        stage_write    <= 1'b1;
        stage_word     <= fill_word;
        stage_data     <= residue;
        stage_mask     <= fill_mask;
        stage_full     <= 1'b0;
        stage_position <= {fill_word, fill_offset};
      end
      if (s4_valid) begin
        mark_position <= s4_mark;
      end
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || flush_pending;

endmodule
