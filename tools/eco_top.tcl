# Routed repair of the router for ipw_top: repair on extracted wires, route
# and extract again, and keep only the rounds that gained. Hold is aimed
# 12 ps past zero. In run R15 an aim of 20 ps came out at +18.7 ps in
# sign-off, and flat timing read the shift-mode hold 6.9 ps lower still
# (+11.8 ps), so 12 ps keeps the flat figure above zero, while each
# picosecond beyond it costs buffers on paths that setup needs.
# Every round prices all nets exactly, as the stage's own extraction does.
# -all_gains: in run R48 the rounds ended after the first (RCX-0970) with
# setup 21 ps short on a wire that goes round (u_port6/wr_valid up to the
# rotation and back down to pair 6's bank register) and 39 ps short on a
# late register's output; it routes a round for any gain and, at the end of
# a narrow miss, shortens such wires and moves late registers' clocks.
repair_routed_timing -setup_margin 2 -hold_margin 12 -all_gains \
  -extract_args [list -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
