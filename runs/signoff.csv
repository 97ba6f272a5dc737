name,figure,value
ipw_port,bench_dropped_packets,0
ipw_port,bench_header_latency_cycles,9
ipw_port,bench_lane_gbps,199.98
ipw_port,bench_read_latency_cycles,5
ipw_port,cell_area_um2,7508.25
ipw_port,core_area_um2,13819.9
ipw_port,die_area_um2,14138.2
ipw_port,excepted_endpoints,1124
ipw_port,exceptions,13
ipw_port,hold_slack_ns,0.019881
ipw_port,max_delays_ns,2.22118
ipw_port,period_ns,0.94118
ipw_port,power_mw,48.9981
ipw_port,setup_slack_ns,0.004844
ipw_port,synth_cells,37367
ipw_port,timed_endpoints,42690
ipw_port,wire_length_um,336615
