# ------------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of tdec
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
CONFIG  := signoff/tdec.toml

.PHONY: all cases model-check own-tests bench mutants early check-floorplan ci signoff

all: ci

include flow/flow.mk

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

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

ci: bench own-tests place early check-floorplan
