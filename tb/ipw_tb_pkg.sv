// Shared types and helpers of the top-level testbench
package ipw_tb_pkg;

  // packet kinds, as the model writes them and as the bench refines them
  localparam int KIND_DELIVER    = 0;
  localparam int KIND_RUNT       = 1;
  localparam int KIND_MAYBE      = 2;
  localparam int KIND_IGNORED    = 3;
  localparam int KIND_DROP       = 4;
  localparam int KIND_CUT        = 5;
  localparam int KIND_LOST       = 6;
  localparam int KIND_MAYBE_LOST = 7;
  localparam int KIND_WHOLE_OR_DROP = 8;

  localparam int UNKNOWN = -1;

  // Same function as packet_byte() in the model.
  function automatic logic [7:0] packet_byte(int unsigned uid, int unsigned index);
    int unsigned value;
    if (index < 4)
      return uid[8*index +: 8];
    value = uid * 32'h9E3779B1 + index * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7:0];
  endfunction

  // one stored packet that the egress model reads back
  class Job;
    int port;
    int order;
    int seq;
    int page;
    int offset;
    int length;
    bit error;
    longint position;
    int first_index;
    int last_index;
    int next_index;
    int received;
    real desc_time;
    int page_left [];
    logic [7:0] data [];

    function new(int port, int order, int length);
      this.port = port;
      this.order = order;
      this.length = length;
      data = new[length];
    endfunction
  endclass

  // one word read on a read channel, with the other packets that share the word
  class ReadRequest;
    ReadRequest shared [$];
    Job job;
    int address;
    int page_index;
    int packet_index;
    int first_byte;
    int last_byte;
    longint cycle;
  endclass

  // one link entry read
  class LinkRequest;
    int port;
    int index;
    int page;
    int stream_start;
    int reach;
    longint cycle;
  endclass

  // one header copy as it left a port
  class HeaderCopy;
    int seq;
    int words;
    int length;
    logic [7:0] data [128];
  endclass

endpackage
