# Picture of the routed layout from its DEF: cells, macros, pins, the clock nets and the spare cells

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set options {}
foreach {item shown} {Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true
    "Instances/Physical/Fill cell" false} {
  lappend options -display_option [list $item $shown]
}
# Spare clusters
# The picture has no highlight colours without a display, so each cluster is drawn as a hatched box 3 um wider
# than its cells on every side. The box is a placement blockage in this session's copy of the layout only.
set block [ord::get_db_block]
set margin [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]
}

save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)
