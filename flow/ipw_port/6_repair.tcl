# Electrical and timing repair of ipw_port after global placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/5_place.odb

estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage 6_repair
