# Placement settings

# At the platform's 0.60 the lanes overflowed the array between the banks, and a
# lane split around bank 2 missed setup by 100 ps. At 0.75 each lane stays whole.
export PLACE_DENSITY                 = 0.75
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPT_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPT_DIR)/revision_ties.tcl

# Spare cells, fixed on a checkerboard lattice before the first placement (flow/spare_cells.tcl)
# A lattice point P apart from its neighbours in x and y, on every other one, leaves no point of the core farther than
# P (Manhattan) from a cluster; the cluster itself adds up to half its width. The search reach moves a point that
# falls on a macro or a tap to the nearest free spot.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPT_DIR)/spare_cells.tcl
export SPARE_PITCH                   = 18
export SPARE_SEARCH                  = 12
export SPARE_REACH                   = 20
export SPARE_FLAVOUR                 = L
# A change to every lane takes two flops, an AO22, a NAND2 and an inverter beside each lane's registers, all from the
# middle of the lane array, so one-row lane clusters of those kinds stand on a lattice of their own between the inner
# codebook columns.
export SPARE_LANE_PITCH              = 8
export SPARE_LANE_MACROS             = *u_codebook.*
export SCAN_CHAINS_CLK               = 15
