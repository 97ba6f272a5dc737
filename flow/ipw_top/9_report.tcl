# Timing and congestion of the placed ipw_top
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/8_detail_place.odb
set_wire_rc -signal -layers $::env(WIRE_LAYERS)
set reports $::env(REPORTS)

# timing at placement, clocks still ideal
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_setup_paths.rpt
report_checks -path_delay max -group_path_count 300 -format end -digits 1 > $reports/9_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt

# Global route for the congestion map only; the routed result is not kept.
global_route -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $reports/9_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/9_setup_paths_routed.rpt
if {[info exists ::env(EXTRA_REPORT)]} {
  source $::env(EXTRA_REPORT)
}
