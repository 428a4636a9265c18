# Bamako-MOB build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include mk/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/route.mk

.PHONY: help bench mutants function early ci signoff

help:
	@echo "make ci          checks run at every landing (function, flow to global placement, early, floorplan)"
	@echo "make bench       sign-off lock, design and bench checks on the RTL"
	@echo "make function    bench with mutants"
	@echo "make place       synthesis, floorplan and global placement"
	@echo "make early       sign-off constraint and tap checks on the placed database"
	@echo "make cts, route, final, eco, views   clock tree, routing, GDS, ECO and hand-off views (not yet run to the end)"
	@echo "make model       Murphi models of the protocol and the pipeline (outside CI)"
	@echo "make model-bad   the models' broken copies, which must fail"

# run the bench on the RTL
bench:
	$(SIGNOFF) run signoff/mob.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# run the bench with mutants
function:
	$(SIGNOFF) run signoff/mob.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

# judge constraints and taps on the placed database
early: $(PLACED_ODB)
	$(SIGNOFF) run signoff/mob.toml -j $(SIGNOFF_JOBS) --early $(PLACED_ODB) --out build/signoff/early

ci:
	bash scripts/ci.sh
