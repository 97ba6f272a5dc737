# Repair settings of the router for ipw_port, sourced as each stage opens
# Where some ends stay out of reach, the repair goes on with the others.
set_opt_config -close_reachable 1
