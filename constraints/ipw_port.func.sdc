# ipw_port, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
create_clock -name rx_clk -period 1280 [get_ports rx_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rx_clk}]

# Scan controls
# Functional mode: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops load D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging register files have only a typical view, so they take 10%,
# and their setup and hold times grow by as much.
set staging_rams [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $staging_rams
set_timing_derate -late 1.10 -cell_delay $staging_rams
set_timing_derate -early 1.10 -cell_check $staging_rams
set_timing_derate -late 1.10 -cell_check $staging_rams

# Receive lane, against the rx_clk pin
# Data is valid from 250 ps before to 250 ps after each rising edge at the pins.
set lane_inputs [get_ports {rx_data[*] rx_ctl[*]}]
set_input_delay -clock rx_clk -max 1030 $lane_inputs
set_input_delay -clock rx_clk -min 250 $lane_inputs

# Core-side ports, against the mean register clock
# Each is registered at the top within 40 um of the east edge, or 140 um of
# the south pins for the bank-write bus. Outside the partition a path takes
# the top's scan flop (95 ps clock to output, 50 ps setup at SS), 0.6 ps/um
# of buffered wire and the top's 40 ps share of skew:
#   east inputs   95 + 24 + 40 = 159, so 160
#   east outputs  50 + 24 + 40 = 114, so 120
#   south outputs 50 + 84 + 40 = 174, so 180
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set east_inputs [get_ports {core_rst_n port_en page_512 wr_pair[*] grant_valid grant_first[*] grant_second[*] rel_ready desc_ready}]
set_input_delay {*}$core_outside -max 160 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs

set east_outputs [get_ports {grant_ready rel_valid rel_page[*] desc_valid desc_data[*] port_idle count_pkt count_drop count_runt count_trunc}]
set_output_delay {*}$core_outside -max 120 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Header pins meet the top's header slice, a register pair at the notch
# corner whose ready output is itself a flop. The longest route, from lane
# 7's east edge to the notch corner, is about 280 um, or 170 ps of buffered
# wire at 0.6 ps/um. Outside the partition the header ready takes the
# slice's clock to output, the wire and the skew share (95 + 170 + 40 = 305,
# so 310), and the header outputs the wire, the slice's setup and the skew
# share (170 + 50 + 40 = 260).
set header_input [get_ports hdr_ready]
set_input_delay {*}$core_outside -max 310 $header_input
set_input_delay {*}$core_outside -min 0 $header_input

set header_outputs [get_ports {hdr_valid hdr_data[*] hdr_last hdr_bytes[*] hdr_seq[*]}]
set_output_delay {*}$core_outside -max 260 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs

set south_outputs [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$core_outside -max 180 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Scan chain ends
# Each is wired through buffers only to one of the top's scan pins at the
# edge nearest the partition's chain pins: the notch's west edge for lanes
# 0 to 4, the south edge under the column for lanes 5 to 7. The
# specification gives them 30% of the period (283 ps) at the top's pins. The
# longest route, from lane 5's chain pins to the south edge, is about 240
# um, or 145 ps of buffered wire at 0.6 ps/um, so each side sees 430 ps.
set scan_outside 430
set_input_delay {*}$core_outside -max $scan_outside [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Crossings
# The FIFO's entries and Gray pointers and the reset levels cross between the
# two clocks through two-flop synchronisers. Only their flight time is
# bounded, to one period of the destination clock, without clock latency
# ("An in-depth look at set_max_delay and set_min_delay in timing constraints
# of asynchronous circuits", section 2; "FPGA timing constraints in practice:
# bus skew in clock-domain-crossing design", section 2.2, the Gray-code case).
set_max_delay 941.18 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous rx_clk and core_clk.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The Gray write pointer into its synchroniser is bounded by name as well, so
# that its bound stays if the clock-wide one is ever split. The timer has no
# bus-skew check: the skew between its bits (300 ps at most) is measured by
# the project's own Gray skew report.
set_max_delay 941.18 -ignore_clock_latency \
  -from [get_pins {u_fifo.write_gray*/CLK}] -to [get_pins {u_fifo.u_write_pointer_sync.stage1*/D}]
# The core-in-reset level and the read side cross back to the lane.
set_max_delay 1280 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# No hold relation exists between the asynchronous core_clk and rx_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Lane reset
# rx_rst_n reaches only the clears of the lane's reset synchroniser, whose
# two flops retime its release, so its flight there is bounded to one rx_clk
# period. Its assertion leaves the synchroniser at any phase and enters the
# lane's logic only through first synchroniser stages (u_fifo.rx_reset_held
# on rx_clk, u_fifo.u_rx_reset_sync on core_clk), so the bound stops at
# the clears.
set lane_reset_clears [get_pins {u_lane_reset_sync.stage*/RESETN}]
set_max_delay 1280 -ignore_clock_latency -from [get_ports rx_rst_n] -to $lane_reset_clears
# rx_rst_n has no clock, so a removal check on it has no meaning.
set_false_path -hold -from [get_ports rx_rst_n] -to $lane_reset_clears
