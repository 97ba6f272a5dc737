// Clock roots, reset synchronisers and the core reset tree
module clk_rst_test
  import ipw_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 pclk,
  input  logic                 scan_clk,
  input  logic                 scan_mode,
  input  logic                 core_rst_n,
  input  logic                 presetn,

  output logic                 core_clk_root,
  output logic                 pclk_root,
  output logic                 core_sync_n,
  output logic                 handshake_open,
  output logic [NUM_PORTS-1:0] port_rst_n,
  output logic                 write_rst_n,
  output logic [NUM_PORTS-1:0] pair_rst_n,
  output logic [NUM_PORTS-1:0] read_rst_n,
  output logic                 page_rst_n,
  output logic                 desc_rst_n,
  output logic                 regs_rst_n,
  output logic                 apb_rst_n
);

  logic trunk_rst_n;

  // clock roots
  ipw_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  ipw_clock_mux u_pclk_mux (
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root)
  );

  // reset synchronisers
  ipw_reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_n)
  );

  ipw_reset_sync u_apb_reset_sync (
    .clk       (pclk_root),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // Gate of the core's valid and ready pins
  // The groups take their reset two flops after the synchroniser, so
  // core_rst_n closes the pins itself, through gates alone. The synchroniser
  // opens them again while every group is still held in reset, and
  // scan_mode holds them open.
  assign handshake_open = core_sync_n & (core_rst_n | scan_mode);

  // Every group gets its own copy one stage after the trunk, so all of the
  // core leaves reset in the same cycle and no copy drives far.
  always_ff @(posedge core_clk_root) begin
    trunk_rst_n <= core_sync_n;
  end

  always_ff @(posedge core_clk_root) begin
    port_rst_n  <= {NUM_PORTS{trunk_rst_n}};
    write_rst_n <= trunk_rst_n;
    pair_rst_n  <= {NUM_PORTS{trunk_rst_n}};
    read_rst_n  <= {NUM_PORTS{trunk_rst_n}};
    page_rst_n  <= trunk_rst_n;
    desc_rst_n  <= trunk_rst_n;
    regs_rst_n  <= trunk_rst_n;
  end

endmodule
