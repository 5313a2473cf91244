# equivalence of the last netlist to the RTL
EQUIV_STAGE := hold_eco
EQUIV_JOB := tools/equivalence.yaml
EQUIV_BUDGET := 600
EQUIV_THREADS := 4
EQUIV_MEMORY := 10

# The chains are stitched in the layout, so scan_out is driven only in the
# netlist. It is taken off both sides, and the job holds scan_en at 0.
EQUIV_REMOVED_PORTS := scan_out

# another netlist can be named here in place of the stage's own
EQUIV_NETLIST ?=

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the resolved build folder with its inputs one level below.
EQUIV_BUILD = $(realpath $(RCP_BUILD))
EQUIV_WORK = $(EQUIV_BUILD)/equivalence
EQUIV_CANDIDATE = $(or $(EQUIV_NETLIST),$(RCP_BUILD)/$(EQUIV_STAGE).v)
EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(RCP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# the build folder is set by the flow's include, which comes later
.PHONY: equivalence
.SECONDEXPANSION:
equivalence: $$(RCP_BUILD)/hold_eco.def
	$(if $(EQUIV_BUILD),,$(error no build folder $(RCP_BUILD)))
	@test -f $(EQUIV_BUILD)/synth_stages/hints.lec || { echo "equivalence: synthesis left no stages in $(RCP_BUILD)"; exit 1; }
	@rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/inputs

	$(if $(EQUIV_NETLIST),,$(call run_stage,netlist_$(EQUIV_STAGE),$(RCP_TOP),NETLIST_STAGE=$(EQUIV_STAGE) $(FLOW_ENV) $(PNR_RUN) flow/write_netlist.tcl))

	@echo "equivalence: reference from the RTL"
	@$(SYNTH) ref --top $(RCP_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS) \
		$(if $(CONTEXT_ENTRIES),-G CONTEXT_ENTRIES=$(CONTEXT_ENTRIES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--findings $(EQUIV_WORK)/inputs/reference.findings -o $(EQUIV_WORK)/inputs/reference.v $(RTL_FILES) \
		> $(EQUIV_WORK)/reference.log 2>&1 || { tail -20 $(EQUIV_WORK)/reference.log; exit 1; }

	@cp $(EQUIV_CANDIDATE) $(EQUIV_WORK)/inputs/netlist.v
	@python3 scripts/fold_gate_copies.py $(EQUIV_WORK)/inputs/netlist.v
	@for port in $(EQUIV_REMOVED_PORTS); do \
		perl -0pi -e "s/^(module\s+$(RCP_TOP)\s*\([^;]*?)\b$$port\b\s*,\s*/\$$1/m or s/^(module\s+$(RCP_TOP)\s*\([^;]*?)\s*,\s*$$port\b/\$$1/m or die; \
			s/^(\s*)output(\s+\[[^\]]*\])?\s+$$port\s*;/\$$1wire\$$2 $$port;/m or die" $(EQUIV_WORK)/inputs/netlist.v || \
		{ echo "equivalence: no output $$port in $(EQUIV_CANDIDATE)"; exit 1; }; done

	@libraries=$$(realpath -e $(EQUIV_LIBERTY)) && liberty=$$(printf "'%s', " $$libraries) && \
	sed -e "s|@TOP@|$(RCP_TOP)|" -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@STAGES@|$(EQUIV_BUILD)/synth_stages|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@MEMORY@|$(EQUIV_MEMORY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		$(EQUIV_JOB) > $(EQUIV_WORK)/job.yaml

	@echo "equivalence: $(EQUIV_CANDIDATE) against the RTL"
	@cd $(EQUIV_WORK) && timeout $$(($(EQUIV_BUDGET) + 300)) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	grep -h 'Verdict' $(EQUIV_WORK)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	[ $$status -eq 0 ] || { echo "equivalence: not proved, exit $$status (log in $(EQUIV_WORK))"; exit 1; }

# module-level proofs of mutant survivors, with their broken variants (make mutant-proofs)
MUTANT_EQUIV_WORK := build/mutant_equivalence
MUTANT_EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: mutant-equivalence
mutant-equivalence:
	@tools/mutant_equivalence.sh $(MUTANT_EQUIV_WORK) $(MUTANT_EQUIV_LIBERTY)
