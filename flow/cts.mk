# Clock tree settings

# Own steps around the tree builder
# Timing repair runs in the second one, after the constraints are read again on the built tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPT_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPT_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Clock wire estimate
# The platform's estimate is 51 ohm/um, about that of M2, while the tree is routed on M4 and above.
export CLOCK_WIRE_LAYER = M5

# Trunk
export CLOCK_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_START_OFFSET = 6
export CLOCK_TRUNK_LAYERS       = M6-M7

# SRAMs
# From the net above a leaf, the SRAM buffer and its long wire put the macros' clock 33 ps after the registers that
# write them at FF, and that skew cost 887 hold buffers at their inputs. post_cts.tcl therefore picks, by the timer's
# arrivals, the net above the nearest leaf that clocks each macro with that leaf's registers.
export SRAM_CLOCK_PIN = clk

# Tree below the trunk
# LVT buffers alone keep the insertion delay low, so that the 5% derates widen the skew by little. The skew limit is
# half the target, because the tree builder keeps part of it back for routing. The leaves aim at a clock-pin slew of
# 60 ps at the slow corner. At the libraries' own aim of 37.5 ps the worst pin saw 33 ps at TT against sign-off's
# 60, and the extra leaves put larches_bfe's standard cells 0.15 mW over their power bar.
export CTS_ARGS = -max_skew 40 -max_slew 60 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Timing repair, here and at global route
# The hold margin covers the step from the global-route estimate to extracted wires at the fast corner. Over the
# 8,609 endpoints that repair left within 30 ps, that step was -0.1 ps at the median, -3.8 ps at the 1st percentile
# and -8.9 ps at the 0.1st (flow/hold_step.py). The few endpoints beyond it go to the ECO stage.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 9
export TNS_END_PERCENT    = 100
