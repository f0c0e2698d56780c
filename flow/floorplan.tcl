# Starting utilization of the netlist in the frozen outline

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# Areas, with every scan candidate counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    incr scan_flops
  }
}
set placed_area [expr {$cell_area + $scan_extra + $macro_area}]

# Outline from the settings
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {100.0 * $placed_area / $core_area}]

puts "Floorplan outline, frozen"
puts [format "  die  %.3f x %.3f um, %.1f um2, aspect %.3f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "  core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "  standard cells       %9.1f um2" $cell_area]
puts [format "  scan swap, %5d flops %8.1f um2" $scan_flops $scan_extra]
puts [format "  macros               %9.1f um2" $macro_area]
puts [format "  placed total         %9.1f um2" $placed_area]
puts [format "  utilization at the start %.1f%%" $start_utilization]

# Revision tie cells
# Each bit of the ID register's revision has a tie cell of each value, and the tie fanout repair would replace the one
# in use with a copy at its load and remove its twin. Both stay as synthesized.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match *u_revision.g_bit*.u_tie_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 16} {
  utl::error FLW 950 "Revision: [llength $revision_ties] tie cells found, where eight bits need 16"
}
puts "Revision: 16 tie cells kept for metal-only changes"
