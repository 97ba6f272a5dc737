name,figure,value
ipw_port,bench_dropped_packets,0
ipw_port,bench_header_latency_cycles,10
ipw_port,bench_lane_gbps,199.98
ipw_port,bench_read_latency_cycles,5
ipw_port,cell_area_um2,7599.23
ipw_port,core_area_um2,13985.4
ipw_port,die_area_um2,14305.9
ipw_port,excepted_endpoints,1124
ipw_port,exceptions,13
ipw_port,hold_slack_ns,0.019869
ipw_port,max_delays_ns,2.22118
ipw_port,period_ns,0.94118
ipw_port,power_mw,49.8155
ipw_port,setup_slack_ns,0.007466
ipw_port,synth_cells,38450
ipw_port,timed_endpoints,43410
ipw_port,wire_length_um,339675
ipw_top,bench_dropped_packets,0
ipw_top,bench_header_latency_cycles,10
ipw_top,bench_lane_gbps,199.98
ipw_top,bench_read_latency_cycles,5
ipw_top,cell_area_um2,23975.4
ipw_top,core_area_um2,427329
ipw_top,die_area_um2,427512
ipw_top,excepted_endpoints,312
ipw_top,exceptions,22
ipw_top,hold_slack_ns,0.009654
ipw_top,max_delays_ns,14.1035
ipw_top,multicycles,5
ipw_top,period_ns,0.94118
ipw_top,power_mw,604.969
ipw_top,setup_slack_ns,0
ipw_top,synth_cells,97179
ipw_top,timed_endpoints,145054
ipw_top,wire_length_um,3.73607e+06
