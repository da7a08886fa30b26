# ------------------------------------------------------------------------------
# antenna.tcl    Antenna repair with margin after global routing
# ------------------------------------------------------------------------------

# The stock round repairs to the exact rule. A second round with 30% margin
# leaves room for the detours of detailed routing, so that fewer diodes are
# needed after it, each of which costs another routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
