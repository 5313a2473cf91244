include tools/views.mk

VIEWS_DIR = $(RCP_BUILD)/views
VIEW_CORNERS := slow fast typ
VIEW_MODES := func mbist shift
VIEWS_THREADS := 4
VIEWS_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)

.PHONY: views

# layout
$(VIEWS_DIR)/rcp.gds: $(RCP_BUILD)/rcp.gds
	@mkdir -p $(dir $@)
	cp $< $@

# abstract and netlists
$(VIEWS_DIR)/rcp.lef $(VIEWS_DIR)/rcp.v $(VIEWS_DIR)/rcp_pg.v &: $(RCP_BUILD)/finish.def flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,views_abstract,$(RCP_TOP),$(VIEWS_ENV) $(PNR_RUN) flow/views_abstract.tcl)

# constraints for the timing models
# a copy of every mode file without set_driving_cell, since the timing
# models must not carry the slow library's input buffer in their arcs.
$(VIEWS_DIR)/timing/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

TIMING_SDC := $(patsubst constraints/%,$(VIEWS_DIR)/timing/constraints/%,$(SDC_FILES))

# parasitics and timing model, one session a corner
$(VIEWS_DIR)/rcp_%.lib $(VIEWS_DIR)/rcp_%.spef: $(RCP_BUILD)/finish.def flow/views_corner.tcl $(TIMING_SDC)
	$(call run_stage,views_$*,$(RCP_TOP),VIEW_CORNER=$* $(VIEWS_ENV) $(PNR_RUN) flow/views_corner.tcl)

# constraints by mode
$(VIEWS_DIR)/rcp_%.sdc: constraints/rcp_%.sdc $(SDC_FILES) flow/views_mode.tcl \
		$(VIEWS_DIR)/rcp_slow.spef $(VIEWS_DIR)/rcp_fast.spef
	$(call run_stage,views_$*,$(RCP_TOP),VIEW_MODE=$* $(VIEWS_ENV) $(PNR_RUN) flow/views_mode.tcl)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,rcp.gds rcp.lef rcp.v rcp_pg.v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rcp_$(corner).lib $(VIEWS_DIR)/rcp_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/rcp_$(mode).sdc)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# scan flush on the final netlist
# Every chain, as traced in the netlist, shifts a pattern from scan_in to
# scan_out in four states from an unknown start, with the kit's cell and
# SRAM models and no timing.
FLUSH_DIR = $(RCP_BUILD)/flush
FLUSH_NETLIST = $(VIEWS_DIR)/rcp.v
FLUSH_CHAINS := 18
FLUSH_TIMEOUT := 600
FLUSH_TB := tb/rcp_scan_flush_tb.sv
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLUSH_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	$(foreach macro,$(RCP_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-flush

$(FLUSH_DIR)/chains.txt: $(FLUSH_NETLIST) scripts/scan_chains.py $(RCP_BUILD)/place_global.log
	@mkdir -p $(FLUSH_DIR)
	python3 scripts/scan_chains.py $(FLUSH_NETLIST) --chains $(FLUSH_CHAINS) \
		--stitch-log $(RCP_BUILD)/place_global.log --output $@.new
	@mv $@.new $@

scan-flush: $(FLUSH_DIR)/chains.txt $(FLUSH_NETLIST) $(FLUSH_TB)
	@timeout $(FLUSH_TIMEOUT) $(FLUSH_SIM) $(FLUSH_MODELS) $(FLUSH_NETLIST) $(FLUSH_TB) \
		+chains=$(FLUSH_DIR)/chains.txt < /dev/null > $(FLUSH_DIR)/flush.log 2>&1; \
	status=$$?; \
	grep -E '^chain|SCAN FLUSH' $(FLUSH_DIR)/flush.log | tail -n 40; \
	last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $(FLUSH_DIR)/flush.log | tail -n 1); \
	[ $$status -eq 0 ] && [ "$${last%%:*}" = "SCAN FLUSH PASS" ] && \
		! grep -q 'SCAN FLUSH FAIL' $(FLUSH_DIR)/flush.log || \
		{ echo "scan flush failed (exit $$status), see $(FLUSH_DIR)/flush.log"; exit 1; }
