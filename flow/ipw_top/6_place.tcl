# Global placement of ipw_top
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/5_scan.odb
set_wire_rc -signal -layers $::env(WIRE_LAYERS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 6_place
