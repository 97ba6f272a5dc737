# Repair settings of the router for ipw_top, sourced as each stage opens
# Where a few ends miss by far, the repair otherwise stops early with the
# target out of reach; it goes on with the ends in reach instead. The rows
# are mostly empty, so area is cheap against time. Registers whose loads
# lie far apart (a read channel's bank select drives 256 muxes at the east
# edge) may be copied by place, and long late nets get spacing on the
# global routes.
set_opt_config -close_reachable 1 -area_per_period 20 -copy_registers any -wide_late_nets 1
