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
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 12500
export CLOCK_GATE_CELL        = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS   = 4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
# ORFS sources FOOTPRINT_TCL right after the outline is made. Macros and pins
# are placed there in one session, and the later pin placer then leaves them.
export FOOTPRINT_TCL       = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT_MIN         = 1.2
export CORE_ASPECT_MAX         = 1.5
export CHANNEL_WIDTH_PLAN      = 70
export CHANNEL_WIDTH_MIN       = 60
export EAST_CHANNEL_WIDTH      = 60
export EDGE_MARGIN             = 15
export MACRO_HALO              = 2.76

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.56
export GPL_TIMING_DRIVEN      = 1
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
export SKIP_REPORT_METRICS    = 1

# The routability mode reads the tiles over the macros as overflowed (63% of
# all tiles), spreads the cells by 80% of their area and adds six minutes.
export GPL_ROUTABILITY_DRIVEN = 0

# The placement improver after legalization stopped with edge spacing
# violations and a crash on the placed trial netlist. Without it detailed
# placement is clean.
export ENABLE_DPO             = 0
