# ------------------------------------------------------------------------------
# route_rounds.mk    Settings of the detailed routing rounds of tdec
# ------------------------------------------------------------------------------

# Routing continues from the database of the flow's detailed routing stage
# (flow/route_rounds.sh), with every pass saved, until ROUTE_PATIENCE passes
# in a row take less than 1% off the best count, or the router reaches zero
# violations or pass ROUTE_ROUND_END_ITERATION of its schedule. Pass 10 ends
# the rounds while the global route overflows, so that the run reaches its
# sign-off and the ECO in a working day (passes 3 to 10 took 6 to 16 minutes
# each in run 61).
ROUTE_ROUND_END_ITERATION ?= 10
ROUTE_PATIENCE            ?= 3
