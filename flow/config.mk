# Larches-BFE layout settings for OpenROAD-flow-scripts

FLOW_SCRIPT_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))

# Design
export DESIGN_NAME     = larches_bfe
export DESIGN_NICKNAME = larches_bfe
export PLATFORM        = asap7

# Libraries and corners
# LVT comes first, because the platform takes the first flavour for taps, ties,
# hold buffers and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list with '=', so ours must override it. DFFHQx4 has
# no scan twin, and scan flops are placed by our own swap, never by repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline is derived from the netlist in floorplan.tcl, so no
# CORE_UTILIZATION or DIE_AREA is given here.
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPT_DIR)/floorplan.tcl
export FOOTPRINT_TCL         = $(FLOW_SCRIPT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPT_DIR)/scan_swap.tcl
export SKIP_REPORT_METRICS   = 1

# Pins
export PIN_LAYER_H   = M4
export PIN_LAYER_V   = M5
export PIN_PITCH     = 0.96

# Macros
export SSB_INSTANCE_PATTERN = *ssb*
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPT_DIR)/macro_place.tcl
export MACRO_PORT_ZONE      = 17.5
export MACRO_BANK_CHANNEL   = 6.0
export MACRO_SSB_CHANNEL    = 4.0
export MACRO_QUEUE_BAND     = 6.48
export MACRO_PLACE_HALO     = 2.16 2.16
export MACRO_ROWS_HALO_X    = 2.16
export MACRO_ROWS_HALO_Y    = 2.16
export NORTH_EAST_KEEPOUT   = 40.0

# Taps
export TAPCELL_TCL   = $(FLOW_SCRIPT_DIR)/tapcell.tcl
export TAP_DISTANCE  = 25
export ROW_MIN_WIDTH = 14.0

# Power grid
export PDN_TCL = $(FLOW_SCRIPT_DIR)/pdn.tcl

# Placement
# At the platform's 0.60 the lanes overflowed the array between the banks, and a
# lane split around bank 2 missed setup by 100 ps. At 0.75 each lane stays whole.
export PLACE_DENSITY                 = 0.75
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPT_DIR)/scan_stitch.tcl
export SCAN_CHAINS_CLK               = 15

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPT_DIR)/layer_rc.tcl
