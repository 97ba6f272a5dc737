// Header copy of the first 128 B of every stored packet, realigned to byte 0.
// A header word takes lanes from the previous and the current beat around the
// packet's start lane, so up to two words finish in one beat. Words go into
// a queue, where they stay uncommitted until the packet is known
// to reach 64 B (a runt's words are discarded). With start lane 0 a word fills
// exactly at a beat end, and whether it is the last one is known only from
// the next beat, so the newest such word is held back until then.
module hdr_split
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // beat and its segments
  input  logic              beat_valid,
  input  logic [DATA_W-1:0] beat_data,
  input  logic [5:0]        keep_bytes,
  input  logic              a_end,
  input  logic              a_resolve,
  input  logic              a_runt,
  input  logic              b_admit,
  input  logic [1:0]        b_lane,
  input  logic [SEQ_W-1:0]  b_seq,
  output logic              hdr_room,

  // header output
  output logic              hdr_valid,
  output logic [DATA_W-1:0] hdr_data,
  output logic              hdr_last,
  output logic [4:0]        hdr_bytes,
  output logic [SEQ_W-1:0]  hdr_seq,
  input  logic              hdr_ready
);

  // Ten entries and the two output slots: a new packet reserves four while
  // the words of the two packets before it can still be queued at line
  // rate, and one entry stays free so that a full queue differs from an
  // empty one.
  localparam int QUEUE_DEPTH = 10;
  localparam int HEADER_RESERVE = 4;

  function automatic logic [3:0] advance(input logic [3:0] pointer, input logic [1:0] steps);
    logic [4:0] sum;
    sum = {1'b0, pointer} + {3'd0, steps};
    return (sum >= 5'(QUEUE_DEPTH)) ? 4'(sum - 5'(QUEUE_DEPTH)) : sum[3:0];
  endfunction

  function automatic logic [3:0] retreat(input logic [3:0] pointer);
    return (pointer == 4'd0) ? 4'(QUEUE_DEPTH - 1) : pointer - 4'd1;
  endfunction

  // packet whose header is being built
  logic             active;
  logic             resolved;
  logic [1:0]       word;
  logic [1:0]       lane;
  logic [SEQ_W-1:0] seq;
  logic [DATA_W-1:0] previous;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      previous <= beat_data;
    end
  end

  // words finished in this cycle
  logic       live;
  logic [5:0] lane_bytes;
  logic       pair_push;
  logic [4:0] pair_bytes;
  logic       pair_last;
  logic       cur_push_a;
  logic       cur_push_b;
  logic [4:0] cur_bytes;
  logic       cur_last;
  logic       fix_last;
  logic [5:0] pair_fill;

  assign live       = active && !a_runt;
  assign lane_bytes = {1'b0, lane, 3'b000};
  assign pair_fill  = (keep_bytes < lane_bytes) ? keep_bytes : lane_bytes;
  assign cur_push_b = b_admit && (b_lane == 2'd0);

  always_comb begin
    pair_push  = 1'b0;
    pair_bytes = 5'd31 - lane_bytes[4:0] + pair_fill[4:0];
    pair_last  = (word == 2'd3) || (a_end && (keep_bytes <= lane_bytes));
    cur_push_a = 1'b0;
    cur_bytes  = 5'(keep_bytes - lane_bytes - 6'd1);
    cur_last   = 1'b1;
    fix_last   = 1'b0;
    if (lane != 2'd0) begin
      pair_push  = live && ((keep_bytes >= lane_bytes) || a_end);
      cur_push_a = live && a_end && (keep_bytes > lane_bytes) && (word != 2'd3);
    end else begin
      cur_push_a = live && (keep_bytes != 6'd0);
      cur_last   = (word == 2'd3) || a_end;
      fix_last   = live && a_end && (keep_bytes == 6'd0);
    end
    if (cur_push_b) begin
      cur_bytes = 5'd31;
      cur_last  = 1'b0;
    end
  end

  // realigned words
  logic [1:0]        cur_lane;
  logic [DATA_W-1:0] pair_word;
  logic [DATA_W-1:0] cur_word;

  assign cur_lane = cur_push_b ? 2'd0 : lane;

  logic [2*DATA_W-1:0] window;

  assign window = {beat_data, previous};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] pair_source;
      logic [1:0] cur_source;
      pair_source = 3'(j) + {1'b0, lane};
      cur_source  = 2'(j) + cur_lane;
      pair_word[64*j +: 64] = window[64*pair_source +: 64];
      cur_word[64*j +: 64]  = beat_data[64*cur_source +: 64];
    end
  end

  // queue pointers
  logic [3:0] write_ptr;
  logic [3:0] commit_ptr;
  logic [3:0] read_ptr;
  logic [1:0] a_pushes;
  logic [1:0] push_count;
  logic [3:0] base;
  logic [3:0] a_end_ptr;
  logic [3:0] write_next;
  logic [3:0] commit_next;
  logic [3:0] used;
  logic       resolved_after;
  logic       hold_newest;

  assign a_pushes   = 2'(pair_push) + 2'(cur_push_a);
  assign push_count = a_pushes + 2'(cur_push_b);
  assign base       = a_runt ? commit_ptr : write_ptr;
  assign a_end_ptr  = advance(base, a_pushes);
  assign write_next = advance(a_end_ptr, {1'b0, cur_push_b});
  assign used       = (write_ptr >= read_ptr) ? (write_ptr - read_ptr) : (write_ptr + 4'(QUEUE_DEPTH) - read_ptr);
  assign hdr_room   = ({1'b0, used} + {3'd0, a_pushes}) <= 5'(QUEUE_DEPTH - HEADER_RESERVE - 1);

  assign resolved_after = resolved || a_resolve;
  assign hold_newest    = (lane == 2'd0) && !a_end && !(cur_push_a && cur_last);

  always_comb begin
    commit_next = commit_ptr;
    if (live && resolved_after) begin
      commit_next = hold_newest ? retreat(a_end_ptr) : a_end_ptr;
    end else if (!active && !a_runt) begin
      commit_next = a_end_ptr;
    end
  end

  // queue entries
  logic [DATA_W-1:0] entry_data  [QUEUE_DEPTH];
  logic              entry_last  [QUEUE_DEPTH];
  logic [4:0]        entry_bytes [QUEUE_DEPTH];
  logic [SEQ_W-1:0]  entry_seq   [QUEUE_DEPTH];
  logic [3:0]        slot0;
  logic [3:0]        slot1;
  logic [SEQ_W-1:0]  cur_seq;

  assign slot0   = base;
  assign slot1   = advance(base, 2'd1);
  assign cur_seq = cur_push_b ? b_seq : seq;

  always_ff @(posedge clk) begin
    if (push_count != 2'd0) begin
      if (pair_push) begin
        entry_data[slot0]  <= pair_word;
        entry_last[slot0]  <= pair_last;
        entry_bytes[slot0] <= pair_bytes;
        entry_seq[slot0]   <= seq;
      end else begin
        entry_data[slot0]  <= cur_word;
        entry_last[slot0]  <= cur_last;
        entry_bytes[slot0] <= cur_bytes;
        entry_seq[slot0]   <= cur_seq;
      end
    end
    if (push_count == 2'd2) begin
      entry_data[slot1]  <= cur_word;
      entry_last[slot1]  <= cur_last;
      entry_bytes[slot1] <= cur_bytes;
      entry_seq[slot1]   <= cur_seq;
    end
    if (fix_last) begin
      entry_last[retreat(write_ptr)] <= 1'b1;
    end
  end

  // header state
  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      resolved   <= 1'b0;
      word       <= '0;
      lane       <= '0;
      seq        <= '0;
      write_ptr  <= '0;
      commit_ptr <= '0;
    end else begin
      write_ptr  <= write_next;
      commit_ptr <= commit_next;
      if (b_admit) begin
        active   <= 1'b1;
        resolved <= 1'b0;
        word     <= cur_push_b ? 2'd1 : 2'd0;
        lane     <= b_lane;
        seq      <= b_seq;
      end else begin
        if (a_resolve) begin
          resolved <= 1'b1;
        end
        word <= word + a_pushes;
        if (a_runt || (live && (a_end || (pair_push && pair_last) || (cur_push_a && cur_last)))) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Output stage: two slots filled from the queue head, and the output
  // register filled from the slots. The pin ready comes late from the top,
  // so it only picks hold or load at the output register, from a slot that
  // is already a flop. The slots refill without the pin ready, a cycle after
  // a word leaves them. A slot takes a word in the cycle that commits it, and
  // straight from the realigned beat when the queue is empty, so the slots
  // add no cycle to a word's way out.
  localparam int WORD_W = DATA_W + 1 + 5 + SEQ_W;

  logic [WORD_W-1:0] slot_word [2];
  logic [1:0]        slot_valid;
  logic              slot_read;
  logic              slot_write;
  logic              refill;
  logic              bypass;
  logic              slot_load;
  logic [WORD_W-1:0] push_word;
  logic [WORD_W-1:0] head_word;
  logic [WORD_W-1:0] next_word;
  logic              head_last;
  logic              next_valid;
  logic [WORD_W-1:0] out_word_q;

  assign refill    = (read_ptr != write_ptr) && (read_ptr != commit_next) && !slot_valid[slot_write];
  assign bypass    = (write_ptr == read_ptr) && !slot_valid[slot_write] && live && resolved_after
                  && (a_pushes != 2'd0) && !(hold_newest && (a_pushes == 2'd1));
  assign slot_load = refill || bypass;
  assign push_word = pair_push ? {seq, pair_bytes, pair_last, pair_word} : {seq, cur_bytes, cur_last, cur_word};
  assign head_last = entry_last[read_ptr] || (fix_last && (retreat(write_ptr) == read_ptr));
  assign head_word = {entry_seq[read_ptr], entry_bytes[read_ptr], head_last, entry_data[read_ptr]};

  // The pin ready comes too late for one select to reach all 270 output
  // flops through a buffer tree, so the output is cut into groups, each with
  // its own copies of the valid and reset flops. The ready then meets one
  // gate per group, and each group's select drives only its own bits.
  localparam int GROUPS  = 18;
  localparam int GROUP_W = WORD_W / GROUPS;

  logic [WORD_W-1:0] out_word;
  logic              out_take;
  logic              reset_held;
  logic              valid_next;
  logic [1:0]        slot_valid_next;
  logic              slot_read_next;
  logic              next_valid_next;
  logic [1:0]        slot_valid_held;
  logic              next_if_held;
  logic              next_if_taken;
  logic [GROUPS-1:0] valid_copy;
  logic [GROUPS-1:0] next_copy;
  logic [GROUPS-1:0] reset_copy;

  assign next_word  = slot_word[slot_read];
  assign next_valid = slot_valid[slot_read];
  assign out_take   = (hdr_ready || !hdr_valid) && next_valid && !reset_held;
  assign out_word   = {hdr_seq, hdr_bytes, hdr_last, hdr_data};

  // Both outcomes of a take are worked out ahead of hdr_ready, which then
  // picks one through a single mux. hdr_ready arrives late from the top.
  always_comb begin
    valid_next     = (hdr_ready || !hdr_valid) ? (next_valid && !reset_held) : hdr_valid;
    slot_read_next = out_take ? !slot_read : slot_read;
    for (int i = 0; i < 2; i++) begin
      if (slot_load && slot_write == 1'(i)) begin
        slot_valid_next[i] = 1'b1;
      end else if (out_take && slot_read == 1'(i)) begin
        slot_valid_next[i] = 1'b0;
      end else begin
        slot_valid_next[i] = slot_valid[i];
      end
    end
    for (int i = 0; i < 2; i++) begin
      slot_valid_held[i] = (slot_load && slot_write == 1'(i)) || slot_valid[i];
    end
    next_if_held  = slot_valid_held[slot_read];
    next_if_taken = slot_valid_held[!slot_read];
    if ((hdr_ready || !hdr_valid) && next_valid && !reset_held) begin
      next_valid_next = next_if_taken;
    end else begin
      next_valid_next = next_if_held;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_word[slot_write] <= bypass ? push_word : head_word;
    end
  end

  always_ff @(posedge clk) begin
    reset_held <= reset;
    reset_copy <= {GROUPS{reset}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ptr   <= '0;
      slot_valid <= '0;
      slot_read  <= 1'b0;
      slot_write <= 1'b0;
      hdr_valid  <= 1'b0;
      valid_copy <= '0;
      next_copy  <= '0;
    end else begin
      if (slot_load) begin
        read_ptr   <= advance(read_ptr, 2'd1);
        slot_write <= !slot_write;
      end
      slot_valid <= slot_valid_next;
      slot_read  <= slot_read_next;
      hdr_valid  <= valid_next;
      valid_copy <= {GROUPS{valid_next}};
      next_copy  <= {GROUPS{next_valid_next}};
    end
  end

  // cleared at reset so that no output is unknown while valid is low
  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    logic load;
    logic keep;

    assign load = (hdr_ready || !valid_copy[g]) && next_copy[g] && !reset_copy[g];
    assign keep = !((hdr_ready || !valid_copy[g]) && next_copy[g]) && !reset_copy[g];

    always_ff @(posedge clk) begin
      out_word_q[g*GROUP_W +: GROUP_W] <= ({GROUP_W{load}} & next_word[g*GROUP_W +: GROUP_W])
                                        | ({GROUP_W{keep}} & out_word[g*GROUP_W +: GROUP_W]);
    end
  end

  assign {hdr_seq, hdr_bytes, hdr_last, hdr_data} = out_word_q;

endmodule
