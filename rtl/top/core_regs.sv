// Core side of the register block.
// It answers one APB request at a time over a four-phase request and
// acknowledge handshake whose data stays still while the request is up.
// The request is copied into core flops first and served a cycle later.
// The page size, the counters and their snapshots live here and are
// cleared only by a core reset.
module core_regs
  import ipw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from the APB side, still while the request is up
  input  logic                 request,
  input  logic                 request_write,
  input  logic [11:0]          request_addr,
  input  logic [31:0]          request_wdata,
  output logic                 acknowledge,
  output logic [31:0]          response_rdata,
  output logic                 response_error,
  input  logic [NUM_PORTS-1:0] apb_port_en,
  input  logic                 apb_in_reset,

  // configuration to the ports
  output logic [NUM_PORTS-1:0] port_en,
  output logic                 page_512,
  output logic                 rebuild,

  // status
  input  logic                 list_ready,
  input  logic [10:0]          pages_out,
  input  logic [NUM_PORTS-1:0] port_idle,
  input  logic [1:0]           refused,
  input  logic [NUM_PORTS-1:0] count_pkt,
  input  logic [NUM_PORTS-1:0] count_drop,
  input  logic [NUM_PORTS-1:0] count_runt,
  input  logic [NUM_PORTS-1:0] count_trunc
);

  localparam int COUNTERS = 4 * NUM_PORTS;

  logic                 request_sync;
  logic                 capture;
  logic                 pending;
  logic                 command_write;
  logic [11:0]          command_addr;
  logic [31:0]          command_wdata;
  logic [NUM_PORTS-1:0] idle_q;
  logic [NUM_PORTS-1:0] port_en_sync;
  logic                 apb_reset_sync;
  logic [NUM_PORTS-1:0] count_pulse [4];
  logic [15:0]          counter_low [COUNTERS];
  logic [15:0]          counter_high [COUNTERS];
  logic [COUNTERS-1:0]  low_full;
  logic [31:0]          counter [COUNTERS];
  logic [31:0]          counter_snap [COUNTERS];
  logic [31:0]          refused_count;
  logic [31:0]          refused_snap;
  logic [31:0]          status_snap;
  logic                 serve;
  logic                 size_change;
  logic                 size_allowed;
  logic [31:0]          read_value;
  logic                 snapshot;
  logic                 snap_clk;

  // crossings from pclk
  ipw_sync #(
    .WIDTH (NUM_PORTS + 2)
  ) u_sync (
    .clk (clk),
    .d   ({apb_in_reset, request, apb_port_en}),
    .q   ({apb_reset_sync, request_sync, port_en_sync})
  );

  // a port admits packets only with its enable, the list and APB out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_en <= '0;
    end else begin
      port_en <= port_en_sync & {NUM_PORTS{list_ready & ~apb_reset_sync}};
    end
  end

  // counter pulses and idle flags from the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pulse[0] <= '0;
      count_pulse[1] <= '0;
      count_pulse[2] <= '0;
      count_pulse[3] <= '0;
      idle_q         <= '0;
    end else begin
      count_pulse[0] <= count_pkt;
      count_pulse[1] <= count_drop;
      count_pulse[2] <= count_runt;
      count_pulse[3] <= count_trunc;
      idle_q         <= port_idle;
    end
  end

  // counters
  // The high half steps on a flag registered beside the low half, set while
  // the low half holds all ones. No carry runs through all 32 bits, and the
  // count is exact at every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_low[i]  <= '0;
        counter_high[i] <= '0;
      end
      low_full      <= '0;
      refused_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < 4; k++) begin
          counter_low[4 * p + k]  <= counter_low[4 * p + k] + 16'(count_pulse[k][p]);
          counter_high[4 * p + k] <= counter_high[4 * p + k] + 16'(count_pulse[k][p] & low_full[4 * p + k]);
          low_full[4 * p + k]     <= count_pulse[k][p] ? counter_low[4 * p + k] == 16'hFFFE
                                                       : counter_low[4 * p + k] == 16'hFFFF;
        end
      end
      refused_count <= refused_count + 32'(refused[0]) + 32'(refused[1]);
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    assign counter[i] = {counter_high[i], counter_low[i]};
  end

  // request handling: copy the request, then serve it
  assign capture      = request_sync & ~acknowledge & ~pending;
  assign serve        = pending;
  assign size_change  = command_wdata[0] != page_512;
  assign size_allowed = (port_en == '0) & (idle_q == '1) & (pages_out == '0) & list_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      command_write <= request_write;
      command_addr  <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  always_comb begin
    read_value = '0;
    if (command_addr == REG_PAGE_SIZE) begin
      read_value = {31'd0, page_512};
    end else if (command_addr == REG_STATUS) begin
      read_value = status_snap;
    end else if (command_addr == REG_RET_REFUSED) begin
      read_value = refused_snap;
    end else if (command_addr[11:7] == 5'b0001_0 && command_addr[1:0] == 2'b00) begin
      read_value = counter_snap[command_addr[6:2]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
      response_error <= 1'b0;
      page_512       <= 1'b0;
      rebuild        <= 1'b0;
    end else begin
      rebuild <= 1'b0;
      if (serve) begin
        acknowledge    <= 1'b1;
        response_error <= 1'b0;
        if (command_write && command_addr == REG_PAGE_SIZE && size_change) begin
          if (size_allowed) begin
            page_512 <= command_wdata[0];
            rebuild  <= 1'b1;
          end else begin
            response_error <= 1'b1;
          end
        end
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      response_rdata <= read_value;
    end
  end

  // Snapshots, behind a clock gate. The gate is also open during a reset,
  // when the counters and the status are already zero, so the snapshots
  // clear without a reset path of their own.
  assign snapshot = serve & command_write & (command_addr == REG_SNAPSHOT) & command_wdata[0];

  ipw_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (snapshot | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_snap[i] <= counter[i];
    end
    refused_snap <= refused_count;
    status_snap  <= {5'd0, pages_out, idle_q, 7'd0, list_ready};
  end

endmodule
