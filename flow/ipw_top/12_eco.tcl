# Last setup and hold misses of ipw_top, mended on the routed database
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/11_route.odb {slow fast} 1
set_propagated_clock [all_clocks]
add_shift_mode -placement
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
unset_dont_use [get_lib_cells */HB*]

source $::env(ROUTED_REPAIR)

set reports $::env(REPORTS)
set antenna_violations [check_antennas -report_file $reports/12_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
detailed_route -check_only -output_drc $reports/12_route_check.rpt
global_connect

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack eco {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/12_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/12_hold_paths.rpt

write_db $::env(RESULTS)/12_eco.odb
write_def $::env(RESULTS)/12_eco.def
write_verilog $::env(RESULTS)/12_eco.v
write_verilog -include_pwr_gnd $::env(RESULTS)/12_eco_power.v
