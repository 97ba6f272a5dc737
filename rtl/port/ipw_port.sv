module ipw_port
  import ipw_pkg::*;
(
  // receive lane
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [DATA_W-1:0]      rx_data,
  input  logic [CTL_W-1:0]       rx_ctl,

  // core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // configuration
  input  logic                   port_en,
  input  logic                   page_512,

  // bank writes
  input  logic [2:0]             wr_pair,
  output logic                   wr_valid,
  output logic [WORD_ADDR_W-1:0] wr_addr,
  output logic [DATA_W-1:0]      wr_data,

  // page grants and releases
  input  logic                   grant_valid,
  input  logic [PAGE_W-1:0]      grant_first,
  input  logic [PAGE_W-1:0]      grant_second,
  output logic                   grant_ready,
  output logic                   rel_valid,
  output logic [PAGE_W-1:0]      rel_page,
  input  logic                   rel_ready,

  // header copies
  output logic                   hdr_valid,
  output logic [DATA_W-1:0]      hdr_data,
  output logic                   hdr_last,
  output logic [4:0]             hdr_bytes,
  output logic [SEQ_W-1:0]       hdr_seq,
  input  logic                   hdr_ready,

  // descriptors
  output logic                   desc_valid,
  output logic [PORT_DESC_W-1:0] desc_data,
  input  logic                   desc_ready,

  // status
  output logic                   port_idle,
  output logic                   count_pkt,
  output logic                   count_drop,
  output logic                   count_runt,
  output logic                   count_trunc,

  // scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS_PORT-1:0] scan_in,
  output logic [SCAN_CHAINS_PORT-1:0] scan_out
);

endmodule
