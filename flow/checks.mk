# layout targets that the sign-off command does not measure
# Each check reads what the flow or the sign-off run left in place and fails
# when that is missing, so run it after `make finish` or the sign-off run.
SIGNOFF_RUN ?= build/signoff/rcp
CHECK_DEF ?= $(RCP_BUILD)/final.def
CHECK_GDS ?= $(RCP_BUILD)/rcp.gds
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: check-clock-width check-topmetal2 check-grid-current check-layout macro-leads

# clock nets above the last buffer stage at twice the least width
check-clock-width:
	$(FLOW_ENV) CHECK_DEF=$(CHECK_DEF) openroad -exit -threads 2 scripts/check_clock_width.tcl

# TopMetal2 wide-line spacing (the kit's TM2.bR)
check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_GDS) $(PLATFORM_DIR)/sg13g2.map

# supply current in every grid wire and via at peak
check-grid-current:
	python3 scripts/check_grid_current.py $(SIGNOFF_RUN) $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(RCP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

check-layout: check-clock-width check-topmetal2 check-grid-current

# clock lead of each macro port over its read registers (a report)
macro-leads:
	$(FLOW_ENV) $(PNR_RUN) scripts/macro_leads.tcl
