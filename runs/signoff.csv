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
