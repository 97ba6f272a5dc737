// One half of the free page list.
// A few pages wait in a flop queue that the page manager pops from its
// head. After a list rebuild the queue fills from a counter that walks the
// half's pages once; later it fills from and spills to the list SRAM, two
// pages a word, which then works as a stack. One SRAM access a cycle. A pop
// is registered before it shifts the queue, and the head skips the popped
// page meanwhile.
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
  input  logic              pop,
  output logic              head_valid,
  output logic [PAGE_W-1:0] head_page,
  output logic              head_row_bit,
  output logic              near_full
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (!rst_n),
    .checking (checking)
  );

  localparam int ENTRIES    = 10;
  localparam int FILL_LEVEL = 3;
  localparam int SPILL_LEVEL = 6;
  localparam int FULL_LEVEL  = 7;

  logic [PAGE_W-1:0] entry [ENTRIES];
  logic              pop_q;
  logic [3:0]        count;
  logic [9:0]        fresh_index;
  logic              fresh_left;
  logic [8:0]        stack_ptr;
  logic              read_pending;

  logic              fill_fresh;
  logic              fill_read;
  logic              spill;
  logic [3:0]        level;
  logic [1:0]        out_count;
  logic [3:0]        kept;
  logic [2:0]        in_count;
  logic [PAGE_W-1:0] incoming [4];
  logic [PAGE_W-1:0] fill_page [2];
  logic [PAGE_W-1:0] spill_page [2];
  logic [1:0]        front_bit;

  logic              ram_enable;
  logic              ram_write;
  logic [7:0]        ram_addr;
  logic [31:0]       ram_rdata;

  // fresh pages of this half, in page order
  function automatic logic [PAGE_W-1:0] fresh_page(input logic [9:0] index, input logic big_pages);
    if (big_pages) begin
      return {index[6:0], HALF, 2'b00};
    end
    return {index[8:0], HALF};
  endfunction

  assign fresh_left = fresh_index < (page_512 ? 10'd128 : 10'd512);

  // SRAM schedule
  always_comb begin
    level      = count + (read_pending ? 4'd2 : 4'd0);
    fill_fresh = fresh_left & (level <= 4'(FILL_LEVEL));
    fill_read  = ~fresh_left & (stack_ptr != 9'd0) & (level <= 4'(FILL_LEVEL));
    spill      = ~fill_read & (count >= 4'(SPILL_LEVEL));
  end

  assign ram_enable = fill_read | spill;
  assign ram_write  = spill;
  assign ram_addr   = spill ? stack_ptr[7:0] : 8'(stack_ptr - 9'd1);

  ipw_list_ram u_list (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  ({12'd0, spill_page[1], spill_page[0]}),
    .rdata  (ram_rdata)
  );

  // queue: pops leave from the head, spills from the tail, and pushes and
  // fills join at the tail
  always_comb begin
    out_count     = 2'(pop_q) + (spill ? 2'd2 : 2'd0);
    kept          = count - 4'(out_count);
    spill_page[0] = entry[count - 4'd2];
    spill_page[1] = entry[count - 4'd1];

    if (read_pending) begin
      fill_page[0] = ram_rdata[PAGE_W-1:0];
      fill_page[1] = ram_rdata[2*PAGE_W-1:PAGE_W];
    end else begin
      fill_page[0] = fresh_page(fresh_index, page_512);
      fill_page[1] = fresh_page(fresh_index + 10'd1, page_512);
    end

    incoming[0] = push_valid[0] ? push_page[0] : push_page[1];
    incoming[1] = push_page[1];
    in_count    = 3'(push_valid[0]) + 3'(push_valid[1]);
    incoming[2] = fill_page[0];
    incoming[3] = fill_page[1];
    if (in_count == 3'd0) begin
      incoming[0] = fill_page[0];
      incoming[1] = fill_page[1];
    end else if (in_count == 3'd1) begin
      incoming[1] = fill_page[0];
      incoming[2] = fill_page[1];
    end
    if (read_pending || fill_fresh) begin
      in_count = in_count + 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (4'(i) < kept) begin
        if (i + 1 < ENTRIES) begin
          entry[i] <= pop_q ? entry[i + 1] : entry[i];
        end
      end else if (4'(i) - kept < 4'(in_count)) begin
        entry[i] <= incoming[2'(4'(i) - kept)];
      end
    end
  end

  // Bit 1 of the next head page, a cycle ahead, so that the page manager
  // knows the link bank of the page it takes without waiting for the head.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      front_bit[i] = entry[i][1];
      if (4'(i) < kept) begin
        front_bit[i] = pop_q ? entry[i + 1][1] : entry[i][1];
      end else if (4'(i) - kept < 4'(in_count)) begin
        front_bit[i] = incoming[2'(4'(i) - kept)][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_row_bit <= pop ? front_bit[1] : front_bit[0];
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      count        <= '0;
      fresh_index  <= '0;
      stack_ptr    <= '0;
      read_pending <= 1'b0;
    end else begin
      count        <= kept + 4'(in_count);
      read_pending <= fill_read;
      if (fill_fresh) begin
        fresh_index <= fresh_index + 10'd2;
      end
      if (spill) begin
        stack_ptr <= stack_ptr + 9'd1;
      end else if (fill_read) begin
        stack_ptr <= stack_ptr - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop;
    end
  end

  assign head_valid = count > 4'(pop_q);
  assign head_page  = pop_q ? entry[1] : entry[0];
  assign near_full  = count >= 4'(FULL_LEVEL);

  always_ff @(posedge clk) begin
    if (checking && rst_n && !init) begin
      assert (4'(kept) + 4'(in_count) <= 4'(ENTRIES))
        else $error("free_half: queue overflow");
      assert (!(pop_q && count == 4'd0))
        else $error("free_half: pop from an empty queue");
      assert (!head_valid || head_row_bit == head_page[1])
        else $error("free_half: head look-ahead out of step");
    end
  end

endmodule
