# ------------------------------------------------------------------------------
# detail_route.mk    Detailed routing settings of tdec
# ------------------------------------------------------------------------------

# The first routed pass stops after three passes of detailed routing,
# whatever is left, so that it reaches GDS and sign-off within a working day.
# The first pass on run 19's global route reached 114,125 violations at 60%
# and took 2.5 minutes for each tenth of the die. Antennas are left to the
# sign-off check in this pass, since each round of repair reroutes the die.
export DETAILED_ROUTE_END_ITERATION = 3
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
