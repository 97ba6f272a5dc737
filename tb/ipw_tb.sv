`timescale 1ns/1ps
// Self-checking top-level testbench of ipw_top
module ipw_tb;
  import ipw_tb_pkg::*;

  localparam int LANES = 8;
  // a power of two, since Verilator 5.046 indexes a 12-by-8 array of queues wrongly
  localparam int MAX_PHASES = 16;
  localparam real RX_PERIOD = 1.28;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RX_PPM [LANES] = '{-100.0, 75.0, -50.0, 100.0, -25.0, 50.0, -75.0, 25.0};

  localparam logic [11:0] REG_PORT_EN     = 12'h000;
  localparam logic [11:0] REG_PAGE_SIZE   = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h00C;
  localparam logic [11:0] REG_RET_REFUSED = 12'h010;
  localparam logic [11:0] REG_COUNT_BASE  = 12'h100;

  // clocks, resets and pins
  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [7:0]   rx_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   rx_rst_n = '0;

  logic [255:0] rx_data [LANES];
  logic [9:0]   rx_ctl [LANES];

  wire  [255:0] hdr_data [LANES];
  wire  [7:0]   hdr_valid;
  logic [7:0]   hdr_ready = '0;
  wire  [7:0]   hdr_last;
  wire  [4:0]   hdr_bytes [LANES];
  wire  [7:0]   hdr_seq [LANES];

  logic [8:0]   rd_addr [LANES];
  logic [7:0]   rd_addr_valid = '0;
  wire  [7:0]   rd_addr_ready;
  wire  [255:0] rd_data [LANES];
  wire  [7:0]   rd_data_valid;

  wire  [255:0] desc_data;
  wire          desc_valid;
  logic         desc_ready = 1'b0;

  logic [1:0]   free_valid = '0;
  logic [9:0]   free_page0 = '0;
  logic [9:0]   free_page1 = '0;
  wire          free_ready;

  logic [9:0]   lnk_addr = '0;
  logic         lnk_addr_valid = 1'b0;
  wire          lnk_addr_ready;
  wire  [20:0]  lnk_data;
  wire          lnk_data_valid;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  wire  [79:0]  scan_out;

  ipw_top dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx0_data       (rx_data[0]),
    .rx0_ctl        (rx_ctl[0]),
    .rx1_data       (rx_data[1]),
    .rx1_ctl        (rx_ctl[1]),
    .rx2_data       (rx_data[2]),
    .rx2_ctl        (rx_ctl[2]),
    .rx3_data       (rx_data[3]),
    .rx3_ctl        (rx_ctl[3]),
    .rx4_data       (rx_data[4]),
    .rx4_ctl        (rx_ctl[4]),
    .rx5_data       (rx_data[5]),
    .rx5_ctl        (rx_ctl[5]),
    .rx6_data       (rx_data[6]),
    .rx6_ctl        (rx_ctl[6]),
    .rx7_data       (rx_data[7]),
    .rx7_ctl        (rx_ctl[7]),
    .hdr0_data      (hdr_data[0]),
    .hdr0_valid     (hdr_valid[0]),
    .hdr0_ready     (hdr_ready[0]),
    .hdr0_last      (hdr_last[0]),
    .hdr0_bytes     (hdr_bytes[0]),
    .hdr0_seq       (hdr_seq[0]),
    .hdr1_data      (hdr_data[1]),
    .hdr1_valid     (hdr_valid[1]),
    .hdr1_ready     (hdr_ready[1]),
    .hdr1_last      (hdr_last[1]),
    .hdr1_bytes     (hdr_bytes[1]),
    .hdr1_seq       (hdr_seq[1]),
    .hdr2_data      (hdr_data[2]),
    .hdr2_valid     (hdr_valid[2]),
    .hdr2_ready     (hdr_ready[2]),
    .hdr2_last      (hdr_last[2]),
    .hdr2_bytes     (hdr_bytes[2]),
    .hdr2_seq       (hdr_seq[2]),
    .hdr3_data      (hdr_data[3]),
    .hdr3_valid     (hdr_valid[3]),
    .hdr3_ready     (hdr_ready[3]),
    .hdr3_last      (hdr_last[3]),
    .hdr3_bytes     (hdr_bytes[3]),
    .hdr3_seq       (hdr_seq[3]),
    .hdr4_data      (hdr_data[4]),
    .hdr4_valid     (hdr_valid[4]),
    .hdr4_ready     (hdr_ready[4]),
    .hdr4_last      (hdr_last[4]),
    .hdr4_bytes     (hdr_bytes[4]),
    .hdr4_seq       (hdr_seq[4]),
    .hdr5_data      (hdr_data[5]),
    .hdr5_valid     (hdr_valid[5]),
    .hdr5_ready     (hdr_ready[5]),
    .hdr5_last      (hdr_last[5]),
    .hdr5_bytes     (hdr_bytes[5]),
    .hdr5_seq       (hdr_seq[5]),
    .hdr6_data      (hdr_data[6]),
    .hdr6_valid     (hdr_valid[6]),
    .hdr6_ready     (hdr_ready[6]),
    .hdr6_last      (hdr_last[6]),
    .hdr6_bytes     (hdr_bytes[6]),
    .hdr6_seq       (hdr_seq[6]),
    .hdr7_data      (hdr_data[7]),
    .hdr7_valid     (hdr_valid[7]),
    .hdr7_ready     (hdr_ready[7]),
    .hdr7_last      (hdr_last[7]),
    .hdr7_bytes     (hdr_bytes[7]),
    .hdr7_seq       (hdr_seq[7]),
    .rd0_addr       (rd_addr[0]),
    .rd0_addr_valid (rd_addr_valid[0]),
    .rd0_addr_ready (rd_addr_ready[0]),
    .rd0_data       (rd_data[0]),
    .rd0_data_valid (rd_data_valid[0]),
    .rd1_addr       (rd_addr[1]),
    .rd1_addr_valid (rd_addr_valid[1]),
    .rd1_addr_ready (rd_addr_ready[1]),
    .rd1_data       (rd_data[1]),
    .rd1_data_valid (rd_data_valid[1]),
    .rd2_addr       (rd_addr[2]),
    .rd2_addr_valid (rd_addr_valid[2]),
    .rd2_addr_ready (rd_addr_ready[2]),
    .rd2_data       (rd_data[2]),
    .rd2_data_valid (rd_data_valid[2]),
    .rd3_addr       (rd_addr[3]),
    .rd3_addr_valid (rd_addr_valid[3]),
    .rd3_addr_ready (rd_addr_ready[3]),
    .rd3_data       (rd_data[3]),
    .rd3_data_valid (rd_data_valid[3]),
    .rd4_addr       (rd_addr[4]),
    .rd4_addr_valid (rd_addr_valid[4]),
    .rd4_addr_ready (rd_addr_ready[4]),
    .rd4_data       (rd_data[4]),
    .rd4_data_valid (rd_data_valid[4]),
    .rd5_addr       (rd_addr[5]),
    .rd5_addr_valid (rd_addr_valid[5]),
    .rd5_addr_ready (rd_addr_ready[5]),
    .rd5_data       (rd_data[5]),
    .rd5_data_valid (rd_data_valid[5]),
    .rd6_addr       (rd_addr[6]),
    .rd6_addr_valid (rd_addr_valid[6]),
    .rd6_addr_ready (rd_addr_ready[6]),
    .rd6_data       (rd_data[6]),
    .rd6_data_valid (rd_data_valid[6]),
    .rd7_addr       (rd_addr[7]),
    .rd7_addr_valid (rd_addr_valid[7]),
    .rd7_addr_ready (rd_addr_ready[7]),
    .rd7_data       (rd_data[7]),
    .rd7_data_valid (rd_data_valid[7]),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .free_valid     (free_valid),
    .free_page0     (free_page0),
    .free_page1     (free_page1),
    .free_ready     (free_ready),
    .lnk_addr       (lnk_addr),
    .lnk_addr_valid (lnk_addr_valid),
    .lnk_addr_ready (lnk_addr_ready),
    .lnk_data       (lnk_data),
    .lnk_data_valid (lnk_data_valid),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name;
  string case_dir;
  real   core_period = 0.9412;
  bit    xcheck = 1'b0;
  bit    xcheck_armed = 1'b0;
  int    errors = 0;
  int    error_prints = 0;
  int    error_limit = 40;
  bit    trace = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // A run that has failed this often stops at once, so that a broken netlist
  // or a mutant does not run on to the watchdog.
  localparam int STOP_ERRORS = 25;

  function automatic void fail(string message);
    errors++;
    if (error_prints < error_limit) begin
      error_prints++;
      $display("ERROR at %s: %s", now_text(), message);
    end
    if (errors == STOP_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish;
    end
  endfunction

  // unknown outputs get their own print limit, so that other errors can't hide them
  int unknown_prints = 0;

  function automatic void fail_unknown(string message);
    errors++;
    if (unknown_prints < 5) begin
      unknown_prints++;
      $display("ERROR at %s: %s", now_text(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %s: %s", now_text(), message);
  endfunction

  // xorshift, so that both simulators draw the same values
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // clocks, each scheduled from absolute edge times so that ppm offsets survive ps rounding
  initial begin : core_clock
    longint edge_count;
    edge_count = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      edge_count++;
      #(0.5 + edge_count * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // A run may set other offsets at time 0, before the first lane edge.
  real lane_ppm [LANES] = RX_PPM;

  for (genvar lane = 0; lane < LANES; lane++) begin : rx_clock
    localparam real START = 0.3 + 0.137 * lane;

    initial begin
      longint edge_count;
      real period;
      edge_count = 0;
      forever begin
        edge_count++;
        period = RX_PERIOD * (1.0 + lane_ppm[lane] * 1.0e-6);
        #(START + edge_count * period / 2.0 - $realtime);
        rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  initial begin : apb_clock
    longint edge_count;
    edge_count = 0;
    forever begin
      edge_count++;
      #(0.7 + edge_count * PCLK_PERIOD / 2.0 - $realtime);
      pclk = ~pclk;
    end
  end

  initial begin : shift_clock
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // cases from the model
  typedef struct packed {
    logic [31:0] repeat_count;
    logic [31:0] ctl;
    logic [31:0] uid_a;
    logic [31:0] offset_a;
    logic [31:0] uid_b;
  } beat_line_t;

  beat_line_t phase_beats [MAX_PHASES][LANES][$];

  int  pk_lane [int];
  int  pk_phase [int];
  int  pk_sent [int];
  int  pk_stored [int];
  bit  pk_error [int];
  int  pk_model_kind [int];
  int  pk_model_seq [int];
  int  pk_model_offset [int];
  int  pk_index [int];
  int  lane_order [LANES][$];
  int  model_counts [LANES][4];

  // what happened to each packet
  int  pk_kind [int];
  bit  pk_started [int];
  int  pk_epoch [int];
  int  pk_sampled [int];
  int  pk_cut_bytes [int];
  int  pk_first_bytes [int];
  bit  pk_ignored [int];
  real pk_start_time [int];
  real pk_end_time [int];
  real pk_next_start [int];
  real pk_header_time [int];
  bit  pk_delivered [int];
  bit  pk_ok [int];
  bit  model_order_valid [LANES];

  task automatic load_cases();
    int fd;
    int code;
    string line;
    int phase, lane, repeat_count, ctl, uid_a, offset_a, uid_b;
    int uid, sent, stored, error, kind, seq, offset;
    int pkt, drop, runt, trunc;
    beat_line_t entry;

    fd = $fopen({case_dir, "/", test_name, ".beats"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/", test_name, ".beats"});
      return;
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h\n", phase, lane, repeat_count, ctl, uid_a, offset_a, uid_b);
      if (code != 7)
        break;
      entry.repeat_count = repeat_count;
      entry.ctl = ctl;
      entry.uid_a = uid_a;
      entry.offset_a = offset_a;
      entry.uid_b = uid_b;
      phase_beats[phase][lane].push_back(entry);
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/", test_name, ".expect"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/", test_name, ".expect"});
      return;
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", phase, lane, uid, sent, stored, error, kind, seq, offset);
      if (code != 9)
        break;
      pk_lane[uid] = lane;
      pk_phase[uid] = phase;
      pk_sent[uid] = sent;
      pk_stored[uid] = stored;
      pk_error[uid] = error[0];
      pk_model_kind[uid] = kind;
      pk_model_seq[uid] = seq;
      pk_model_offset[uid] = offset;
      pk_index[uid] = lane_order[lane].size();
      lane_order[lane].push_back(uid);
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/", test_name, ".counts"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/", test_name, ".counts"});
      return;
    end
    void'($fgets(line, fd));
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h\n", lane, pkt, drop, runt, trunc);
      if (code != 5)
        break;
      model_counts[lane] = '{pkt, drop, runt, trunc};
    end
    $fclose(fd);

    if (pk_lane.num() == 0)
      fail("no packets in the case files");
  endtask

  // lane drivers
  beat_line_t lane_queue [LANES][$];
  bit   lane_active [LANES];
  bit   lane_flush [LANES];
  logic [9:0] wire_ctl [LANES];
  int   wire_uid_a [LANES];
  int   wire_offset_a [LANES];
  int   wire_uid_b [LANES];
  int   lane_current_uid [LANES];
  int   lane_last_uid [LANES];
  int   edges_since_reset [LANES];
  real  last_beat_time = 0.0;

  // tallies since the last core reset
  int   core_epoch = 0;
  int   lane_starts [LANES];
  int   lane_runts [LANES];

  // packet kinds that a run sets while traffic flows
  int   maybe_kind = KIND_MAYBE;
  int   window_phase = -1;
  real  window_from = 0.0;
  real  window_to = 0.0;

  // beats of the workload, for the lane rate
  bit   record_beats = 1'b0;
  int   beat_uid_a [LANES][$];
  int   beat_uid_b [LANES][$];
  real  lane_first_beat [LANES];
  real  lane_last_beat [LANES];

  function automatic logic [255:0] beat_data(int lane, logic [9:0] ctl, int uid_a, int offset_a,
                                             int uid_b, int beat_count);
    logic [255:0] data;
    int limit_a;
    int start_byte;
    limit_a = (uid_a != 0) ? (ctl[1] ? int'(ctl[7:3]) : 31) : -1;
    start_byte = 8 * int'(ctl[9:8]);
    for (int j = 0; j < 32; j++) begin
      if (j <= limit_a)
        data[8*j +: 8] = packet_byte(uid_a, offset_a + j);
      else if (ctl[0] && uid_b != 0 && j >= start_byte)
        data[8*j +: 8] = packet_byte(uid_b, j - start_byte);
      else
        data[8*j +: 8] = packet_byte(32'hA5A5_0000 + lane, beat_count * 32 + j);
    end
    return data;
  endfunction

  function automatic int window_kind(int uid, int kind, real start);
    if (pk_phase[uid] == window_phase && start >= window_from && kind == KIND_DELIVER)
      return (start <= window_to) ? KIND_WHOLE_OR_DROP : KIND_DROP;
    return kind;
  endfunction

  function automatic int classify(int uid, real now);
    int kind;
    kind = pk_model_kind[uid];
    if (core_rst_n !== 1'b1)
      return KIND_LOST;
    if (kind == KIND_MAYBE)
      kind = maybe_kind;
    return window_kind(uid, kind, now);
  endfunction

  // The window starts before the access that opens it ends, so packets already
  // started inside it are classed again by their start time.
  function automatic void open_window(int phase, real from, real to);
    int kind;
    window_phase = phase;
    window_from = from;
    window_to = to;
    foreach (pk_started[uid])
      if (pk_epoch[uid] == core_epoch && !pk_ignored.exists(uid)) begin
        kind = window_kind(uid, pk_kind[uid], pk_start_time[uid]);
        if (kind != pk_kind[uid]) begin
          note($sformatf("packet %h started at %0.1f ns, inside the window from %0.1f to %0.1f ns",
                         uid, pk_start_time[uid], from, to));
          pk_kind[uid] = kind;
          model_order_valid[pk_lane[uid]] = 1'b0;
        end
      end
  endfunction

  function automatic void note_bytes(int uid, int first, int last, bit ends, real now);
    int word_end;
    pk_sampled[uid] = last + 1;
    for (int word = 0; word < 4; word++) begin
      word_end = 32 * word + 31;
      if ((first <= word_end && word_end <= last) || (ends && 32 * word <= last && last < word_end))
        pk_header_time[uid * 4 + word] = now;
    end
    if (ends)
      pk_end_time[uid] = now;
  endfunction

  function automatic void start_packet(int lane, int uid, real now);
    int kind;
    if (lane_last_uid[lane] != 0)
      pk_next_start[lane_last_uid[lane]] = now;
    lane_last_uid[lane] = uid;
    pk_started[uid] = 1'b1;
    pk_start_time[uid] = now;
    pk_epoch[uid] = core_epoch;
    if (pk_model_kind[uid] == KIND_IGNORED)
      fail($sformatf("packet %h starts after the edges its case expects to be ignored", uid));
    kind = classify(uid, now);
    pk_kind[uid] = kind;
    if (kind != pk_model_kind[uid])
      model_order_valid[lane] = 1'b0;
    if (kind == KIND_LOST)
      return;
    lane_starts[lane]++;
    if (kind == KIND_RUNT)
      lane_runts[lane]++;
  endfunction

  // A start in a beat that the lane ignores makes the whole packet count for nothing.
  function automatic void ignore_beat(int lane, real now);
    int uid;
    uid = wire_uid_b[lane];
    if (!wire_ctl[lane][0] || uid == 0 || !pk_lane.exists(uid))
      return;
    pk_ignored[uid] = 1'b1;
    pk_started[uid] = 1'b1;
    pk_start_time[uid] = now;
    pk_epoch[uid] = core_epoch;
    pk_kind[uid] = KIND_IGNORED;
    if (pk_model_kind[uid] != KIND_IGNORED)
      model_order_valid[lane] = 1'b0;
    if (trace)
      note($sformatf("lane %0d: start of packet %h ignored after the lane reset", lane, uid));
  endfunction

  function automatic void sample_beat(int lane, real now);
    logic [9:0] ctl;
    int uid_a;
    int uid_b;
    int start_byte;
    bit one_beat;
    ctl = wire_ctl[lane];
    uid_a = wire_uid_a[lane];
    uid_b = wire_uid_b[lane];
    start_byte = 8 * int'(ctl[9:8]);

    if (uid_a != 0 && pk_lane.exists(uid_a) && !pk_ignored.exists(uid_a)) begin
      note_bytes(uid_a, wire_offset_a[lane], wire_offset_a[lane] + (ctl[1] ? int'(ctl[7:3]) : 31), ctl[1], now);
      if (ctl[1])
        lane_current_uid[lane] = 0;
    end

    if (ctl[0] && uid_b != 0 && pk_lane.exists(uid_b)) begin
      one_beat = ctl[1] && uid_a == 0;
      start_packet(lane, uid_b, now);
      pk_first_bytes[uid_b] = 32 - start_byte;
      note_bytes(uid_b, 0, (one_beat ? int'(ctl[7:3]) : 31) - start_byte, one_beat, now);
      lane_current_uid[lane] = one_beat ? 0 : uid_b;
    end

    if (record_beats && (uid_a != 0 || (ctl[0] && uid_b != 0))) begin
      if (beat_uid_a[lane].size() == 0)
        lane_first_beat[lane] = now;
      lane_last_beat[lane] = now;
      beat_uid_a[lane].push_back(uid_a);
      beat_uid_b[lane].push_back(ctl[0] ? uid_b : 0);
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_driver
    initial begin
      beat_line_t line;
      int remaining;
      int beat_count;
      logic [9:0] ctl;
      int uid_a;
      int offset_a;
      int uid_b;
      remaining = 0;
      beat_count = 0;
      rx_ctl[lane] = '0;
      rx_data[lane] = '0;
      wire_ctl[lane] = '0;
      wire_uid_a[lane] = 0;
      wire_offset_a[lane] = 0;
      wire_uid_b[lane] = 0;
      edges_since_reset[lane] = 0;
      forever begin
        @(posedge rx_clk[lane]);
        if (rx_rst_n[lane] !== 1'b1) begin
          edges_since_reset[lane] = 0;
        end else if (edges_since_reset[lane] < 2) begin
          edges_since_reset[lane]++;
          ignore_beat(lane, $realtime);
        end else begin
          sample_beat(lane, $realtime);
        end
        #0.1;

        if (lane_flush[lane]) begin
          lane_queue[lane].delete();
          remaining = 0;
          lane_flush[lane] = 1'b0;
        end

        ctl = '0;
        uid_a = 0;
        offset_a = 0;
        uid_b = 0;
        if (rx_rst_n[lane] === 1'b1 && (remaining > 0 || lane_queue[lane].size() > 0)) begin
          if (remaining == 0) begin
            line = lane_queue[lane].pop_front();
            remaining = line.repeat_count;
          end
          ctl = line.ctl[9:0];
          uid_a = line.uid_a;
          offset_a = line.offset_a + (uid_a != 0 ? 32 * (line.repeat_count - remaining) : 0);
          uid_b = line.uid_b;
          remaining--;
        end
        lane_active[lane] = remaining > 0 || lane_queue[lane].size() > 0;
        if (ctl != '0 || uid_a != 0)
          last_beat_time = $realtime;

        wire_ctl[lane] = ctl;
        wire_uid_a[lane] = uid_a;
        wire_offset_a[lane] = offset_a;
        wire_uid_b[lane] = uid_b;
        rx_ctl[lane] = ctl;
        rx_data[lane] = beat_data(lane, ctl, uid_a, offset_a, uid_b, beat_count);
        beat_count++;
      end
    end
  end

  task automatic load_phase(int phase);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < phase_beats[phase][lane].size(); i++)
        lane_queue[lane].push_back(phase_beats[phase][lane][i]);
      if (phase_beats[phase][lane].size() > 0)
        lane_active[lane] = 1'b1;
    end
  endtask

  task automatic load_phase_lane(int phase, int lane);
    for (int i = 0; i < phase_beats[phase][lane].size(); i++)
      lane_queue[lane].push_back(phase_beats[phase][lane][i]);
    if (phase_beats[phase][lane].size() > 0)
      lane_active[lane] = 1'b1;
  endtask

  // egress reader and queue manager model
  int     page_bytes = 128;
  int     next_seq [LANES];
  int     header_seq [LANES];
  int     desc_order [LANES];
  int     header_order [LANES];
  longint position [LANES];
  int     stream_start [LANES];
  bit     stored_since_restart [LANES];
  int     left_index [LANES];
  int     return_low [LANES];
  bit     link_busy [LANES];
  int     tally_pkt [LANES];
  int     tally_trunc [LANES];
  logic [7:0] port_enable_view = '0;

  int     chain_page [longint];
  int     page_users [longint];
  bit     page_returned [longint];
  int     owner [1024];

  Job         port_jobs [LANES][$];
  Job         done_jobs [int];
  HeaderCopy  headers [int];
  HeaderCopy  header_open [LANES];
  int         open_jobs = 0;
  int         matched_index [int];

  ReadRequest read_pending [LANES][$];
  ReadRequest word_pending [int];
  ReadRequest read_out [LANES][$];
  LinkRequest link_pending [$];
  LinkRequest link_out [$];

  int     return_queue [$];
  int     held_pages [$];
  bit     hold_returns = 1'b0;
  bit     shuffle_returns = 1'b0;
  int     returns_taken = 0;
  int     expected_refused = 0;
  logic [1:0] offer_valid = '0;
  int     offer_page [2];
  int     offer_refused = 0;
  int     manual_offers [$];
  int     duplicate_state = 0;
  int     duplicate_page = 0;
  int     duplicate_done = 0;

  // core-side timing and statistics
  longint cycle = 0;
  real    core_edge_time = 0.0;
  int     read_latency_min = 1000;
  int     read_latency_max = 0;
  int     quiet_latency_max = 0;
  int     link_latency_max = 0;
  int     whole_link_reads = 0;
  int     header_latency_max = 0;
  bit     measure_header = 1'b0;
  bit     desc_timing_check = 1'b0;
  longint last_desc_cycle = 0;
  int     probe_reads_out = 0;
  int     reset_cycles = 0;

  int     hdr_ready_mode [LANES];
  int     desc_ready_mode = 0;
  bit     hdr_hold [LANES];
  logic [255:0] hdr_saved_data [LANES];
  logic [13:0]  hdr_saved_side [LANES];
  bit     desc_hold = 1'b0;
  logic [255:0] desc_saved;

  // ports seen in each descriptor slot, and pages granted in an earlier phase
  bit     record_slots = 1'b0;
  int     slot_ports [4][$];
  int     reuse_phase = 0;
  bit     granted_before [int];
  int     reused_pages [2];

  // first page index of each stream since the last core reset, one stream per close
  int     stream_starts [LANES][$];

  function automatic int stream_origin(int port, int index);
    int origin;
    origin = 0;
    for (int i = 0; i < stream_starts[port].size(); i++)
      if (stream_starts[port][i] <= index)
        origin = stream_starts[port][i];
    return origin;
  endfunction

  function automatic longint chain_key(int port, int index);
    return (longint'(port) << 32) | longint'(index);
  endfunction

  function automatic bit page_half(int page);
    return page_bytes == 128 ? page[0] : page[2];
  endfunction

  function automatic void learn_chain(int port, int index, int page);
    longint key;
    int relative;
    key = chain_key(port, index);
    if (chain_page.exists(key)) begin
      if (chain_page[key] != page)
        fail($sformatf("port %0d page %0d of its stream is %0d, now named %0d", port, index, chain_page[key], page));
      return;
    end
    chain_page[key] = page;
    count_granted(page);
    if (page_bytes == 512 && page[1:0] != 2'b00)
      fail($sformatf("port %0d got page %0d, not a 512 B page number", port, page));
    relative = index - stream_origin(port, index);
    if (page_half(page) != ((relative % 2 == 1) ^ (port >= 4)))
      fail($sformatf("port %0d page %0d at stream page %0d is from the wrong half of the free list", port, page, relative));
    if (owner[page] != -1)
      fail($sformatf("page %0d shows up at port %0d while port %0d still holds it", page, port, owner[page]));
    owner[page] = port;
    if (reuse_phase == 1)
      granted_before[page] = 1'b1;
    if (reuse_phase == 2 && granted_before.exists(page)) begin
      reused_pages[page_half(page)]++;
      granted_before.delete(page);
    end
  endfunction

  function automatic void return_page(int page);
    if (trace)
      note($sformatf("page %0d may go back", page));
    if (hold_returns || held_by_bank(page))
      held_pages.push_back(page);
    else
      return_queue.push_back(page);
  endfunction

  function automatic bit stream_starts_at(int port, int index);
    for (int i = 0; i < stream_starts[port].size(); i++)
      if (stream_starts[port][i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // A page goes back once the bytes of every packet in it are read and the writer has left it.
  // It also waits until the page after it is known, because its link entry may still be read.
  function automatic void process_returns(int port);
    longint key;
    longint next_key;
    for (int index = return_low[port]; index < left_index[port]; index++) begin
      key = chain_key(port, index);
      next_key = chain_key(port, index + 1);
      if (page_returned.exists(key))
        continue;
      if (page_users.exists(key) && page_users[key] > 0)
        continue;
      if (!chain_page.exists(key))
        continue;
      if (!chain_page.exists(next_key) && !page_returned.exists(next_key) && !stream_starts_at(port, index + 1))
        continue;
      page_returned[key] = 1'b1;
      owner[chain_page[key]] = -1;
      return_page(chain_page[key]);
      chain_page.delete(key);
      page_users.delete(key);
    end
    while (return_low[port] < left_index[port] && page_returned.exists(chain_key(port, return_low[port]))) begin
      page_returned.delete(chain_key(port, return_low[port]));
      return_low[port]++;
    end
  endfunction

  function automatic void request_link(int port, int index, int reach);
    LinkRequest request;
    request = new;
    request.port = port;
    request.index = index;
    request.page = chain_page[chain_key(port, index)];
    request.stream_start = stream_start[port];
    request.reach = reach;
    link_pending.push_back(request);
    link_busy[port] = 1'b1;
  endfunction

  // Reads of one page of a packet go out as soon as that page is known.
  function automatic void queue_page_reads(Job job, int index);
    ReadRequest request;
    int page;
    longint low;
    longint high;
    longint byte_index;
    int address;
    int count;
    page = chain_page[chain_key(job.port, index)];
    low = job.position > longint'(index) * page_bytes ? job.position : longint'(index) * page_bytes;
    high = job.position + job.length < longint'(index + 1) * page_bytes ?
           job.position + job.length - 1 : longint'(index + 1) * page_bytes - 1;
    byte_index = low;
    while (byte_index <= high) begin
      address = page * 128 + int'(byte_index - longint'(index) * page_bytes);
      count = 32 - (address % 32);
      if (count > high - byte_index + 1)
        count = int'(high - byte_index + 1);
      request = new;
      request.job = job;
      request.address = address / 32;
      request.page_index = index;
      request.packet_index = int'(byte_index - job.position);
      request.first_byte = address % 32;
      request.last_byte = address % 32 + count - 1;
      job.page_left[index - job.first_index] += count;

      // Packets share words, so a word still waiting to be read serves the later packet too.
      if (word_pending.exists(request.address)) begin
        word_pending[request.address].shared.push_back(request);
      end else begin
        word_pending[request.address] = request;
        read_pending[(address / 32) % 8].push_back(request);
      end
      byte_index += count;
    end
  endfunction

  function automatic void resolve_jobs(int port);
    Job job;
    while (port_jobs[port].size() > 0) begin
      job = port_jobs[port][0];
      while (job.next_index <= job.last_index && chain_page.exists(chain_key(port, job.next_index))) begin
        queue_page_reads(job, job.next_index);
        job.next_index++;
      end
      if (job.next_index > job.last_index) begin
        void'(port_jobs[port].pop_front());
        continue;
      end
      if (!link_busy[port])
        request_link(port, job.next_index - 1, job.last_index);
      break;
    end
  endfunction

  function automatic int port_order_key(int port, int order);
    return (port << 24) | order;
  endfunction

  function automatic void compare_header(HeaderCopy copy, Job job);
    int expected;
    expected = job.length < 128 ? job.length : 128;
    if (copy.seq != job.seq)
      fail($sformatf("port %0d header copy seq %0d, descriptor seq %0d", job.port, copy.seq, job.seq));
    if (copy.length != expected)
      fail($sformatf("port %0d seq %0d header copy of %0d bytes for a %0d-byte packet",
                     job.port, job.seq, copy.length, job.length));
    for (int i = 0; i < expected && i < copy.length; i++)
      if (copy.data[i] !== job.data[i]) begin
        fail($sformatf("port %0d seq %0d header byte %0d differs from the stored packet", job.port, job.seq, i));
        break;
      end
  endfunction

  function automatic void finish_job(Job job);
    int port;
    int uid;
    int kind;
    int key;
    bit ok;
    port = job.port;
    uid = {job.data[3], job.data[2], job.data[1], job.data[0]};
    ok = 1'b1;

    if (!pk_lane.exists(uid) || pk_lane[uid] != port || !pk_started.exists(uid)) begin
      fail($sformatf("port %0d seq %0d: the %0d bytes read back from page %0d offset %0d belong to no packet sent on lane %0d (first bytes %h %h %h %h %h %h)",
                     port, job.seq, job.length, job.page, job.offset, port, job.data[0], job.data[1], job.data[2],
                     job.data[3], job.data[4], job.data[5]));
      ok = 1'b0;
    end else begin
      kind = pk_kind[uid];
      if (pk_epoch[uid] != core_epoch) begin
        fail($sformatf("packet %h from before the core reset came out after it", uid));
        ok = 1'b0;
      end
      if (pk_delivered.exists(uid)) begin
        fail($sformatf("packet %h delivered twice", uid));
        ok = 1'b0;
      end
      pk_delivered[uid] = 1'b1;

      case (kind)
        KIND_RUNT, KIND_DROP, KIND_LOST, KIND_IGNORED: begin
          fail($sformatf("packet %h (kind %0d) must not be stored", uid, kind));
          ok = 1'b0;
        end
        KIND_DELIVER, KIND_WHOLE_OR_DROP:
          if (job.length != pk_stored[uid] || job.error != pk_error[uid]) begin
            fail($sformatf("packet %h (port %0d seq %0d, started %0.1f ns): length %0d error %0d, expected %0d and %0d",
                           uid, port, job.seq, pk_start_time[uid], job.length, job.error, pk_stored[uid],
                           pk_error[uid]));
            ok = 1'b0;
          end
        KIND_CUT:
          if (!job.error || job.length > pk_cut_bytes[uid]) begin
            fail($sformatf("packet %h cut by its lane reset: length %0d error %0d, at most %0d bytes had been sampled",
                           uid, job.length, job.error, pk_cut_bytes[uid]));
            ok = 1'b0;
          end
        default:
          if (job.length > pk_stored[uid] || (job.length == pk_stored[uid] && job.error != pk_error[uid]) ||
              (job.length < pk_stored[uid] && !job.error)) begin
            fail($sformatf("packet %h (port %0d seq %0d, started %0.1f ns): length %0d error %0d against %0d stored bytes and error %0d",
                           uid, port, job.seq, pk_start_time[uid], job.length, job.error, pk_stored[uid],
                           pk_error[uid]));
            ok = 1'b0;
          end else if (job.length < pk_stored[uid] && pk_first_bytes.exists(uid) &&
                       (job.length < pk_first_bytes[uid] || (job.length - pk_first_bytes[uid]) % 32 != 0)) begin
            // room is checked per beat, so a packet cut short keeps whole beats
            fail($sformatf("packet %h (port %0d seq %0d) cut to %0d bytes, which is not the end of a beat (first beat %0d bytes)",
                           uid, port, job.seq, job.length, pk_first_bytes[uid]));
            ok = 1'b0;
          end
      endcase

      for (int i = 4; i < job.length; i++)
        if (job.data[i] !== packet_byte(uid, i)) begin
          fail($sformatf("packet %h (port %0d seq %0d page %0d offset %0d) differs from byte %0d on",
                         uid, port, job.seq, job.page, job.offset, i));
          ok = 1'b0;
          break;
        end

      // After one miss the model's later numbers are off too, so each lane reports once.
      if (model_order_valid[port] && pk_model_seq[uid] != UNKNOWN && job.seq != pk_model_seq[uid]) begin
        fail($sformatf("packet %h seq %0d, the model gives %0d", uid, job.seq, pk_model_seq[uid]));
        model_order_valid[port] = 1'b0;
      end
      if (model_order_valid[port] && pk_model_offset[uid] != UNKNOWN && job.offset != pk_model_offset[uid]) begin
        fail($sformatf("packet %h offset %0d, the model gives %0d", uid, job.offset, pk_model_offset[uid]));
        model_order_valid[port] = 1'b0;
      end

      key = port_order_key(port, job.order);
      matched_index[key] = pk_index[uid];
      if ((matched_index.exists(key - 1) && matched_index[key - 1] >= pk_index[uid]) ||
          (matched_index.exists(key + 1) && matched_index[key + 1] <= pk_index[uid])) begin
        fail($sformatf("port %0d descriptors out of packet order at packet %h", port, uid));
        ok = 1'b0;
      end

      if (desc_timing_check && pk_end_time.exists(uid) &&
          (!pk_next_start.exists(uid) || pk_next_start[uid] > job.desc_time) &&
          job.desc_time - pk_end_time[uid] > 101.0 * core_period)
        fail($sformatf("packet %h: descriptor %0.1f ns after its end beat with the lane idle",
                       uid, job.desc_time - pk_end_time[uid]));
      pk_ok[uid] = ok;
    end

    key = port_order_key(port, job.order);
    if (headers.exists(key)) begin
      compare_header(headers[key], job);
      headers.delete(key);
    end else begin
      done_jobs[key] = job;
    end
    open_jobs--;
  endfunction

  function automatic void take_packet_descriptor(int port, int seq, int page, int offset, int length, bit error);
    Job job;
    longint key;
    if (seq != next_seq[port])
      fail($sformatf("port %0d descriptor seq %0d, expected %0d", port, seq, next_seq[port]));
    next_seq[port] = (seq + 1) % 256;
    tally_pkt[port]++;
    if (error)
      tally_trunc[port]++;
    if (length < 64 || length > 9216) begin
      fail($sformatf("port %0d descriptor seq %0d with length %0d", port, seq, length));
      return;
    end
    if (offset != position[port] % page_bytes)
      fail($sformatf("port %0d seq %0d offset %0d, the stream is at offset %0d",
                     port, seq, offset, position[port] % page_bytes));
    learn_chain(port, int'(position[port] / page_bytes), page);

    job = new(port, desc_order[port], length);
    desc_order[port]++;
    job.seq = seq;
    job.page = page;
    job.offset = offset;
    job.error = error;
    job.position = position[port];
    job.first_index = int'(position[port] / page_bytes);
    job.last_index = int'((position[port] + length - 1) / page_bytes);
    job.desc_time = $realtime;
    job.received = 0;
    job.next_index = job.first_index;
    job.page_left = new[job.last_index - job.first_index + 1];
    for (int index = job.first_index; index <= job.last_index; index++) begin
      key = chain_key(port, index);
      page_users[key] = page_users.exists(key) ? page_users[key] + 1 : 1;
    end
    position[port] += length;
    stored_since_restart[port] = 1'b1;
    if (job.last_index > left_index[port])
      left_index[port] = job.last_index;
    port_jobs[port].push_back(job);
    open_jobs++;
    resolve_jobs(port);
    process_returns(port);
  endfunction

  function automatic void take_close(int port, int seq, int page, int offset, int length, bit error);
    int last;
    int expected_offset;
    longint key;
    if (seq != 0 || length != 0 || error)
      fail($sformatf("port %0d close with seq %0d length %0d error %0d", port, seq, length, error));
    if (!stored_since_restart[port]) begin
      fail($sformatf("port %0d sent a close with no byte stored since its last close", port));
      return;
    end
    if (port_enable_view[port])
      fail($sformatf("port %0d sent a close while enabled", port));
    last = int'((position[port] - 1) / page_bytes);
    expected_offset = int'((position[port] - longint'(last) * page_bytes) % 512);
    if (offset != expected_offset)
      fail($sformatf("port %0d close offset %0d, the stream is at offset %0d", port, offset, expected_offset));
    learn_chain(port, last, page);
    if (last + 1 > left_index[port])
      left_index[port] = last + 1;

    // pages named by links past the close stay with the port, which hands them back itself
    for (int index = last + 1; index < last + 8; index++) begin
      key = chain_key(port, index);
      if (chain_page.exists(key)) begin
        owner[chain_page[key]] = -1;
        chain_page.delete(key);
      end
    end
    position[port] = longint'(last + 1) * page_bytes;
    stream_start[port] = last + 1;
    stream_starts[port].push_back(last + 1);
    stored_since_restart[port] = 1'b0;
    process_returns(port);
  endfunction

  function automatic void take_slot(logic [63:0] slot);
    int port;
    port = slot[3:1];
    if (trace)
      note($sformatf("descriptor port %0d seq %0d page %0d offset %0d length %0d error %0d close %0d",
                     port, slot[11:4], slot[21:12], slot[30:22], slot[44:31], slot[45], slot[46]));
    if (slot[63:47] != '0)
      fail($sformatf("descriptor slot %h has reserved bits set", slot));
    if (record_slots && !slot[46])
      slot_ports[port % 4].push_back(port);
    if (slot[46])
      take_close(port, slot[11:4], slot[21:12], slot[30:22], slot[44:31], slot[45]);
    else
      take_packet_descriptor(port, slot[11:4], slot[21:12], slot[30:22], slot[44:31], slot[45]);
  endfunction

  function automatic void monitor_descriptors();
    bit any;
    if (desc_hold && (desc_valid !== 1'b1 || desc_data !== desc_saved))
      fail("descriptor output changed before it was taken");
    desc_hold = desc_valid === 1'b1 && desc_ready === 1'b0;
    desc_saved = desc_data;
    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      any = 1'b0;
      last_desc_cycle = cycle;
      for (int slot = 0; slot < 4; slot++)
        if (desc_data[64 * slot] === 1'b1) begin
          any = 1'b1;
          take_slot(desc_data[64 * slot +: 64]);
        end
      if (!any)
        fail("desc_valid high with no valid slot");
    end
  endfunction

  function automatic void finish_header(int port);
    HeaderCopy copy;
    int order;
    int uid;
    int kind;
    int key;
    copy = header_open[port];
    header_open[port] = null;
    order = header_order[port];
    header_order[port]++;
    if (copy.seq != header_seq[port])
      fail($sformatf("port %0d header copy seq %0d, expected %0d", port, copy.seq, header_seq[port]));
    header_seq[port] = (copy.seq + 1) % 256;

    uid = {copy.data[3], copy.data[2], copy.data[1], copy.data[0]};
    if (copy.length < 4 || !pk_lane.exists(uid) || pk_lane[uid] != port || !pk_started.exists(uid)) begin
      fail($sformatf("port %0d header copy seq %0d belongs to no packet sent on its lane", port, copy.seq));
    end else begin
      kind = pk_kind[uid];
      if (kind == KIND_RUNT || kind == KIND_DROP || kind == KIND_LOST || kind == KIND_IGNORED)
        fail($sformatf("header copy of packet %h, which must not be stored (kind %0d)", uid, kind));
      for (int i = 4; i < copy.length; i++)
        if (copy.data[i] !== packet_byte(uid, i)) begin
          fail($sformatf("header copy of packet %h differs from byte %0d on", uid, i));
          break;
        end
    end

    key = port_order_key(port, order);
    if (done_jobs.exists(key)) begin
      compare_header(copy, done_jobs[key]);
      done_jobs.delete(key);
    end else begin
      headers[key] = copy;
    end
  endfunction

  function automatic void take_header_word(int port);
    HeaderCopy copy;
    int count;
    int uid;
    int key;
    int latency;
    if (header_open[port] == null) begin
      copy = new;
      copy.seq = hdr_seq[port];
      copy.words = 0;
      copy.length = 0;
      header_open[port] = copy;
    end
    copy = header_open[port];
    if (hdr_seq[port] != copy.seq)
      fail($sformatf("port %0d seq changed inside a header copy", port));
    if (copy.words == 4) begin
      fail($sformatf("port %0d header copy longer than four words", port));
      header_open[port] = null;
      return;
    end
    count = int'(hdr_bytes[port]) + 1;
    if (!hdr_last[port] && count != 32)
      fail($sformatf("port %0d header word %0d not last with %0d bytes", port, copy.words, count));
    for (int j = 0; j < count; j++)
      copy.data[32 * copy.words + j] = hdr_data[port][8 * j +: 8];

    if (measure_header) begin
      uid = {copy.data[3], copy.data[2], copy.data[1], copy.data[0]};
      key = uid * 4 + copy.words;
      if (pk_header_time.exists(key)) begin
        latency = int'($ceil((core_edge_time - pk_header_time[key]) / core_period - 1.0e-6));
        if (latency > header_latency_max)
          header_latency_max = latency;
      end
    end

    copy.words++;
    copy.length += count;
    if (hdr_last[port])
      finish_header(port);
  endfunction

  // bytes above hdr_bytes are undefined, so they may change while the word waits
  function automatic logic [255:0] header_valid_bytes(int port);
    logic [255:0] data;
    data = '0;
    for (int j = 0; j < 32; j++)
      if (j <= int'(hdr_bytes[port]))
        data[8 * j +: 8] = hdr_data[port][8 * j +: 8];
    return data;
  endfunction

  function automatic void monitor_headers();
    for (int port = 0; port < LANES; port++) begin
      if (hdr_hold[port] && (hdr_valid[port] !== 1'b1 || header_valid_bytes(port) !== hdr_saved_data[port] ||
                             {hdr_last[port], hdr_bytes[port], hdr_seq[port]} !== hdr_saved_side[port]))
        fail($sformatf("port %0d header word changed before it was taken", port));
      hdr_hold[port] = hdr_valid[port] === 1'b1 && hdr_ready[port] === 1'b0;
      hdr_saved_data[port] = header_valid_bytes(port);
      hdr_saved_side[port] = {hdr_last[port], hdr_bytes[port], hdr_seq[port]};
      if (hdr_valid[port] === 1'b1 && hdr_ready[port] === 1'b1)
        take_header_word(port);
    end
  endfunction

  function automatic void take_read_data(ReadRequest request, logic [255:0] data);
    Job job;
    int count;
    job = request.job;
    count = request.last_byte - request.first_byte + 1;
    for (int i = 0; i < count; i++)
      job.data[request.packet_index + i] = data[8 * (request.first_byte + i) +: 8];
    job.received += count;

    // a page goes back as soon as this packet's bytes in it are read
    job.page_left[request.page_index - job.first_index] -= count;
    if (job.page_left[request.page_index - job.first_index] == 0) begin
      page_users[chain_key(job.port, request.page_index)]--;
      process_returns(job.port);
    end
    if (job.received == job.length)
      finish_job(job);
  endfunction

  function automatic void monitor_reads();
    ReadRequest request;
    int latency;
    for (int channel = 0; channel < LANES; channel++) begin
      if (rd_data_valid[channel] !== 1'b1)
        continue;
      if (read_out[channel].size() == 0) begin
        fail($sformatf("read channel %0d returned data with no request open", channel));
        continue;
      end
      request = read_out[channel].pop_front();
      latency = int'(cycle - request.cycle);
      if (latency < 5)
        fail($sformatf("read channel %0d returned a word %0d cycles after its request", channel, latency));
      if (latency < read_latency_min)
        read_latency_min = latency;
      if (latency > read_latency_max)
        read_latency_max = latency;
      if (request.job == null) begin
        if (latency > quiet_latency_max)
          quiet_latency_max = latency;
        probe_reads_out--;
        continue;
      end
      take_read_data(request, rd_data[channel]);
      foreach (request.shared[i])
        take_read_data(request.shared[i], rd_data[channel]);
    end
  endfunction

  function automatic void monitor_links();
    LinkRequest request;
    int latency;
    int port;
    int relative;
    if (lnk_data_valid !== 1'b1)
      return;
    if (link_out.size() == 0) begin
      fail("link entry returned with no request open");
      return;
    end
    request = link_out.pop_front();
    latency = int'(cycle - request.cycle);
    if (latency > 8)
      fail($sformatf("link entry of page %0d came %0d cycles after its request", request.page, latency));
    if (latency > link_latency_max)
      link_latency_max = latency;
    port = request.port;
    if (trace)
      note($sformatf("link of page %0d (port %0d stream page %0d): next %0d, after next %0d valid %0d",
                     request.page, port, request.index, lnk_data[9:0], lnk_data[19:10], lnk_data[20]));

    // The read is for a packet with bytes in this page and the next, so the pair after
    // this page's own pair was granted and the entry must be whole: always for the second
    // page of a pair, and for the first once the packet reaches two pages on.
    relative = request.index - stream_origin(port, request.index);
    if (relative % 2 == 0 && request.reach >= request.index + 2)
      whole_link_reads++;
    if (!lnk_data[20] && (relative % 2 == 1 || request.reach >= request.index + 2))
      fail($sformatf("link entry of page %0d (port %0d stream page %0d) names no page after next, though stream page %0d is in use",
                     request.page, port, request.index, relative % 2 == 1 ? request.index + 1 : request.index + 2));
    learn_chain(port, request.index + 1, int'(lnk_data[9:0]));
    if (lnk_data[20] && (stream_start[port] == request.stream_start || request.index + 2 < stream_start[port]))
      learn_chain(port, request.index + 2, int'(lnk_data[19:10]));
    link_busy[port] = 1'b0;
    resolve_jobs(port);
    process_returns(port);
  endfunction

  function automatic int take_return_page();
    int pick;
    int page;
    pick = shuffle_returns ? random_below(return_queue.size()) : 0;
    page = return_queue[pick];
    return_queue.delete(pick);
    return page;
  endfunction

  function automatic void plan_returns();
    int offer;
    if (offer_valid != 2'b00)
      return;
    if (duplicate_state == 3) begin
      offer_valid = 2'b01;
      offer_page[0] = duplicate_page;
      offer_refused = 1;
    end else if (manual_offers.size() > 0) begin
      offer = manual_offers.pop_front();
      offer_valid = offer[21:20];
      offer_page[0] = offer[9:0];
      offer_page[1] = offer[19:10];
      offer_refused = int'(offer[20]) + int'(offer[21]);
    end else if (return_queue.size() > 0) begin
      offer_valid = 2'b01;
      offer_page[0] = take_return_page();
      if (duplicate_state == 1) begin
        offer_valid = 2'b11;
        offer_page[1] = offer_page[0];
        offer_refused = 1;
        duplicate_page = offer_page[0];
        duplicate_state = 2;
      end else if (return_queue.size() > 0) begin
        offer_valid = 2'b11;
        offer_page[1] = take_return_page();
      end
    end
  endfunction

  function automatic void take_returns();
    if (offer_valid != 2'b00 && free_ready === 1'b1) begin
      returns_taken += int'(offer_valid[0]) + int'(offer_valid[1]);
      expected_refused += offer_refused;
      if (duplicate_state == 2) begin
        duplicate_state = 3;
      end else if (duplicate_state == 3) begin
        duplicate_state = 0;
        duplicate_done++;
      end
      offer_valid = 2'b00;
      offer_refused = 0;
    end else if (offer_valid != 2'b00 && duplicate_state == 3) begin
      // only a repeat in the very next cycle is sure to find the page still in the list
      offer_valid = 2'b00;
      offer_refused = 0;
      duplicate_state = 1;
    end
  endfunction

  // masks of unknown bits, which the four-state check reports instead
  function automatic logic [7:0] hdr_valid_x();
    for (int port = 0; port < LANES; port++)
      hdr_valid_x[port] = $isunknown(hdr_valid[port]);
  endfunction

  function automatic logic [7:0] rd_ready_x();
    for (int channel = 0; channel < LANES; channel++)
      rd_ready_x[channel] = $isunknown(rd_addr_ready[channel]);
  endfunction

  function automatic void check_unknown_core();
    if ($isunknown({hdr_valid, hdr_last, rd_addr_ready, rd_data_valid, desc_valid, free_ready,
                    lnk_addr_ready, lnk_data_valid}))
      fail_unknown($sformatf("unknown control output: hdr_valid %b hdr_last %b rd_addr_ready %b rd_data_valid %b desc_valid %b free_ready %b lnk %b%b",
                     hdr_valid, hdr_last, rd_addr_ready, rd_data_valid, desc_valid, free_ready,
                     lnk_addr_ready, lnk_data_valid));
  endfunction

  // planned inputs, applied just after the next core edge
  logic [7:0] plan_hdr_ready = '0;
  logic       plan_desc_ready = 1'b0;
  logic [7:0] plan_rd_valid = '0;
  logic [8:0] plan_rd_addr [LANES];
  logic       plan_lnk_valid = 1'b0;
  logic [9:0] plan_lnk_addr = '0;

  function automatic void sample_core();
    ReadRequest read_request;
    LinkRequest link_request;

    if (xcheck && xcheck_armed)
      check_unknown_core();

    if (core_rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 8 && ((|(hdr_valid & ~hdr_valid_x())) || desc_valid === 1'b1 ||
                               (|(rd_addr_ready & ~rd_ready_x())) || lnk_addr_ready === 1'b1 || free_ready === 1'b1))
        fail("a valid or ready output is high while the core is in reset");
      plan_rd_valid = '0;
      plan_lnk_valid = 1'b0;
      offer_valid = 2'b00;
      plan_hdr_ready = '1;
      plan_desc_ready = 1'b1;
      return;
    end
    reset_cycles = 0;

    // outputs
    monitor_headers();
    monitor_descriptors();
    monitor_reads();
    monitor_links();

    // our requests taken at the coming edge
    for (int channel = 0; channel < LANES; channel++)
      if (rd_addr_valid[channel] && rd_addr_ready[channel] === 1'b1) begin
        read_request = read_pending[channel].pop_front();
        if (word_pending.exists(read_request.address) && word_pending[read_request.address] == read_request)
          word_pending.delete(read_request.address);
        read_request.cycle = cycle;
        read_out[channel].push_back(read_request);
      end
    if (lnk_addr_valid && lnk_addr_ready === 1'b1) begin
      link_request = link_pending.pop_front();
      link_request.cycle = cycle;
      link_out.push_back(link_request);
    end
    take_returns();

    // next requests
    for (int port = 0; port < LANES; port++)
      resolve_jobs(port);
    for (int channel = 0; channel < LANES; channel++) begin
      plan_rd_valid[channel] = read_pending[channel].size() > 0;
      if (read_pending[channel].size() > 0)
        plan_rd_addr[channel] = {read_pending[channel][0].address[3], read_pending[channel][0].address[11:4]};
    end
    plan_lnk_valid = link_pending.size() > 0;
    if (link_pending.size() > 0)
      plan_lnk_addr = link_pending[0].page[9:0];
    plan_returns();

    for (int port = 0; port < LANES; port++)
      plan_hdr_ready[port] = hdr_ready_mode[port] == 0 ? 1'b1 :
                             hdr_ready_mode[port] == 1 ? 1'b0 : next_random() % 2 == 0;
    plan_desc_ready = desc_ready_mode == 0 ? 1'b1 : desc_ready_mode == 1 ? 1'b0 : next_random() % 10 < 7;
  endfunction

  function automatic void drive_core();
    for (int channel = 0; channel < LANES; channel++)
      rd_addr[channel] = plan_rd_addr[channel];
    rd_addr_valid = plan_rd_valid;
    lnk_addr_valid = plan_lnk_valid;
    lnk_addr = plan_lnk_addr;
    free_valid = offer_valid;
    free_page0 = offer_page[0][9:0];
    free_page1 = offer_page[1][9:0];
    hdr_ready = plan_hdr_ready;
    desc_ready = plan_desc_ready;
  endfunction

  initial begin : core_agent
    for (int channel = 0; channel < LANES; channel++) begin
      plan_rd_addr[channel] = '0;
      rd_addr[channel] = '0;
    end
    offer_page[0] = 0;
    offer_page[1] = 0;
    forever begin
      @(posedge core_clk);
      core_edge_time = $realtime;
      #0.05;
      drive_core();
      #(core_period - 0.15);
      cycle++;
      sample_core();
    end
  end

  // Everything behind the core is lost in a core reset, so the egress model starts over.
  function automatic void reset_egress();
    foreach (pk_started[uid])
      if (!pk_delivered.exists(uid) && pk_epoch[uid] == core_epoch)
        pk_kind[uid] = KIND_LOST;
    core_epoch++;
    for (int port = 0; port < LANES; port++) begin
      next_seq[port] = 0;
      header_seq[port] = 0;
      desc_order[port] = 0;
      header_order[port] = 0;
      position[port] = 0;
      stream_start[port] = 0;
      stream_starts[port].delete();
      stored_since_restart[port] = 1'b0;
      left_index[port] = 0;
      return_low[port] = 0;
      link_busy[port] = 1'b0;
      tally_pkt[port] = 0;
      tally_trunc[port] = 0;
      lane_starts[port] = 0;
      lane_runts[port] = 0;
      port_jobs[port].delete();
      header_open[port] = null;
      read_pending[port].delete();
      read_out[port].delete();
      hdr_hold[port] = 1'b0;
    end
    chain_page.delete();
    page_users.delete();
    page_returned.delete();
    foreach (owner[page])
      owner[page] = -1;
    done_jobs.delete();
    headers.delete();
    matched_index.delete();
    link_pending.delete();
    link_out.delete();
    word_pending.delete();
    return_queue.delete();
    held_pages.delete();
    manual_offers.delete();
    offer_valid = 2'b00;
    offer_refused = 0;
    duplicate_state = 0;
    open_jobs = 0;
    probe_reads_out = 0;
    desc_hold = 1'b0;
    expected_refused = 0;
    page_bytes = 128;
  endfunction

  // Streams restart at page 0 after a page-size change, when every page is back.
  function automatic void restart_streams();
    chain_page.delete();
    page_users.delete();
    page_returned.delete();
    for (int port = 0; port < LANES; port++) begin
      position[port] = 0;
      stream_start[port] = 0;
      stream_starts[port].delete();
      left_index[port] = 0;
      return_low[port] = 0;
    end
  endfunction

  always @(posedge pclk) begin
    #9;
    if (xcheck && xcheck_armed && $isunknown({pready, pslverr}))
      fail_unknown($sformatf("unknown APB output: pready %b pslverr %b", pready, pslverr));
  end

  // APB, with back-to-back accesses while apb_chain is set
  bit  apb_chain = 1'b0;
  real apb_end_time = -1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input bit immediate = 1'b0);
    int waits;
    if (!immediate && !(apb_chain && $realtime == apb_end_time)) begin
      @(posedge pclk);
      #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      #8;
      if (pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to %h still waiting after 40 cycles", address));
        break;
      end
      @(posedge pclk);
      #1;
    end
    read_data = prdata;
    error = pslverr === 1'b1;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_end_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error != expect_error)
      fail($sformatf("APB write of %h to %h ended with pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_read(REG_STATUS, status);
  endtask

  task automatic wait_list_ready(input real timeout_ns = 10000.0);
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit status_error;
    real start;
    start = $realtime;
    forever begin
      apb_access(1'b1, REG_SNAPSHOT, 32'h1, unused, error);
      apb_access(1'b0, REG_STATUS, '0, status, status_error);
      if (!error && !status_error && status[0] && !status[1])
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("free list not ready after %0.0f ns (STATUS %h)", timeout_ns, status));
        break;
      end
    end
  endtask

  task automatic enable_ports(input logic [7:0] mask, input real settle_ns = 50.0);
    apb_write(REG_PORT_EN, {24'h0, mask});
    port_enable_view = mask;
    #(settle_ns);
  endtask

  task automatic set_large_pages();
    logic [31:0] data;
    real start;
    apb_write(REG_PAGE_SIZE, 32'h1);
    start = $realtime;
    forever begin
      apb_read(REG_PAGE_SIZE, data);
      if (data[0] === 1'b1)
        break;
      if ($realtime - start > 2000.0) begin
        fail("PAGE_SIZE does not read 1 after an accepted write");
        break;
      end
    end
    wait_list_ready();
    page_bytes = 512;
    restart_streams();
  endtask

  task automatic wait_lanes_idle();
    bit busy;
    forever begin
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        busy |= lane_active[lane];
      if (!busy)
        break;
      #10;
    end
    #3;
  endtask

  function automatic bit egress_idle();
    if (open_jobs != 0 || link_pending.size() != 0 || link_out.size() != 0)
      return 1'b0;
    for (int port = 0; port < LANES; port++)
      if (port_jobs[port].size() != 0 || read_pending[port].size() != 0 || read_out[port].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every descriptor is out within 100 cycles of its end beat, so 110 cycles after the
  // last beat on any lane nothing more can come.
  task automatic wait_quiet(input real timeout_ns);
    real start;
    wait_lanes_idle();
    start = $realtime;
    forever begin
      @(posedge core_clk);
      if (egress_idle() && $realtime - last_beat_time > 110.0 * core_period && cycle - last_desc_cycle > 60)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("traffic did not drain: %0d packets open", open_jobs));
        break;
      end
    end
  endtask

  // after a disable: every close in, every page back, every port idle
  task automatic wait_ports_idle();
    logic [31:0] status;
    bit waiting;
    real start;
    start = $realtime;
    forever begin
      @(posedge core_clk);
      waiting = !egress_idle() || return_queue.size() != 0 || offer_valid != 2'b00;
      for (int port = 0; port < LANES; port++)
        waiting |= stored_since_restart[port];
      if (!waiting)
        break;
      if ($realtime - start > 4000.0) begin
        fail("closes or page returns missing after the ports were disabled");
        for (int port = 0; port < LANES; port++)
          if (stored_since_restart[port])
            note($sformatf("port %0d sent no close", port));
        break;
      end
    end
    start = $realtime;
    forever begin
      read_status(status);
      if (status[15:8] == 8'hFF && status[26:16] == 0)
        break;
      if ($realtime - start > 3000.0) begin
        fail($sformatf("ports not idle with every page back: STATUS %h", status));
        break;
      end
    end
  endtask

  task automatic wait_offers_taken();
    real start;
    start = $realtime;
    while (manual_offers.size() != 0 || offer_valid != 2'b00) begin
      @(posedge core_clk);
      if ($realtime - start > 2000.0) begin
        fail("page returns not taken");
        break;
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value [4];
    logic [31:0] status;
    int drop_high;
    int drop_low;
    int runt_high;
    int uid;
    string names [4] = '{"PKT", "DROP", "RUNT", "TRUNC"};
    apb_chain = 1'b1;
    apb_write(REG_SNAPSHOT, 32'h1);
    for (int port = 0; port < LANES; port++) begin
      for (int counter = 0; counter < 4; counter++)
        apb_read(REG_COUNT_BASE + 12'(16 * port + 4 * counter), value[counter]);
      // A packet that may run out of room and is not stored is a runt when less than
      // 64 B of it fitted, else it was dropped at admission.
      drop_high = lane_starts[port] - tally_pkt[port] - lane_runts[port];
      drop_low = drop_high;
      runt_high = lane_runts[port];
      for (int i = 0; i < lane_order[port].size(); i++) begin
        uid = lane_order[port][i];
        if (!pk_kind.exists(uid) || pk_epoch[uid] != core_epoch || pk_delivered.exists(uid))
          continue;
        if (pk_kind[uid] == KIND_MAYBE_LOST)
          drop_low--;
        if (pk_kind[uid] == KIND_MAYBE)
          runt_high++;
      end
      if (value[0] != tally_pkt[port])
        fail($sformatf("PKT[%0d] is %0d, %0d descriptors were taken", port, value[0], tally_pkt[port]));
      if (value[3] != tally_trunc[port])
        fail($sformatf("TRUNC[%0d] is %0d, %0d descriptors carried error", port, value[3], tally_trunc[port]));
      if (int'(value[2]) < lane_runts[port] || int'(value[2]) > runt_high) begin
        fail($sformatf("RUNT[%0d] is %0d, expected %0d to %0d", port, value[2], lane_runts[port], runt_high));
      end else begin
        drop_low -= int'(value[2]) - lane_runts[port];
        drop_high -= int'(value[2]) - lane_runts[port];
      end
      if (int'(value[1]) < drop_low || int'(value[1]) > drop_high)
        fail($sformatf("DROP[%0d] is %0d, expected %0d to %0d", port, value[1], drop_low, drop_high));
      if (test_name == "framing")
        for (int counter = 0; counter < 4; counter++)
          if (value[counter] != model_counts[port][counter])
            fail($sformatf("%s[%0d] is %0d, the model gives %0d", names[counter], port, value[counter],
                           model_counts[port][counter]));
    end
    apb_expect(REG_RET_REFUSED, expected_refused, "RET_REFUSED");
    read_status(status);
    apb_chain = 1'b0;
    if (status[1:0] != 2'b01)
      fail($sformatf("STATUS %h at the end of the run", status));
  endtask

  task automatic end_of_run();
    int refused_before;
    wait_quiet(5000.0);
    port_enable_view = '0;
    apb_write(REG_PORT_EN, 32'h0);
    wait_ports_idle();

    // every page is back in the list, so this return is refused
    refused_before = expected_refused;
    manual_offers.push_back((1 << 20) | 7);
    wait_offers_taken();

    // no SNAPSHOT write since the refusal, so the register still holds the older count
    apb_expect(REG_RET_REFUSED, refused_before, "RET_REFUSED before a new snapshot");
    check_counters();
  endtask

  // With banks_in_turn, eight reads of bank 0 and eight of bank 1 follow on each channel,
  // so any write that repeats every eight cycles meets one of them.
  task automatic quiet_reads(input bit banks_in_turn = 1'b0);
    ReadRequest request;
    real start;
    for (int channel = 0; channel < LANES; channel++)
      for (int i = 0; i < 16; i++) begin
        request = new;
        request.job = null;
        if (banks_in_turn)
          request.address = ((i / 8) << 3) | (random_below(256) << 4) | channel;
        else
          request.address = (random_below(512) << 3) | channel;
        read_pending[channel].push_back(request);
        probe_reads_out++;
      end
    start = $realtime;
    while (probe_reads_out != 0) begin
      @(posedge core_clk);
      if ($realtime - start > 2000.0) begin
        fail("quiet reads did not return");
        break;
      end
    end
  endtask

  function automatic bit delivered_whole(int uid);
    return uid == 0 || (pk_ok.exists(uid) && pk_ok[uid]);
  endfunction

  // runs
  task automatic run_workload();
    measure_header = 1'b1;
    desc_timing_check = 1'b1;
    enable_ports(8'hFF);
    record_beats = 1'b1;
    load_phase(0);
    wait_quiet(5000.0);
    record_beats = 1'b0;
    measure_header = 1'b0;

    // Reads after the traffic meet no bank write, so their latency is the figure.
    quiet_reads();
    end_of_run();
  endtask

  task automatic run_core_reset();
    real start;
    set_large_pages();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    #900;

    // The reset lands just before the pclk edge that sends a SNAPSHOT write to the core,
    // so the write is still waiting when the APB side learns of the reset.
    desc_timing_check = 1'b0;
    fork
      apb_write(REG_SNAPSHOT, 32'h1, 1'b1);
      begin
        @(posedge penable);
        #2;
        @(posedge core_clk);
        #0.05;
        core_rst_n = 1'b0;
        start = $realtime;
        for (int lane = 0; lane < LANES; lane++)
          lane_flush[lane] = 1'b1;
        reset_egress();
      end
    join
    apb_write(REG_SNAPSHOT, 32'h1, 1'b1);
    apb_write(REG_PAGE_SIZE, 32'h1, 1'b1);

    if ($realtime > start + 140.0)
      fail("the APB accesses in reset took past the release time");

    // start beats wait on the pins, so the first rx edge after the release samples them
    #(start + 150.0 - $realtime);
    maybe_kind = KIND_MAYBE_LOST;
    load_phase(1);
    #2;
    core_rst_n = 1'b1;
    apb_expect(REG_PORT_EN, 32'hFF, "PORT_EN after a core reset");
    wait_list_ready();
    apb_expect(REG_PAGE_SIZE, 32'h0, "PAGE_SIZE after a core reset");
    wait_quiet(3000.0);

    maybe_kind = KIND_MAYBE;
    desc_timing_check = 1'b1;
    load_phase(2);
    end_of_run();
  endtask

  // Resets a lane in the middle of a long packet; the other lanes run on.
  // The cut comes at least 512 bytes in, so byte 31 was sampled over 14 core cycles
  // before it and the first header word is out. A packet with a header copy can't
  // turn into a runt, so the cut packet must be stored with error.
  task automatic cut_lane(int lane);
    int uid;
    real start;
    start = $realtime;
    forever begin
      @(posedge rx_clk[lane]);
      #0.05;
      uid = lane_current_uid[lane];
      if (uid != 0 && pk_sampled[uid] >= 512 && pk_sent[uid] - pk_sampled[uid] >= 320)
        break;
      if ($realtime - start > 2000.0) begin
        fail($sformatf("no long packet on lane %0d to cut", lane));
        break;
      end
    end
    rx_rst_n[lane] = 1'b0;
    lane_flush[lane] = 1'b1;
    if (uid != 0) begin
      pk_kind[uid] = KIND_CUT;
      pk_cut_bytes[uid] = pk_sampled[uid];
    end
    model_order_valid[lane] = 1'b0;
    repeat (8) @(posedge rx_clk[lane]);
    #0.05;
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic check_after_reset(int phase, int lane);
    int ignored;
    int next;
    ignored = 0;
    next = 0;
    for (int i = 0; i < lane_order[lane].size(); i++)
      if (pk_phase[lane_order[lane][i]] == phase) begin
        if (ignored == 0)
          ignored = lane_order[lane][i];
        else if (next == 0)
          next = lane_order[lane][i];
      end
    if (!pk_ignored.exists(ignored))
      fail($sformatf("lane %0d: packet %h did not start at an ignored edge after the reset", lane, ignored));
    else if (pk_delivered.exists(ignored))
      fail($sformatf("lane %0d: packet %h started at an ignored edge, yet it was stored", lane, ignored));
    if (!delivered_whole(next) || next == 0)
      fail($sformatf("lane %0d: packet %h, the first one after the ignored edges, was not stored whole", lane, next));
    else
      note($sformatf("lane %0d: packet %h ignored after the reset, packet %h stored", lane, ignored, next));
  endtask

  task automatic run_rx_reset();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    #800;

    // lane 3 starts a packet in the first cycle after its reset, and the next one at the third edge
    cut_lane(3);
    load_phase_lane(1, 3);
    #300;

    // lane 5 sends a one-beat packet at the second edge, then idles, and the idle beats
    // must not extend the cut packet
    cut_lane(5);
    load_phase_lane(2, 5);
    end_of_run();
    check_after_reset(1, 3);
    check_after_reset(2, 5);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    set_large_pages();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    #900;

    @(posedge pclk);
    #1;
    port_enable_view = '0;
    presetn = 1'b0;
    note("APB reset asserted");
    open_window(0, $realtime - 40.0, $realtime + 100.0);
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_access(1'b0, REG_PAGE_SIZE, '0, data, error, 1'b1);
    if (error || data !== 32'h1)
      fail($sformatf("first access after the APB reset: PAGE_SIZE %h pslverr %0d", data, error));
    apb_expect(REG_PORT_EN, 32'h0, "PORT_EN after an APB reset");
    wait_quiet(3000.0);
    wait_ports_idle();

    enable_ports(8'hFF);
    load_phase(1);
    end_of_run();
  endtask

  task automatic run_dry_list();
    logic [31:0] value;
    logic [31:0] dropped;
    logic [31:0] runts;
    logic [31:0] status;
    int shortfall;
    int uid;
    int pick;
    int whole;
    enable_ports(8'hFF);
    hold_returns = 1'b1;
    load_phase(0);
    wait_quiet(4000.0);

    shortfall = 0;
    apb_write(REG_SNAPSHOT, 32'h1);
    for (int port = 1; port < LANES; port++) begin
      apb_read(REG_COUNT_BASE + 12'(16 * port + 4), value);
      shortfall += value;
      apb_read(REG_COUNT_BASE + 12'(16 * port + 12), value);
      shortfall += value;
    end
    apb_read(REG_STATUS, status);
    note($sformatf("free list dry: %0d packets dropped or cut, %0d pages out", shortfall, status[26:16]));
    if (shortfall == 0)
      fail("the free list never ran dry");

    // Port 0 still holds the pages it took at enable, so at least its first packet fits.
    // The later ones run into the last pair the port got, whose first link entry was
    // written with that pair alone; any of them that is stored must read back right.
    uid = lane_order[0][0];
    pk_model_kind[uid] = KIND_DELIVER;
    load_phase(1);
    wait_quiet(2000.0);
    if (!pk_ok.exists(uid) || !pk_ok[uid])
      fail("the first packet stored with the free list empty did not read back whole");
    whole = 0;
    for (int i = 0; i < lane_order[0].size(); i++)
      if (pk_phase[lane_order[0][i]] == 1 && delivered_whole(lane_order[0][i]))
        whole++;
    note($sformatf("%0d of the six packets on port 0 stored whole with the free list empty", whole));

    // Each packet ends with 34 B left before a pair boundary, and pairs are granted whole.
    // Once the pairs run out, the next start therefore has room for its first beat, is
    // admitted and ends as a runt. A drop there means the room check was too careful.
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_read(REG_COUNT_BASE + 12'h4, dropped);
    apb_read(REG_COUNT_BASE + 12'h8, runts);
    if (whole == 6 || dropped != 0 || runts != 6 - whole)
      fail($sformatf("port 0 out of pages: %0d packets whole, DROP %0d, RUNT %0d, expected no drop and a runt for each other packet",
                     whole, dropped, runts));

    while (held_pages.size() > 0) begin
      pick = random_below(held_pages.size());
      return_queue.push_back(held_pages[pick]);
      held_pages.delete(pick);
    end
    hold_returns = 1'b0;
    shuffle_returns = 1'b1;
    #500;
    load_phase(2);
    end_of_run();
  endtask

  // Runts alone come first, so the disable after them must bring no close.
  // Stored packets ending in a runt's start beat follow the framing cases.
  task automatic run_framing();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    wait_quiet(5000.0);
    port_enable_view = '0;
    apb_write(REG_PORT_EN, 32'h0);
    wait_ports_idle();

    enable_ports(8'hFF);
    load_phase(1);
    end_of_run();
  endtask

  task automatic run_returns();
    real start;
    manual_offers.push_back((3 << 20) | (6 << 10) | 5);
    wait_offers_taken();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    #400;
    duplicate_state = 1;
    start = $realtime;
    while (duplicate_done == 0) begin
      @(posedge core_clk);
      if ($realtime - start > 1500.0) begin
        fail("no page could be returned twice in back-to-back cycles");
        break;
      end
    end

    // Every port is disabled with the lanes idle and enabled again by the next
    // APB write, while back-to-back starts arrive. The ports release their
    // pages together, so those still releasing when the enable comes back run
    // again in the cycle after their restart, with no page. A start there must
    // be dropped. Packets of this phase are stored whole or dropped, so a runt
    // or a cut packet fails the counter check.
    wait_quiet(3000.0);
    maybe_kind = KIND_WHOLE_OR_DROP;
    apb_chain = 1'b1;
    port_enable_view = '0;
    apb_write(REG_PORT_EN, 32'h0);
    load_phase(1);
    apb_write(REG_PORT_EN, 32'hFF);
    apb_chain = 1'b0;
    port_enable_view = '1;
    wait_lanes_idle();
    maybe_kind = KIND_MAYBE;

    end_of_run();
    if (expected_refused != 5)
      fail($sformatf("%0d refused returns made, 5 planned", expected_refused));
  endtask

  task automatic run_page_size();
    real finish;
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    #500;
    apb_write(REG_PAGE_SIZE, 32'h1, 1'b1);
    apb_expect(REG_PAGE_SIZE, 32'h0, "PAGE_SIZE after a refused change");
    apb_write(REG_PAGE_SIZE, 32'h0);
    apb_write(12'h040, 32'hFFFF_FFFF);
    apb_expect(12'h040, 32'h0, "an unmapped address");
    apb_expect(12'hFFC, 32'h0, "an unmapped address");
    apb_expect(REG_PORT_EN, 32'hFF, "PORT_EN");
    #100;

    port_enable_view = '0;
    apb_write(REG_PORT_EN, 32'h0);
    finish = $realtime - 1.0;
    open_window(0, finish - 40.0, finish + 80.0);
    wait_quiet(3000.0);
    wait_ports_idle();

    // short packets follow on 512 B pages, so descriptors come at their highest rate and seq wraps
    set_large_pages();
    enable_ports(8'hFF);
    load_phase(1);
    load_phase(2);
    end_of_run();
  endtask

  task automatic run_backpressure();
    logic [31:0] value;
    // The longer settle keeps phase 0 on the cycles where its random header ready was
    // seen to catch a fault in the bypass of the header queue.
    maybe_kind = KIND_WHOLE_OR_DROP;
    enable_ports(8'hFF, 200.0);
    for (int port = 4; port < LANES; port++)
      hdr_ready_mode[port] = 2;
    desc_ready_mode = 2;
    load_phase(0);
    #200;
    for (int port = 0; port < 4; port++)
      hdr_ready_mode[port] = 1;
    #1000;
    desc_ready_mode = 1;
    #250;
    desc_ready_mode = 2;
    #250;
    for (int port = 0; port < 4; port++)
      hdr_ready_mode[port] = 0;
    wait_lanes_idle();
    for (int port = 0; port < LANES; port++)
      hdr_ready_mode[port] = 0;
    desc_ready_mode = 0;
    wait_quiet(3000.0);

    // header queues of ports 0 to 3 filled, so they dropped at admission
    apb_write(REG_SNAPSHOT, 32'h1);
    for (int port = 0; port < 4; port++) begin
      apb_read(REG_COUNT_BASE + 12'(16 * port + 4), value);
      if (value == 0)
        fail($sformatf("port %0d dropped nothing with its header ready low for 1.5 us", port));
    end

    maybe_kind = KIND_MAYBE;
    desc_timing_check = 1'b1;
    load_phase(1);
    wait_quiet(3000.0);

    // One 100 B packet a lane at a time with desc_ready low, until every descriptor
    // path is full. The last bytes of each are in the bank within 100 cycles of the end
    // beat, so reads after that must meet no write, however long the descriptors wait.
    desc_timing_check = 1'b0;
    desc_ready_mode = 1;
    for (int phase = 2; phase < 10; phase++) begin
      load_phase(phase);
      wait_lanes_idle();
      #110;
      quiet_latency_max = 0;
      quiet_reads(1'b1);
      if (quiet_latency_max != 5)
        fail($sformatf("read latency %0d cycles with the lanes idle and %0d packets a port waiting on desc_ready",
                       quiet_latency_max, phase - 1));
    end
    desc_ready_mode = 0;

    // Short packets on lane 0, each cut by the next start, with a random header ready.
    // The last word of each header copy is marked only by the cut, often while the word
    // still waits in the header queue.
    maybe_kind = KIND_WHOLE_OR_DROP;
    hdr_ready_mode[0] = 2;
    load_phase(10);
    wait_lanes_idle();
    hdr_ready_mode[0] = 0;
    maybe_kind = KIND_MAYBE;
    end_of_run();
  endtask

  // Port 2 stays enabled and idle, so its first pair shifts which slot of each link
  // write queue holds the first write of a link entry and which holds its rewrite.
  // Lane 0 then fills one pair at a time and idles while the first page's entry is
  // read back, which must show the page after next from the rewrite.
  task automatic run_links();
    enable_ports(8'h05);
    desc_timing_check = 1'b1;
    load_phase(0);
    end_of_run();
    note($sformatf("%0d link reads of a pair's first page with the next pair in use", whole_link_reads));
    if (whole_link_reads < 10)
      fail($sformatf("only %0d link reads of a pair's first page with the next pair in use, 10 planned",
                     whole_link_reads));
  endtask

  // Lets each phase's descriptors reach the collector with desc_ready low.
  task automatic send_phase_held(int phase);
    load_phase(phase);
    wait_lanes_idle();
    #150;
  endtask

  function automatic string port_list(int slot);
    string text;
    text = "";
    foreach (slot_ports[slot][i])
      text = {text, $sformatf(" %0d", slot_ports[slot][i])};
    return text;
  endfunction

  // The interface leaves the order between ports free, but each slot must serve its
  // two ports in turn. A port's descriptor goes first when the other port of its slot
  // was served last, however long the slot idled since. Both output words and both
  // words of the collector's stage are filled from one port while the others queue
  // behind them, so every queued pair is picked in one cycle once desc_ready rises.
  // With a word left free, the first port of a pair to arrive would take it alone
  // and the turn would go unchecked, so a round needs one blocker for each word the
  // collector holds. The first round checks slots 1 to 3, whose blocker is port 4;
  // the second checks slot 0 with port 5 as the blocker.
  task automatic run_arbitration();
    int expected [4][$];
    enable_ports(8'hFF);
    record_slots = 1'b1;

    load_phase(0);
    wait_quiet(2000.0);

    desc_ready_mode = 1;
    for (int phase = 1; phase <= 5; phase++)
      send_phase_held(phase);
    desc_ready_mode = 0;
    wait_quiet(2000.0);

    desc_ready_mode = 1;
    for (int phase = 6; phase <= 10; phase++)
      send_phase_held(phase);
    desc_ready_mode = 0;
    wait_quiet(2000.0);
    record_slots = 1'b0;

    expected[0] = '{4, 4, 4, 4, 4, 0, 4};
    expected[1] = '{5, 1, 5, 5, 5, 5, 5};
    expected[2] = '{6, 2, 6};
    expected[3] = '{7, 3, 7};
    for (int slot = 0; slot < 4; slot++) begin
      note($sformatf("slot %0d served ports%s", slot, port_list(slot)));
      if (slot_ports[slot] != expected[slot])
        fail($sformatf("slot %0d served ports%s, not in turn", slot, port_list(slot)));
    end
    end_of_run();
  endtask

  // After a list build every page is fresh, and pages come back through the list
  // SRAM only once the fresh ones run out. Returns are held through the first phase
  // and then given back at once, so nearly all of them go to the SRAM. The second
  // phase, with returns held again, needs fewer pages than are still fresh, so only
  // the few returns that wait in the flop queue may be granted again.
  localparam int REUSE_LIMIT = 16;

  task automatic run_page_reuse();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    hold_returns = 1'b1;
    reuse_phase = 1;
    load_phase(0);
    wait_quiet(3000.0);

    note($sformatf("%0d pages granted in the first phase", granted_before.num()));
    if (granted_before.num() < 100)
      fail($sformatf("only %0d pages granted in the first phase", granted_before.num()));
    while (held_pages.size() > 0)
      return_queue.push_back(held_pages.pop_front());
    while (return_queue.size() > 0 || offer_valid != 2'b00)
      @(posedge core_clk);
    #200;

    reuse_phase = 2;
    load_phase(1);
    wait_quiet(3000.0);
    reuse_phase = 0;
    while (held_pages.size() > 0)
      return_queue.push_back(held_pages.pop_front());
    hold_returns = 1'b0;
    note($sformatf("pages of the first phase granted again: %0d even, %0d odd", reused_pages[0], reused_pages[1]));
    for (int half = 0; half < 2; half++)
      if (reused_pages[half] > REUSE_LIMIT)
        fail($sformatf("%0d returned pages of half %0d granted again while fresh pages were left",
                       reused_pages[half], half));
    end_of_run();
  endtask

  // Our side holds every valid and ready high while core_rst_n is low, so an
  // output still high there would make a transfer at the next edge.
  function automatic bit reset_outputs_low();
    return hdr_valid === 8'h00 && desc_valid === 1'b0 && rd_addr_ready === 8'h00 &&
           lnk_addr_ready === 1'b0 && free_ready === 1'b0;
  endfunction

  function automatic string reset_outputs_text();
    return $sformatf("hdr_valid %b desc_valid %b rd_addr_ready %b lnk_addr_ready %b free_ready %b",
                     hdr_valid, desc_valid, rd_addr_ready, lnk_addr_ready, free_ready);
  endfunction

  task automatic reset_between_edges(int phase, real before_edge);
    int picoseconds;
    picoseconds = int'(before_edge * 1000.0);

    // a header word and a descriptor waiting, the other ports idle
    hdr_ready_mode[0] = 1;
    desc_ready_mode = 1;
    load_phase(phase);
    wait_lanes_idle();
    repeat (120) @(posedge core_clk);
    if (hdr_valid[0] !== 1'b1 || desc_valid !== 1'b1 || rd_addr_ready !== 8'hFF || lnk_addr_ready !== 1'b1 ||
        free_ready !== 1'b1)
      fail($sformatf("before the reset, no header word and descriptor waiting with every ready high: %s",
                     reset_outputs_text()));

    @(posedge core_clk);
    #(core_period - before_edge);
    core_rst_n = 1'b0;
    force hdr_ready = 8'hFF;
    force desc_ready = 1'b1;
    force rd_addr_valid = 8'hFF;
    force lnk_addr_valid = 1'b1;
    force free_valid = 2'b11;
    reset_egress();
    #0.01;
    if (!reset_outputs_low())
      fail($sformatf("10 ps after core_rst_n fell %0d ps before a core_clk edge: %s", picoseconds,
                     reset_outputs_text()));

    // 20 ps before each edge while core_rst_n is low
    #(before_edge - 0.03);
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      if (!reset_outputs_low())
        fail($sformatf("core_clk edge %0d after core_rst_n fell %0d ps before edge 1: %s, so a transfer is taken in reset",
                       edge_number, picoseconds, reset_outputs_text()));
      @(posedge core_clk);
      #(core_period - 0.02);
    end

    release hdr_ready;
    release desc_ready;
    release rd_addr_valid;
    release lnk_addr_valid;
    release free_valid;
    hdr_ready_mode[0] = 0;
    desc_ready_mode = 0;
    #0.05;
    core_rst_n = 1'b1;
    wait_list_ready();
  endtask

  task automatic run_reset_outputs();
    real before_edge [3] = '{0.154, 0.244, 0.475};
    enable_ports(8'h01);
    for (int phase = 0; phase < 3; phase++)
      reset_between_edges(phase, before_edge[phase]);
    desc_timing_check = 1'b1;
    load_phase(3);
    end_of_run();
  endtask

  function automatic int last_packet(int phase, int lane);
    int uid;
    uid = 0;
    for (int i = 0; i < lane_order[lane].size(); i++)
      if (pk_phase[lane_order[lane][i]] == phase)
        uid = lane_order[lane][i];
    return uid;
  endfunction

  task automatic wait_after_end(int uid, int cycles);
    real deadline;
    if (!pk_end_time.exists(uid)) begin
      fail($sformatf("packet %h has no end beat to wait from", uid));
      return;
    end
    deadline = pk_end_time[uid] + cycles * core_period;
    if (deadline > $realtime)
      #(deadline - $realtime);
  endtask

  // Every admitted packet that is not a runt has a header copy, so the
  // descriptors must have caught up with them.
  function automatic void expect_descriptors_out(int port, string what);
    if (desc_order[port] != header_order[port])
      fail($sformatf("port %0d has sent %0d header copies and %0d descriptors, %s", port, header_order[port],
                     desc_order[port], what));
  endfunction

  task automatic restart_core();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    reset_egress();
    repeat (8) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_list_ready();
  endtask

  // desc_ready stays low while port 0 stores ten 3,000 B packets, so the
  // waiting descriptors fall more than 4 KB behind the port's write position.
  // How many of them the port admits is its own choice.
  task automatic held_descriptors(int phase);
    int waiting;
    maybe_kind = KIND_WHOLE_OR_DROP;
    desc_timing_check = 1'b0;
    desc_ready_mode = 1;
    load_phase(phase);
    wait_lanes_idle();
    wait_after_end(last_packet(phase, 0), 300);
    waiting = header_order[0] - desc_order[0];
    note($sformatf("%0d header copies and %0d descriptors waiting on desc_ready", header_order[0], waiting));
    if (header_order[0] < 3)
      fail($sformatf("port 0 admitted %0d packets with desc_ready low, too few to hold a descriptor 4 KB behind",
                     header_order[0]));

    desc_ready_mode = 0;
    wait (desc_ready === 1'b1);
    repeat (101) @(posedge core_clk);
    expect_descriptors_out(0, $sformatf("101 cycles after desc_ready rose with %0d descriptors waiting", waiting));
    wait_quiet(3000.0);
    maybe_kind = KIND_MAYBE;

    // later packets, each followed by an idle lane
    desc_timing_check = 1'b1;
    load_phase(phase + 1);
    wait_lanes_idle();
    wait_after_end(last_packet(phase + 1, 0), 101);
    expect_descriptors_out(0, "101 cycles after the last end beat of the packets that followed");
    wait_quiet(3000.0);
  endtask

  task automatic run_stream_wrap();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    wait_lanes_idle();
    wait_after_end(last_packet(0, 0), 101);
    expect_descriptors_out(0, "101 cycles after the end beat of an 8,192 B packet ending at stream byte 8,291");
    wait_quiet(3000.0);

    restart_core();
    held_descriptors(1);

    restart_core();
    port_enable_view = '0;
    apb_write(REG_PORT_EN, 32'h0);
    wait_ports_idle();
    set_large_pages();
    enable_ports(8'hFF);
    held_descriptors(3);
    end_of_run();
  endtask

  // DROP since the last look, per port
  int drops_seen [LANES];

  task automatic expect_no_loss(int phase, string what);
    logic [31:0] dropped;
    int sent;
    int lost;
    int uid;
    apb_write(REG_SNAPSHOT, 32'h1);
    for (int port = 0; port < LANES; port++) begin
      apb_read(REG_COUNT_BASE + 12'(16 * port + 4), dropped);
      sent = 0;
      lost = 0;
      for (int i = 0; i < lane_order[port].size(); i++) begin
        uid = lane_order[port][i];
        if (pk_phase[uid] != phase || pk_model_kind[uid] != KIND_DELIVER)
          continue;
        sent++;
        if (!delivered_whole(uid))
          lost++;
      end
      if (lost != 0 || int'(dropped) != drops_seen[port])
        fail($sformatf("%s: port %0d stored %0d of %0d packets whole, DROP rose by %0d", what, port, sent - lost,
                       sent, int'(dropped) - drops_seen[port]));
      drops_seen[port] = dropped;
    end
  endtask

  task automatic run_short_packets();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    wait_quiet(5000.0);
    expect_no_loss(0, "1,500 B and twenty 64 B packets, ten times");

    load_phase(1);
    wait_quiet(5000.0);
    expect_no_loss(1, "IMIX on eight lanes");
    end_of_run();
  endtask

  // link banks of granted pages, and returns held by bank
  bit hold_upper_banks = 1'b0;
  bit count_banks = 1'b0;
  int bank_pages [4] = '{0, 0, 0, 0};

  function automatic bit held_by_bank(int page);
    return hold_upper_banks && page[1];
  endfunction

  function automatic void count_granted(int page);
    if (count_banks)
      bank_pages[page[1:0]]++;
  endfunction

  // packets of a phase that the model delivers and that did not come out whole
  function automatic int lost_packets(int phase);
    int lost;
    lost = 0;
    foreach (pk_phase[uid])
      if (pk_phase[uid] == phase && pk_started.exists(uid) && pk_model_kind[uid] == KIND_DELIVER &&
          !delivered_whole(uid))
        lost++;
    return lost;
  endfunction

  // The link bank of a page is P[1:0]. Once the fresh pages are granted, the free
  // list holds only what the egress gave back, so holding every returned page with
  // P[1] = 1 leaves the page manager pages of link banks 0 and 1 alone. Pages are
  // counted late in the hold, since a page is seen only when the egress reads it.
  localparam real BANK_HOLD_NS = 2400.0;
  localparam real BANK_COUNT_NS = 600.0;

  task automatic run_link_banks();
    logic [31:0] status;
    real start;
    int most_out;
    int total;
    int lost;
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    hold_upper_banks = 1'b1;
    load_phase(0);
    start = $realtime;

    // pages out, to show that the free list never ran dry
    most_out = 0;
    while ($realtime < start + BANK_HOLD_NS) begin
      count_banks = $realtime >= start + BANK_HOLD_NS - BANK_COUNT_NS;
      read_status(status);
      if (status[26:16] > most_out)
        most_out = status[26:16];
    end
    count_banks = 1'b0;
    hold_upper_banks = 1'b0;
    note($sformatf("%0d returned pages held back, at most %0d pages out", held_pages.size(), most_out));
    while (held_pages.size() > 0)
      return_queue.push_back(held_pages.pop_front());

    total = bank_pages[0] + bank_pages[1] + bank_pages[2] + bank_pages[3];
    note($sformatf("pages granted late in the hold by link bank: %0d %0d %0d %0d",
                   bank_pages[0], bank_pages[1], bank_pages[2], bank_pages[3]));
    if (total < 300 || bank_pages[2] + bank_pages[3] > total / 20)
      fail($sformatf("the free list did not run on link banks 0 and 1: %0d pages, %0d of banks 2 and 3",
                     total, bank_pages[2] + bank_pages[3]));
    if (most_out > 1000)
      fail($sformatf("%0d pages out during the hold, so the free list ran nearly dry", most_out));

    wait_quiet(5000.0);
    lost = lost_packets(0);
    note($sformatf("%0d packets cut or dropped", lost));
    if (lost != 0)
      fail($sformatf("%0d packets cut or dropped with pages of two link banks granted", lost));
    end_of_run();
  endtask

  // slowest lane's stored bytes per time, over the beats recorded
  function automatic real slowest_stored_rate(int phase);
    longint stored [LANES];
    real rate;
    real least;
    real duration;
    foreach (stored[lane])
      stored[lane] = 0;
    foreach (pk_phase[uid])
      if (pk_phase[uid] == phase && delivered_whole(uid))
        stored[pk_lane[uid]] += pk_stored[uid];
    least = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      duration = lane_last_beat[lane] - lane_first_beat[lane] + RX_PERIOD * (1.0 + lane_ppm[lane] * 1.0e-6);
      rate = beat_uid_a[lane].size() > 0 ? 8.0 * stored[lane] / duration : 0.0;
      if (rate < least)
        least = rate;
    end
    return least;
  endfunction

  // read requests offered on the channels, and those not taken at once,
  // sampled mid-cycle where the requests and readies are settled
  bit     count_reads = 1'b0;
  longint reads_offered = 0;
  longint reads_waiting = 0;

  always @(negedge core_clk)
    if (count_reads)
      for (int channel = 0; channel < LANES; channel++)
        if (rd_addr_valid[channel]) begin
          reads_offered++;
          reads_waiting += rd_addr_ready[channel] !== 1'b1;
        end

  task automatic long_packet_phase(int phase, string pages);
    int lost;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_uid_a[lane].delete();
      beat_uid_b[lane].delete();
    end
    reads_offered = 0;
    reads_waiting = 0;
    enable_ports(8'hFF);
    record_beats = 1'b1;
    count_reads = 1'b1;
    load_phase(phase);
    wait_quiet(5000.0);
    record_beats = 1'b0;
    count_reads = 1'b0;
    lost = lost_packets(phase);
    note($sformatf("%s: slowest lane stored %0.2f Gb/s, %0d packets cut or dropped, %0.1f%% of read requests waited",
                   pages, slowest_stored_rate(phase), lost, 100.0 * reads_waiting / (reads_offered > 0 ? reads_offered : 1)));
    if (lost != 0)
      fail($sformatf("%0d long packets cut or dropped with %s", lost, pages));
  endtask

  // Returns of one P[1] value at a time
  // For 150 core cycles in every 600 the egress holds back every page whose
  // P[1] is 1, then returns them, as returns that run on one link bank for
  // a while. Both values stay in the free list, so nothing may be lost.
  localparam int TURN_WINDOWS = 8;
  localparam real TURN_OPEN_NS = 450 * 0.9412;
  localparam real TURN_HELD_NS = 150 * 0.9412;

  task automatic run_link_turns();
    int held;
    int lost;
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    held = 0;
    for (int window = 0; window < TURN_WINDOWS; window++) begin
      #(TURN_OPEN_NS);
      hold_upper_banks = 1'b1;
      #(TURN_HELD_NS);
      hold_upper_banks = 1'b0;
      held += held_pages.size();
      while (held_pages.size() > 0)
        return_queue.push_back(held_pages.pop_front());
    end
    note($sformatf("%0d returns held back in %0d windows", held, TURN_WINDOWS));
    if (held < 100 * TURN_WINDOWS)
      fail($sformatf("only %0d returns held back, so the returns did not run on one P[1] value", held));
    wait_quiet(5000.0);
    lost = lost_packets(0);
    note($sformatf("%0d packets cut or dropped", lost));
    if (lost != 0)
      fail($sformatf("%0d packets cut or dropped with returns of one P[1] value at a time", lost));
    end_of_run();
  endtask

  // Every lane runs 100 ppm fast with the gap and preamble of 200GE between long
  // packets, first on 128 B pages and then on 512 B pages.
  task automatic run_long_packets();
    desc_timing_check = 1'b1;
    long_packet_phase(0, "128 B pages");
    port_enable_view = '0;
    apb_write(REG_PORT_EN, 32'h0);
    wait_ports_idle();
    set_large_pages();
    long_packet_phase(1, "512 B pages");
    end_of_run();
  endtask

  initial begin : fast_lanes
    string name;
    if ($value$plusargs("test=%s", name) && name == "long_packets")
      foreach (lane_ppm[lane])
        lane_ppm[lane] = 100.0;
  end

  // core reset of whole core_clk periods, asserted before_edge ahead of an edge
  task automatic pulse_core_reset(int periods, real before_edge);
    @(posedge core_clk);
    #(core_period - before_edge);
    core_rst_n = 1'b0;
    reset_egress();
    repeat (periods) @(posedge core_clk);
    #(core_period - before_edge);
    core_rst_n = 1'b1;
    wait_list_ready();
  endtask

  // no descriptor or header copy with the lanes idle since the reset
  task automatic expect_silent_ports(int cycles, string what);
    repeat (cycles) @(posedge core_clk);
    for (int port = 0; port < LANES; port++)
      if (tally_pkt[port] != 0 || header_order[port] != 0)
        fail($sformatf("port %0d sent %0d descriptors and %0d header copies %s, with its lane idle since",
                       port, tally_pkt[port], header_order[port], what));
  endtask

  // Each port has loaded its own number of descriptors when a core reset of
  // the shortest allowed length comes. Anything left of a descriptor queue
  // then comes out as descriptors that no packet asked for.
  task automatic run_short_reset();
    enable_ports(8'hFF);
    desc_timing_check = 1'b1;
    load_phase(0);
    wait_quiet(3000.0);
    pulse_core_reset(4, 0.3);
    expect_silent_ports(300, "after a core reset of four cycles");

    load_phase(1);
    wait_quiet(3000.0);
    pulse_core_reset(4, 0.7);
    expect_silent_ports(300, "after a second core reset of four cycles");

    load_phase(2);
    end_of_run();
  endtask

  // the next packets of a phase on one lane, up to the end beat of the last
  task automatic load_packets(int phase, int lane, int count);
    beat_line_t line;
    while (count > 0 && phase_beats[phase][lane].size() > 0) begin
      line = phase_beats[phase][lane].pop_front();
      lane_queue[lane].push_back(line);
      if (line.ctl[1])
        count--;
    end
    lane_active[lane] = 1'b1;
  endtask

  task automatic wait_port_idle(int port);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[8 + port])
        break;
      if ($realtime - start > 3000.0) begin
        fail($sformatf("port %0d not idle after its disable: STATUS %h", port, status));
        break;
      end
    end
  endtask

  localparam int CHAIN_STEPS = 8;
  int chain_reads = 0;

  // Link entries of stream pages first to pages - 2, one read at a time.
  // Every page up to pages - 1 was handed to the port, so every entry up to
  // pages - 3 must name the page after next. monitor_links checks that from
  // the request's reach, and learns the chain from each entry.
  task automatic walk_chain(int port, int first, int pages);
    LinkRequest request;
    real start;
    if (pages - 2 - first < 3)
      fail($sformatf("port %0d: only stream pages %0d to %0d to read with %0d pages out", port, first, pages - 2,
                     pages));
    for (int index = first; index <= pages - 2; index++) begin
      if (!chain_page.exists(chain_key(port, index))) begin
        fail($sformatf("port %0d stream page %0d unknown in the walk to %0d pages out", port, index, pages));
        return;
      end
      request = new;
      request.port = port;
      request.index = index;
      request.page = chain_page[chain_key(port, index)];
      request.stream_start = stream_start[port];
      request.reach = index + 2 <= pages - 1 ? index + 2 : index;
      link_pending.push_back(request);
      start = $realtime;
      while (link_pending.size() != 0 || link_out.size() != 0) begin
        @(posedge core_clk);
        if ($realtime - start > 200.0) begin
          fail($sformatf("link entry of port %0d stream page %0d not returned", port, index));
          return;
        end
      end
      chain_reads++;
    end
  endtask

  // one pair a step, then the chain's tail
  task automatic chain_steps(int phase);
    logic [31:0] status;
    int pages;
    int first;
    for (int step = 0; step < CHAIN_STEPS; step++) begin
      load_packets(phase, 0, 1);
      wait_quiet(3000.0);
      read_status(status);
      pages = status[26:16];

      // pages read back and held have left the chain map
      first = pages - 8 > stream_start[0] ? pages - 8 : stream_start[0];
      while (first < pages - 2 && !chain_page.exists(chain_key(0, first)))
        first++;
      if (trace)
        note($sformatf("%0d pages out, walking port 0 from stream page %0d", pages, first));
      walk_chain(0, first, pages);
    end
  endtask

  // Another port of ports 0 to 3 takes its pairs and hands them back unused.
  // Its link writes and list turns move the banks and queue places that port
  // 0's later link writes land in.
  task automatic borrow_pairs(int port);
    enable_ports(8'h01 | (8'h01 << port), 300.0);
    enable_ports(8'h01);
    wait_port_idle(port);
  endtask

  // Port 0 takes a new pair for each 256 B packet. Once all is quiet, the
  // tail of its chain is read, where the rewrite of link[K] is among the last
  // writes of its link bank and nothing has pushed the first write out of
  // the bank's queue. Returns are held and no other port holds pages, so
  // pages out in STATUS is one past the stream index of the last page handed
  // to the port.
  task automatic run_chain_walk();
    enable_ports(8'h01);
    hold_returns = 1'b1;
    desc_timing_check = 1'b1;
    chain_steps(0);
    borrow_pairs(1);
    chain_steps(1);
    borrow_pairs(2);
    chain_steps(2);
    note($sformatf("%0d link entries read in the walks", chain_reads));

    hold_returns = 1'b0;
    while (held_pages.size() > 0)
      return_queue.push_back(held_pages.pop_front());
    end_of_run();
  endtask

  // results

  task automatic final_checks();
    foreach (pk_started[uid])
      if (pk_epoch[uid] == core_epoch && (pk_kind[uid] == KIND_DELIVER || pk_kind[uid] == KIND_CUT) &&
          !pk_delivered.exists(uid))
        fail($sformatf("packet %h (lane %0d, %0d bytes) never came out", uid, pk_lane[uid], pk_stored[uid]));
    if (headers.num() != 0)
      fail($sformatf("%0d header copies with no descriptor", headers.num()));
    if (done_jobs.num() != 0)
      fail($sformatf("%0d descriptors with no header copy", done_jobs.num()));
  endtask

  task automatic report_workload();
    real lane_rate;
    real least_rate;
    real duration;
    int beats;
    int dropped;
    least_rate = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      beats = 0;
      for (int i = 0; i < beat_uid_a[lane].size(); i++)
        if (delivered_whole(beat_uid_a[lane][i]) && delivered_whole(beat_uid_b[lane][i]))
          beats++;
      duration = lane_last_beat[lane] - lane_first_beat[lane] + RX_PERIOD * (1.0 + RX_PPM[lane] * 1.0e-6);
      lane_rate = beat_uid_a[lane].size() > 0 ? 256.0 * beats / duration : 0.0;
      note($sformatf("lane %0d: %0d of %0d beats delivered, %0.2f Gb/s", lane, beats, beat_uid_a[lane].size(),
                     lane_rate));
      if (lane_rate < least_rate)
        least_rate = lane_rate;
    end
    dropped = 0;
    foreach (pk_phase[uid])
      if (pk_phase[uid] == 0 && pk_started.exists(uid) && pk_model_kind[uid] == KIND_DELIVER &&
          !delivered_whole(uid))
        dropped++;
    note($sformatf("read latency %0d to %0d cycles under traffic, link latency up to %0d",
                   read_latency_min, read_latency_max, link_latency_max));
    $display("FIGURE lane_gbps %0.2f", least_rate);
    $display("FIGURE dropped_packets %0d", dropped);
    $display("FIGURE read_latency_cycles %0d", quiet_latency_max);
    $display("FIGURE header_latency_cycles %0d", header_latency_max);
    if (least_rate < 199.0)
      fail($sformatf("lane rate %0.2f Gb/s is under 199", least_rate));
    if (dropped != 0)
      fail($sformatf("%0d workload packets not delivered whole", dropped));
    if (quiet_latency_max > 5 || quiet_latency_max == 0)
      fail($sformatf("read latency %0d cycles", quiet_latency_max));
    if (header_latency_max > 14 || header_latency_max == 0)
      fail($sformatf("header latency %0d cycles", header_latency_max));
  endtask

  // egress backlog every 500 ns with +trace
  initial begin : backlog_trace
    int owned;
    int pending;
    forever begin
      #500;
      if (trace) begin
        owned = 0;
        foreach (owner[page])
          owned += owner[page] != -1;
        pending = 0;
        for (int channel = 0; channel < LANES; channel++)
          pending += read_pending[channel].size() + read_out[channel].size();
        note($sformatf("egress: %0d packets open, %0d reads queued, %0d pages held, %0d to return, read latency %0d to %0d",
                       open_jobs, pending, owned, return_queue.size() + held_pages.size(), read_latency_min,
                       read_latency_max));
      end
    end
  end

  initial begin : watchdog
    real limit;
    limit = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL (watchdog at %0.0f ns)", limit);
    $finish;
  end

  initial begin : main_sequence
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    xcheck = $test$plusargs("xcheck");
    void'($value$plusargs("error_limit=%d", error_limit));
    trace = $test$plusargs("trace");
    // Every variable starts from a known value, since netlist runs may fill the bench with random ones.
    reset_egress();
    core_epoch = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_ready_mode[lane] = 0;
      model_order_valid[lane] = 1'b1;
      lane_flush[lane] = 1'b0;
      lane_active[lane] = 1'b0;
      lane_current_uid[lane] = 0;
      lane_last_uid[lane] = 0;
      lane_first_beat[lane] = 0.0;
      lane_last_beat[lane] = 0.0;
      hdr_saved_data[lane] = '0;
      hdr_saved_side[lane] = '0;
      for (int counter = 0; counter < 4; counter++)
        model_counts[lane][counter] = 0;
    end
    desc_saved = '0;
    reused_pages = '{0, 0};
    load_cases();

    // every reset held well past four cycles of its clock and of core_clk
    #60;
    rx_rst_n = '1;
    #1;
    core_rst_n = 1'b1;
    #1;
    presetn = 1'b1;
    xcheck_armed = xcheck;
    wait_list_ready();

    case (test_name)
      "workload":     run_workload();
      "core_reset":   run_core_reset();
      "rx_reset":     run_rx_reset();
      "apb_reset":    run_apb_reset();
      "dry_list":     run_dry_list();
      "framing":      run_framing();
      "returns":      run_returns();
      "page_size":    run_page_size();
      "backpressure": run_backpressure();
      "links":        run_links();
      "arbitration":  run_arbitration();
      "page_reuse":   run_page_reuse();
      "reset_outputs": run_reset_outputs();
      "stream_wrap":  run_stream_wrap();
      "short_packets": run_short_packets();
      "link_banks":   run_link_banks();
      "long_packets": run_long_packets();
      "link_turns":   run_link_turns();
      "short_reset":  run_short_reset();
      "chain_walk":   run_chain_walk();
      default:        fail({"unknown test ", test_name});
    endcase
    final_checks();
    if (test_name == "workload")
      report_workload();
    note($sformatf("%0d cycles, %0d page returns", cycle, returns_taken));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
