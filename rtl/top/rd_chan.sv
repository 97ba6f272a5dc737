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
  // The address pins arrive late in the cycle, so the next count and the
  // next ready are worked out for each outcome of the request (none, bank
  // 0, bank 1) from registers alone, and the pins only pick one of them.
  logic [2:0] credits_kept [2];
  logic [2:0] credits_taken [2];
  logic       ready_kept;
  logic       ready_take0;
  logic       ready_take1;
  logic       take0;
  logic       take1;

  for (genvar b = 0; b < 2; b++) begin : gen_credit
    assign credits_kept[b]  = credits[b] + 3'(issued[b]);
    assign credits_taken[b] = credits[b] - 3'd1 + 3'(issued[b]);
  end

  assign ready_kept  = (credits_kept[0]  != 3'd0) & (credits_kept[1]  != 3'd0);
  assign ready_take0 = (credits_taken[0] != 3'd0) & (credits_kept[1]  != 3'd0);
  assign ready_take1 = (credits_kept[0]  != 3'd0) & (credits_taken[1] != 3'd0);

  assign take0 = accept & ~rd_addr[8];
  assign take1 = accept &  rd_addr[8];

  assign credits_next[0] = take0 ? credits_taken[0] : credits_kept[0];
  assign credits_next[1] = take1 ? credits_taken[1] : credits_kept[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits[0]    <= 3'(QUEUE_DEPTH);
      credits[1]    <= 3'(QUEUE_DEPTH);
      rd_addr_ready <= 1'b0;
    end else begin
      credits[0]    <= credits_next[0];
      credits[1]    <= credits_next[1];
      rd_addr_ready <= take0 ? ready_take0 : take1 ? ready_take1 : ready_kept;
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
