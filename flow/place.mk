# Placement settings

# At the platform's 0.60 the lanes overflowed the array between the banks, and a
# lane split around bank 2 missed setup by 100 ps. At 0.75 each lane stays whole.
export PLACE_DENSITY                 = 0.75
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPT_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK               = 15
