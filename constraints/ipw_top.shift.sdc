# ipw_top in scan shift mode; times in ps, loads in fF

# Shift clock. The clock mux at every domain root selects it, so it is
# the only clock in this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode: the muxes pass scan_clk, reset synchronisers are held inactive and clock gates are open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The lane clocks are held low while the chains shift. The lane clock muxes
# pass scan_clk, so this changes no path when the partitions are read flat,
# but their timing views, written in functional mode, show rx_clk as a
# register clock, which would otherwise have no clock in this mode.
set_case_analysis 0 [get_ports rx_clk*]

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

# every port is budgeted at 30% of the shift period
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]
# the functional clocks reach only the clock muxes' unselected inputs
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_clk"} {
    lappend inputs $port
  }
}
set_input_delay {*}$shift -min 0 $inputs
set_input_delay {*}$shift -max 3000 $inputs
set_output_delay {*}$shift -min 0 [all_outputs]
set_output_delay {*}$shift -max 3000 [all_outputs]

# Resets still reach the synchronisers' asynchronous pins in this mode.
# They keep a bound of one shift period without clock latency and no
# hold or removal check, because the synchronisers' outputs are held
# inactive and no chain ends on a synchroniser's first stage. scan_mode
# also holds the core's handshake gate open, so core_rst_n reaches no
# output here.
set resets [get_ports "core_rst_n rx_rst_n* presetn"]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The lanes' data and sideband pins reach only the partitions' capture
# flops, which this level reads through their timing views; their bound is
# in the flat-only constraints (ipw_top.shift.flat.sdc).
