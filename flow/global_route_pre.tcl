# Trunk nets back onto their own layers before global routing

source [file join [file dirname [info script]] clock_nets.tcl]

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 914 "No net carries the clock_trunk rule"
}
clock_trunk_layers $trunk_nets
puts "Clock trunk: [llength $trunk_nets] nets on $::env(CLOCK_TRUNK_LAYERS)"
