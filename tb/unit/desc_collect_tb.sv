// Descriptor collector: per-port order, no loss, up to four a cycle, slot fields.
// The ready reaches each port through a register, as beside the partitions.
module desc_collect_tb;
  import ipw_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                                  rst_n;
  logic                                  scan_en = 1'b0;
  logic [NUM_PORTS-1:0]                  send_ready;
  logic [NUM_PORTS-1:0]                  in_valid;
  logic [NUM_PORTS-1:0][PORT_DESC_W-1:0] in_data;
  logic [NUM_PORTS-1:0]                  in_ready;
  logic [NUM_PORTS-1:0]                  close_seen;
  logic [DATA_W-1:0]                     desc_data;
  logic                                  desc_valid;
  logic                                  desc_ready;

  desc_collect u_dut (.*);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= '0;
    end else begin
      in_ready <= send_ready;
    end
  end

  int sent [NUM_PORTS];
  int received [NUM_PORTS];
  int errors;
  int transfers;
  int descriptors;
  int max_per_transfer;
  int offer_rate;
  int ready_rate;
  int closes_sent;
  int closes_seen;
  logic [NUM_PORTS-1:0] took;

  always @(posedge clk) begin
    took <= in_valid & in_ready;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (in_valid[p] && in_ready[p]) begin
          sent[p]++;
          if (in_data[p][DESC_CLOSE - DESC_SEQ_LSB]) closes_sent++;
        end
        if (close_seen[p]) closes_seen++;
      end
      if (desc_valid && desc_ready) begin
        int count;
        int last_port;
        count = 0;
        transfers++;
        for (int s = 0; s < 4; s++) begin
          logic [63:0] slot;
          slot = desc_data[64*s +: 64];
          if (slot[0]) begin
            int p;
            p = int'(slot[3:1]);
            count++;
            if (slot[DESC_CLOSE - 1:4] != 42'(received[p]) || slot[63:46] != 0) begin
              $error("port %0d descriptor %0d arrived as %h", p, received[p], slot);
              errors++;
            end
            received[p]++;
          end
        end
        if (count == 0) begin
          $error("valid without a descriptor");
          errors++;
        end
        if (count > max_per_transfer) max_per_transfer = count;
        descriptors += count;
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!in_valid[p] || took[p]) begin
        in_valid[p] = rst_n && ($urandom_range(0, 99) < offer_rate);
      end
      in_data[p] = PORT_DESC_W'(sent[p]);
      in_data[p][DESC_CLOSE - DESC_SEQ_LSB] = 1'b0;
    end
    desc_ready = ($urandom_range(0, 99) < ready_rate);
  end

  initial begin
    errors = 0;
    rst_n = 1'b0;
    in_valid = '0;
    offer_rate = 100;
    ready_rate = 100;
    repeat (4) @(posedge clk);
    if (desc_valid || in_ready != 0) begin
      $error("valid or ready in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (1000) @(posedge clk);
    $display("all ports busy: %0.2f descriptors a cycle, at most %0d a transfer", real'(descriptors) / 1000.0, max_per_transfer);
    if (real'(descriptors) / 1000.0 < 2.94) begin
      $error("fewer than 2.94 descriptors a cycle");
      errors++;
    end
    offer_rate = 40;
    ready_rate = 60;
    repeat (4000) @(posedge clk);
    offer_rate = 0;
    ready_rate = 100;
    repeat (50) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (sent[p] != received[p]) begin
        $error("port %0d sent %0d, received %0d", p, sent[p], received[p]);
        errors++;
      end
    end
    $display("descriptors %0d, errors %0d", descriptors, errors);
    if (errors != 0) $fatal(1, "desc_collect_tb FAILED");
    $display("desc_collect_tb PASSED");
    $finish;
  end

endmodule
