// Shared sizes and field layouts
package ipw_pkg;

  // clock-crossing FIFO entries per port (5 to 7 accepted)
  localparam int FIFO_DEPTH = 5;

  localparam int NUM_PORTS   = 8;
  localparam int DATA_W      = 256;
  localparam int BYTES       = DATA_W / 8;
  localparam int CTL_W       = 10;
  localparam int BEAT_W      = DATA_W + CTL_W;
  localparam int PAGE_W      = 10;
  localparam int WORD_ADDR_W = 12;
  localparam int SEQ_W       = 8;
  localparam int LEN_W       = 14;
  localparam int OFFSET_W    = 9;
  localparam int LINK_W      = 21;
  localparam int PORT_DESC_W = 43;
  localparam int SCAN_CHAINS_PORT = 8;
  localparam int SCAN_CHAINS_TOP  = 72;

  localparam int MIN_PACKET_BYTES = 64;
  localparam int MAX_PACKET_BYTES = 9216;
  localparam int HEADER_BYTES     = 128;

  // receive sideband bits
  localparam int CTL_START = 0;
  localparam int CTL_END   = 1;
  localparam int CTL_ERROR = 2;
  localparam int CTL_COUNT_LSB = 3;
  localparam int CTL_LANE_LSB  = 8;

  // descriptor slot fields, as bit positions in a 64-bit slot
  localparam int DESC_VALID      = 0;
  localparam int DESC_PORT_LSB   = 1;
  localparam int DESC_SEQ_LSB    = 4;
  localparam int DESC_PAGE_LSB   = 12;
  localparam int DESC_OFFSET_LSB = 22;
  localparam int DESC_LENGTH_LSB = 31;
  localparam int DESC_ERROR      = 45;
  localparam int DESC_CLOSE      = 46;

  // APB register addresses
  localparam logic [11:0] REG_PORT_EN     = 12'h000;
  localparam logic [11:0] REG_PAGE_SIZE   = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_SNAPSHOT    = 12'h00C;
  localparam logic [11:0] REG_RET_REFUSED = 12'h010;
  localparam logic [11:0] REG_COUNT_BASE  = 12'h100;

endpackage
