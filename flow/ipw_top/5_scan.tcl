# Scan flops of ipw_top
set scan_from 5_pin_place
set scan_stage 5_scan
source $::env(FLOW_DIR)/common/scan_swap.tcl
