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

# The outline was fixed at RTL freeze by the specification's 46%, solved
# from the synthesized area with every flop counted as a scan flop, and is
# held here as numbers, so that a change of synthesis moves no edge. The
# checks hold the scan-inserted netlist within two points of
# CORE_UTILIZATION_TARGET in this outline.
export DIE_AREA                = 0.000 0.000 2446.740 1923.040
export CORE_AREA               = 4.600 5.440 2442.140 1917.600
export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT_MIN         = 1.2
export CORE_ASPECT_MAX         = 1.5

# Columns start WEST_MARGIN inside the core, and the inner channels share what
# the five columns and the east channel leave. The rows stand ROW_MARGIN
# inside the north and south core edges, moved inward to the next routing tile
# line. With the rows flush, the routing that these margins carry went over
# the macros, and global routing overflowed there (run 25).
export WEST_MARGIN             = 15
export EAST_CHANNEL_WIDTH      = 60
export CHANNEL_WIDTH_MIN       = 60
export ROW_MARGIN              = 15
export CHANNEL_OPEN_DEPTH      = 120
export CHANNEL_MOUTH_DEPTH     = 20
export MACRO_HALO              = 2.76
# Rows kept in the north and south margins from the core's west edge, for
# the tie cells and antenna diodes of column c0's port 1 pins (tapcell.tcl).
export CORNER_ROW_LENGTH       = 75

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
