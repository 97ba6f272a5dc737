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
  input  logic [79:0]  scan_in,
  output logic [79:0]  scan_out
);


  // clocks and resets
  logic                                  clk;
  logic                                  pclk_root;
  logic                                  core_sync_n;
  logic                                  handshake_open;
  logic [NUM_PORTS-1:0]                  port_rst_n;
  logic                                  write_rst_n;
  logic [NUM_PORTS-1:0]                  pair_rst_n;
  logic [NUM_PORTS-1:0]                  read_rst_n;
  logic                                  page_rst_n;
  logic                                  desc_rst_n;
  logic                                  regs_rst_n;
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
  logic [NUM_PORTS-1:0]                  port_desc_valid;
  logic [NUM_PORTS-1:0][PORT_DESC_W-1:0] port_desc_data;
  logic [NUM_PORTS-1:0]                  port_desc_ready;
  logic [NUM_PORTS-1:0]                  port_idle;
  logic [NUM_PORTS-1:0]                  count_pkt;
  logic [NUM_PORTS-1:0]                  count_drop;
  logic [NUM_PORTS-1:0]                  count_runt;
  logic [NUM_PORTS-1:0]                  count_trunc;

  // south strip to the registers beside the ports
  logic [NUM_PORTS-1:0]                  port_pipe_en;
  logic [NUM_PORTS-1:0]                  port_page_512;
  logic [NUM_PORTS-1:0]                  send_grant;
  logic                                  withdraw;
  logic [NUM_PORTS-1:0]                  send_rel_ready;
  logic [NUM_PORTS-1:0]                  send_desc_ready;
  logic [NUM_PORTS-1:0]                  close_seen;

  // pair write registers
  logic [NUM_PORTS-1:0][1:0]             pair_bank;
  logic [NUM_PORTS-1:0][7:0]             pair_row;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      pair_data;

  // read channel pins
  logic [NUM_PORTS-1:0][8:0]             rd_addr_pin;
  logic [NUM_PORTS-1:0]                  rd_addr_valid_pin;
  logic [NUM_PORTS-1:0]                  rd_addr_ready_pin;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      rd_data_pin;
  logic [NUM_PORTS-1:0]                  rd_data_valid_pin;

  // queue and link outputs ahead of the handshake gate
  logic                                  desc_valid_reg;
  logic                                  free_ready_reg;
  logic                                  lnk_addr_ready_reg;
  logic                                  lnk_data_valid_reg;

  // header copies, partition side and pin side
  logic [NUM_PORTS-1:0]                  port_hdr_valid;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      port_hdr_data;
  logic [NUM_PORTS-1:0]                  port_hdr_last;
  logic [NUM_PORTS-1:0][4:0]             port_hdr_bytes;
  logic [NUM_PORTS-1:0][SEQ_W-1:0]       port_hdr_seq;
  logic [NUM_PORTS-1:0]                  port_hdr_ready;
  logic [NUM_PORTS-1:0]                  hdr_valid_pin;
  logic [NUM_PORTS-1:0][DATA_W-1:0]      hdr_data_pin;
  logic [NUM_PORTS-1:0]                  hdr_last_pin;
  logic [NUM_PORTS-1:0][4:0]             hdr_bytes_pin;
  logic [NUM_PORTS-1:0][SEQ_W-1:0]       hdr_seq_pin;
  logic [NUM_PORTS-1:0]                  hdr_ready_pin;

  clk_rst_test u_clk_rst_test (
    .core_clk       (core_clk),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .core_rst_n     (core_rst_n),
    .presetn        (presetn),
    .core_clk_root  (clk),
    .pclk_root      (pclk_root),
    .core_sync_n    (core_sync_n),
    .handshake_open (handshake_open),
    .port_rst_n     (port_rst_n),
    .write_rst_n    (write_rst_n),
    .pair_rst_n     (pair_rst_n),
    .read_rst_n     (read_rst_n),
    .page_rst_n     (page_rst_n),
    .desc_rst_n     (desc_rst_n),
    .regs_rst_n     (regs_rst_n),
    .apb_rst_n      (apb_rst_n)
  );

  // Each partition's scan_clk pin takes the core clock root, which carries
  // scan_clk in scan mode, so that both of the partition's clock pins come
  // off one tree with one latency while the chains shift. Taken from the
  // scan_clk port, the lane side of each partition was clocked 300 ps or
  // more ahead of its core side in shift mode, and flat timing missed hold
  // by 151 ps. In functional mode the lane's own mux ignores this pin.

  ipw_port u_port0 (
    .rx_clk       (rx_clk[0]),
    .rx_rst_n     (rx_rst_n[0]),
    .rx_data      (rx0_data),
    .rx_ctl       (rx0_ctl),
    .core_clk     (clk),
    .core_rst_n   (port_rst_n[0]),
    .port_en      (port_pipe_en[0]),
    .page_512     (port_page_512[0]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[1]),
    .page_512     (port_page_512[1]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[2]),
    .page_512     (port_page_512[2]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[3]),
    .page_512     (port_page_512[3]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[4]),
    .page_512     (port_page_512[4]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[5]),
    .page_512     (port_page_512[5]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[6]),
    .page_512     (port_page_512[6]),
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
    .scan_clk     (clk),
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
    .port_en      (port_pipe_en[7]),
    .page_512     (port_page_512[7]),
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
    .scan_clk     (clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  // Header slices beside the header pins. The pin ready only picks hold or
  // load at the slice's output register, and each partition's header ready
  // comes from a flop of its slice.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_hdr
    hdr_slice u_hdr_slice (
      .clk       (clk),
      .rst_n     (port_rst_n[p]),
      .in_valid  (port_hdr_valid[p]),
      .in_data   (port_hdr_data[p]),
      .in_last   (port_hdr_last[p]),
      .in_bytes  (port_hdr_bytes[p]),
      .in_seq    (port_hdr_seq[p]),
      .in_ready  (port_hdr_ready[p]),
      .hdr_valid (hdr_valid_pin[p]),
      .hdr_data  (hdr_data_pin[p]),
      .hdr_last  (hdr_last_pin[p]),
      .hdr_bytes (hdr_bytes_pin[p]),
      .hdr_seq   (hdr_seq_pin[p]),
      .hdr_ready (hdr_ready_pin[p])
    );
  end

  // the top's own chains are stitched later
  assign scan_out[79:64] = '0;

  // registers beside the ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_pipe
    port_pipe u_port_pipe (
      .clk             (clk),
      .rst_n           (port_rst_n[p]),
      .send_port_en    (port_en[p]),
      .send_page_512   (page_512),
      .send_grant      (send_grant[p]),
      .withdraw        (withdraw),
      .send_rel_ready  (send_rel_ready[p]),
      .send_desc_ready (send_desc_ready[p]),
      .port_en         (port_pipe_en[p]),
      .page_512        (port_page_512[p]),
      .grant_valid     (grant_valid[p]),
      .grant_ready     (grant_ready[p]),
      .rel_ready       (rel_ready[p]),
      .desc_ready      (port_desc_ready[p])
    );
  end

  // bank writes
  slot_alloc u_slot_alloc (
    .clk        (clk),
    .rst_n      (write_rst_n),
    .wr_pair    (wr_pair),
    .in_valid   (wr_valid),
    .in_addr    (wr_addr),
    .in_data    (wr_data),
    .pair_bank  (pair_bank),
    .pair_row   (pair_row),
    .pair_data  (pair_data)
  );

  // bank pairs and read channels
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_pair
    logic              request_valid;
    logic [8:0]        request_addr;
    logic [1:0]        issued;
    logic              return_valid;
    logic [DATA_W-1:0] return_data_n;

    bank_pair u_bank_pair (
      .clk           (clk),
      .rst_n         (pair_rst_n[k]),
      .scan_en       (scan_en),
      .write_bank    (pair_bank[k]),
      .write_row     (pair_row[k]),
      .write_data    (pair_data[k]),
      .request_valid (request_valid),
      .request_addr  (request_addr),
      .issued        (issued),
      .return_valid  (return_valid),
      .return_data_n (return_data_n)
    );

    rd_chan u_rd_chan (
      .clk           (clk),
      .rst_n         (read_rst_n[k]),
      .rd_addr       (rd_addr_pin[k]),
      .rd_addr_valid (rd_addr_valid_pin[k]),
      .rd_addr_ready (rd_addr_ready_pin[k]),
      .rd_data       (rd_data_pin[k]),
      .rd_data_valid (rd_data_valid_pin[k]),
      .request_valid (request_valid),
      .request_addr  (request_addr),
      .issued        (issued),
      .return_valid  (return_valid),
      .return_data_n (return_data_n)
    );
  end

  desc_collect u_desc_collect (
    .clk        (clk),
    .rst_n      (desc_rst_n),
    .scan_en    (scan_en),
    .in_valid   (port_desc_valid),
    .in_data    (port_desc_data),
    .send_ready (send_desc_ready),
    .close_seen (close_seen),
    .desc_data  (desc_data),
    .desc_valid (desc_valid_reg),
    .desc_ready (desc_ready)
  );

  page_mgr u_page_mgr (
    .clk            (clk),
    .rst_n          (page_rst_n),
    .scan_en        (scan_en),
    .page_512       (page_512),
    .rebuild        (rebuild),
    .list_ready     (list_ready),
    .pages_out      (pages_out),
    .refused        (refused),
    .port_want      (port_en | ~port_idle),
    .chain_restart  (close_seen),
    .send_grant     (send_grant),
    .withdraw       (withdraw),
    .send_first     (grant_first),
    .send_second    (grant_second),
    .grant_ready    (grant_ready),
    .rel_valid      (rel_valid),
    .rel_page       (rel_page),
    .send_rel_ready (send_rel_ready),
    .free_valid     (free_valid),
    .free_page0     (free_page0),
    .free_page1     (free_page1),
    .free_ready     (free_ready_reg),
    .lnk_addr       (lnk_addr),
    .lnk_addr_valid (lnk_addr_valid),
    .lnk_addr_ready (lnk_addr_ready_reg),
    .lnk_data       (lnk_data),
    .lnk_data_valid (lnk_data_valid_reg)
  );

  core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .scan_en        (scan_en),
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

  // Valid and ready pins of the core, closed while the core is in reset
  assign desc_valid     = desc_valid_reg & handshake_open;
  assign free_ready     = free_ready_reg & handshake_open;
  assign lnk_addr_ready = lnk_addr_ready_reg & handshake_open;
  assign lnk_data_valid = lnk_data_valid_reg & handshake_open;

  // header pins

  assign hdr0_valid       = hdr_valid_pin[0] & handshake_open;
  assign hdr0_data        = hdr_data_pin[0];
  assign hdr0_last        = hdr_last_pin[0];
  assign hdr0_bytes       = hdr_bytes_pin[0];
  assign hdr0_seq         = hdr_seq_pin[0];
  assign hdr_ready_pin[0] = hdr0_ready;

  assign hdr1_valid       = hdr_valid_pin[1] & handshake_open;
  assign hdr1_data        = hdr_data_pin[1];
  assign hdr1_last        = hdr_last_pin[1];
  assign hdr1_bytes       = hdr_bytes_pin[1];
  assign hdr1_seq         = hdr_seq_pin[1];
  assign hdr_ready_pin[1] = hdr1_ready;

  assign hdr2_valid       = hdr_valid_pin[2] & handshake_open;
  assign hdr2_data        = hdr_data_pin[2];
  assign hdr2_last        = hdr_last_pin[2];
  assign hdr2_bytes       = hdr_bytes_pin[2];
  assign hdr2_seq         = hdr_seq_pin[2];
  assign hdr_ready_pin[2] = hdr2_ready;

  assign hdr3_valid       = hdr_valid_pin[3] & handshake_open;
  assign hdr3_data        = hdr_data_pin[3];
  assign hdr3_last        = hdr_last_pin[3];
  assign hdr3_bytes       = hdr_bytes_pin[3];
  assign hdr3_seq         = hdr_seq_pin[3];
  assign hdr_ready_pin[3] = hdr3_ready;

  assign hdr4_valid       = hdr_valid_pin[4] & handshake_open;
  assign hdr4_data        = hdr_data_pin[4];
  assign hdr4_last        = hdr_last_pin[4];
  assign hdr4_bytes       = hdr_bytes_pin[4];
  assign hdr4_seq         = hdr_seq_pin[4];
  assign hdr_ready_pin[4] = hdr4_ready;

  assign hdr5_valid       = hdr_valid_pin[5] & handshake_open;
  assign hdr5_data        = hdr_data_pin[5];
  assign hdr5_last        = hdr_last_pin[5];
  assign hdr5_bytes       = hdr_bytes_pin[5];
  assign hdr5_seq         = hdr_seq_pin[5];
  assign hdr_ready_pin[5] = hdr5_ready;

  assign hdr6_valid       = hdr_valid_pin[6] & handshake_open;
  assign hdr6_data        = hdr_data_pin[6];
  assign hdr6_last        = hdr_last_pin[6];
  assign hdr6_bytes       = hdr_bytes_pin[6];
  assign hdr6_seq         = hdr_seq_pin[6];
  assign hdr_ready_pin[6] = hdr6_ready;

  assign hdr7_valid       = hdr_valid_pin[7] & handshake_open;
  assign hdr7_data        = hdr_data_pin[7];
  assign hdr7_last        = hdr_last_pin[7];
  assign hdr7_bytes       = hdr_bytes_pin[7];
  assign hdr7_seq         = hdr_seq_pin[7];
  assign hdr_ready_pin[7] = hdr7_ready;

  // read channel pins

  assign rd_addr_pin[0]       = rd0_addr;
  assign rd_addr_valid_pin[0] = rd0_addr_valid;
  assign rd0_addr_ready       = rd_addr_ready_pin[0] & handshake_open;
  assign rd0_data             = rd_data_pin[0];
  assign rd0_data_valid       = rd_data_valid_pin[0] & handshake_open;

  assign rd_addr_pin[1]       = rd1_addr;
  assign rd_addr_valid_pin[1] = rd1_addr_valid;
  assign rd1_addr_ready       = rd_addr_ready_pin[1] & handshake_open;
  assign rd1_data             = rd_data_pin[1];
  assign rd1_data_valid       = rd_data_valid_pin[1] & handshake_open;

  assign rd_addr_pin[2]       = rd2_addr;
  assign rd_addr_valid_pin[2] = rd2_addr_valid;
  assign rd2_addr_ready       = rd_addr_ready_pin[2] & handshake_open;
  assign rd2_data             = rd_data_pin[2];
  assign rd2_data_valid       = rd_data_valid_pin[2] & handshake_open;

  assign rd_addr_pin[3]       = rd3_addr;
  assign rd_addr_valid_pin[3] = rd3_addr_valid;
  assign rd3_addr_ready       = rd_addr_ready_pin[3] & handshake_open;
  assign rd3_data             = rd_data_pin[3];
  assign rd3_data_valid       = rd_data_valid_pin[3] & handshake_open;

  assign rd_addr_pin[4]       = rd4_addr;
  assign rd_addr_valid_pin[4] = rd4_addr_valid;
  assign rd4_addr_ready       = rd_addr_ready_pin[4] & handshake_open;
  assign rd4_data             = rd_data_pin[4];
  assign rd4_data_valid       = rd_data_valid_pin[4] & handshake_open;

  assign rd_addr_pin[5]       = rd5_addr;
  assign rd_addr_valid_pin[5] = rd5_addr_valid;
  assign rd5_addr_ready       = rd_addr_ready_pin[5] & handshake_open;
  assign rd5_data             = rd_data_pin[5];
  assign rd5_data_valid       = rd_data_valid_pin[5] & handshake_open;

  assign rd_addr_pin[6]       = rd6_addr;
  assign rd_addr_valid_pin[6] = rd6_addr_valid;
  assign rd6_addr_ready       = rd_addr_ready_pin[6] & handshake_open;
  assign rd6_data             = rd_data_pin[6];
  assign rd6_data_valid       = rd_data_valid_pin[6] & handshake_open;

  assign rd_addr_pin[7]       = rd7_addr;
  assign rd_addr_valid_pin[7] = rd7_addr_valid;
  assign rd7_addr_ready       = rd_addr_ready_pin[7] & handshake_open;
  assign rd7_data             = rd_data_pin[7];
  assign rd7_data_valid       = rd_data_valid_pin[7] & handshake_open;

  // Release check of the handshake gate
  // The constraints give the path from the core reset synchroniser through
  // the gate three cycles. That holds because the registers behind the gate
  // are still low at the two edges after it opens, while the groups leave
  // their reset. The two flops below feed this check alone.
  logic release_checking;
  logic sync_one_edge_ago;
  logic sync_two_edges_ago;
  logic behind_gate;

  ipw_check_start u_release_check_start (
    .clk      (clk),
    .reset    (!core_sync_n),
    .checking (release_checking)
  );

  always_ff @(posedge clk) begin
    sync_one_edge_ago  <= core_sync_n;
    sync_two_edges_ago <= sync_one_edge_ago;
  end

  assign behind_gate = desc_valid_reg | free_ready_reg | lnk_addr_ready_reg | lnk_data_valid_reg
                     | (|hdr_valid_pin) | (|rd_addr_ready_pin) | (|rd_data_valid_pin);

  always_ff @(posedge clk) begin
    if (release_checking && core_sync_n && !sync_two_edges_ago) begin
      assert (!behind_gate)
        else $error("a valid or ready output rose within two edges of the core reset's release");
    end
  end

endmodule
