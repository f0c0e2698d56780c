# Larches-BFE scan shift mode, in ps and fF

# Clocks
set clk_period 10000
set fabric_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# Test controls
# Both are high while shifting: clock gates are open, flip-flops take scan data, resets follow the pins and SRAMs are off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] larches_bfe_common.sdc]

# Ports on clk
set clk_inputs [concat $sample_inputs $clk_scan_inputs]
set clk_outputs [concat $sample_outputs $clk_scan_outputs]
set_input_delay {*}$clk_reference -max 2000 $clk_inputs
set_input_delay {*}$clk_reference -min 0 $clk_inputs
set_output_delay {*}$clk_reference -max 2000 $clk_outputs
set_output_delay {*}$clk_reference -min 0 $clk_outputs

# Ports on fabric_clk
set fabric_inputs [concat $link_inputs $fabric_scan_inputs]
set fabric_outputs [concat $link_outputs $fabric_scan_outputs]
set_input_delay {*}$fabric_reference -max 2000 $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max 2000 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs
