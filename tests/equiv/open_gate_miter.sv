// The units behind the port's core clock gate, wired as ipw_port wires them.
// The open version holds hold_valid at 1 in the gate enable.
module open_gate_path
  import ipw_pkg::*;
#(
  parameter bit OPEN = 1'b0
) (
  input  logic              rx_clk,
  input  logic              rx_reset,
  input  logic [DATA_W-1:0] capture_data,
  input  logic [CTL_W-1:0]  capture_ctl,
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              admit_enable,
  input  logic              hdr_room,
  input  logic              desc_room,
  input  logic              grant_taken,
  input  logic              page_large,
  input  logic              restart,
  input  logic [7:0]        burst_word
);

  logic              gated_clk;
  logic              rx_in_reset;
  logic              read_pending;
  logic              beat_valid;
  logic [DATA_W-1:0] beat_data;
  logic [CTL_W-1:0]  beat_ctl;
  logic [5:0]        beat_bytes;
  logic              beat_shared;

  rx_fifo u_fifo (
    .rx_clk         (rx_clk),
    .rx_reset       (rx_reset),
    .capture_data   (capture_data),
    .capture_ctl    (capture_ctl),
    .core_clk       (core_clk),
    .core_gated_clk (gated_clk),
    .core_reset     (core_reset),
    .rx_in_reset    (rx_in_reset),
    .read_pending   (read_pending),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ctl       (beat_ctl),
    .beat_bytes     (beat_bytes),
    .beat_shared    (beat_shared)
  );

  // framing
  logic [15:0]      space;
  logic             keeping;
  logic [5:0]       keep_bytes;
  logic             a_end;
  logic             a_resolve;
  logic             a_runt;
  logic             a_tentative;
  logic             a_stored_end;
  logic             b_admit;
  logic [1:0]       b_lane;
  logic [SEQ_W-1:0] b_seq;
  logic             hold_push;
  logic             record_push;
  logic             record_error;
  logic [LEN_W-1:0] record_length;
  logic [SEQ_W-1:0] record_seq;
  logic             event_pkt;
  logic             event_trunc;
  logic             event_drop;
  logic [1:0]       event_runt;

  frame_parse u_parse (
    .clk           (core_clk),
    .reset         (core_reset),
    .beat_valid    (beat_valid),
    .beat_ctl      (beat_ctl),
    .beat_bytes    (beat_bytes),
    .beat_shared   (beat_shared),
    .rx_in_reset   (rx_in_reset),
    .admit_enable  (admit_enable),
    .hdr_room      (hdr_room),
    .desc_room     (desc_room),
    .grant_taken   (grant_taken),
    .page_512      (page_large),
    .restart       (restart),
    .burst_word    (burst_word),
    .space         (space),
    .keeping       (keeping),
    .keep_bytes    (keep_bytes),
    .a_end         (a_end),
    .a_resolve     (a_resolve),
    .a_runt        (a_runt),
    .a_tentative   (a_tentative),
    .a_stored_end  (a_stored_end),
    .b_admit       (b_admit),
    .b_lane        (b_lane),
    .b_seq         (b_seq),
    .hold_push     (hold_push),
    .record_push   (record_push),
    .record_error  (record_error),
    .record_length (record_length),
    .record_seq    (record_seq),
    .event_pkt     (event_pkt),
    .event_trunc   (event_trunc),
    .event_drop    (event_drop),
    .event_runt    (event_runt)
  );

  // packing path
  logic              hold_valid;
  logic [DATA_W-1:0] hold_data;
  logic [5:0]        hold_a_bytes;
  logic              hold_a_end;
  logic              hold_b_start;
  logic [1:0]        hold_b_lane;
  logic              hold_empty;

  beat_hold u_hold (
    .clk              (core_clk),
    .reset            (core_reset),
    .push             (hold_push),
    .push_data        (beat_data),
    .push_a_bytes     (keep_bytes),
    .push_a_tentative (a_tentative),
    .push_a_end       (a_stored_end),
    .push_b_start     (b_admit),
    .push_b_lane      (b_lane),
    .resolve          (a_resolve),
    .runt             (a_runt),
    .out_valid        (hold_valid),
    .out_data         (hold_data),
    .out_a_bytes      (hold_a_bytes),
    .out_a_end        (hold_a_end),
    .out_b_start      (hold_b_start),
    .out_b_lane       (hold_b_lane),
    .empty            (hold_empty)
  );

  logic              stage_write;
  logic [7:0]        stage_word;
  logic [DATA_W-1:0] stage_data;
  logic [31:0]       stage_mask;
  logic              stage_full;
  logic [12:0]       stage_position;
  logic              mark_start;
  logic              mark_end;
  logic [12:0]       mark_position;
  logic              pack_busy;

  pack_shift u_pack (
    .clk            (core_clk),
    .gated_clk      (gated_clk),
    .reset          (core_reset),
    .restart        (restart),
    .in_valid       (hold_valid),
    .in_data        (hold_data),
    .in_a_bytes     (hold_a_bytes),
    .in_a_end       (hold_a_end),
    .in_b_start     (hold_b_start),
    .in_b_lane      (hold_b_lane),
    .stage_write    (stage_write),
    .stage_word     (stage_word),
    .stage_data     (stage_data),
    .stage_mask     (stage_mask),
    .stage_full     (stage_full),
    .stage_position (stage_position),
    .mark_start     (mark_start),
    .mark_end       (mark_end),
    .mark_position  (mark_position),
    .busy           (pack_busy)
  );

  // clock gate, as in ipw_port and port_ctrl
  logic gate_enable;

  if (OPEN) begin : gen_open
    assign gate_enable = read_pending || beat_valid || 1'b1 || pack_busy;
  end else begin : gen_gated
    assign gate_enable = read_pending || beat_valid || hold_valid || pack_busy;
  end

  ipw_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

endmodule

// The gated units of the port beside a copy whose gate is held open. Every
// signal that leaves them for the rest of the port must agree, except the
// beat data and the start lane while beat_valid is low.
module open_gate_miter
  import ipw_pkg::*;
(
  input  logic              rx_clk,
  input  logic              rx_reset,
  input  logic [DATA_W-1:0] capture_data,
  input  logic [CTL_W-1:0]  capture_ctl,
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              admit_enable,
  input  logic              hdr_room,
  input  logic              desc_room,
  input  logic              grant_taken,
  input  logic              page_large,
  input  logic              restart,
  input  logic [7:0]        burst_word
);

  open_gate_path #(.OPEN(1'b0)) gold (.*);
  open_gate_path #(.OPEN(1'b1)) gate (.*);

  function automatic logic carry_of(input logic [4:0] offset, input logic [5:0] total);
    logic [5:0] sum;
    sum = {1'b0, offset} + total;
    return sum[5];
  endfunction

  // FIFO state whole, and the read register with every beat
  always_comb begin
    for (int i = 0; i < FIFO_DEPTH; i++)
      assert (gold.u_fifo.entry[i] == gate.u_fifo.entry[i]);
    assert ({gold.u_fifo.in_packet, gold.u_fifo.write_binary, gold.u_fifo.write_gray, gold.u_fifo.write_index,
             gold.u_fifo.rx_reset_held, gold.u_fifo.u_core_reset_sync.stage1, gold.u_fifo.u_core_reset_sync.stage2} ==
            {gate.u_fifo.in_packet, gate.u_fifo.write_binary, gate.u_fifo.write_gray, gate.u_fifo.write_index,
             gate.u_fifo.rx_reset_held, gate.u_fifo.u_core_reset_sync.stage1, gate.u_fifo.u_core_reset_sync.stage2});
    assert ({gold.u_fifo.read_binary, gold.u_fifo.read_gray, gold.u_fifo.read_index,
             gold.u_fifo.u_write_pointer_sync.stage1, gold.u_fifo.u_write_pointer_sync.stage2,
             gold.u_fifo.u_rx_reset_sync.stage1, gold.u_fifo.u_rx_reset_sync.stage2} ==
            {gate.u_fifo.read_binary, gate.u_fifo.read_gray, gate.u_fifo.read_index,
             gate.u_fifo.u_write_pointer_sync.stage1, gate.u_fifo.u_write_pointer_sync.stage2,
             gate.u_fifo.u_rx_reset_sync.stage1, gate.u_fifo.u_rx_reset_sync.stage2});
    assert ({gold.rx_in_reset, gold.read_pending, gold.beat_valid} ==
            {gate.rx_in_reset, gate.read_pending, gate.beat_valid});
    if (gold.beat_valid)
      assert ({gold.beat_ctl, gold.beat_data, gold.beat_bytes, gold.beat_shared} ==
              {gate.beat_ctl, gate.beat_data, gate.beat_bytes, gate.beat_shared});
  end

  // Framing agrees whole but for the start lane, which agrees with a beat.
  // The last check is the rule that the header split's proof assumes.
  always_comb begin
    assert ({gold.u_parse.in_packet, gold.u_parse.keeping, gold.u_parse.resolved, gold.u_parse.length,
             gold.u_parse.limit_left, gold.u_parse.packet_seq, gold.u_parse.next_seq, gold.u_parse.space,
             gold.u_parse.accepted, gold.u_parse.space_ok, gold.u_parse.returned} ==
            {gate.u_parse.in_packet, gate.u_parse.keeping, gate.u_parse.resolved, gate.u_parse.length,
             gate.u_parse.limit_left, gate.u_parse.packet_seq, gate.u_parse.next_seq, gate.u_parse.space,
             gate.u_parse.accepted, gate.u_parse.space_ok, gate.u_parse.returned});
    assert ({gold.space, gold.keeping, gold.keep_bytes, gold.a_end, gold.a_resolve, gold.a_runt, gold.a_tentative,
             gold.a_stored_end, gold.b_admit, gold.b_seq, gold.hold_push, gold.record_push, gold.record_error,
             gold.record_length, gold.record_seq, gold.event_pkt, gold.event_trunc, gold.event_drop,
             gold.event_runt} ==
            {gate.space, gate.keeping, gate.keep_bytes, gate.a_end, gate.a_resolve, gate.a_runt, gate.a_tentative,
             gate.a_stored_end, gate.b_admit, gate.b_seq, gate.hold_push, gate.record_push, gate.record_error,
             gate.record_length, gate.record_seq, gate.event_pkt, gate.event_trunc, gate.event_drop,
             gate.event_runt});
    if (gold.beat_valid)
      assert (gold.b_lane == gate.b_lane);
    if (!gold.beat_valid)
      assert (gold.keep_bytes == 6'd0 && !gold.b_admit);
  end

  // A held beat's data agrees wherever it carries a byte.
  always_comb begin
    assert ({gold.u_hold.write_ptr, gold.u_hold.read_ptr} == {gate.u_hold.write_ptr, gate.u_hold.read_ptr});
    for (int i = 0; i < 4; i++) begin
      assert ({gold.u_hold.entry_a_bytes[i], gold.u_hold.entry_a_tentative[i], gold.u_hold.entry_a_end[i],
               gold.u_hold.entry_b_start[i], gold.u_hold.entry_b_tentative[i]} ==
              {gate.u_hold.entry_a_bytes[i], gate.u_hold.entry_a_tentative[i], gate.u_hold.entry_a_end[i],
               gate.u_hold.entry_b_start[i], gate.u_hold.entry_b_tentative[i]});
      if (gold.u_hold.entry_b_start[i])
        assert (gold.u_hold.entry_b_lane[i] == gate.u_hold.entry_b_lane[i]);
      if (gold.u_hold.entry_a_bytes[i] != 6'd0 || gold.u_hold.entry_b_start[i])
        assert (gold.u_hold.entry_data[i] == gate.u_hold.entry_data[i]);
    end
    assert ({gold.hold_valid, gold.hold_a_bytes, gold.hold_a_end, gold.hold_b_start, gold.hold_empty} ==
            {gate.hold_valid, gate.hold_a_bytes, gate.hold_a_end, gate.hold_b_start, gate.hold_empty});
  end

  // The packer's ungated state and outputs agree whole, and its gated
  // stages wherever their beat carries bytes.
  always_comb begin
    assert ({gold.u_pack.s1_valid, gold.u_pack.s1_first, gold.u_pack.s1_total, gold.u_pack.s1_keep_low,
             gold.u_pack.s1_a_end, gold.u_pack.s1_b_start} ==
            {gate.u_pack.s1_valid, gate.u_pack.s1_first, gate.u_pack.s1_total, gate.u_pack.s1_keep_low,
             gate.u_pack.s1_a_end, gate.u_pack.s1_b_start});
    assert (gold.u_pack.s1_shift == gate.u_pack.s1_shift);
    assert ({gold.u_pack.offset, gold.u_pack.word, gold.u_pack.s2_valid, gold.u_pack.s2_offset,
             gold.u_pack.s2_carry, gold.u_pack.s2_first, gold.u_pack.s2_total, gold.u_pack.s2_a_end,
             gold.u_pack.s2_b_start} ==
            {gate.u_pack.offset, gate.u_pack.word, gate.u_pack.s2_valid, gate.u_pack.s2_offset,
             gate.u_pack.s2_carry, gate.u_pack.s2_first, gate.u_pack.s2_total, gate.u_pack.s2_a_end,
             gate.u_pack.s2_b_start});
    assert ({gold.u_pack.s3_valid, gold.u_pack.s3_offset, gold.u_pack.s3_word, gold.u_pack.s3_carry,
             gold.u_pack.s3_total, gold.u_pack.s3_a_end, gold.u_pack.s3_b_start, gold.u_pack.s3_mark} ==
            {gate.u_pack.s3_valid, gate.u_pack.s3_offset, gate.u_pack.s3_word, gate.u_pack.s3_carry,
             gate.u_pack.s3_total, gate.u_pack.s3_a_end, gate.u_pack.s3_b_start, gate.u_pack.s3_mark});
    assert ({gold.u_pack.s4_valid, gold.u_pack.s4_offset, gold.u_pack.s4_word, gold.u_pack.s4_carry,
             gold.u_pack.s4_total, gold.u_pack.s4_a_end, gold.u_pack.s4_b_start, gold.u_pack.s4_mark} ==
            {gate.u_pack.s4_valid, gate.u_pack.s4_offset, gate.u_pack.s4_word, gate.u_pack.s4_carry,
             gate.u_pack.s4_total, gate.u_pack.s4_a_end, gate.u_pack.s4_b_start, gate.u_pack.s4_mark});
    assert ({gold.u_pack.residue, gold.u_pack.flush_pending, gold.u_pack.fill_word, gold.u_pack.fill_offset} ==
            {gate.u_pack.residue, gate.u_pack.flush_pending, gate.u_pack.fill_word, gate.u_pack.fill_offset});
    assert (gold.u_pack.s2_carry == carry_of(gold.u_pack.s2_offset, gold.u_pack.s2_total));
    assert (gold.u_pack.s3_carry == carry_of(gold.u_pack.s3_offset, gold.u_pack.s3_total));
    assert (gold.u_pack.s4_carry == carry_of(gold.u_pack.s4_offset, gold.u_pack.s4_total));

    if (gold.u_pack.s1_valid && gold.u_pack.s1_total != 6'd0)
      assert (gold.u_pack.s1_data == gate.u_pack.s1_data);
    if (gold.u_pack.s2_valid)
      assert (gold.u_pack.s2_rotate == gate.u_pack.s2_rotate);
    if (gold.u_pack.s2_valid && gold.u_pack.s2_total != 6'd0)
      assert (gold.u_pack.s2_data == gate.u_pack.s2_data);
    if (gold.u_pack.s3_valid)
      assert (gold.u_pack.s3_rotate == gate.u_pack.s3_rotate);
    if (gold.u_pack.s3_valid && gold.u_pack.s3_total != 6'd0)
      assert (gold.u_pack.s3_data == gate.u_pack.s3_data);
    if (gold.u_pack.s4_valid && gold.u_pack.s4_total != 6'd0)
      assert (gold.u_pack.s4_data == gate.u_pack.s4_data);

    assert ({gold.stage_write, gold.stage_word, gold.stage_data, gold.stage_mask, gold.stage_full,
             gold.stage_position, gold.mark_start, gold.mark_end, gold.mark_position, gold.pack_busy} ==
            {gate.stage_write, gate.stage_word, gate.stage_data, gate.stage_mask, gate.stage_full,
             gate.stage_position, gate.mark_start, gate.mark_end, gate.mark_position, gate.pack_busy});
  end

endmodule
