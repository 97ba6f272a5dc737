kind = "block"
kit = "asap7"
cells = 120000

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.25, 1.03]
against = "pin"

[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["rd*", "lnk*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["desc*", "free*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_256x32 = 0.4

[[goal]]
figure = "bench_lane_gbps"
min = 199.0

[[goal]]
figure = "bench_dropped_packets"
max = 0

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

[[goal]]
figure = "bench_header_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 430000
