# Last setup and hold misses of ipw_port, mended on the routed database
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/10_route.odb {slow fast} 1
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
add_shift_mode -placement
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_dont_use [get_lib_cells */HB*]
# The last setup misses are deep paths of the framing and header logic
# (2 ps short at sign-off in run U), so the routed repair may also use SLVT
# buffers, inverters and AND-OR cells, within the 35% share that the
# specification allows. Flops and clock gates stay RVT.
unset_dont_use [get_lib_cells {*/INVx*_ASAP7_75t_SL */BUFx*_ASAP7_75t_SL */AO*_ASAP7_75t_SL */A2O*_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*/*xp*_ASAP7_75t_SL */*x1p*_ASAP7_75t_SL}]

source $::env(ROUTED_REPAIR)

set reports $::env(REPORTS)
set antenna_violations [check_antennas -report_file $reports/11_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
detailed_route -check_only -output_drc $reports/11_route_check.rpt
global_connect

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack eco {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/11_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/11_hold_paths.rpt

write_db $::env(RESULTS)/11_eco.odb
write_def $::env(RESULTS)/11_eco.def
write_verilog $::env(RESULTS)/11_eco.v
write_verilog -include_pwr_gnd $::env(RESULTS)/11_eco_power.v
