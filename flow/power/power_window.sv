// Activity window of one partition copy for the power estimate
`timescale 1ns/1ps
module power_window;
  string file;
  real settle_ns;
  real dump_start_ns;
  real traffic_start_ns;
  real traffic_end_ns;

  // Counting starts once the lanes have carried traffic for settle_ns, so
  // the free-list fill after reset and the pipeline fill stay out.
  initial begin
    if (!$value$plusargs("power_file=%s", file))
      file = "activity.saif";
    if (!$value$plusargs("power_settle_ns=%f", settle_ns))
      settle_ns = 500.0;
    traffic_start_ns = 0.0;
    traffic_end_ns = 0.0;
    wait (ipw_tb.record_beats);
    traffic_start_ns = $realtime;
    #(settle_ns);
    dump_start_ns = $realtime;
    $dumpfile(file);
    $dumpvars(0, ipw_tb.dut.u_port0);
    wait (!ipw_tb.record_beats);
    traffic_end_ns = $realtime;
  end

  final begin
    $display("POWER traffic %0.1f %0.1f dump %0.1f %0.1f", traffic_start_ns, traffic_end_ns, dump_start_ns,
             $realtime);
  end
endmodule

bind ipw_tb power_window u_power_window();
