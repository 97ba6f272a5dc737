# Port buffers, electrical and timing repair of ipw_top after global placement
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/6_place.odb
set_wire_rc -signal -layers $::env(WIRE_LAYERS)

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# A few ends miss by far (the partitions' scan chain ends, and paths that
# the RTL makes too long), and on its own the repair then stops early with
# the target out of reach. It is told to go on with the ends in reach and,
# with the rows mostly empty, to pay more area for time.
set_opt_config -close_reachable 1 -area_per_period 20
repair_timing -setup

save_stage 7_repair
