# Larches-BFE layout settings for OpenROAD-flow-scripts

FLOW_SCRIPT_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))

# Design
# The build names the level (larches_bfe or larches_bfe6) in LEVEL, and its own settings come from flow/LEVEL.mk.
export DESIGN_NAME     ?= $(or $(LEVEL),larches_bfe)
export DESIGN_NICKNAME  = $(DESIGN_NAME)
export PLATFORM         = asap7
include $(FLOW_SCRIPT_DIR)/$(DESIGN_NAME).mk

# Libraries and corners
# LVT comes first, because the platform takes the first flavour for taps, ties
# and the clock tree. Hold repair picks the slower RVT buffers by itself.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Each repair sees the memory derates of its own corner: the slow corner reads SRAM views that carry the SS row and
# the fast corner views that carry the FF row. With the typical views, one session can hold only the bounding row,
# which asked 87.5 ps of hold at the SRAM inputs at FF where sign-off asks 57.5.
export SRAM_VIEW_DIR  ?= $(WORK_HOME)/sram_views
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(SRAM_VIEW_DIR)/$(name)_ss.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach name,$(SRAM_NAMES),$(SRAM_VIEW_DIR)/$(name)_ff.lib)

# Sessions of one corner read the typical views and take the derate row from the constraints.
export SS_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TT_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list with '=', so ours must override it. DFFHQx4 has
# no scan twin, and scan flops are placed by our own swap, never by repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Platform settings
# Every session reads the platform's own settings and the timer settings that the build names for the tool, which time
# the inputs of a gate that carry one signal one by one, as sign-off does. The platform sets the variable with '='.
override export PLATFORM_TCL = $(FLOW_SCRIPT_DIR)/platform.tcl

# Routing layers
# Signals stay on M2 to M7, so that M8 and M9 carry the supply mesh alone.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Stages
include $(FLOW_SCRIPT_DIR)/floorplan.mk
include $(FLOW_SCRIPT_DIR)/place.mk
include $(FLOW_SCRIPT_DIR)/cts.mk
include $(FLOW_SCRIPT_DIR)/route.mk
include $(FLOW_SCRIPT_DIR)/final.mk
