# Placed timing at the slow corner in the functional mode, and the placement gates

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc clock_name {path_end key} {
  set clock [get_property $path_end $key]
  if {$clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

set report [open $::env(TIMING_REPORT) w]
set worst [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
puts $report [format "setup, slow corner: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
puts $report "\nTen worst endpoints (slack ps, capturing clock, startpoint -> endpoint)"
set count 0
foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] {
  if {[incr count] > 10} {
    break
  }
  puts $report [format "%8.1f  %-10s %s -> %s" [get_property $path_end slack] \
    [clock_name $path_end endpoint_clock] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
puts $report ""
close $report
report_checks -corner slow -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 \
  >> $::env(TIMING_REPORT)

set failures {}

# Unconstrained endpoints and unclocked registers
# The functional mode false-paths the scan data, whose shift timing belongs to the
# shift mode, so scan_out and the SI pins fed straight from scan_in are excused.
# The spare flops have their clocks tied, so their pins are excused too.
set setup_report $::env(TIMING_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set stream [open $setup_report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set gaps {}
set unclocked ""
foreach line $lines {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  if {[string match "Warning: There are * unclocked register/latch pins." $line]} {
    set unclocked $item
    continue
  }
  if {[string match "Warning:*" $line]} {
    lappend gaps $item
    continue
  }
  if {[string match scan_out* $item] || [string match spare_c*_dff/* $item]} {
    continue
  }
  set pins [get_pins -quiet $item]
  if {[llength $pins] == 1 && [get_name [get_property $pins liberty_port]] eq "SI"} {
    set sources [get_full_name [get_fanin -to $pins -startpoints_only -flat]]
    if {[llength $sources] > 0 && [llength [lsearch -all -inline -not -glob $sources scan_in*]] == 0} {
      continue
    }
  }
  if {$unclocked ne ""} {
    lappend gaps $unclocked
    set unclocked ""
  }
  lappend gaps $item
}
if {[llength $gaps] > 0} {
  lappend failures "constraints leave gaps: [lrange $gaps 0 4], see $setup_report"
}

# Macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "[$inst getName] off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Macro pins on the M4 tracks
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M4"} {
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
  }
}
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  lappend failures "$off_track macro pins off the M4 tracks"
}
check_placement -verbose

# Every supply pin on its net, and each net one connected grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

foreach failure $failures {
  puts "Placement gate: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "Placement gates passed"
