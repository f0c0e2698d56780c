# After global routing and its repairs

# Power recovery
# Cells on paths with setup slack to spare are moved to a slower flavour, down to a setup margin of its own. A slower cell can pull a hold path below the margin again, so hold is repaired once more after it.
global_route -start_incremental
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_RECOVERY_SETUP_MARGIN) \
  {*}$::env(POWER_RECOVERY_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] hold_slacks.tcl]
write_hold_slacks $::env(REPORTS_DIR)/hold_slacks_global_route.tsv
