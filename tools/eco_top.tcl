# Routed repair of the router for ipw_top: repair on extracted wires, route
# and extract again, and keep only the rounds that gained. Hold is aimed
# 12 ps past zero. In run R15 an aim of 20 ps came out at +18.7 ps in
# sign-off, and flat timing read the shift-mode hold 6.9 ps lower still
# (+11.8 ps), so 12 ps keeps the flat figure above zero, while each
# picosecond beyond it costs buffers on paths that setup needs.
# Every round prices all nets exactly, as the stage's own extraction does.
repair_routed_timing -setup_margin 2 -hold_margin 12 \
  -extract_args [list -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
