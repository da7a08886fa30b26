# ------------------------------------------------------------------------------
# route_rounds.mk    Settings of the detailed routing rounds of tdec
# ------------------------------------------------------------------------------

# Routing continues from the database of the flow's detailed routing stage
# (flow/route_rounds.sh), with every pass saved, until ROUTE_PATIENCE passes
# in a row take less than 1% off the best count, or the router reaches zero
# violations or pass ROUTE_ROUND_END_ITERATION of its schedule.
ROUTE_ROUND_END_ITERATION ?= 40
ROUTE_PATIENCE            ?= 3
# The routed database is repaired once (flow/route_repair.sh) when a pass
# first leaves fewer violations than ROUTE_REPAIR_BELOW, or when the rounds
# stop before that; the rounds then go on from the repaired database. From
# 15,000 violations down, run 89's passes took less than a tenth off the
# count each, so most wires keep the shape that the repair reads.
ROUTE_REPAIR_BELOW        ?= 15000
