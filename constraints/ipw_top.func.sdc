# ipw_top in functional mode; times in ps, loads in fF

# core clock
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive lanes, each on its own forwarded clock
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period 1280 [get_ports "rx_clk\[$lane\]"]
}
set_clock_uncertainty -setup 38 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# mode: the clock muxes pass the functional clocks and every clock gate obeys its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their cells take 10% in place of 5%,
# and their setup and hold times grow by as much.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# receive lanes: data is valid from 250 ps before to 250 ps after each edge at the pins
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_inputs [get_ports "rx${lane}_data* rx${lane}_ctl*"]
  set_input_delay -clock rx_clk$lane -min 250 $lane_inputs
  set_input_delay -clock rx_clk$lane -max 1030 $lane_inputs
}

# header copies to the packet processor
set_input_delay {*}$core -min 0 [get_ports hdr*_ready]
set_input_delay {*}$core -max 380 [get_ports hdr*_ready]
set header_outputs [get_ports "hdr*_data* hdr*_valid hdr*_last hdr*_bytes* hdr*_seq*"]
set_output_delay {*}$core -min 0 $header_outputs
set_output_delay {*}$core -max 380 $header_outputs

# read channels and link reads from the egress reader
set read_inputs [get_ports -filter "direction == input" "rd* lnk*"]
set_input_delay {*}$core -min 0 $read_inputs
set_input_delay {*}$core -max 425 $read_inputs
set read_outputs [get_ports -filter "direction == output" "rd* lnk*"]
set_output_delay {*}$core -min 0 $read_outputs
set_output_delay {*}$core -max 425 $read_outputs

# descriptors and page returns; the queue manager is far away
set queue_inputs [get_ports "desc_ready free_valid* free_page*"]
set_input_delay {*}$core -min 0 $queue_inputs
set_input_delay {*}$core -max 470 $queue_inputs
set queue_outputs [get_ports "desc_data* desc_valid free_ready"]
set_output_delay {*}$core -min 0 $queue_outputs
set_output_delay {*}$core -max 470 $queue_outputs

# APB
set apb_inputs [get_ports "psel penable pwrite paddr* pwdata*"]
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set apb_outputs [get_ports "prdata* pready pslverr"]
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 4000 $apb_outputs

# scan ports, held at 30% of the core period while the chains are idle;
# scan_clk reaches only the clock muxes' unselected inputs in this mode
set scan_inputs [get_ports "scan_in* scan_mode scan_en scan_clk"]
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$core -max 283 $scan_inputs
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 283 [get_ports scan_out*]

# Resets assert asynchronously and release through a synchroniser in
# their own domain. Each arrives as its domain's inputs do, and its path to
# the synchroniser keeps a bound of one period of that domain, counted
# without clock latency, and no hold or removal check, because the release
# edge is re-timed by the synchroniser.
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$core -max 0 [get_ports core_rst_n]
set_input_delay {*}$apb -min 0 [get_ports presetn]
set_input_delay {*}$apb -max 4000 [get_ports presetn]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk$lane -min 250 [get_ports "rx_rst_n\[$lane\]"]
  set_input_delay -clock rx_clk$lane -max 1030 [get_ports "rx_rst_n\[$lane\]"]
}
set_max_delay 941.18 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay 1280 -ignore_clock_latency -from [get_ports "rx_rst_n\[$lane\]"]
  set_false_path -hold -from [get_ports "rx_rst_n\[$lane\]"]
}

# core_rst_n also closes the core's valid and ready outputs through gates
# alone (the handshake gate in u_clk_rst_test). Its bound of two core
# periods, less each output's budget outside, has those outputs read low
# outside at every core_clk edge that comes two periods or more after the
# assertion. The core's groups take the reset at the third edge after it
# (synchroniser, trunk, copy), which is always later, so no transfer is
# taken while the logic behind a port is in reset. One period would not
# serve: the pins lie up to 760 um from core_rst_n, and run R38 read
# 1,155 ps to hdr0_valid against 516 ps.
set handshake_outputs [get_ports "hdr*_valid rd*_addr_ready rd*_data_valid desc_valid free_ready lnk_addr_ready lnk_data_valid"]
set_max_delay 1882.35 -ignore_clock_latency -from [get_ports core_rst_n] -to $handshake_outputs
# The gate opens again with the core reset synchroniser, two edges before
# the groups behind those outputs leave their synchronous reset, so every
# such output stays low until then whatever the gate does. The path from
# the synchroniser to the outputs has three cycles, and its hold stays at
# the launching edge.
set core_reset_release [get_pins {u_clk_rst_test.u_core_reset_sync.stage2*/CLK}]
set_multicycle_path -setup 3 -from $core_reset_release -to $handshake_outputs
set_multicycle_path -hold 2 -from $core_reset_release -to $handshake_outputs

# APB and core cross by a request/acknowledge handshake whose data is
# held until it is acknowledged. Each direction keeps a datapath-only bound
# of one destination period, as in "An in-depth look at set_max_delay and
# set_min_delay in timing constraints of asynchronous circuits", section
# 2.2, and no hold check, since the two clocks have no phase relation.
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# The core reset level crosses into each lane inside its partition, and
# the partition's timing view keeps that check at its core_rst_n pin, so
# the crossing shows at both levels. It keeps a datapath-only bound of one
# lane period and no hold check, as in "FPGA timing constraints in
# practice: bus skew in clock-domain-crossing design", section 2.2.
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay 1280 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# The lanes' crossings into the core lie inside the partitions, which this
# level reads through their timing views, so their bound is in the flat-only
# constraints (ipw_top.func.flat.sdc) that flat timing reads after this file.
