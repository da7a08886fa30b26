# ------------------------------------------------------------------------------
# synth.mk        Synthesis settings of tdec
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 12500
export CLOCK_GATE_CELL        = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS   = 4
