// The core register block twice: the first fed by the ports' pulse flops as
// they are, the second with the DROP flop left out of the reset
module drop_reset_miter
  import ipw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [7:0]  apb_port_en,
  input  logic        apb_in_reset,
  input  logic        list_ready,
  input  logic [10:0] pages_out,
  input  logic [7:0]  port_idle,
  input  logic [1:0]  refused,
  input  logic [7:0]  event_pkt,
  input  logic [7:0]  event_drop,
  input  logic [7:0]  event_runt,
  input  logic [7:0]  event_trunc
);

  // pulse flops of the ports, reset by the same pipeline stage as the registers
  logic [7:0] count_pkt, count_runt, count_trunc;
  logic [7:0] gold_drop, gate_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pkt   <= '0;
      gold_drop   <= '0;
      count_runt  <= '0;
      count_trunc <= '0;
    end else begin
      count_pkt   <= event_pkt;
      gold_drop   <= event_drop;
      count_runt  <= event_runt;
      count_trunc <= event_trunc;
    end
  end

  always_ff @(posedge clk) begin
    gate_drop <= event_drop;
  end

  logic rst_q;
  logic rst_qq;

  always_ff @(posedge clk) begin
    rst_q  <= rst_n;
    rst_qq <= rst_q;
  end

  // The pipeline never holds its reset for a single cycle, and scan stays
  // off. A reset edge clears the port's beat_valid, and a drop needs a beat.
  always_comb begin
    assume (!scan_en);
    assume (!(rst_n && !rst_q && rst_qq));
    if (!rst_q)
      assume (event_drop == '0);
  end

  logic        gold_ack, gate_ack;
  logic [31:0] gold_rdata, gate_rdata;
  logic        gold_error, gate_error;
  logic [7:0]  gold_port_en, gate_port_en;
  logic        gold_page, gate_page;
  logic        gold_rebuild, gate_rebuild;

  core_regs gold (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .request (request), .request_write (request_write), .request_addr (request_addr),
    .request_wdata (request_wdata), .acknowledge (gold_ack), .response_rdata (gold_rdata),
    .response_error (gold_error), .apb_port_en (apb_port_en), .apb_in_reset (apb_in_reset),
    .port_en (gold_port_en), .page_512 (gold_page), .rebuild (gold_rebuild),
    .list_ready (list_ready), .pages_out (pages_out), .port_idle (port_idle), .refused (refused),
    .count_pkt (count_pkt), .count_drop (gold_drop), .count_runt (count_runt), .count_trunc (count_trunc)
  );

  core_regs gate (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .request (request), .request_write (request_write), .request_addr (request_addr),
    .request_wdata (request_wdata), .acknowledge (gate_ack), .response_rdata (gate_rdata),
    .response_error (gate_error), .apb_port_en (apb_port_en), .apb_in_reset (apb_in_reset),
    .port_en (gate_port_en), .page_512 (gate_page), .rebuild (gate_rebuild),
    .list_ready (list_ready), .pages_out (pages_out), .port_idle (port_idle), .refused (refused),
    .count_pkt (count_pkt), .count_drop (gate_drop), .count_runt (count_runt), .count_trunc (count_trunc)
  );

  // The DROP flops differ only in the first cycle of a reset, and every
  // register of the two blocks agrees.
  always_comb begin
    if (rst_q || !rst_qq)
      assert (gold_drop == gate_drop);
    assert (gold.count_pulse == gate.count_pulse);
    assert (gold.counter == gate.counter);
    assert (gold.low_full == gate.low_full);
    assert (gold.counter_snap == gate.counter_snap);
    assert (gold.refused_count == gate.refused_count);
    assert (gold.refused_snap == gate.refused_snap);
    assert (gold.status_snap == gate.status_snap);
    assert (gold.idle_q == gate.idle_q);
    assert (gold.pending == gate.pending);
    assert ({gold.command_write, gold.command_addr, gold.command_wdata} ==
            {gate.command_write, gate.command_addr, gate.command_wdata});
    assert ({gold.u_sync.stage1, gold.u_sync.stage2} == {gate.u_sync.stage1, gate.u_sync.stage2});
    assert (gold.u_snap_gate.u_icg.open_q == gate.u_snap_gate.u_icg.open_q);
  end

  always_comb begin
    assert ({gold_ack, gold_rdata, gold_error, gold_port_en, gold_page, gold_rebuild} ==
              {gate_ack, gate_rdata, gate_error, gate_port_en, gate_page, gate_rebuild});
  end

endmodule
