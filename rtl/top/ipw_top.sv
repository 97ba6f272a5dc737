// Ingress page writer, top level
module ipw_top
  import ipw_pkg::*;
(
  // receive lanes
  input  logic [7:0]   rx_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [255:0] rx0_data,
  input  logic [9:0]   rx0_ctl,
  input  logic [255:0] rx1_data,
  input  logic [9:0]   rx1_ctl,
  input  logic [255:0] rx2_data,
  input  logic [9:0]   rx2_ctl,
  input  logic [255:0] rx3_data,
  input  logic [9:0]   rx3_ctl,
  input  logic [255:0] rx4_data,
  input  logic [9:0]   rx4_ctl,
  input  logic [255:0] rx5_data,
  input  logic [9:0]   rx5_ctl,
  input  logic [255:0] rx6_data,
  input  logic [9:0]   rx6_ctl,
  input  logic [255:0] rx7_data,
  input  logic [9:0]   rx7_ctl,

  // header copies
  output logic [255:0] hdr0_data,
  output logic         hdr0_valid,
  input  logic         hdr0_ready,
  output logic         hdr0_last,
  output logic [4:0]   hdr0_bytes,
  output logic [7:0]   hdr0_seq,
  output logic [255:0] hdr1_data,
  output logic         hdr1_valid,
  input  logic         hdr1_ready,
  output logic         hdr1_last,
  output logic [4:0]   hdr1_bytes,
  output logic [7:0]   hdr1_seq,
  output logic [255:0] hdr2_data,
  output logic         hdr2_valid,
  input  logic         hdr2_ready,
  output logic         hdr2_last,
  output logic [4:0]   hdr2_bytes,
  output logic [7:0]   hdr2_seq,
  output logic [255:0] hdr3_data,
  output logic         hdr3_valid,
  input  logic         hdr3_ready,
  output logic         hdr3_last,
  output logic [4:0]   hdr3_bytes,
  output logic [7:0]   hdr3_seq,
  output logic [255:0] hdr4_data,
  output logic         hdr4_valid,
  input  logic         hdr4_ready,
  output logic         hdr4_last,
  output logic [4:0]   hdr4_bytes,
  output logic [7:0]   hdr4_seq,
  output logic [255:0] hdr5_data,
  output logic         hdr5_valid,
  input  logic         hdr5_ready,
  output logic         hdr5_last,
  output logic [4:0]   hdr5_bytes,
  output logic [7:0]   hdr5_seq,
  output logic [255:0] hdr6_data,
  output logic         hdr6_valid,
  input  logic         hdr6_ready,
  output logic         hdr6_last,
  output logic [4:0]   hdr6_bytes,
  output logic [7:0]   hdr6_seq,
  output logic [255:0] hdr7_data,
  output logic         hdr7_valid,
  input  logic         hdr7_ready,
  output logic         hdr7_last,
  output logic [4:0]   hdr7_bytes,
  output logic [7:0]   hdr7_seq,

  // read channels
  input  logic [8:0]   rd0_addr,
  input  logic         rd0_addr_valid,
  output logic         rd0_addr_ready,
  output logic [255:0] rd0_data,
  output logic         rd0_data_valid,
  input  logic [8:0]   rd1_addr,
  input  logic         rd1_addr_valid,
  output logic         rd1_addr_ready,
  output logic [255:0] rd1_data,
  output logic         rd1_data_valid,
  input  logic [8:0]   rd2_addr,
  input  logic         rd2_addr_valid,
  output logic         rd2_addr_ready,
  output logic [255:0] rd2_data,
  output logic         rd2_data_valid,
  input  logic [8:0]   rd3_addr,
  input  logic         rd3_addr_valid,
  output logic         rd3_addr_ready,
  output logic [255:0] rd3_data,
  output logic         rd3_data_valid,
  input  logic [8:0]   rd4_addr,
  input  logic         rd4_addr_valid,
  output logic         rd4_addr_ready,
  output logic [255:0] rd4_data,
  output logic         rd4_data_valid,
  input  logic [8:0]   rd5_addr,
  input  logic         rd5_addr_valid,
  output logic         rd5_addr_ready,
  output logic [255:0] rd5_data,
  output logic         rd5_data_valid,
  input  logic [8:0]   rd6_addr,
  input  logic         rd6_addr_valid,
  output logic         rd6_addr_ready,
  output logic [255:0] rd6_data,
  output logic         rd6_data_valid,
  input  logic [8:0]   rd7_addr,
  input  logic         rd7_addr_valid,
  output logic         rd7_addr_ready,
  output logic [255:0] rd7_data,
  output logic         rd7_data_valid,

  // descriptors
  output logic [255:0] desc_data,
  output logic         desc_valid,
  input  logic         desc_ready,

  // page returns
  input  logic [1:0]   free_valid,
  input  logic [9:0]   free_page0,
  input  logic [9:0]   free_page1,
  output logic         free_ready,

  // link reads
  input  logic [9:0]   lnk_addr,
  input  logic         lnk_addr_valid,
  output logic         lnk_addr_ready,
  output logic [20:0]  lnk_data,
  output logic         lnk_data_valid,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // core clock, reset and scan
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);


  // clocks and resets
  logic                                  clk;
  logic                                  pclk_root;
  logic                                  core_sync_n;
  logic                                  rst_n;
  logic [NUM_PORTS-1:0]                  port_rst_n;
  logic                                  apb_rst_n;

  // configuration and status
  logic [NUM_PORTS-1:0]                  port_en;
  logic                                  page_512;
  logic                                  rebuild;
  logic                                  list_ready;
  logic [10:0]                           pages_out;
  logic [1:0]                            refused;
  logic                                  request;
  logic                                  request_write;
  logic [11:0]                           request_addr;
  logic [31:0]                           request_wdata;
  logic                                  acknowledge;
  logic [31:0]                           response_rdata;
  logic                                  response_error;
  logic [NUM_PORTS-1:0]                  apb_port_en;

  // partition boundary
  logic [NUM_PORTS-1:0][2:0]             wr_pair;
  logic [NUM_PORTS-1:0]                  wr_valid;
  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0] wr_addr;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      wr_data;
  logic [NUM_PORTS-1:0]                  grant_valid;
  logic [NUM_PORTS-1:0][PAGE_W-1:0]      grant_first;
  logic [NUM_PORTS-1:0][PAGE_W-1:0]      grant_second;
  logic [NUM_PORTS-1:0]                  grant_ready;
  logic [NUM_PORTS-1:0]                  rel_valid;
  logic [NUM_PORTS-1:0][PAGE_W-1:0]      rel_page;
  logic [NUM_PORTS-1:0]                  rel_ready;
  logic [NUM_PORTS-1:0]                  port_hdr_valid;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      port_hdr_data;
  logic [NUM_PORTS-1:0]                  port_hdr_last;
  logic [NUM_PORTS-1:0][4:0]             port_hdr_bytes;
  logic [NUM_PORTS-1:0][SEQ_W-1:0]       port_hdr_seq;
  logic [NUM_PORTS-1:0]                  port_hdr_ready;
  logic [NUM_PORTS-1:0]                  port_desc_valid;
  logic [NUM_PORTS-1:0][PORT_DESC_W-1:0] port_desc_data;
  logic [NUM_PORTS-1:0]                  port_desc_ready;
  logic [NUM_PORTS-1:0]                  port_idle;
  logic [NUM_PORTS-1:0]                  count_pkt;
  logic [NUM_PORTS-1:0]                  count_drop;
  logic [NUM_PORTS-1:0]                  count_runt;
  logic [NUM_PORTS-1:0]                  count_trunc;

  // bank writes after the spine
  logic [NUM_PORTS-1:0]                  alloc_valid;
  logic [NUM_PORTS-1:0][WORD_ADDR_W-1:0] alloc_addr;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      alloc_data;
  logic [NUM_PORTS-1:0]                  pair_valid;
  logic [NUM_PORTS-1:0][8:0]             pair_addr;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      pair_data;

  // header pins
  logic [NUM_PORTS-1:0]                  hdr_valid_q;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      hdr_data_q;
  logic [NUM_PORTS-1:0]                  hdr_last_q;
  logic [NUM_PORTS-1:0][4:0]             hdr_bytes_q;
  logic [NUM_PORTS-1:0][SEQ_W-1:0]       hdr_seq_q;
  logic [NUM_PORTS-1:0]                  hdr_ready_pin;

  // read channels
  logic [NUM_PORTS-1:0][8:0]             rd_addr_pin;
  logic [NUM_PORTS-1:0]                  rd_addr_valid_pin;
  logic [NUM_PORTS-1:0]                  rd_addr_ready_q;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      rd_data_q;
  logic [NUM_PORTS-1:0]                  rd_data_valid_q;

  // other outputs before the reset gate
  logic                                  desc_valid_q;
  logic                                  free_ready_q;
  logic                                  lnk_addr_ready_q;
  logic [NUM_PORTS-1:0]                  close_seen;

  clk_rst_test u_clk_rst_test (
    .core_clk        (core_clk),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .presetn         (presetn),
    .core_clk_root   (clk),
    .pclk_root       (pclk_root),
    .core_sync_n     (core_sync_n),
    .core_top_rst_n  (rst_n),
    .core_port_rst_n (port_rst_n),
    .apb_rst_n       (apb_rst_n)
  );

  ipw_port u_port0 (
    .rx_clk       (rx_clk[0]),
    .rx_rst_n     (rx_rst_n[0]),
    .rx_data      (rx0_data),
    .rx_ctl       (rx0_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[0]),
    .port_en      (port_en[0]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[0]),
    .wr_valid     (wr_valid[0]),
    .wr_addr      (wr_addr[0]),
    .wr_data      (wr_data[0]),
    .grant_valid  (grant_valid[0]),
    .grant_first  (grant_first[0]),
    .grant_second (grant_second[0]),
    .grant_ready  (grant_ready[0]),
    .rel_valid    (rel_valid[0]),
    .rel_page     (rel_page[0]),
    .rel_ready    (rel_ready[0]),
    .hdr_valid    (port_hdr_valid[0]),
    .hdr_data     (port_hdr_data[0]),
    .hdr_last     (port_hdr_last[0]),
    .hdr_bytes    (port_hdr_bytes[0]),
    .hdr_seq      (port_hdr_seq[0]),
    .hdr_ready    (port_hdr_ready[0]),
    .desc_valid   (port_desc_valid[0]),
    .desc_data    (port_desc_data[0]),
    .desc_ready   (port_desc_ready[0]),
    .port_idle    (port_idle[0]),
    .count_pkt    (count_pkt[0]),
    .count_drop   (count_drop[0]),
    .count_runt   (count_runt[0]),
    .count_trunc  (count_trunc[0]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  ipw_port u_port1 (
    .rx_clk       (rx_clk[1]),
    .rx_rst_n     (rx_rst_n[1]),
    .rx_data      (rx1_data),
    .rx_ctl       (rx1_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[1]),
    .port_en      (port_en[1]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[1]),
    .wr_valid     (wr_valid[1]),
    .wr_addr      (wr_addr[1]),
    .wr_data      (wr_data[1]),
    .grant_valid  (grant_valid[1]),
    .grant_first  (grant_first[1]),
    .grant_second (grant_second[1]),
    .grant_ready  (grant_ready[1]),
    .rel_valid    (rel_valid[1]),
    .rel_page     (rel_page[1]),
    .rel_ready    (rel_ready[1]),
    .hdr_valid    (port_hdr_valid[1]),
    .hdr_data     (port_hdr_data[1]),
    .hdr_last     (port_hdr_last[1]),
    .hdr_bytes    (port_hdr_bytes[1]),
    .hdr_seq      (port_hdr_seq[1]),
    .hdr_ready    (port_hdr_ready[1]),
    .desc_valid   (port_desc_valid[1]),
    .desc_data    (port_desc_data[1]),
    .desc_ready   (port_desc_ready[1]),
    .port_idle    (port_idle[1]),
    .count_pkt    (count_pkt[1]),
    .count_drop   (count_drop[1]),
    .count_runt   (count_runt[1]),
    .count_trunc  (count_trunc[1]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  ipw_port u_port2 (
    .rx_clk       (rx_clk[2]),
    .rx_rst_n     (rx_rst_n[2]),
    .rx_data      (rx2_data),
    .rx_ctl       (rx2_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[2]),
    .port_en      (port_en[2]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[2]),
    .wr_valid     (wr_valid[2]),
    .wr_addr      (wr_addr[2]),
    .wr_data      (wr_data[2]),
    .grant_valid  (grant_valid[2]),
    .grant_first  (grant_first[2]),
    .grant_second (grant_second[2]),
    .grant_ready  (grant_ready[2]),
    .rel_valid    (rel_valid[2]),
    .rel_page     (rel_page[2]),
    .rel_ready    (rel_ready[2]),
    .hdr_valid    (port_hdr_valid[2]),
    .hdr_data     (port_hdr_data[2]),
    .hdr_last     (port_hdr_last[2]),
    .hdr_bytes    (port_hdr_bytes[2]),
    .hdr_seq      (port_hdr_seq[2]),
    .hdr_ready    (port_hdr_ready[2]),
    .desc_valid   (port_desc_valid[2]),
    .desc_data    (port_desc_data[2]),
    .desc_ready   (port_desc_ready[2]),
    .port_idle    (port_idle[2]),
    .count_pkt    (count_pkt[2]),
    .count_drop   (count_drop[2]),
    .count_runt   (count_runt[2]),
    .count_trunc  (count_trunc[2]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  ipw_port u_port3 (
    .rx_clk       (rx_clk[3]),
    .rx_rst_n     (rx_rst_n[3]),
    .rx_data      (rx3_data),
    .rx_ctl       (rx3_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[3]),
    .port_en      (port_en[3]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[3]),
    .wr_valid     (wr_valid[3]),
    .wr_addr      (wr_addr[3]),
    .wr_data      (wr_data[3]),
    .grant_valid  (grant_valid[3]),
    .grant_first  (grant_first[3]),
    .grant_second (grant_second[3]),
    .grant_ready  (grant_ready[3]),
    .rel_valid    (rel_valid[3]),
    .rel_page     (rel_page[3]),
    .rel_ready    (rel_ready[3]),
    .hdr_valid    (port_hdr_valid[3]),
    .hdr_data     (port_hdr_data[3]),
    .hdr_last     (port_hdr_last[3]),
    .hdr_bytes    (port_hdr_bytes[3]),
    .hdr_seq      (port_hdr_seq[3]),
    .hdr_ready    (port_hdr_ready[3]),
    .desc_valid   (port_desc_valid[3]),
    .desc_data    (port_desc_data[3]),
    .desc_ready   (port_desc_ready[3]),
    .port_idle    (port_idle[3]),
    .count_pkt    (count_pkt[3]),
    .count_drop   (count_drop[3]),
    .count_runt   (count_runt[3]),
    .count_trunc  (count_trunc[3]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  ipw_port u_port4 (
    .rx_clk       (rx_clk[4]),
    .rx_rst_n     (rx_rst_n[4]),
    .rx_data      (rx4_data),
    .rx_ctl       (rx4_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[4]),
    .port_en      (port_en[4]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[4]),
    .wr_valid     (wr_valid[4]),
    .wr_addr      (wr_addr[4]),
    .wr_data      (wr_data[4]),
    .grant_valid  (grant_valid[4]),
    .grant_first  (grant_first[4]),
    .grant_second (grant_second[4]),
    .grant_ready  (grant_ready[4]),
    .rel_valid    (rel_valid[4]),
    .rel_page     (rel_page[4]),
    .rel_ready    (rel_ready[4]),
    .hdr_valid    (port_hdr_valid[4]),
    .hdr_data     (port_hdr_data[4]),
    .hdr_last     (port_hdr_last[4]),
    .hdr_bytes    (port_hdr_bytes[4]),
    .hdr_seq      (port_hdr_seq[4]),
    .hdr_ready    (port_hdr_ready[4]),
    .desc_valid   (port_desc_valid[4]),
    .desc_data    (port_desc_data[4]),
    .desc_ready   (port_desc_ready[4]),
    .port_idle    (port_idle[4]),
    .count_pkt    (count_pkt[4]),
    .count_drop   (count_drop[4]),
    .count_runt   (count_runt[4]),
    .count_trunc  (count_trunc[4]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  ipw_port u_port5 (
    .rx_clk       (rx_clk[5]),
    .rx_rst_n     (rx_rst_n[5]),
    .rx_data      (rx5_data),
    .rx_ctl       (rx5_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[5]),
    .port_en      (port_en[5]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[5]),
    .wr_valid     (wr_valid[5]),
    .wr_addr      (wr_addr[5]),
    .wr_data      (wr_data[5]),
    .grant_valid  (grant_valid[5]),
    .grant_first  (grant_first[5]),
    .grant_second (grant_second[5]),
    .grant_ready  (grant_ready[5]),
    .rel_valid    (rel_valid[5]),
    .rel_page     (rel_page[5]),
    .rel_ready    (rel_ready[5]),
    .hdr_valid    (port_hdr_valid[5]),
    .hdr_data     (port_hdr_data[5]),
    .hdr_last     (port_hdr_last[5]),
    .hdr_bytes    (port_hdr_bytes[5]),
    .hdr_seq      (port_hdr_seq[5]),
    .hdr_ready    (port_hdr_ready[5]),
    .desc_valid   (port_desc_valid[5]),
    .desc_data    (port_desc_data[5]),
    .desc_ready   (port_desc_ready[5]),
    .port_idle    (port_idle[5]),
    .count_pkt    (count_pkt[5]),
    .count_drop   (count_drop[5]),
    .count_runt   (count_runt[5]),
    .count_trunc  (count_trunc[5]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

  ipw_port u_port6 (
    .rx_clk       (rx_clk[6]),
    .rx_rst_n     (rx_rst_n[6]),
    .rx_data      (rx6_data),
    .rx_ctl       (rx6_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[6]),
    .port_en      (port_en[6]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[6]),
    .wr_valid     (wr_valid[6]),
    .wr_addr      (wr_addr[6]),
    .wr_data      (wr_data[6]),
    .grant_valid  (grant_valid[6]),
    .grant_first  (grant_first[6]),
    .grant_second (grant_second[6]),
    .grant_ready  (grant_ready[6]),
    .rel_valid    (rel_valid[6]),
    .rel_page     (rel_page[6]),
    .rel_ready    (rel_ready[6]),
    .hdr_valid    (port_hdr_valid[6]),
    .hdr_data     (port_hdr_data[6]),
    .hdr_last     (port_hdr_last[6]),
    .hdr_bytes    (port_hdr_bytes[6]),
    .hdr_seq      (port_hdr_seq[6]),
    .hdr_ready    (port_hdr_ready[6]),
    .desc_valid   (port_desc_valid[6]),
    .desc_data    (port_desc_data[6]),
    .desc_ready   (port_desc_ready[6]),
    .port_idle    (port_idle[6]),
    .count_pkt    (count_pkt[6]),
    .count_drop   (count_drop[6]),
    .count_runt   (count_runt[6]),
    .count_trunc  (count_trunc[6]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  ipw_port u_port7 (
    .rx_clk       (rx_clk[7]),
    .rx_rst_n     (rx_rst_n[7]),
    .rx_data      (rx7_data),
    .rx_ctl       (rx7_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[7]),
    .port_en      (port_en[7]),
    .page_512     (page_512),
    .wr_pair      (wr_pair[7]),
    .wr_valid     (wr_valid[7]),
    .wr_addr      (wr_addr[7]),
    .wr_data      (wr_data[7]),
    .grant_valid  (grant_valid[7]),
    .grant_first  (grant_first[7]),
    .grant_second (grant_second[7]),
    .grant_ready  (grant_ready[7]),
    .rel_valid    (rel_valid[7]),
    .rel_page     (rel_page[7]),
    .rel_ready    (rel_ready[7]),
    .hdr_valid    (port_hdr_valid[7]),
    .hdr_data     (port_hdr_data[7]),
    .hdr_last     (port_hdr_last[7]),
    .hdr_bytes    (port_hdr_bytes[7]),
    .hdr_seq      (port_hdr_seq[7]),
    .hdr_ready    (port_hdr_ready[7]),
    .desc_valid   (port_desc_valid[7]),
    .desc_data    (port_desc_data[7]),
    .desc_ready   (port_desc_ready[7]),
    .port_idle    (port_idle[7]),
    .count_pkt    (count_pkt[7]),
    .count_drop   (count_drop[7]),
    .count_runt   (count_runt[7]),
    .count_trunc  (count_trunc[7]),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  // the top's own chains are stitched later
  assign scan_out[71:64] = '0;

  // bank writes: ports 0 to 3 come south through the spine
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_write
    if (p < 4) begin : gen_spine
      wr_spine u_wr_spine (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (wr_valid[p]),
        .in_addr   (wr_addr[p]),
        .in_data   (wr_data[p]),
        .out_valid (alloc_valid[p]),
        .out_addr  (alloc_addr[p]),
        .out_data  (alloc_data[p])
      );
    end else begin : gen_direct
      assign alloc_valid[p] = wr_valid[p];
      assign alloc_addr[p]  = wr_addr[p];
      assign alloc_data[p]  = wr_data[p];
    end
  end

  slot_alloc #(
    .SPINE_STAGE (8'h0F)
  ) u_slot_alloc (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_pair    (wr_pair),
    .in_valid   (alloc_valid),
    .in_addr    (alloc_addr),
    .in_data    (alloc_data),
    .pair_valid (pair_valid),
    .pair_addr  (pair_addr),
    .pair_data  (pair_data)
  );

  // bank pairs and read channels
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_pair
    logic               read_valid;
    logic [8:0]         read_addr;
    logic               room_for_one;
    logic               room_for_two;
    logic               return_valid;
    logic [DATA_W-1:0]  return_data;

    bank_pair u_bank_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_valid   (pair_valid[k]),
      .write_addr    (pair_addr[k]),
      .write_data    (pair_data[k]),
      .request_valid (read_valid),
      .request_addr  (read_addr),
      .room_for_one  (room_for_one),
      .room_for_two  (room_for_two),
      .return_valid  (return_valid),
      .return_data   (return_data)
    );

    rd_chan u_rd_chan (
      .clk           (clk),
      .rst_n         (rst_n),
      .rd_addr       (rd_addr_pin[k]),
      .rd_addr_valid (rd_addr_valid_pin[k]),
      .rd_addr_ready (rd_addr_ready_q[k]),
      .rd_data       (rd_data_q[k]),
      .rd_data_valid (rd_data_valid_q[k]),
      .request_valid (read_valid),
      .request_addr  (read_addr),
      .room_for_one  (room_for_one),
      .room_for_two  (room_for_two),
      .return_valid  (return_valid),
      .return_data   (return_data)
    );
  end

  // header paths
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_header
    hdr_spine u_hdr_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (port_hdr_valid[p]),
      .in_data   (port_hdr_data[p]),
      .in_last   (port_hdr_last[p]),
      .in_bytes  (port_hdr_bytes[p]),
      .in_seq    (port_hdr_seq[p]),
      .in_ready  (port_hdr_ready[p]),
      .hdr_valid (hdr_valid_q[p]),
      .hdr_data  (hdr_data_q[p]),
      .hdr_last  (hdr_last_q[p]),
      .hdr_bytes (hdr_bytes_q[p]),
      .hdr_seq   (hdr_seq_q[p]),
      .hdr_ready (hdr_ready_pin[p])
    );
  end

  desc_collect #(
    .SPINE_STAGE (8'h0F)
  ) u_desc_collect (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (port_desc_valid),
    .in_data    (port_desc_data),
    .in_ready   (port_desc_ready),
    .close_seen (close_seen),
    .desc_data  (desc_data),
    .desc_valid (desc_valid_q),
    .desc_ready (desc_ready)
  );

  page_mgr u_page_mgr (
    .clk            (clk),
    .rst_n          (rst_n),
    .page_512       (page_512),
    .rebuild        (rebuild),
    .list_ready     (list_ready),
    .pages_out      (pages_out),
    .refused        (refused),
    .port_want      (port_en | ~port_idle),
    .chain_restart  (close_seen),
    .grant_valid    (grant_valid),
    .grant_first    (grant_first),
    .grant_second   (grant_second),
    .grant_ready    (grant_ready),
    .rel_valid      (rel_valid),
    .rel_page       (rel_page),
    .rel_ready      (rel_ready),
    .free_valid     (free_valid),
    .free_page0     (free_page0),
    .free_page1     (free_page1),
    .free_ready     (free_ready_q),
    .lnk_addr       (lnk_addr),
    .lnk_addr_valid (lnk_addr_valid),
    .lnk_addr_ready (lnk_addr_ready_q),
    .lnk_data       (lnk_data),
    .lnk_data_valid (lnk_data_valid)
  );

  core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .apb_port_en    (apb_port_en),
    .apb_in_reset   (~apb_rst_n),
    .port_en        (port_en),
    .page_512       (page_512),
    .rebuild        (rebuild),
    .list_ready     (list_ready),
    .pages_out      (pages_out),
    .port_idle      (port_idle),
    .refused        (refused),
    .count_pkt      (count_pkt),
    .count_drop     (count_drop),
    .count_runt     (count_runt),
    .count_trunc    (count_trunc)
  );

  apb_regs u_apb_regs (
    .clk            (pclk_root),
    .rst_n          (apb_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_in_reset  (~core_sync_n),
    .port_en        (apb_port_en)
  );

  // Ready and valid outputs drop as soon as the core reset is asserted,
  // because the top's own registers see it only after the reset pipeline.
  assign desc_valid     = desc_valid_q & core_sync_n;
  assign free_ready     = free_ready_q & core_sync_n;
  assign lnk_addr_ready = lnk_addr_ready_q & core_sync_n;

  // header pins
  assign hdr0_valid      = hdr_valid_q[0] & core_sync_n;
  assign hdr0_data       = hdr_data_q[0];
  assign hdr0_last       = hdr_last_q[0];
  assign hdr0_bytes      = hdr_bytes_q[0];
  assign hdr0_seq        = hdr_seq_q[0];
  assign hdr_ready_pin[0] = hdr0_ready;

  assign hdr1_valid      = hdr_valid_q[1] & core_sync_n;
  assign hdr1_data       = hdr_data_q[1];
  assign hdr1_last       = hdr_last_q[1];
  assign hdr1_bytes      = hdr_bytes_q[1];
  assign hdr1_seq        = hdr_seq_q[1];
  assign hdr_ready_pin[1] = hdr1_ready;

  assign hdr2_valid      = hdr_valid_q[2] & core_sync_n;
  assign hdr2_data       = hdr_data_q[2];
  assign hdr2_last       = hdr_last_q[2];
  assign hdr2_bytes      = hdr_bytes_q[2];
  assign hdr2_seq        = hdr_seq_q[2];
  assign hdr_ready_pin[2] = hdr2_ready;

  assign hdr3_valid      = hdr_valid_q[3] & core_sync_n;
  assign hdr3_data       = hdr_data_q[3];
  assign hdr3_last       = hdr_last_q[3];
  assign hdr3_bytes      = hdr_bytes_q[3];
  assign hdr3_seq        = hdr_seq_q[3];
  assign hdr_ready_pin[3] = hdr3_ready;

  assign hdr4_valid      = hdr_valid_q[4] & core_sync_n;
  assign hdr4_data       = hdr_data_q[4];
  assign hdr4_last       = hdr_last_q[4];
  assign hdr4_bytes      = hdr_bytes_q[4];
  assign hdr4_seq        = hdr_seq_q[4];
  assign hdr_ready_pin[4] = hdr4_ready;

  assign hdr5_valid      = hdr_valid_q[5] & core_sync_n;
  assign hdr5_data       = hdr_data_q[5];
  assign hdr5_last       = hdr_last_q[5];
  assign hdr5_bytes      = hdr_bytes_q[5];
  assign hdr5_seq        = hdr_seq_q[5];
  assign hdr_ready_pin[5] = hdr5_ready;

  assign hdr6_valid      = hdr_valid_q[6] & core_sync_n;
  assign hdr6_data       = hdr_data_q[6];
  assign hdr6_last       = hdr_last_q[6];
  assign hdr6_bytes      = hdr_bytes_q[6];
  assign hdr6_seq        = hdr_seq_q[6];
  assign hdr_ready_pin[6] = hdr6_ready;

  assign hdr7_valid      = hdr_valid_q[7] & core_sync_n;
  assign hdr7_data       = hdr_data_q[7];
  assign hdr7_last       = hdr_last_q[7];
  assign hdr7_bytes      = hdr_bytes_q[7];
  assign hdr7_seq        = hdr_seq_q[7];
  assign hdr_ready_pin[7] = hdr7_ready;

  // read channel pins
  assign rd_addr_pin[0]       = rd0_addr;
  assign rd_addr_valid_pin[0] = rd0_addr_valid;
  assign rd0_addr_ready      = rd_addr_ready_q[0] & core_sync_n;
  assign rd0_data            = rd_data_q[0];
  assign rd0_data_valid      = rd_data_valid_q[0];

  assign rd_addr_pin[1]       = rd1_addr;
  assign rd_addr_valid_pin[1] = rd1_addr_valid;
  assign rd1_addr_ready      = rd_addr_ready_q[1] & core_sync_n;
  assign rd1_data            = rd_data_q[1];
  assign rd1_data_valid      = rd_data_valid_q[1];

  assign rd_addr_pin[2]       = rd2_addr;
  assign rd_addr_valid_pin[2] = rd2_addr_valid;
  assign rd2_addr_ready      = rd_addr_ready_q[2] & core_sync_n;
  assign rd2_data            = rd_data_q[2];
  assign rd2_data_valid      = rd_data_valid_q[2];

  assign rd_addr_pin[3]       = rd3_addr;
  assign rd_addr_valid_pin[3] = rd3_addr_valid;
  assign rd3_addr_ready      = rd_addr_ready_q[3] & core_sync_n;
  assign rd3_data            = rd_data_q[3];
  assign rd3_data_valid      = rd_data_valid_q[3];

  assign rd_addr_pin[4]       = rd4_addr;
  assign rd_addr_valid_pin[4] = rd4_addr_valid;
  assign rd4_addr_ready      = rd_addr_ready_q[4] & core_sync_n;
  assign rd4_data            = rd_data_q[4];
  assign rd4_data_valid      = rd_data_valid_q[4];

  assign rd_addr_pin[5]       = rd5_addr;
  assign rd_addr_valid_pin[5] = rd5_addr_valid;
  assign rd5_addr_ready      = rd_addr_ready_q[5] & core_sync_n;
  assign rd5_data            = rd_data_q[5];
  assign rd5_data_valid      = rd_data_valid_q[5];

  assign rd_addr_pin[6]       = rd6_addr;
  assign rd_addr_valid_pin[6] = rd6_addr_valid;
  assign rd6_addr_ready      = rd_addr_ready_q[6] & core_sync_n;
  assign rd6_data            = rd_data_q[6];
  assign rd6_data_valid      = rd_data_valid_q[6];

  assign rd_addr_pin[7]       = rd7_addr;
  assign rd_addr_valid_pin[7] = rd7_addr_valid;
  assign rd7_addr_ready      = rd_addr_ready_q[7] & core_sync_n;
  assign rd7_data            = rd_data_q[7];
  assign rd7_data_valid      = rd_data_valid_q[7];

endmodule
