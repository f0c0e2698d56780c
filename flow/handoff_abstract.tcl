# Abstract and supply netlist of the final layout

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Supply pins on M8
# The grid may have made its block pins on M9 alone. Every M8 strap of VDD and VSS then becomes a pin shape as well,
# so that a top whose grid lands on M8 can join the mesh there. This copy of the database is never written back.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set on_m8 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M8"} {
        set on_m8 1
      }
    }
  }
  if {$on_m8} {
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  if {$count == 0} {
    error "$name has no M8 strap to make a pin of"
  }
  $bpin setPlacementStatus FIRM
  puts "$name: $count M8 straps added as pin shapes"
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
