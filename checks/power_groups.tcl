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

# Written under another name first, so that a run that stops early leaves no report behind
set report $::env(LEAKAGE_REPORT)
report_power -instances [get_cells *] -digits 6 > $report.part
file rename -force $report.part $report
puts "leakage of [llength [get_cells *]] instances written to $report"
