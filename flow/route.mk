# Routing settings

# Trunk nets back on their layers
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPT_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPT_DIR)/global_route_post.tcl

# The router's only seed, pinned
export OR_SEED = 1

# Power recovery, after the global-route repairs
# Threshold swaps alone. With sizing and rebuilt logic as well, the recovery was taken back whole on one layout
# and left the SLVT share of the repair after the tree (2.8%) in place.
export POWER_RECOVERY_PERCENT      = 100
export POWER_RECOVERY_SETUP_MARGIN = 10
export POWER_RECOVERY_OPTIONS      = -sequence vt_swap
