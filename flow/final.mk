# Final report and ECO settings

# M8 and M9 resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPT_DIR)/layer_rc.tcl

# ECO
# Hold is repaired on extracted wires, to a margin that covers the step from the flow's extraction to sign-off's at
# the fast corner: -0.4 ps at the median and -6.8 ps at worst over the endpoints within 30 ps (flow/hold_step.py on
# the two SPEFs). Each endpoint that repair leaves gets a buffer of its own.
export ECO_HOLD_MARGIN = 7
export ECO_HOLD_CELL   = BUFx2_ASAP7_75t_L
