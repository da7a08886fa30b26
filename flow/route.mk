# ------------------------------------------------------------------------------
# route.mk        Routing settings of tdec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/antenna.tcl

# Most violations go within the first passes, and the last ones can take
# hours; what is left after 30 passes is repaired by ECO.
export DETAILED_ROUTE_END_ITERATION = 30
