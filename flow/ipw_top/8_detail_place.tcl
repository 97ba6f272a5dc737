# Detailed placement of ipw_top
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/7_repair.odb
set_wire_rc -signal -layers $::env(WIRE_LAYERS)

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
