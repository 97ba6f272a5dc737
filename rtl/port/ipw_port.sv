// One receive lane's port: capture, crossing, header copy, packing and page writing
module ipw_port
  import ipw_pkg::*;
(
  // receive lane
  input  logic                   rx_clk,
  input  logic                   rx_rst_n,
  input  logic [DATA_W-1:0]      rx_data,
  input  logic [CTL_W-1:0]       rx_ctl,

  // core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // configuration
  input  logic                   port_en,
  input  logic                   page_512,

  // bank writes
  input  logic [2:0]             wr_pair,
  output logic                   wr_valid,
  output logic [WORD_ADDR_W-1:0] wr_addr,
  output logic [DATA_W-1:0]      wr_data,

  // page grants and releases
  input  logic                   grant_valid,
  input  logic [PAGE_W-1:0]      grant_first,
  input  logic [PAGE_W-1:0]      grant_second,
  output logic                   grant_ready,
  output logic                   rel_valid,
  output logic [PAGE_W-1:0]      rel_page,
  input  logic                   rel_ready,

  // header copies
  output logic                   hdr_valid,
  output logic [DATA_W-1:0]      hdr_data,
  output logic                   hdr_last,
  output logic [4:0]             hdr_bytes,
  output logic [SEQ_W-1:0]       hdr_seq,
  input  logic                   hdr_ready,

  // descriptors
  output logic                   desc_valid,
  output logic [PORT_DESC_W-1:0] desc_data,
  input  logic                   desc_ready,

  // status
  output logic                   port_idle,
  output logic                   count_pkt,
  output logic                   count_drop,
  output logic                   count_runt,
  output logic                   count_trunc,

  // scan
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS_PORT-1:0] scan_in,
  output logic [SCAN_CHAINS_PORT-1:0] scan_out
);

  // lane clock and reset
  logic lane_clk;
  logic lane_rst_n;
  logic lane_reset;
  logic core_reset;

  ipw_clock_mux u_lane_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  ipw_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_rst_n)
  );

  assign lane_reset = !lane_rst_n;
  assign core_reset = !core_rst_n;

  // capture and crossing
  logic [DATA_W-1:0] capture_data;
  logic [CTL_W-1:0]  capture_ctl;
  logic              gated_clk;
  logic              rx_in_reset;
  logic              read_pending;
  logic              beat_valid;
  logic [DATA_W-1:0] beat_data;
  logic [CTL_W-1:0]  beat_ctl;
  logic [5:0]        beat_bytes;
  logic              beat_shared;

  rx_capture u_capture (
    .clk       (lane_clk),
    .rx_data   (rx_data),
    .rx_ctl    (rx_ctl),
    .beat_data (capture_data),
    .beat_ctl  (capture_ctl)
  );

  rx_fifo u_fifo (
    .rx_clk         (lane_clk),
    .rx_reset       (lane_reset),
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
  logic              admit_enable;
  logic              hdr_room;
  logic              desc_room;
  logic              grant_taken;
  logic              page_large;
  logic              restart;
  logic [7:0]        burst_word;
  logic [15:0]       space;
  logic              keeping;
  logic [5:0]        keep_bytes;
  logic              a_end;
  logic              a_resolve;
  logic              a_runt;
  logic              a_tentative;
  logic              a_stored_end;
  logic              b_admit;
  logic [1:0]        b_lane;
  logic [SEQ_W-1:0]  b_seq;
  logic              hold_push;
  logic              record_push;
  logic              record_error;
  logic [LEN_W-1:0]  record_length;
  logic [SEQ_W-1:0]  record_seq;
  logic              event_pkt;
  logic              event_trunc;
  logic              event_drop;
  logic [1:0]        event_runt;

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

  // header copies
  hdr_split u_hdr (
    .clk        (core_clk),
    .reset      (core_reset),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .keep_bytes (keep_bytes),
    .a_end      (a_end),
    .a_resolve  (a_resolve),
    .a_runt     (a_runt),
    .b_admit    (b_admit),
    .b_lane     (b_lane),
    .b_seq      (b_seq),
    .hdr_room   (hdr_room),
    .hdr_valid  (hdr_valid),
    .hdr_data   (hdr_data),
    .hdr_last   (hdr_last),
    .hdr_bytes  (hdr_bytes),
    .hdr_seq    (hdr_seq),
    .hdr_ready  (hdr_ready)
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

  // pages, banks and descriptors
  logic grant_allow;
  logic close_request;
  logic close_done;
  logic release_start;
  logic releasing;
  logic release_done;
  logic stored;
  logic drained;

  page_build u_page (
    .clk            (core_clk),
    .reset          (core_reset),
    .restart        (restart),
    .page_512       (page_large),
    .stage_write    (stage_write),
    .stage_word     (stage_word),
    .stage_data     (stage_data),
    .stage_mask     (stage_mask),
    .stage_full     (stage_full),
    .stage_position (stage_position),
    .mark_start     (mark_start),
    .mark_end       (mark_end),
    .mark_position  (mark_position),
    .record_push    (record_push),
    .record_error   (record_error),
    .record_length  (record_length),
    .record_seq     (record_seq),
    .reserve        (b_admit),
    .unreserve      (a_runt),
    .desc_room      (desc_room),
    .grant_allow    (grant_allow),
    .grant_valid    (grant_valid),
    .grant_first    (grant_first),
    .grant_second   (grant_second),
    .grant_ready    (grant_ready),
    .grant_taken    (grant_taken),
    .wr_pair        (wr_pair),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .burst_word     (burst_word),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .close_request  (close_request),
    .close_done     (close_done),
    .release_start  (release_start),
    .releasing      (releasing),
    .release_done   (release_done),
    .rel_valid      (rel_valid),
    .rel_page       (rel_page),
    .rel_ready      (rel_ready),
    .stored         (stored),
    .drained        (drained)
  );

  // control
  logic port_enable;
  logic gate_enable;

  assign gate_enable = read_pending || beat_valid || hold_valid || pack_busy;

  port_ctrl u_ctrl (
    .core_clk      (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .port_en       (port_en),
    .page_512      (page_512),
    .port_enable   (port_enable),
    .page_large    (page_large),
    .gate_enable   (gate_enable),
    .gated_clk     (gated_clk),
    .keeping       (keeping),
    .hold_empty    (hold_empty),
    .pack_busy     (pack_busy),
    .drained       (drained),
    .stored        (stored),
    .space         (space),
    .close_done    (close_done),
    .release_done  (release_done),
    .admit_enable  (admit_enable),
    .grant_allow   (grant_allow),
    .close_request (close_request),
    .release_start (release_start),
    .releasing     (releasing),
    .restart       (restart),
    .port_idle     (port_idle),
    .event_pkt     (event_pkt),
    .event_trunc   (event_trunc),
    .event_drop    (event_drop),
    .event_runt    (event_runt),
    .count_pkt     (count_pkt),
    .count_drop    (count_drop),
    .count_runt    (count_runt),
    .count_trunc   (count_trunc)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
