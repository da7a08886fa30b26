# ------------------------------------------------------------------------------
# flow.mk    Make targets of the flow stages
# ------------------------------------------------------------------------------

FLOW_WORK    ?= build/flow
FLOW_CONFIG  ?= flow/config.mk
FLOW_THREADS ?= 4
# Detailed routing and the stages after it run on more threads, with three
# cores left for reports beside them. Results repeat exactly only at the
# same counts.
ROUTE_THREADS ?= 12
# Rounds of detailed routing after the flow's stage.
include $(dir $(lastword $(MAKEFILE_LIST)))route_rounds.mk
DESIGN_JSON  ?= design.json

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/tdec/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/tdec/base
FLOW_LOGS    = $(FLOW_WORK)/logs/sky130hd/tdec/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps
PLACED_ODB   = $(FLOW_RESULTS)/3_3_place_gp.odb

# ORFS runs from the project's root, where the constraints find their parts.
ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
       -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
       WORK_HOME=$(abspath $(FLOW_WORK)) \
       NUM_CORES=$(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

FLOW_RTL         = $(shell jq -r '.files[]' $(DESIGN_JSON))
FLOW_COMMON      = $(DESIGN_JSON) flow/config.mk flow/views.tcl \
                   constraints/tdec_func.sdc constraints/tdec_common.tcl
SYNTH_INPUTS     = $(FLOW_COMMON) $(FLOW_RTL) flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/floorplan.mk flow/floorplan.tcl flow/macros.tcl \
                   flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS     = $(FLOW_COMMON) flow/place.mk flow/global_place.tcl flow/scan_stitch.tcl flow/worker_seed.tcl \
                   flow/place_report.tcl
DETAIL_INPUTS    = $(FLOW_COMMON) flow/place.mk flow/padding.tcl flow/detail_place.tcl \
                   flow/tie_place.tcl
CTS_INPUTS       = $(FLOW_COMMON) flow/cts.mk flow/cts.tcl flow/padding.tcl flow/pre_cts.tcl \
                   flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_slew.tcl \
                   flow/clock_root.tcl
GRT_INPUTS       = $(FLOW_COMMON) flow/route.mk flow/global_route.tcl flow/padding.tcl
ROUTE_INPUTS     = $(FLOW_COMMON) flow/route.mk flow/detail_route.mk
ROUND_INPUTS     = $(ROUTE_INPUTS) flow/route_rounds.mk flow/route_rounds.sh \
                   flow/detail_route_round.tcl flow/route_repair.sh eco/extract.tcl \
                   eco/edit.tcl eco/clock_split.tcl flow/net_names.tcl flow/global_route.tcl \
                   flow/padding.tcl
FINISH_INPUTS    = $(FLOW_COMMON) flow/route.mk flow/detail_route.mk flow/finish.tcl \
                   flow/net_names.tcl

# A stage runs again only when the content of its inputs, the tools or the
# database of the stage before it has changed. Each stamp holds the hash that
# the stage was built from. The testbench's part of the design file is not
# an input of the flow.
flow_hash = { cat $(filter-out $(DESIGN_JSON),$(1)); jq -S 'del(.bench)' $(DESIGN_JSON); \
              openroad -version; yosys -V; echo $(FLOW_HOME) $(PDK_ROOT); } | sha256sum | cut -c1-64

# $(1) stage, $(2) inputs, $(3) database of the stage before, $(4) database,
# $(5) ORFS targets
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call flow_hash,$(2) $(if $(3),$(FLOW_RESULTS)/$(3)))); \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1); \
	    start=$$(date +%s); \
	    $(ORFS) $(5) || exit 1; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_WORK)/stage_times.txt; \
	    echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: flow-views synth floorplan place detail-place cts grt route-first route-rounds route finish

flow-views:
	@tclsh flow/views.tcl $(FLOW_WORK)/views

# The first reading of the constraints must find every object they name.
synth: flow-views
	$(call flow_stage,synth,$(SYNTH_INPUTS),,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)
	@test -f $(FLOW_LOGS)/1_synth.log || { echo "synth: no log to check the constraints in"; exit 1; }
	@! grep -E 'STA-0(35[0-9]|36[0-9]|471)' $(FLOW_LOGS)/1_synth.log || \
	    { echo "synth: the constraints name objects that do not exist"; exit 1; }

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),1_2_yosys.v,2_floorplan.odb,do-floorplan)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),2_floorplan.odb,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

detail-place: place
	$(call flow_stage,detail-place,$(DETAIL_INPUTS),3_3_place_gp.odb,3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: detail-place
	$(call flow_stage,cts,$(CTS_INPUTS),3_place.odb,4_cts.odb,do-cts)

grt: cts
	$(call flow_stage,grt,$(GRT_INPUTS),4_cts.odb,5_1_grt.odb,do-5_1_grt)

# Detailed routing runs as the flow's stage (three passes, round 0) and then
# in rounds that save every pass and stop when the count stops falling
# (flow/route_rounds.sh). Once the count falls below ROUTE_REPAIR_BELOW, the
# best database is repaired (flow/route_repair.sh) and the rounds go on
# from it. A stopped run resumes from its best pass.
route-first: grt
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call flow_hash,$(ROUTE_INPUTS) $(FLOW_RESULTS)/5_1_grt.odb)); \
	if [ -f $(FLOW_RESULTS)/route_round_0.odb ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/route 2>/dev/null)" ]; then \
	    echo "route: up to date"; \
	else \
	    rm -f $(FLOW_STAMPS)/route; \
	    start=$$(date +%s); \
	    $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route || exit 1; \
	    mv $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/route_round_0.odb; \
	    echo "route $$(( $$(date +%s) - start )) s" >> $(FLOW_WORK)/stage_times.txt; \
	    echo $$hash > $(FLOW_STAMPS)/route; \
	fi

route-rounds: route-first
	env ROUTE_REPAIR_DONT_USE="$(call orfs_variable,DONT_USE_CELLS)" \
	    flow/route_rounds.sh $(abspath $(FLOW_WORK)) $(ROUTE_THREADS) $(ROUTE_ROUND_END_ITERATION) \
	    $(ROUTE_PATIENCE) $$($(call flow_hash,$(ROUND_INPUTS))) $(ROUTE_REPAIR_BELOW)

route: route-rounds
	$(call flow_stage,route-fill,$(ROUND_INPUTS),5_2_route.odb,5_route.odb,NUM_CORES=$(ROUTE_THREADS) do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call flow_stage,finish,$(FINISH_INPUTS),5_route.odb,6_final.gds,NUM_CORES=$(ROUTE_THREADS) \
	    POST_DENSITY_FILL_TCL=$(abspath flow/finish.tcl) do-finish do-gds)

# ------------------------------------------------------------------------------
# Reports and checks
# ------------------------------------------------------------------------------

.PHONY: synth-units place-image congestion-image routed-image flow-clean

synth-units: synth
	env UNITS_RESULTS=$(FLOW_RESULTS) openroad -no_splash -exit flow/report_units.tcl \
	    | grep -v '^\[INFO' | tee $(FLOW_REPORTS)/synth_units.txt

place-image: place
	env IMAGE_DEF=$(FLOW_RESULTS)/3_3_place_gp.def IMAGE_PNG=$(abspath $(FLOW_WORK))/tdec_placed.png \
	    IMAGE_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	                $(abspath $(FLOW_WORK))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	    klayout -zz -r flow/image.py | tee $(FLOW_REPORTS)/placed_units.txt

# The congestion map of the last global route, over the placed cells.
congestion-image:
	env IMAGE_DEF=$(FLOW_RESULTS)/3_3_place_gp.def IMAGE_PNG=$(abspath $(FLOW_WORK))/tdec_congestion.png \
	    IMAGE_CONGESTION=$(FLOW_REPORTS)/congestion.rpt \
	    IMAGE_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	                $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	                $(abspath $(FLOW_WORK))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	    klayout -zz -r flow/image.py

# The final routing as the flow draws it, without the router's markers,
# which are those of the first detailed routing stage (flow/routed_view.tcl),
# scaled down for the documents.
routed-image:
	env VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_IMAGE=$(abspath $(FLOW_WORK))/routed_view.webp \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 2 flow/routed_view.tcl
	env IMAGE_IN=$(abspath $(FLOW_WORK))/routed_view.webp.png IMAGE_PNG=$(abspath $(FLOW_WORK))/tdec_routed.png \
	    klayout -zz -r flow/routed_image.py

flow-clean:
	rm -rf $(FLOW_WORK)
