# DEF copy of a saved stage, for tools that cannot read the database

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Netlist for the equivalence check, without the taps
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
}
