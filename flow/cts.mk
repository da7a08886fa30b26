# ------------------------------------------------------------------------------
# cts.mk          Clock tree settings of tdec
# ------------------------------------------------------------------------------

export TDEC_FLOW_SDC          = $(PROJECT_ROOT)/constraints/tdec_func.sdc
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
