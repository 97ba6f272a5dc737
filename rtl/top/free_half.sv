// One half of the free page list, kept as two lists so that the page
// manager chooses the link bank of each page it takes: list s holds the
// half's pages with P[1] = s (P[3] = s with 512 B pages). Each list pops
// from a flop queue, which fills from a counter walking its pages once after
// a rebuild and later from the list's own 128 words of the SRAM, two pages a
// word, used as a stack. The lists share the SRAM's one access a cycle.
module free_half
  import ipw_pkg::*;
#(
  parameter logic HALF = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init,
  input  logic              page_512,

  input  logic [1:0]        push_valid,
  input  logic [PAGE_W-1:0] push_page [2],
  input  logic              pick,
  input  logic              pop,
  output logic              head_valid,
  output logic [PAGE_W-1:0] head_page,
  output logic              head_list,
  output logic              near_full
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (!rst_n),
    .checking (checking)
  );

  localparam int ENTRIES     = 12;
  localparam int FILL_LEVEL  = 3;
  localparam int SPILL_LEVEL = 6;
  localparam int FULL_LEVEL  = 7;

  logic [PAGE_W-1:0] entry [2][ENTRIES];
  logic [1:0]        pop_q;
  logic [3:0]        count [2];
  logic [8:0]        fresh_index [2];
  logic [7:0]        stack_ptr [2];
  logic [1:0]        read_pending;

  logic [1:0]        fresh_left;
  logic [1:0]        fill_fresh;
  logic [1:0]        read_want;
  logic [1:0]        spill_want;
  logic [1:0]        fill_read;
  logic [1:0]        spill;
  logic [3:0]        level [2];
  logic [3:0]        kept [2];
  logic [2:0]        in_count [2];
  logic [1:0]        push [2];
  logic [PAGE_W-1:0] fill_page [2][2];
  logic [PAGE_W-1:0] incoming [2][4];
  logic [3:0]        count_next [2];
  logic [1:0]        head_next;
  logic [PAGE_W-1:0] list_head [2];

  logic              ram_enable;
  logic              ram_write;
  logic [7:0]        ram_addr;
  logic [31:0]       ram_wdata;
  logic [31:0]       ram_rdata;

  function automatic logic list_of(input logic [PAGE_W-1:0] page, input logic big_pages);
    return big_pages ? page[3] : page[1];
  endfunction

  // fresh pages of one list, in page order
  function automatic logic [PAGE_W-1:0] fresh_page(input logic [8:0] index, input logic list,
                                                    input logic big_pages);
    if (big_pages) begin
      return {index[5:0], list, HALF, 2'b00};
    end
    return {index[7:0], list, HALF};
  endfunction

  // SRAM schedule
  // A spill goes ahead of a fill, and the fuller list spills first, to
  // bound both queues while returns arrive two a cycle. A list whose fill
  // waits can run dry, and the page manager then takes the other one.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      level[s]      = count[s] + (read_pending[s] ? 4'd2 : 4'd0);
      fresh_left[s] = fresh_index[s] < (page_512 ? 9'd64 : 9'd256);
      fill_fresh[s] = fresh_left[s] & (level[s] <= 4'(FILL_LEVEL));
      read_want[s]  = ~fresh_left[s] & (stack_ptr[s] != 8'd0) & (level[s] <= 4'(FILL_LEVEL));
      spill_want[s] = count[s] >= 4'(SPILL_LEVEL);
    end

    spill[0]     = spill_want[0] & (~spill_want[1] | (count[0] >= count[1]));
    spill[1]     = spill_want[1] & ~spill[0];
    fill_read[0] = read_want[0] & (spill == 2'b00) & (~read_want[1] | (level[0] <= level[1]));
    fill_read[1] = read_want[1] & (spill == 2'b00) & ~fill_read[0];

    ram_enable = (fill_read != 2'b00) | (spill != 2'b00);
    ram_write  = spill != 2'b00;
    if (spill[1]) begin
      ram_addr = {1'b1, stack_ptr[1][6:0]};
    end else if (spill[0]) begin
      ram_addr = {1'b0, stack_ptr[0][6:0]};
    end else if (fill_read[1]) begin
      ram_addr = {1'b1, 7'(stack_ptr[1] - 8'd1)};
    end else begin
      ram_addr = {1'b0, 7'(stack_ptr[0] - 8'd1)};
    end
    ram_wdata = spill[1] ? {12'd0, entry[1][count[1] - 4'd1], entry[1][count[1] - 4'd2]} :
                           {12'd0, entry[0][count[0] - 4'd1], entry[0][count[0] - 4'd2]};
  end

  ipw_list_ram u_list (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // queues: pops leave from the head, spills from the tail, and pushes and
  // fills join at the tail
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 2; i++) begin
        push[s][i] = push_valid[i] & (list_of(push_page[i], page_512) == 1'(s));
      end

      if (read_pending[s]) begin
        fill_page[s][0] = ram_rdata[PAGE_W-1:0];
        fill_page[s][1] = ram_rdata[2*PAGE_W-1:PAGE_W];
      end else begin
        fill_page[s][0] = fresh_page(fresh_index[s], 1'(s), page_512);
        fill_page[s][1] = fresh_page(fresh_index[s] + 9'd1, 1'(s), page_512);
      end

      kept[s]        = count[s] - 4'(pop_q[s]) - (spill[s] ? 4'd2 : 4'd0);
      incoming[s][0] = push[s][0] ? push_page[0] : push_page[1];
      incoming[s][1] = push_page[1];
      incoming[s][2] = fill_page[s][0];
      incoming[s][3] = fill_page[s][1];
      in_count[s]    = 3'(push[s][0]) + 3'(push[s][1]);
      if (in_count[s] == 3'd0) begin
        incoming[s][0] = fill_page[s][0];
        incoming[s][1] = fill_page[s][1];
      end else if (in_count[s] == 3'd1) begin
        incoming[s][1] = fill_page[s][0];
        incoming[s][2] = fill_page[s][1];
      end
      if (read_pending[s] || fill_fresh[s]) begin
        in_count[s] = in_count[s] + 3'd2;
      end
      count_next[s] = kept[s] + 4'(in_count[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (4'(i) < kept[s]) begin
          if (i + 1 < ENTRIES) begin
            entry[s][i] <= pop_q[s] ? entry[s][i + 1] : entry[s][i];
          end
        end else if (4'(i) - kept[s] < 4'(in_count[s])) begin
          entry[s][i] <= incoming[s][2'(4'(i) - kept[s])];
        end
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n || init) begin
        count[s]        <= '0;
        fresh_index[s]  <= '0;
        stack_ptr[s]    <= '0;
        read_pending[s] <= 1'b0;
      end else begin
        count[s]        <= count_next[s];
        read_pending[s] <= fill_read[s];
        if (fill_fresh[s]) begin
          fresh_index[s] <= fresh_index[s] + 9'd2;
        end
        if (spill[s]) begin
          stack_ptr[s] <= stack_ptr[s] + 8'd1;
        end else if (fill_read[s]) begin
          stack_ptr[s] <= stack_ptr[s] - 8'd1;
        end
      end
    end
  end

  // The list for the next cycle is settled a cycle ahead: the one asked
  // for if it will have a page then, else the other. The head's valid and
  // list then come from flops, and so do the page's two low bits, which
  // give the link bank. A pop is registered before it shifts its queue, and
  // the head skips the popped page meanwhile.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      head_next[s] = count_next[s] > 4'(pop & (head_list == 1'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      pop_q      <= '0;
      head_valid <= 1'b0;
      head_list  <= 1'b0;
    end else begin
      pop_q      <= {pop & head_list, pop & ~head_list};
      head_valid <= head_next != 2'b00;
      head_list  <= head_next[pick] ? pick : ~pick;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      list_head[s] = pop_q[s] ? entry[s][1] : entry[s][0];
    end
    head_page = list_head[head_list];
    head_page[1:0] = page_512 ? 2'b00 : {head_list, HALF};
  end

  assign near_full = (count[0] >= 4'(FULL_LEVEL)) | (count[1] >= 4'(FULL_LEVEL));

  always_ff @(posedge clk) begin
    if (checking && rst_n && !init) begin
      for (int s = 0; s < 2; s++) begin
        assert (4'(kept[s]) + 4'(in_count[s]) <= 4'(ENTRIES))
          else $error("free_half: queue overflow");
        assert (!(pop_q[s] && count[s] == 4'd0))
          else $error("free_half: pop from an empty queue");
      end
      assert (head_valid == ((count[0] > 4'(pop_q[0])) | (count[1] > 4'(pop_q[1]))))
        else $error("free_half: head valid out of step");
      assert (!head_valid || count[head_list] > 4'(pop_q[head_list]))
        else $error("free_half: head taken from an empty list");
      assert (!pop || list_head[head_list][1:0] == (page_512 ? 2'b00 : {head_list, HALF}))
        else $error("free_half: page taken from the wrong list");
    end
  end

endmodule
