# Spread of the lane stages' worst setup slacks at the slow corner, at most 150 ps

set check_key stage_slack_spread
set with_timing 1
source [file join [file dirname [info script]] load.tcl]

set limit 150.0
set slacks {}
foreach stage {mul_a mul_b acc result} {
  set pins [get_pins -quiet -hierarchical "${prefix}u_lane_array.g_lane*.u_lane.${stage}_*/D"]
  if {[llength $pins] == 0} {
    verdict 0 "no ${stage}_* register in $layout_name"
  }
  set worst ""
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path_end endpoint]]
    }
  }
  if {$worst eq "" || ![string is double -strict $worst] || abs($worst) > 1e6} {
    verdict 0 "no timed path to the ${stage}_* registers in $layout_name"
  }
  puts [format "%-7s %5d endpoints, worst slack %6.1f ps at %s" $stage [llength $pins] $worst $endpoint]
  lappend slacks $worst
}

set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
set clocks [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks"}]
verdict [expr {$spread <= $limit}] [format "spread %.1f ps, worst slacks %s ps for mul_a, mul_b, acc, result\
  (limit %.0f ps) at SS on %s, %s, %s" $spread [join [lmap slack $slacks {format %.1f $slack}] " / "] $limit \
  $layout_name $clocks $parasitics]
