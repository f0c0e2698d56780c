# Spare cells for metal-only changes, placed before global placement
#
# Clusters of spare gates, a spare scan flop and a spare clock gate stand on a checkerboard lattice over the core, so
# that a later release can take one into the logic by changing metal and vias alone. Each cluster fills two adjacent
# rows. All inputs are tied low by two tie cells of the cluster, whose nets a change can reuse, and a third tie cell
# gives a constant one. Outputs are left unconnected. The spares are fixed where they are put and marked dont_touch,
# so that placement works around them and no repair resizes, moves or removes them.
#
# A change to every lane takes a flop or two and a few gates beside each lane's registers, all from the middle of
# the lane array. A second, denser lattice of one-row lane clusters (a flop, an AO22, a NAND2 and an inverter)
# covers the array between the inner codebook columns and the strips outside the outer ones, so that the spares left
# after such a change still reach.
#
# The spare flop has its clock tied too and stays off the scan chains and the clock tree, so it costs neither clock
# power nor skew. A change that takes it joins its CLK to the nearest leaf clock net and its SE and SI to the nearest
# chain, all in metal, so that scan stays full.
#
# Names: spare_cNN_KIND for the cells and spare_cNN_lo_a / spare_cNN_lo_b for the tie nets. The full clusters come
# first, then the lane clusters.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents, lower row then upper row: name suffix, master, tie net ("" for the tie cells themselves)
set flavour $::env(SPARE_FLAVOUR)
set full_rows [list \
  [list \
    {tielo_a TIELOx1 ""} {inv_x1 INVx1 lo_a} {inv_x4 INVx4 lo_a} {buf_x2 BUFx2 lo_a} {buf_x4 BUFx4f lo_a} \
    {nand2 NAND2x1 lo_a} {nor2 NOR2x1 lo_a} {aoi21 AOI21x1 lo_a} {oai21 OAI21x1 lo_a}] \
  [list \
    {tielo_b TIELOx1 ""} {xor2 XOR2x1 lo_b} {xnor2 XNOR2x1 lo_b} {ao22 AO22x1 lo_b} {dff SDFHx1 lo_b} \
    {icg ICGx1 lo_b} {tiehi TIEHIx1 ""}]]
set lane_rows [list \
  [list {tielo_a TIELOx1 ""} {inv_x1 INVx1 lo_a} {nand2 NAND2x1 lo_a} {ao22 AO22x1 lo_a} {dff SDFHx1 lo_a}]]

proc spare_master {name} {
  set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$::env(SPARE_FLAVOUR)"]
  if {$master eq "NULL"} {
    utl::error FLW 940 "Spare cells: no master ${name}_ASAP7_75t_$::env(SPARE_FLAVOUR)"
  }
  return $master
}

proc cluster_width {cluster_rows} {
  set widths {}
  foreach row $cluster_rows {
    set width 0
    foreach cell $row {
      incr width [[spare_master [lindex $cell 1]] getWidth]
    }
    lappend widths $width
  }
  return [tcl::mathfunc::max {*}$widths]
}
set full_width [cluster_width $full_rows]
set lane_width [cluster_width $lane_rows]

# Rows by their lower edge, each a list of {x_min x_max orient site_width}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[lindex [[lindex [$block getRows] 0] getSite]] getHeight]
set row_ys [lsort -integer [dict keys $rows]]

# Obstacles: every placed instance (taps, macros with their halos) and every hard placement blockage
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of a row, as {x_min x_max} pairs, between y0 and y1
proc free_spans {row_pieces y0 y1 obstacles} {
  set spans {}
  foreach piece $row_pieces {
    lassign $piece x0 x1
    set cuts {}
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} {
        continue
      }
      lappend cuts [list $bx0 $bx1]
    }
    set cuts [lsort -integer -index 0 $cuts]
    set start $x0
    foreach cut $cuts {
      lassign $cut c0 c1
      if {$c0 > $start} {
        lappend spans [list $start $c0]
      }
      if {$c1 > $start} {
        set start $c1
      }
    }
    if {$start < $x1} {
      lappend spans [list $start $x1]
    }
  }
  return $spans
}

# Intersection of two lists of spans
proc span_overlap {a b} {
  set result {}
  foreach sa $a {
    foreach sb $b {
      set lo [expr {max([lindex $sa 0], [lindex $sb 0])}]
      set hi [expr {min([lindex $sa 1], [lindex $sb 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# The nearest legal spot for a cluster of the given width and rows to a lattice point: {cost x y}, or {} if none lies
# within the search reach
proc nearest_spot {px py width height} {
  upvar 1 rows rows row_ys row_ys row_height row_height obstacles obstacles
  set reach [expr {round($::env(SPARE_SEARCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set best {}
  foreach y $row_ys {
    set dy [expr {abs($y + $height * $row_height / 2 - $py)}]
    if {$dy > $reach} {
      continue
    }
    set spans {}
    for {set line 0} {$line < $height} {incr line} {
      set lower [expr {$y + $line * $row_height}]
      if {![dict exists $rows $lower]} {
        set spans {}
        break
      }
      set free [free_spans [dict get $rows $lower] $lower [expr {$lower + $row_height}] $obstacles]
      if {$line == 0} {
        set spans $free
      } else {
        set spans [span_overlap $spans $free]
      }
    }
    set site [lindex [lindex [dict get $rows $y] 0] 3]
    set origin [lindex [lindex [dict get $rows $y] 0] 0]
    foreach span $spans {
      lassign $span x0 x1
      # One free site on each side keeps the cluster clear of its neighbours' pins.
      set lo [expr {$x0 + $site}]
      set hi [expr {$x1 - $site - $width}]
      if {$hi < $lo} {
        continue
      }
      set want [expr {$px - $width / 2}]
      set x [expr {min(max($want, $lo), $hi)}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x > $hi} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $px) + $dy}]
      if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $x $y]
      }
    }
  }
  return $best
}

# A cluster's spot, kept clear of later clusters with one more database unit on each side
proc take_spot {x y width height kind} {
  upvar 1 spots spots obstacles obstacles row_height row_height
  lappend spots [list $x $y $kind]
  lappend obstacles [list [expr {$x - 1}] $y [expr {$x + $width + 1}] [expr {$y + $height * $row_height}]]
}

# Checkerboard lattice over the core: points P apart in x and y, on every other one. Its farthest point lies P
# (Manhattan) from the nearest lattice point.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set spots {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    if {($i + $j) % 2 != 0} {
      continue
    }
    set px [expr {$x_start + $i * $pitch}]
    set py [expr {$y_start + $j * $pitch}]
    set spot [nearest_spot $px $py $full_width 2]
    if {$spot eq ""} {
      continue
    }
    lassign $spot cost x y
    # A spot already taken by a cluster, or too near one, is skipped.
    set near 0
    foreach taken $spots {
      lassign $taken tx ty
      if {abs($tx - $x) + abs($ty - $y) < $pitch / 2} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }
    take_spot $x $y $full_width 2 full
  }
}

# Gaps between the lattice clusters
# Where the lattice points fell on macros, the clusters that stand in for them can leave rows farther than the
# reach. Points on the free rows, 2 um apart on every fourth row, are checked, and a cluster goes on the free spot
# nearest to the farthest one until none is left beyond the reach.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set step_x [expr {round(2.0 * $dbu)}]
set samples {}
for {set index 0} {$index < [llength $row_ys]} {incr index 4} {
  set y [lindex $row_ys $index]
  foreach span [free_spans [dict get $rows $y] $y [expr {$y + $row_height}] $obstacles] {
    lassign $span x0 x1
    for {set x [expr {$x0 + $step_x / 2}]} {$x < $x1} {incr x $step_x} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}
proc cluster_distance {x y spots width height} {
  set best ""
  foreach spot $spots {
    lassign $spot sx sy
    set distance [expr {abs($sx + $width / 2 - $x) + abs($sy + $height - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set distances {}
foreach sample $samples {
  lappend distances [cluster_distance {*}$sample $spots $full_width $row_height]
}
set added 0
while {1} {
  set far -1
  set far_index -1
  set index 0
  foreach distance $distances {
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
    incr index
  }
  if {$far <= $reach} {
    break
  }
  lassign [lindex $samples $far_index] px py
  set spot [nearest_spot $px $py $full_width 2]
  if {$spot eq ""} {
    utl::error FLW 941 "Spare cells: no free spot near [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]"
  }
  lassign $spot cost x y
  take_spot $x $y $full_width 2 full
  set updated {}
  foreach sample $samples distance $distances {
    lassign $sample sx sy
    lappend updated [expr {min($distance, abs($x + $full_width / 2 - $sx) + abs($y + $row_height - $sy))}]
  }
  set distances $updated
  incr added
}
set full_clusters [llength $spots]
puts "Spare cells: $full_clusters clusters, $added of them in gaps of the lattice, [llength $samples] points checked"

# Lane array
# The array stands between the inner codebook columns, from the core's south edge to the top of the banks. The
# macros are found by name, with their halos. The output chain's last flops stand in the strips between the outer
# columns and the sample-bus pins, so those strips get lane clusters too.
set west_edge ""
set east_edge ""
set west_outer ""
set east_outer ""
set bank_top ""
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(SPARE_LANE_MACROS) [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign {0 0 0} halo_west halo_east halo_north
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo xMax] [$halo yMax]] halo_west halo_east halo_north
  }
  if {[$box xMax] <= $middle} {
    set edge [expr {[$box xMax] + $halo_east}]
    set west_edge [expr {$west_edge eq "" ? $edge : max($west_edge, $edge)}]
    set edge [expr {[$box xMin] - $halo_west}]
    set west_outer [expr {$west_outer eq "" ? $edge : min($west_outer, $edge)}]
  } else {
    set edge [expr {[$box xMin] - $halo_west}]
    set east_edge [expr {$east_edge eq "" ? $edge : min($east_edge, $edge)}]
    set edge [expr {[$box xMax] + $halo_east}]
    set east_outer [expr {$east_outer eq "" ? $edge : max($east_outer, $edge)}]
  }
  set top [expr {[$box yMax] + $halo_north}]
  set bank_top [expr {$bank_top eq "" ? $top : max($bank_top, $top)}]
}
if {$west_edge eq "" || $east_edge eq "" || $east_edge <= $west_edge} {
  utl::error FLW 942 "Spare cells: no lane array between macros named $::env(SPARE_LANE_MACROS)"
}

# Lane clusters on a checkerboard lattice of their own over the array and the two strips. A point whose spot lies
# within half the pitch of a cluster already placed is skipped, since every cluster holds the lane kinds.
set lane_pitch [expr {round($::env(SPARE_LANE_PITCH) * $dbu)}]
set array_height [expr {$bank_top - [$core yMin]}]
set lines [expr {int(ceil(double($array_height) / $lane_pitch))}]
set y_start [expr {[$core yMin] + ($array_height - ($lines - 1) * $lane_pitch) / 2}]
set regions [list [list $west_edge $east_edge] [list [$core xMin] $west_outer] [list $east_outer [$core xMax]]]
foreach region $regions {
  lassign $region region_west region_east
  set region_width [expr {$region_east - $region_west}]
  if {$region_width <= 0} {
    continue
  }
  set columns [expr {int(ceil(double($region_width) / $lane_pitch))}]
  set x_start [expr {$region_west + ($region_width - ($columns - 1) * $lane_pitch) / 2}]
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      if {($i + $j) % 2 != 0} {
        continue
      }
      set px [expr {$x_start + $i * $lane_pitch}]
      set py [expr {$y_start + $j * $lane_pitch}]
      set spot [nearest_spot $px $py $lane_width 1]
      if {$spot eq ""} {
        continue
      }
      lassign $spot cost x y
      set near 0
      foreach taken $spots {
        lassign $taken tx ty kind
        set width [expr {$kind eq "full" ? $full_width : $lane_width}]
        set height [expr {$kind eq "full" ? 2 : 1}]
        if {abs($tx + $width / 2 - $x - $lane_width / 2) + abs($ty + $height * $row_height / 2 - $y - $row_height / 2) \
            < $lane_pitch / 2} {
          set near 1
          break
        }
      }
      if {$near} {
        continue
      }
      take_spot $x $y $lane_width 1 lane
    }
  }
}
puts [format "Spare cells: %d lane clusters over the lane array, %.3f to %.3f um, and the strips to %.3f and from %.3f um, by %.3f to %.3f um, pitch %.1f um" \
  [expr {[llength $spots] - $full_clusters}] [expr {double($west_edge) / $dbu}] [expr {double($east_edge) / $dbu}] \
  [expr {double($west_outer) / $dbu}] [expr {double($east_outer) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double($bank_top) / $dbu}] $::env(SPARE_LANE_PITCH)]

# Build the clusters
set index 0
set cells 0
foreach spot $spots {
  lassign $spot x0 y0 kind
  set cluster_rows $full_rows
  if {$kind eq "lane"} {
    set cluster_rows $lane_rows
  }
  set prefix [format "spare_c%02d" $index]
  set ties [dict create]
  foreach row $cluster_rows {
    foreach cell $row {
      set tie [lindex $cell 2]
      if {$tie ne "" && ![dict exists $ties $tie]} {
        dict set ties $tie [odb::dbNet_create $block "${prefix}_$tie"]
      }
    }
  }
  set line 0
  foreach row $cluster_rows {
    set y [expr {$y0 + $line * $row_height}]
    set piece [lindex [dict get $rows $y] 0]
    set orient [lindex $piece 2]
    set x $x0
    foreach cell $row {
      lassign $cell suffix master_name tie
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$tie eq ""} {
        # A tie cell drives the net of its own name, if the cluster has one.
        set net_name [string map {tielo_ lo_} $suffix]
        if {[dict exists $ties $net_name]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect [dict get $ties $net_name]
            }
          }
        }
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      $inst setDoNotTouch 1
      incr x [$master getWidth]
      incr cells
    }
    incr line
  }
  dict for {tie net} $ties {
    $net setDoNotTouch 1
  }
  incr index
}
global_connect

puts [format "Spare cells: %d clusters, %d full and %d lane clusters, %d cells, pitch %.1f and %.1f um, %s flavour" \
  $index $full_clusters [expr {$index - $full_clusters}] $cells $::env(SPARE_PITCH) $::env(SPARE_LANE_PITCH) $flavour]
