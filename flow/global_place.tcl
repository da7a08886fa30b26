# ------------------------------------------------------------------------------
# global_place.tcl    Steps after global placement
# ------------------------------------------------------------------------------

source $::env(TDEC_FLOW_DIR)/clock_gates.tcl
source $::env(TDEC_FLOW_DIR)/place_report.tcl
