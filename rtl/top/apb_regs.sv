// APB side of the register block.
// PORT_EN lives here. Every other mapped register is served by the core
// side over a request and acknowledge handshake, one access at a time; an
// access that needs the core while it is in reset ends with an error.
module apb_regs
  import ipw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // APB
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // core side
  output logic                 request,
  output logic                 request_write,
  output logic [11:0]          request_addr,
  output logic [31:0]          request_wdata,
  input  logic                 acknowledge,
  input  logic [31:0]          response_rdata,
  input  logic                 response_error,
  input  logic                 core_in_reset,
  output logic [NUM_PORTS-1:0] port_en
);

  logic acknowledge_sync;
  logic core_reset_sync;
  logic access;
  logic waiting;
  logic local_access;
  logic core_read;
  logic core_write;

  ipw_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({core_in_reset, acknowledge}),
    .q   ({core_reset_sync, acknowledge_sync})
  );

  // decode
  assign access     = psel & penable & ~pready;
  assign core_read  = (paddr == REG_PAGE_SIZE) | (paddr == REG_STATUS) | (paddr == REG_RET_REFUSED) |
                      ((paddr[11:7] == 5'b0001_0) & (paddr[1:0] == 2'b00));
  assign core_write = (paddr == REG_PAGE_SIZE) | (paddr == REG_SNAPSHOT);
  assign local_access = pwrite ? ~core_write : ~core_read;

  // one access at a time; a new request waits for the last acknowledge to fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      port_en <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (access && !waiting) begin
        if (local_access) begin
          pready <= 1'b1;
          if (pwrite && paddr == REG_PORT_EN) begin
            port_en <= pwdata[NUM_PORTS-1:0];
          end
        end else if (core_reset_sync) begin
          pready  <= 1'b1;
          pslverr <= pwrite | (paddr != REG_STATUS);
        end else if (!acknowledge_sync) begin
          request <= 1'b1;
          waiting <= 1'b1;
        end
      end else if (waiting) begin
        if (acknowledge_sync) begin
          request <= 1'b0;
          waiting <= 1'b0;
          pready  <= 1'b1;
          pslverr <= response_error;
        end else if (core_reset_sync) begin
          request <= 1'b0;
          waiting <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access && !waiting) begin
      request_write <= pwrite;
      request_addr  <= paddr;
      request_wdata <= pwdata;
      if (paddr == REG_PORT_EN) begin
        prdata <= {{(32 - NUM_PORTS){1'b0}}, port_en};
      end else if (paddr == REG_STATUS) begin
        prdata <= 32'h2;
      end else begin
        prdata <= '0;
      end
    end else if (waiting && acknowledge_sync) begin
      prdata <= response_rdata;
    end
  end

endmodule
