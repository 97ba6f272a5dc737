// Shifts a pseudo-random pattern through all 80 scan chains of an ipw_top netlist
`timescale 1ns/1ps
module scan_shift_top_tb;

  // CHAINS and CHAIN_LENGTH, from the stitching reports
  `include "scan_chains.svh"

  localparam int PORTS = 80;
  localparam int PARTITION_CHAINS = 8;
  localparam int PARTITIONS = 8;
  localparam real PERIOD = 10.0;
  localparam int EXTRA = 64;

  logic              clk = 1'b0;
  logic [PORTS-1:0]  scan_in = '0;
  wire  [PORTS-1:0]  scan_out;

  // In shift mode the clock muxes put scan_clk on every root, so the
  // functional clocks are tied. Outputs other than scan_out are left open.
  ipw_top dut (
    .rx_clk         ('0),
    .rx_rst_n       ('1),
    .rx0_data       ('0),
    .rx0_ctl        ('0),
    .rx1_data       ('0),
    .rx1_ctl        ('0),
    .rx2_data       ('0),
    .rx2_ctl        ('0),
    .rx3_data       ('0),
    .rx3_ctl        ('0),
    .rx4_data       ('0),
    .rx4_ctl        ('0),
    .rx5_data       ('0),
    .rx5_ctl        ('0),
    .rx6_data       ('0),
    .rx6_ctl        ('0),
    .rx7_data       ('0),
    .rx7_ctl        ('0),
    .hdr0_ready     (1'b0),
    .hdr1_ready     (1'b0),
    .hdr2_ready     (1'b0),
    .hdr3_ready     (1'b0),
    .hdr4_ready     (1'b0),
    .hdr5_ready     (1'b0),
    .hdr6_ready     (1'b0),
    .hdr7_ready     (1'b0),
    .rd0_addr       ('0),
    .rd0_addr_valid (1'b0),
    .rd1_addr       ('0),
    .rd1_addr_valid (1'b0),
    .rd2_addr       ('0),
    .rd2_addr_valid (1'b0),
    .rd3_addr       ('0),
    .rd3_addr_valid (1'b0),
    .rd4_addr       ('0),
    .rd4_addr_valid (1'b0),
    .rd5_addr       ('0),
    .rd5_addr_valid (1'b0),
    .rd6_addr       ('0),
    .rd6_addr_valid (1'b0),
    .rd7_addr       ('0),
    .rd7_addr_valid (1'b0),
    .desc_ready     (1'b0),
    .free_valid     ('0),
    .free_page0     ('0),
    .free_page1     ('0),
    .lnk_addr       ('0),
    .lnk_addr_valid (1'b0),
    .pclk           (1'b0),
    .presetn        (1'b1),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          ('0),
    .pwdata         ('0),
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .scan_clk       (clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  function automatic string chain_name(int c);
    if (c < PARTITIONS * PARTITION_CHAINS) begin
      return $sformatf("u_port%0d chain %0d", c / PARTITION_CHAINS, c % PARTITION_CHAINS);
    end
    return $sformatf("top chain %0d", c - PARTITIONS * PARTITION_CHAINS);
  endfunction

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int errors;
  logic [31:0] lfsr = 32'hace1_2468;

  initial begin
    if (CHAINS != PORTS) begin
      $fatal(1, "scan shift: %0d chains in the reports, %0d scan ports", CHAINS, PORTS);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    end
    cycles = longest + EXTRA;
    errors = 0;

    // We drive a new bit at each falling edge, as the partition's bench does.
    // After rising edge k a chain of L flops shows the bit of edge k - L + 1,
    // inverted when L is odd. Between the top's pins and a partition's there
    // are buffers alone, so a partition chain keeps its own length.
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
                $display("chain %0d (%s): after %0d edges scan_out is %b, expected %b",
                         c, chain_name(c), k - 1, scan_out[c], expected);
              end
              errors++;
              wrong[c]++;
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
      $display("chain %0d (%s): %0d flops, %0d bits compared, %0d wrong",
               c, chain_name(c), CHAIN_LENGTH[c], checked[c], wrong[c]);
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
