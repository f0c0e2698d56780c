# Before the clock tree

source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, about what M2 gives, while the tree is routed on M4 and above.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. We take them off here
# and hang each one on a leaf of its own register tree once that is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "[$inst getName] has no clock net"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins taken off"

# Trunk
# The clock pin sits at the south-west corner, far from most registers. Two large buffers carry the clock to the
# middle of the lane array on M6 and M7, over the banks, with double spacing. The tree is built below the
# second one.
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_TRUNK_TARGET) [$inst getName]]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} {
  utl::error FLW 911 "No registers match $::env(CLOCK_TRUNK_TARGET)"
}
set target_x [expr {$sum_x / $count}]
set target_y [expr {$sum_y / $count}]

# First buffer beside the clock pin, last one in the middle of the lane array
set core [$block getCoreArea]
set start_x [expr {max($pin_x, [$core xMin] + round($::env(CLOCK_TRUNK_START_OFFSET) * $dbu))}]
set start_y [expr {[$core yMin] + round($::env(CLOCK_TRUNK_START_OFFSET) * $dbu)}]
set waypoints [list [list $start_x $start_y] [list $target_x $target_y]]

set master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set sinks [$clock_net getITerms]
set ::clock_trunk_nets [list [$clock_net getName]]
set input_net $clock_net
set index 0
foreach point $waypoints {
  set buffer [odb::dbInst_create $block $master "clock_trunk_$index"]
  lassign $point x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "clock_trunk_${index}_out"]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  lappend ::clock_trunk_nets [$output_net getName]
  set input_net $output_net
  incr index
}

# The registers and gates move onto the last trunk net, which becomes the root of the tree.
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
puts [format "Clock trunk: %d buffers to %.1f %.1f, %d loads at its end" [llength $waypoints] \
  [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [llength $sinks]]

# Double spacing on the trunk, and its own layers
# Double width is not legal here: the width table of M6 and M7 steps from 0.032 straight to 0.16 um, and the router
# writes a wider rule as taper at the least width, without its spacing.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name [lrange $::clock_trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net $name
}
clock_trunk_layers [lrange $::clock_trunk_nets 0 end-1]
foreach name [lrange $::clock_trunk_nets 1 end] {
  set buffer [[net_driver [$block findNet $name]] getInst]
  $buffer setDoNotTouch 1
}
foreach name [lrange $::clock_trunk_nets 0 end-1] {
  [$block findNet $name] setDoNotTouch 1
}

global_connect
