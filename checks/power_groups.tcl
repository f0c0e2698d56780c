# Leakage of every instance at the slow corner, for power_groups.py

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach liberty $::env(SS_LIB_FILES) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# Spare tie outputs held constant
# The default activity would toggle the spares' tie nets like any other net, and weight the spares' leakage over
# every input state instead of the one they hold. A spare tie cell that a change has taken is held as well, because
# its net still reaches the unused spares of its cluster. The functional tie cells keep the default activity, so
# that the other groups are measured as before.
set ties 0
foreach cell [get_cells -quiet spare_*] {
  set master [get_property $cell ref_name]
  if {[string match TIELO* $master]} {
    set value 0
  } elseif {[string match TIEHI* $master]} {
    set value 1
  } else {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    puts "power_groups: FAIL tie cell [get_full_name $cell] has [llength $outputs] outputs"
    exit 1
  }
  set_power_activity -pins $outputs -density 0 -duty $value
  incr ties
}
puts "$ties spare tie outputs held constant"

# Written under another name first, so that a run that stops early leaves no report behind
set report $::env(LEAKAGE_REPORT)
report_power -instances [get_cells *] -digits 6 > $report.part
file rename -force $report.part $report
puts "leakage of [llength [get_cells *]] instances written to $report"
