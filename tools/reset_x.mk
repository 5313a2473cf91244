# four-state reset simulation
RESET_X_SIM := poppy
RESET_X_DIR := build/reset_x
RESET_X_TOP := rcp_reset_x_tb
RESET_X_BENCH := tb/rcp_reset_x_tb.sv
RESET_X_THREADS := 4
RESET_X_TIMEOUT := 600

# Files named here stand in for the RTL files of the same name, so that the
# check can be run on a changed copy of a unit.
RESET_X_REPLACE :=

RESET_X_RTL := $(foreach file,$(shell jq -r '.files[]' design.json),\
	$(or $(filter %/$(notdir $(file)),$(RESET_X_REPLACE)),$(file)))
RESET_X_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_X_SRAMS := $(patsubst %,$(RESET_X_SRAM_DIR)/%.v,$(shell jq -r '.macros[]' design.json)) \
	$(RESET_X_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RESET_X_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RESET_X_CELLS := tb/cells/sg13g2_slgcp_1.v

.PHONY: reset-x

# Registers and memories start unknown, as the simulator leaves them without
# a two-state option. The run passes only on a zero exit and its pass line.
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@{ echo "+define+FUNCTIONAL"; \
	for file in $(RESET_X_RTL) $(RESET_X_SRAMS) $(RESET_X_CELLS) $(RESET_X_BENCH); do \
		[ -f "$$file" ] || { echo "missing source $$file" >&2; exit 1; }; echo "$$file"; done; \
	} > $(RESET_X_DIR)/files.f
	@status=0; timeout $(RESET_X_TIMEOUT) $(RESET_X_SIM) sim -f $(RESET_X_DIR)/files.f --top $(RESET_X_TOP) \
		--timescale 1ns/1ps --threads $(RESET_X_THREADS) --cache $(RESET_X_DIR)/cache \
		< /dev/null > $(RESET_X_DIR)/run.log 2>&1 || status=$$?; \
	grep -E 'RESET-X|rror' $(RESET_X_DIR)/run.log | head -25; \
	if [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $(RESET_X_DIR)/run.log; then \
		echo "reset-x passed"; \
	else \
		echo "reset-x failed (exit $$status), log in $(RESET_X_DIR)/run.log"; exit 1; \
	fi
