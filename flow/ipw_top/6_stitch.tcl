# Scan chains of ipw_top, after global placement
set stitch_from 6_place
set stitch_stage 6_stitch
source $::env(FLOW_DIR)/common/scan_stitch.tcl
