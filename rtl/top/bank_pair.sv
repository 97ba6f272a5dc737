// Two buffer banks of one pair, with read scheduling and in-order return.
// Reads wait in a queue per bank, and each bank that the write register leaves
// idle issues its queue head, so both banks can read in one cycle. Each read
// lands in one of six data slots, which are also the pair's output register,
// and issues only if its slot is free when its data arrives. The banks hold
// every word inverted, so that the write register and the read channel's
// output register drive banks and pins from their flops' inverting outputs.
module bank_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write register
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,

  // requests from the read channel
  input  logic         request_valid,
  input  logic [8:0]   request_addr,
  output logic [1:0]   issued,

  // return, in request order, inverted
  output logic         return_valid,
  output logic [255:0] return_data_n
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (!rst_n),
    .checking (checking)
  );

  // While one bank is written for several cycles in a row, the other reads
  // ahead into the slots. Six slots cover the runs of writes to one bank
  // that 512 B pages bring (eight writes in about eleven cycles).
  localparam int SLOTS   = 6;
  localparam int DEPTH   = 6;
  localparam int TAGS    = 18;
  localparam int TAG_W   = $clog2(TAGS);
  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int WINDOW  = SLOTS + 2;
  localparam int ENTRY_W = TAG_W + 8;

  // Tags count modulo 18, a multiple of the slot count above the 16 reads
  // that can be queued or in flight at once (the read channel's ten credits
  // and six in slots), so a tag also names its slot. Each queue holds six
  // for the extra credit a bank has there.
  function automatic logic [TAG_W-1:0] tag_after(input logic [TAG_W-1:0] tag);
    return (tag == TAG_W'(TAGS - 1)) ? '0 : tag + 1'b1;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_of(input logic [TAG_W-1:0] tag);
    return SLOT_W'(tag % TAG_W'(SLOTS));
  endfunction

  function automatic logic [SLOT_W-1:0] slot_after(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [TAG_W-1:0]   next_tag;
  logic [SLOT_W-1:0]  head_slot;

  logic [1:0]         queue_push;
  logic [1:0]         queue_busy;
  logic [ENTRY_W-1:0] queue_head [2];
  logic [TAG_W-1:0]   near_tag [WINDOW];
  logic [WINDOW-1:0]  window_open;
  logic [1:0]         issue;

  logic [1:0]         bank_enable;
  logic [7:0]         bank_addr [2];
  logic [255:0]       bank_rdata [2];

  logic [1:0]         read_valid_q;
  logic [SLOT_W-1:0]  read_slot_q [2];

  logic [SLOTS-1:0][255:0] slot_data;  // packed: one register a slot, each under its own clock gate
  logic [SLOTS-1:0]   slot_load;
  logic [SLOTS-1:0]   slot_from_one;
  logic [SLOTS-1:0]   slot_clk;
  logic [SLOTS-1:0]   slot_valid;
  logic [SLOTS-1:0]   head_select [4];
  logic               head_ready;
  logic               second_ready;

  // read queue per bank, a ring whose entries have clock gates of their own
  for (genvar b = 0; b < 2; b++) begin : gen_queue
    // packed: each entry is a register of its own under its own clock gate
    logic [DEPTH-1:0][ENTRY_W-1:0] entry;
    logic [2:0]         write_ptr;
    logic [2:0]         read_ptr;
    logic [2:0]         count;

    assign queue_push[b] = request_valid & (request_addr[8] == 1'(b));

    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      logic entry_clk;

      ipw_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (queue_push[b] & (write_ptr == 3'(i))),
        .test_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[i] <= {next_tag, request_addr[7:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (queue_push[b]) begin
          write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
        end
        if (issue[b]) begin
          read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
        end
        count <= count + 3'(queue_push[b]) - 3'(issue[b]);
      end
    end

    assign queue_busy[b] = count != 3'd0;
    assign queue_head[b] = entry[read_ptr];

    // the read channel's credits keep each queue within its depth
    always_ff @(posedge clk) begin
      if (checking && rst_n) begin
        assert (!(queue_push[b] && count == 3'(DEPTH) && !issue[b]))
          else $error("bank_pair: read queue overflow");
      end
    end
  end

  // Slots free by the capture edge: the head leaves now if it is ready, and
  // the one after it leaves next cycle if it is ready too.
  assign head_ready   = slot_valid[head_slot];
  assign second_ready = slot_valid[slot_after(head_slot)];

  // A read may issue when its tag is one of the next few after the head.
  // The tags of that window are registers that shift as the head leaves, so
  // the queue head only meets equality compares with flops on its way to
  // the bank enable.
  assign window_open = {head_ready & second_ready, head_ready, {SLOTS{1'b1}}};

  for (genvar b = 0; b < 2; b++) begin : gen_issue
    logic [WINDOW-1:0] near;

    for (genvar j = 0; j < WINDOW; j++) begin : gen_near
      assign near[j] = queue_head[b][ENTRY_W-1 -: TAG_W] == near_tag[j];
    end

    assign issue[b] = queue_busy[b] & ~write_bank[b] & ((near & window_open) != '0);
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    assign bank_enable[b] = write_bank[b] | issue[b];
    assign bank_addr[b]   = write_bank[b] ? write_row : queue_head[b][7:0];

    ipw_bank_ram u_bank (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (write_bank[b]),
      .addr   (bank_addr[b]),
      .wdata  (~write_data),
      .rdata  (bank_rdata[b])
    );
  end

  // tags and slots in request order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag  <= '0;
      head_slot <= '0;
      for (int j = 0; j < WINDOW; j++) begin
        near_tag[j] <= TAG_W'(j);
      end
    end else begin
      if (request_valid) begin
        next_tag <= tag_after(next_tag);
      end
      if (head_ready) begin
        head_slot <= slot_after(head_slot);
        for (int j = 0; j < WINDOW - 1; j++) begin
          near_tag[j] <= near_tag[j + 1];
        end
        near_tag[WINDOW - 1] <= tag_after(near_tag[WINDOW - 1]);
      end
    end
  end

  // Reads in flight. The same flops return the read channel's credits, so
  // that they stay beside the issue logic and the wire to the east edge
  // starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= issue;
    end
  end

  assign issued = read_valid_q;

  always_ff @(posedge clk) begin
    read_slot_q[0] <= slot_of(queue_head[0][ENTRY_W-1 -: TAG_W]);
    read_slot_q[1] <= slot_of(queue_head[1][ENTRY_W-1 -: TAG_W]);
  end

  // data slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_load[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (head_ready && head_slot == SLOT_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Each slot has a clock gate of its own, so its flops need no hold path.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    assign slot_load[s]     = (read_valid_q[0] && read_slot_q[0] == SLOT_W'(s)) || (read_valid_q[1] && read_slot_q[1] == SLOT_W'(s));
    assign slot_from_one[s] = ~(read_valid_q[0] && read_slot_q[0] == SLOT_W'(s));

    ipw_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .test_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      slot_data[s] <= slot_from_one[s] ? bank_rdata[1] : bank_rdata[0];
    end
  end

  // The return mux is steered by four copies of the head slot, one-hot, so
  // that its select takes nothing from the wire to the east edge.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n) begin
        head_select[g] <= SLOTS'(1);
      end else if (head_ready) begin
        head_select[g] <= {head_select[g][SLOTS-2:0], head_select[g][SLOTS-1]};
      end
    end
  end

  always_comb begin
    return_data_n = '0;
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < SLOTS; s++) begin
        return_data_n[64*g +: 64] = return_data_n[64*g +: 64] | ({64{head_select[g][s]}} & slot_data[s][64*g +: 64]);
      end
    end
  end

  assign return_valid = head_ready;

  // a slot is never taken twice
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      for (int b = 0; b < 2; b++) begin
        if (read_valid_q[b]) begin
          assert (!slot_valid[read_slot_q[b]] || (head_ready && head_slot == read_slot_q[b]))
            else $error("bank_pair: read data into a slot still in use");
        end
      end
    end
  end

endmodule
