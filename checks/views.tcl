# Paths through the sample ports of the final layout at one corner, for the comparison with the Liberty views

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach liberty $::env([dict get {slow SS_LIB_FILES fast FF_LIB_FILES typ TYP_LIB_FILES} $::env(VIEWS_CORNER)]) {
  read_liberty $liberty
}
read_def $::env(VIEWS_DEF)

# The parasitics are read again after the constraints, which set the output loads.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
set ::env(TIMING_CORNER) [dict get {slow SS fast FF typ TT} $::env(VIEWS_CORNER)]
source $::env(VIEWS_TIMING_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

set report $::env(VIEWS_REPORT)
close [open $report w]
foreach name $::env(VIEWS_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name in $::env(VIEWS_DEF)"
  }
  set direction [get_property $port direction]
  set ends [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
  foreach delay {max min} {
    set output [open $report a]
    puts $output "Port $name $direction $delay"
    close $output
    report_checks {*}$ends -path_delay $delay -format full -digits 3 >> $report
  }
}
