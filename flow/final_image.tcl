# Picture of the routed layout from its DEF: cells, macros, pins and the clock nets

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
save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)
