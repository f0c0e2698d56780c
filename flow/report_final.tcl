# Final timing of one mode at both corners, on the extracted wires

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# Parasitics per corner
# They are read once before the constraints, so that the port budgets see the extracted tree, and once after them,
# because a load set by the constraints is timed wrongly until the parasitics are read again.
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
source $::env(REPORT_SDC)
read_parasitics
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]
puts $report "Mode $::env(REPORT_MODE), [file tail $::env(REPORT_DB)], parasitics [file tail $::env(REPORT_SPEF)]"
puts $report ""
puts $report [format "%-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  puts $report [format "%-6s %12.1f %12.1f %12.1f %12.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report ""

close $report

foreach corner {slow fast} {
  report_clock_latency -corner $corner >> $::env(REPORT_FILE)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE)
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 \
      >> $::env(REPORT_FILE)
  }
}
