# Port buffers, electrical and timing repair of ipw_top after global placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/6_place.odb

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup

save_stage 7_repair
