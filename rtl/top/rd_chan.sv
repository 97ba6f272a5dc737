// East-edge registers of one read channel
module rd_chan (
  input  logic         clk,
  input  logic         rst_n,

  // pins
  input  logic [8:0]   rd_addr,
  input  logic         rd_addr_valid,
  output logic         rd_addr_ready,
  output logic [255:0] rd_data,
  output logic         rd_data_valid,

  // bank pair
  output logic         request_valid,
  output logic [8:0]   request_addr,
  input  logic         room_for_one,
  input  logic         room_for_two,
  input  logic         return_valid,
  input  logic [255:0] return_data
);

  logic accept;

  assign accept = rd_addr_valid & rd_addr_ready;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_addr <= rd_addr;
    end
  end

  // a request taken now still needs its own place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_addr_ready <= 1'b0;
    end else if (accept) begin
      rd_addr_ready <= room_for_two;
    end else begin
      rd_addr_ready <= room_for_one;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= return_data;
  end

endmodule
