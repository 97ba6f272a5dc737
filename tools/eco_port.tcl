# Routed repair of the router for ipw_port: repair on extracted wires, route
# and extract again, and keep only the rounds that gained. Hold is aimed
# 20 ps past zero, because sign-off's extraction read a shift-mode hold path
# 18 ps shorter than the router's did.
# Run P's last misses (12 ps) lay between the free and the gated core trees,
# and the repair stopped where 1% of the period cost 3% of area: the
# partition has room, so area counts for less here.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 2 -hold_margin 20 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
