// Lane capture flops at the west pins, one per data and sideband bit
module rx_capture
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic [DATA_W-1:0] rx_data,
  input  logic [CTL_W-1:0]  rx_ctl,
  output logic [DATA_W-1:0] beat_data,
  output logic [CTL_W-1:0]  beat_ctl
);

  always_ff @(posedge clk) begin
    beat_data <= rx_data;
    beat_ctl  <= rx_ctl;
  end

endmodule
