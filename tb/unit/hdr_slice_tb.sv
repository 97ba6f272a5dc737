// Header slice: order, no loss or duplication, held words, one word a cycle
module hdr_slice_tb;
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

  hdr_slice u_dut (.*);

  localparam int SIDE_W = 1 + 5 + SEQ_W;

  // word number n, spread over every field
  function automatic logic [DATA_W+SIDE_W-1:0] word_of(int n);
    logic [DATA_W-1:0] data;
    for (int i = 0; i < DATA_W / 32; i++) begin
      data[32*i +: 32] = 32'(n) * 32'h9E37_79B9 + 32'(i);
    end
    return {data, 1'(n % 3 == 0), 5'(n * 7), SEQ_W'(n / 3)};
  endfunction

  int errors;
  int sent;
  int received;
  int taken;
  int offer_rate;
  int ready_rate;
  bit hold_in;
  bit hold_out;
  logic [DATA_W+SIDE_W-1:0] held_in;
  logic [DATA_W+SIDE_W-1:0] held_out;

  // transfers on both sides
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent++;
      end
      if (hdr_valid && hdr_ready) begin
        if ({hdr_data, hdr_last, hdr_bytes, hdr_seq} !== word_of(received)) begin
          $error("word %0d left as %h", received, {hdr_data, hdr_last, hdr_bytes, hdr_seq});
          errors++;
        end
        received++;
        taken++;
      end
      if (received > sent) begin
        $error("%0d words out, %0d in", received, sent);
        errors++;
      end
    end
  end

  // a waiting pin word holds still
  always @(posedge clk) begin
    if (rst_n && hold_out && (hdr_valid !== 1'b1 || {hdr_data, hdr_last, hdr_bytes, hdr_seq} !== held_out)) begin
      $error("word %0d changed or dropped its valid before it was taken", received);
      errors++;
    end
    hold_out = rst_n && hdr_valid && !hdr_ready;
    held_out = {hdr_data, hdr_last, hdr_bytes, hdr_seq};
  end

  // the partition's side follows the same rule
  always @(negedge clk) begin
    if (!hold_in) begin
      in_valid = rst_n && ($urandom_range(0, 99) < offer_rate);
    end
    {in_data, in_last, in_bytes, in_seq} = word_of(sent);
    hdr_ready = ($urandom_range(0, 99) < ready_rate);
  end

  always @(posedge clk) begin
    hold_in = in_valid && !in_ready;
  end

  task automatic run(int cycles, int offer, int ready);
    offer_rate = offer;
    ready_rate = ready;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    sent = 0;
    received = 0;
    hold_in = 1'b0;
    hold_out = 1'b0;
    offer_rate = 0;
    ready_rate = 100;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.5;
    if (hdr_valid !== 1'b0 || $isunknown({hdr_last, hdr_bytes, hdr_seq})) begin
      $error("valid high or controls unknown in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    // full rate with the pin ready high
    run(20, 100, 100);
    taken = 0;
    run(1000, 100, 100);
    $display("ready high: %0.3f words a cycle", real'(taken) / 1000.0);
    if (taken != 1000) begin
      $error("%0d words in 1000 cycles with the pin ready high", taken);
      errors++;
    end

    // random offers and readies, then a stall and a drain
    for (int rate = 10; rate <= 90; rate += 20) begin
      run(2000, 100 - rate, rate);
    end
    run(200, 100, 0);
    if (sent - received != 2) begin
      $error("%0d words held with the pin ready low, expected 2", sent - received);
      errors++;
    end
    run(2000, 50, 50);
    run(50, 0, 100);

    if (sent != received) begin
      $error("sent %0d, received %0d", sent, received);
      errors++;
    end
    $display("words %0d, errors %0d", received, errors);
    if (errors != 0) $fatal(1, "hdr_slice_tb FAILED");
    $display("hdr_slice_tb PASSED");
    $finish;
  end

endmodule
