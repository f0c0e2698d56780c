# Buffer tree from scan_en to every SE pin, built by location

set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
set root_net [$scan_enable getNet]

# Every SE pin, of scan flops and clock gates, must hang on scan_en now, but the spares', which are tied
set sinks {}
set old_buffers {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$se getNet]
  while {$net ne "NULL" && $net ne $root_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    lappend old_buffers [$driver getInst]
    set net [[forward_input [$driver getInst]] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 908 "SE of [$inst getName] is not driven from scan_en"
  }
  lappend sinks $se
}
foreach buffer [lsort -unique $old_buffers] {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
}
foreach se $sinks {
  $se disconnect
}

proc iterm_location {iterm} {
  return [[$iterm getInst] getLocation]
}

# Groups of at most size loads in square tiles of tile microns
proc cluster {loads tile size} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round($tile * $dbu)}]
  set tiles [dict create]
  foreach load $loads {
    lassign [iterm_location $load] x y
    dict lappend tiles "[expr {$x / $step}],[expr {$y / $step}]" $load
  }
  set groups {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set members [dict get $tiles $key]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      lappend groups [lrange $members $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

proc drive_group {group master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $group {
    $load connect $net
    lassign [iterm_location $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  lappend ::scan_enable_tree $buffer $net
  return [$buffer findITerm A]
}

# Leaves of 20 loads in 10 um tiles, branches of 16 leaves in 40 um tiles, trunks of 6 branches in 80 um tiles,
# then mains of 3 trunks in 100 um tiles. Without the trunks the root drove all 36 branches across the die, and
# their inputs saw a slew of 377 ps against the library's 320. Without the mains the root drove nine trunks across
# the die, and two of them saw up to 328 ps on larches_bfe6.
set ::scan_enable_tree {}
set level_specs {{leaf BUFx4_ASAP7_75t_L 10 20} {branch BUFx8_ASAP7_75t_L 40 16} {trunk BUFx12f_ASAP7_75t_L 80 6}
  {main BUFx12f_ASAP7_75t_L 100 3}}
set loads $sinks
foreach spec $level_specs {
  lassign $spec level master tile size
  set inputs {}
  set count 0
  foreach group [cluster $loads $tile $size] {
    lappend inputs [drive_group $group $master "scan_enable_${level}_$count"]
    incr count
  }
  puts "Scan enable tree: $count $level buffers"
  set loads $inputs
}
set root_input [drive_group $loads BUFx12f_ASAP7_75t_L scan_enable_root]
$root_input connect $root_net

# Kept from the flow's buffer removal and repair once the tree is wired
foreach {buffer net} $::scan_enable_tree {
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "Scan enable tree: [llength $sinks] SE pins, [llength $loads] buffers under the root"
