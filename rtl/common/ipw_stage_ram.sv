// Staging memory: four 64x64 register files side by side, one lane each.
// Read data is undefined after a cycle without a read, so the reader
// must register it only in the cycle after a read.
module ipw_stage_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_byte_mask
);

  logic [255:0] write_bit_mask;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      write_bit_mask[8*i +: 8] = {8{write_byte_mask[i]}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    fakeregfile_64x64 u_ram (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*lane +: 64]),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*lane +: 64]),
      .wmask_in  (write_bit_mask[64*lane +: 64])
    );
  end

endmodule
