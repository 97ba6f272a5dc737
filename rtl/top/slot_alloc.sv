// Bank slot rotation and write muxes.
// Port p owns pair (p + t) mod 8 in bank cycle t, so pair k takes the word
// of port (k - t) mod 8. Words are registered on the way in and out of the
// muxes, and the output register is the pair's write register. Each port's
// wr_pair leads its slot by the depth of its own write path.
module slot_alloc
  import ipw_pkg::*;
#(
  // ports whose write bus has a spine stage ahead of this unit
  parameter logic [NUM_PORTS-1:0] SPINE_STAGE = 8'h0F
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // port side
  output logic [NUM_PORTS-1:0][2:0]              wr_pair,
  input  logic [NUM_PORTS-1:0]                   in_valid,
  input  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0]  in_addr,
  input  logic [NUM_PORTS-1:0][DATA_W-1:0]       in_data,

  // pair write registers: {bank, row}
  output logic [NUM_PORTS-1:0]                   pair_valid,
  output logic [NUM_PORTS-1:0][8:0]              pair_addr,
  output logic [NUM_PORTS-1:0][DATA_W-1:0]       pair_data
);

  logic [2:0]                             slot;
  logic [2:0]                             slot_next;
  logic [NUM_PORTS-1:0]                   word_valid;
  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0]  word_addr;
  logic [NUM_PORTS-1:0][DATA_W-1:0]       word_data;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]    select;

  // The input register holds words for bank cycle slot + 1, so pair k
  // takes port k - slot - 1. Selects and wr_pair are registered from the
  // next slot value, which keeps them in step across a reset.
  assign slot_next = rst_n ? slot + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    slot <= slot_next;
  end

  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_select
    always_ff @(posedge clk) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        select[k][p] <= (3'(p) == 3'(k) - slot_next - 3'd1);
      end
    end
  end

  // A word put on wr_* in cycle t is in the input register in cycle
  // t + 1 + spine and at its bank in cycle t + 2 + spine.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_wr_pair
    always_ff @(posedge clk) begin
      wr_pair[p] <= 3'(p) + slot_next + 3'd2 + 3'(SPINE_STAGE[p]);
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_addr <= in_addr;
    word_data <= in_data;
  end

  // write muxes and pair write registers
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_mux
    logic             mux_valid;
    logic [8:0]       mux_addr;
    logic [DATA_W-1:0] mux_data;
    logic [2:0]       mux_pair;

    always_comb begin
      mux_valid = 1'b0;
      mux_addr  = '0;
      mux_data  = '0;
      mux_pair  = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        mux_valid = mux_valid | (select[k][p] & word_valid[p]);
        mux_addr  = mux_addr | ({9{select[k][p]}} & {word_addr[p][3], word_addr[p][11:4]});
        mux_data  = mux_data | ({DATA_W{select[k][p]}} & word_data[p]);
        mux_pair  = mux_pair | ({3{select[k][p]}} & word_addr[p][2:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid[k] <= 1'b0;
      end else begin
        pair_valid[k] <= mux_valid;
      end
    end

    always_ff @(posedge clk) begin
      pair_addr[k] <= mux_addr;
      pair_data[k] <= mux_data;
    end

    // every word must be in its own pair's slot
    always_ff @(posedge clk) begin
      if (rst_n && mux_valid) begin
        assert (mux_pair == 3'(k))
          else $error("slot_alloc: word for pair %0d in the slot of pair %0d", mux_pair, k);
      end
    end
  end

endmodule
