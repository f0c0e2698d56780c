# Final report and ECO settings

# M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPT_DIR)/layer_rc.tcl

# ECO
# Hold is repaired to the margin of the earlier stages, and each endpoint that repair leaves gets a buffer of its own.
export ECO_HOLD_MARGIN = 15
export ECO_HOLD_CELL   = BUFx2_ASAP7_75t_L
