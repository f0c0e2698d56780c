# Revision tie cells, each unused one put beside its twin before legalization
#
# A metal-only change flips a revision bit by moving the bit's net from the tie cell in use to its twin. Global
# placement leaves the twin, which has no net, wherever it started, so it is moved next to the cell in use here.

set block [ord::get_db_block]

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[([0-9])\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit value]} {
    dict set pairs $bit $value $inst
  }
}
if {[dict size $pairs] != 8} {
  utl::error FLW 951 "Revision: tie cells of [dict size $pairs] bits found, where the ID register has eight"
}

proc tie_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
foreach bit [lsort [dict keys $pairs]] {
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  if {[tie_in_use $high] == [tie_in_use $low]} {
    utl::error FLW 952 "Revision: bit $bit has [expr {[tie_in_use $high] ? {both} : {neither}}] tie cell in use"
  }
  if {[tie_in_use $high]} {
    set used $high
    set twin $low
  } else {
    set used $low
    set twin $high
  }

  # Right of the cell in use, or left of it at the core's east edge
  set box [$used getBBox]
  set width [[$twin getMaster] getWidth]
  set x [$box xMax]
  if {$x + $width > [$core xMax]} {
    set x [expr {[$box xMin] - $width}]
  }
  $twin setLocation $x [$box yMin]
  $twin setOrient [$used getOrient]
  $twin setPlacementStatus PLACED
  puts "Revision: bit $bit uses [[$used getMaster] getName], its twin [[$twin getMaster] getName] beside it"
}
