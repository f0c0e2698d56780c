# After the clock tree

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]

# SRAM clock pins
# Each SRAM gets a buffer of its own, driven from a net SRAM_CLOCK_LEVELS_ABOVE_LEAF buffers above the register leaf
# nearest its clock pin. Hung on a leaf itself, two history SRAMs slowed that leaf's edges to 76 ps at the typical
# corner, over sign-off's 60. Leaves behind an odd number of inverters are passed over, and the climb passes only
# buffers, so the edge keeps its sense.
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
    if {$inversions % 2 || $driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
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
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS_ABOVE_LEAF)} {incr level} {
    set driver [net_driver $parent]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s by %s from %s, beside leaf %s %.1f um away" $inst_name [$master getName] \
    [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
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
