// Shifts a pseudo-random pattern through every scan chain of an ipw_port netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // CHAINS and CHAIN_LENGTH, from the stitching report
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // In shift mode the top's mux puts scan_clk on core_clk, and the lane's
  // own mux selects scan_clk.
  ipw_port dut (
    .rx_clk       (1'b0),
    .rx_rst_n     (1'b1),
    .rx_data      ('0),
    .rx_ctl       ('0),
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .port_en      (1'b0),
    .page_512     (1'b0),
    .wr_pair      ('0),
    .wr_valid     (),
    .wr_addr      (),
    .wr_data      (),
    .grant_valid  (1'b0),
    .grant_first  ('0),
    .grant_second ('0),
    .grant_ready  (),
    .rel_valid    (),
    .rel_page     (),
    .rel_ready    (1'b0),
    .hdr_valid    (),
    .hdr_data     (),
    .hdr_last     (),
    .hdr_bytes    (),
    .hdr_seq      (),
    .hdr_ready    (1'b0),
    .desc_valid   (),
    .desc_data    (),
    .desc_ready   (1'b0),
    .port_idle    (),
    .count_pkt    (),
    .count_drop   (),
    .count_runt   (),
    .count_trunc  (),
    .scan_clk     (clk),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors;
  logic [31:0] lfsr = 32'hace1_2468;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    end
    cycles = longest + EXTRA;
    errors = 0;

    // A new bit goes in at each falling edge; the flop next to scan_in takes
    // it at the following rising edge, which is edge k. After edge k the
    // chain's output shows the bit of edge k - L + 1, inverted once for every
    // flop, since each scan flop passes on its QN.
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      if (k > 1) begin
        for (int c = 0; c < CHAINS; c++) begin
          int source;
          bit expected;
          source = k - 1 - CHAIN_LENGTH[c];
          if (source >= 0) begin
            expected = sent[c][source] ^ CHAIN_LENGTH[c][0];
            if (scan_out[c] !== expected) begin
              if (errors < 10) begin
                $display("chain %0d: after %0d edges scan_out is %b, expected %b", c, k - 1, scan_out[c], expected);
              end
              errors++;
            end
            checked[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[c] = lfsr[0];
        sent[c].push_back(lfsr[0]);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared", c, CHAIN_LENGTH[c], checked[c]);
      if (checked[c] < EXTRA - 1) begin
        $error("chain %0d: too few bits compared", c);
      end
    end
    if (errors != 0) begin
      $error("scan shift: %0d bits wrong", errors);
    end else begin
      $display("scan shift: every chain passed");
    end
    $finish;
  end

endmodule
