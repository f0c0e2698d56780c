# Clock network queries shared by the clock tree steps

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Nets under a clock net, through buffers and inverters only, that drive register clock pins.
# Each comes with its inversion count from the starting net.
proc clock_leaf_nets {net} {
  set leaves {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inversions
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          set step [string match INV* [[$inst getMaster] getName]]
          lappend queue [list $out [expr {$inversions + $step}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [list $current $inversions]
    }
  }
  return $leaves
}

# Layers of the trunk nets, by the router's own command where the flow gives one
proc clock_trunk_layers {names} {
  if {[info exists ::env(CLOCK_TRUNK_LAYER_HOOK)] && $::env(CLOCK_TRUNK_LAYER_HOOK) ne ""} {
    source $::env(CLOCK_TRUNK_LAYER_HOOK)
    clock_trunk_route $names $::env(CLOCK_TRUNK_LAYERS)
  } else {
    utl::warn FLW 912 "No layer hook: the trunk nets keep the clock layers of the whole tree"
  }
}
