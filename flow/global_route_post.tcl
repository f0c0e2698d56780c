# After global routing and its repairs

source [file join [file dirname [info script]] hold_slacks.tcl]
write_hold_slacks $::env(REPORTS_DIR)/hold_slacks_global_route.tsv
