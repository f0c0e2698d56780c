# Macro and pin positions used by the floorplan hooks

# Macros sit on this grid so that their M4 pins land on M4 tracks (0.048) and
# their edges on the site grid (0.054 by 0.27).
set ::macro_grid_x 0.432
set ::macro_grid_y 2.16

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc find_macros {master_name {path_pattern *} {exclude_pattern ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    if {![string match $path_pattern $name]} {
      continue
    }
    if {$exclude_pattern ne "" && [string match $exclude_pattern $name]} {
      continue
    }
    lappend found $inst
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corners and orientations of every macro, keyed by role
proc macro_plan {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_lx [expr {double([$core xMin]) / $dbu}]
  set core_ly [expr {double([$core yMin]) / $dbu}]
  set core_ux [expr {double([$core xMax]) / $dbu}]
  set core_uy [expr {double([$core yMax]) / $dbu}]
  set plan [dict create]

  # Codebook banks upright on the south edge, pins toward the lane array
  set zone $::env(MACRO_PORT_ZONE)
  set channel $::env(MACRO_BANK_CHANNEL)
  set bank_y [snap_up $core_ly $::macro_grid_y]
  if {[llength [find_macros fakeram_256x64]] == 0} {
    lassign [master_size fakeram_256x128] bank_width bank_height
    set b0 [snap_up [expr {$core_lx + $zone}] $::macro_grid_x]
    set b1 [snap_up [expr {$b0 + $bank_width + $channel}] $::macro_grid_x]
    set b3 [snap_down [expr {$core_ux - $zone - $bank_width}] $::macro_grid_x]
    set b2 [snap_down [expr {$b3 - $channel - $bank_width}] $::macro_grid_x]
    dict set plan bank0 [list $b0 $bank_y MY]
    dict set plan bank1 [list $b1 $bank_y MY]
    dict set plan bank2 [list $b2 $bank_y R0]
    dict set plan bank3 [list $b3 $bank_y R0]
    dict set plan array_span [list [expr {$b1 + $bank_width}] $b2]
    dict set plan bank_span [list $bank_y [expr {$bank_y + $bank_height}]]
  } else {
    # Split banks: on each side the fakeram_256x64 halves stack in the outer column and the fakeram7_256x32
    # halves in the inner one, the lower bank of each pair at the bottom.
    lassign [master_size fakeram_256x64] outer_width half_height
    lassign [master_size fakeram7_256x32] inner_width
    set upper_y [snap_up [expr {$bank_y + $half_height}] $::macro_grid_y]
    set outer_west [snap_up [expr {$core_lx + $zone}] $::macro_grid_x]
    set inner_west [snap_up [expr {$outer_west + $outer_width + $channel}] $::macro_grid_x]
    set outer_east [snap_down [expr {$core_ux - $zone - $outer_width}] $::macro_grid_x]
    set inner_east [snap_down [expr {$outer_east - $channel - $inner_width}] $::macro_grid_x]
    dict set plan bank0_low [list $outer_west $bank_y MY]
    dict set plan bank1_low [list $outer_west $upper_y MY]
    dict set plan bank0_high [list $inner_west $bank_y MY]
    dict set plan bank1_high [list $inner_west $upper_y MY]
    dict set plan bank2_high [list $inner_east $bank_y R0]
    dict set plan bank3_high [list $inner_east $upper_y R0]
    dict set plan bank2_low [list $outer_east $bank_y R0]
    dict set plan bank3_low [list $outer_east $upper_y R0]
    dict set plan array_span [list [expr {$inner_west + $inner_width}] $inner_east]
    dict set plan bank_span [list $bank_y [expr {$upper_y + $half_height}]]
  }

  # SSB history and average macros in two rows in the north-west corner, pins east
  lassign [master_size fakeram7_64x28] history_width history_height
  lassign [master_size fakeram7_64x21] average_width average_height
  set gap $::env(MACRO_SSB_CHANNEL)
  set top [snap_down $core_uy 0.27]
  set row_a_y [snap_down [expr {$top - $average_height}] $::macro_grid_y]
  set row_b_y [snap_down [expr {$top - 2.0 * $history_height - $gap}] $::macro_grid_y]
  set x [snap_up $core_lx $::macro_grid_x]
  dict set plan history0 [list $x [snap_down [expr {$top - $history_height}] $::macro_grid_y] MY]
  dict set plan history2 [list $x $row_b_y MY]
  set x [snap_up [expr {$x + $history_width + $gap}] $::macro_grid_x]
  dict set plan history1 [list $x [snap_down [expr {$top - $history_height}] $::macro_grid_y] MY]
  dict set plan history3 [list $x $row_b_y MY]
  set x [snap_up [expr {$x + $history_width + $gap}] $::macro_grid_x]
  dict set plan average [list $x $row_a_y MY]

  # Command queue in the north centre, lowered so that the control pins' wires pass above it
  set x [snap_down [expr {($core_lx + $core_ux - $history_width) / 2.0}] $::macro_grid_x]
  set y [snap_down [expr {$top - $::env(MACRO_QUEUE_BAND) - $history_height}] $::macro_grid_y]
  dict set plan queue [list $x $y MY]
  return $plan
}
