// Registers beside one partition for the controls that the south strip sends
// it, so that each control reaches the partition from a flop next to it.
// The grant valid holds an offer until the port takes it, and the page
// manager sends the next offer only once it has seen the take. The pages come
// straight from the manager's offer register, which holds still from a cycle
// before the valid rises. A list rebuild withdraws an offer, which is safe
// because every port is then disabled and a disabled port takes no grant.
module port_pipe
  import ipw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // from the south strip
  input  logic              send_port_en,
  input  logic              send_page_512,
  input  logic              send_grant,
  input  logic              withdraw,
  input  logic              send_rel_ready,
  input  logic              send_desc_ready,

  // to the partition
  output logic              port_en,
  output logic              page_512,
  output logic              grant_valid,
  input  logic              grant_ready,
  output logic              rel_ready,
  output logic              desc_ready
);

  // assertions wait for a reset
  logic checking;

  ipw_check_start u_check_start (
    .clk      (clk),
    .reset    (!rst_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || withdraw) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= send_grant | (grant_valid & ~grant_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_en    <= 1'b0;
      page_512   <= 1'b0;
      rel_ready  <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      port_en    <= send_port_en;
      page_512   <= send_page_512;
      rel_ready  <= send_rel_ready;
      desc_ready <= send_desc_ready;
    end
  end

  // a new offer never lands on one the port has not taken
  always_ff @(posedge clk) begin
    if (checking && rst_n && send_grant) begin
      assert (!grant_valid || grant_ready)
        else $error("port_pipe: grant offer overwritten");
    end
  end

endmodule
