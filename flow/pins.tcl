# Pin placement by edge, in bus order

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set plan [macro_plan]
set pitch $::env(PIN_PITCH)

# Hooks are sourced inside a procedure, so the procedures below share these as globals
set ::pin_pitch $pitch
set ::pin_track 0.048
set ::pin_track_offset 0.012
set ::die_width $die_width
set ::die_height $die_height

# Bit lists, valid first and the most significant bit next
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq "" || $index_b eq ""} {
    return 0
  }
  return [expr {$index_b - $index_a}]
}

proc on_track {value} {
  return [expr {round(($value - $::pin_track_offset) / $::pin_track) * $::pin_track + $::pin_track_offset}]
}

proc place_edge {edge names start} {
  set position $start
  foreach name $names {
    set position [on_track $position]
    switch $edge {
      west  { place_pin -pin_name $name -layer $::env(PIN_LAYER_H) -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $::env(PIN_LAYER_H) -location [list $::die_width $position] -pin_size {0.24 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $::env(PIN_LAYER_V) -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $::env(PIN_LAYER_V) -location [list $position $::die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    set position [expr {$position + $::pin_pitch}]
  }
}

# Sample buses beside the middle of the codebook banks, donor west and access east
foreach {edge side} {west donor east access} {
  set names [concat [port_bits ${side}_rx_valid] [port_bits ${side}_rx_data*] \
    [port_bits ${side}_tx_valid] [port_bits ${side}_tx_data*]]
  lassign [dict get $plan bank_span] low high
  set start [expr {($low + $high) / 2.0 - $pitch * ([llength $names] - 1) / 2.0}]
  place_edge $edge $names $start
}

# Control link, fabric clock and strobe centred on the north edge, over the command queue
set names [concat [port_bits fabric_clk] [port_bits fabric_rst_n] [port_bits frame_strobe] \
  [port_bits ctl_in_valid] [port_bits ctl_in_last] [port_bits ctl_in_ready] [port_bits ctl_in_data*] \
  [port_bits ctl_out_valid] [port_bits ctl_out_last] [port_bits ctl_out_ready] [port_bits ctl_out_data*]]
set span [expr {$pitch * ([llength $names] - 1)}]
set start [expr {($die_width - $span) / 2.0}]
place_edge north $names $start

# Clock at the south-west corner, then reset and test controls
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
place_edge south [concat [port_bits clk] [port_bits rst_n] [port_bits test_mode] [port_bits scan_en]] \
  [expr {$core_lx + 1.0}]

# Scan ports under the lane array, each chain's input beside its output
set names {}
foreach scan_input [lreverse [port_bits scan_in*]] {
  lappend names $scan_input [string map {scan_in scan_out} $scan_input]
}
lassign [dict get $plan array_span] low high
place_edge south $names [expr {($low + $high) / 2.0 - $pitch * ([llength $names] - 1) / 2.0}]

# Every port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 901 "Ports without a place: [join $unplaced { }]"
}
