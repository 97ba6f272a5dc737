// Lane reset of one port asserted just before an rx_clk edge inside a packet
`timescale 1ps/1ps
module ipw_port_lane_reset_tb;
  import ipw_pkg::*;

  localparam int CORE_HALF = 471;
  localparam int RX_HALF   = 640;
  localparam int SKEW      = 5;

  logic                   rx_clk = 1'b0;
  logic                   core_clk = 1'b0;
  logic                   rx_rst_n = 1'b0;
  logic                   reference_rx_rst_n = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [DATA_W-1:0]      rx_data = '0;
  logic [CTL_W-1:0]       rx_ctl = '0;
  logic                   port_en = 1'b0;
  logic [2:0]             wr_pair = '0;
  logic                   wr_valid;
  logic [WORD_ADDR_W-1:0] wr_addr;
  logic [DATA_W-1:0]      wr_data;
  logic                   grant_valid = 1'b0;
  logic [PAGE_W-1:0]      grant_first = '0;
  logic [PAGE_W-1:0]      grant_second = '0;
  logic                   grant_ready;
  logic                   rel_valid;
  logic [PAGE_W-1:0]      rel_page;
  logic                   hdr_valid;
  logic [DATA_W-1:0]      hdr_data;
  logic                   hdr_last;
  logic [4:0]             hdr_bytes;
  logic [SEQ_W-1:0]       hdr_seq;
  logic                   desc_valid;
  logic [PORT_DESC_W-1:0] desc_data;
  logic                   port_idle;
  logic                   count_pkt;
  logic                   count_drop;
  logic                   count_runt;
  logic                   count_trunc;
  logic [7:0]             scan_out;

  always #(RX_HALF) rx_clk = !rx_clk;
  always #(CORE_HALF) core_clk = !core_clk;

  ipw_port dut (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .rx_ctl       (rx_ctl),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_en      (port_en),
    .page_512     (1'b0),
    .wr_pair      (wr_pair),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .grant_valid  (grant_valid),
    .grant_first  (grant_first),
    .grant_second (grant_second),
    .grant_ready  (grant_ready),
    .rel_valid    (rel_valid),
    .rel_page     (rel_page),
    .rel_ready    (1'b1),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_last     (hdr_last),
    .hdr_bytes    (hdr_bytes),
    .hdr_seq      (hdr_seq),
    .hdr_ready    (1'b1),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (1'b1),
    .port_idle    (port_idle),
    .count_pkt    (count_pkt),
    .count_drop   (count_drop),
    .count_runt   (count_runt),
    .count_trunc  (count_trunc),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // A second port with the same inputs, whose lane reset is not asserted in
  // the window. Its write pointer after the edge is what the port's own
  // would have loaded had the reset come later.
  logic                   ref_grant_ready;
  logic                   ref_wr_valid;
  logic [WORD_ADDR_W-1:0] ref_wr_addr;
  logic [DATA_W-1:0]      ref_wr_data;
  logic                   ref_rel_valid;
  logic [PAGE_W-1:0]      ref_rel_page;
  logic                   ref_hdr_valid;
  logic [DATA_W-1:0]      ref_hdr_data;
  logic                   ref_hdr_last;
  logic [4:0]             ref_hdr_bytes;
  logic [SEQ_W-1:0]       ref_hdr_seq;
  logic                   ref_desc_valid;
  logic [PORT_DESC_W-1:0] ref_desc_data;
  logic                   ref_port_idle;
  logic [3:0]             ref_counts;
  logic [7:0]             ref_scan_out;

  ipw_port reference (
    .rx_clk       (rx_clk),
    .rx_rst_n     (reference_rx_rst_n),
    .rx_data      (rx_data),
    .rx_ctl       (rx_ctl),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_en      (port_en),
    .page_512     (1'b0),
    .wr_pair      (wr_pair),
    .wr_valid     (ref_wr_valid),
    .wr_addr      (ref_wr_addr),
    .wr_data      (ref_wr_data),
    .grant_valid  (grant_valid),
    .grant_first  (grant_first),
    .grant_second (grant_second),
    .grant_ready  (ref_grant_ready),
    .rel_valid    (ref_rel_valid),
    .rel_page     (ref_rel_page),
    .rel_ready    (1'b1),
    .hdr_valid    (ref_hdr_valid),
    .hdr_data     (ref_hdr_data),
    .hdr_last     (ref_hdr_last),
    .hdr_bytes    (ref_hdr_bytes),
    .hdr_seq      (ref_hdr_seq),
    .hdr_ready    (1'b1),
    .desc_valid   (ref_desc_valid),
    .desc_data    (ref_desc_data),
    .desc_ready   (1'b1),
    .port_idle    (ref_port_idle),
    .count_pkt    (ref_counts[0]),
    .count_drop   (ref_counts[1]),
    .count_runt   (ref_counts[2]),
    .count_trunc  (ref_counts[3]),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (ref_scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0d ps: %s", $time, message);
  endfunction

  // packets as sent, and those still waiting for a descriptor
  typedef struct {
    int         length;
    bit         cut;
    logic [7:0] data [];
  } packet_t;

  packet_t waiting [$];
  logic [DATA_W-1:0] beat_data [$];
  logic [CTL_W-1:0]  beat_ctl [$];
  bit lane_on = 1'b0;

  // Each packet starts at lane 0 of a fresh beat, after two idle beats.
  function automatic void send_packet(int length);
    packet_t packet;
    logic [DATA_W-1:0] data;
    logic [CTL_W-1:0] ctl;
    int beats;
    packet.length = length;
    packet.cut = 1'b0;
    packet.data = new[length];
    foreach (packet.data[i])
      packet.data[i] = 8'($urandom);
    for (int idle = 0; idle < 2; idle++) begin
      beat_data.push_back('0);
      beat_ctl.push_back('0);
    end
    beats = (length + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      data = '0;
      ctl = '0;
      for (int j = 0; j < 32 && 32 * beat + j < length; j++)
        data[8 * j +: 8] = packet.data[32 * beat + j];
      ctl[CTL_START] = beat == 0;
      if (beat == beats - 1) begin
        ctl[CTL_END] = 1'b1;
        ctl[CTL_COUNT_LSB +: 5] = 5'(length - 1 - 32 * beat);
      end
      beat_data.push_back(data);
      beat_ctl.push_back(ctl);
    end
    waiting.push_back(packet);
  endfunction

  always @(negedge rx_clk) begin
    if (lane_on && beat_data.size() > 0) begin
      rx_data <= beat_data.pop_front();
      rx_ctl <= beat_ctl.pop_front();
    end else begin
      rx_data <= '0;
      rx_ctl <= '0;
    end
  end

  // top model: rotating bank pair, page grants and the bank memory
  int pool [2][$];
  int chain [$];
  logic [DATA_W-1:0] bank [4096];

  function automatic void fill_pools();
    pool[0].delete();
    pool[1].delete();
    chain.delete();
    for (int page = 0; page < 1024; page++)
      pool[page % 2].push_back(page);
    pool[0].shuffle();
    pool[1].shuffle();
  endfunction

  always @(posedge core_clk) begin
    wr_pair <= wr_pair + 3'd1;
    if (!core_rst_n) begin
      grant_valid <= 1'b0;
    end else if (grant_valid && grant_ready) begin
      chain.push_back(int'(grant_first));
      chain.push_back(int'(grant_second));
      grant_valid <= 1'b0;
    end else if (!grant_valid && port_en && pool[0].size() > 0 && pool[1].size() > 0) begin
      grant_valid <= 1'b1;
      grant_first <= 10'(pool[0].pop_front());
      grant_second <= 10'(pool[1].pop_front());
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n && wr_valid) begin
      if (wr_addr[2:0] != wr_pair)
        fail($sformatf("bank write to pair %0d in the slot of pair %0d", wr_addr[2:0], wr_pair));
      bank[wr_addr] = wr_data;
    end
  end

  function automatic logic [7:0] stream_byte(int position);
    int page;
    int address;
    if (position / 128 >= chain.size())
      return 'x;
    page = chain[position / 128];
    address = 128 * page + position % 128;
    return bank[address / 32][8 * (address % 32) +: 8];
  endfunction

  // descriptors: each packet whole, in order, its bytes in the bank from its first one
  int next_seq = 0;
  int described = 0;

  function automatic int stream_position(int page, int offset);
    foreach (chain[i])
      if (chain[i] == page)
        return 128 * i + offset;
    return -1;
  endfunction

  function automatic bit bytes_match(packet_t packet, int position, int length);
    for (int k = 0; k < length; k++)
      if (stream_byte(position + k) !== packet.data[k])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && desc_valid) begin
      int seq;
      int position;
      int length;
      bit error;
      seq = int'(desc_data[7:0]);
      position = stream_position(int'(desc_data[17:8]), int'(desc_data[26:18]));
      length = int'(desc_data[40:27]);
      error = desc_data[41];
      described++;
      if (desc_data[42])
        fail("a close from a port that stays enabled");
      if (position < 0)
        fail($sformatf("descriptor seq %0d names page %0d, which the port was not granted", seq,
                       int'(desc_data[17:8])));
      if (seq != next_seq)
        fail($sformatf("descriptor seq %0d, expected %0d", seq, next_seq));
      next_seq = (seq + 1) % 256;

      // the packet that the lane reset cut ends with error, or as a runt with no descriptor
      if (waiting.size() > 0 && waiting[0].cut &&
          !(error && length <= waiting[0].length && bytes_match(waiting[0], position, length)))
        void'(waiting.pop_front());
      if (waiting.size() == 0) begin
        fail($sformatf("descriptor seq %0d of %0d bytes with no packet sent", seq, length));
      end else if (waiting[0].cut) begin
        void'(waiting.pop_front());
      end else begin
        if (length != waiting[0].length || error)
          fail($sformatf("descriptor seq %0d: %0d bytes, error %0d, for a packet of %0d bytes", seq, length, error,
                         waiting[0].length));
        else if (!bytes_match(waiting[0], position, length))
          fail($sformatf("descriptor seq %0d: the %0d bytes in the bank differ from the packet sent", seq, length));
        void'(waiting.pop_front());
      end
    end
  end

  // write pointer of the lane FIFO, in both ports
  logic [15:0] before_binary, before_gray, before_index;
  logic [15:0] after_binary, after_gray, after_index;
  logic [15:0] step_binary, step_gray, step_index;

  function automatic void sample_before();
    before_binary = 16'(dut.u_fifo.write_binary);
    before_gray   = 16'(dut.u_fifo.write_gray);
    before_index  = 16'(dut.u_fifo.write_index);
    if (before_binary != 16'(reference.u_fifo.write_binary) || before_gray != 16'(reference.u_fifo.write_gray) ||
        before_index != 16'(reference.u_fifo.write_index))
      fail("the reference port's write pointer differs before the lane reset");
  endfunction

  function automatic void sample_after();
    after_binary = 16'(dut.u_fifo.write_binary);
    after_gray   = 16'(dut.u_fifo.write_gray);
    after_index  = 16'(dut.u_fifo.write_index);
    step_binary  = 16'(reference.u_fifo.write_binary);
    step_gray    = 16'(reference.u_fifo.write_gray);
    step_index   = 16'(reference.u_fifo.write_index);
  endfunction

  // A register whose D moved inside the window takes the value from before
  // the assertion, except the one named by keep, which takes its own.
  function automatic string split_pointer(int keep);
    string moved;
    moved = "";
    if (after_binary != step_binary) begin
      moved = {moved, " write_binary"};
      if (keep != 0) begin
        force dut.u_fifo.write_binary = step_binary;
        release dut.u_fifo.write_binary;
      end
    end
    if (after_gray != step_gray) begin
      moved = {moved, " write_gray"};
      if (keep != 1) begin
        force dut.u_fifo.write_gray = step_gray;
        release dut.u_fifo.write_gray;
      end
    end
    if (after_index != step_index) begin
      moved = {moved, " write_index"};
      if (keep != 2) begin
        force dut.u_fifo.write_index = step_index;
        release dut.u_fifo.write_index;
      end
    end
    return moved == "" ? " none" : moved;
  endfunction

  task automatic send_and_check(string what);
    int lengths [5] = '{100, 64, 700, 129, 300};
    int first;
    first = described;
    foreach (lengths[i])
      send_packet(lengths[i]);
    wait (beat_data.size() == 0);
    repeat (200) @(posedge core_clk);
    if (waiting.size() != 0) begin
      fail($sformatf("%s: %0d packets without a descriptor", what, waiting.size()));
      waiting.delete();
    end
    $display("%s: %0d descriptors", what, described - first);
  endtask

  // core_rst_n comes from the top's reset pipeline, so it changes with core_clk
  task automatic core_reset(bit with_lane);
    lane_on = 1'b0;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    port_en <= 1'b0;
    if (with_lane) begin
      rx_rst_n = 1'b0;
      reference_rx_rst_n = 1'b0;
    end
    beat_data.delete();
    beat_ctl.delete();
    waiting.delete();
    repeat (8) @(posedge core_clk);
    rx_rst_n = 1'b1;
    reference_rx_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    fill_pools();
    next_seq = 0;
    repeat (10) @(posedge core_clk);
    port_en <= 1'b1;
    repeat (40) @(posedge core_clk);
    lane_on = 1'b1;
  endtask

  task automatic trial(int keep);
    string names [3] = '{"write_binary", "write_gray", "write_index"};
    string moved;
    core_reset(1'b1);

    // cut a long packet 20 beats in, SKEW ps before an rx_clk edge
    send_packet(2000);
    waiting[waiting.size() - 1].cut = 1'b1;
    repeat (22) @(posedge rx_clk);
    @(negedge rx_clk);
    #(RX_HALF - SKEW);
    sample_before();
    rx_rst_n = 1'b0;
    @(posedge rx_clk);
    #1;
    sample_after();
    moved = split_pointer(keep);
    $display("%s kept: registers whose D moved inside the window:%s", names[keep], moved);
    if (!rx_clk)
      fail("the window ran past the rx_clk edge");
    beat_data.delete();
    beat_ctl.delete();
    repeat (8) @(posedge rx_clk);
    #1;
    rx_rst_n = 1'b1;
    repeat (4) @(posedge rx_clk);
    send_and_check($sformatf("%s kept, after the lane reset", names[keep]));

    core_reset(1'b0);
    send_and_check($sformatf("%s kept, after a later core reset", names[keep]));
  endtask

  initial begin
    for (int keep = 0; keep < 3; keep++)
      trial(keep);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL: time limit");
    $finish;
  end

endmodule
