# ------------------------------------------------------------------------------
# global_place.tcl    Steps after global placement
# ------------------------------------------------------------------------------

source $::env(TDEC_FLOW_DIR)/scan_stitch.tcl
source $::env(TDEC_FLOW_DIR)/place_report.tcl
