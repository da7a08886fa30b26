# ------------------------------------------------------------------------------
# route_rounds.mk    Settings of the detailed routing rounds of tdec
# ------------------------------------------------------------------------------

# Routing continues from the database of the flow's detailed routing stage
# (flow/route_rounds.sh), with every pass saved, until ROUTE_PATIENCE passes
# in a row take less than 1% off the best count, or the router reaches zero
# violations or pass ROUTE_ROUND_END_ITERATION of its schedule.
ROUTE_ROUND_END_ITERATION ?= 40
ROUTE_PATIENCE            ?= 3
