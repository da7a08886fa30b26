# ------------------------------------------------------------------------------
# route.mk        Routing settings of tdec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl

# The first pass routes through to GDS with the global route's overflow left
# in place (runs 8 and 10 stalled at 30,000 and 59,000), so that sign-off
# sees every stage. Repair at global route is left to the ECO stage, and
# detailed routing stops after three passes. Antennas are not repaired in
# this pass: on the congested route of run 10 the repair inserted 2,172
# diodes and then spent over half an hour on one thread rerouting them.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                      -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR      = 1
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR          = 1
