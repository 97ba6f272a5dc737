// Spine register stage on one port's bank-write bus
module wr_spine
  import ipw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [WORD_ADDR_W-1:0] in_addr,
  input  logic [DATA_W-1:0]      in_data,
  output logic                   out_valid,
  output logic [WORD_ADDR_W-1:0] out_addr,
  output logic [DATA_W-1:0]      out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_addr <= in_addr;
    out_data <= in_data;
  end

endmodule
