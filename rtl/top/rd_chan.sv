// East-edge registers of one read channel.
// The request register drives the pair's read queues, which it fills against
// a credit count per bank, so the ready pin comes from a flop. Credits come
// back when the pair issues a read.
module rd_chan #(
  parameter int QUEUE_DEPTH = 5
) (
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
  input  logic [1:0]   issued,
  input  logic         return_valid,
  input  logic [255:0] return_data_n
);

  logic         accept;
  logic [255:0] rd_data_n;
  logic [2:0]   credits [2];
  logic [2:0]   credits_next [2];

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
    request_addr <= rd_addr;
  end

  // credits per bank queue
  for (genvar b = 0; b < 2; b++) begin : gen_credit
    assign credits_next[b] = credits[b] - 3'(accept & (rd_addr[8] == 1'(b))) + 3'(issued[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits[0]    <= 3'(QUEUE_DEPTH);
      credits[1]    <= 3'(QUEUE_DEPTH);
      rd_addr_ready <= 1'b0;
    end else begin
      credits[0]    <= credits_next[0];
      credits[1]    <= credits_next[1];
      rd_addr_ready <= (credits_next[0] != 3'd0) & (credits_next[1] != 3'd0);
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

  // the pair returns each word inverted, as the banks hold it
  always_ff @(posedge clk) begin
    rd_data_n <= return_data_n;
  end

  assign rd_data = ~rd_data_n;

endmodule
