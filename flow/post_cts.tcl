# After the clock tree

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pin, driven from a net above the register leaf nearest that pin.
# Hung on a leaf itself, two history SRAMs slowed that leaf's edges to 76 ps at the typical corner, over sign-off's
# 60. Only leaves driven by a buffer behind an even number of inverters are taken, and the climb passes only buffers,
# so the edge keeps its sense.
#
# The net is chosen by timing, not by a count of levels. The tree's depth differs from branch to branch, and on one
# larches_bfe6 layout the net two levels above a leaf was the first one below the trunk, which clocked codebook bank
# 0 about 30 ps before the registers around it. We hang the buffer on each net from the leaf's own input up to the
# last tree buffer below the trunk or clock gate, and keep the one that brings the SRAM's clock nearest the mean
# arrival on that leaf.
proc sink_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driven_by_tree_buffer {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]
    && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
    lassign $leaf net inversions
    set driver [net_driver $net]
    if {$inversions % 2 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 913 "No buffered leaf of $net_name for the clock of $inst_name"
  }
  set leaf_name [[output_net $best] getName]
  set target [sink_arrival [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"]]

  # The leaf's own input, then the nets above it up to the trunk's end or the clock gate, which are left alone
  set parent [[$best findITerm A] getNet]
  set candidates [list $parent]
  while {[driven_by_tree_buffer $parent]} {
    set parent [[[[net_driver $parent] getInst] findITerm A] getNet]
    if {![driven_by_tree_buffer $parent]} {
      break
    }
    lappend candidates $parent
  }

  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  set sram_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]

  set chosen NULL
  set chosen_error 0
  set tried {}
  foreach candidate $candidates {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [get_property $sram_pin arrival_max_rise]
    lappend tried [format "%s %.1f" [$candidate getName] $arrival]
    if {$chosen eq "NULL" || abs($arrival - $target) < $chosen_error} {
      set chosen $candidate
      set chosen_error [expr {abs($arrival - $target)}]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  estimate_parasitics -placement
  puts [format "SRAM clock: %s by %s from %s at %.1f ps, leaf %s %.1f um away at %.1f ps (tried %s)" $inst_name \
    [$master getName] [$chosen getName] [get_property $sram_pin arrival_max_rise] [$best getName] \
    [expr {double($best_distance) / $dbu}] $target [join $tried ", "]]
  incr index
}
global_connect

# Scan chains along the leaf nets
# Stitched before the tree existed, consecutive flops often sat on different leaves, and the skew between them cost
# hold buffers on about a quarter of the links.
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Shift paths
# The functional constraints hold scan_en low, which leaves the scan paths from each QN to the next SI untimed. We free
# it for the repairs, so that hold is mended on the scan paths and the functional paths alike.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_latency
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
