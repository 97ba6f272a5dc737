// Two buffer banks of one pair with their write and read scheduling.
// The write register from the slot allocator owns its bank for the cycle,
// and one read a cycle issues to a bank that is not being written, taking
// the older of the two bank queue heads. Reads carry a tag in request order
// and may issue only within four tags of the oldest one still out, so each
// lands in its own data slot and leaves in tag order.
module bank_pair (
  input  logic         clk,
  input  logic         rst_n,

  // write register
  input  logic         write_valid,
  input  logic [8:0]   write_addr,
  input  logic [255:0] write_data,

  // read requests and returns
  input  logic         request_valid,
  input  logic [8:0]   request_addr,
  output logic         room_for_one,
  output logic         room_for_two,
  output logic         return_valid,
  output logic [255:0] return_data
);

  localparam int OUTSTANDING = 8;
  localparam int SLOTS       = 4;
  localparam int TAG_W       = 4;
  localparam int SLOT_W      = $clog2(SLOTS);

  logic [TAG_W-1:0] next_tag;
  logic [TAG_W-1:0] head_tag;
  logic [3:0]   outstanding;
  logic [3:0]   outstanding_next;

  logic [1:0]   queue_push;
  logic [1:0]   queue_pop;
  logic [TAG_W+7:0] queue_head [2];
  logic [$clog2(OUTSTANDING+1)-1:0] queue_count [2];
  logic [1:0]   queue_busy;

  logic [1:0]   candidate_valid;
  logic [7:0]   candidate_row [2];
  logic [TAG_W-1:0] candidate_tag [2];
  logic [1:0]   bank_written;
  logic [1:0]   eligible;
  logic         issue;
  logic         issue_bank;
  logic         request_issued;

  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];

  logic         read_valid_q;
  logic         read_bank_q;
  logic [TAG_W-1:0] read_tag_q;

  logic [255:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic         return_load;

  // read queue per bank
  for (genvar b = 0; b < 2; b++) begin : gen_queue
    shift_fifo #(
      .WIDTH (TAG_W + 8),
      .DEPTH (OUTSTANDING)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (queue_push[b]),
      .push_data ({next_tag, request_addr[7:0]}),
      .pop       (queue_pop[b]),
      .head      (queue_head[b]),
      .not_empty (queue_busy[b]),
      .count     (queue_count[b])
    );
  end

  // issue candidates
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (queue_busy[b]) begin
        candidate_valid[b] = 1'b1;
        candidate_row[b]   = queue_head[b][7:0];
        candidate_tag[b]   = queue_head[b][TAG_W+7:8];
      end else begin
        candidate_valid[b] = request_valid & (request_addr[8] == 1'(b));
        candidate_row[b]   = request_addr[7:0];
        candidate_tag[b]   = next_tag;
      end
      bank_written[b] = write_valid & (write_addr[8] == 1'(b));
      eligible[b]     = candidate_valid[b] & ~bank_written[b] & ((candidate_tag[b] - head_tag) < TAG_W'(SLOTS));
    end
  end

  // the older eligible head goes first
  always_comb begin
    issue = |eligible;
    if (eligible == 2'b11) begin
      issue_bank = (candidate_tag[1] - head_tag) < (candidate_tag[0] - head_tag);
    end else begin
      issue_bank = eligible[1];
    end
    request_issued = issue & (~queue_busy[issue_bank]) & request_valid & (request_addr[8] == issue_bank);
  end

  always_comb begin
    queue_pop = '0;
    queue_pop[issue_bank] = issue & (queue_busy[issue_bank]);
    queue_push = '0;
    queue_push[request_addr[8]] = request_valid & ~request_issued;
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_write[b]  = bank_written[b];
    assign bank_enable[b] = bank_written[b] | (issue & (issue_bank == 1'(b)));
    assign bank_addr[b]   = bank_written[b] ? write_addr[7:0] : candidate_row[b];

    ipw_bank_ram u_bank (
      .clk   (clk),
      .enable(bank_enable[b]),
      .write (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag     <= '0;
      head_tag     <= '0;
      outstanding  <= '0;
      read_valid_q <= 1'b0;
    end else begin
      next_tag     <= next_tag + TAG_W'(request_valid);
      head_tag     <= head_tag + TAG_W'(return_load);
      outstanding  <= outstanding_next;
      read_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= issue_bank;
    read_tag_q  <= candidate_tag[issue_bank];
  end

  assign outstanding_next = outstanding + 4'(request_valid) - 4'(return_load);
  assign room_for_one     = outstanding_next < 4'(OUTSTANDING);
  assign room_for_two     = outstanding_next < 4'(OUTSTANDING - 1);

  // data slots, one per tag in the window
  assign return_load = slot_valid[head_tag[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (read_valid_q && read_tag_q[SLOT_W-1:0] == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (return_load && head_tag[SLOT_W-1:0] == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      slot_data[read_tag_q[SLOT_W-1:0]] <= read_bank_q ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_load;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= slot_data[head_tag[SLOT_W-1:0]];
  end

endmodule
