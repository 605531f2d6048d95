# ======================================================================
# mutants.mk : mutant designs proved against the RTL with eqcheck
# ======================================================================

EQ_MUTANT_DIR    := $(BUILD)/eq_mutants
EQ_MUTANT_BUDGET := 1200

# Mutants that must prove equal, and those that must not
EQ_MUTANTS       := mutant20_entry_valid mutant25_flow_projection
EQ_MUTANTS_BAD   := mutant22_flow_enable sram_gate_enable_tied

# RTL file that each script of tests/cases/ edits
EQ_MUTANT_FILE.mutant20_entry_valid     := rtl/bank_scheduler.sv
EQ_MUTANT_FILE.mutant25_flow_projection := rtl/bank_schedule.sv
EQ_MUTANT_FILE.mutant22_flow_enable     := rtl/bank_scheduler.sv
EQ_MUTANT_FILE.sram_gate_enable_tied    := rtl/sram_256x128.sv

# Proof unit, where it is smaller than the block
EQ_MUTANT_UNIT_FILES                     := tests/cases/mutant25_issue_unit.sv
EQ_MUTANT_TOP.mutant25_flow_projection     := mutant25_issue_unit
EQ_MUTANT_SOURCES.mutant25_flow_projection := rtl/ea_pkg.sv rtl/clock_gate.sv rtl/bank_schedule.sv rtl/issue_stage.sv \
                                              tests/cases/mutant25_issue_unit.sv
EQ_MUTANT_CLOCKS.mutant25_flow_projection  := ['clk']
EQ_MUTANT_RESET.mutant25_flow_projection   := {rst: 1}

# The block's own, for every other mutant
EQ_BLOCK_CLOCKS  := ['clk', 'reg_clk']
EQ_BLOCK_RESET   := {rst_n: 0, reg_rst_n: 0}

eq_mutant_top     = $(or $(EQ_MUTANT_TOP.$*),$(TOP))
eq_mutant_sources = $(or $(EQ_MUTANT_SOURCES.$*),$(RTL))
eq_mutant_clocks  = $(or $(EQ_MUTANT_CLOCKS.$*),$(EQ_BLOCK_CLOCKS))
eq_mutant_reset   = $(or $(EQ_MUTANT_RESET.$*),$(EQ_BLOCK_RESET))

.PHONY: eq-mutants eq-mutants-bad $(addprefix eq-mutant-,$(EQ_MUTANTS) $(EQ_MUTANTS_BAD))

# Kept between runs, though only pattern rules name them
.SECONDARY: $(foreach mutant,$(EQ_MUTANTS) $(EQ_MUTANTS_BAD), \
              $(addprefix $(EQ_MUTANT_DIR)/$(mutant)/,inputs.sha synth.done eq/job.yaml))

# ----------------------------------------------------------------------
# Mutated sources and their synthesis
# ----------------------------------------------------------------------
# The sources are copied to the mutant's folder and one file is changed
# there. A script that changes nothing stops the run. Synthesis is the
# project's own script, so the stages match those of the real netlist.
# A unit's run allows guesses, because the block's constraints name ports
# that the unit lacks.
$(EQ_MUTANT_DIR)/%/inputs.sha: STAMP_NOTE = $(shell gatesyn --version)
$(EQ_MUTANT_DIR)/%/inputs.sha: tests/cases/%.sed $(RTL) $(EQ_MUTANT_UNIT_FILES) $(FUNC_SDC) tools/synth.tcl \
                               tools/mutants.mk FORCE
	$(content_stamp)

$(EQ_MUTANT_DIR)/%/synth.done: $(EQ_MUTANT_DIR)/%/inputs.sha
	@test -n "$(EQ_MUTANT_FILE.$*)" || { echo "$*: no RTL file named for tests/cases/$*.sed"; exit 1; }
	@rm -rf $(@D)/rtl $(@D)/tests $(@D)/synth && mkdir -p $(@D)/synth
	@cp --parents $(eq_mutant_sources) $(@D)/
	@sed -f tests/cases/$*.sed $(EQ_MUTANT_FILE.$*) > $(@D)/$(EQ_MUTANT_FILE.$*)
	@! cmp -s $(EQ_MUTANT_FILE.$*) $(@D)/$(EQ_MUTANT_FILE.$*) \
		|| { echo "$*: $*.sed changes nothing in $(EQ_MUTANT_FILE.$*)"; exit 1; }
	@diff $(EQ_MUTANT_FILE.$*) $(@D)/$(EQ_MUTANT_FILE.$*) > $(@D)/mutation.diff; \
		echo "$*: $(EQ_MUTANT_FILE.$*) changed, $$(grep -c '^>' $(@D)/mutation.diff) lines in, top $(eq_mutant_top)"
	@$(if $(EQ_MUTANT_TOP.$*),block=$$(sed -n 's/^ *parameter int WRITE_BUFFER_DEPTH = \([0-9]*\).*/\1/p' rtl/$(TOP).sv); \
		unit=$$(sed -n 's/^ *\.WRITE_BUFFER_DEPTH (\([0-9]*\)).*/\1/p' $(lastword $(eq_mutant_sources))); \
		test -n "$$block" && test "$$block" = "$$unit" \
		|| { echo "$*: the unit's depth ($$unit) is not the block's ($$block)"; exit 1; },true)
	@echo "$*: synthesis, log in $(@D)/synth/synth.log"
	@start=$$(date +%s); \
	gatesyn $(if $(EQ_MUTANT_TOP.$*),,--no-guess --allow GUESS-109) tools/synth.tcl $(eq_mutant_top) $(@D)/synth \
		$(FUNC_SDC) $(addprefix $(@D)/,$(eq_mutant_sources)) > $(@D)/synth/synth.log 2>&1 \
		|| { tail -n 30 $(@D)/synth/synth.log; exit 1; }; \
	echo "$*: synthesis $$(( $$(date +%s) - start )) s"
	@grep -E '^Note: \[FLOW-040\]' $(@D)/synth/synth.log
	@touch $@

# ----------------------------------------------------------------------
# Equivalence job
# ----------------------------------------------------------------------
# The reference is the unchanged source and the candidate the mutant's
# netlist, with its synthesis stages as hints. scan_en is held low, since
# a mutant behind a clock gate shows when the gate's test pin rises. The
# resets are named, so the claim starts after reset as the mutant check
# does; from any power-up state the search ran out of budget. They are
# held for three cycles, the shortest reset the interface allows.
$(EQ_MUTANT_DIR)/%/eq/job.yaml: $(EQ_MUTANT_DIR)/%/synth.done tools/eqcheck.yaml tools/mutants.mk
	@echo "equivalence job $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@gatesyn ref --top $(eq_mutant_top) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
		-o $(@D)/in/reference.v --findings $(@D)/in/findings.txt $(eq_mutant_sources) > $(@D)/reference.log 2>&1 \
		|| { cat $(@D)/reference.log; exit 1; }
	@cp -r $(dir $(@D))synth/stages $(@D)/in/stages
	@cp $(dir $(@D))synth/$(eq_mutant_top).synth.v $(@D)/in/netlist.v
	@sed -e "s|@LIBRARIES@|$(EQ_LIST)|" -e "s/'$(TOP)'/'$(eq_mutant_top)'/" \
		-e "s/^clock: .*/clock: $(eq_mutant_clocks)/" \
		-e 's/^budget_wall_s: .*/budget_wall_s: $(EQ_MUTANT_BUDGET)/' tools/eqcheck.yaml > $@
	@echo 'constants: {scan_en: 0}' >> $@
	@echo 'reset: $(eq_mutant_reset)' >> $@
	@echo 'reset_cycles: 3' >> $@
	@echo "trace_vcd: 'difference.vcd'" >> $@

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# Only exit 0 proves a mutant equal. A mutant that must differ has to end
# in exit 1 with a difference, since exit 2 is no answer either way.
define eq_mutant_run
	@cd $(EQ_MUTANT_DIR)/$(1)/eq && cd "$$(pwd -P)" && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E 'Verdict|diagnosis' run.log | tail -n 5; \
	echo "$(1): exit $$status, $$seconds s"; \
	if [ "$(2)" = equal ]; then \
		test $$status -eq 0 || { echo "$(1): not proved equal"; exit 1; }; \
	else \
		test $$status -eq 1 || { echo "$(1): no difference shown"; exit 1; }; \
		echo "$(1): differs as it must"; \
	fi
endef

$(addprefix eq-mutant-,$(EQ_MUTANTS)): eq-mutant-%: $(EQ_MUTANT_DIR)/%/eq/job.yaml
	$(call eq_mutant_run,$*,equal)

$(addprefix eq-mutant-,$(EQ_MUTANTS_BAD)): eq-mutant-%: $(EQ_MUTANT_DIR)/%/eq/job.yaml
	$(call eq_mutant_run,$*,differs)

# Every mutant runs, and the target fails if any of them failed
eq-mutants:
	@failed=0; \
	for mutant in $(EQ_MUTANTS); do \
		$(MAKE) --no-print-directory eq-mutant-$$mutant || { failed=$$((failed + 1)); echo "$$mutant: FAILED"; }; \
	done; \
	echo "eq-mutants: $$failed of $(words $(EQ_MUTANTS)) failed"; \
	test $$failed -eq 0

eq-mutants-bad: $(addprefix eq-mutant-,$(EQ_MUTANTS_BAD))
