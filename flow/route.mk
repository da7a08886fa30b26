# ------------------------------------------------------------------------------
# route.mk        Routing settings of tdec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl

# The overflow left after the last iteration is kept for the detailed
# router. More iterations did not help: twenty rounds ended the layer
# assignment at 32,238 of overflow where eight and twelve ended at 8,484 and
# 8,709 (run 15).
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 12 -congestion_report_iter_step 4 \
                                      -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR      = 1

# Antenna repair after global routing, with the margin that the sign-off's
# rule needs (flow/global_route.tcl adds it). Up to run 67 it stopped in
# legalization on eleven diodes of one net (DPL-0036): the tie nets of
# column c0's port 1 pins, whose corner had no row within the legalizer's
# reach (records 09, 13 and 14). The floorplan now keeps row segments at
# that corner (CORNER_ROW_LENGTH).
export SKIP_ANTENNA_REPAIR          = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
