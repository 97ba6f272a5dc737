// Bank pair and read channel: data, order, latency and read rate under writes
module bank_pair_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_n;
  logic         write_valid;
  logic [8:0]   write_addr;
  logic [255:0] write_data;
  logic [8:0]   rd_addr;
  logic         rd_addr_valid;
  logic         rd_addr_ready;
  logic [255:0] rd_data;
  logic         rd_data_valid;
  logic         request_valid;
  logic [8:0]   request_addr;
  logic [1:0]   issued;
  logic [1:0]   write_bank;
  logic         return_valid;
  logic [255:0] return_data_n;

  always #1 clk = ~clk;

  assign write_bank = {write_valid & write_addr[8], write_valid & ~write_addr[8]};

  rd_chan u_chan (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_addr       (rd_addr),
    .rd_addr_valid (rd_addr_valid),
    .rd_addr_ready (rd_addr_ready),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .request_valid (request_valid),
    .request_addr  (request_addr),
    .issued        (issued),
    .return_valid  (return_valid),
    .return_data_n (return_data_n)
  );

  bank_pair u_pair (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_bank    (write_bank),
    .write_row     (write_addr[7:0]),
    .write_data    (write_data),
    .request_valid (request_valid),
    .request_addr  (request_addr),
    .issued        (issued),
    .return_valid  (return_valid),
    .return_data_n (return_data_n)
  );

  function automatic logic [255:0] pattern(input logic [8:0] addr, input int version);
    return {8{addr, 7'(version), 16'hA5C3}};
  endfunction

  int cycle;
  int expect_addr [$];
  int expect_cycle [$];
  int version [512];
  int reads;
  int errors;
  int max_latency;
  int phase;
  logic alternate;
  int write_rate;
  int read_rate;
  int ready_low_in_reset;
  logic reset_seen;

  // scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && rd_addr_valid && rd_addr_ready) begin
      expect_addr.push_back(int'(rd_addr));
      expect_cycle.push_back(cycle);
    end
    if (rd_data_valid) begin
      int a;
      int c;
      if (expect_addr.size() == 0) begin
        $error("data without a request");
        errors++;
      end else begin
        a = expect_addr.pop_front();
        c = expect_cycle.pop_front();
        if (rd_data !== pattern(9'(a), version[a])) begin
          $error("read of %0d returned wrong data", a);
          errors++;
        end
        if (cycle - c > max_latency) begin
          max_latency = cycle - c;
        end
        if (phase == 1 && cycle - c != 5) begin
          $error("latency %0d without writes", cycle - c);
          errors++;
        end
        reads++;
      end
    end
    if (!rst_n && !reset_seen) begin
      reset_seen <= 1'b1;
    end else if (!rst_n && rd_addr_ready) begin
      ready_low_in_reset++;
    end
  end

  // stimulus: writes go to rows 128..255, reads to rows 0..127 written first
  task automatic drive(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      write_valid = ($urandom_range(0, 99) < write_rate);
      write_addr  = {1'($urandom), 1'b1, 7'($urandom)};
      version[write_addr] = version[write_addr] + 1;
      write_data  = pattern(write_addr, version[write_addr]);
      if (!rd_addr_valid || rd_addr_ready) begin
        rd_addr_valid = ($urandom_range(0, 99) < read_rate);
        rd_addr       = {alternate ? ~rd_addr[8] : 1'($urandom), 1'b0, 7'($urandom)};
      end
    end
  endtask

  initial begin
    int start_reads;
    rst_n = 1'b0;
    reset_seen = 1'b0;
    write_valid = 1'b0;
    rd_addr_valid = 1'b0;
    rd_addr = '0;
    phase = 0;
    alternate = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // fill the read rows
    for (int a = 0; a < 512; a++) begin
      if (a[7] == 1'b0) begin
        @(negedge clk);
        write_valid = 1'b1;
        write_addr  = 9'(a);
        version[a]  = 1;
        write_data  = pattern(9'(a), 1);
      end
    end
    @(negedge clk);
    write_valid = 1'b0;

    // latency without writes
    phase = 1;
    write_rate = 0;
    read_rate = 100;
    start_reads = reads;
    drive(200);
    $display("read rate without writes: %0.3f a cycle", real'(reads - start_reads) / 200.0);
    rd_addr_valid = 1'b0;
    repeat (20) @(negedge clk);

    // full load: writes at 0.735 a cycle, reads as fast as taken
    phase = 2;
    write_rate = 74;
    read_rate = 100;
    // the reader's sequential words of one channel alternate banks
    alternate = !$test$plusargs("random_banks");
    start_reads = reads;
    drive(4000);
    $display("read rate under 0.74 writes a cycle: %0.3f a cycle", real'(reads - start_reads) / 4000.0);
    if (real'(reads - start_reads) / 4000.0 < 0.735) begin
      $error("read rate below 0.74");
      errors++;
    end

    // random traffic
    write_rate = 50;
    read_rate = 60;
    drive(4000);
    rd_addr_valid = 1'b0;
    write_valid = 1'b0;
    repeat (30) @(negedge clk);

    // reset in mid-traffic, then a request in the first cycle after
    write_rate = 50;
    read_rate = 100;
    drive(50);
    rst_n = 1'b0;
    reset_seen = 1'b0;
    rd_addr_valid = 1'b1;
    repeat (5) @(negedge clk);
    expect_addr.delete();
    expect_cycle.delete();
    rst_n = 1'b1;
    phase = 1;
    write_rate = 0;
    drive(40);
    rd_addr_valid = 1'b0;
    repeat (20) @(negedge clk);

    if (expect_addr.size() != 0) begin
      $error("%0d reads never returned", expect_addr.size());
      errors++;
    end
    if (ready_low_in_reset != 0) begin
      $error("ready high in reset");
      errors++;
    end
    $display("reads %0d, max latency %0d, errors %0d", reads, max_latency, errors);
    if (errors != 0) begin
      $fatal(1, "bank_pair_tb FAILED");
    end
    $display("bank_pair_tb PASSED");
    $finish;
  end

endmodule
