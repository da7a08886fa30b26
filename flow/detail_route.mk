# ------------------------------------------------------------------------------
# detail_route.mk    Detailed routing settings of tdec
# ------------------------------------------------------------------------------

# The first routed pass stops after two passes of detailed routing, whatever
# is left, so that it reaches GDS and sign-off within a working day. On run
# 19's global route each pass took half an hour and removed under 4% of the
# violations (242,032, 233,372, 225,565). Antennas are left to the sign-off
# check in this pass, since each round of repair reroutes the die.
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
