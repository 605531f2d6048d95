# ======================================================================
# eco_gate.mk : reset and bench runs on the ECO netlist
# ======================================================================

# This file is read before gate.mk and sim.mk, so their variables are
# used only in recipes and in deferred assignments, and prerequisites
# name their targets (gate-netlist, gate-cells) instead.

# The runs take the ECO layout's netlist unless GATE_NETLIST is given on
# the command line. Each netlist gets a run folder named after its path.
ECO_GATE_DIR      ?= $(ECO_DIR)/gate-sim
ECO_GATE_RUN       = $(ECO_GATE_DIR)/$(subst /,-,$(patsubst $(BUILD)/%,%,$(basename $(GATE_NETLIST))))

# Release bench runs, and the copy without the outlier count reset
ECO_GATE_RELEASE_RUNS := latency exchanges
ECO_XCHECK_CUT        := outlier_count_reset_cut
ECO_XCHECK_CUT_LINES  := 3

.PHONY: eco-xcheck eco-xcheck-bad eco-bench-gate eco-bench-gate-base

eco-xcheck eco-xcheck-bad eco-bench-gate: GATE_NETLIST = $(ECO_PNR)/final.v
eco-xcheck eco-xcheck-bad eco-bench-gate eco-bench-gate-base: GATE_RUN = $(ECO_GATE_RUN)

# ----------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------
# Arguments: bench files, top, netlist, run name, plusargs, and for a run
# that must fail the error it must fail with. A run passes when it exits
# 0 and its last line is BENCH PASS. A run that must fail has to reach
# its end and report that error, so that a crash is never taken for the
# failure. The run name may be a shell variable of a loop.
eco_gate_sim = ( cd $(GATE_RUN) && start=$$(date +%s); \
	$(GATE_SIM) $(abspath $(1) $(3) $(GATE_CELLS) $(GATE_MEMORY)) --top $(2) $(5) \
		> $(4).log 2> $(4).warnings; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(FIGURE|NOTE|ERROR)' $(4).log | head -30; \
	last=$$(tail -n 1 $(4).log); \
	echo "$(4): $$last, exit $$status, $$seconds s, $(notdir $(3)) from $$(cat netlist.txt)"; \
	if [ -z "$(6)" ]; then \
		test $$status -eq 0 && test "$$last" = "BENCH PASS"; \
	else \
		case "$$last" in "BENCH FAIL ("*) ;; *) echo "$(4): did not run to its end"; exit 1;; esac; \
		grep -q -E "$(6)" $(4).log || { echo "$(4): failed, but not with '$(6)'"; exit 1; }; \
		echo "$(4): fails as it must"; \
	fi )

# ----------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------
# No control output may be unknown once the resets have acted, with
# every flop of the netlist starting unknown.
eco-xcheck: gate-netlist gate-cells
	@$(call eco_gate_sim,$(XCHECK_BENCH),reset_state_tb,$(GATE_RUN)/netlist.v,reset_state,,)

# The store count of the outlier queue keeps no reset in this copy.
eco-xcheck-bad: gate-netlist gate-cells
	$(call gate_bad_copy,$(ECO_XCHECK_CUT))
	@lines=$$(diff $(GATE_RUN)/netlist.v $(GATE_RUN)/$(ECO_XCHECK_CUT).v | grep -c '^>'); \
	test $$lines -eq $(ECO_XCHECK_CUT_LINES) \
		|| { echo "eco-xcheck-bad: $(ECO_XCHECK_CUT).sed changes $$lines lines, not $(ECO_XCHECK_CUT_LINES)"; exit 1; }
	@$(call eco_gate_sim,$(XCHECK_BENCH),reset_state_tb,$(GATE_RUN)/$(ECO_XCHECK_CUT).v,$(ECO_XCHECK_CUT),,^ERROR.*outlier_valid x)

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# The first_* runs of the ECO bench (ECO_RUNS), and
# the release bench's latency and exchanges runs. Every run goes even
# when an earlier one failed.
eco-bench-gate: $(ECO_SRC)/patched $(ECO_RELEASE)/patched gate-netlist gate-cells
	@runs="$(filter first_%,$(ECO_RUNS))"; \
	test -n "$$runs" || { echo "eco-bench-gate: eco/design.json names no first_* run in ECO_RUNS"; exit 1; }; \
	set -- $$runs $(ECO_GATE_RELEASE_RUNS); total=$$#; failed=0; \
	for run in $$runs; do \
		$(call eco_gate_sim,$(ECO_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,$$run,+test=$$run +period_ns=$(SIM_PERIOD),) \
			|| failed=$$((failed + 1)); \
	done; \
	for run in $(ECO_GATE_RELEASE_RUNS); do \
		$(call eco_gate_sim,$(ECO_RELEASE_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,release_$$run,+test=$$run +period_ns=$(SIM_PERIOD),) \
			|| failed=$$((failed + 1)); \
	done; \
	echo "eco-bench-gate: $$failed of $$total runs failed"; \
	test $$failed -eq 0

# Release 1.1's netlist reads 0x005 as 0 and never sets bit 48, so every
# first_* run of the ECO bench must fail on it with errors of its own.
eco-bench-gate-base: GATE_NETLIST = $(PNR_DIR)/final.v

eco-bench-gate-base: $(ECO_SRC)/patched gate-netlist gate-cells
	@runs="$(filter first_%,$(ECO_RUNS))"; \
	test -n "$$runs" || { echo "eco-bench-gate-base: eco/design.json names no first_* run in ECO_RUNS"; exit 1; }; \
	set -- $$runs; total=$$#; wrong=0; \
	for run in $$runs; do \
		$(call eco_gate_sim,$(ECO_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,$$run,+test=$$run +period_ns=$(SIM_PERIOD),^ERROR \[$$run\]) \
			|| wrong=$$((wrong + 1)); \
	done; \
	echo "eco-bench-gate-base: $$wrong of $$total runs did not fail as they must"; \
	test $$wrong -eq 0
