# ------------------------------------------------------------------------------
# route_rounds.mk    Settings of the detailed routing rounds of tdec
# ------------------------------------------------------------------------------

# Routing continues from the database of the flow's detailed routing stage
# (flow/route_rounds.sh), with every pass saved, until ROUTE_PATIENCE passes
# in a row take less than 1% off the best count, or the router reaches zero
# violations or pass ROUTE_ROUND_END_ITERATION of its schedule. Pass 4 ends
# the rounds while the global route overflows, so that the run reaches its
# sign-off and the ECO in a working day (run 88's global route overflows by
# 18,242, and its first three passes take about an hour).
ROUTE_ROUND_END_ITERATION ?= 4
ROUTE_PATIENCE            ?= 3
