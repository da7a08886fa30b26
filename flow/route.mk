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
# The stock repair after global routing runs: repair_design, then
# repair_timing for setup and hold, each on the global route's parasitics
# and followed by an incremental global route. The tree's repair times the
# placement's estimate, and the global route detours nets around the
# congestion, so the misses appear only here: on run 94's global route
# (the flow's RC, slow corner) setup read -5.95 ns, TNS -100 ns, hold
# -0.25 ns and 1,072 slew and capacitance pins over, against -5.719 ns at
# run 89's sign-off; with the repair, -0.34 ns, -5.5 ns, +0.18 ns and 61
# pins, for 8.7% more overflow in the congestion report (run 95, record 20).
export SKIP_INCREMENTAL_REPAIR      = 0

# Antenna repair after global routing, with the margin that the sign-off's
# rule needs (flow/global_route.tcl adds it), is off. Up to run 67 it
# stopped in legalization on the tie nets of column c0's port 1 pins,
# which the corner rows of the floorplan (CORNER_ROW_LENGTH) now reach.
# Run 70 then made 9,441 diodes on 1,678 nets, 92 of them with 20 to 55
# diodes, and its routes raised the routing budget's overflow from 7,632
# (run 76, the same tree without the repair) to 9,403, most of it over the
# macros (record 15). After detailed routing the ratio is known from the
# wires, and run 62 needed 2,197 diodes there with a margin of 10
# (record 12), so the repair belongs after the routing rounds.
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
