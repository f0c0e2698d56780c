# Layout under check from its DEF, with slow-corner timing where the check sets with_timing

proc verdict {passed text} {
  puts "$::check_key: [expr {$passed ? {PASS} : {FAIL}}] $text"
  if {!$passed} {
    exit 1
  }
}

# The level's path to larches_bfe: empty at larches_bfe, u_bfe. at larches_bfe6
if {![info exists ::env(CHECK_PREFIX)]} {
  verdict 0 "no instance prefix given (CHECK_PREFIX)"
}
set prefix $::env(CHECK_PREFIX)

set check_def $::env(CHECK_DEF)
if {![file readable $check_def]} {
  verdict 0 "no layout at $check_def"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {$with_timing} {
  foreach liberty $::env(SS_LIB_FILES) {
    read_liberty $liberty
  }
}
read_def $check_def
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  verdict 0 "no placed cells in $check_def"
}
set layout_name [file tail $check_def]

if {$with_timing} {
  set ::env(TIMING_CORNER) SS
  set clock_tree_built 0
  read_sdc $::env(CHECK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Extracted parasitics where the layout has them, else the placement estimate
  set check_spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
  if {$check_spef ne ""} {
    if {![file readable $check_spef]} {
      verdict 0 "no parasitics at $check_spef"
    }
    read_spef $check_spef
    set parasitics "SPEF"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # Before clock tree synthesis the clk port drives the flops itself, and clocks stay ideal.
  # With a tree the constraints are read again, because their port references come from the propagated
  # arrivals only once clock_tree_built is set and the parasitics are in.
  set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
  if {$clock_loads <= 32} {
    set clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
  }
}
