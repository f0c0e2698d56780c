# Abstract and supply netlist of the final layout

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Supply pins on M8 and M9
# The power grid makes its M8 and M9 straps the block pins. A database without them would give an abstract that a
# top can't join.
foreach name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      error "$name has no pin shape on $layer"
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# Obstructions on M1 to M7 only
# The writer blocks every layer in use over the whole die, M8, M9 and the threshold implants too. M8 and M9 hold
# nothing of the block but its supply straps, which stand in the LEF as pins, so the top may route between them.
set blocked {M1 M2 M3 M4 M5 M6 M7}
set source [open $::env(HANDOFF_RAW_LEF)]
set lines [split [read -nonewline $source] \n]
close $source
set lef [open $::env(HANDOFF_LEF) w]
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $blocked}]
  }
  if {$keep} {
    puts $lef $line
  }
}
close $lef

write_verilog -include_pwr_gnd $::env(HANDOFF_SUPPLY_NETLIST)
