// Link write queue of one link bank, up to three pushes a cycle
module link_queue #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        push_valid,
  input  logic [WIDTH-1:0]  push_data [3],
  input  logic              pop,
  output logic [WIDTH-1:0]  head,
  output logic [WIDTH-1:0]  entry [DEPTH],
  output logic [1:0]        entry_age [DEPTH],
  output logic [DEPTH-1:0]  entry_valid,
  output logic [2:0]        count
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (!rst_n),
    .checking (checking)
  );

  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       push_count;
  logic [WIDTH-1:0] incoming [3];

  // compact the pushes
  always_comb begin
    push_count  = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]);
    incoming[0] = push_valid[0] ? push_data[0] : (push_valid[1] ? push_data[1] : push_data[2]);
    incoming[1] = (push_valid[0] && push_valid[1]) ? push_data[1] : push_data[2];
    incoming[2] = push_data[2];
  end

  // a ring: pops move only the read pointer, and each entry has a clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [1:0] slot;
    logic       entry_clk;

    assign slot = 2'(i) - write_ptr;

    ipw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    ({1'b0, slot} < push_count),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= incoming[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(push_count);
      read_ptr  <= read_ptr + 2'(pop);
      count     <= count + push_count - 3'(pop);
    end
  end

  assign head = entry[read_ptr];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_valid
    assign entry_age[i]   = 2'(i) - read_ptr;
    assign entry_valid[i] = 3'(entry_age[i]) < count;
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (count + push_count - 3'(pop) <= 3'(DEPTH))
        else $error("link_queue: overflow");
    end
  end

endmodule
