// Self-checking bench of one port: a MAC model at line rate, the top's grant,
// slot and ready behaviour, a bank memory, and checks of every bank write,
// header word and descriptor against the packets sent.
`timescale 1ps/1ps
module ipw_port_tb;
  import ipw_pkg::*;

  localparam int CORE_HALF = 471;
  localparam int RX_HALF   = 640;

  logic                   rx_clk = 1'b0;
  logic                   core_clk = 1'b0;
  logic                   rx_rst_n = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [DATA_W-1:0]      rx_data = '0;
  logic [CTL_W-1:0]       rx_ctl = '0;
  logic                   port_en = 1'b0;
  logic                   page_512 = 1'b0;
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
  logic                   rel_ready = 1'b1;
  logic                   hdr_valid;
  logic [DATA_W-1:0]      hdr_data;
  logic                   hdr_last;
  logic [4:0]             hdr_bytes;
  logic [SEQ_W-1:0]       hdr_seq;
  logic                   hdr_ready = 1'b1;
  logic                   desc_valid;
  logic [PORT_DESC_W-1:0] desc_data;
  logic                   desc_ready = 1'b1;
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
    .page_512     (page_512),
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
    .rel_ready    (rel_ready),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_last     (hdr_last),
    .hdr_bytes    (hdr_bytes),
    .hdr_seq      (hdr_seq),
    .hdr_ready    (hdr_ready),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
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

  // beats of the MAC model
  logic [DATA_W-1:0] beat_data [$];
  logic [CTL_W-1:0]  beat_ctl  [$];
  longint            beat_time [$];
  int                last_end_beat;
  int                last_end_byte;
  bit                fresh_beat;

  // expected stored packets, in order
  typedef struct {
    int          length;
    bit          error;
    int          first_beat;
    int          first_byte;
    int          seq;
  } packet_t;

  packet_t     expected [$];
  logic [7:0]  stream_bytes [$];
  int          stream_start [$];
  int          expected_runts;
  int          expected_errors;
  int          next_seq;

  function automatic void put_byte(int beat, int index, logic [7:0] value);
    while (beat_data.size() <= beat) begin
      beat_data.push_back('0);
      beat_ctl.push_back('0);
    end
    beat_data[beat][8*index +: 8] = value;
  endfunction

  // Appends one packet to the beat list as the MAC would send it: in the
  // beat of the previous end at the next 8-byte lane when shared is set,
  // else in a fresh beat after some idle beats.
  function automatic void add_packet(int length, bit error, bit shared, int idle, int fresh_lane);
    int start_beat;
    int lane;
    int position;
    int end_beat;
    int count;
    packet_t p;
    if (shared && !fresh_beat && (last_end_byte / 8 + 1) <= 3
        && 8 * (last_end_byte / 8 + 1) + length > 32) begin
      start_beat = last_end_beat;
      lane = last_end_byte / 8 + 1;
    end else begin
      start_beat = last_end_beat + 1 + idle;
      lane = fresh_lane;
    end
    position = 8 * lane;
    end_beat = start_beat + (position + length - 1) / 32;
    count = (position + length - 1) % 32;
    if (length < 64) begin
      expected_runts++;
    end else begin
      stream_start.push_back(stream_bytes.size());
    end
    for (int k = 0; k < length; k++) begin
      logic [7:0] value;
      value = 8'($urandom);
      put_byte(start_beat + (position + k) / 32, (position + k) % 32, value);
      if (length >= 64) begin
        stream_bytes.push_back(value);
      end
    end
    put_byte(end_beat, 0, beat_data[end_beat][7:0]);
    beat_ctl[start_beat][CTL_START] = 1'b1;
    beat_ctl[start_beat][CTL_LANE_LSB +: 2] = 2'(lane);
    beat_ctl[end_beat][CTL_END] = 1'b1;
    beat_ctl[end_beat][CTL_ERROR] = error;
    beat_ctl[end_beat][CTL_COUNT_LSB +: 5] = 5'(count);
    if (length >= 64) begin
      p.length = length;
      p.error = error;
      p.first_beat = start_beat;
      p.first_byte = position;
      p.seq = next_seq;
      next_seq = (next_seq + 1) % 256;
      expected.push_back(p);
      if (error) begin
        expected_errors++;
      end
    end
    last_end_beat = end_beat;
    last_end_byte = count;
    fresh_beat = (end_beat == start_beat);
  endfunction

  // lane driver: one beat per rx_clk edge
  int  beat_index;
  bit  lane_running;

  always @(negedge rx_clk) begin
    if (lane_running && beat_index < beat_data.size()) begin
      rx_data <= beat_data[beat_index];
      rx_ctl  <= beat_ctl[beat_index];
      beat_time.push_back($time + RX_HALF);
      beat_index <= beat_index + 1;
    end else begin
      rx_data <= '0;
      rx_ctl  <= '0;
    end
  end

  // top model: slots, grants and releases
  int          pool_even [$];
  int          pool_odd  [$];
  int          chain [$];
  int          chain_base;
  int          released [$];
  int          grant_wait;

  function automatic void fill_pools();
    pool_even.delete();
    pool_odd.delete();
    for (int page = 0; page < 1024; page++) begin
      if (page_512 && (page % 4 != 0)) begin
        continue;
      end
      if ((page_512 ? (page / 4) % 2 : page % 2) == 0) begin
        pool_even.push_back(page);
      end else begin
        pool_odd.push_back(page);
      end
    end
    pool_even.shuffle();
    pool_odd.shuffle();
  endfunction

  always @(posedge core_clk) begin
    wr_pair <= wr_pair + 3'd1;
    if (grant_valid && grant_ready) begin
      chain.push_back(int'(grant_first));
      chain.push_back(int'(grant_second));
      grant_valid <= 1'b0;
      grant_wait  <= $urandom_range(0, 6);
    end else if (!grant_valid && core_rst_n && port_en) begin
      if (grant_wait > 0) begin
        grant_wait <= grant_wait - 1;
      end else if (pool_even.size() > 0 && pool_odd.size() > 0) begin
        grant_valid  <= 1'b1;
        grant_first  <= 10'(pool_even.pop_front());
        grant_second <= 10'(pool_odd.pop_front());
      end
    end
    if (rel_valid && rel_ready) begin
      released.push_back(int'(rel_page));
    end
  end

  // bank memory and write checks
  logic [DATA_W-1:0] bank [4096];
  int errors;
  int bank_writes;

  always @(negedge core_clk) begin
    if (core_rst_n && wr_valid) begin
      bank_writes++;
      if (wr_addr[2:0] != wr_pair) begin
        $error("bank write to pair %0d in slot %0d", wr_addr[2:0], wr_pair);
        errors++;
      end
      bank[wr_addr] = wr_data;
    end
  end

  // header checks
  int  header_packet;
  int  header_word;
  real worst_latency;

  function automatic int beat_of_byte(packet_t p, int k);
    return p.first_beat + (p.first_byte + k) / 32;
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && hdr_valid && hdr_ready) begin
      packet_t p;
      int words;
      int last_byte;
      int done_beat;
      real latency;
      if (header_packet >= expected.size()) begin
        $error("header word without a packet");
        errors++;
      end else begin
        p = expected[header_packet];
        words = ((p.length < 128 ? p.length : 128) + 31) / 32;
        last_byte = (header_word * 32 + 31 < p.length) ? header_word * 32 + 31 : p.length - 1;
        if (hdr_seq != 8'(p.seq) || hdr_last != (header_word == words - 1)
            || hdr_bytes != 5'(last_byte - header_word * 32)) begin
          $error("header %0d word %0d: seq %0d last %0d bytes %0d", header_packet, header_word,
                 hdr_seq, hdr_last, hdr_bytes);
          errors++;
        end
        for (int j = 0; j <= int'(hdr_bytes); j++) begin
          if (hdr_data[8*j +: 8] != stream_bytes[stream_start[header_packet] + header_word * 32 + j]) begin
            $error("header %0d word %0d byte %0d differs: got %h, packet length %0d lane %0d beat %0d",
                   header_packet, header_word, j, hdr_data, p.length, p.first_byte / 8, p.first_beat);
            errors++;
            break;
          end
        end
        done_beat = beat_of_byte(p, last_byte);
        if (header_word == 0 && beat_of_byte(p, 63) > done_beat) begin
          done_beat = beat_of_byte(p, 63);
        end
        latency = real'($time - CORE_HALF - beat_time[done_beat]) / real'(2 * CORE_HALF);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (header_word == words - 1) begin
          header_packet++;
          header_word = 0;
        end else begin
          header_word++;
        end
      end
    end
  end

  // Header backpressure: with stall set, the ready drops in about one cycle
  // of eight, and a word that was not taken must stay on the pins as it was.
  bit                stall;
  bit                held;
  logic [DATA_W-1:0] held_data;
  logic [13:0]       held_side;

  always @(posedge core_clk) begin
    hdr_ready <= !stall || ($urandom_range(0, 7) != 0);
  end

  always @(negedge core_clk) begin
    if (core_rst_n && held && (!hdr_valid || hdr_data != held_data
                               || {hdr_last, hdr_bytes, hdr_seq} != held_side)) begin
      $error("header word changed before it was taken");
      errors++;
    end
    held      = core_rst_n && hdr_valid && !hdr_ready;
    held_data = hdr_data;
    held_side = {hdr_last, hdr_bytes, hdr_seq};
  end

  // descriptor checks: read each packet back through the page chain
  int desc_count;
  int close_count;
  int recycled;
  int expected_release;
  int stream_pages;

  function automatic logic [7:0] bank_byte(int page, int offset);
    int address;
    address = 128 * page + offset;
    return bank[address / 32][8 * (address % 32) +: 8];
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && desc_valid && desc_ready) begin
      int size;
      int seq;
      int page;
      int offset;
      int length;
      bit error_bit;
      bit close_bit;
      int index;
      int position;
      packet_t p;
      size = page_512 ? 512 : 128;
      seq = int'(desc_data[7:0]);
      page = int'(desc_data[17:8]);
      offset = int'(desc_data[26:18]);
      length = int'(desc_data[40:27]);
      error_bit = desc_data[41];
      close_bit = desc_data[42];
      index = -1;
      for (int i = chain_base; i < chain.size(); i++) begin
        if (chain[i] == page) begin
          index = i;
        end
      end
      if (close_bit) begin
        close_count++;
        expected_release = chain.size() - index - 1;
        position = (index - chain_base) * size + (offset == 0 ? size : offset);
        if (index < 0 || position != stream_pages) begin
          $error("close names page %0d offset %0d, stream ends at %0d", page, offset, stream_pages);
          errors++;
        end
      end else if (desc_count >= expected.size()) begin
        $error("descriptor without a packet");
        errors++;
      end else begin
        p = expected[desc_count];
        position = (index - chain_base) * size + offset;
        if (index < 0 || seq != p.seq || length != p.length || error_bit != p.error
            || position != stream_start[desc_count]) begin
          $error("descriptor %0d: seq %0d page %0d offset %0d length %0d error %0d (expected seq %0d length %0d)",
                 desc_count, seq, page, offset, length, error_bit, p.seq, p.length);
          errors++;
        end
        for (int k = 0; k < length; k++) begin
          int q;
          q = position + k;
          if (bank_byte(chain[chain_base + q / size], q % size) != stream_bytes[stream_start[desc_count] + k]) begin
            $error("descriptor %0d byte %0d differs in the bank", desc_count, k);
            errors++;
            break;
          end
        end
        desc_count++;
        // pages before the one holding the last byte may be reused
        while (recycled < chain_base + (position + length - 1) / size) begin
          if ((page_512 ? (chain[recycled] / 4) % 2 : chain[recycled] % 2) == 0) begin
            pool_even.push_back(chain[recycled]);
          end else begin
            pool_odd.push_back(chain[recycled]);
          end
          recycled++;
        end
      end
    end
  end

  // counters
  int pkt_pulses;
  int drop_pulses;
  int runt_pulses;
  int trunc_pulses;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      pkt_pulses   += int'(count_pkt);
      drop_pulses  += int'(count_drop);
      runt_pulses  += int'(count_runt);
      trunc_pulses += int'(count_trunc);
    end
  end

  // traffic
  function automatic int pick_length(int mix);
    int choice;
    choice = $urandom_range(0, 99);
    if (mix == 0) begin
      return 64;
    end
    if (choice < 5) begin
      return $urandom_range(1, 63);
    end
    if (choice < 75) begin
      return $urandom_range(64, 200);
    end
    if (choice < 97) begin
      return $urandom_range(201, 1600);
    end
    return $urandom_range(1601, MAX_PACKET_BYTES);
  endfunction

  task automatic run_traffic(int packets, int mix, bit big_pages);
    int start_packet;
    longint start_time;
    longint beats_start;
    start_packet = expected.size();
    @(posedge core_clk);
    grant_valid <= 1'b0;
    page_512 <= big_pages;
    @(posedge core_clk);
    fill_pools();
    chain.delete();
    chain_base = 0;
    recycled = 0;
    expected_release = -1;
    beat_data.delete();
    beat_ctl.delete();
    beat_time.delete();
    expected.delete();
    stream_bytes.delete();
    stream_start.delete();
    header_packet = 0;
    header_word = 0;
    desc_count = 0;
    close_count = 0;
    expected_runts = 0;
    expected_errors = 0;
    pkt_pulses = 0;
    drop_pulses = 0;
    runt_pulses = 0;
    trunc_pulses = 0;
    last_end_beat = 0;
    last_end_byte = 31;
    fresh_beat = 1'b1;
    for (int i = 0; i < packets; i++) begin
      int length;
      length = pick_length(mix);
      add_packet(length, ($urandom_range(0, 99) < 3) && length >= 64, 1'b1, 0, 0);
    end
    stream_start.push_back(stream_bytes.size());
    stream_pages = stream_bytes.size();
    repeat (20) @(posedge core_clk);
    port_en <= 1'b1;
    repeat (60) @(posedge core_clk);
    beat_index = 0;
    @(negedge rx_clk);
    lane_running = 1'b1;
    start_time = $time;
    wait (beat_index == beat_data.size());
    lane_running = 1'b0;
    repeat (200) @(posedge core_clk);
    port_en <= 1'b0;
    wait (port_idle);
    repeat (10) @(posedge core_clk);
    $display("traffic: %0d packets, %0d beats in %0d ns, %0d stored, %0d runts, %0d bank writes, pages %s",
             packets, beat_data.size(), ($time - start_time) / 1000, expected.size(), expected_runts,
             bank_writes, big_pages ? "512 B" : "128 B");
    $display("descriptors %0d, closes %0d, released %0d of %0d granted, worst header latency %.2f core cycles",
             desc_count, close_count, released.size(), chain.size(), worst_latency);
    $display("pulses: pkt %0d drop %0d runt %0d trunc %0d", pkt_pulses, drop_pulses, runt_pulses, trunc_pulses);
    if (desc_count != expected.size() || header_packet != expected.size() || close_count != 1
        || pkt_pulses != expected.size() || drop_pulses != 0 || runt_pulses != expected_runts
        || trunc_pulses != expected_errors || released.size() != expected_release) begin
      $error("totals differ from the packets sent");
      errors++;
    end
  endtask

  initial begin
    int seed;
    errors = 0;
    stall = 1'b0;
    held = 1'b0;
    lane_running = 1'b0;
    worst_latency = 0.0;
    repeat (8) @(posedge core_clk);
    rx_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    run_traffic(40, 0, 1'b0);
    released.delete();
    run_traffic(300, 1, 1'b0);
    released.delete();
    run_traffic(200, 1, 1'b1);
    released.delete();
    stall = 1'b1;
    run_traffic(300, 1, 1'b0);
    stall = 1'b0;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: time limit");
    $finish;
  end

endmodule
