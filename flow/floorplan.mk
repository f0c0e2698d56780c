# Floorplan settings

# The outline is the level's (flow/LEVEL.mk). floorplan.tcl reports the starting
# utilization that the netlist gives in it, and the floorplan check fails on any other die.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPT_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPT_DIR)/scan_swap.tcl
export SKIP_REPORT_METRICS = 1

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
