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

# Antennas are left to the detailed routing stage. The repair here inserted
# 3,767 diodes and then rerouted their nets on one thread for over ten
# minutes without an end (run 19), as it had in run 10.
export SKIP_ANTENNA_REPAIR          = 1
