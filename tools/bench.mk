# top-level testbench, local runs
BENCH_DIR := build/bench$(if $(CONTEXT_ENTRIES),_entries_$(CONTEXT_ENTRIES))
BENCH_THREADS := 4
BENCH_TIMEOUT := 300
VERILATOR := verilator
BENCH_SIM := poppy

# file list from design.json
BENCH_TOP := $(shell jq -r .bench.top design.json)
BENCH_SECONDS := $(shell jq -r .bench.seconds design.json)
BENCH_TIMESCALE := $(shell jq -r .bench.timescale design.json)
BENCH_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_RTL := $(shell jq -r '.files[]' design.json)
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)
BENCH_INCLUDES := $(shell jq -r '.bench.inc[]' design.json)
BENCH_HEADERS := $(foreach dir,$(BENCH_INCLUDES),$(wildcard $(dir)/*.svh))
# the macros' own models, as the sign-off configuration names them
BENCH_SRAMS := $(shell sed -n 's/^model = \[\(.*\)\]/\1/p' signoff/rcp_common.toml | tr -d '",' | tr ' ' '\n' | sort -u)

# The clock-gate model stands in for the kit cell in local runs only, since
# sign-off brings its own model of that cell.
BENCH_CELLS := tb/cells/sg13g2_slgcp_1.v

BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)

# CONTEXT_ENTRIES (8 to 40) sizes the context file of a local build. The bench
# may not override the design's parameters, so the build compiles a copy of
# the top whose default is changed, in place of rtl/rcp.sv. Empty gives the
# RTL's own size, which the runs of design.json test.
BENCH_TOP_RTL := $(filter %/$(shell jq -r .top design.json).sv,$(BENCH_RTL))
BENCH_SIZED := $(BENCH_DIR)/$(notdir $(BENCH_TOP_RTL))
BENCH_SOURCES := $(if $(CONTEXT_ENTRIES),$(patsubst $(BENCH_TOP_RTL),$(BENCH_SIZED),$(BENCH_RTL)),$(BENCH_RTL))

$(BENCH_SIZED): $(BENCH_TOP_RTL) tools/bench.mk
	@mkdir -p $(BENCH_DIR)
	@[ "$(CONTEXT_ENTRIES)" -ge 8 ] && [ "$(CONTEXT_ENTRIES)" -le 40 ] || \
		{ echo "CONTEXT_ENTRIES must be 8 to 40, not $(CONTEXT_ENTRIES)"; exit 1; }
	@sed -E 's/(parameter int CONTEXT_ENTRIES = )[0-9]+/\1$(CONTEXT_ENTRIES)/' $< > $@.new
	@grep -q 'parameter int CONTEXT_ENTRIES = $(CONTEXT_ENTRIES)$$' $@.new || \
		{ echo "no CONTEXT_ENTRIES default in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: bench bench-build bench-poppy bench-known-miss bench-unit-checks

$(BENCH_DIR)/files.f: design.json tools/bench.mk signoff/rcp_common.toml $(if $(CONTEXT_ENTRIES),$(BENCH_SIZED))
	@mkdir -p $(BENCH_DIR)
	@[ -n "$(BENCH_TOP)" ] && jq -e '.bench.plusargs | length > 0' design.json > /dev/null
	@{ echo "+define+FUNCTIONAL"; \
	for dir in $(BENCH_INCLUDES); do echo "-I$$dir"; done; \
	for file in $(BENCH_SOURCES) $(BENCH_CELLS) $(BENCH_FILES) $(BENCH_SRAMS); do echo "$$file"; done; \
	} > $@.new
	@for file in $$(grep -v '^[+-]' $@.new); do \
		[ -f "$$file" ] || { echo "missing bench source $$file"; rm -f $@.new; exit 1; }; done
	@mv $@.new $@

# The bench's tasks become one generated function of over 100,000 lines,
# which the compiler had not finished after 26 minutes at -Os. It is split
# into functions of 1,000 statements and built at -O1, as sign-off's bench
# build is; make bench-known-miss then took 28 minutes, build included, on a
# machine shared with a layout run and two sign-off runs.
BENCH_SPLIT := --output-split-cfuncs 1000 --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_SOURCES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELLS) $(BENCH_SRAMS)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style $(BENCH_SPLIT) \
		--timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f \
		--Mdir $(BENCH_DIR)/obj -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -o $(BENCH_TOP) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# A run passes as sign-off judges it: the last line that the bench printed is
# BENCH PASS, with no BENCH FAIL, error or failed assertion and a zero exit.
# The second argument names the logs, the third is the time budget or none,
# and the fourth, if given, lists the runs in place of design.json.
define bench_runs
	@mkdir -p $(BENCH_DIR)/logs
	@$(or $(4),jq -r '.bench.plusargs[]' design.json) | { \
	passed=0; failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
		log=$(BENCH_DIR)/logs/$(2)_$$name.log; \
		start=$$(date +%s.%N); \
		timeout $(BENCH_TIMEOUT) $(1) $$args +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -1); \
		cycles=$$(grep -m1 '^FIGURE cycles' $$log | awk '{print $$3}'); \
		first=$$(grep -m1 -E '^ERROR|%Error|Assertion failed|error:' $$log); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
			! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$$error' $$log; then \
			verdict=PASS; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
			[ -n "$$first" ] || first="exit $$status, last line: $$last"; \
		fi; \
		printf '%-20s %s %6.1f s %7s cycles  %s\n' "$$name" $$verdict $$seconds "$${cycles:--}" "$$first"; \
	done; \
	total=$$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	printf 'all runs %.1f s\n' $$total; \
	echo "$$passed passed, $$failed failed"; \
	over=0; \
	if [ "$(3)" != none ] && [ $$(echo "$$total > $(3)" | bc) -eq 1 ]; then \
		echo "the runs took over the budget of $(3) s"; over=1; fi; \
	[ $$failed -eq 0 ] && [ $$over -eq 0 ]; }
endef

bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),verilator,$(BENCH_SECONDS))

bench-poppy: $(BENCH_DIR)/files.f
	$(call bench_runs,$(BENCH_SIM) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) \
		--timescale $(BENCH_TIMESCALE) --threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy,poppy,none)

# A known miss is a case of its own outside design.json, so sign-off never runs
# it, and this target fails while one of them fails. Further plusargs of an
# entry follow its test name after colons (random:seed=3).
KNOWN_MISS :=

bench-known-miss: $(if $(KNOWN_MISS),$(BENCH_BIN))
	@echo "known misses of this RTL (Verification, Known misses): $(or $(KNOWN_MISS),none)"
	$(if $(KNOWN_MISS),$(call bench_runs,$(BENCH_BIN),verilator,none,printf '+test=%s\n' $(KNOWN_MISS) | sed 's/:/ +/g'))

# The unit checks read signals inside the design, which the sign-off bench
# must not do, so they are built into a bench of their own. Every run must
# pass and report all 25 checks bound.
UNIT_CHECKS := proofs/mutants/unit_checks.sv
UNIT_DIR := build/bench_units
UNIT_BIN := $(UNIT_DIR)/obj/$(BENCH_TOP)

$(UNIT_BIN): $(BENCH_DIR)/files.f $(UNIT_CHECKS) $(BENCH_SOURCES) $(BENCH_FILES) $(BENCH_HEADERS) $(BENCH_CELLS) $(BENCH_SRAMS)
	@mkdir -p $(UNIT_DIR)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style $(BENCH_SPLIT) \
		--timescale $(BENCH_TIMESCALE) --top-module $(BENCH_TOP) -f $(BENCH_DIR)/files.f $(UNIT_CHECKS) \
		--Mdir $(UNIT_DIR)/obj -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) -o $(BENCH_TOP) \
		> $(UNIT_DIR)/build.log 2>&1 || { tail -20 $(UNIT_DIR)/build.log; exit 1; }

bench-unit-checks: $(UNIT_BIN)
	$(call bench_runs,$(UNIT_BIN),$(notdir $(UNIT_DIR)),none)
	@runs=$$(jq -r '.bench.plusargs[]' design.json | wc -l); \
	bound=$$(grep -l 'UNIT CHECKS bound to 1 verdict unit and 24 SRAM wrappers' $(BENCH_DIR)/logs/$(notdir $(UNIT_DIR))_*.log | wc -l); \
	echo "unit checks bound in $$bound of $$runs runs"; \
	[ "$$bound" -eq "$$runs" ]
