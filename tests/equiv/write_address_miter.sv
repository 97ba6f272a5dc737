// Two copies of the bank slot rotation whose port addresses may differ
// wherever the port's valid is low
module write_address_miter
  import ipw_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [NUM_PORTS-1:0]                  in_valid,
  input  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0] gold_addr,
  input  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0] gate_addr,
  input  logic [NUM_PORTS-1:0][DATA_W-1:0]      in_data
);

  logic [NUM_PORTS-1:0][2:0]        gold_pair, gate_pair;
  logic [NUM_PORTS-1:0][1:0]        gold_bank, gate_bank;
  logic [NUM_PORTS-1:0][7:0]        gold_row, gate_row;
  logic [NUM_PORTS-1:0][DATA_W-1:0] gold_data, gate_data;

  slot_alloc gold (
    .clk (clk), .rst_n (rst_n), .wr_pair (gold_pair), .in_valid (in_valid), .in_addr (gold_addr),
    .in_data (in_data), .pair_bank (gold_bank), .pair_row (gold_row), .pair_data (gold_data)
  );

  slot_alloc gate (
    .clk (clk), .rst_n (rst_n), .wr_pair (gate_pair), .in_valid (in_valid), .in_addr (gate_addr),
    .in_data (in_data), .pair_bank (gate_bank), .pair_row (gate_row), .pair_data (gate_data)
  );

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      if (in_valid[p])
        assume (gold_addr[p] == gate_addr[p]);
  end

  // spine registers of lanes 0 and 1
  always_comb begin
    assert (gold.slot == gate.slot);
    assert (gold.rotate == gate.rotate);
    assert (gold.gen_word[0].gen_spine.spine_valid == gate.gen_word[0].gen_spine.spine_valid);
    assert (gold.gen_word[1].gen_spine.spine_valid == gate.gen_word[1].gen_spine.spine_valid);
    assert (gold.gen_word[0].gen_spine.spine_data == gate.gen_word[0].gen_spine.spine_data);
    assert (gold.gen_word[1].gen_spine.spine_data == gate.gen_word[1].gen_spine.spine_data);
    if (gold.gen_word[0].gen_spine.spine_valid)
      assert (gold.gen_word[0].gen_spine.spine_addr == gate.gen_word[0].gen_spine.spine_addr);
    if (gold.gen_word[1].gen_spine.spine_valid)
      assert (gold.gen_word[1].gen_spine.spine_addr == gate.gen_word[1].gen_spine.spine_addr);
  end

  // The banks take the row only with a bank enable.
  always_comb begin
    assert (gold_pair == gate_pair);
    assert (gold_bank == gate_bank);
    assert (gold_data == gate_data);
    for (int k = 0; k < NUM_PORTS; k++)
      if (gold_bank[k] != 2'b00)
        assert (gold_row[k] == gate_row[k]);
  end

endmodule
