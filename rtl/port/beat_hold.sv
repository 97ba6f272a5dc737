// Holds beats on their way to the packer while they carry bytes of a packet
// that may still turn out a runt. Only the newest packet can be unresolved,
// so one resolve or runt event applies to every held tentative part; a beat
// leaves from the head once none of its parts is tentative.
module beat_hold
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // from framing
  input  logic              push,
  input  logic [DATA_W-1:0] push_data,
  input  logic [5:0]        push_a_bytes,
  input  logic              push_a_tentative,
  input  logic              push_a_end,
  input  logic              push_b_start,
  input  logic [1:0]        push_b_lane,
  input  logic              resolve,
  input  logic              runt,

  // to the packer
  output logic              out_valid,
  output logic [DATA_W-1:0] out_data,
  output logic [5:0]        out_a_bytes,
  output logic              out_a_end,
  output logic              out_b_start,
  output logic [1:0]        out_b_lane,
  output logic              empty
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  localparam int DEPTH = 4;

  logic [DATA_W-1:0] entry_data        [DEPTH];
  logic [5:0]        entry_a_bytes     [DEPTH];
  logic              entry_a_tentative [DEPTH];
  logic              entry_a_end       [DEPTH];
  logic              entry_b_start     [DEPTH];
  logic              entry_b_tentative [DEPTH];
  logic [1:0]        entry_b_lane      [DEPTH];

  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [1:0] head;

  assign head      = read_ptr[1:0];
  assign empty     = write_ptr == read_ptr;
  assign out_valid = !empty && !entry_a_tentative[head] && !entry_b_tentative[head];

  assign out_data    = entry_data[head];
  assign out_a_bytes = entry_a_bytes[head];
  assign out_a_end   = entry_a_end[head];
  assign out_b_start = entry_b_start[head];
  assign out_b_lane  = entry_b_lane[head];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (out_valid) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset && push) begin
      assert ((write_ptr - read_ptr) != 3'(DEPTH) || out_valid)
        else $error("beat hold overflow");
    end
  end

  // resolution of the held tentative parts
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (resolve || runt) begin
        entry_a_tentative[i] <= 1'b0;
        entry_b_tentative[i] <= 1'b0;
      end
      if (runt && entry_a_tentative[i]) begin
        entry_a_bytes[i] <= 6'd0;
      end
      if (runt && entry_b_tentative[i]) begin
        entry_b_start[i] <= 1'b0;
      end
    end
    if (push) begin
      entry_data[write_ptr[1:0]]        <= push_data;
      entry_a_bytes[write_ptr[1:0]]     <= push_a_bytes;
      entry_a_tentative[write_ptr[1:0]] <= push_a_tentative;
      entry_a_end[write_ptr[1:0]]       <= push_a_end;
      entry_b_start[write_ptr[1:0]]     <= push_b_start;
      entry_b_tentative[write_ptr[1:0]] <= push_b_start;
      entry_b_lane[write_ptr[1:0]]      <= push_b_lane;
    end
  end

endmodule
