# Outline derived from the netlist's cell and macro area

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

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_CORE_MARGIN)
set placed_area [expr {$cell_area + $scan_extra + $macro_area}]
set core_target [expr {$placed_area / $utilization}]

# Die height from (aspect * H - 2m) * (H - 2m) = core area
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Core snapped to whole groups of eight rows and to the M5 track and site grid
set row_step 2.16
set column_step 0.432
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_step) * $row_step}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $column_step) * $column_step}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts "Floorplan derivation"
puts [format "  standard cells       %9.1f um2" $cell_area]
puts [format "  scan swap, %5d flops %8.1f um2" $scan_flops $scan_extra]
puts [format "  macros               %9.1f um2" $macro_area]
puts [format "  placed total         %9.1f um2" $placed_area]
puts [format "  core at %.0f%%          %9.1f um2" [expr {$utilization * 100}] $core_target]
puts [format "  core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "  die  %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization at the start %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
