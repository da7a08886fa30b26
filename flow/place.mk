# ------------------------------------------------------------------------------
# place.mk        Placement settings of tdec
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export SKIP_REPORT_METRICS    = 1

# The routability mode reads the tiles over the macros as overflowed (63% of
# all tiles), spreads the cells by 80% of their area and adds six minutes.
export GPL_ROUTABILITY_DRIVEN = 0

# The placement improver after legalization stopped with edge spacing
# violations and a crash on the placed trial netlist. Without it detailed
# placement is clean.
export ENABLE_DPO             = 0
# The hook pads the tie cells and moves the SRAMs' tie cells beside their
# pins (flow/tie_place.tcl).
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/detail_place.tcl

# The workers start one to a column (flow/worker_seed.tcl), shrunk to this
# share of their stretch of the spine.
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/worker_seed.tcl
export WORKER_SEED_SCALE      = 0.7
