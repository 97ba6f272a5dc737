# Routed repair of the router for ipw_port: repair on extracted wires, route
# and extract again, and keep only the rounds that gained. Hold is aimed
# 20 ps past zero, because sign-off's extraction read a shift-mode hold path
# 18 ps shorter than the router's did.
repair_routed_timing -setup_margin 2 -hold_margin 20 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
