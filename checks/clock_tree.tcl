# Insertion delay and skew of clk at the slow corner, at most 350 ps and 80 ps

set check_key clock_tree
set with_timing 1
source [file join [file dirname [info script]] load.tcl]

set insertion_limit 350.0
set skew_limit 80.0

if {!$clock_tree_built} {
  verdict 0 "no clock tree built in $layout_name: the clk port drives $clock_loads pins directly"
}

# Every register and SRAM clock pin on clk, once each
set sinks [concat [all_registers -clock clk -clock_pins] [get_pins -quiet -hierarchical */clk]]
set arrivals {}
array set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[info exists seen($name)] || [get_name [get_property $pin clocks]] ne "clk"} {
    continue
  }
  set seen($name) 1
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    verdict 0 "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival $name]
}
if {[llength $arrivals] < 1000} {
  verdict 0 "only [llength $arrivals] clk sinks found in $layout_name"
}

set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

# The farthest sinks, for the floorplan
foreach entry [lrange [lreverse $arrivals] 0 4] {
  lassign $entry arrival name
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} [lindex [split $name /] 0]]]
  set place ""
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    set place [format "at (%.1f, %.1f) um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts [format "latest %6.1f ps  %s %s" $arrival $name $place]
}
puts [format "earliest %6.1f ps  %s" {*}$earliest]

verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}] \
  [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d clk sinks at SS on %s, %s" \
  $insertion $insertion_limit $skew $skew_limit [llength $arrivals] $layout_name $parasitics]
