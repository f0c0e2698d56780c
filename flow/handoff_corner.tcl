# Parasitics and timing model of the final layout at the one corner that the session has loaded

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The typical SRAM views, which the constraints derate to this corner
foreach liberty $::env([dict get {slow SS_LIB_FILES fast FF_LIB_FILES typ TYP_LIB_FILES} $::env(CORNERS)]) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DB)

# Extraction, as in the final report
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# Constraints
# The parasitics are read before the constraints, so that the port budgets see the extracted tree, and again after
# them, because a load set by the constraints is timed wrongly until the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(TIMING_CORNER) [dict get {slow SS fast FF typ TT} $::env(CORNERS)]
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
# The tool's own timer settings, which make its early arcs agree with sign-off's
source $::env(TIMER_SETTINGS)
puts "SRAM derates at $::sram_corner: $::sram_derates($::sram_corner)"

# Timing model
# The constraints have no driving cell, which the model would otherwise count into every arc.
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
