// Header path: latency, rate with ready high, no loss or duplicate under random ready
module hdr_spine_tb;
  import ipw_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic              rst_n;
  logic              in_valid;
  logic [DATA_W-1:0] in_data;
  logic              in_last;
  logic [4:0]        in_bytes;
  logic [SEQ_W-1:0]  in_seq;
  logic              in_ready;
  logic              hdr_valid;
  logic [DATA_W-1:0] hdr_data;
  logic              hdr_last;
  logic [4:0]        hdr_bytes;
  logic [SEQ_W-1:0]  hdr_seq;
  logic              hdr_ready;

  hdr_spine u_dut (.*);

  int cycle;
  int sent;
  int received;
  int errors;
  int ready_rate;
  int send_cycle [$];
  int phase_words;

  // the port sends whenever it may, like the partition
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      send_cycle.push_back(cycle);
      sent <= sent + 1;
    end
    if (rst_n && hdr_valid && hdr_ready) begin
      int c;
      c = send_cycle.pop_front();
      if (hdr_data[31:0] != 32'(received) || hdr_seq != 8'(received) || hdr_bytes != 5'(received)) begin
        $error("word %0d arrived as %0d", received, hdr_data[31:0]);
        errors++;
      end
      if (ready_rate == 100 && cycle - c != 3) begin
        $error("latency %0d with ready high", cycle - c);
        errors++;
      end
      received <= received + 1;
    end
  end

  always @(negedge clk) begin
    in_valid  = rst_n;
    in_data   = DATA_W'(sent);
    in_seq    = SEQ_W'(sent);
    in_bytes  = 5'(sent);
    in_last   = 1'b0;
    hdr_ready = ($urandom_range(0, 99) < ready_rate);
  end

  initial begin
    int start;
    errors = 0;
    rst_n = 1'b0;
    ready_rate = 100;
    repeat (4) @(posedge clk);
    if (in_ready || hdr_valid) begin
      $error("ready or valid in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    start = received;
    repeat (500) @(posedge clk);
    $display("rate with ready high: %0.3f words a cycle", real'(received - start) / 500.0);
    if (received - start < 499) begin
      $error("rate below one word a cycle");
      errors++;
    end
    ready_rate = 30;
    repeat (3000) @(posedge clk);
    ready_rate = 0;
    repeat (50) @(posedge clk);
    ready_rate = 80;
    repeat (3000) @(posedge clk);
    $display("sent %0d, received %0d, errors %0d", sent, received, errors);
    if (errors != 0) $fatal(1, "hdr_spine_tb FAILED");
    $display("hdr_spine_tb PASSED");
    $finish;
  end

endmodule
