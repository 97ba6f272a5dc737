// Descriptor collector.
// Each port's descriptors wait in a small queue of their own, sent against
// credits so that the port's ready comes from a flop. Slot s of the output
// register serves ports s and s + 4 in turn, one descriptor per port and
// cycle, so up to four descriptors leave in a cycle.
module desc_collect
  import ipw_pkg::*;
#(
  // ports whose descriptor bus has a spine stage ahead of this unit
  parameter logic [NUM_PORTS-1:0] SPINE_STAGE = 8'h0F
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // ports
  input  logic [NUM_PORTS-1:0]                   in_valid,
  input  logic [NUM_PORTS-1:0][PORT_DESC_W-1:0]  in_data,
  output logic [NUM_PORTS-1:0]                   in_ready,
  output logic [NUM_PORTS-1:0]                   close_seen,

  // pins
  output logic [DATA_W-1:0]                      desc_data,
  output logic                                   desc_valid,
  input  logic                                   desc_ready
);

  localparam int DEPTH   = 3;
  localparam int SLOT_W  = 64;
  localparam int CLOSE   = DESC_CLOSE - DESC_SEQ_LSB;

  logic [NUM_PORTS-1:0]                  take;
  logic [NUM_PORTS-1:0]                  queue_push;
  logic [NUM_PORTS-1:0][PORT_DESC_W-1:0] queue_data;
  logic [NUM_PORTS-1:0]                  queue_pop;
  logic [PORT_DESC_W-1:0]                queue_head [NUM_PORTS];
  logic [1:0]                            queue_count [NUM_PORTS];
  logic [NUM_PORTS-1:0]                  request;
  logic [2:0]                            credits [NUM_PORTS];
  logic [NUM_PORTS-1:0]                  pop_q;

  logic [3:0]                            turn;
  logic                                  out_load;
  logic [3:0]                            slot_valid;
  logic [2:0]                            slot_port [4];
  logic [NUM_PORTS-1:0]                  chosen;

  assign take = in_valid & in_ready;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    // spine stage for the far ports
    if (SPINE_STAGE[p]) begin : gen_spine
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          queue_push[p] <= 1'b0;
        end else begin
          queue_push[p] <= take[p];
        end
      end

      always_ff @(posedge clk) begin
        queue_data[p] <= in_data[p];
      end
    end else begin : gen_direct
      assign queue_push[p] = take[p];
      assign queue_data[p] = in_data[p];
    end

    flop_fifo #(
      .WIDTH (PORT_DESC_W),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (queue_push[p]),
      .push_data (queue_data[p]),
      .pop       (queue_pop[p]),
      .head      (queue_head[p]),
      .count     (queue_count[p])
    );

    assign request[p]    = queue_count[p] != 2'd0;
    assign close_seen[p] = take[p] & in_data[p][CLOSE];

    // Credits cover the queue and the spine stage. A credit comes back a
    // cycle after its pop, to keep desc_ready off the adders.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pop_q[p]    <= 1'b0;
        credits[p]  <= 3'(DEPTH);
        in_ready[p] <= 1'b0;
      end else begin
        pop_q[p]    <= queue_pop[p];
        credits[p]  <= credits[p] - 3'(take[p]) + 3'(pop_q[p]);
        in_ready[p] <= (credits[p] - 3'(take[p]) + 3'(pop_q[p])) != 3'd0;
      end
    end
  end

  // round robin between the two ports of each slot
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    always_comb begin
      if (request[k] && (!request[k + 4] || !turn[k])) begin
        slot_valid[k] = 1'b1;
        slot_port[k]  = 3'(k);
      end else begin
        slot_valid[k] = request[k + 4];
        slot_port[k]  = 3'(k + 4);
      end
      chosen[k]     = slot_valid[k] & (slot_port[k] == 3'(k));
      chosen[k + 4] = slot_valid[k] & (slot_port[k] == 3'(k + 4));
    end
  end

  // output register
  assign out_load  = ~desc_valid | desc_ready;
  assign queue_pop = chosen & {NUM_PORTS{out_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      turn       <= '0;
    end else if (out_load) begin
      desc_valid <= |slot_valid;
      for (int k = 0; k < 4; k++) begin
        if (slot_valid[k]) begin
          turn[k] <= (slot_port[k] == 3'(k));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int s = 0; s < 4; s++) begin
        if (slot_valid[s]) begin
          desc_data[SLOT_W*s +: SLOT_W] <= {{(SLOT_W - PORT_DESC_W - 4){1'b0}},
                                            queue_head[slot_port[s]], slot_port[s], 1'b1};
        end else begin
          desc_data[SLOT_W*s +: SLOT_W] <= '0;
        end
      end
    end
  end

endmodule
