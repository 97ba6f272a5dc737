// Page link banks with their write queues and the link read port.
// Link writes from the page manager queue per bank and drain whenever the
// read leaves their bank free. The head read issues at once, so the port
// takes a read every cycle, but it yields one cycle to a bank whose queue
// holds two writes or more, and two cycles to one that holds three, because
// the page manager makes no pair while a queue it needs is that full. With
// 512 B pages every link lies in bank 0, so there it yields up to two cycles
// to any queued write. A read of an entry
// that still has a write queued gets that write's data, so every write
// still goes first.
module link_store
  import ipw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               page_512,

  // writes: link[page] = data, with a tag that comes back once written
  input  logic [2:0]         write_valid,
  input  logic [PAGE_W-1:0]  write_page [3],
  input  logic [LINK_W-1:0]  write_data [3],
  input  logic [3:0]         write_tag,
  output logic [2:0]         queue_count [4],
  output logic [3:0]         done_valid,
  output logic [3:0]         done_tag [4],

  // read port
  input  logic [PAGE_W-1:0]  lnk_addr,
  input  logic               lnk_addr_valid,
  output logic               lnk_addr_ready,
  output logic [LINK_W-1:0]  lnk_data,
  output logic               lnk_data_valid
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 4 + 8 + LINK_W;
  localparam int ROW_LSB = LINK_W;
  localparam int ROW_MSB = LINK_W + 7;

  logic [2:0]         push_valid [4];
  logic [ENTRY_W-1:0] push_data [3];
  logic [3:0]         write_issue;
  logic [ENTRY_W-1:0] queue_entry [4][DEPTH];
  logic [ENTRY_W-1:0] queue_head [4];
  logic [1:0]         queue_age [4][DEPTH];
  logic [DEPTH-1:0]   queue_valid [4];
  logic [1:0]         forward_age;
  logic [3:0]         bank_match;
  logic [LINK_W-1:0]  bank_forward [4];
  logic [PAGE_W-1:0]  read_behind;

  logic [PAGE_W-1:0]  addr_q;
  logic               valid_q;
  logic               ready_d;
  logic               arrive;
  logic [PAGE_W-1:0]  read_head;
  logic [PAGE_W-1:0]  read_next;
  logic               read_valid;
  logic [1:0]         read_count;
  logic [1:0]         read_count_next;
  logic               head_empty;
  logic               read_issue;
  logic               read_yield;
  logic [1:0]         read_wait;
  logic [1:0]         read_bank;
  logic [7:0]         read_row;
  logic               read_same_entry;
  logic [LINK_W-1:0]  read_forward;
  logic               read_forward_q;
  logic [LINK_W-1:0]  read_forward_data;
  logic               read_valid_q;
  logic [1:0]         read_bank_q;

  logic [3:0]         bank_enable;
  logic [7:0]         bank_addr [4];
  logic [31:0]        bank_wdata [4];
  logic [31:0]        bank_rdata [4];

  // write queues
  for (genvar i = 0; i < 3; i++) begin : gen_push
    assign push_data[i] = {write_tag, write_page[i][9:2], write_data[i]};
  end

  for (genvar b = 0; b < 4; b++) begin : gen_queue
    for (genvar i = 0; i < 3; i++) begin : gen_valid
      assign push_valid[b][i] = write_valid[i] & (write_page[i][1:0] == 2'(b));
    end

    link_queue #(
      .WIDTH (ENTRY_W),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (push_valid[b]),
      .push_data  (push_data),
      .pop         (write_issue[b]),
      .head        (queue_head[b]),
      .entry       (queue_entry[b]),
      .entry_age   (queue_age[b]),
      .entry_valid (queue_valid[b]),
      .count       (queue_count[b])
    );
  end

  // pin registers
  always_ff @(posedge clk) begin
    addr_q  <= lnk_addr;
    valid_q <= lnk_addr_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_d <= 1'b0;
    end else begin
      ready_d <= lnk_addr_ready;
    end
  end

  assign arrive = valid_q & ready_d;

  // read queue
  // A request taken at the last edge waits in the pin register as the tail,
  // and issues from there when the head register is empty, so it can issue
  // in the cycle after it was taken.
  assign read_next       = head_empty ? addr_q : read_head;
  assign read_valid      = ~head_empty | arrive;
  assign read_count_next = read_count + 2'(arrive) - 2'(read_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      head_empty <= 1'b1;
    end else begin
      read_count <= read_count_next;
      head_empty <= read_count_next == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_count == 2'd0 || (read_count == 2'd1 && read_issue)) begin
      read_head <= addr_q;
    end else if (read_issue) begin
      read_head <= read_behind;
    end
    if ((read_count == 2'd1 && !read_issue) || (read_count == 2'd2 && read_issue)) begin
      read_behind <= addr_q;
    end
  end

  // The request on the pins now may still arrive, so we count it while the
  // ready is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_addr_ready <= 1'b0;
    end else begin
      lnk_addr_ready <= (read_count_next + 2'(lnk_addr_ready)) <= 2'd1;
    end
  end

  // bank arbitration
  always_comb begin
    read_bank       = read_next[1:0];
    read_row        = read_next[9:2];
    // The newest queued write to the entry wins. Every queue is compared
    // at once, and the head's bank picks the result.
    read_same_entry = 1'b0;
    read_forward    = '0;
    for (int b = 0; b < 4; b++) begin
      bank_match[b] = 1'b0;
      bank_forward[b] = '0;
      forward_age     = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_valid[b][i] && queue_entry[b][i][ROW_MSB:ROW_LSB] == read_row &&
            (!bank_match[b] || queue_age[b][i] > forward_age)) begin
          bank_match[b]   = 1'b1;
          bank_forward[b] = queue_entry[b][i][LINK_W-1:0];
          forward_age     = queue_age[b][i];
        end
      end
      if (read_bank == 2'(b)) begin
        read_same_entry = bank_match[b];
        read_forward    = bank_forward[b];
      end
    end
    read_yield   = (queue_count[read_bank] >= (page_512 ? 3'd1 : 3'd2)) & ~read_same_entry &
                   (read_wait < ((page_512 || queue_count[read_bank] >= 3'd3) ? 2'd2 : 2'd1));
    read_issue   = read_valid & ~read_yield;
    for (int b = 0; b < 4; b++) begin
      write_issue[b] = (queue_count[b] != 3'd0) & ~(read_issue & ~read_same_entry & (read_bank == 2'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_issue) begin
      read_wait <= '0;
    end else if (read_valid) begin
      read_wait <= read_wait + 2'd1;
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_enable[b] = write_issue[b] | (read_issue & ~read_same_entry & (read_bank == 2'(b)));
    assign bank_addr[b]   = write_issue[b] ? queue_head[b][ROW_MSB:ROW_LSB] : read_row;
    assign done_valid[b]  = write_issue[b];
    assign done_tag[b]    = queue_head[b][ENTRY_W-1:ROW_MSB+1];
    assign bank_wdata[b]  = {{(32 - LINK_W){1'b0}}, queue_head[b][LINK_W-1:0]};

    ipw_list_ram u_link (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (write_issue[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata[b]),
      .rdata  (bank_rdata[b])
    );
  end

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q   <= 1'b0;
      lnk_data_valid <= 1'b0;
    end else begin
      read_valid_q   <= read_issue;
      lnk_data_valid <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q      <= read_bank;
    read_forward_q   <= read_same_entry;
    read_forward_data <= read_forward;
    if (read_valid_q) begin
      lnk_data <= read_forward_q ? read_forward_data : bank_rdata[read_bank_q][LINK_W-1:0];
    end
  end

endmodule
