# Macro placement from the data flow, macros found by master and path

source [file join [file dirname [info script]] geometry.tcl]

set plan [macro_plan]
set history [find_macros fakeram7_64x28 $::env(SSB_INSTANCE_PATTERN)]
set average [find_macros fakeram7_64x21]
set queue [find_macros fakeram7_64x28 * $::env(SSB_INSTANCE_PATTERN)]
if {[dict exists $plan bank0]} {
  set bank_sets [list {} [find_macros fakeram_256x128]]
} else {
  set bank_sets [list _low [find_macros fakeram_256x64] _high [find_macros fakeram7_256x32]]
}

set counts [list history 4 $history average 1 $average queue 1 $queue]
foreach {half banks} $bank_sets {
  lappend counts bank$half 4 $banks
}
foreach {role count found} $counts {
  if {[llength $found] != $count} {
    utl::error FLW 902 "Expected $count $role macros, found [llength $found]"
  }
}

set roles {}
foreach {half banks} $bank_sets {
  foreach inst $banks index {0 1 2 3} {
    lappend roles bank$index$half $inst
  }
}
foreach inst $history index {0 1 2 3} {
  lappend roles history$index $inst
}
lappend roles average [lindex $average 0] queue [lindex $queue 0]

# Place, fix and surround with a placement halo
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach {role inst} $roles {
  lassign [dict get $plan $role] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  set box [$inst getBBox]
  puts [format "%-9s %-16s %-3s at %8.3f %8.3f to %8.3f %8.3f  %s" $role [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getName]]
}

# North-east corner kept free of logic
# It is the farthest point from the clock entry, so the control logic is held in
# the north centre. The blockage is soft, so clock and repair buffers may still go there.
set core [[ord::get_db_block] getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
lassign [dict get $plan bank_span] bank_bottom bank_top
set keepout [list [expr {$core_right - $::env(NORTH_EAST_KEEPOUT)}] \
  [expr {$bank_top + [lindex $::env(MACRO_PLACE_HALO) 1]}] $core_right $core_top]
create_blockage -region $keepout -soft
puts "north-east keep-out $keepout"
