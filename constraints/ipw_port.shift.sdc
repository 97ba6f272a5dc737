# ipw_port, scan shift mode (ps, fF)

# Clocks
# The top's clock mux puts scan_clk on the core_clk pin in this mode, and the
# lane's own mux selects the scan_clk pin, so one clock has both sources.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan controls
# Shift mode: every clock mux passes scan_clk and reset synchronisers are held off.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops load SI and clock gates are open.
set_case_analysis 1 [get_ports scan_en]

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

# Ports, 30% of the shift period
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]

# The lane pins are left out: they are asynchronous in this mode (below).
set lane_pins [get_ports {rx_rst_n rx_data[*] rx_ctl[*]}]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^rx_(rst_n|data|ctl)} [get_name $port]]} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$shift_outside -max 3000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs

set_output_delay {*}$shift_outside -max 3000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]

# Lane pins
# In shift mode the lane's data pins reach only the D pins of the capture
# flops, which take SI, and the lane's reset synchroniser is held inactive
# by scan_mode. So the lane pins are taken as asynchronous here, and only
# their flight is bounded. Timed against scan_clk instead, their hold had
# the repair pad every lane input by 100 ps or more in functional mode too.
set_max_delay 1280 -ignore_clock_latency -from $lane_pins
# The lane pins have no clock in this mode, so a hold or removal check on them has no meaning.
set_false_path -hold -from $lane_pins
