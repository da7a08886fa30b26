# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of tdec
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4
CONFIG  := signoff/tdec.toml

.PHONY: all cases model-check own-tests function early check-floorplan loop-margin \
        ci ci-function ci-layout power-activity gated-flops banned-cells utilization \
        idle-power figures signoff signoff-base check-floorplan-final loop-margin-final scan-shift \
        clock-report sram-slew routing-budget antenna-diodes grt-timing

all: ci

include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/check_model.py

# ------------------------------------------------------------------------------
# Own tests
# ------------------------------------------------------------------------------

own-tests: model-check
	tests/halfiter_bound.sh
	tests/xprop_reset.sh
	tests/route_rounds.sh

loop-margin: place
	openroad -exit -no_splash -threads $(THREADS) scripts/loop_margin.tcl

# ------------------------------------------------------------------------------
# Own figures
# ------------------------------------------------------------------------------

# Each figure reads FIGURE_ODB, the placed database unless named otherwise.
FIGURE_ODB ?= $(PLACED_ODB)
POWER_SPEF ?=
FIGURES     = env FIGURE_ODB=$(FIGURE_ODB) POWER_SPEF=$(POWER_SPEF) openroad -exit -no_splash -threads $(THREADS)

power-activity:
	tests/power_activity.sh

gated-flops:
	$(FIGURES) scripts/gated_flops.tcl

banned-cells:
	$(FIGURES) scripts/banned_cells.tcl

utilization:
	$(FIGURES) scripts/utilization.tcl

idle-power: power-activity
	$(FIGURES) scripts/idle_power.tcl

# Routing supply and demand by region, from the global route.
routing-budget: grt
	env BUDGET_ODB=$(FLOW_RESULTS)/5_1_grt.odb openroad -exit -no_splash -threads $(THREADS) \
	    scripts/routing_budget.tcl | tee $(FLOW_REPORTS)/routing_budget.txt; exit $${PIPESTATUS[0]}

# Timing at the slow corner on the global route's parasitics (record 20).
grt-timing: grt
	env GRT_ODB=$(FLOW_RESULTS)/5_1_grt.odb GRT_CONGESTION=$(FLOW_REPORTS)/congestion.rpt \
	    GRT_REPORTS=$(FLOW_REPORTS)/grt_timing openroad -exit -no_splash -threads $(THREADS) \
	    scripts/grt_timing.tcl | tee $(FLOW_REPORTS)/grt_timing.txt; exit $${PIPESTATUS[0]}

# Antenna diodes by net, on the global route unless named otherwise.
DIODE_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
antenna-diodes:
	env DIODE_ODB=$(DIODE_ODB) openroad -exit -no_splash -threads $(THREADS) scripts/antenna_diodes.tcl \
	    | tee $(FLOW_REPORTS)/antenna_diodes.txt; exit $${PIPESTATUS[0]}

figures: place
	$(MAKE) -k gated-flops banned-cells utilization idle-power

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	env CHECK_SCAN_STITCHED=1 openroad -exit -no_splash scripts/check_floorplan.tcl

# The whole sign-off rebuilds the design to GDS, runs every check of the
# command, then the own scripts on the final database, and then the same for
# the kit-update ECO on that database. A failing step does not stop the
# others, and the target fails if any of them failed.
FINAL_ODB  = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
SIGNOFF_OWN = own-tests scan-shift check-floorplan-final clock-report sram-slew gated-flops \
              banned-cells utilization idle-power loop-margin-final

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=

# The base's sign-off and own scripts run beside the ECO's stages, which read
# only the base's final database; the ECO's sign-off follows.
signoff: finish
	rc=0; \
	$(MAKE) -k -j2 --output-sync=recurse signoff-base eco || rc=1; \
	$(MAKE) eco-signoff || rc=1; \
	exit $$rc

signoff-base: finish
	rc=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/tdec-base || rc=1; \
	$(MAKE) -j1 -k $(SIGNOFF_OWN) FIGURE_ODB=$(abspath $(FINAL_ODB)) POWER_SPEF=$(abspath $(FINAL_SPEF)) || rc=1; \
	exit $$rc

check-floorplan-final:
	env CHECK_ODB=$(FINAL_ODB) CHECK_SCAN_STITCHED=1 openroad -exit -no_splash scripts/check_floorplan.tcl

# On the final database the wires are estimated from the placement, with
# maximum RC and the kit update, since a new global route would take longer
# than the rest of the sign-off.
loop-margin-final:
	env LOOP_ODB=$(FINAL_ODB) openroad -exit -no_splash -threads $(THREADS) scripts/loop_margin.tcl

scan-shift:
	tests/scan_shift.sh $(FINAL_ODB)

clock-report:
	env CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl

# The SRAM address and mask pins at 0.75 ns, with the slow Liberty and the
# flow's final SPEF (the platform's extraction rules).
sram-slew:
	env SRAM_ODB=$(FINAL_ODB) SRAM_SPEF=$(FINAL_SPEF) openroad -exit -no_splash -threads $(THREADS) scripts/sram_slew.tcl

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The placement takes eight threads and the function checks four, side by side.
# Each side is one recipe, so that neither waits for a job slot.
ci-function:
	$(MAKE) function
	$(MAKE) own-tests

ci-layout:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

ci:
	$(MAKE) -j2 --output-sync=recurse ci-function ci-layout
