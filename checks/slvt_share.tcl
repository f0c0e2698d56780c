# SLVT share of the standard cells, at most 25%

set check_key slvt_share
set with_timing 0
source [file join [file dirname [info script]] load.tcl]

# Taps, fill and decaps carry no logic and are left out of the count
set limit 25.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set name [$master getName]
  if {![regexp {_(L|R|SL)$} $name -> flavour]} {
    verdict 0 "cell [$inst getName] has master $name of no known threshold flavour"
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  verdict 0 "no standard cells in $layout_name"
}

set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $limit}] [format "%.1f%% SLVT, %d of %d cells (limit %.0f%%) on %s" \
  $share $slvt $cells $limit $layout_name]
