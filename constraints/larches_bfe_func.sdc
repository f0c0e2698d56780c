# Larches-BFE functional mode, in ps and fF

# Clocks
set clk_period 904.224
set fabric_period 4069.01
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Test controls
# Both are tied low in operation: clock gates follow their enables, resets come through the synchronizers and SRAMs are enabled.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] larches_bfe_common.sdc]

# Ports on clk
# The scan ports are idle here. They take the sample-bus budget, so that the chain ends stay timed without an exception.
set clk_inputs [concat $sample_inputs $clk_scan_inputs]
set clk_outputs [concat $sample_outputs $clk_scan_outputs]
set_input_delay {*}$clk_reference -max 360 $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max 360 $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# Ports on fabric_clk
set fabric_inputs [concat $link_inputs $fabric_scan_inputs]
set fabric_outputs [concat $link_outputs $fabric_scan_outputs]
set_input_delay {*}$fabric_reference -max 1800 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 1800 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs
