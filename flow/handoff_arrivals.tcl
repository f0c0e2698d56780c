# Clock arrival at each clock's port reference register, for one mode at the one corner that the session has loaded

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The typical SRAM views, which the constraints derate to this corner
foreach liberty $::env([dict get {slow SS_LIB_FILES fast FF_LIB_FILES typ TYP_LIB_FILES} $::env(CORNERS)]) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_DB)

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(TIMING_CORNER) [dict get {slow SS fast FF typ TT} $::env(CORNERS)]
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# Early and late arrival of the rising edge, in ps, at the register that the constraints take as the reference
set entries {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [dict get [at_mean_arrival $name] -reference_pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $name at [get_full_name $pin]: $text"
  }
  set reference [string map {\\ \\\\ \" \\\"} [get_full_name $pin]]
  lappend entries [format {  "%s": {"reference": "%s", "early": %s, "late": %s}} $name $reference $early $late]
  puts [format "%-10s %s early %s late %s" $name [get_full_name $pin] $early $late]
}

set output [open $::env(HANDOFF_ARRIVALS) w]
puts $output "\{\n[join $entries ",\n"]\n\}"
close $output
