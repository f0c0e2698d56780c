# Larches-BFE constraints common to the func and shift modes
# The mode file sets clk_period and fabric_period and creates the clocks first.

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Memories
# The SRAM views are typical only. At each corner their arcs move by the kit's own ratio to typical, measured on the
# cells, slews and loads of the layout, with the 10% of a typical-only view on top of the ratio: clock-to-output late
# at SS and early at FF, setup and hold never below the view's own. Sign-off names the corner, and the project's
# single-corner sessions set TIMING_CORNER. A session with both corners and the typical views can hold only one
# derate, so it takes the bounding set, pessimistic at either corner.
# A level may name its own table before it sources this file.
if {![info exists sram_derate_file]} {
  set sram_derate_file larches_bfe_sram_derates.sdc
}
source [file join [file dirname [info script]] $sram_derate_file]
if {[info exists ::SIGNOFF_CORNER]} {
  set sram_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(TIMING_CORNER)]} {
  set sram_corner $::env(TIMING_CORNER)
} else {
  set sram_corner bound
}
array set sram_derate $sram_derates($sram_corner)
# Both levels read this file: larches_bfe has no fakeram_256x64 or fakeram7_256x32, and larches_bfe6 no fakeram_256x128.
set sram_cells [get_lib_cells -quiet {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64
  fakeram7_256x32/fakeram7_256x32 fakeram7_64x28/fakeram7_64x28 fakeram7_64x21/fakeram7_64x21}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -late -cell_delay $sram_derate(late) $sram_cells
  set_timing_derate -early -cell_delay $sram_derate(early) $sram_cells
  set_timing_derate -late -cell_check $sram_derate(setup) $sram_cells
  set_timing_derate -early -cell_check $sram_derate(hold) $sram_cells
} else {
  # The layout flow reads corner views of the macros instead, whose tables carry the SS row at the slow corner and
  # the FF row at the fast one (flow/sram_views.py). Only the on-chip variation above is lifted from them, as the
  # derates here replace it.
  set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28
    */fakeram7_64x21}]
  set_timing_derate -late -cell_delay 1.0 $sram_cells
  set_timing_derate -early -cell_delay 1.0 $sram_cells
}

# Ports by clock
# Scan chains 0 to 14 shift on clk and chain 15 on fabric_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set sample_inputs [get_ports {donor_rx_data donor_rx_valid access_rx_data access_rx_valid frame_strobe}]
set sample_outputs [get_ports {donor_tx_data donor_tx_valid access_tx_data access_tx_valid}]
set link_inputs [get_ports {ctl_in_data ctl_in_valid ctl_in_last ctl_out_ready}]
set link_outputs [get_ports {ctl_in_ready ctl_out_data ctl_out_valid ctl_out_last}]
set clk_scan_inputs [get_ports $clk_scan_in]
set clk_scan_outputs [get_ports $clk_scan_out]
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]

# Port references
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Asynchronous resets
# rst_n and fabric_rst_n enter through reset synchronizers in both clock domains, so they are not timed to a clock.
# We bound them to one period of the faster clock, which keeps an assertion from lagging a cycle behind at any first stage.
set crossing_bound [expr {min($clk_period, $fabric_period)}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n fabric_rst_n}] $crossing_bound
set_false_path -hold -from [get_ports {rst_n fabric_rst_n}]

# Clock domain crossings
# clk and fabric_clk are asynchronous. Every crossing is a Gray pointer, a synchronized level or FIFO data held behind a
# synchronized pointer, so we bound it instead of cutting it. A pointer moves at most once a period of its own clock. With
# every bit delivered within one period of the faster clock, each move lands before the next leaves, and the receiver
# sees either the old or the new pointer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
