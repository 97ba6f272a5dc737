# Global placement of ipw_port
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/4_scan.odb

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 5_place
