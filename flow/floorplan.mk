# ------------------------------------------------------------------------------
# floorplan.mk    Floorplan settings of tdec
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
# ORFS sources FOOTPRINT_TCL right after the outline is made. Macros and pins
# are placed there in one session, and the later pin placer then leaves them.
export FOOTPRINT_TCL       = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT_MIN         = 1.2
export CORE_ASPECT_MAX         = 1.5
export CHANNEL_WIDTH_PLAN      = 70
export CHANNEL_WIDTH_MIN       = 60
export EAST_CHANNEL_WIDTH      = 60
export EDGE_MARGIN             = 15
export CHANNEL_OPEN_DEPTH      = 120
export CHANNEL_MOUTH_DEPTH     = 20
export MACRO_HALO              = 2.76

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
