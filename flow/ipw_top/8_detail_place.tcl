# Detailed placement of ipw_top
source $::env(FLOW_DIR)/common/stage.tcl
open_stage $::env(RESULTS)/7_repair.odb
set_wire_rc -signal -layers $::env(WIRE_LAYERS)

detailed_placement
optimize_mirroring

# Legalizing moved some repair buffers far from the crowded strip between
# the north banks and the notch, up to 217 um, so timing is repaired once
# more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 8_detail_place
