# Fanout of the broadcast registers, counted through buffers and inverters to logic pins, at most 16

set check_key broadcast_fanout
set with_timing 0
source [file join [file dirname [info script]] load.tcl]

set limit 16
set groups {
  trunk         {u_lane_array.trunk_sample_q*}
  lane_x        {u_lane_array.g_lane*.u_lane.lane_x_*}
  lane_w        {u_lane_array.g_lane*.u_lane.lane_w_*}
  bank_select   {u_codebook.select_pair_q* u_codebook.select_half_q* u_codebook.pair_select_q* u_codebook.lane_select_q*}
  stage_control {u_sequencer.period_direction_q* u_sequencer.gate_*_q* u_sequencer.first_slot_q* u_sequencer.shift_copy_q*}
}
set groups [dict map {group patterns} $groups {lmap pattern $patterns {string cat $prefix $pattern}}]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)[x0-9]} [[$inst getMaster] getName]]
}

# Logic pins and ports behind a net, with repair buffers and inverters looked through.
# Scan-in pins count like any other input.
proc net_loads {net visited_name} {
  upvar $visited_name visited
  if {[info exists visited($net)]} {
    return 0
  }
  set visited($net) 1
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      incr loads
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr loads [net_loads [$output getNet] visited]
      }
    }
  }
  return $loads
}

set registers_by_group [dict create]
foreach {group patterns} $groups {
  dict set registers_by_group $group {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend registers_by_group $group $inst
        break
      }
    }
  }
}

set worst 0
set worst_register ""
set total 0
foreach {group patterns} $groups {
  set registers [dict get $registers_by_group $group]
  if {[llength $registers] == 0} {
    verdict 0 "no $group register matches $patterns in $layout_name"
  }
  set group_worst 0
  set group_register ""
  set over 0
  foreach inst $registers {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        array unset visited
        incr loads [net_loads [$iterm getNet] visited]
      }
    }
    if {$loads > $limit} {
      incr over
    }
    if {$loads > $group_worst} {
      set group_worst $loads
      set group_register [string map {\\ ""} [$inst getName]]
    }
  }
  puts [format "%-14s %5d registers, %3d over the limit, worst %3d loads at %s" \
    $group [llength $registers] $over $group_worst $group_register]
  incr total [llength $registers]
  if {$group_worst > $worst} {
    set worst $group_worst
    set worst_register $group_register
  }
}

verdict [expr {$worst <= $limit}] [format "worst %d loads at %s, over %d registers (limit %d) on %s" \
  $worst $worst_register $total $limit $layout_name]
