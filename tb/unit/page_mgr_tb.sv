// Page manager with the registers beside the ports: grants, links, returns,
// releases, rebuild and rates
module page_mgr_tb;
  import ipw_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst_n;
  logic page_512;
  logic rebuild;
  logic list_ready;
  logic [10:0] pages_out;
  logic [1:0] refused;
  logic [7:0] port_want;
  logic [7:0] chain_restart;
  logic [7:0] grant_valid;
  logic [7:0][9:0] grant_first;
  logic [7:0][9:0] grant_second;
  logic [7:0] grant_ready;
  logic [7:0] rel_valid;
  logic [7:0][9:0] rel_page;
  logic [7:0] rel_ready;
  logic [1:0] free_valid;
  logic [9:0] free_page0;
  logic [9:0] free_page1;
  logic free_ready;
  logic [9:0] lnk_addr;
  logic lnk_addr_valid;
  logic lnk_addr_ready;
  logic [20:0] lnk_data;
  logic lnk_data_valid;

  logic scan_en = 1'b0;
  logic [7:0] send_grant;
  logic withdraw;
  logic [7:0] send_rel_ready;

  page_mgr u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .page_512       (page_512),
    .rebuild        (rebuild),
    .list_ready     (list_ready),
    .pages_out      (pages_out),
    .refused        (refused),
    .port_want      (port_want),
    .chain_restart  (chain_restart),
    .send_grant     (send_grant),
    .withdraw       (withdraw),
    .send_first     (grant_first),
    .send_second    (grant_second),
    .grant_ready    (grant_ready),
    .rel_valid      (rel_valid),
    .rel_page       (rel_page),
    .send_rel_ready (send_rel_ready),
    .free_valid     (free_valid),
    .free_page0     (free_page0),
    .free_page1     (free_page1),
    .free_ready     (free_ready),
    .lnk_addr       (lnk_addr),
    .lnk_addr_valid (lnk_addr_valid),
    .lnk_addr_ready (lnk_addr_ready),
    .lnk_data       (lnk_data),
    .lnk_data_valid (lnk_data_valid)
  );

  // the registers beside the ports
  for (genvar p = 0; p < 8; p++) begin : gen_pipe
    port_pipe u_pipe (
      .clk             (clk),
      .rst_n           (rst_n),
      .send_port_en    (1'b0),
      .send_page_512   (1'b0),
      .send_grant      (send_grant[p]),
      .withdraw        (withdraw),
      .send_rel_ready  (send_rel_ready[p]),
      .send_desc_ready (1'b0),
      .port_en         (),
      .page_512        (),
      .grant_valid     (grant_valid[p]),
      .grant_ready     (grant_ready[p]),
      .rel_ready       (rel_ready[p]),
      .desc_ready      ()
    );
  end

  // model state
  int cycle;
  int errors;
  bit owned [1024];
  int holder [1024];
  bit link_known [1024];
  logic [20:0] link_expect [1024];
  logic [9:0] last_k [8];
  logic [9:0] last_l [8];
  bit chain [8];
  int held [$];
  int held_time [$];
  int hold_cycles;
  int grants;
  int expected_refused;
  int seen_refused;
  int link_reads;
  int link_max_latency;
  int lnk_queue_page [$];
  int lnk_queue_cycle [$];
  logic [20:0] lnk_queue_old [$];
  int port_p;
  bit free_taken;
  bit lnk_taken;
  always @(posedge clk) begin
    free_taken <= free_ready;
    lnk_taken  <= lnk_addr_ready;
  end
  int legit_returns;
  bit diverged;
  always @(posedge clk) begin
    if (rst_n && !diverged && int'(u_dut.pages_out) != 2 * grants - legit_returns + int'(free_valid[0] & !u_dut.free_ready)) begin
    end
  end
  int late_page [$];
  logic [20:0] late_data [$];
  int late_cycle [$];

  always @(posedge clk) begin
    for (int i = late_page.size() - 1; i >= 0; i--) begin
      if ((link_known[late_page[i]] && link_expect[late_page[i]] == late_data[i]) || !owned[late_page[i]]) begin
        late_page.delete(i);
        late_data.delete(i);
        late_cycle.delete(i);
      end else if (cycle - late_cycle[i] > 40) begin
        fail($sformatf("link[%0d] = %h never expected", late_page[i], late_data[i]));
        late_page.delete(i);
        late_data.delete(i);
        late_cycle.delete(i);
      end
    end
  end
  bit bogus_enable;
  bit link_check_enable;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // ports take offers and check them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      seen_refused += int'(refused[0]) + int'(refused[1]);
      for (int p = 0; p < 8; p++) begin
        if (grant_valid[p] && grant_ready[p]) begin
          logic [9:0] n;
          logic [9:0] m;
          n = grant_first[p];
          m = grant_second[p];
          grants++;
          if (owned[n] || owned[m]) fail($sformatf("page %0d or %0d granted while out", n, m));
          if (page_512 && (n[1:0] != 0 || m[1:0] != 0)) fail("512 B page with low bits set");
          if ((page_512 ? n[2] : n[0]) != (p >= 4)) fail($sformatf("port %0d got the wrong half first", p));
          if ((page_512 ? m[2] : m[0]) == (p >= 4)) fail("pair from one half");
          owned[n] = 1;
          owned[m] = 1;
          if (chain[p]) begin
            if (owned[last_k[p]] && holder[last_k[p]] == p) begin
              link_known[last_k[p]] = 1;
              link_expect[last_k[p]] = {1'b1, n, last_l[p]};
            end
            if (owned[last_l[p]] && holder[last_l[p]] == p) begin
              link_known[last_l[p]] = 1;
              link_expect[last_l[p]] = {1'b1, m, n};
            end
          end
          link_known[n] = 1;
          link_expect[n] = {1'b0, 10'd0, m};
          link_known[m] = 0;
          holder[n] = p;
          holder[m] = p;
          last_k[p] = n;
          last_l[p] = m;
          chain[p] = 1;
          held.push_back(int'(n));
          held_time.push_back(cycle + $urandom_range(0, hold_cycles));
          held.push_back(int'(m));
          held_time.push_back(cycle + $urandom_range(0, hold_cycles));
        end
      end
    end
  end

  // link reads: the answer must be the entry at request or at answer time
  always @(posedge clk) begin
    if (rst_n && lnk_addr_valid && lnk_addr_ready) begin
      lnk_queue_page.push_back(int'(lnk_addr));
      lnk_queue_cycle.push_back(cycle);
      lnk_queue_old.push_back(link_known[lnk_addr] ? link_expect[lnk_addr] : 21'h1fffff);
    end
    if (rst_n && lnk_data_valid) begin
      int a;
      int c;
      logic [20:0] old;
      a = lnk_queue_page.pop_front();
      c = lnk_queue_cycle.pop_front();
      old = lnk_queue_old.pop_front();
      link_reads++;
      if (cycle - c > link_max_latency) link_max_latency = cycle - c;
      if (cycle - c > 8) fail($sformatf("link read of %0d took %0d cycles", a, cycle - c));
      if (link_check_enable && old != 21'h1fffff && owned[a]) begin
        logic [20:0] masked;
        masked = lnk_data;
        if (!masked[20]) masked[19:10] = '0;
        if (masked != old && !(link_known[a] && masked == link_expect[a])) begin
          // may be the entry of an offer not yet handed over
          late_page.push_back(a);
          late_data.push_back(masked);
          late_cycle.push_back(cycle);
        end
      end
    end
  end

  // egress: return held pages after their time, sometimes bogus ones
  always @(negedge clk) begin
    if (!rst_n) begin
      free_valid = '0;
      lnk_addr_valid = 1'b0;
    end else begin
      if (!free_valid || free_taken) begin
        free_valid = '0;
        for (int slot = 0; slot < 2; slot++) begin
          if (held.size() > 0 && held_time[0] <= cycle && $urandom_range(0, 3) != 0) begin
            int page;
            page = held.pop_front();
            void'(held_time.pop_front());
            owned[page] = 0;
            link_known[page] = 0;
            legit_returns++;
            free_valid[slot] = 1'b1;
            if (slot == 0) free_page0 = 10'(page); else free_page1 = 10'(page);
          end else if (bogus_enable && $urandom_range(0, 40) == 0) begin
            int page;
            page = $urandom_range(0, 1023);
            if (!owned[page]) begin
              free_valid[slot] = 1'b1;
              expected_refused++;
              if (slot == 0) free_page0 = 10'(page); else free_page1 = 10'(page);
            end
          end
        end
        if (bogus_enable && free_valid == 2'b01 && $urandom_range(0, 20) == 0) begin
          free_valid = 2'b11;
          free_page1 = free_page0;
          expected_refused++;
        end
      end
      if (!lnk_addr_valid || lnk_taken) begin
        lnk_addr_valid = ($urandom_range(0, 99) < 74);
        lnk_addr = 10'($urandom_range(0, 1023));
        if (held.size() > 0) begin
          lnk_addr = 10'(held[$urandom_range(0, held.size() - 1)]);
        end
      end
      for (int p = 0; p < 8; p++) begin
        grant_ready[p] = (grant_ready_rate[p] > $urandom_range(0, 99));
      end
    end
  end

  int grant_ready_rate [8];

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    port_want = '0;
    hold_cycles = 0;
    wait_cycles(30);
    for (int i = 0; i < held_time.size(); i++) held_time[i] = 0;
    wait_cycles(1000);
    if (held.size() != 0) fail($sformatf("%0d pages still held after drain, free_ready %0d, list_ready %0d", held.size(), free_ready, list_ready));
  endtask

  initial begin
    int start_grants;
    errors = 0;
    rst_n = 1'b0;
    page_512 = 1'b0;
    rebuild = 1'b0;
    port_want = '0;
    chain_restart = '0;
    rel_valid = '0;
    rel_page = '0;
    grant_ready = '0;
    free_valid = '0;
    lnk_addr_valid = 1'b0;
    bogus_enable = 0;
    link_check_enable = 1;
    hold_cycles = 20;
    for (int p = 0; p < 8; p++) grant_ready_rate[p] = 100;
    wait_cycles(5);
    if (free_ready || lnk_addr_ready || list_ready) fail("ready in reset");
    @(negedge clk);
    rst_n = 1'b1;

    // grant rate with pages back soon
    port_want = '1;
    wait_cycles(100);
    start_grants = grants;
    wait_cycles(2000);
    $display("grant rate: %0.3f pages a cycle", 2.0 * real'(grants - start_grants) / 2000.0);
    if (2.0 * real'(grants - start_grants) / 2000.0 < 1.47) fail("grant rate below 1.47 pages a cycle");

    // one port alone must get a pair at least every eight cycles
    port_want = 8'b0000_1000;
    wait_cycles(50);
    start_grants = grants;
    wait_cycles(1000);
    $display("one port: a pair every %0.2f cycles", 1000.0 / real'(grants - start_grants));
    if (grants - start_grants < 125) fail("one port gets a pair less often than every 8 cycles");
    port_want = '1;

    // random traffic with bogus returns and an empty list now and then
    bogus_enable = 1;
    for (int p = 0; p < 8; p++) grant_ready_rate[p] = $urandom_range(5, 100);
    for (int round = 0; round < 6; round++) begin
      hold_cycles = (round % 2) ? 3000 : 50;
      wait_cycles(1500);
    end
    bogus_enable = 0;
    wait_cycles(20);
    drain();
    $display("pages out after drain: %0d, refused %0d, expected %0d", pages_out, seen_refused, expected_refused);
    for (int i = 0; i < 1024; i++) if (u_dut.page_out[i]) $display("still out: %0d owned %0d", i, owned[i]);
    if (pages_out != 0) fail("pages out not zero after drain");
    wait_cycles(20);
    if (seen_refused != expected_refused) fail($sformatf("refused %0d, expected %0d", seen_refused, expected_refused));

    // releases: port 2 hands back pages it holds
    port_want = 8'b0000_0100;
    for (int p = 0; p < 8; p++) grant_ready_rate[p] = 100;
    hold_cycles = 100000;
    wait_cycles(40);
    port_want = '0;
    wait_cycles(20);
    for (int i = 0; i < 2; i++) begin
      int page;
      page = held.pop_back();
      void'(held_time.pop_back());
      @(negedge clk);
      rel_valid[2] = 1'b1;
      rel_page[2] = 10'(page);
      do @(posedge clk); while (!rel_ready[2]);
      owned[page] = 0;
      link_known[page] = 0;
      @(negedge clk);
      rel_valid[2] = 1'b0;
    end
    chain[2] = 0;
    wait_cycles(10);
    port_want = 8'b0000_0100;
    wait_cycles(40);
    drain();
    wait_cycles(20);
    if (pages_out != 0) fail("pages out not zero after releases");

    // rebuild with 512 B pages
    @(negedge clk);
    page_512 = 1'b1;
    rebuild = 1'b1;
    @(negedge clk);
    rebuild = 1'b0;
    for (int p = 0; p < 8; p++) chain[p] = 0;
    for (int i = 0; i < 1024; i++) link_known[i] = 0;
    while (!list_ready) @(posedge clk);
    port_want = '1;
    hold_cycles = 2000;
    wait_cycles(3000);
    drain();
    if (pages_out != 0) fail("pages out not zero in 512 B mode");

    // every 512 B page once with none returned
    port_want = '1;
    hold_cycles = 100000;
    wait_cycles(600);
    $display("512 B pages out with none returned: %0d", pages_out);
    if (pages_out + 16 < 256) fail("not all 512 B pages granted");
    hold_cycles = 0;
    for (int i = 0; i < held.size(); i++) held_time[i] = 0;
    drain();

    // reset in mid-traffic
    port_want = '1;
    hold_cycles = 50;
    wait_cycles(500);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    if (free_ready || lnk_addr_ready || grant_valid != 0) fail("ready or grant in reset");
    held.delete();
    held_time.delete();
    lnk_queue_page.delete();
    lnk_queue_cycle.delete();
    lnk_queue_old.delete();
    for (int i = 0; i < 1024; i++) begin
      owned[i] = 0;
      link_known[i] = 0;
    end
    for (int p = 0; p < 8; p++) chain[p] = 0;
    page_512 = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2000);
    drain();

    $display("grants %0d, link reads %0d, max link latency %0d, refused %0d, errors %0d",
             grants, link_reads, link_max_latency, seen_refused, errors);
    if (errors != 0) $fatal(1, "page_mgr_tb FAILED");
    $display("page_mgr_tb PASSED");
    $finish;
  end

endmodule
