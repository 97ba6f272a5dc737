// Descriptor collector.
// Each port's descriptors land in a two-entry queue straight from the port's
// output flops, against a ready that the collector sends through a register
// beside the port and takes back as credits. Slot s of the output serves
// ports s and s + 4 in turn. Words pass through a two-word stage to a pair
// of output words that take turns at the pins. desc_ready moves only the
// read side of the pair, and a word is refilled the cycle after it was seen
// empty, so the ready reaches a few flops rather than the whole output.
module desc_collect
  import ipw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // ports
  input  logic [NUM_PORTS-1:0]                   in_valid,
  input  logic [NUM_PORTS-1:0][PORT_DESC_W-1:0]  in_data,
  output logic [NUM_PORTS-1:0]                   send_ready,
  output logic [NUM_PORTS-1:0]                   close_seen,

  // pins
  output logic [DATA_W-1:0]                      desc_data,
  output logic                                   desc_valid,
  input  logic                                   desc_ready
);

  localparam int DEPTH  = 2;
  localparam int COPIES = 8;
  localparam int SLOT_W = PORT_DESC_W + 2;
  localparam int CLOSE  = DESC_CLOSE - DESC_SEQ_LSB;

  // Packed, so that each entry stays a register of its own under its own
  // clock gate rather than one array with several write clocks.
  logic [NUM_PORTS-1:0][DEPTH-1:0][PORT_DESC_W-1:0] entry;
  logic [NUM_PORTS-1:0]     valid_q;
  logic [NUM_PORTS-1:0]     ready_copy;
  logic [NUM_PORTS-1:0]     ready_copy_d;
  logic [NUM_PORTS-1:0]     commit;
  logic [NUM_PORTS-1:0]     refund;
  logic [NUM_PORTS-1:0]     write_ptr;
  logic [NUM_PORTS-1:0]     write_pos;
  logic [NUM_PORTS-1:0]     read_ptr;
  logic [1:0]               count [NUM_PORTS];
  logic [1:0]               used [NUM_PORTS];
  logic [1:0]               used_left [NUM_PORTS];
  logic [NUM_PORTS-1:0]     has;
  logic [PORT_DESC_W-1:0]   head [NUM_PORTS];
  logic [NUM_PORTS-1:0]     pop;

  logic [3:0]               turn;
  logic [3:0]               pick_valid;
  logic [3:0]               pick_high;
  logic                     pick_any;
  logic [SLOT_W-1:0]        pick_slot [4];
  logic                     room;
  logic                     accept_d;
  logic                     moved;
  logic                     first_valid;
  logic                     second_valid;
  logic [1:0]               stage_valid;
  logic [1:0][3:0][SLOT_W-1:0] stage_slot;
  logic [1:0]               stage_load;
  logic [1:0]               stage_clk;
  logic                     next_valid;
  logic [SLOT_W-1:0]        next_slot [4];
  logic [1:0]               word_full;
  logic [SLOT_W-1:0]        word_slot [2][4];
  logic                     read_sel;
  logic [COPIES-1:0]        read_copy;
  logic                     write_sel;
  logic                     accept;
  logic                     fill;
  logic                     take;
  logic [1:0]               full_next;
  logic                     read_next;

  // port queues
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    // A ready the port saw a cycle ago either brought a descriptor, which
    // then stays, or comes back as a credit.
    assign commit[p]    = ready_copy_d[p] & valid_q[p];
    assign refund[p]    = ready_copy_d[p] & ~valid_q[p];
    assign write_pos[p] = write_ptr[p] ^ commit[p];
    assign used_left[p] = used[p] - 2'(refund[p]) - 2'(pop[p]);
    assign has[p]       = count[p] != 2'd0;
    assign head[p]      = entry[p][read_ptr[p]];

    // The entry at the write position takes whatever the port shows while
    // the port sees ready. Each entry has a clock gate of its own.
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      logic entry_clk;

      ipw_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (ready_copy[p] & (write_pos[p] == 1'(i))),
        .test_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry[p][i] <= in_data[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[p]      <= 1'b0;
        send_ready[p]   <= 1'b0;
        ready_copy[p]   <= 1'b0;
        ready_copy_d[p] <= 1'b0;
        write_ptr[p]    <= 1'b0;
        read_ptr[p]     <= 1'b0;
        count[p]        <= '0;
        used[p]         <= '0;
        close_seen[p]   <= 1'b0;
      end else begin
        valid_q[p]      <= in_valid[p];
        send_ready[p]   <= used_left[p] < 2'(DEPTH);
        ready_copy[p]   <= send_ready[p];
        ready_copy_d[p] <= ready_copy[p];
        write_ptr[p]    <= write_pos[p];
        read_ptr[p]     <= read_ptr[p] ^ pop[p];
        count[p]        <= count[p] + 2'(commit[p]) - 2'(pop[p]);
        used[p]         <= used_left[p] + 2'(used_left[p] < 2'(DEPTH));
        close_seen[p]   <= commit[p] & entry[p][write_ptr[p]][CLOSE];
      end
    end
  end

  // round robin between the two ports of each slot
  for (genvar k = 0; k < 4; k++) begin : gen_pick
    assign pick_valid[k] = has[k] | has[k + 4];
    assign pick_high[k]  = has[k + 4] & (~has[k] | turn[k]);
    assign pick_slot[k]  = {pick_high[k] ? head[k + 4] : head[k], pick_high[k], pick_valid[k]};
    assign pop[k]        = room & has[k] & ~pick_high[k];
    assign pop[k + 4]    = room & pick_high[k];
  end

  assign pick_any = |pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (room) begin
      for (int k = 0; k < 4; k++) begin
        if (pick_valid[k]) begin
          turn[k] <= ~pick_high[k];
        end
      end
    end
  end

  // The stage learns a cycle late whether the pair took its offer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_d <= 1'b0;
    end else begin
      accept_d <= accept;
    end
  end

  // stage
  // Stage word 0 always holds the word that was offered to the output pair
  // at the last edge. Once we see that the pair took it, it leaves the stage
  // and word 1 moves up in the same cycle.
  assign moved        = accept_d & stage_valid[0];
  assign first_valid  = moved ? stage_valid[1] : stage_valid[0];
  assign second_valid = ~moved & stage_valid[1];
  assign room         = ~second_valid;
  assign next_valid   = first_valid | pick_any;

  for (genvar k = 0; k < 4; k++) begin : gen_next
    assign next_slot[k] = first_valid ? (moved ? stage_slot[1][k] : stage_slot[0][k]) : pick_slot[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {second_valid | (first_valid & pick_any), next_valid};
    end
  end

  assign stage_load[0] = (moved | ~stage_valid[0]) & next_valid;
  assign stage_load[1] = first_valid & ~second_valid & pick_any;

  for (genvar w = 0; w < 2; w++) begin : gen_stage
    ipw_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load[w]),
      .test_en   (scan_en),
      .gated_clk (stage_clk[w])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int k = 0; k < 4; k++) begin
      stage_slot[0][k] <= next_slot[k];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      stage_slot[1][k] <= pick_slot[k];
    end
  end

  // output pair
  // The word at write_sel takes the offer whenever it is empty, which is
  // known from registers alone. desc_ready only advances read_sel and clears
  // the shown word's flag, so it reaches a handful of flops beside the pin
  // instead of steering every bit of the output. A word taken at one edge
  // is refilled at the next, and the other word is shown meanwhile, so the
  // pair still moves a descriptor every cycle.
  assign accept    = ~word_full[write_sel];
  assign fill      = accept & next_valid;
  assign take      = desc_valid & desc_ready;
  assign read_next = read_sel ^ take;

  for (genvar w = 0; w < 2; w++) begin : gen_word
    assign full_next[w] = (word_full[w] & ~(take & (read_sel == 1'(w)))) | (fill & (write_sel == 1'(w)));

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (fill && write_sel == 1'(w)) begin
          word_slot[w][k] <= next_slot[k];
        end
      end
    end
  end

  // Each half slot has its own copy of the read select, so that no flop
  // drives the whole 240 um of descriptor pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full  <= '0;
      read_sel   <= 1'b0;
      read_copy  <= '0;
      write_sel  <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      word_full  <= full_next;
      read_sel   <= read_next;
      read_copy  <= {COPIES{read_next}};
      write_sel  <= write_sel ^ fill;
      desc_valid <= full_next[read_next];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_out
    logic [SLOT_W-1:0] shown;

    for (genvar b = 0; b < SLOT_W; b++) begin : gen_bit
      localparam int COPY = 2 * k + (b >= SLOT_W / 2 ? 1 : 0);

      assign shown[b] = read_copy[COPY] ? word_slot[1][k][b] : word_slot[0][k][b];
    end

    assign desc_data[64*k +: 64] = {{(64 - PORT_DESC_W - 4){1'b0}}, shown[SLOT_W-1:2],
                                    shown[1], 2'(k), shown[0]};
  end

endmodule
