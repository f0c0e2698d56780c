# Paths through every signal port of the final layout at one corner, for the comparison with the Liberty views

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

# Worst path of each port, clock and delay
# An input is reported once for every clock, with a path group for each clock that captures, because a search from
# one port costs a fifth of a second. An output is reported at each clock that launches, which costs next to nothing.
# A query without a path gives the timer's own "No paths found."
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  group_path -name at_[get_name $clock] -to $clock
}
set clocks [lsort $clocks]
set report $::env(VIEWS_REPORT)
set output [open $report w]
puts $output "Clocks $clocks"
close $output

set start [clock milliseconds]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set queries [list * [list -from $port]]
  } elseif {$direction eq "output"} {
    set queries {}
    foreach clock $clocks {
      lappend queries $clock [list -from [get_clocks $clock] -to $port]
    }
  } else {
    continue
  }
  foreach {clock ends} $queries {
    foreach delay {max min} {
      set output [open $report a]
      puts $output "Port $name $direction $delay $clock"
      close $output
      report_checks {*}$ends -path_delay $delay -format full -digits 3 >> $report
    }
  }
}
puts "views: [llength $clocks] clocks, ports reported in [expr {([clock milliseconds] - $start) / 1000.0}] s"
