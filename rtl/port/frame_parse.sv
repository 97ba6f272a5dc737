// Core-side framing of the beats read from the FIFO. Each beat splits into
// the tail of the packet in progress (bytes 0 to count, or the whole beat)
// and the head of a starting packet (bytes from 8 * lane), and both can be
// in one beat. A start is admitted or dropped here; the packet then stays
// tentative until it is known to reach 64 B, and a runt is rolled back
// (page space, header words and held beats). Truncation at 9,216 B, at a
// start inside a packet, at a lane reset and for lack of space ends the
// stored part with error.
module frame_parse
  import ipw_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // beat from the FIFO read register
  input  logic             beat_valid,
  input  logic [CTL_W-1:0] beat_ctl,
  input  logic [5:0]       beat_bytes,
  input  logic             beat_shared,
  input  logic             rx_in_reset,

  // admission and space
  input  logic             admit_enable,
  input  logic             hdr_room,
  input  logic             desc_room,
  input  logic             grant_taken,
  input  logic             page_512,
  input  logic             restart,
  input  logic [7:0]       burst_word,
  output logic [15:0]      space,
  output logic             keeping,

  // segments of this beat
  output logic [5:0]       keep_bytes,
  output logic             a_end,
  output logic             a_resolve,
  output logic             a_runt,
  output logic             a_tentative,
  output logic             a_stored_end,
  output logic             b_admit,
  output logic [1:0]       b_lane,
  output logic [SEQ_W-1:0] b_seq,
  output logic             hold_push,

  // descriptor record of a stored packet
  output logic             record_push,
  output logic             record_error,
  output logic [LEN_W-1:0] record_length,
  output logic [SEQ_W-1:0] record_seq,

  // counter events
  output logic             event_pkt,
  output logic             event_trunc,
  output logic             event_drop,
  output logic [1:0]       event_runt
);

  // state of the packet in progress
  logic             in_packet;
  logic             resolved;
  logic [LEN_W-1:0] length;
  logic [LEN_W-1:0] limit_left;
  logic [SEQ_W-1:0] packet_seq;
  logic [SEQ_W-1:0] next_seq;
  logic [12:0]      accepted;
  logic             space_ok;

  // sideband
  logic       beat;
  logic       start;
  logic       stop;
  logic       error_flag;
  logic [1:0] lane;
  logic       shared_ok;
  logic [5:0] start_bytes;

  assign beat        = beat_valid && !rx_in_reset;
  assign start       = beat_ctl[CTL_START];
  assign stop        = beat_ctl[CTL_END];
  assign error_flag  = beat_ctl[CTL_ERROR];
  assign lane        = beat_ctl[CTL_LANE_LSB +: 2];
  assign shared_ok   = beat_shared;
  assign start_bytes = 6'd32 - {1'b0, lane, 3'b000};

  // tail of the packet in progress
  logic             a_beat;
  logic             cut_by_start;
  logic [5:0]       raw_bytes;
  logic             over_limit;
  logic             at_limit;
  logic [5:0]       candidate;
  logic             fits;
  logic             clean_end;
  logic             a_error;
  logic [LEN_W-1:0] length_after;
  logic             reaches;
  logic [5:0]       take;

  assign a_beat       = beat && in_packet && !(start && !stop);
  assign cut_by_start = beat && in_packet && start && !stop;
  assign raw_bytes    = beat_bytes;
  assign over_limit   = {8'd0, raw_bytes} > limit_left;
  assign at_limit     = {8'd0, raw_bytes} == limit_left;
  assign candidate    = over_limit ? limit_left[5:0] : raw_bytes;
  assign fits         = space_ok;
  assign take         = (keeping && a_beat && fits) ? candidate : 6'd0;

  assign a_end = keeping && (rx_in_reset || cut_by_start
                 || (a_beat && (stop || over_limit || at_limit || !fits)));
  assign clean_end    = a_beat && stop && !over_limit && fits;
  assign a_error      = !clean_end || error_flag;
  assign length_after = length + {8'd0, take};
  assign reaches      = resolved || ({1'b0, length[5:0]} + {1'b0, take}) >= 7'd64;

  assign a_resolve    = keeping && !resolved && reaches;
  assign a_runt       = a_end && !resolved && !reaches;
  assign a_stored_end = a_end && (resolved || reaches);
  assign a_tentative  = keeping && !a_end && !resolved && !reaches;
  assign keep_bytes   = a_runt ? 6'd0 : take;

  // head of a starting packet
  logic       b_start;
  logic       one_beat_runt;
  logic       shared_runt;

  // Outside a packet, a start and end with the start lane above the count
  // can only be a shared beat whose first packet began before a reset, so
  // its end is stray and its start is real.
  assign b_start       = beat && start && (!stop || shared_ok);
  assign one_beat_runt = beat && start && stop && !in_packet && !shared_ok;
  assign shared_runt   = beat && start && stop && in_packet && !shared_ok;
  assign b_admit       = b_start && admit_enable && hdr_room && desc_room && space_ok;
  assign b_lane        = lane;
  assign b_seq         = next_seq + SEQ_W'(a_resolve);
  assign hold_push     = (keep_bytes != 6'd0) || a_stored_end || b_admit;

  // descriptor record
  assign record_push   = a_stored_end;
  assign record_error  = a_error;
  assign record_length = length_after;
  assign record_seq    = resolved ? packet_seq : next_seq;

  // counter events
  assign event_pkt   = a_stored_end;
  assign event_trunc = a_stored_end && a_error;
  assign event_drop  = b_start && !b_admit;
  assign event_runt  = 2'(a_runt) + 2'(one_beat_runt || shared_runt);

  // framing state
  always_ff @(posedge clk) begin
    if (reset || rx_in_reset) begin
      in_packet <= 1'b0;
      keeping   <= 1'b0;
    end else begin
      if (beat) begin
        if (in_packet) begin
          if (!start && stop) begin
            in_packet <= 1'b0;
          end
        end else if (start && (!stop || shared_ok)) begin
          in_packet <= 1'b1;
        end
      end
      if (beat && start) begin
        keeping <= b_admit;
      end else if (a_end) begin
        keeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resolved   <= 1'b0;
      length     <= '0;
      limit_left <= LEN_W'(MAX_PACKET_BYTES);
      packet_seq <= '0;
      next_seq   <= '0;
    end else begin
      if (b_admit) begin
        resolved   <= 1'b0;
        length     <= {8'd0, start_bytes};
        limit_left <= LEN_W'(MAX_PACKET_BYTES) - {8'd0, start_bytes};
      end else begin
        if (a_resolve) begin
          resolved <= 1'b1;
        end
        length     <= length_after;
        limit_left <= limit_left - {8'd0, take};
      end
      if (a_resolve) begin
        packet_seq <= next_seq;
        next_seq   <= next_seq + 1'b1;
      end
    end
  end

  // Page space and staging use. A beat is taken only with 32 B of space
  // ahead, which covers both segments of a shared beat, so the check is one
  // flop instead of a compare on the beat's byte count. A runt's bytes come
  // back a cycle late, which keeps the runt decision off the space adder and
  // only makes the check more careful for that cycle.
  logic [15:0] consumed;
  logic [5:0]  returned;
  logic [15:0] granted;
  logic [15:0] space_base;
  logic [12:0] accepted_base;
  logic [12:0] accepted_next;
  logic [15:0] space_next;
  logic [7:0]  lead_base;
  logic [5:0]  low_sum;
  logic [5:0]  consumed_bound;
  logic [6:0]  space_small;
  logic        room_pages;
  logic        room_staging;

  assign consumed      = {10'd0, take} + (b_admit ? {10'd0, start_bytes} : 16'd0);
  assign granted       = grant_taken ? (page_512 ? 16'd1024 : 16'd256) : 16'd0;
  assign space_base    = space + granted + {10'd0, returned};
  assign accepted_base = accepted - {7'd0, returned};
  assign space_next    = space_base - consumed;
  assign accepted_next = accepted_base + consumed[12:0];

  // A beat consumes at most 32 B, so both checks are split into a wide part
  // without this beat and a narrow compare against its byte count. The
  // count takes every start as admitted, which keeps the header queue's
  // room off this path and errs only toward a careful check. Below 64 B the
  // space with a runt's return is a short sum, and a grant alone gives a
  // pair of pages. The staging lead leaves out the runt's return, which only
  // holds for the cycle before it is counted.
  assign consumed_bound = take + (b_start ? start_bytes : 6'd0);
  assign space_small    = {1'b0, space[5:0]} + {1'b0, returned};
  assign lead_base      = accepted[12:5] - burst_word;
  assign low_sum        = {1'b0, accepted[4:0]} + consumed_bound;
  assign room_pages     = (space >= 16'd64) || grant_taken || space_small[6]
                       || (space_small[5] && (consumed_bound <= {1'b0, space_small[4:0]}));
  assign room_staging   = (lead_base < 8'd47) || ((lead_base == 8'd47) && !low_sum[5]);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      space      <= '0;
      accepted   <= '0;
      space_ok   <= 1'b0;
      returned   <= '0;
    end else begin
      space      <= space_next;
      accepted   <= accepted_next;
      space_ok   <= room_pages && room_staging;
      returned   <= a_runt ? length_after[5:0] : 6'd0;
    end
  end

endmodule
