# Scan flops of ipw_port
set scan_from 3_pdn
set scan_stage 4_scan
source $::env(FLOW_DIR)/common/scan_swap.tcl
