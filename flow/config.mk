# ------------------------------------------------------------------------------
# config.mk    ORFS design settings of tdec on sky130hd
# ------------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
VIEWS_DIR    ?= $(WORK_HOME)/views
KIT_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8

# ------------------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------------------

export PLATFORM       = sky130hd
export DESIGN_NAME   := $(shell jq -r .top $(DESIGN_JSON))
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
# The functional constraints are read with both scan controls free, so that
# shift paths are timed and repaired at the functional periods too.
export SDC_FILE       = $(PROJECT_ROOT)/constraints/tdec_func.sdc
export TDEC_FLOW_DIR  = $(FLOW_DIR)
export TDEC_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_slow.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM)_slow.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM)_fast.lib

# Enable flops have scan twins (sedfxtp) that cost twice the scan delay of a
# mux in front of a plain flop.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads its settings from a file of its own, so that a change
# in one stage leaves the results of the stages before it valid.
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/detail_route.mk
