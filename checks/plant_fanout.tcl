# Planted fault for the fanout check: forty gate inputs moved onto the net of one trunk register

set check_key plant_fanout
set with_timing 0
source [file join [file dirname [info script]] load.tcl]

set register ""
foreach inst [$block getInsts] {
  if {[string match ${prefix}u_lane_array.trunk_sample_q* [string map {\\ ""} [$inst getName]]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  verdict 0 "no trunk register in $layout_name"
}
foreach iterm [$register getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_net [$iterm getNet]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {$moved == 40} {
    break
  }
  if {![regexp {^(AND2|OR2|NAND2|NOR2)x} [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {[$input getNet] eq $trunk_net} {
    continue
  }
  $input disconnect
  $input connect $trunk_net
  incr moved
}

write_def $::env(FAULT_DEF)
verdict [expr {$moved == 40}] "$moved inputs moved onto the net of [$register getName]"
