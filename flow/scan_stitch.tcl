# Scan chains stitched by location after a first global placement

# The input that carries a cell's clock or data through buffers and gates
proc forward_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Name of the clock port that reaches a clock pin, or "" if none does
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm [forward_input [$driver getInst]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The flop behind a data pin, through buffers and inverters only
proc data_source_flop {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set iterm [forward_input $inst]
    if {$iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      return NULL
    }
  }
  return NULL
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc compare_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

# Up the west half of a group and back down the east half, so that a chain
# starts and ends near the south edge where its ports are.
proc u_order {flops} {
  set by_x [lsort -command compare_x $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -command compare_y [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command compare_y [lrange $by_x $half end]]
  return [concat $west $east]
}

# Scan flops by the clock port that reaches them
proc scan_domains {block} {
  set domains [dict create clk {} fabric_clk {}]
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend domains $root $inst
  }
  if {[llength $unclocked] > 0} {
    utl::error FLW 905 "[llength $unclocked] scan flops reach neither clk nor fabric_clk, such as [lindex $unclocked 0]"
  }
  return $domains
}

# Names of the flops whose data comes from another clock domain
proc synchronizer_first_stages {domains} {
  set first_stages [dict create]
  dict for {root flops} $domains {
    foreach inst $flops {
      set source [data_source_flop [$inst findITerm D]]
      if {$source eq "NULL"} {
        continue
      }
      set source_root [clock_root [$source findITerm CLK]]
      if {$source_root ne "" && $source_root ne $root} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
  return $first_stages
}

# The last flop that is no first stage moves to the end of the chain
proc end_off_first_stage {chain first_stages} {
  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && [dict exists $first_stages [[lindex $chain $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 906 "A scan chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $end]
  set chain [lreplace $chain $end $end]
  lappend chain $tail
  return $chain
}

proc report_chain {index chain clock} {
  puts [format "Scan chain %2d: %4d flops on %s" $index [llength $chain] $clock]
}

# The restitching after the clock tree sources this file for the procedures above alone
if {[info exists ::scan_procedures_only] && $::scan_procedures_only} {
  return
}

set block [ord::get_db_block]
set db [ord::get_db]

# First placement, only to give the flops a location
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

# Flops by clock domain, and synchronizer first stages
set domains [scan_domains $block]
set first_stages [synchronizer_first_stages $domains]
puts "Scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains fabric_clk]] on fabric_clk,\
  [dict size $first_stages] synchronizer first stages"

# Clock chains in vertical strips of equal count, west to east, then the fabric chain
set chains {}
set clk_chains $::env(SCAN_CHAINS_CLK)
set clk_flops [lsort -command compare_x [dict get $domains clk]]
set total [llength $clk_flops]
for {set index 0} {$index < $clk_chains} {incr index} {
  set first [expr {$index * $total / $clk_chains}]
  set last [expr {($index + 1) * $total / $clk_chains - 1}]
  lappend chains [u_order [lrange $clk_flops $first $last]]
}
lappend chains [u_order [dict get $domains fabric_clk]]

# No chain may end on a synchronizer's first stage
set ordered {}
foreach chain $chains {
  lappend ordered [end_off_first_stage $chain $first_stages]
}
set chains $ordered
set clocks [concat [lrepeat $clk_chains clk] fabric_clk]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitching from scan_in through each QN and SI to scan_out
set stale_ties {}
set index 0
foreach chain $chains {
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    utl::error FLW 907 "No scan_in\[$index\] or scan_out\[$index\] port"
  }
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_input connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst QN]
  }

  set old [$scan_output getNet]
  if {$old ne "NULL"} {
    $scan_output disconnect
    set driver [net_driver $old]
    if {$driver ne "NULL"} {
      lappend stale_ties [$driver getInst]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm Y] connect $net
  }
  $scan_output connect $net
  report_chain $index $chain [lindex $clocks $index]
  incr index
}

# Drop the tie cells that held the scan outputs low
foreach inst [lsort -unique $stale_ties] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set out [$iterm getNet]
    if {[$iterm isOutputSignal] && $out ne "NULL"} {
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} {
        set unused 0
      }
    }
  }
  if {$unused} {
    foreach iterm [$inst getITerms] {
      set out [$iterm getNet]
      if {[$iterm isOutputSignal] && $out ne "NULL"} {
        odb::dbNet_destroy $out
      }
    }
    odb::dbInst_destroy $inst
  }
}

source [file join [file dirname [info script]] scan_enable.tcl]

# New buffers onto the supply nets
global_connect
