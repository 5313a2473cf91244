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
# three checks at a time: at four, the whole run of rtl-21 reached 47 GB of
# its own and the kernel stopped it on a 48 GiB machine without swap
SIGNOFF_JOBS := 3
# The whole run writes its figures to runs/signoff.csv (--record). The
# release run applies the release bars instead, where any open item fails
# and each figure is compared with that record, so it follows a recorded run.
SIGNOFF_FLAGS ?= --record
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: help ci function early check signoff release lock bist-power check-bist-power decks mutant-proofs mutant-proofs-current

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make function  lock, design and bench (signoff --only)"
	@echo "make place     synthesis, floorplan, grid, scan and placement"
	@echo "make route     clock tree and routing"
	@echo "make finish    fill and GDS"
	@echo "make signoff   every level from a clean build, then the whole sign-off"
	@echo "make release   the same, with sign-off's release bars, after make signoff"
	@echo "make decks     the kit's whole DRC deck with extra and density rules"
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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rcp || failed=1; \
	$(SIGNOFF) run $(BIST_POWER_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(SIGNOFF_OUT)/bist_power || failed=1; \
	for target in check-bist-power check-clock-width check-topmetal2 check-grid-current check-views scan-flush reset-x; do \
		$(MAKE) --no-print-directory $$target SIGNOFF_RUN=$(SIGNOFF_OUT)/rcp || { echo "$$target failed"; failed=1; }; \
	done; \
	exit $$failed

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# the kit's whole DRC deck, extra and density rules included, on the same
# layout as the whole run. It runs alone, after the whole run and not
# inside it, because it needs over 40 GB of its own and over three hours.
DECKS_CONFIG := signoff/rcp_decks.toml

decks: finish
	$(SIGNOFF) run $(DECKS_CONFIG) -j $(SIGNOFF_JOBS) --only drc --out $(SIGNOFF_OUT)/decks

# module-level proofs of the mutant survivors of the RTL of commit c3925e3,
# which run at commit 22ef86c; the RTL has changed since, and with it the
# mutants that sign-off draws
mutant-proofs:
	scripts/mutant_proofs.sh

# the proofs that apply to the current RTL, without the older patches
CURRENT_MUTANT_PROOFS := default_m5 default_m24

mutant-proofs-current:
	scripts/mutant_proofs.sh $(CURRENT_MUTANT_PROOFS)

# power of the memory BIST run, by sign-off's power check, below the workload's
BIST_POWER_CONFIG := signoff/rcp_bist_power.toml
BIST_POWER_RUN ?= $(SIGNOFF_OUT)/bist_power

bist-power: finish
	$(SIGNOFF) run $(BIST_POWER_CONFIG) --only power --out $(BIST_POWER_RUN)

check-bist-power:
	python3 scripts/check_bist_power.py $(SIGNOFF_RUN) $(BIST_POWER_RUN)
