# Metal-only change on the routed base layout: spares taken into the logic, pins moved, no cell placed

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

# Scan chains
# A chain runs from its scan_in port along SI pins, through buffers, to the buffer of its scan_out port.
proc scan_loads {net} {
  set found {}
  set seen [dict create]
  set front [list $net]
  while {[llength $front] > 0} {
    set front [lassign $front current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && ![string match spare_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

proc scan_chains {} {
  set block [ord::get_db_block]
  set ::scan_clocks {}
  set lengths {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    while 1 {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        utl::error FLW 977 "Metal ECO: scan chain $index forks or ends after $count flops ([llength $next] successors)"
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        break
      }
      incr count
      if {$count == 1} {
        lappend ::scan_clocks [get_name [lindex [get_property [get_pins [$next getName]/CLK] clocks] 0]]
      }
      set net [[$next findITerm QN] getNet]
      if {$count > 100000 || $net eq "NULL"} {
        utl::error FLW 978 "Metal ECO: scan chain $index does not reach a scan_out port"
      }
    }
    lappend lengths $count
  }
  return $lengths
}

set chains_before [scan_chains]

# The change
# take_spare SPARE {PIN NET ...} moves the pins of a spare off their tie nets onto the nets named, creating nets that
# don't exist yet. move_pin INSTANCE PIN NET moves one input of a base cell. take_tie TIE NET gives an idle tie cell
# a new net, and release_tie TIE leaves a tie cell whose loads have moved away on its net without loads, as its twin
# stood before. Every net touched is routed again.
set ::touched [dict create]
set ::bared [dict create]
set ::used_spares {}
set ::used_ties {}
set ::idle_nets [dict create]
set ::moved_pins {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Nets that the flow keeps as dont_touch (ties, scan enable, clock) stay so: the flag is lifted only while a pin
# is moved.
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  set kept [dict create]
  foreach each [list $old $net] {
    if {$each ne "NULL"} {
      dict set kept [$each getName] [list $each [$each isDoNotTouch]]
      $each setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    touch $old
    dict set ::bared [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  dict for {name state} $kept {
    lassign $state each flag
    $each setDoNotTouch $flag
  }
}

proc change_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc take_spare {name connections} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_c* $name]} {
    utl::error FLW 969 "Metal ECO: $name is not a spare cell of the layout"
  }
  if {[lsearch -exact $::used_spares $name] >= 0} {
    utl::error FLW 970 "Metal ECO: spare $name is taken twice"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]
        && ![regexp {^spare_c[0-9]+_lo_[ab]$} [$net getName]]} {
      utl::error FLW 971 "Metal ECO: spare $name is in use, [[$iterm getMTerm] getName] on [$net getName]"
    }
  }
  lappend ::used_spares $name
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 972 "Metal ECO: $name has no pin $pin"
    }
    connect_pin $iterm [change_net $net_name]
  }
}

proc move_pin {name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match spare_* $name]} {
    utl::error FLW 973 "Metal ECO: $name is not a base cell of the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    utl::error FLW 974 "Metal ECO: $name has no input $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 975 "Metal ECO: net $net_name does not exist when $name/$pin moves onto it"
  }
  connect_pin $iterm $net
  lappend ::moved_pins $name/$pin
}

# Ties stay dont_touch, so the flag is lifted only while the output moves.
proc tie_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    utl::error FLW 979 "Metal ECO: $name is not a tie cell of the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 979 "Metal ECO: $name has no output"
}

proc net_loads {net exclude} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $exclude} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

proc take_tie {name net_name} {
  set block [ord::get_db_block]
  set output [tie_output $name]
  set inst [$output getInst]
  set old [$output getNet]
  if {$old ne "NULL"} {
    set loads [net_loads $old $output]
    if {[llength $loads] > 0} {
      utl::error FLW 980 "Metal ECO: tie $name is in use, it drives $loads"
    }
  }
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 981 "Metal ECO: net $net_name exists before $name takes it"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $output disconnect
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    odb::dbNet_destroy $old
  }
  connect_pin $output [change_net $net_name]
  $inst setDoNotTouch $kept
  lappend ::used_ties $name
}

proc release_tie {name} {
  set output [tie_output $name]
  set net [$output getNet]
  if {$net eq "NULL"} {
    utl::error FLW 982 "Metal ECO: tie $name has no net to keep"
  }
  set loads [net_loads $net $output]
  if {[llength $loads] > 0} {
    utl::error FLW 982 "Metal ECO: tie $name still drives $loads"
  }
  dict set ::idle_nets [$net getName] 1
}

global_route -start_incremental
source $::env(METAL_CHANGE_TCL)

# A net left without a driver or load means a change that was written wrongly
dict for {name net} $::touched {
  set drivers 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr sinks
    }
  }
  if {$drivers != 1 || ($sinks == 0 && ![regexp {^spare_c[0-9]+_lo_[ab]$} $name] && ![dict exists $::idle_nets $name])} {
    utl::error FLW 976 "Metal ECO: net $name has $drivers drivers and $sinks loads"
  }
}
puts [format "Metal ECO: %d spares and %d tie cells taken, %d nets touched" [llength $::used_spares] \
  [llength $::used_ties] [dict size $::touched]]

# Planted fault of the metal-only check below (checks/plant_metal_change.tcl), set by its own target alone
source_env_var_if_exists METAL_PLANT_TCL

# A net that lost a pin is routed again whole, so that no stub is left where the pin was. A net that only gained
# pins keeps its wires, and the router adds the branch: a clock net's route to its flops then stays as it was.
dict for {name net} $::bared {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Routing on the flow's signal layers
set start_time [clock milliseconds]
global_route -end_incremental
set global_time [clock milliseconds]
set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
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
dict for {name net} $::touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted $name
  }
}

# Chains after the change, in the form of the stitching report
set chains_after [scan_chains]
set index 0
foreach before $chains_before after $chains_after clock $::scan_clocks {
  puts [format "Scan chain %2d: %4d flops on %s" $index $after $clock]
  if {$after != $before} {
    puts "Metal ECO: scan chain $index grew from $before to $after flops"
  }
  incr index
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

set change [open $::env(METAL_CHANGE_FILE) w]
foreach name $::used_spares {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $change "spare\t$name\t[[$inst getMaster] getName]\t[join $pins { }]"
}
foreach name $::used_ties {
  set output [tie_output $name]
  puts $change "tie\t$name\t[[[$output getInst] getMaster] getName]\t[[$output getMTerm] getName]=[[$output getNet] getName]"
}
foreach name [lsort [dict keys $::touched]] {
  puts $change "net\t$name"
}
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

# Slack at the new registers on the new wires, extracted as the final report does. Extraction drops the router's
# patches, so it runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/metal_eco.spef
write_spef $spef
read_parasitics $spef

# A pin moved onto a tie net carries a constant, so no path runs through it.
proc slack_figures {option pin} {
  set figures {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths $option [get_pins $pin] -corner $corner -path_delay $delay]
      if {[llength $paths] > 0} {
        lappend figures [format %6.1f [get_property [lindex $paths 0] slack]]
      } else {
        lappend figures "  none"
      }
    }
  }
  lassign $figures slow_setup slow_hold fast_setup fast_hold
  puts [format "Metal ECO: %-48s setup %s ps slow, %s ps fast; hold %s ps slow, %s ps fast" \
    $pin $slow_setup $fast_setup $slow_hold $fast_hold]
}

foreach pin $::moved_pins {
  slack_figures -through $pin
}
foreach name $::used_spares {
  if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} {
    slack_figures -to $name/D
  }
}
report_worst_slack -max
report_worst_slack -min
