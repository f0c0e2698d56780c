# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Parasitics per corner
# Sign-off's own SPEF of each corner where given, else the extraction of the final report. Both are read once before
# the constraints, so that the port budgets see the extracted tree, and once after them, because a load set by the
# constraints is timed wrongly until the parasitics are read again.
if {$::env(ECO_SPEF_SLOW) ne "" && $::env(ECO_SPEF_FAST) ne ""} {
  set spef_files [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
} else {
  set spef_files [dict create slow $::env(RESULTS_DIR)/6_final.spef fast $::env(RESULTS_DIR)/6_final.spef]
}
proc read_parasitics {files} {
  dict for {corner file} $files {
    read_spef -corner $corner $file
  }
}
read_parasitics $spef_files
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
read_parasitics $spef_files
set_propagated_clock [all_clocks]

# As in the earlier repairs, scan_en is left free so that the scan paths keep their hold checks.
unset_case_analysis [get_ports scan_en]

# test_mode is a constant in both modes, so the timer gives the nets behind it no slew and the repair passes them
# by, while sign-off holds their slews to the limit too. Its case analysis is lifted for the electrical limits alone.
set test_mode_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports test_mode]]]
if {$test_mode_value ni {0 1}} {
  utl::error FLW 930 "test_mode has no constant in $::env(FLOW_SDC_FILE), but '$test_mode_value'"
}
puts "ECO: test_mode is $test_mode_value in the constraints"

proc with_test_mode_free {script} {
  unset_case_analysis [get_ports test_mode]
  set result [uplevel 1 $script]
  set_case_analysis $::test_mode_value [get_ports test_mode]
  return $result
}

proc violations {} {
  set limits [with_test_mode_free {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
  }]
  return [list [worst_slack -max] [worst_slack -min] {*}$limits]
}

proc show {label figures} {
  lassign $figures setup hold slew capacitance fanout
  puts [format "ECO %-7s setup WNS %7.1f ps, hold WNS %7.1f ps, limits broken: slew %d, capacitance %d, fanout %d" \
    $label $setup $hold $slew $capacitance $fanout]
}

source [file join [file dirname [info script]] hold_slacks.tcl]
write_hold_slacks $::env(REPORTS_DIR)/hold_slacks_extracted.tsv

set before [violations]
show before $before
lassign $before setup hold slew capacitance fanout
# Hold below the repair's own margin is repaired too. Detailed routing can take several picoseconds off paths that
# global routing left with the margin, most at the input ports, whose budget leaves no slack of its own.
set hold_target $::env(ECO_HOLD_MARGIN)
set needed [expr {$setup < 0 || $hold < $hold_target || $slew + $capacitance + $fanout > 0}]

# Input ports without a buffer or inverter of their own
# Timing repair may take out the buffer that placement put behind an input pin, and sign-off wants one at every port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lappend unbuffered $bterm
}
puts "ECO: [llength $unbuffered] input ports without a buffer[join [lmap bterm $unbuffered { string cat { } [$bterm getName] }] ,]"
if {[llength $unbuffered] > 0} {
  set needed 1
}

# Wiring state of every net, to find the nets that the repairs change
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

proc write_outputs {} {
  file mkdir $::env(ECO_RESULTS)
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
}

if {$needed} {
  set states [net_states]
  remove_fillers
  global_route -start_incremental

  set count 0
  foreach bterm $unbuffered {
    set loads [lmap iterm [[$bterm getNet] getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $loads] -buffer_name eco_port_buffer_$count \
      -net_name eco_port_net_$count
    incr count
  }

  # Slew, capacitance and fanout first, then setup and hold
  with_test_mode_free {repair_design}
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_target

  # Hold endpoints that repair left, each behind a delay cell of its own
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_full_name $pin] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
  puts "ECO: $count buffers at hold endpoints"

  detailed_placement
  check_placement -verbose

  # Wires of every net whose pins changed or moved are taken up, and those nets are routed again.
  set changed 0
  dict for {name pins} [net_states] {
    if {[dict exists $states $name] && [dict get $states $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "ECO: $changed nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  write_outputs

  # Timing on the new wires, extracted as the final report does, once the database is written because extraction
  # drops the router's patches
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_RESULTS)/eco.spef
  write_spef $spef
  read_parasitics [dict create slow $spef fast $spef]
  show after [violations]
} else {
  puts "ECO: nothing to repair, the routed layout is kept as it is"
  write_outputs
}
