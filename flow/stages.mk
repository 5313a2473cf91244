RCP_BUILD ?= build/rcp
RCP_TOP := rcp
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RCP_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
	RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
RTL_FILES ?= rtl/rcp_pkg.sv $(filter-out rtl/rcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONTEXT_ENTRIES ?=
FUNC_SDC := constraints/rcp_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# placement
PLACE_DENSITY := 0.70

# setup margin of the placement and tree repairs
# The sequencer's decision paths lost 0.39 ns (run rtl-13) and 0.62 ns (run
# rtl-14) from the tree stage's estimates to the open extractor's
# parasitics of the routed layout, which the later repairs only partly won
# back. The earlier repairs keep that much in hand.
PLACE_SETUP_MARGIN := 0.5

# clock tree and repair
# Hold into the SRAMs needs a margin: their hold at the fast corner is up to
# about 1 ns, and the slow-corner repair sees little of it.
CTS_MAX_SKEW := 0.3
HOLD_MARGIN := 0.1

# setup slack that hold repair keeps at the pins where it adds delay
# On run rtl-19 the hold repair at global route put a 0.64 ns delay cell on
# the D pin of u_front.u_ingress.beat_checksum[25], which a setup-critical
# branch from west_tvalid shares with the short branches that needed it,
# and that path ended at +0.002 ns at sign-off. Kept slack there moves the
# delay onto the short branches.
HOLD_SETUP_MARGIN := 0.3

# clock pin slew
# Sign-off holds every register clock pin to 150 ps at the typical corner,
# which the flow does not time. The clock buffers' output transition is
# 1.53 to 1.64 times longer at the slow corner than at typical (Liberty),
# but a leaf's wire share grows only with the capacitance, by 1.12. The
# slow-corner limit of 125 ps keeps the typical corner under 112 ps even on
# a leaf that is all wire.
CTS_SINK_SLEW := 0.125
# A leaf spans at most 150 um, less than the 157 um of the lowest macro row
# with its halos, so no leaf has sinks on both sides of a row.
CTS_LEAF_SPAN := 150

# supply stacks in the corridor's busiest rows (flow/supply_stacks.tcl)
# The transmit bus's port buffers in the corridor's top rows, its repeaters
# in the rows about y = 1,708 um, its first stage at the bottom of channel P
# and its output drivers at the bottom of channel S draw several times the
# block's mean current: on rtl-18 the rails there carried 0.63 and 0.33 of
# the LEF's DC limit against the bar of 0.336, and on rtl-25 the top rail
# beside the corridor 0.463 and the first stage's rails 0.374. In each band
# (y0:y1, um, and a pitch where it differs from STACK_PITCH) the
# routed-repair stage gives each TopMetal1 strap within STACK_REACH um of
# the corridor a finger on each side, and a rail stack every pitch um under
# them, and routes the band's nets again around the stacks. The top band
# reaches past the core, so that its fingers take in the top rails, and
# has a stack every 1.2 um, since its port buffers still put 0.35 of the
# limit on the rail between stacks 2.4 um apart.
STACK_BANDS := 2800:2854:1.2 2231:2392 1693:1815 231:262
STACK_REACH := 175
STACK_PITCH := 2.4

# setup margin of the repair on global routes
ROUTE_SETUP_MARGIN := 0.1

# repair on the routed database
# With extracted wires a margin of 0.1 ns put 6,660 hold buffers on the
# first routed layout, whose worst hold slack was already +0.04 ns.
ECO_HOLD_MARGIN := 0.05
# The routed repairs aimed at zero on run rtl-19, and the closing repair at
# 0.05 ns, which left the sequencer's decision paths at +0.05 ns and no
# room for a later change. Both now keep the margin that sign-off is to show.
ECO_SETUP_MARGIN := 0.15
# percent of each slew and capacitance limit kept in hand
ECO_ELECTRICAL_MARGIN := 10

# closing repair on the open extractor's parasitics of the filled layout.
# Its hold figure read 0.1 ns above the finished layout's extracted report
# at the slow corner on rtl-22, so hold is repaired to 0.15 ns.
FINISH_SETUP_MARGIN := 0.15
FINISH_HOLD_MARGIN := 0.15
# read registers clocked later in the closing repair stay within this many
# ns of the mean clock arrival at the slow corner (see finish.tcl); the
# sign-off bar on port registers in shift is 0.6 ns
LEAD_SKEW_LIMIT := 0.35
# the same stage sizes up a tree buffer whose net has a pin over this many
# ns of slew at the slow corner (see finish.tcl)
CLOCK_NET_SLEW := 0.3
# hold repair on the closing stage's layout, one corner a session
# (flow/hold_eco.tcl): ends under HOLD_ECO_MARGIN ns of hold slack at any
# corner get a delay cell where their slow setup slack keeps
# HOLD_ECO_SETUP_ROOM ns beside it.
HOLD_ECO_MARGIN := 0.03
HOLD_ECO_SETUP_ROOM := 0.8
# the same stage then repairs setup at the slow corner, on the extracted
# parasitics, to this margin
SETUP_ECO_MARGIN := 0.05
# a register still under that margin is clocked later where its clock stays
# within this many ns of the registers' mean arrival (see hold_eco.tcl)
SETUP_SKEW_LIMIT := 0.5
# margins of the transmit bus in the closing repair (see finish.tcl)
TX_SETUP_MARGIN := 1.45
TX_HOLD_MARGIN := 0.15

# extraction rules of the sign-off corners
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# outline
# The core is 3:2 and was sized for 62% utilization from the placed area
# of run rtl-8 (7,483,553 um2, giving 4,255.20 x 2,835.00 um). It is held
# fixed, because the supply taps in signoff/rcp_common.toml stand at tenths of the
# die's width. An empty value sizes the core from the netlist's own area.
CORE_WIDTH ?= 4255.2

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS='$(RCP_MACROS)' \
	TOP=$(RCP_TOP) BUILD_DIR=$(RCP_BUILD) SDC_FILE=$(FUNC_SDC) CORE_WIDTH=$(CORE_WIDTH) \
	PLACE_DENSITY=$(PLACE_DENSITY) PNR_THREADS=$(PNR_THREADS) CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_SINK_SLEW=$(CTS_SINK_SLEW) CTS_LEAF_SPAN=$(CTS_LEAF_SPAN) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) \
	HOLD_MARGIN=$(HOLD_MARGIN) HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) FINISH_SETUP_MARGIN=$(FINISH_SETUP_MARGIN) FINISH_HOLD_MARGIN=$(FINISH_HOLD_MARGIN) LEAD_SKEW_LIMIT=$(LEAD_SKEW_LIMIT) CLOCK_NET_SLEW=$(CLOCK_NET_SLEW) TX_SETUP_MARGIN=$(TX_SETUP_MARGIN) TX_HOLD_MARGIN=$(TX_HOLD_MARGIN) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) HOLD_ECO_SETUP_ROOM=$(HOLD_ECO_SETUP_ROOM) SETUP_ECO_MARGIN=$(SETUP_ECO_MARGIN) SETUP_SKEW_LIMIT=$(SETUP_SKEW_LIMIT) STACK_BANDS="$(STACK_BANDS)" STACK_REACH=$(STACK_REACH) STACK_PITCH=$(STACK_PITCH) RCX_RULES=$(RCX_RULES) PNR_SETTINGS=$(PNR_SETTINGS) CTS_OPTIONS=$(CTS_OPTIONS)

# clock reports
# insertion delay, skew and clock pin slew of a stage's layout at each
# corner, one session a corner, gathered in STAGE_clock.rpt. Routed layouts
# are extracted with the open extractor, which sign-off agrees with. The
# tree stage fails where a flop's clock pin passes CTS_SINK_SLEW at the
# slow corner.
CLOCK_CORNERS := slow typ fast
define clock_report
	@for corner in $(CLOCK_CORNERS); do \
		CLOCK_STAGE=$(1) CLOCK_DB=$(2) CLOCK_PARASITICS=$(3) CLOCK_CORNER=$$corner RC_SCALE_SLOW=$(RC_SCALE_SLOW) \
		RC_SCALE_FAST=$(RC_SCALE_FAST) $(5) $(FLOW_ENV) $(4) scripts/clock_report.tcl > $(RCP_BUILD)/$(1)_clock_$$corner.log 2>&1 \
		|| { tail -20 $(RCP_BUILD)/$(1)_clock_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(CLOCK_CORNERS),$(RCP_BUILD)/$(1)_clock_$(corner).rpt) > $(RCP_BUILD)/$(1)_clock.rpt
	@rm -f $(RCP_BUILD)/$(1)_clock.spef
	@grep -h -E "^(worst flop|flop clock pins over)" $(RCP_BUILD)/$(1)_clock_typ.rpt
endef

# content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds a hash of its inputs, its settings and the stamp of the
# stage before, and is rewritten only when that hash changes.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# a stage's run, with its log kept beside its results
define run_stage
	@echo "$(1): $(2)"
	@$(3) > $(RCP_BUILD)/$(1).log 2>&1 || { tail -30 $(RCP_BUILD)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan pdn place cts route route-global eco fill finish hold-eco clock-width clock-report layout-image layout-image-routed check-floorplan check-route flow-force
flow-force:

LOAD_SCRIPTS := flow/load.tcl flow/dont_use.tcl flow/scan_cells.tcl

# synthesis
$(RCP_BUILD)/synth.stamp: flow-force
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(RCP_MACROS) $(CONTEXT_ENTRIES) $(SYNTH_DONT_USE))

$(RCP_BUILD)/synth.v: $(RCP_BUILD)/synth.stamp
	$(call run_stage,synth,$(RCP_TOP),SYNTH_OUT=$(RCP_BUILD) RTL_FILES='$(RTL_FILES)' \
		CONTEXT_ENTRIES=$(CONTEXT_ENTRIES) SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_DONT_USE='$(SYNTH_DONT_USE)' $(FLOW_ENV) $(SYNTH) $(SYNTH_SCRIPT))
	@cat $(RCP_BUILD)/synth_counts.rpt

synth: $(RCP_BUILD)/synth.v

# floorplan: core, macro rows, keep-outs, pins and scan flops
$(RCP_BUILD)/floorplan.stamp: $(RCP_BUILD)/synth.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl,$(CORE_WIDTH))

$(RCP_BUILD)/floorplan.odb: $(RCP_BUILD)/floorplan.stamp $(RCP_BUILD)/synth.v
	$(call run_stage,floorplan,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl)

floorplan: $(RCP_BUILD)/floorplan.odb

# power grid
$(RCP_BUILD)/pdn.stamp: $(RCP_BUILD)/floorplan.stamp flow-force
	$(call content_stamp,$< $(LOAD_SCRIPTS) flow/pdn.tcl,)

$(RCP_BUILD)/pdn.odb: $(RCP_BUILD)/pdn.stamp $(RCP_BUILD)/floorplan.odb
	$(call run_stage,pdn,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/pdn.tcl)

pdn: $(RCP_BUILD)/pdn.odb

# global placement and scan chains
$(RCP_BUILD)/place_global.stamp: $(RCP_BUILD)/pdn.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/layout_sdc.tcl flow/place_global.tcl \
		flow/scan_stitch.tcl,$(PLACE_DENSITY) $(PNR_THREADS))

$(RCP_BUILD)/place_scan.odb: $(RCP_BUILD)/place_global.stamp $(RCP_BUILD)/pdn.odb
	$(call run_stage,place_global,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/place_global.tcl)

# repair and detailed placement
$(RCP_BUILD)/place.stamp: $(RCP_BUILD)/place_global.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/layout_sdc.tcl flow/report.tcl flow/place.tcl \
		$(PNR_SETTINGS),$(PLACE_SETUP_MARGIN) $(PNR_THREADS))

$(RCP_BUILD)/place.odb: $(RCP_BUILD)/place.stamp $(RCP_BUILD)/place_scan.odb
	$(call run_stage,place,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/place.tcl)
	@cat $(RCP_BUILD)/place_slack.rpt

place: $(RCP_BUILD)/place.odb

# clock tree and repair behind it
$(RCP_BUILD)/cts.stamp: $(RCP_BUILD)/place.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/layout_sdc.tcl flow/report.tcl flow/cts.tcl $(CTS_OPTIONS),$(CTS_MAX_SKEW) $(CTS_SINK_SLEW) $(CTS_LEAF_SPAN) $(PLACE_SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_SETUP_MARGIN) $(PNR_THREADS))

$(RCP_BUILD)/cts.odb: $(RCP_BUILD)/cts.stamp $(RCP_BUILD)/place.odb
	$(call run_stage,cts,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/cts.tcl)
	@cat $(RCP_BUILD)/cts_slack.rpt

$(RCP_BUILD)/cts_clock.rpt: $(RCP_BUILD)/cts.odb
	$(call clock_report,cts,$(RCP_BUILD)/cts.odb,placement,$(PNR_RUN),CLOCK_SLOW_LIMIT=$(CTS_SINK_SLEW))

cts: $(RCP_BUILD)/cts.odb $(RCP_BUILD)/cts_clock.rpt

# global and detailed routing, filler cells
$(RCP_BUILD)/route.stamp: $(RCP_BUILD)/cts.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/layout_sdc.tcl flow/report.tcl flow/route.tcl,$(HOLD_MARGIN) $(HOLD_SETUP_MARGIN) $(ROUTE_SETUP_MARGIN) $(PNR_THREADS) $(RCX_RULES))

$(RCP_BUILD)/route.odb: $(RCP_BUILD)/route.stamp $(RCP_BUILD)/cts.odb $(RCP_BUILD)/cts_clock.rpt
	$(call run_stage,route,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/route.tcl)
	@cat $(RCP_BUILD)/route_slack.rpt

route: $(RCP_BUILD)/route.odb

# global routing and its repair alone, to judge congestion and slack
# before detailed routing
route-global: $(RCP_BUILD)/cts.odb
	$(call run_stage,route_global,$(RCP_TOP),ROUTE_GLOBAL_ONLY=1 $(FLOW_ENV) $(PNR_RUN) flow/route.tcl)
	@grep '^route: ' $(RCP_BUILD)/route_global.log
	@cat $(RCP_BUILD)/route_global_slack.rpt

# parasitics from the open extractor
# The kit has one set of extraction rules, the nominal one. The sign-off
# corners take maximum RC at the slow corner and minimum RC at the fast one,
# 12% above and below nominal capacitance, and the repairs read the same.
RC_SCALE_SLOW := 1.12
RC_SCALE_FAST := 0.88

define open_extraction
	$(call run_stage,$(1),$(RCP_TOP),EXTRACT_LAYOUT=$(2) $(FLOW_ENV) openroad -exit -threads $(PNR_THREADS) flow/extract.tcl)
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(RC_SCALE_SLOW) PF/' $@ > $(RCP_BUILD)/$(2)_slow.spef
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(RC_SCALE_FAST) PF/' $@ > $(RCP_BUILD)/$(2)_fast.spef
	@grep -m1 '^\*C_UNIT 1 PF' $@ > /dev/null
endef

# parasitics of the routed layout
$(RCP_BUILD)/route_extract.stamp: $(RCP_BUILD)/route.stamp flow-force
	$(call content_stamp,$< flow/extract.tcl,$(RCX_RULES) $(RC_SCALE_SLOW) $(RC_SCALE_FAST))

$(RCP_BUILD)/route.spef: $(RCP_BUILD)/route_extract.stamp $(RCP_BUILD)/route.odb
	$(call open_extraction,route_extract,route)

# timing repair on the routed database
$(RCP_BUILD)/eco.stamp: $(RCP_BUILD)/route_extract.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/layout_sdc.tcl flow/report.tcl flow/eco.tcl flow/supply_stacks.tcl,$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ELECTRICAL_MARGIN) $(PNR_THREADS) $(RCX_RULES) $(STACK_BANDS) $(STACK_REACH) $(STACK_PITCH))

$(RCP_BUILD)/eco.odb: $(RCP_BUILD)/eco.stamp $(RCP_BUILD)/route.odb $(RCP_BUILD)/route.spef
	$(call run_stage,eco,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/eco.tcl)
	@cat $(RCP_BUILD)/eco_slack.rpt

eco: $(RCP_BUILD)/eco.odb

fill: $(RCP_BUILD)/fill.def

# metal fill
$(RCP_BUILD)/fill.stamp: $(RCP_BUILD)/eco.stamp flow-force
	$(call content_stamp,$< flow/load.tcl flow/fill.tcl,)

# The chip's TopMetal2 crosses the block with the supply taps, so the
# block is filled on Metal1 to TopMetal1 only, from a copy of the platform's
# fill rules without TopMetal2.
$(RCP_BUILD)/fill.json: $(RCP_BUILD)/fill.stamp
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; \
		json.dump(rules, open(sys.argv[2], "w"), indent=1)' $(PLATFORM_DIR)/fill.json $@

$(RCP_BUILD)/fill.def: $(RCP_BUILD)/fill.stamp $(RCP_BUILD)/eco.odb $(RCP_BUILD)/fill.json
	$(call run_stage,fill,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/fill.tcl)

# parasitics of the filled layout from the open extractor
$(RCP_BUILD)/extract.stamp: $(RCP_BUILD)/fill.stamp flow-force
	$(call content_stamp,$< flow/extract.tcl,$(RCX_RULES) $(RC_SCALE_SLOW) $(RC_SCALE_FAST))

$(RCP_BUILD)/fill.spef: $(RCP_BUILD)/extract.stamp $(RCP_BUILD)/fill.def
	$(call open_extraction,extract,fill)

# closing repair on those parasitics, fill again
$(RCP_BUILD)/finish.stamp: $(RCP_BUILD)/extract.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) $(LOAD_SCRIPTS) flow/layout_sdc.tcl flow/report.tcl flow/finish.tcl,$(ECO_ELECTRICAL_MARGIN) $(FINISH_SETUP_MARGIN) $(FINISH_HOLD_MARGIN) $(LEAD_SKEW_LIMIT) $(CLOCK_NET_SLEW) $(TX_SETUP_MARGIN) $(TX_HOLD_MARGIN) $(PNR_THREADS))

$(RCP_BUILD)/finish.def: $(RCP_BUILD)/finish.stamp $(RCP_BUILD)/fill.odb $(RCP_BUILD)/fill.spef
	$(call run_stage,finish,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/finish.tcl)
	@cat $(RCP_BUILD)/finish_slack.rpt

$(RCP_BUILD)/fill.odb: $(RCP_BUILD)/fill.def

# parasitics of the closing stage's layout from the open extractor; the
# nominal file is the typical corner's
$(RCP_BUILD)/finish_extract.stamp: $(RCP_BUILD)/finish.stamp flow-force
	$(call content_stamp,$< flow/extract.tcl,$(RCX_RULES) $(RC_SCALE_SLOW) $(RC_SCALE_FAST))

$(RCP_BUILD)/finish.spef: $(RCP_BUILD)/finish_extract.stamp $(RCP_BUILD)/finish.def
	$(call open_extraction,finish_extract,finish)

# hold repair, one corner a session, and setup repair at the slow corner
# (flow/hold_eco.tcl)
HOLD_ECO_CORNERS := fast typ slow
$(RCP_BUILD)/hold_eco.stamp: $(RCP_BUILD)/finish_extract.stamp flow-force
	$(call content_stamp,$< $(SDC_FILES) flow/dont_use.tcl flow/layout_sdc.tcl flow/report.tcl flow/hold_eco.tcl $(PNR_SETTINGS),$(HOLD_ECO_MARGIN) $(HOLD_ECO_SETUP_ROOM) $(SETUP_ECO_MARGIN) $(SETUP_SKEW_LIMIT) $(PNR_THREADS))

$(RCP_BUILD)/hold_eco_first.def: $(RCP_BUILD)/hold_eco.stamp $(RCP_BUILD)/finish.def $(RCP_BUILD)/finish.spef
	@rm -f $(foreach corner,$(HOLD_ECO_CORNERS),$(RCP_BUILD)/hold_eco_$(corner).txt) $(RCP_BUILD)/hold_eco_setup.txt
	@for corner in $(HOLD_ECO_CORNERS); do \
		echo "hold_eco: ends at the $$corner corner"; \
		HOLD_ECO_STEP=find HOLD_ECO_CORNER=$$corner $(FLOW_ENV) $(PNR_RUN) flow/hold_eco.tcl \
			> $(RCP_BUILD)/hold_eco_$$corner.log 2>&1 || { tail -30 $(RCP_BUILD)/hold_eco_$$corner.log; exit 1; }; \
		grep '^hold_eco: ' $(RCP_BUILD)/hold_eco_$$corner.log; \
	done
	$(call run_stage,hold_eco_first,$(RCP_TOP),HOLD_ECO_STEP=apply $(FLOW_ENV) $(PNR_RUN) flow/hold_eco.tcl)
	@grep '^hold_eco: ' $(RCP_BUILD)/hold_eco_first.log

$(RCP_BUILD)/hold_eco_first.odb: $(RCP_BUILD)/hold_eco_first.def

# the first round's repairs of setup time the changed nets on global-route
# estimates, so the round is extracted and judged again at the slow corner
$(RCP_BUILD)/hold_eco_first_extract.stamp: $(RCP_BUILD)/hold_eco.stamp flow-force
	$(call content_stamp,$< flow/extract.tcl,$(RCX_RULES) $(RC_SCALE_SLOW) $(RC_SCALE_FAST))

$(RCP_BUILD)/hold_eco_first.spef: $(RCP_BUILD)/hold_eco_first_extract.stamp $(RCP_BUILD)/hold_eco_first.def
	$(call open_extraction,hold_eco_first_extract,hold_eco_first)

$(RCP_BUILD)/hold_eco.def: $(RCP_BUILD)/hold_eco.stamp $(RCP_BUILD)/hold_eco_first.def $(RCP_BUILD)/hold_eco_first.spef
	$(call run_stage,hold_eco,$(RCP_TOP),HOLD_ECO_STEP=setup $(FLOW_ENV) $(PNR_RUN) flow/hold_eco.tcl)
	@grep '^hold_eco: ' $(RCP_BUILD)/hold_eco.log

$(RCP_BUILD)/hold_eco.odb: $(RCP_BUILD)/hold_eco.def

hold-eco: $(RCP_BUILD)/hold_eco.def

# clock wire width
# The router narrows a ruled clock wire to the default width near its pins
# (TAPER). This stage draws each such segment at the rule's width wherever
# the wide shape keeps the technology LEF's spacing to every other shape,
# and writes the final DEF, from which the GDS is streamed.
# Wider wire adds metal to a net's antenna ratio, so a net that then breaks
# an antenna rule is left as the router drew it, and the stage runs again,
# up to three rounds, until the antenna check of the final DEF is clean.
$(RCP_BUILD)/clock_width.stamp: $(RCP_BUILD)/hold_eco.stamp flow-force
	$(call content_stamp,$< flow/clock_width.py flow/clock_width_antenna.tcl,)

$(RCP_BUILD)/final.def: $(RCP_BUILD)/clock_width.stamp $(RCP_BUILD)/hold_eco.def
	@: > $(RCP_BUILD)/clock_width_kept.txt
	@for round in 1 2 3; do \
		$(FLOW_ENV) WIDTH_SOURCE_DEF=$(RCP_BUILD)/hold_eco.def WIDTH_KEEP_NETS=$(RCP_BUILD)/clock_width_kept.txt openroad -python flow/clock_width.py \
			> $(RCP_BUILD)/clock_width.log 2>&1 || { tail -30 $(RCP_BUILD)/clock_width.log; exit 1; }; \
		$(FLOW_ENV) openroad -exit flow/clock_width_antenna.tcl > $(RCP_BUILD)/clock_width_antenna.log 2>&1 \
			|| { tail -30 $(RCP_BUILD)/clock_width_antenna.log; exit 1; }; \
		tail -1 $(RCP_BUILD)/clock_width.log; grep '^clock_width:' $(RCP_BUILD)/clock_width_antenna.log; \
		grep -q . $(RCP_BUILD)/clock_width_antenna.txt || exit 0; \
		cat $(RCP_BUILD)/clock_width_antenna.txt >> $(RCP_BUILD)/clock_width_kept.txt; \
	done; \
	rm -f $@; echo "clock_width: antenna rules still broken after three rounds"; exit 1

$(RCP_BUILD)/klayout.lyt: $(RCP_BUILD)/fill.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $@ --reference-dir $(abspath $(RCP_BUILD)) --map-files $(PLATFORM_DIR)/sg13g2.map \
		--lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach macro,$(RCP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# The SRAMs' LEF views name bit-cell parts that their GDS draws inside
# other cells; those may stay empty.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(RCP_BUILD)/rcp.gds: $(RCP_BUILD)/final.def $(RCP_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(RCP_TOP) -rd in_def=$(RCP_BUILD)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(RCP_MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(RCP_BUILD)/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(RCP_BUILD)/gds.log 2>&1

clock-width: $(RCP_BUILD)/final.def

finish: $(RCP_BUILD)/rcp.gds

$(RCP_BUILD)/finish_clock.rpt: $(RCP_BUILD)/final.def
	$(call clock_report,finish,$(RCP_BUILD)/final.def,extraction,openroad -exit -threads $(PNR_THREADS))

finish: $(RCP_BUILD)/finish_clock.rpt

# clock report of another stage's layout, such as route_global; with
# CLOCK_PARASITICS=extraction the stage's DEF is extracted
CLOCK_STAGE ?= route_global
CLOCK_PARASITICS ?= global_routing
clock-report:
	$(if $(filter extraction,$(CLOCK_PARASITICS)), \
		$(call clock_report,$(CLOCK_STAGE),$(RCP_BUILD)/$(CLOCK_STAGE).def,extraction,openroad -exit -threads $(PNR_THREADS)), \
		$(call clock_report,$(CLOCK_STAGE),$(RCP_BUILD)/$(CLOCK_STAGE).odb,$(CLOCK_PARASITICS),$(PNR_RUN)))

# picture for the README
layout-image: $(RCP_BUILD)/place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RCP_BUILD)/place.def IMAGE_FILE=doc/layout.png IMAGE_RESOLUTION=10 \
		IMAGE_HEATMAP='Placement Density' \
		$(FLOW_ENV) openroad -exit flow/image.tcl > $(RCP_BUILD)/image.log 2>&1

# picture of the finished layout, with its signal wires
layout-image-routed: $(RCP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RCP_BUILD)/final.def IMAGE_FILE=doc/layout_routed.png IMAGE_RESOLUTION=4 \
		IMAGE_ROUTING=1 $(FLOW_ENV) openroad -exit flow/image.tcl > $(RCP_BUILD)/image_routed.log 2>&1

# router rules on the final DEF, which the clock-width stage changed after
# the last detailed route
$(RCP_BUILD)/final_drc.rpt: $(RCP_BUILD)/final.def flow/final_drc.tcl
	@rm -f $@
	$(call run_stage,final_drc,$(RCP_TOP),$(FLOW_ENV) $(PNR_RUN) flow/final_drc.tcl)
	@test -f $@

# floorplan and scan targets
check-floorplan: $(RCP_BUILD)/place.odb
	$(FLOW_ENV) openroad -exit scripts/check_floorplan.tcl

# routed and repaired design: router violations of the final DEF, wires on
# every net, and slack against signoff/pending
check-route: $(RCP_BUILD)/final.def $(RCP_BUILD)/final_drc.rpt $(RCP_BUILD)/finish_clock.rpt
	$(FLOW_ENV) CHECK_DEF=$(RCP_BUILD)/final.def CHECK_DRC=$(RCP_BUILD)/final_drc.rpt openroad -exit scripts/check_route.tcl
