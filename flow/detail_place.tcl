# ------------------------------------------------------------------------------
# detail_place.tcl    Hook before the detailed placement
# ------------------------------------------------------------------------------

# The padding of the tie cells, as before each legalization, and the tie
# cells of the SRAMs' constant pins moved beside their pins.
source $::env(TDEC_FLOW_DIR)/padding.tcl
source $::env(TDEC_FLOW_DIR)/tie_place.tcl
