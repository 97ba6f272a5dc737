# Routed repair of the router for ipw_top: repair on extracted wires, route
# and extract again, and keep only the rounds that gained. Hold is aimed
# 20 ps past zero, as in the partition, for the difference between the
# router's extraction and sign-off's.
repair_routed_timing -setup_margin 2 -hold_margin 20 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
