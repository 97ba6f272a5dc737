# Scan chains of ipw_port, after global placement
set stitch_from 5_place
set stitch_stage 5_stitch
source $::env(FLOW_DIR)/common/scan_stitch.tcl
