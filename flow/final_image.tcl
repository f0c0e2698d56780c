# Picture of the routed layout from its DEF: cells, macros, pins, the clock nets, the spare cells and those in use

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set options {}
foreach {item shown} {Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true
    "Instances/Physical/Fill cell" false} {
  lappend options -display_option [list $item $shown]
}

# Used spares
# A spare is in use when an input is on a net other than its cluster's tie nets, or its output drives a pin. A TIELO
# cell always drives its cluster's spare inputs, so it counts only when its net reaches some other pin.
proc spare_in_use {inst cluster} {
  set ties [list spare_c${cluster}_lo_a spare_c${cluster}_lo_b]
  set tie_low [string match TIELO* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT" && [$net getName] ni $ties} {
      return 1
    }
    if {$direction ne "OUTPUT"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {!$tie_low || ![string match spare_c${cluster}_* [[$other getInst] getName]]
          || [[$other getMTerm] getIoType] ne "INPUT"} {
        return 1
      }
    }
  }
  return 0
}

set clusters [dict create]
set used {}
set new_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]} {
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
  if {![spare_in_use $inst $cluster]} {
    continue
  }
  lappend used $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
        && ![regexp {^spare_c[0-9]+_lo_[ab]$} [$net getName]]} {
      dict set new_nets [$net getName] $net
    }
  }
}

# Spare clusters
# Each cluster is drawn as a hatched box 3 um wider than its cells on every side. The box is a placement blockage
# in this session's copy of the layout only.
set margin [expr {round(3.0 * $dbu)}]
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]
}

# Marks of the used spares
# A used spare is a few hundred nanometres wide, far below a pixel of the whole die, so it gets a filled box 1.5 um
# wider on every side. The boxes are the wires of a net of this session alone, which the picture highlights.
set mark_margin [expr {round(1.5 * $dbu)}]
set marks [odb::dbNet_create $block picture_used_spares]
$marks setSpecial
set mark_wire [odb::dbSWire_create $marks ROUTED]
set mark_layer [[ord::get_db_tech] findLayer M9]
set change_box {}
foreach inst $used {
  set box [$inst getBBox]
  set mark [list [expr {[$box xMin] - $mark_margin}] [expr {[$box yMin] - $mark_margin}] \
    [expr {[$box xMax] + $mark_margin}] [expr {[$box yMax] + $mark_margin}]]
  odb::dbSBox_create $mark_wire $mark_layer {*}$mark STRIPE
  lappend change_box $mark
}
dict for {name net} $new_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend change_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "Picture: [dict size $clusters] spare clusters, [llength $used] spares in use, [dict size $new_nets] nets on them"

# Highlights need the GUI, which runs here without a display and exits when the script is done. Earlier pictures
# go first, so that a change picture never outlives its change.
set change_image [file rootname $::env(LAYOUT_IMAGE)]_change.png
file delete -force $::env(LAYOUT_IMAGE) $change_image
set picture {
  gui::highlight_net picture_used_spares 3
  dict for {name net} $new_nets {
    gui::highlight_net $name 1
  }
  save_image -width 1600 {*}$options $::env(LAYOUT_IMAGE)

  # A second picture around the change, 10 um beyond its marks and the standard cells on its nets, with the
  # other nets hidden
  if {[llength $change_box] > 0} {
    dict for {name net} $new_nets {
      gui::focus_net $net
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $change_box {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $change_box {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $change_box {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $change_box {lindex $box 3}]]
    set area [lmap value [list [expr {$x0 / $dbu - 10}] [expr {$y0 / $dbu - 10}] [expr {$x1 / $dbu + 10}] \
      [expr {$y1 / $dbu + 10}]] {format %.3f $value}]
    save_image -area $area -width 1600 {*}$options $change_image
    puts "Picture: the change, at $area um, in $change_image"
  }
}
gui::show $picture false
