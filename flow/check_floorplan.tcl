# Floorplan and scan targets, checked on the netlist and the placed DEF

set items 0
set failed {}
proc check {condition message} {
  incr ::items
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend ::failed $message
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    puts "floorplan: FAIL cannot read $path"
    exit 1
  }
}

proc load_def {path} {
  require_file $path
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    puts "floorplan: FAIL cannot read $path"
    exit 1
  }
  set ::dbu [[$db getTech] getDbUnitsPerMicron]
  return [$chip getBlock]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Cells, taps and macros over the core
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [box_area [$inst getBBox]]}]
  }
  return [expr {100.0 * $used / [box_area [$block getCoreArea]]}]
}

# Flow settings
set top_signal_layer M7
check {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_signal_layer} \
  "signal routing on M2 to $top_signal_layer (flow: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))"

# Utilization at the start, from the netlist in the frozen outline
# The floorplan's own script does the sums, on the netlist linked into the main database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
require_file $::env(CHECK_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
source [file join [file dirname [info script]] floorplan.tcl]
puts [format "info  utilization at the start %.1f%% from the netlist" $start_utilization]

set block [load_def $::env(CHECK_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed [utilization $block]
check {$placed <= 70.0} [format "utilization after placement %.1f%%, at most 70%%" $placed]

# Outline, frozen at RTL freeze
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc outline_text {corners} {
  lassign $corners lx ly ux uy
  return [format "%.3f x %.3f um at %.3f %.3f" [microns [expr {$ux - $lx}]] [microns [expr {$uy - $ly}]] \
    [microns $lx] [microns $ly]]
}

set frozen_die [lmap value $::env(DIE_AREA) {expr {round($value * $::dbu)}}]
set frozen_core [lmap value $::env(CORE_AREA) {expr {round($value * $::dbu)}}]
check {[corners $die] eq $frozen_die} "die [outline_text [corners $die]], frozen [outline_text $frozen_die]"
check {[corners $core] eq $frozen_core} "core [outline_text [corners $core]], frozen [outline_text $frozen_core]"

# Pin sides
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[$bterm getBlock] getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

set sides {
  donor_* west  access_* east
  ctl_* north  fabric_clk north  fabric_rst_n north  frame_strobe north
  clk south  rst_n south  test_mode south  scan_en south  scan_in* south  scan_out* south
}
set wrong {}
set unknown {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name (no pin)"
    continue
  }
  set pin_side [pin_side $bterm]
  if {$expected eq ""} {
    lappend unknown $name
  } elseif {$pin_side ne $expected} {
    lappend wrong "$name ($pin_side)"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    dict set layers [[$box getTechLayer] getName] 1
  }
}
check {[llength $wrong] == 0} "signal pins on their edges [lrange $wrong 0 9]"
check {[llength $unknown] == 0} "every port has an edge [lrange $unknown 0 9]"
check {[lsort [dict keys $layers]] eq {M4 M5}} "signal pins on M4 and M5 only ([lsort [dict keys $layers]])"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [microns [expr {[$clock_box xMin] - [$die xMin]}]]
check {$clock_x <= 10.0} [format "clk %.1f um from the south-west corner, at most 10 um" $clock_x]

# Signal wires, once routed, no higher than the top signal layer
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      dict set high [$net getName] [$layer getName]
      break
    }
  }
}
check {[dict size $high] == 0} "no signal wire above $top_signal_layer [lrange $high 0 5]"

# Supply on the M8 and M9 mesh, with block pins on M9
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set mesh {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict set mesh [[$box getTechLayer] getName] 1
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check {[dict exists $mesh M8] && [dict exists $mesh M9] && [dict exists $pin_layers M9]} \
    "$name mesh on M8 and M9, pins on [lsort [dict keys $pin_layers]]"
}

# Macro positions and orientations
proc macros {block master {pattern *} {exclude ""}} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] &&
        ($exclude eq "" || ![string match $exclude $name])} {
      lappend found $inst
    }
  }
  return $found
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set banks [macros $block fakeram_256x128]
set low_halves [macros $block fakeram_256x64]
set high_halves [macros $block fakeram7_256x32]
if {[llength $low_halves] + [llength $high_halves] == 0} {
  check {[llength $banks] == 4} "four codebook banks"
  foreach inst $banks {
    set box [$inst getBBox]
    set west [expr {[$box xMax] < $middle}]
    set expected [expr {$west ? "MY" : "R0"}]
    check {[$inst getOrient] eq $expected} "[$inst getName] [$inst getOrient], [expr {$west ? "west" : "east"}] of the array wants $expected"
    check {[microns [expr {[$box yMin] - [$core yMin]}]] <= 2.2} "[$inst getName] on the south edge"
    check {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} "[$inst getName] upright"
  }
  set west_banks 0
  foreach inst $banks {
    if {[[$inst getBBox] xMax] < $middle} {
      incr west_banks
    }
  }
  check {$west_banks == 2} "two banks on each side of the lane array"
} else {
  # Split banks
  # Each bank is a fakeram_256x64 low half and a fakeram7_256x32 high half side by side. On each side of the array
  # the low halves stack in the outer column and the high halves in the inner one, the lower bank on the south edge.
  check {[llength $low_halves] == 4 && [llength $high_halves] == 4} [format \
    "four codebook banks, each of a fakeram_256x64 and a fakeram7_256x32 (%d and %d)" \
    [llength $low_halves] [llength $high_halves]]
  set columns [dict create]
  set rows [dict create]
  foreach inst [concat $low_halves $high_halves] {
    set box [$inst getBBox]
    set west [expr {[$box xMax] < $middle}]
    set side [expr {$west ? "west" : "east"}]
    set half [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? "low" : "high"}]
    set expected [expr {$west ? "MY" : "R0"}]
    check {[$inst getOrient] eq $expected} "[$inst getName] [$inst getOrient], $side of the array wants $expected"
    check {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} "[$inst getName] upright"
    dict lappend columns "$side $half" $inst
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*)\.u_(low|high)$} $name -> bank]} {
      set bank $name
    }
    dict lappend rows $bank [list $side [$box yMin] $half]
  }
  foreach side {west east} {
    foreach half {low high} {
      set column {}
      if {[dict exists $columns "$side $half"]} {
        set by_height [lmap inst [dict get $columns "$side $half"] {list [[$inst getBBox] yMin] $inst}]
        set column [lmap entry [lsort -integer -index 0 $by_height] {lindex $entry 1}]
      }
      set xs [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
      set stacked [expr {[llength $column] == 2 && [llength $xs] == 1}]
      if {$stacked} {
        lassign $column lower upper
        set stacked [expr {[[$upper getBBox] yMin] >= [[$lower getBBox] yMax] &&
          [microns [expr {[[$lower getBBox] yMin] - [$core yMin]}]] <= 2.2}]
      }
      set places [lmap x $xs {microns $x}]
      check {$stacked} "$side $half halves stacked in one column from the south edge ([llength $column], x $places)"
      dict set column_x $side $half [lindex $xs 0]
    }
    lassign [list [dict get $column_x $side low] [dict get $column_x $side high]] low_x high_x
    set outer [expr {$low_x ne "" && $high_x ne "" && ($side eq "west" ? $low_x < $high_x : $low_x > $high_x)}]
    check {$outer} "$side low halves in the outer column, high halves in the inner one"
  }
  set paired {west 0 east 0}
  foreach {bank halves} $rows {
    lassign [lindex $halves 0] side y
    if {[llength $halves] == 2 && [lindex $halves 1 0] eq $side && [lindex $halves 1 1] == $y} {
      dict incr paired $side
    }
  }
  check {[dict get $paired west] == 2 && [dict get $paired east] == 2} [format \
    "two banks on each side of the lane array, halves side by side (%d west, %d east)" \
    [dict get $paired west] [dict get $paired east]]
}

# Supply straps over the macros
# The macro grid's M5 straps join each macro's M4 supply pins to the core grid. A strap counts where it runs over
# at least nine tenths of the macro's height, because the straps stop at the outermost supply pins.
set straps {}
foreach rail {VDD VSS} {
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list $rail [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set crossing {VDD 0 VSS 0}
  foreach strap $straps {
    lassign $strap rail x bottom top
    set overlap [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {$x > [$box xMin] && $x < [$box xMax] && $overlap >= 0.9 * [$box getDY]} {
      dict incr crossing $rail
    }
  }
  check {[dict get $crossing VDD] >= 2 && [dict get $crossing VSS] >= 2} [format \
    "%s (%s, %.2f um wide) crossed by %d VDD and %d VSS M5 straps, at least 2 of each" [$inst getName] \
    [[$inst getMaster] getName] [microns [$box getDX]] [dict get $crossing VDD] [dict get $crossing VSS]]
}

set north [expr {([$die yMin] + [$die yMax]) / 2}]
set ssb [concat [macros $block fakeram7_64x28 *ssb*] [macros $block fakeram7_64x21]]
check {[llength $ssb] == 5} "five SSB macros"
foreach inst $ssb {
  set box [$inst getBBox]
  check {[$box xMax] < $middle && [$box yMin] > $north} "[$inst getName] in the north-west"
}
set queue [macros $block fakeram7_64x28 * *ssb*]
check {[llength $queue] == 1} "one command-queue macro"
foreach inst $queue {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set third [expr {[$die dx] / 3}]
  check {[$box yMin] > $north && $centre > [$die xMin] + $third && $centre < [$die xMax] - $third} \
    "[$inst getName] in the north centre"
}

# Halos, with no row inside them
set crowded {}
set without {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 1 || [$halo yMin] < 1} {
    lappend without [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      lappend crowded "[$inst getName] row [$row getName]"
    }
  }
}
check {[llength $without] == 0} "every macro has a halo [lrange $without 0 4]"
check {[llength $crowded] == 0} "no row reaches into a macro's halo [lrange $crowded 0 4]"

# North-east keep-out
set corner_kept 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] && [microns [$box getDX]] >= 20.0} {
    set corner_kept 1
  }
}
check {$corner_kept} "north-east corner kept free of logic by a blockage"

# Scan chains, traced from each scan_in through SI and QN to its scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc through_buffers {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$iterm getInst] findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        return $input
      }
    }
  }
  return NULL
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm [through_buffers $driver]
  }
  return ""
}

# Loads of a net, following buffers and inverters to the SI pins and ports
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_loads [$output getNet]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc is_first_stage {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
      set here [clock_port [$inst findITerm CLK]]
      set there [clock_port [$source findITerm CLK]]
      return [expr {$there ne "" && $there ne $here}]
    }
    set iterm [through_buffers $driver]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Spare flops stay off the chains, with SE and SI tied low
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set spare_flops 0
set spare_flops_tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    if {[tied_low [$inst findITerm SE]] && [tied_low [$inst findITerm SI]]} {
      incr spare_flops_tied
    }
  } else {
    incr scan_flops
  }
}
set chained 0
set chain_domains {}
set clk_lengths {}
for {set index 0} {$index < 16} {incr index} {
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set scan_output "scan_out\[$index\]"
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    check 0 "chain $index has a scan_in port"
    continue
  }
  set loads [scan_loads [$scan_input getNet]]
  set domains {}
  set length 0
  set last NULL
  set ok 1
  while {1} {
    if {[llength $loads] != 1} {
      set ok 0
      break
    }
    set load [lindex $loads 0]
    if {$load eq $scan_output} {
      break
    }
    if {[string match scan_* $load] || ![string match *dbInst* $load]} {
      set ok 0
      break
    }
    dict set domains [clock_port [$load findITerm CLK]] 1
    incr length
    set last $load
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      set ok 0
      break
    }
    set loads [scan_loads $net]
  }
  check {$ok && $length > 0} "chain $index runs from scan_in\[$index\] to $scan_output through $length flops"
  check {[dict size $domains] == 1} "chain $index stays in one domain ([dict keys $domains])"
  if {$last ne "NULL"} {
    check {![is_first_stage $last]} "chain $index does not end on a synchronizer's first stage"
  }
  lappend chain_domains [lindex [dict keys $domains] 0]
  if {[lindex [dict keys $domains] 0] eq "clk"} {
    lappend clk_lengths $length
  }
  incr chained $length
}
set clk_chains [llength [lsearch -all $chain_domains clk]]
set fabric_chains [llength [lsearch -all $chain_domains fabric_clk]]
check {$clk_chains == 15 && $fabric_chains == 1} "15 chains on clk and 1 on fabric_clk ($clk_chains and $fabric_chains)"
if {[llength $clk_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check {$spread <= 1} "clk chains balanced, lengths differ by $spread"
}
check {$chained == $scan_flops} "every functional scan flop on a chain ($chained of $scan_flops)"
check {$spare_flops_tied == $spare_flops} "every spare flop off the chains, SE and SI tied low ($spare_flops_tied of $spare_flops)"

# Every SE pin but the spares' driven from scan_en through buffers alone
set loose 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && ![string match spare_* [$inst getName]] && [clock_port $se] ne "scan_en"} {
    incr loose
  }
}
check {$loose == 0} "every SE pin driven from scan_en through buffers ($loose not)"

if {[llength $failed] > 0} {
  puts "floorplan: FAIL [llength $failed] of $items items: [join $failed {, }]"
  exit 1
}
puts "floorplan: PASS $items items"
