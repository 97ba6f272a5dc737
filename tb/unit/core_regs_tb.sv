// Core register block: statistics counters across the low half's wrap, and their snapshot reads
module core_regs_tb;
  import ipw_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                 rst_n;
  logic                 scan_en = 1'b0;
  logic                 request = 1'b0;
  logic                 request_write = 1'b0;
  logic [11:0]          request_addr = '0;
  logic [31:0]          request_wdata = '0;
  logic                 acknowledge;
  logic [31:0]          response_rdata;
  logic                 response_error;
  logic [NUM_PORTS-1:0] apb_port_en = '0;
  logic                 apb_in_reset = 1'b0;
  logic [NUM_PORTS-1:0] port_en;
  logic                 page_512;
  logic                 rebuild;
  logic                 list_ready = 1'b1;
  logic [10:0]          pages_out = '0;
  logic [NUM_PORTS-1:0] port_idle = '1;
  logic [1:0]           refused = '0;
  logic [NUM_PORTS-1:0] count_pkt = '0;
  logic [NUM_PORTS-1:0] count_drop = '0;
  logic [NUM_PORTS-1:0] count_runt = '0;
  logic [NUM_PORTS-1:0] count_trunc = '0;

  core_regs u_dut (.*);

  localparam int COUNTERS = 4 * NUM_PORTS;

  logic [31:0] expected [COUNTERS];
  int          errors;
  int          wraps;
  int          rate [4];

  // reference: a plain 32-bit count of the pulses the block registered
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        expected[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (u_dut.counter[i] !== expected[i]) begin
          if (errors < 10) $error("counter %0d is %h, expected %h", i, u_dut.counter[i], expected[i]);
          errors++;
        end
        if (u_dut.count_pulse[i % 4][i / 4] && expected[i][15:0] == 16'hFFFF) begin
          wraps++;
        end
        expected[i] <= expected[i] + 32'(u_dut.count_pulse[i % 4][i / 4]);
      end
    end
  end

  // stimulus
  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      count_pkt[p]   = rst_n && ($urandom_range(0, 99) < rate[0]);
      count_drop[p]  = rst_n && ($urandom_range(0, 99) < rate[1]);
      count_runt[p]  = rst_n && ($urandom_range(0, 99) < rate[2]);
      count_trunc[p] = rst_n && ($urandom_range(0, 99) < rate[3]);
    end
  end

  // one request over the four-phase handshake
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk);
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request       = 1'b1;
    wait (acknowledge);
    @(negedge clk);
    rdata   = response_rdata;
    request = 1'b0;
    wait (!acknowledge);
  endtask

  // snapshot, then every counter through the read path
  task automatic check_reads();
    logic [31:0] value;
    rate = '{0, 0, 0, 0};
    repeat (4) @(posedge clk);
    access(1'b1, REG_SNAPSHOT, 32'd1, value);
    for (int i = 0; i < COUNTERS; i++) begin
      access(1'b0, REG_COUNT_BASE + 12'(16 * (i / 4) + 4 * (i % 4)), '0, value);
      if (value !== expected[i]) begin
        $error("read of counter %0d gave %h, expected %h", i, value, expected[i]);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    wraps = 0;
    rate = '{0, 0, 0, 0};
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // every pkt and trunc counter passes 65,536 at least once
    rate = '{100, 30, 60, 97};
    repeat (70000) @(posedge clk);
    check_reads();

    // random pulses on all, then another pass over the wrap
    rate = '{50, 50, 50, 50};
    repeat (8000) @(posedge clk);
    rate = '{100, 100, 100, 100};
    repeat (70000) @(posedge clk);
    check_reads();

    $display("low half wraps %0d, errors %0d", wraps, errors);
    if (wraps < 2 * 2 * NUM_PORTS) begin
      $error("only %0d wraps of a low half", wraps);
      errors++;
    end
    if (errors != 0) $fatal(1, "core_regs_tb FAILED");
    $display("core_regs_tb PASSED");
    $finish;
  end

endmodule
