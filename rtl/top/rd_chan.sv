// East-edge registers of one read channel.
// Every pin of the channel lands in a flop first, and we see a request as taken
// a cycle later, from the registered valid and the ready that was on the pin.
// The request register feeds the pair's read queues against a credit count per
// bank and one for both, and the credits come back when the pair issues a read.
module rd_chan #(
  parameter int QUEUE_DEPTH = 6,
  parameter int IN_FLIGHT   = 10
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

  logic       valid_q;
  logic       ready_d;
  logic [1:0] taken;
  logic [2:0] credits [2];
  logic [2:0] credits_next [2];
  logic [3:0] total;
  logic [3:0] total_next;

  // request register
  always_ff @(posedge clk) begin
    valid_q      <= rd_addr_valid;
    request_addr <= rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_d <= 1'b0;
    end else begin
      ready_d <= rd_addr_ready;
    end
  end

  assign request_valid = valid_q & ready_d;
  assign taken         = {request_valid & request_addr[8], request_valid & ~request_addr[8]};

  // credits
  // The request on the pins now is not known yet, so while ready is high we
  // hold back one credit of each bank and of the total for it. A bank has six
  // credits, one more than a take seen at once would need, and the total of
  // ten keeps the reads in the pair within what its tags can tell apart.
  // The pair's issue flags come from across the south arm late in the
  // cycle, so each count and each room test is formed for every value of
  // them first, and the flags only choose.
  logic [2:0] credits_held [2];
  logic [1:0] bank_room;
  logic [3:0] total_held;
  logic       total_room;

  for (genvar b = 0; b < 2; b++) begin : gen_credit
    assign credits_held[b] = credits[b] - 3'(taken[b]);
    assign credits_next[b] = issued[b] ? credits_held[b] + 3'd1 : credits_held[b];
    assign bank_room[b]    = issued[b] ? (credits_held[b] + 3'd1 > 3'(rd_addr_ready))
                                       : (credits_held[b] > 3'(rd_addr_ready));
  end

  assign total_held = total - 4'(request_valid);
  assign total_next = total_held + 4'(issued[0]) + 4'(issued[1]);

  always_comb begin
    case ({issued[0], issued[1]})
      2'b00:   total_room = total_held > 4'(rd_addr_ready);
      2'b11:   total_room = total_held + 4'd2 > 4'(rd_addr_ready);
      default: total_room = total_held + 4'd1 > 4'(rd_addr_ready);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits[0]    <= 3'(QUEUE_DEPTH);
      credits[1]    <= 3'(QUEUE_DEPTH);
      total         <= 4'(IN_FLIGHT);
      rd_addr_ready <= 1'b0;
    end else begin
      credits[0]    <= credits_next[0];
      credits[1]    <= credits_next[1];
      total         <= total_next;
      rd_addr_ready <= bank_room[0] & bank_room[1] & total_room;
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

  // the banks hold every word inverted
  always_ff @(posedge clk) begin
    rd_data <= ~return_data_n;
  end

endmodule
