# Metal-only change: a spare buffer taken into a register's D input, with no cell moved

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics are read before the constraints, so that the port budgets see the extracted tree, and again after them,
# because a load set by the constraints is timed wrongly until the parasitics are read again.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $::env(METAL_START_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
read_parasitics $::env(METAL_START_SPEF)
set_propagated_clock [all_clocks]

# Start state
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc wire_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    dict set states [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $states
}

set start_instances [instance_states]
set start_wires [wire_states]

# Spare buffers
set spare_buffers {}
foreach inst [$block getInsts] {
  if {[string match spare_c*_buf_x2 [$inst getName]]} {
    lappend spare_buffers $inst
  }
}
if {[llength $spare_buffers] == 0} {
  utl::error FLW 960 "Metal ECO: the layout holds no spare buffer"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register choice
# A D input qualifies when its worst slack over both corners clears the floors below, so that the buffer's delay
# costs setup nothing that matters and hold only gains. Among those whose nearest spare buffer lies within the
# spares' reach, the one nearest to its buffer is taken, so that the new wiring stays short.
set setup_floor 150.0
set hold_floor 50.0
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

set candidates {}
set qualified 0
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$register eq "NULL"} {
    utl::error FLW 966 "Metal ECO: [get_full_name $pin] has no instance in the database"
  }
  set net [[$register findITerm D] getNet]
  if {[string match spare_* [$register getName]] || $net eq "NULL" || [$net isDoNotTouch]
      || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || abs($setup) > 1e6 || abs($hold) > 1e6 || $setup < $setup_floor || $hold < $hold_floor} {
    continue
  }
  incr qualified
  lassign [center $register] x y
  set nearest ""
  foreach buffer $spare_buffers {
    lassign [center $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  lassign $nearest distance buffer
  if {$distance <= $reach} {
    lappend candidates [list $distance [$register getName] $buffer $pin]
  }
}
puts [format "Metal ECO: %d D inputs clear %.0f ps of setup and %.0f ps of hold slack, %d within %s um of a spare" \
  $qualified $setup_floor $hold_floor [llength $candidates] $::env(SPARE_REACH)]
if {[llength $candidates] == 0} {
  utl::error FLW 961 "Metal ECO: no register qualifies"
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] distance register_name buffer d_pin
set register [$block findInst $register_name]
set d_iterm [$register findITerm D]

proc pin_slacks {pin} {
  set figures {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      lappend figures [get_property [find_timing_paths -to $pin -corner $corner -path_delay $delay] slack]
    }
  }
  return $figures
}

proc show_slacks {label pin} {
  lassign [pin_slacks $pin] slow_setup slow_hold fast_setup fast_hold
  puts [format "Metal ECO: D slack %-6s setup %6.1f ps slow, %6.1f ps fast; hold %6.1f ps slow, %6.1f ps fast" \
    $label $slow_setup $fast_setup $slow_hold $fast_hold]
}

# The change
set buffer_name [$buffer getName]
set tie_net [[$buffer findITerm A] getNet]
set d_net [$d_iterm getNet]
set out_net_name "${buffer_name}_y"
puts [format "Metal ECO: spare %s (%s) at %.1f um from register %s (%s)" $buffer_name [[$buffer getMaster] getName] \
  [expr {double($distance) / $dbu}] $register_name [[$register getMaster] getName]]
puts "Metal ECO: D net [$d_net getName] into ${buffer_name}/A, new net $out_net_name into ${register_name}/D"
puts "Metal ECO: ${buffer_name}/A taken off tie net [$tie_net getName]"
show_slacks before $d_pin

global_route -start_incremental

$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
[$buffer findITerm A] disconnect
$d_iterm disconnect
set out_net [odb::dbNet_create $block $out_net_name]
[$buffer findITerm A] connect $d_net
[$buffer findITerm Y] connect $out_net
$d_iterm connect $out_net

# Planted fault of the metal-only check below (checks/plant_metal_change.tcl), set by its own target alone
source_env_var_if_exists METAL_PLANT_TCL

set touched [list $d_net $out_net $tie_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set start_time [clock milliseconds]
global_route -end_incremental
set global_time [clock milliseconds]
set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
set end_time [clock milliseconds]

# Routing figures
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
set end_wires [wire_states]
set rerouted 0
dict for {name state} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $state} {
    incr rerouted
  }
}
dict for {name state} $start_wires {
  if {![dict exists $end_wires $name]} {
    incr rerouted
  }
}
puts [format "Metal ECO: %d nets rerouted, %d DRC violations, global route %.1f s, detailed route %.1f s" \
  $rerouted $violations [expr {($global_time - $start_time) / 1000.0}] [expr {($end_time - $global_time) / 1000.0}]]

# Checks
# No instance may be added, removed, moved, turned or given another master: the change lies in metal and vias.
set end_instances [instance_states]
set added 0
set removed 0
set moved 0
set remastered 0
dict for {name state} $end_instances {
  if {![dict exists $start_instances $name]} {
    puts "Metal ECO: added $name"
    incr added
    continue
  }
  set before [dict get $start_instances $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    puts "Metal ECO: $name changed master from [lindex $before 0] to [lindex $state 0]"
    incr remastered
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    puts "Metal ECO: $name moved from [lrange $before 1 end] to [lrange $state 1 end]"
    incr moved
  }
}
dict for {name state} $start_instances {
  if {![dict exists $end_instances $name]} {
    puts "Metal ECO: removed $name"
    incr removed
  }
}
puts "Metal ECO: instances added $added, removed $removed, moved $moved, new master $remastered"

set unrouted {}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set change [open $::env(METAL_CHANGE_FILE) w]
puts $change "spare\t$buffer_name"
puts $change "register\t$register_name"
puts $change "d_net\t[$d_net getName]"
puts $change "new_net\t$out_net_name"
puts $change "tie_net\t[$tie_net getName]"
close $change

if {$added + $removed + $moved + $remastered > 0} {
  utl::error FLW 962 "Metal ECO: the change is not metal-only"
}
if {[llength $unrouted] > 0} {
  utl::error FLW 963 "Metal ECO: nets left without wires: $unrouted"
}
if {![file exists $drc_report]} {
  utl::error FLW 964 "Metal ECO: the router wrote no DRC report"
}
if {$violations > 0} {
  utl::error FLW 965 "Metal ECO: $violations DRC violations after detailed route, see $drc_report"
}

# Slack at the changed input on the new wires, extracted as the final report does. Extraction drops the router's
# patches, so it runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/metal_eco.spef
write_spef $spef
read_parasitics $spef
show_slacks after $d_pin
