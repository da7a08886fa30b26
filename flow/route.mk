# ------------------------------------------------------------------------------
# route.mk        Routing settings of tdec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl

# The first pass routes through to GDS with the global route's overflow left
# in place (runs 8 and 10 stalled at 30,000 and 59,000), so that sign-off
# sees every stage. Repair at global route is left to the ECO stage, and
# detailed routing stops after three passes. Antennas are repaired once,
# after global routing, since each repair after detailed routing costs
# another routing pass.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 10 -congestion_report_iter_step 5 \
                                      -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR      = 1
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
