// Port enable, close and release sequence, clock gate and counter pulses.
// A disabled port that has drained sends a close for its open page (if it
// stored a byte since the last one), hands back its unused pages, restarts
// its stream at a page boundary and then reports idle.
module port_ctrl
  import ipw_pkg::*;
(
  input  logic        core_clk,
  input  logic        reset,
  input  logic        scan_en,

  // configuration pins
  input  logic        port_en,
  input  logic        page_512,
  output logic        port_enable,
  output logic        page_large,

  // clock gate of the beat datapath
  input  logic        gate_enable,
  output logic        gated_clk,

  // drain state
  input  logic        keeping,
  input  logic        hold_empty,
  input  logic        pack_busy,
  input  logic        drained,
  input  logic        stored,
  input  logic [15:0] space,
  input  logic        close_done,
  input  logic        release_done,

  // sequence
  output logic        admit_enable,
  output logic        grant_allow,
  output logic        close_request,
  output logic        release_start,
  output logic        releasing,
  output logic        restart,
  output logic        port_idle,

  // counter events
  input  logic        event_pkt,
  input  logic        event_trunc,
  input  logic        event_drop,
  input  logic [1:0]  event_runt,
  output logic        count_pkt,
  output logic        count_drop,
  output logic        count_runt,
  output logic        count_trunc
);

  typedef enum logic [2:0] {
    RUN,
    CLOSE,
    RELEASE_START,
    RELEASE,
    IDLE
  } state_t;

  state_t state;

  always_ff @(posedge core_clk) begin
    port_enable <= port_en;
    page_large  <= page_512;
  end

  // The gate opens whenever a beat is in the datapath or about to enter it.
  // Registers behind it hold data that is read only with a valid bit from
  // the ungated clock, so a closed gate never changes what they deliver.
  ipw_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // close and release sequence
  logic quiet;

  assign quiet = drained && !keeping && hold_empty && !pack_busy;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        RUN: begin
          if (!port_enable && quiet) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (!stored || close_done) begin
            state <= RELEASE_START;
          end
        end
        RELEASE_START: begin
          state <= RELEASE;
        end
        RELEASE: begin
          if (release_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (port_enable) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // A disabled port still takes pages for the packet it is finishing. With
  // 128 B pages two pairs of space are kept ahead, because a grant can take
  // that long to come while the page manager serves the other ports. A pair
  // of 512 B pages lasts four times as long, so one pair is enough there.
  assign admit_enable  = (state == RUN) && port_enable;
  assign grant_allow   = (state == RUN) && (port_enable || keeping)
                      && (space <= (page_large ? 16'd1024 : 16'd512));
  assign close_request = (state == CLOSE) && stored;
  assign release_start = state == RELEASE_START;
  assign releasing     = state == RELEASE;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      restart   <= 1'b0;
      port_idle <= 1'b0;
    end else begin
      restart   <= (state == RELEASE) && release_done;
      port_idle <= (state == IDLE) && !port_enable;
    end
  end

  // counter pulses; two runts can end in one beat
  logic [2:0] runt_total;
  logic [1:0] runt_pending;

  assign runt_total = {1'b0, runt_pending} + {1'b0, event_runt};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      count_pkt    <= 1'b0;
      count_drop   <= 1'b0;
      count_runt   <= 1'b0;
      count_trunc  <= 1'b0;
      runt_pending <= '0;
    end else begin
      count_pkt    <= event_pkt;
      count_drop   <= event_drop;
      count_trunc  <= event_trunc;
      count_runt   <= runt_total != 3'd0;
      runt_pending <= 2'(runt_total - 3'(runt_total != 3'd0));
    end
  end

endmodule
