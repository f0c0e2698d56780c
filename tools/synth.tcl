# Larches-BFE synthesis at the slow corner

# Arguments: output folder, constraints, top module, the macros' names as one list, then the RTL files
lassign $argv out_dir sdc_file top macros
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 4

# Libraries
# LVT is the main flavour and SLVT goes where timing needs it. The first file sets the units (ps, fF), and the macros'
# views, in ns and pF, come last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty [lmap name $macros { set path $lib_dir/$name.lib }]

# Cells
# Flip-flops map to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 replace them after the floorplan. Other flip-flops
# and latches have no twin. The platform bars the smallest drives, and clock gates are only instantiated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# Registers
# The stage names (rx_*, trunk_*, lane_x_* ... tx_*) must reach the layout, and registers that hold a constant from reset
# stay so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Units are kept only to name their cells, and logic is still optimised across them.
set_keep_hierarchy -all -across

# Margin
# Register paths are timed 5% longer than the constraints say, which leaves the layout room for wires and clock skew.
set_layout_estimate -figures {derate 0.05}

# Parameters of the top, such as REVISION=1, from the build
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach parameter $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}

read_rtl -top $top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates
# An instantiated gate whose enable is tied high would otherwise go.
set_dont_touch [get_cells -hierarchical *u_icg]

# Revision tie cells
# Both cells of each bit stay, and the read mux keeps its input from the one in use, so that a metal-only change can
# move the net to the other.
set_dont_touch [get_cells -hierarchical {*u_tie_high *u_tie_low}]

# Reset bypass cells
# Kept as instantiated, so the reset pins stay behind the test_mode gate. Each synchronizer's select net is kept too:
# merged, one dont_touch INVx1 drove every bypass and some SSB logic across the die, and its slew broke the limit.
set_dont_touch [get_cells -hierarchical *u_bypass*]
set_dont_touch [get_nets -hierarchical *test_mode_n]

# Units by top-level instance
# A top of one larches_bfe instance (the six-lane derivative) counts the units one level down.
set unit_modules {
  "lanes"                              {bfe_lane_array bfe_lane*}
  "sequencer, codebook, shift table"   {bfe_timebase bfe_sequencer bfe_codebook bfe_shift_table bfe_sram_256x*}
  "SSB detector"                       {bfe_ssb*}
  "scheduler"                          {bfe_scheduler}
  "control port, FIFOs, registers"     {bfe_control bfe_ctl_* bfe_async_fifo bfe_registers}
  "ports, trunk, output chain"         {bfe_rx_port bfe_tx_port bfe_trunk bfe_chain*}
  "clock gates, synchronizers, resets" {bfe_resets bfe_reset_sync bfe_sync bfe_clock_gate}
}
set unit_prefix ""
set top_cells [get_cells *]
if {[llength $top_cells] == 1 && [string match larches_bfe* [get_property [lindex $top_cells 0] ref_name]]} {
  set unit_prefix "[get_full_name [lindex $top_cells 0]]/"
  set top_cells [get_cells ${unit_prefix}*]
}
set unit_of {}
foreach cell $top_cells {
  if {![get_property $cell is_hierarchical]} continue
  regsub {__[0-9a-f]+$} [get_property $cell ref_name] {} module
  set unit "top level"
  dict for {name patterns} $unit_modules {
    foreach pattern $patterns {
      if {[string match $pattern $module]} { set unit $name }
    }
  }
  if {$unit eq "top level"} { set unit "other ($module)" }
  dict set unit_of [string range [get_full_name $cell] [string length $unit_prefix] end] $unit
}

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

# Constraints beside the netlist
# The layout flow reads one file, so the common part is written into it in place of its source line.
set sdc_folder [file dirname $sdc_file]
set channel [open $sdc_file]
set lines {}
foreach line [split [read $channel] \n] {
  if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> common]} {
    set common_channel [open [file join $sdc_folder $common]]
    lappend lines {*}[split [string trimright [read $common_channel]] \n]
    close $common_channel
  } else {
    lappend lines $line
  }
}
close $channel
set channel [open $out_dir/$top.sdc w]
puts -nonewline $channel [join $lines \n]
close $channel

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 2 > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/worst_path.txt
report_cell_usage -flat > $out_dir/cell_usage.txt

# Worst slack by pipeline stage
# These slacks take ideal clocks and wires by fan-out, before any repair, so they rank the stages but run below the
# estimate of the layout.
set stages {rx trunk lane_x lane_w mul_a mul_b acc result chain tx}
foreach stage $stages {
  set worst($stage) 1e30
  set bits($stage) 0
}
foreach pin [all_registers -data_pins] {
  regsub {^.*[./]} [file dirname [get_full_name $pin]] {} register
  foreach stage $stages {
    if {[string match ${stage}_* $register]} {
      incr bits($stage)
      set worst($stage) [expr {min($worst($stage), [get_property $pin slack_max])}]
      break
    }
  }
}
set report [open $out_dir/stage_slack.txt w]
puts $report [format "%-8s %6s %10s" stage bits "slack, ps"]
foreach stage $stages {
  puts $report [format "%-8s %6d %10.1f" $stage $bits($stage) $worst($stage)]
}
close $report

# Cell counts by unit
# Logic cells are the cells less buffers, tie cells and macros. Registers and clock gates count as logic.
set kinds {logic registers buffers ties macros slvt}
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {$unit_prefix ne "" && [string first $unit_prefix $name] == 0} {
    set name [string range $name [string length $unit_prefix] end]
  }
  set unit "top level"
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $unit_of [string range $name 0 $slash-1]]} {
    set unit [dict get $unit_of [string range $name 0 $slash-1]]
  }
  if {$unit ni $units} {
    lappend units $unit
    foreach kind $kinds { set count($unit,$kind) 0 }
  }
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[string match TIE* $master]} {
    set kind ties
  } else {
    set kind logic
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr count($unit,registers) }
  }
  incr count($unit,$kind)
  if {$kind ne "macros" && [string match *_SL $master]} { incr count($unit,slvt) }
}

set report [open $out_dir/cells_by_unit.txt w]
set line "%-36s %8s %10s %8s %6s %7s %8s"
puts $report [format $line unit logic registers buffers ties macros SLVT]
foreach kind $kinds { set total($kind) 0 }
foreach unit [lsort $units] {
  puts $report [format $line $unit {*}[lmap kind $kinds { set count($unit,$kind) }]]
  foreach kind $kinds { incr total($kind) $count($unit,$kind) }
}
puts $report [format $line total {*}[lmap kind $kinds { set total($kind) }]]
set cells [expr {$total(logic) + $total(buffers) + $total(ties)}]
puts $report ""
puts $report [format "SLVT share: %.1f%% of %d standard cells" [expr {100.0 * $total(slvt) / $cells}] $cells]
close $report
