// Small queue in flops whose head is always its first entry
module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]   valid;
  logic [COUNT_W-1:0] kept;

  assign kept = count - COUNT_W'(pop);

  // entries move one place on a pop; a push joins behind the kept ones
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && COUNT_W'(i) == kept) begin
        entry[i] <= push_data;
      end else if (pop && i + 1 < DEPTH) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      valid <= '0;
    end else begin
      count <= kept + COUNT_W'(push);
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= COUNT_W'(i) < kept + COUNT_W'(push);
      end
    end
  end

  assign head      = entry[0];
  assign not_empty = valid[0];

endmodule
