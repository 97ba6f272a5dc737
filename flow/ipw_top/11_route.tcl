# Detailed routing, fill and antenna check of ipw_top; the router's DEF and
# netlist are the ones that sign-off reads
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/ipw_top/outline.tcl
source $::env(FLOW_DIR)/ipw_top/notch_guard.tcl
open_stage $::env(RESULTS)/10_global_route.odb {slow fast} 1
set_propagated_clock [all_clocks]

# Fill
# Gaps in the rows are filled before the route so that the router sees the
# final rows.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route
set reports $::env(REPORTS)
set guard [notch_guard 0]
detailed_route -output_drc $reports/11_route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) -top_routing_layer $::env(ROUTE_TOP_LAYER) -verbose 1
foreach obstruction $guard {
  odb::dbObstruction_destroy $obstruction
}

set antenna_violations [check_antennas -report_file $reports/11_antenna.rpt]
puts "route: $antenna_violations antenna violations"
detailed_route -check_only -output_drc $reports/11_route_check.rpt
puts "route: router check done"

# Timing on the router's own extraction
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corner_slack route {slow fast}
report_design_area

write_db $::env(RESULTS)/11_route.odb
write_def $::env(RESULTS)/11_route.def
write_verilog $::env(RESULTS)/11_route.v
write_verilog -include_pwr_gnd $::env(RESULTS)/11_route_power.v
