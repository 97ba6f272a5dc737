// Clock-crossing FIFO from the lane clock to core_clk. The write side keeps
// only beats that start or continue a packet, and its pointer counts modulo
// twice the depth in a cyclic Gray code (the middle of a reflected code), so
// exactly one bit changes per step, the wrap included. The read side takes
// every beat the FIFO holds into the read register, one per core cycle, and
// follows the write pointer while the core is in reset.
module rx_fifo
  import ipw_pkg::*;
#(
  parameter int DEPTH = FIFO_DEPTH
) (
  // lane side
  input  logic              rx_clk,
  input  logic              rx_reset,
  input  logic [DATA_W-1:0] capture_data,
  input  logic [CTL_W-1:0]  capture_ctl,

  // core side
  input  logic              core_clk,
  input  logic              core_gated_clk,
  input  logic              core_reset,
  output logic              rx_in_reset,
  output logic              read_pending,
  output logic              beat_valid,
  output logic [DATA_W-1:0] beat_data,
  output logic [CTL_W-1:0]  beat_ctl,
  output logic [5:0]        beat_bytes,
  output logic              beat_shared
);

  // assertions wait for a reset of their own side
  logic write_checking;
  logic read_checking;

  ipw_check_start u_write_check_start (
    .clk      (rx_clk),
    .reset    (rx_reset),
    .checking (write_checking)
  );

  ipw_check_start u_read_check_start (
    .clk      (core_clk),
    .reset    (core_reset),
    .checking (read_checking)
  );

  localparam int MODULUS = 2 * DEPTH;
  localparam int PTR_W   = $clog2(MODULUS);
  localparam int FIRST   = ((1 << PTR_W) - MODULUS) / 2;
  localparam int LAST    = FIRST + MODULUS - 1;
  localparam int INDEX_W = $clog2(DEPTH);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [PTR_W-1:0] next_binary(input logic [PTR_W-1:0] binary);
    return (binary == PTR_W'(LAST)) ? PTR_W'(FIRST) : binary + 1'b1;
  endfunction

  function automatic logic [INDEX_W-1:0] entry_index(input logic [PTR_W-1:0] binary);
    logic [PTR_W-1:0] offset;
    offset = binary - PTR_W'(FIRST);
    if (offset >= PTR_W'(DEPTH)) begin
      offset = offset - PTR_W'(DEPTH);
    end
    return offset[INDEX_W-1:0];
  endfunction

  // entries, written on the lane clock
  logic [BEAT_W-1:0] entry [DEPTH];

  // lane side
  logic               core_in_reset;
  logic               in_packet;
  logic               write;
  logic [PTR_W-1:0]   write_binary;
  logic [PTR_W-1:0]   write_gray;
  logic [PTR_W-1:0]   write_binary_next;
  logic [INDEX_W-1:0] write_index;
  logic               start;
  logic               stop;
  logic               shared_start;
  logic               rx_reset_held;
  logic               rx_reset_settled;
  logic               lane_quiet;

  ipw_sync u_core_reset_sync (
    .clk (rx_clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  assign start = capture_ctl[CTL_START];
  assign stop  = capture_ctl[CTL_END];
  assign shared_start = {capture_ctl[CTL_LANE_LSB +: 2], 3'b000} > capture_ctl[CTL_COUNT_LSB +: 5];
  assign write = !lane_quiet && !core_in_reset && (start || in_packet);
  assign write_binary_next = next_binary(write_binary);

  // The lane reset asserts at any phase of rx_clk, so the write side sees it
  // only through these two flops, which it does not clear. The second one
  // masks a metastable first one for a cycle. The writes at the two edges
  // after the assertion still go ahead, and the core drops the beat sampled
  // after the assertion, since rx_in_reset reaches the core first.
  // At the release the synchroniser drops the beat of the first edge and
  // rx_reset_held the beat of the second one.
  always_ff @(posedge rx_clk) begin
    rx_reset_held    <= rx_reset;
    rx_reset_settled <= rx_reset_held;
  end

  assign lane_quiet = rx_reset_held && rx_reset_settled;

  // lane framing: a start opens a packet, an end alone closes it, and a
  // start and end open one only when they can be a shared beat
  always_ff @(posedge rx_clk) begin
    if (lane_quiet || core_in_reset) begin
      in_packet <= 1'b0;
    end else if (in_packet) begin
      if (!start && stop) begin
        in_packet <= 1'b0;
      end
    end else if (start && (!stop || shared_start)) begin
      in_packet <= 1'b1;
    end
  end

  // write pointer, cleared only with both domains in reset
  always_ff @(posedge rx_clk) begin
    if (lane_quiet && core_in_reset) begin
      write_binary <= PTR_W'(FIRST);
      write_gray   <= to_gray(PTR_W'(FIRST));
      write_index  <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
      if (write_index == INDEX_W'(DEPTH - 1)) begin
        write_index <= '0;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write) begin
      entry[write_index] <= {capture_ctl, capture_data};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_checking && write) begin
      assert ($onehot(write_gray ^ to_gray(write_binary_next)))
        else $error("write pointer changes more than one bit");
    end
  end

  // core side
  logic [PTR_W-1:0]   write_gray_core;
  logic [PTR_W-1:0]   read_binary;
  logic [PTR_W-1:0]   read_gray;
  logic [PTR_W-1:0]   read_binary_next;
  logic [INDEX_W-1:0] read_index;
  logic [PTR_W-1:0]   follow_binary;

  ipw_sync #(.WIDTH(PTR_W)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  ipw_sync u_rx_reset_sync (
    .clk (core_clk),
    .d   (rx_reset),
    .q   (rx_in_reset)
  );

  assign read_pending     = !core_reset && (read_gray != write_gray_core);
  assign read_binary_next = next_binary(read_binary);
  assign follow_binary    = from_gray(write_gray_core);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_binary <= follow_binary;
      read_gray   <= write_gray_core;
      read_index  <= entry_index(follow_binary);
      beat_valid  <= 1'b0;
    end else begin
      beat_valid <= read_pending;
      if (read_pending) begin
        read_binary <= read_binary_next;
        read_gray   <= to_gray(read_binary_next);
        if (read_index == INDEX_W'(DEPTH - 1)) begin
          read_index <= '0;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_checking && read_pending) begin
      assert ($onehot(read_gray ^ to_gray(read_binary_next)))
        else $error("read pointer changes more than one bit");
    end
  end

  // read register, on the gated clock: it matters only with beat_valid
  logic [BEAT_W-1:0] read_entry;

  always_comb begin
    read_entry = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == INDEX_W'(i)) begin
        read_entry = entry[i];
      end
    end
  end

  // The beat's byte count and its shared-beat flag are decoded ahead of the
  // read register, to keep them off the parser's admission and space paths.
  logic [CTL_W-1:0] read_ctl;
  logic [4:0]       read_count;
  logic [1:0]       read_lane;

  assign read_ctl   = read_entry[BEAT_W-1 -: CTL_W];
  assign read_count = read_ctl[CTL_COUNT_LSB +: 5];
  assign read_lane  = read_ctl[CTL_LANE_LSB +: 2];

  always_ff @(posedge core_gated_clk) begin
    {beat_ctl, beat_data} <= read_entry;
    beat_bytes  <= read_ctl[CTL_END] ? ({1'b0, read_count} + 6'd1) : 6'd32;
    beat_shared <= {read_lane, 3'b000} > read_count;
  end

endmodule
