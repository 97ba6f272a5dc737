// Staging buffer, page ring and descriptor release of one port. Packed words
// land in staging at their stream word number, and leave in stream order,
// each in a cycle whose bank pair slot matches the word's g[2:0]. A word that
// ends a packet but is not yet full is sent as it is once the port has been
// quiet for a while, and again when it fills. A descriptor leaves once every
// byte up to its packet's end has been put on the bank write port.
module page_build
  import ipw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   restart,
  input  logic                   page_512,

  // staging writes from the packer
  input  logic                   stage_write,
  input  logic [7:0]             stage_word,
  input  logic [DATA_W-1:0]      stage_data,
  input  logic [31:0]            stage_mask,
  input  logic                   stage_full,
  input  logic [12:0]            stage_position,
  input  logic                   mark_start,
  input  logic                   mark_end,
  input  logic [12:0]            mark_position,

  // descriptor records from framing
  input  logic                   record_push,
  input  logic                   record_error,
  input  logic [LEN_W-1:0]       record_length,
  input  logic [SEQ_W-1:0]       record_seq,
  input  logic                   reserve,
  input  logic                   unreserve,
  output logic                   desc_room,

  // page grants
  input  logic                   grant_allow,
  input  logic                   grant_valid,
  input  logic [PAGE_W-1:0]      grant_first,
  input  logic [PAGE_W-1:0]      grant_second,
  output logic                   grant_ready,
  output logic                   grant_taken,

  // bank writes
  input  logic [2:0]             wr_pair,
  output logic                   wr_valid,
  output logic [WORD_ADDR_W-1:0] wr_addr,
  output logic [DATA_W-1:0]      wr_data,
  output logic [7:0]             burst_word,

  // descriptors
  output logic                   desc_valid,
  output logic [PORT_DESC_W-1:0] desc_data,
  input  logic                   desc_ready,

  // close and page release
  input  logic                   close_request,
  output logic                   close_done,
  input  logic                   release_start,
  input  logic                   releasing,
  output logic                   release_done,
  output logic                   rel_valid,
  output logic [PAGE_W-1:0]      rel_page,
  input  logic                   rel_ready,
  output logic                   stored,
  output logic                   drained
);

  localparam int RING = 16;
  localparam int DESC_DEPTH = 16;
  localparam int QUIET_CYCLES = 16;

  function automatic logic [3:0] ordinal(input logic [7:0] word_number, input logic big_pages);
    return big_pages ? word_number[7:4] : word_number[5:2];
  endfunction

  function automatic logic [OFFSET_W-1:0] page_offset(input logic [12:0] position, input logic big_pages);
    return big_pages ? position[8:0] : {2'b00, position[6:0]};
  endfunction

  // page ring, in grant order
  logic [PAGE_W-1:0] ring_page [RING];
  logic [3:0]        ring_head;
  logic [3:0]        ring_tail;
  logic [3:0]        ring_used;
  logic              take;

  assign ring_used = ring_tail - ring_head;
  assign take      = grant_valid && grant_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      ring_page[ring_tail]        <= grant_first;
      ring_page[ring_tail + 4'd1] <= grant_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_ready <= 1'b0;
      grant_taken <= 1'b0;
    end else begin
      grant_taken <= take;
      grant_ready <= grant_allow && !take && !grant_taken && (ring_used <= 4'd12);
    end
  end

  // staging memory
  logic [DATA_W-1:0] read_data;
  logic              send;

  ipw_stage_ram u_stage_ram (
    .clk             (clk),
    .read_enable     (send),
    .read_address    (burst_word[5:0]),
    .read_data       (read_data),
    .write_enable    (stage_write),
    .write_address   (stage_word[5:0]),
    .write_data      (stage_data),
    .write_byte_mask (stage_mask)
  );

  // fill state of staging
  logic [7:0]  full_words;
  logic [12:0] staged_position;
  logic [4:0]  quiet;
  logic [3:0]  last_ordinal;
  logic [PAGE_W-1:0]   open_page;
  logic [OFFSET_W-1:0] close_offset;
  logic [12:0] last_byte;

  assign last_byte = stage_position - 13'd1;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      full_words      <= '0;
      staged_position <= '0;
      quiet           <= '0;
      stored          <= 1'b0;
      last_ordinal    <= '0;
    end else if (stage_write) begin
      if (stage_full) begin
        full_words <= stage_word + 8'd1;
      end
      staged_position <= stage_position;
      quiet           <= '0;
      stored          <= 1'b1;
      last_ordinal    <= ordinal(last_byte[12:5], page_512);
    end else if (quiet != 5'(QUIET_CYCLES)) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      open_page    <= ring_page[ordinal(last_byte[12:5], page_512)];
      close_offset <= page_offset(last_byte, page_512) + 9'd1;
    end
  end

  // Descriptor queue, filled by framing and by both packer marks. Stream
  // positions wrap every 8 KB, so written_ptr moves past each entry as soon
  // as the write position passes its end, while the two are still close. A
  // descriptor that then waits on desc_ready is never compared again with a
  // write position that may have run 4 KB past it.
  logic              entry_error  [DESC_DEPTH];
  logic [LEN_W-1:0]  entry_length [DESC_DEPTH];
  logic [SEQ_W-1:0]  entry_seq    [DESC_DEPTH];
  logic [PAGE_W-1:0] entry_page   [DESC_DEPTH];
  logic [OFFSET_W-1:0] entry_offset [DESC_DEPTH];
  logic [12:0]       entry_end    [DESC_DEPTH];
  logic [4:0]        record_ptr;
  logic [4:0]        start_ptr;
  logic [4:0]        end_ptr;
  logic [4:0]        written_ptr;
  logic [4:0]        desc_ptr;
  logic [4:0]        admitted;
  logic [4:0]        freed;
  logic              runt_return;
  logic              queue_empty;
  logic [3:0]        head;
  logic              head_complete;
  logic [12:0]       sent_position;
  logic              unwritten;
  logic [12:0]       unwritten_end;
  logic [12:0]       unwritten_lead;
  logic              release_packet;
  logic              load_packet;
  logic              load_close;

  assign head           = desc_ptr[3:0];
  assign head_complete  = (record_ptr != desc_ptr) && (start_ptr != desc_ptr);
  assign unwritten      = written_ptr != end_ptr;
  assign unwritten_end  = entry_end[written_ptr[3:0]];
  assign unwritten_lead = sent_position - unwritten_end;
  assign release_packet = head_complete && (written_ptr != desc_ptr);
  assign load_packet    = release_packet && (!desc_valid || desc_ready);
  assign load_close     = close_request && !close_done && queue_empty && (!desc_valid || desc_ready);
  assign queue_empty    = admitted == freed;
  assign desc_room      = (admitted[4] == freed[4]) || (admitted[3:0] != freed[3:0]);
  assign drained        = queue_empty && !desc_valid;

  always_ff @(posedge clk) begin
    if (record_push) begin
      entry_error[record_ptr[3:0]]  <= record_error;
      entry_length[record_ptr[3:0]] <= record_length;
      entry_seq[record_ptr[3:0]]    <= record_seq;
    end
    if (mark_start) begin
      entry_page[start_ptr[3:0]]   <= ring_page[ordinal(mark_position[12:5], page_512)];
      entry_offset[start_ptr[3:0]] <= page_offset(mark_position, page_512);
    end
    if (mark_end) begin
      entry_end[end_ptr[3:0]] <= mark_position;
    end
  end

  // Entries are counted from admission to the load of their descriptor, as
  // two counts so that an admission is only an enable. A runt's entry comes
  // back a cycle late, which keeps that late framing decision off the adder
  // and holds the entry one cycle longer.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_ptr  <= '0;
      start_ptr   <= '0;
      end_ptr     <= '0;
      written_ptr <= '0;
      desc_ptr    <= '0;
      admitted    <= '0;
      freed       <= '0;
      runt_return <= 1'b0;
      desc_valid  <= 1'b0;
      desc_data   <= '0;
      close_done  <= 1'b0;
    end else begin
      record_ptr  <= record_ptr + 5'(record_push);
      start_ptr   <= start_ptr + 5'(mark_start);
      end_ptr     <= end_ptr + 5'(mark_end);
      written_ptr <= written_ptr + 5'(unwritten && !unwritten_lead[12]);
      desc_ptr    <= desc_ptr + 5'(load_packet);
      if (reserve) begin
        admitted  <= admitted + 5'd1;
      end
      freed       <= freed + 5'(runt_return) + 5'(load_packet);
      runt_return <= unreserve;
      if (load_packet) begin
        desc_valid <= 1'b1;
        desc_data  <= {1'b0, entry_error[head], entry_length[head], entry_offset[head],
                       entry_page[head], entry_seq[head]};
      end else if (load_close) begin
        desc_valid <= 1'b1;
        desc_data  <= {1'b1, 1'b0, 14'd0, close_offset, open_page, 8'd0};
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
      if (!close_request) begin
        close_done <= 1'b0;
      end else if (load_close) begin
        close_done <= 1'b1;
      end
    end
  end

  // burst in slot order
  logic [2:0]        wr_pair_held;
  logic [2:0]        slot_ahead;
  logic [PAGE_W-1:0] burst_page;
  logic [2:0]        burst_pair;
  logic              full_ready;
  logic              partial_ready;
  logic              page_end;
  logic              partial_sent;
  logic              end_in_burst;

  assign slot_ahead = wr_pair_held + 3'd3;
  assign burst_page = ring_page[ordinal(burst_word, page_512)];
  assign burst_pair = page_512 ? burst_word[2:0] : {burst_page[0], burst_word[1:0]};
  assign full_ready = full_words != burst_word;
  assign partial_ready = (full_words == burst_word) && (staged_position[12:5] == burst_word)
                       && !partial_sent && (quiet == 5'(QUIET_CYCLES)) && end_in_burst;
  assign send       = (full_ready || partial_ready) && (burst_pair == slot_ahead);
  assign page_end   = page_512 ? (burst_word[3:0] == 4'd15) : (burst_word[1:0] == 2'd3);

  logic                   read_valid;
  logic [WORD_ADDR_W-1:0] read_address;
  logic [12:0]            read_position;

  always_ff @(posedge clk) begin
    wr_pair_held <= wr_pair;
  end

  // The oldest unwritten packet ends inside the burst word. The flag is
  // registered to keep the entry mux off the send path, so it lags the burst
  // and the written mark by a cycle. At worst a partial word then goes once
  // more than needed, and its full write replaces it later.
  always_ff @(posedge clk) begin
    end_in_burst <= unwritten && (unwritten_end[12:5] == burst_word) && (unwritten_end[4:0] != 5'd0);
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      burst_word    <= '0;
      partial_sent  <= 1'b0;
      sent_position <= '0;
      read_valid    <= 1'b0;
      wr_valid      <= 1'b0;
      wr_addr       <= '0;
    end else begin
      read_valid <= send;
      if (send) begin
        read_address <= page_512 ? {burst_page[9:2], burst_word[3:0]} : {burst_page, burst_word[1:0]};
        if (full_ready) begin
          burst_word    <= burst_word + 8'd1;
          read_position <= {burst_word + 8'd1, 5'd0};
        end else begin
          read_position <= staged_position;
        end
      end

      // a partial word goes once per staging write
      if (stage_write) begin
        partial_sent <= 1'b0;
      end else if (send && !full_ready) begin
        partial_sent <= 1'b1;
      end

      wr_valid <= read_valid;
      if (read_valid) begin
        wr_addr       <= read_address;
        sent_position <= read_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_data <= '0;
    end else if (read_valid) begin
      wr_data <= read_data;
    end
  end

  // ring head follows the burst, and jumps past the open page at release
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      ring_head    <= '0;
      ring_tail    <= '0;
      rel_valid    <= 1'b0;
      rel_page     <= '0;
    end else begin
      if (take) begin
        ring_tail <= ring_tail + 4'd2;
      end
      if (release_start) begin
        if (stored) begin
          ring_head <= last_ordinal + 4'd1;
        end
      end else if (releasing) begin
        if ((!rel_valid || rel_ready) && (ring_head != ring_tail)) begin
          rel_valid <= 1'b1;
          rel_page  <= ring_page[ring_head];
          ring_head <= ring_head + 4'd1;
        end else if (rel_ready) begin
          rel_valid <= 1'b0;
        end
      end else if (send && full_ready && page_end) begin
        ring_head <= ring_head + 4'd1;
      end
    end
  end

  assign release_done = (ring_head == ring_tail) && !rel_valid;

endmodule
