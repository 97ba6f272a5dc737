# Global routing of ipw_top, and repair on its wires
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/9_cts.odb {slow fast} 1
set_propagated_clock [all_clocks]

# M2 loses a share to the rails and pin access, and M6 and M7 to the supply
# straps. Over the partitions only M7 is free.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-M5 $::env(ROUTE_ADJUST)
set_global_routing_layer_adjustment M6-M7 $::env(ROUTE_ADJUST_M6)

set reports $::env(REPORTS)
global_route -congestion_report_file $reports/10_congestion.rpt

estimate_parasitics -global_routing
add_shift_mode -global_routing
report_corner_slack global_route {slow fast}
# the scan enable is freed for the electrical repair, as at placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# the delay cells serve the hold repair alone, as behind the tree
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose

# Cells moved by the repair get their routes again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/10_congestion_after_repair.rpt

estimate_parasitics -global_routing
report_corner_slack global_route_repaired {slow fast}
report_design_area
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/10_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/10_hold_paths.rpt

save_stage 10_global_route
