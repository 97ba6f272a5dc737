name,figure,value
ipw_port,bench_dropped_packets,0
ipw_port,bench_header_latency_cycles,10
ipw_port,bench_lane_gbps,199.98
ipw_port,bench_read_latency_cycles,5
ipw_port,cell_area_um2,7348
ipw_port,core_area_um2,13595.4
ipw_port,die_area_um2,13911.4
ipw_port,excepted_endpoints,1124
ipw_port,exceptions,13
ipw_port,hold_slack_ns,0.018963
ipw_port,max_delays_ns,2.22118
ipw_port,period_ns,0.94118
ipw_port,power_mw,48.8373
ipw_port,setup_slack_ns,0.007256
ipw_port,synth_cells,38441
ipw_port,timed_endpoints,41626
ipw_port,wire_length_um,344626
