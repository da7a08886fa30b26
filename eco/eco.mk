# ------------------------------------------------------------------------------
# eco.mk    Kit update and ECO stages on the frozen database
# ------------------------------------------------------------------------------

KIT_DIR     ?= build/kit
ECO_WORK    ?= build/eco
ECO_BASE    ?= $(FLOW_RESULTS)
ECO_THREADS ?= $(ROUTE_THREADS)
# More options of detailed_route. While the base route is not clean, the
# router works on all of the base's violations as well as the ECO's nets, at
# about twenty minutes a pass, so the ECO stops after one pass, which routes
# the ECO's own nets, and leaves antenna repair to a clean base, since each
# round reroutes those violations again.
ECO_ROUTE_ARGS     ?= -droute_end_iter 0
ECO_ANTENNA_ROUNDS ?= 0

ECO_BASE_ODB = $(ECO_BASE)/6_final.odb
ECO_ODB      = $(ECO_WORK)/tdec_eco.odb
ECO_GDS      = $(ECO_WORK)/tdec_eco.gds
ECO_LOGS     = $(ECO_WORK)/logs
ECO_REPORTS  = $(ECO_WORK)/reports
KIT_STAMP    = $(KIT_DIR)/dont_use.txt
KIT_RCX      = $(KIT_DIR)/rcx/rules.openrcx.sky130A

# The flow's own dont_use and filler cells, as ORFS sets them for this design
orfs_variable = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The GDS is streamed by ORFS's own target, from a work folder of its own.
ECO_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
           -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
           DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
           WORK_HOME=$(abspath $(ECO_WORK))/orfs \
           VIEWS_DIR=$(abspath $(FLOW_WORK))/views \
           FLOW_VARIANT=eco \
           NUM_CORES=$(ECO_THREADS)
ECO_ORFS_RESULTS = $(ECO_WORK)/orfs/results/sky130hd/tdec/eco
ECO_ORFS_LOGS    = $(ECO_WORK)/orfs/logs/sky130hd/tdec/eco

.PHONY: kit eco eco-signoff eco-figures changed-cells

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

kit: $(KIT_STAMP)

$(KIT_STAMP): flow/kit_update.tcl
	tclsh flow/kit_update.tcl $(KIT_DIR)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(ECO_WORK)/parasitics/slow.spef: RC = max
$(ECO_WORK)/parasitics/fast.spef: RC = min
$(ECO_WORK)/parasitics/%.spef: $(ECO_BASE_ODB) $(KIT_STAMP) eco/extract.tcl flow/net_names.tcl
	@mkdir -p $(dir $@) $(ECO_LOGS)
	env ECO_ODB=$(ECO_BASE_ODB) ECO_RULES=$(KIT_RCX).$(RC).calibre \
	    ECO_RC_TCL=$(KIT_DIR)/setRC.tcl ECO_SPEF=$@.part \
	    openroad -exit -no_splash -threads 1 eco/extract.tcl > $(ECO_LOGS)/extract_$*.log 2>&1
	mv $@.part $@

$(ECO_WORK)/1_edit.odb: $(ECO_BASE_ODB) $(KIT_STAMP) eco/edit.tcl flow/net_names.tcl flow/global_route.tcl \
                        flow/padding.tcl constraints/tdec_func.sdc constraints/tdec_common.tcl \
                        $(ECO_WORK)/parasitics/slow.spef $(ECO_WORK)/parasitics/fast.spef
	@mkdir -p $(ECO_LOGS)
	env ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_KIT=$(KIT_DIR) \
	    ECO_SPEF_SLOW=$(ECO_WORK)/parasitics/slow.spef ECO_SPEF_FAST=$(ECO_WORK)/parasitics/fast.spef \
	    ECO_VIEWS=$(FLOW_WORK)/views ECO_DONT_USE="$(call orfs_variable,DONT_USE_CELLS)" \
	    ECO_OUT_ODB=$@.part ECO_REPORTS=$(ECO_REPORTS) \
	    openroad -exit -no_splash -threads $(ECO_THREADS) eco/edit.tcl 2>&1 | tee $(ECO_LOGS)/edit.log; \
	    exit $${PIPESTATUS[0]}
	mv $@.part $@

# A pin that the router finds without access (DRT-1231) stops it; its net
# then loses its wires and the stage starts again, three times at most
# (ECO_UNROUTE in eco/route.tcl).
$(ECO_ODB): $(ECO_WORK)/1_edit.odb eco/route.tcl
	rm -f $(ECO_WORK)/unroute.txt
	for try in 0 1 2 3; do \
	    env ECO_IN_ODB=$< ECO_OUT_ODB=$@.part ECO_OUT_DEF=$(ECO_WORK)/tdec_eco.def \
	        ECO_FILL_CELLS="$(call orfs_variable,FILL_CELLS)" ECO_REPORTS=$(ECO_REPORTS) \
	        ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	        ECO_UNROUTE=$(ECO_WORK)/unroute.txt \
	        openroad -exit -no_splash -threads $(ECO_THREADS) eco/route.tcl 2>&1 | tee $(ECO_LOGS)/route.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] && break; \
	    pins=$$(grep -E '^\[ERROR DRT-1231\] Pin .* does not have access point$$' $(ECO_LOGS)/route.log | \
	            sed -E 's/^\[ERROR DRT-1231\] Pin (.*) does not have access point$$/\1/'); \
	    if [ -z "$$pins" ] || [ $$try -eq 3 ]; then echo "eco route: FAIL  see $(ECO_LOGS)/route.log"; exit 1; fi; \
	    cp $(ECO_LOGS)/route.log $(ECO_LOGS)/route_try$$try.log; \
	    echo "$$pins" >> $(ECO_WORK)/unroute.txt; \
	    echo "eco route: $$(echo "$$pins" | wc -l) pins without access, their nets routed anew"; \
	done
	mv $@.part $@

$(ECO_GDS): $(ECO_ODB)
	@mkdir -p $(ECO_ORFS_RESULTS) $(ECO_ORFS_LOGS) $(ECO_LOGS)
	cp $(ECO_WORK)/tdec_eco.def $(ECO_ORFS_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds 2>&1 | tee $(ECO_LOGS)/gds.log; exit $${PIPESTATUS[0]}
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

eco: $(ECO_GDS)

# ------------------------------------------------------------------------------
# Own figures and sign-off
# ------------------------------------------------------------------------------

changed-cells:
	env CHANGED_BASE=$(ECO_BASE_ODB) CHANGED_ODB=$(ECO_ODB) \
	    openroad -exit -no_splash -threads $(THREADS) scripts/changed_cells.tcl

# The update bans every family, so the ECO database holds none of them.
# Power reads the typical parasitics of the last sign-off run of the ECO.
ECO_SIGNOFF = build/signoff/tdec-eco

eco-figures:
	rc=0; \
	$(MAKE) -k changed-cells || rc=1; \
	$(MAKE) -k gated-flops banned-cells utilization idle-power \
	    FIGURE_ODB=$(abspath $(ECO_ODB)) BANNED_MAX=0 \
	    POWER_SPEF=$(abspath $(wildcard $(ECO_SIGNOFF)/parasitics/tt_025C_1v80.spef)) || rc=1; \
	$(MAKE) -k loop-margin-final FINAL_ODB=$(abspath $(ECO_ODB)) || rc=1; \
	exit $$rc

eco-signoff: eco
	rc=0; \
	signoff run $(CONFIG) -D variant=eco -D eco_dir=$(ECO_WORK) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    --out $(ECO_SIGNOFF) || rc=1; \
	$(MAKE) -k eco-figures || rc=1; \
	exit $$rc
