# ------------------------------------------------------------------------------
# route.mk        Routing settings of tdec
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl

# The overflow left after the last iteration is kept for the detailed
# router. More iterations did not help: twenty rounds ended the layer
# assignment at 32,238 of overflow where eight and twelve ended at 8,484 and
# 8,709 (run 15).
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 12 -congestion_report_iter_step 4 \
                                      -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR      = 1

# Antenna repair after global routing stays off. It stalled in run 19 on
# 3,767 diodes at one thread. On run 40's global route, with the margin that
# the sign-off's rule needs, it took 250 s and then stopped in legalization
# on eleven diodes of one tie net whose SRAM pin lies in a margin without
# rows (record 09). Run 66 moved the tie cells of the SRAMs' constant pins
# beside their pins (flow/tie_place.tcl) and stopped the same way, on eleven
# diodes (record 13): for the pins on the margins the nearest row is still
# over 400 um away. flow/global_route.tcl adds the margin, so that setting
# MAX_REPAIR_ANTENNAS_ITER_GRT = 5 and SKIP_ANTENNA_REPAIR = 0 runs the
# repair as the sign-off's rule needs it.
export SKIP_ANTENNA_REPAIR          = 1
