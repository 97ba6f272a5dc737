# Detailed placement of ipw_port and its timing at placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/6_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $::env(REPORTS)
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} -digits 1 > $reports/7_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/7_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt

save_stage 7_detail_place
