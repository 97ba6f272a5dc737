// Page manager: free list, page-out bits, page pair grants, page returns
// and the link port.
// Each grant is one page from each half of the free list. A port has up to
// two pairs prepared ahead, or one with 512 B pages, where a pair lasts four
// times as long and the list holds only 256 pages. Before a pair is offered
// its chain links are queued with a tag of the port, and the offer is sent
// to the register beside the port once each of them has been written to its
// bank. Every
// input from the ports is registered first, and returned pages are checked
// against the page-out bits and against the prepared pairs, two a cycle.
module page_mgr
  import ipw_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // configuration
  input  logic                               page_512,
  input  logic                               rebuild,
  output logic                               list_ready,
  output logic [10:0]                        pages_out,
  output logic [1:0]                         refused,

  // ports, through the registers beside them
  input  logic [NUM_PORTS-1:0]               port_want,
  input  logic [NUM_PORTS-1:0]               chain_restart,
  output logic [NUM_PORTS-1:0]               send_grant,
  output logic                               withdraw,
  output logic [NUM_PORTS-1:0][PAGE_W-1:0]   send_first,
  output logic [NUM_PORTS-1:0][PAGE_W-1:0]   send_second,
  input  logic [NUM_PORTS-1:0]               grant_ready,
  input  logic [NUM_PORTS-1:0]               rel_valid,
  input  logic [NUM_PORTS-1:0][PAGE_W-1:0]   rel_page,
  output logic [NUM_PORTS-1:0]               send_rel_ready,

  // page returns
  input  logic [1:0]                         free_valid,
  input  logic [PAGE_W-1:0]                  free_page0,
  input  logic [PAGE_W-1:0]                  free_page1,
  output logic                               free_ready,

  // link reads
  input  logic [PAGE_W-1:0]                  lnk_addr,
  input  logic                               lnk_addr_valid,
  output logic                               lnk_addr_ready,
  output logic [LINK_W-1:0]                  lnk_data,
  output logic                               lnk_data_valid
);

  localparam int PAGES = 1024;

  // list state
  logic [1:0]              init_count;
  logic                    init;
  // packed: each row is a register of its own under its own clock gate
  logic [PAGES/32-1:0][31:0] page_out;
  logic [31:0]             set_row [2];
  logic [31:0]             set_col [2];
  logic [31:0]             clear_row [2];
  logic [31:0]             clear_col [2];
  logic                    wipe;
  logic                    set_valid_q;
  logic [PAGE_W-1:0]       set_page_q [2];

  // returns
  logic [1:0]              free_valid_q;
  logic [PAGE_W-1:0]       free_page_q [2];
  logic                    free_ready_d;
  logic                    release_valid_q;
  logic [PAGE_W-1:0]       release_page_q;
  logic [1:0]              return_valid;
  logic [PAGE_W-1:0]       return_page [2];
  logic                    return_internal;
  logic [1:0]              return_legal;
  logic [1:0]              return_offered;
  logic [31:0]             return_row [2];
  logic [1:0]              return_pushed;
  logic [1:0]              check_valid;
  logic [PAGE_W-1:0]       check_page [2];
  logic                    check_internal;
  logic [1:0]              check_good;
  logic [31:0]             check_row [2];
  logic                    check_same;
  logic [1:0]              check_accept;
  logic [1:0]              push_valid_q;
  logic [PAGE_W-1:0]       push_page_q [2];
  logic [1:0]              half_push [2];
  logic [1:0]              half_near_full;

  // registered port inputs
  logic [NUM_PORTS-1:0]    want_q;
  logic [NUM_PORTS-1:0]    restart_q;
  logic [NUM_PORTS-1:0]    grant_ready_q;
  logic [NUM_PORTS-1:0]    rel_valid_q;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] rel_page_q;

  // offers, and the state of their copies beside the ports
  logic [NUM_PORTS-1:0]    grant_valid;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] grant_first;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] grant_second;
  logic [NUM_PORTS-1:0]    offer_sent;
  logic [NUM_PORTS-1:0]    send_next;
  logic [NUM_PORTS-1:0]    send_prev;
  logic [NUM_PORTS-1:0]    pipe_prev;
  logic [NUM_PORTS-1:0]    pipe_valid;

  // releases
  logic [NUM_PORTS-1:0]    rel_taken;
  logic [1:0]              blind [NUM_PORTS];
  logic [2:0]              release_pointer;
  logic                    release_pick;
  logic [2:0]              release_port;
  logic                    release_taken;
  logic [PAGE_W-1:0]       release_page;

  // halves
  logic [1:0]              half_head_valid;
  logic [PAGE_W-1:0]       half_head [2];
  logic [1:0]              half_head_list;
  logic [1:0]              list_turn;
  logic                    list_pick;
  logic                    pop;

  // offers and chains
  logic [NUM_PORTS-1:0]    offer_busy;
  logic [NUM_PORTS-1:0]    offer_busy_next;
  logic [NUM_PORTS-1:0]    offer_parity;
  logic [NUM_PORTS-1:0]    offer_parity_next;
  logic [NUM_PORTS-1:0]    offer_load_spare;
  logic [NUM_PORTS-1:0]    offer_load_new;
  logic [NUM_PORTS-1:0]    spare_busy;
  logic [NUM_PORTS-1:0]    spare_busy_next;
  logic [NUM_PORTS-1:0]    spare_load_new;
  logic [NUM_PORTS-1:0]    spare_parity;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] spare_first;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] spare_second;
  logic [NUM_PORTS-1:0]    prep_parity;
  logic [NUM_PORTS-1:0]    grant_valid_next;
  logic [NUM_PORTS-1:0]    chain_valid;
  logic [NUM_PORTS-1:0]    first_returned;
  logic [NUM_PORTS-1:0]    second_returned;
  logic [NUM_PORTS-1:0]    second_back;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] last_first;
  logic [NUM_PORTS-1:0][PAGE_W-1:0] last_second;
  logic [NUM_PORTS-1:0]    first_back;
  logic [NUM_PORTS-1:0]    handover;
  logic [10:0]             handed_pages;
  logic [1:0]              pending [NUM_PORTS][2];
  logic [1:0]              pending_next [NUM_PORTS][2];
  logic [3:0]              done_valid;
  logic [3:0]              done_tag [4];
  logic [3:0]              done_valid_q;
  logic [3:0]              done_tag_q [4];

  // preparation
  logic [NUM_PORTS-1:0]    prep_mask;
  logic                    select_valid;
  logic [NUM_PORTS-1:0]    select_onehot;
  logic [2:0]              select_port;
  logic                    select_first_valid;
  logic                    select_second_valid;
  logic [PAGE_W-1:0]       select_last_first;
  logic [PAGE_W-1:0]       select_last_second;
  logic                    prep_valid;
  logic [2:0]              prep_port;
  logic [NUM_PORTS-1:0]    prep_onehot;
  logic                    prep_first_valid;
  logic                    prep_second_valid;
  logic [PAGE_W-1:0]       prep_last_first;
  logic [PAGE_W-1:0]       prep_last_second;
  logic                    prep_fire;
  logic [PAGE_W-1:0]       new_first;
  logic [PAGE_W-1:0]       new_second;
  logic [2:0]              link_valid;
  logic [PAGE_W-1:0]       link_page [3];
  logic [LINK_W-1:0]       link_data [3];
  logic [2:0]              link_count [4];
  logic                    link_room;
  logic [1:0]              new_bank;

  function automatic logic half_of(input logic [PAGE_W-1:0] page, input logic big_pages);
    return big_pages ? page[2] : page[0];
  endfunction

  // rebuild after reset and after a page size change
  always_ff @(posedge clk) begin
    if (!rst_n || rebuild) begin
      init_count <= 2'd2;
    end else if (init_count != 2'd0) begin
      init_count <= init_count - 2'd1;
    end
  end

  assign init = init_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdraw <= 1'b0;
    end else begin
      withdraw <= rebuild;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_ready <= 1'b0;
    end else begin
      list_ready <= ~rebuild & (init_count <= 2'd1);
    end
  end

  // port inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_q        <= '0;
      restart_q     <= '0;
      grant_ready_q <= '0;
      rel_valid_q   <= '0;
    end else begin
      want_q        <= port_want;
      restart_q     <= chain_restart;
      grant_ready_q <= grant_ready;
      rel_valid_q   <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_page_q <= rel_page;
  end

  // Releases take the return path while free_ready is low. The ready
  // reaches the port two cycles after the pick, and its next page shows here
  // two cycles after that, so a port is not looked at for three cycles.
  always_comb begin
    logic [2:0] port;
    release_pick = 1'b0;
    release_port = '0;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      port = release_pointer + 3'(i);
      if (rel_valid_q[port] && blind[port] == 2'd0) begin
        release_pick = 1'b1;
        release_port = port;
      end
    end
    release_pick = release_pick & (rel_taken == '0) & list_ready & (half_near_full == 2'b00);
    release_taken = |rel_taken;
    release_page  = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rel_taken[p]) begin
        release_page = rel_page_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      rel_taken       <= '0;
      send_rel_ready  <= '0;
      release_pointer <= '0;
      free_ready      <= 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        blind[p] <= '0;
      end
    end else begin
      rel_taken      <= '0;
      send_rel_ready <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (blind[p] != 2'd0) begin
          blind[p] <= blind[p] - 2'd1;
        end
      end
      if (release_pick) begin
        rel_taken[release_port]      <= 1'b1;
        send_rel_ready[release_port] <= 1'b1;
        blind[release_port]          <= 2'd3;
        release_pointer              <= release_port + 3'd1;
      end
      free_ready <= list_ready & ~release_pick & (half_near_full == 2'b00);
    end
  end

  // return registers
  // The pins load flops of their own, and a release has its own register.
  // The ready that was on the pin picks between them a cycle later.
  always_ff @(posedge clk) begin
    free_valid_q   <= free_valid;
    free_page_q[0] <= free_page0;
    free_page_q[1] <= free_page1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      free_ready_d    <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      free_ready_d    <= free_ready;
      release_valid_q <= release_taken & ~free_ready;
    end
  end

  always_ff @(posedge clk) begin
    release_page_q <= release_page;
  end

  assign return_valid    = free_ready_d ? free_valid_q : {1'b0, release_valid_q};
  assign return_internal = ~free_ready_d;
  assign return_page[0]  = free_ready_d ? free_page_q[0] : release_page_q;
  assign return_page[1]  = free_page_q[1];

  // A page may come back only while it is out and not held in an offer.
  // The manager sees a take a cycle after the port, so an offer taken at
  // the edge that took the return is still held here. Two returns of one
  // page in one cycle take slot 0.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      return_offered[i] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (offer_busy[p] && (return_page[i] == grant_first[p] || return_page[i] == grant_second[p])) begin
          return_offered[i] = 1'b1;
        end
        if (spare_busy[p] && (return_page[i] == spare_first[p] || return_page[i] == spare_second[p])) begin
          return_offered[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      return_legal[i]  = ~page_512 | (return_page[i][1:0] == 2'b00);
      return_row[i]    = page_out[return_page[i][9:5]];
      return_pushed[i] = (push_valid_q[0] && push_page_q[0] == return_page[i]) ||
                         (push_valid_q[1] && push_page_q[1] == return_page[i]);
    end
  end

  // The check takes two cycles. The first reads the page-out row and looks
  // at the offers, and the second picks the page's bit from the row and
  // compares with the returns accepted in between, whose clears the first
  // could not see yet.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      check_valid    <= '0;
      check_internal <= 1'b0;
    end else begin
      check_valid    <= return_valid;
      check_internal <= return_internal;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      check_page[i] <= return_page[i];
      check_row[i]  <= return_row[i];
      check_good[i] <= return_legal[i] & ~return_offered[i] & ~return_pushed[i];
    end
    check_same <= return_valid[0] & (return_page[0] == return_page[1]);
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      check_accept[i] = check_valid[i] & check_good[i] & check_row[i][check_page[i][4:0]] &
                        ~(push_valid_q[0] && push_page_q[0] == check_page[i]) &
                        ~(push_valid_q[1] && push_page_q[1] == check_page[i]);
    end
    if (check_same) begin
      check_accept[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      refused <= '0;
    end else begin
      refused <= check_valid & ~check_accept & {2{~check_internal}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      push_valid_q <= '0;
    end else begin
      push_valid_q <= check_accept;
    end
  end

  always_ff @(posedge clk) begin
    push_page_q[0] <= check_page[0];
    push_page_q[1] <= check_page[1];
  end

  // free list halves
  for (genvar h = 0; h < 2; h++) begin : gen_half
    for (genvar i = 0; i < 2; i++) begin : gen_push
      assign half_push[h][i] = push_valid_q[i] & (half_of(push_page_q[i], page_512) == 1'(h));
    end

    free_half #(
      .HALF (1'(h))
    ) u_half (
      .clk          (clk),
      .rst_n        (rst_n),
      .init         (init),
      .page_512     (page_512),
      .push_valid   (half_push[h]),
      .push_page    (push_page_q),
      .pick         (list_pick),
      .pop          (pop),
      .head_valid   (half_head_valid[h]),
      .head_page    (half_head[h]),
      .head_list    (half_head_list[h]),
      .near_full    (half_near_full[h])
    );
  end

  // Page-out bits are set and cleared a cycle after the decision, to keep
  // the bit lookup and the decoders apart.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      set_valid_q <= 1'b0;
    end else begin
      set_valid_q <= prep_fire;
    end
  end

  always_ff @(posedge clk) begin
    set_page_q[0] <= new_first;
    set_page_q[1] <= new_second;
  end

  // The page-out bits stand in 32 rows of 32, each row behind a clock gate
  // that opens when a set, a clear or a rebuild touches it. Setting wins.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      set_row[j]   = set_valid_q ? 32'd1 << set_page_q[j][9:5] : 32'd0;
      set_col[j]   = 32'd1 << set_page_q[j][4:0];
      clear_row[j] = push_valid_q[j] ? 32'd1 << push_page_q[j][9:5] : 32'd0;
      clear_col[j] = 32'd1 << push_page_q[j][4:0];
    end
  end

  assign wipe = ~rst_n | init;

  for (genvar r = 0; r < 32; r++) begin : gen_out_row
    logic row_clk;

    ipw_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (wipe | set_row[0][r] | set_row[1][r] | clear_row[0][r] | clear_row[1][r]),
      .test_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int c = 0; c < 32; c++) begin
        page_out[r][c] <= ~wipe & ((set_row[0][r] & set_col[0][c]) | (set_row[1][r] & set_col[1][c]) |
                                   (page_out[r][c] & ~(clear_row[0][r] & clear_col[0][c]) &
                                                     ~(clear_row[1][r] & clear_col[1][c])));
      end
    end
  end

  // pages handed to ports and not yet back
  always_comb begin
    handed_pages = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      handed_pages = handed_pages + (handover[p] ? 11'd2 : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      pages_out <= '0;
    end else begin
      pages_out <= pages_out + handed_pages - 11'(push_valid_q[0]) - 11'(push_valid_q[1]);
    end
  end

  // The next port for a pair is picked a cycle ahead, with its last pair
  // (K, L). A port is not picked while it is being prepared, so K and L are
  // never stale and its spare place is still free when the pair is made. A
  // port that stops asking in between still gets the pair as its offer.
  // The pick is one-hot, first at or after the pointer, so that it steers
  // the pages of the last pair without an encoder in between.
  always_comb begin
    logic [NUM_PORTS-1:0] eligible;
    logic [NUM_PORTS-1:0] above;
    eligible = want_q & ~spare_busy & ~({NUM_PORTS{page_512}} & offer_busy) &
               ~({NUM_PORTS{prep_valid}} & prep_onehot);
    above    = eligible & prep_mask;
    if (above != '0) begin
      select_onehot = above & (~above + NUM_PORTS'(1));
    end else begin
      select_onehot = eligible & (~eligible + NUM_PORTS'(1));
    end
    select_valid = eligible != '0;
    select_port  = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (select_onehot[p]) begin
        select_port = select_port | 3'(p);
      end
    end
    select_first_valid  = 1'b0;
    select_second_valid = 1'b0;
    select_last_first   = '0;
    select_last_second  = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (select_onehot[p]) begin
        select_first_valid  = select_first_valid | (chain_valid[p] & ~first_returned[p]);
        select_second_valid = select_second_valid | (chain_valid[p] & ~second_returned[p]);
        select_last_first   = select_last_first | last_first[p];
        select_last_second  = select_last_second | last_second[p];
      end
    end
  end

  // The pointer is kept as a mask of the ports after the last pick. A port
  // whose pair could not be made goes first again, or a busy link bank can
  // starve it while the other ports keep the bank's queue full.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      prep_valid <= 1'b0;
      prep_mask  <= '1;
    end else begin
      prep_valid <= select_valid;
      if (prep_valid && !prep_fire) begin
        prep_mask <= ~(prep_onehot - NUM_PORTS'(1));
      end else if (select_valid) begin
        prep_mask <= ~(select_onehot | (select_onehot - NUM_PORTS'(1)));
      end
    end
  end

  always_ff @(posedge clk) begin
    prep_port         <= select_port;
    prep_onehot       <= select_onehot;
    prep_first_valid  <= select_first_valid;
    prep_second_valid <= select_second_valid;
    prep_last_first   <= select_last_first;
    prep_last_second  <= select_last_second;
  end

  // Each port group takes its pairs from the two lists of each half in
  // turn, so link writes spread evenly over the four link banks whatever
  // order pages come back in. The turn is kept per group, not per port,
  // because P[1] also picks the bank within a bank pair: ports at line rate
  // make their pairs in step, and a turn of their own would have them all
  // write the same bank of every pair at once. The pick a cycle ahead
  // already counts a pair made now.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      list_turn <= '0;
    end else if (prep_fire) begin
      list_turn[prep_port[2]] <= ~list_turn[prep_port[2]];
    end
  end

  always_comb begin
    logic group;
    group     = select_onehot[NUM_PORTS-1:NUM_PORTS/2] != '0;
    list_pick = list_turn[group] ^ (prep_fire & (prep_port[2] == group));
  end

  // Ports 0 to 3 use the even page first, ports 4 to 7 the odd one. The
  // write to link[K] is left out once page K has come back, because it may
  // already be in another chain. The same holds for link[L], which only a
  // return against the rules can bring about. A return seen too late for
  // this is harmless: the page reaches a new chain no earlier than the next
  // cycle, and that chain's write to the same entry queues behind ours.
  always_comb begin
    if (prep_port[2]) begin
      new_first  = half_head[1];
      new_second = half_head[0];
    end else begin
      new_first  = half_head[0];
      new_second = half_head[1];
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      first_back[p] = chain_valid[p] &
        ((push_valid_q[0] && push_page_q[0] == last_first[p]) ||
         (push_valid_q[1] && push_page_q[1] == last_first[p]));
      second_back[p] = chain_valid[p] &
        ((push_valid_q[0] && push_page_q[0] == last_second[p]) ||
         (push_valid_q[1] && push_page_q[1] == last_second[p]));
    end

    link_valid[0] = prep_first_valid;
    link_page[0]  = prep_last_first;
    link_data[0]  = {1'b1, new_first, prep_last_second};
    link_valid[1] = prep_second_valid;
    link_page[1]  = prep_last_second;
    link_data[1]  = {1'b1, new_second, new_first};
    link_valid[2] = 1'b1;
    link_page[2]  = new_first;
    link_data[2]  = {1'b0, {PAGE_W{1'b0}}, new_second};

    // The room check takes the bank of link[N] from flops: its low bit is
    // the half and its high bit the list within the half, both 0 with 512 B
    // pages.
    new_bank[0] = ~page_512 & prep_port[2];
    new_bank[1] = ~page_512 & half_head_list[prep_port[2]];
    link_room = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (link_count[b] + 3'(prep_first_valid && prep_last_first[1:0] == 2'(b))
                        + 3'(prep_second_valid && prep_last_second[1:0] == 2'(b))
                        + 3'(new_bank == 2'(b)) > 3'd4) begin
        link_room = 1'b0;
      end
    end

    prep_fire = list_ready & prep_valid &
                (half_head_valid == 2'b11) & link_room;
    pop       = prep_fire;
  end

  link_store u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .page_512       (page_512),
    .write_valid    (link_valid & {3{prep_fire}}),
    .write_page     (link_page),
    .write_data     (link_data),
    .write_tag      ({prep_port, prep_parity[prep_port]}),
    .queue_count    (link_count),
    .done_valid     (done_valid),
    .done_tag       (done_tag),
    .lnk_addr       (lnk_addr),
    .lnk_addr_valid (lnk_addr_valid),
    .lnk_addr_ready (lnk_addr_ready),
    .lnk_data       (lnk_data),
    .lnk_data_valid (lnk_data_valid)
  );

  // Each port holds up to two prepared pairs: the offer on grant_* and one
  // behind it. Link writes carry the port and the parity of its pair count,
  // so each pair knows when its own writes are done. The report of a write
  // is registered, which only makes the offer a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      done_valid_q <= '0;
    end else begin
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag_q <= done_tag;
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = 0; q < 2; q++) begin
        pending_next[p][q] = pending[p][q];
        for (int b = 0; b < 4; b++) begin
          if (done_valid_q[b] && done_tag_q[b] == {3'(p), 1'(q)}) begin
            pending_next[p][q] = pending_next[p][q] - 2'd1;
          end
        end
        if (prep_fire && prep_onehot[p] && prep_parity[p] == 1'(q)) begin
          pending_next[p][q] = 2'(link_valid[0]) + 2'(link_valid[1]) + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || init) begin
        pending[p] <= '{2'd0, 2'd0};
      end else begin
        pending[p] <= pending_next[p];
      end
    end
  end

  // The register beside the port holds an offer once sent. Its state is
  // followed here from the port's ready, which arrives a cycle late.
  assign pipe_valid = send_prev | (pipe_prev & ~grant_ready_q);
  assign handover   = pipe_prev & grant_ready_q;
  // A spare whose links are written goes out in the cycle the take is seen,
  // as the register beside the port is empty then.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_send
    assign send_next[p] = (grant_valid[p] & ~offer_sent[p] & ~send_grant[p] & ~pipe_valid[p]) |
                          (handover[p] & spare_busy[p] & (pending[p][spare_parity[p]] == 2'd0));
  end

  assign send_first  = grant_first;
  assign send_second = grant_second;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      send_grant <= '0;
      send_prev  <= '0;
      pipe_prev  <= '0;
      offer_sent <= '0;
    end else begin
      send_grant <= send_next;
      send_prev  <= send_grant;
      pipe_prev  <= pipe_valid;
      offer_sent <= ((offer_sent & ~handover) | send_next);
    end
  end

  // next state of the two places of each port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_busy_next[p]   = offer_busy[p];
      offer_parity_next[p] = offer_parity[p];
      spare_busy_next[p]   = spare_busy[p];
      offer_load_spare[p]  = 1'b0;
      offer_load_new[p]    = 1'b0;
      spare_load_new[p]    = 1'b0;
      if (handover[p]) begin
        offer_busy_next[p]   = spare_busy[p];
        offer_parity_next[p] = spare_parity[p];
        offer_load_spare[p]  = spare_busy[p];
        spare_busy_next[p]   = 1'b0;
      end
      if (prep_fire && prep_onehot[p]) begin
        if (!offer_busy_next[p]) begin
          offer_busy_next[p]   = 1'b1;
          offer_parity_next[p] = prep_parity[p];
          offer_load_new[p]    = 1'b1;
        end else begin
          spare_busy_next[p] = 1'b1;
          spare_load_new[p]  = 1'b1;
        end
      end
      // Offer once the last link write of the pair has reached its bank.
      // This looks at the present state, which keeps the prepare decision
      // off the path, and a hand-over hides the old offer for the cycle.
      grant_valid_next[p] = offer_busy[p] & ~handover[p] & (pending[p][offer_parity[p]] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      offer_busy   <= '0;
      spare_busy   <= '0;
      grant_valid  <= '0;
      prep_parity  <= '0;
    end else begin
      offer_busy  <= offer_busy_next;
      spare_busy  <= spare_busy_next;
      grant_valid <= grant_valid_next;
      if (prep_fire) begin
        prep_parity[prep_port] <= ~prep_parity[prep_port];
      end
    end
  end

  always_ff @(posedge clk) begin
    offer_parity <= offer_parity_next;
  end

  // The pages of each port's offer, spare and last pair sit behind clock
  // gates of their own, so that they need no hold path.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_pairs
    logic offer_clk;
    logic spare_clk;
    logic last_clk;

    ipw_clock_gate u_offer_gate (
      .clk       (clk),
      .enable    (offer_load_new[p] | offer_load_spare[p]),
      .test_en   (scan_en),
      .gated_clk (offer_clk)
    );

    ipw_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (spare_load_new[p]),
      .test_en   (scan_en),
      .gated_clk (spare_clk)
    );

    ipw_clock_gate u_last_gate (
      .clk       (clk),
      .enable    (prep_fire & prep_onehot[p]),
      .test_en   (scan_en),
      .gated_clk (last_clk)
    );

    always_ff @(posedge offer_clk) begin
      grant_first[p]  <= offer_load_new[p] ? new_first : spare_first[p];
      grant_second[p] <= offer_load_new[p] ? new_second : spare_second[p];
    end

    always_ff @(posedge spare_clk) begin
      spare_first[p]  <= new_first;
      spare_second[p] <= new_second;
      spare_parity[p] <= prep_parity[p];
    end

    always_ff @(posedge last_clk) begin
      last_first[p]  <= new_first;
      last_second[p] <= new_second;
    end
  end

  // A close or a release starts a new chain, unless an offer is already
  // prepared: that pair then begins the new chain, and its link[N] is written.
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      chain_valid     <= '0;
      first_returned  <= '0;
      second_returned <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (prep_fire && prep_onehot[p]) begin
          chain_valid[p]     <= 1'b1;
          first_returned[p]  <= 1'b0;
          second_returned[p] <= 1'b0;
        end else begin
          if ((restart_q[p] || rel_taken[p]) && !offer_busy[p]) begin
            chain_valid[p] <= 1'b0;
          end
          if (first_back[p]) begin
            first_returned[p] <= 1'b1;
          end
          if (second_back[p]) begin
            second_returned[p] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
