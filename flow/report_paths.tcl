# Worst path of each timing group, one mode at one corner, on the final layout

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set out_dir $::env(PATHS_DIR)
set stem $out_dir/${mode}_$corner

# Layout and the libraries of one corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The kit's clock gates have a falling CLK to GCLK arc for ENA or SE high beside their unconditional arc. With scan_en
# tied high that condition is constant, and the timer then drops the unconditional arc, the only one with the rising
# edge, so every register behind a gate loses its clock in shift. We read each sequential library from a copy
# without that condition, as sign-off does.
set liberty_dir $out_dir/liberty/${mode}_$corner
file mkdir $liberty_dir
foreach liberty $::env([dict get {SS SS_LIB_FILES FF FF_LIB_FILES} $corner]) {
  if {[string match *_SEQ_* [file tail $liberty]]} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set gates [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text \
      {\1} text]
    if {$gates == 0} {
      error "no conditional clock-gate arc in $liberty"
    }
    set liberty $liberty_dir/[file tail $liberty]
    set file [open $liberty w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $liberty
}
read_def $::env(PATHS_DEF)

# Parasitics and constraints
# The SPEF is read once before the constraints, so that the port budgets see the extracted tree, and once after
# them, because a load set by the constraints is timed wrongly until the parasitics are read again.
set spef $::env(PATHS_SPEF)
read_spef $spef
set ::clock_tree_built 1
set ::env(TIMING_CORNER) $corner
source $::env(PATHS_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Groups
# Each entry is a name and the -from and -to words that select its paths.
set groups [list [list "whole design" {}]]
# larches_bfe6 holds larches_bfe as u_bfe, and its codebook banks are split into two macros each.
set prefix ^[string map {. \\.} $::env(PATHS_PREFIX)]
set lane_cells {}
set stage_cells [dict create mul_a {} mul_b {} acc {} result {}]
set trunk_cells {}
set broadcast_cells {}
set codebook_macros {}
set other_macros {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    if {[regexp [string cat $prefix {u_codebook\.g_(split_)?bank\[\d+\]\.}] $name]} {
      lappend codebook_macros $cell
    } else {
      lappend other_macros $cell
    }
  } elseif {[regexp [string cat $prefix {u_lane_array\.g_lane\[\d+\]\.u_lane\.(\w+?)_q}] $name -> register]} {
    lappend lane_cells $cell
    foreach stage {mul_a mul_b acc result} {
      if {[string match ${stage}* $register]} {
        dict lappend stage_cells $stage $cell
      }
    }
  } elseif {[regexp [string cat $prefix {u_lane_array\.trunk_sample_q}] $name]} {
    lappend trunk_cells $cell
    lappend broadcast_cells $cell
  } elseif {[regexp [string cat $prefix {u_codebook\.(pair_select|lane_select)_q}] $name]} {
    lappend broadcast_cells $cell
  }
}
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]

# An empty group would widen its paths to the whole design
foreach {label cells} [list "codebook macro" $codebook_macros "lane register" $lane_cells \
    "trunk register" $trunk_cells "broadcast register" $broadcast_cells] {
  if {![llength $cells]} {
    error "no $label in $::env(PATHS_DEF)"
  }
}
foreach stage {mul_a mul_b acc result} {
  if {![llength [dict get $stage_cells $stage]]} {
    error "no $stage register in $::env(PATHS_DEF)"
  }
}

# Register groups end at D, so that the scan paths into SI stay with the whole design.
foreach stage {mul_a mul_b acc result} {
  set data_pins [get_pins -of_objects [dict get $stage_cells $stage] -filter "lib_pin_name == D"]
  lappend groups [list "lane $stage" [list -to $data_pins]]
}
lappend groups [list "codebook read" [list -from $codebook_macros]]
lappend groups [list "trunk load" [list -to [get_pins -of_objects $trunk_cells -filter "lib_pin_name == D"]]]
lappend groups [list "broadcast" \
  [list -from $broadcast_cells -to [get_pins -of_objects $lane_cells -filter "lib_pin_name == D"]]]
lappend groups [list "other SRAM reads" [list -from $other_macros]]
lappend groups [list "SRAM inputs" [list -to [concat $codebook_macros $other_macros]]]
lappend groups [list "sample-bus inputs" [list -from [get_ports {donor_rx_* access_rx_*}]]]
lappend groups [list "sample-bus outputs" [list -to [get_ports {donor_tx_* access_tx_*}]]]
lappend groups [list "link inputs" [list -from [get_ports -filter "direction == input" ctl_*]]]
lappend groups [list "link outputs" [list -to [get_ports -filter "direction == output" ctl_*]]]
lappend groups [list "crossing clk to fabric_clk" [list -from [get_clocks clk] -to [get_clocks fabric_clk]]]
lappend groups [list "crossing fabric_clk to clk" [list -from [get_clocks fabric_clk] -to [get_clocks clk]]]
lappend groups [list "reset pins" [list -from [get_ports {rst_n fabric_rst_n}]]]
lappend groups [list "clock-gate enables" \
  [list -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]]]

# Setup and hold at the slow corner and hold at the fast one, by group. The whole design gets both checks at both
# corners, with its five worst endpoints for the corner's own check.
set own_delay [expr {$corner eq "FF" ? "min" : "max"}]
set sram_notes {}
set rows {}
set report [open $stem.rpt w]
puts $report "Mode $mode, corner $corner, [file tail $::env(PATHS_DEF)], parasitics $spef"
close $report

foreach group $groups {
  lassign $group label selection
  if {$label eq "whole design" || $corner eq "SS"} {
    set checks {max min}
  } else {
    set checks $own_delay
  }
  foreach delay $checks {
    set count [expr {$label eq "whole design" && $delay eq $own_delay ? 5 : 1}]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set ends [lrange [find_timing_paths {*}$selection -path_delay $delay -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
    if {![llength $ends]} {
      lappend rows [list $mode $corner $check $label - - - - - - - "no constrained path"]
      continue
    }

    # A later search frees these path ends, so everything needed is taken from them first.
    set paths [lmap end $ends {
      dict create start [get_property $end startpoint] end [get_property $end endpoint] \
        transition [$end end_transition] slack [get_property $end slack] \
        points [lmap point [get_property $end points] {
          list [get_property $point pin] [get_property $point arrival] [$point edge]
        }]
    }]

    foreach path $paths {
      dict with path {}
      set start_port [get_property $start is_port]
      set end_port [get_property $end is_port]
      set from [expr {$start_port ? $start : [$start instance]}]
      set to_edge [expr {$transition eq "^" ? "-rise_to" : "-fall_to"}]

      # Path text, kept in the report and read back for the clock terms
      with_output_to_variable text [list report_checks -from $from $to_edge $end -path_delay $delay -format full \
        -fields {slew cap fanout} -digits 1]
      if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "no path report for $label, $check: $text"
      }
      set report [open $stem.rpt a]
      puts $report "\n==== $label, $check ====\n$text"
      close $report

      set latencies {}
      set pessimism 0.0
      set margin 0.0
      set limits {}
      set pin_times {}
      foreach line [split $text \n] {
        if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $line -> value]} {
          lappend latencies $value
        } elseif {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $line -> value]} {
          set pessimism $value
        } elseif {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+[\^v]?\s*(input|output) external delay} $line -> value side]
                  && ($side eq "input" ? $start_port : $end_port)} {
          lappend limits [format "%s budget %.1f ps" $side [expr {abs($value)}]]
        } elseif {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold) time} $line -> value kind]} {
          set margin [expr {$kind eq "setup" ? -$value : $value}]
        } elseif {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+max_delay} $line -> value]} {
          lappend limits [format "bound %.1f ps" $value]
        } elseif {[regexp {(-?[\d.]+) [\^v] (\S+)} $line -> time name]} {
          lappend pin_times $name $time
        }
      }
      set skew -
      if {[llength $latencies] == 2} {
        set skew [format %.1f [expr {[lindex $latencies 1] - [lindex $latencies 0] + $pessimism}]]
      }

      # Data path: cell and wire delay, logic depth and hold buffers on the way
      lassign [lindex $points 0] previous_pin previous_time first_edge
      set cell_delay 0.0
      set wire_delay 0.0
      set depth 0
      set hold_buffers 0
      foreach point [lrange $points 1 end] {
        lassign $point pin time
        set step [expr {$time - $previous_time}]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set cell_delay [expr {$cell_delay + $step}]
          incr depth
          if {[regexp {^(eco_)?hold_?\d+$} [get_full_name [$pin instance]]]} {
            incr hold_buffers
          }
        } elseif {[get_property $previous_pin is_port]} {
          set cell_delay [expr {$cell_delay + $step}]
        } else {
          set wire_delay [expr {$wire_delay + $step}]
        }
        set previous_pin $pin
        set previous_time $time
      }

      # Launch: port budget, register clock to output or SRAM access. The launch is read from the report, which
      # leaves out the clock latency where a bound ignores it.
      set start_name [get_full_name $start]
      set logic_delay $cell_delay
      if {!$start_port} {
        set start_cell [get_property [$start instance] ref_name]
        set start_name "[get_full_name [$start instance]] ($start_cell)"
        set launch [expr {[dict get $pin_times [get_full_name $start]] - [lindex $pin_times 1]}]
        set cell_delay [expr {$cell_delay + $launch}]
        if {[string match fakeram* $start_cell]} {
          set clock_pin [get_pins -of_objects [$start instance] -filter "lib_pin_name == clk"]
          set arc [get_timing_edges -from $clock_pin -to $start]
          set typical [get_property $arc delay_${delay}_[expr {$first_edge eq "^" ? "rise" : "fall"}]]
          lappend limits [format "SRAM access %.1f ps" $launch]
          if {$delay eq "max"} {
            set reach [format "lost once the access at this corner is above %.2fx typical" \
              [expr {($launch + $slack) / $typical}]]
          } elseif {$launch > $slack} {
            set reach [format "lost once the access at this corner is below %.2fx typical" \
              [expr {($launch - $slack) / $typical}]]
          } else {
            set reach "kept even with no access time"
          }
          lappend sram_notes [format "%s %s %s, %s: %s clk to %s is %.1f ps typical, timed as %.1f ps (x%.3f),\
 slack %.1f ps, %s" $mode $corner $check $label $start_cell [get_property $start lib_pin_name] $typical $launch \
            [expr {$launch / $typical}] $slack $reach]
        } else {
          lappend limits [format "clock to output %.1f ps" $launch]
        }
      }

      # Capture: register or SRAM check, or port budget
      set end_name [get_full_name $end]
      if {!$end_port} {
        set end_cell [get_property [$end instance] ref_name]
        set end_name "$end_name ($end_cell)"
        if {$margin != 0} {
          lappend limits [format "%s %.1f ps" $check $margin]
        }
        if {[string match fakeram* $end_cell]} {
          lappend sram_notes [format "%s %s %s, %s: %s %s %s is timed as %.1f ps with the corner's derate, slack\
 %.1f ps, lost once it is above %.1f ps" $mode $corner $check $label $end_cell [get_property $end lib_pin_name] $check \
            $margin $slack [expr {$margin + $slack}]]
        }
      }
      lappend limits [format "%d %s %.1f ps" $depth [expr {$depth == 1 ? "cell" : "cells"}] $logic_delay]
      if {$hold_buffers} {
        lappend limits "$hold_buffers hold [expr {$hold_buffers == 1 ? "buffer" : "buffers"}]"
      }

      lappend rows [list $mode $corner $check $label [format %.1f $slack] $depth [format %.1f $cell_delay] \
        [format %.1f $wire_delay] $skew $start_name $end_name [join $limits ", "]]
    }
  }
}

# Hold buffers, by the names that the repairs give them
set hold_masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  if {[regexp {^(eco_)?hold_?\d+$} [$instance getName]]} {
    dict incr hold_masters [[$instance getMaster] getName]
  }
}
set hold_total [tcl::mathop::+ 0 {*}[dict values $hold_masters]]

with_output_to_variable annotation {
  report_parasitic_annotation
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# Rows for the summary table, and notes beside it
set table [open $stem.tsv w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set notes [open $stem.notes w]
puts $notes "$mode $corner: [file tail $::env(PATHS_DEF)], parasitics $spef, $unannotated drivers without parasitics"
set masters [join [lmap {master number} $hold_masters { string cat "$number $master" }] ", "]
puts $notes "$mode $corner: $hold_total hold buffers ($masters)"
foreach note $sram_notes {
  puts $notes $note
}
close $notes
