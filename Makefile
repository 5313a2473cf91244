SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/stages.mk
include flow/views.mk
include flow/checks.mk
-include protocol/model.mk
-include tools/bench.mk
include tools/reset_x.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/rcp.toml
SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS := lock,design,bench,mutants

.PHONY: help ci function early check signoff lock

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make function  lock, design and bench (signoff --only)"
	@echo "make place     synthesis, floorplan, grid, scan and placement"
	@echo "make route     clock tree and routing"
	@echo "make finish    fill and GDS"
	@echo "make signoff   every level from a clean build, then the whole sign-off"
	@echo "make model     the protocol models (needs rumur)"

lock:
	$(SIGNOFF) lock

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

early: $(RCP_BUILD)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RCP_BUILD)/place.def --out $(SIGNOFF_OUT)/early

check: check-floorplan

ci:
	bash scripts/ci.sh

# the whole sign-off, then the project's own checks of what it doesn't
# measure; every step runs, and the target fails if any of them failed
signoff: finish views
	@failed=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/rcp || failed=1; \
	for target in check-clock-width check-topmetal2 check-grid-current scan-flush reset-x; do \
		$(MAKE) --no-print-directory $$target SIGNOFF_RUN=$(SIGNOFF_OUT)/rcp || { echo "$$target failed"; failed=1; }; \
	done; \
	exit $$failed
