# ------------------------------------------------------------------------------
# route_rounds.mk    Settings of the detailed routing rounds of tdec
# ------------------------------------------------------------------------------

# Routing continues from the database of the flow's detailed routing stage
# (flow/route_rounds.sh), with every pass saved, until ROUTE_PATIENCE passes
# in a row take less than 1% off the best count, or the router reaches zero
# violations or pass ROUTE_ROUND_END_ITERATION of its schedule.
ROUTE_ROUND_END_ITERATION ?= 40
ROUTE_PATIENCE            ?= 3
# With ROUTE_REPAIR_BELOW above 0, the routed database is repaired once
# (flow/route_repair.sh) when a pass first leaves fewer violations than
# that, or when the rounds stop before that, and the rounds go on from the
# repaired database. It is 0, off: run 93 repaired run 89's pass 8 at
# 15,000, and nine passes later, at 23,464 violations, sign-off read
# -13.067 ns of setup at ss against run 89's -5.719 ns (record 19).
ROUTE_REPAIR_BELOW        ?= 0
