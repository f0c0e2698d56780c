# Scan chains stitched again along the leaf clock nets of the built tree

set ::scan_procedures_only 1
source [file join [file dirname [info script]] scan_stitch.tcl]
set ::scan_procedures_only 0

set block [ord::get_db_block]

proc leaf_name {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Links traced back from each SI to the flop before it, and how many of them join two leaf nets
proc leaf_links {flops} {
  set links 0
  set across 0
  foreach inst $flops {
    set source [data_source_flop [$inst findITerm SI]]
    if {$source eq "NULL"} {
      continue
    }
    incr links
    if {[leaf_name $source] ne [leaf_name $inst]} {
      incr across
    }
  }
  return [list $links $across]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Walk over the leaves of a domain in columns of equal flop count, up the even ones and down the odd ones. Within a
# leaf, each step goes to the nearest flop not yet taken.
proc leaf_walk {flops columns} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [leaf_name $inst] $inst
  }
  set centres {}
  dict for {name members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend centres [list $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }

  set column_leaves [lrepeat $columns {}]
  set total [llength $flops]
  set passed 0
  foreach centre [lsort -integer -index 1 $centres] {
    set count [lindex $centre 3]
    set column [expr {min($columns - 1, (2 * $passed + $count) * $columns / (2 * $total))}]
    lset column_leaves $column [concat [lindex $column_leaves $column] [list $centre]]
    incr passed $count
  }

  # From the south edge under the westmost leaf
  set walk {}
  set x [lindex [lsort -integer -index 1 $centres] 0 1]
  set y 0
  for {set column 0} {$column < $columns} {incr column} {
    set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach centre [lsort -integer $order -index 2 [lindex $column_leaves $column]] {
      set left [dict get $leaves [lindex $centre 0]]
      while {[llength $left] > 0} {
        set best 0
        set best_distance [distance [lindex $left 0] $x $y]
        for {set index 1} {$index < [llength $left]} {incr index} {
          set candidate [distance [lindex $left $index] $x $y]
          if {$candidate < $best_distance} {
            set best $index
            set best_distance $candidate
          }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend walk $inst
        lassign [$inst getLocation] x y
      }
    }
  }
  return $walk
}

# Buffers and inverters left without a load, removed from each given net up towards its source
proc remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set loaded 1
      }
    }
    set driver [net_driver $net]
    if {$loaded || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set upstream [[forward_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend names [$upstream getName]
    }
  }
  return $removed
}

# Flops, domains and the links as placed
set domains [scan_domains $block]
set first_stages [synchronizer_first_stages $domains]
set scan_flops [concat {*}[dict values $domains]]
lassign [leaf_links $scan_flops] links_before across_before

# Chain ends
# Each chain starts behind the input buffer of its scan_in port and ends on the buffer that drives its scan_out port.
# Repair buffers between these and the old end flops are dropped with the other unloaded ones below.
set chain_count [expr {$::env(SCAN_CHAINS_CLK) + 1}]
set heads {}
set tails {}
set stale {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL" || [$scan_input getNet] eq "NULL"
      || [$scan_output getNet] eq "NULL"} {
    utl::error FLW 917 "scan_in\[$index\] or scan_out\[$index\] is missing or unconnected"
  }

  set head [$scan_input getNet]
  set head_loads [$head getITerms]
  if {[llength $head_loads] == 1} {
    set inst [[lindex $head_loads 0] getInst]
    set output [$inst findITerm Y]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      set head [$output getNet]
    }
  }
  lappend heads $head

  set driver [net_driver [$scan_output getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 918 "scan_out\[$index\] is not driven by a port buffer"
  }
  set tail [forward_input [$driver getInst]]
  if {[$tail getNet] ne "NULL"} {
    lappend stale [[$tail getNet] getName]
    $tail disconnect
  }
  lappend tails $tail
}

# Every SI off its old link
foreach inst $scan_flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend stale [[$si getNet] getName]
    $si disconnect
  }
}

# New order
# Two columns a chain, up one and down the next, so that each clock chain starts and ends near the south edge where
# its ports are. The walk is cut into chains of equal count.
set chains {}
set clk_chains $::env(SCAN_CHAINS_CLK)
set walk [leaf_walk [dict get $domains clk] [expr {2 * $clk_chains}]]
set total [llength $walk]
for {set index 0} {$index < $clk_chains} {incr index} {
  set first [expr {$index * $total / $clk_chains}]
  set last [expr {($index + 1) * $total / $clk_chains - 1}]
  lappend chains [end_off_first_stage [lrange $walk $first $last] $first_stages]
}
lappend chains [end_off_first_stage [leaf_walk [dict get $domains fabric_clk] 2] $first_stages]
set clocks [concat [lrepeat $clk_chains clk] fabric_clk]

# Stitching from each head through QN and SI to the tail
for {set index 0} {$index < $chain_count} {incr index} {
  set net [lindex $heads $index]
  set chain [lindex $chains $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      $qn connect $net
    }
  }
  [lindex $tails $index] connect $net
  report_chain $index $chain [lindex $clocks $index]
}

set removed [remove_unloaded [lsort -unique $stale]]

lassign [leaf_links $scan_flops] links_after across_after
if {$links_after != [llength $scan_flops] - $chain_count} {
  utl::error FLW 919 "$links_after scan links traced after restitching, not [expr {[llength $scan_flops] - $chain_count}]"
}
puts "Scan restitch: $removed unloaded buffers and inverters removed"
puts "Scan restitch: links across leaf nets $across_before of $links_before before, $across_after of $links_after after"
