// Bank slot rotation and write muxes.
// Port p owns pair (p + t) mod 8 in bank cycle t, so in the cycle before it
// the write mux of pair k takes the word of port (k - t - 1) mod 8. The muxes
// form one rotation in three steps. Their output register is the pair's
// write register, which drives the two banks. Lanes 0 and 1 bring their words
// down the spine through a register of their own, so their wr_pair leads by
// two cycles and that of the other lanes by one.
module slot_alloc
  import ipw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // port side
  output logic [NUM_PORTS-1:0][2:0]              wr_pair,
  input  logic [NUM_PORTS-1:0]                   in_valid,
  input  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0]  in_addr,
  input  logic [NUM_PORTS-1:0][DATA_W-1:0]       in_data,

  // pair write registers: bank enables, row and data
  output logic [NUM_PORTS-1:0][1:0]              pair_bank,
  output logic [NUM_PORTS-1:0][7:0]              pair_row,
  output logic [NUM_PORTS-1:0][DATA_W-1:0]       pair_data
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (!rst_n),
    .checking (checking)
  );

  localparam int WORD_W = 1 + WORD_ADDR_W + DATA_W;

  // Lanes 0 and 1 are up to 550 um from the write muxes, too far for one
  // cycle with the rotation behind the wire. Lanes 2 and 3 make it without
  // the register, which would cost 269 flops and as many inverters each.
  localparam logic [NUM_PORTS-1:0] SPINE_STAGE = 8'h03;

  logic [2:0]                          slot;
  logic [2:0]                          slot_next;
  logic [NUM_PORTS-1:0][2:0]           rotate;
  logic [NUM_PORTS-1:0][WORD_W-1:0]    word;
  logic [NUM_PORTS-1:0][WORD_W-1:0]    step1;
  logic [NUM_PORTS-1:0][WORD_W-1:0]    step2;
  logic [NUM_PORTS-1:0][WORD_W-1:0]    step3;

  // The rotation and wr_pair are registered from the next slot value,
  // which keeps them in step across a reset.
  assign slot_next = rst_n ? slot + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_wr_pair
    always_ff @(posedge clk) begin
      wr_pair[p] <= 3'(p) + slot_next + 3'd1 + 3'(SPINE_STAGE[p]);
    end
  end

  // one copy of the rotation per pair, to keep the select fan-out local
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_rotate
    always_ff @(posedge clk) begin
      rotate[k] <= slot_next + 3'd1;
    end
  end

  // pair k takes port k - rotate, in steps of 1, 2 and 4 places
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_word
    if (SPINE_STAGE[p]) begin : gen_spine
      logic                   spine_valid;
      logic [WORD_ADDR_W-1:0] spine_addr;
      logic [DATA_W-1:0]      spine_data;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          spine_valid <= 1'b0;
        end else begin
          spine_valid <= in_valid[p];
        end
      end

      always_ff @(posedge clk) begin
        spine_addr <= in_addr[p];
        spine_data <= in_data[p];
      end

      assign word[p] = {spine_valid, spine_addr, spine_data};
    end else begin : gen_direct
      assign word[p] = {in_valid[p], in_addr[p], in_data[p]};
    end
  end

  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_rotation
    assign step1[k] = rotate[k][0] ? word[(k + 7) % 8] : word[k];
    assign step2[k] = rotate[k][1] ? step1[(k + 6) % 8] : step1[k];
    assign step3[k] = rotate[k][2] ? step2[(k + 4) % 8] : step2[k];
  end

  // pair write registers
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_pair
    logic                   mux_valid;
    logic [WORD_ADDR_W-1:0] mux_addr;

    assign mux_valid = step3[k][WORD_W-1];
    assign mux_addr  = step3[k][DATA_W +: WORD_ADDR_W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_bank[k] <= '0;
      end else begin
        pair_bank[k] <= {mux_valid & mux_addr[3], mux_valid & ~mux_addr[3]};
      end
    end

    always_ff @(posedge clk) begin
      pair_row[k]  <= mux_addr[11:4];
      pair_data[k] <= step3[k][DATA_W-1:0];
    end

    // every word must be in its own pair's slot
    always_ff @(posedge clk) begin
      if (checking && rst_n && mux_valid) begin
        assert (mux_addr[2:0] == 3'(k))
          else $error("slot_alloc: word for pair %0d in the slot of pair %0d", mux_addr[2:0], k);
      end
    end
  end

endmodule
