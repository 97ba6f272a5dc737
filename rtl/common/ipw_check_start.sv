// Holds the design's own assertions off until a reset of four cycles has
// been seen. From a random power-up state the reset pipeline's registers
// read as released for a cycle or two before the reset reaches them, and
// the assertions would fire on state that no reset has set yet. The module
// feeds nothing but assertions, so synthesis removes it.
module ipw_check_start (
  input  logic clk,
  input  logic reset,
  output logic checking
);

  logic [2:0] reset_cycles = '0;
  logic       seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      seen <= 1'b1;
    end
  end

  assign checking = seen;

endmodule
