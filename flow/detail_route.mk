# ------------------------------------------------------------------------------
# detail_route.mk    Detailed routing settings of tdec
# ------------------------------------------------------------------------------

# Antennas are repaired after detailed routing, in one round. Detailed
# routing stops after ten passes, whatever is left, so that the first pass
# reaches GDS and sign-off within a working day.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 10
