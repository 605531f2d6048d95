# ======================================================================
# spare_gate.mk : netlist runs on the spare-cell layout
# ======================================================================

# Each target runs the rules of gate.mk and eco_gate.mk in a make of its
# own, with its own folder under SPARE_DIR, so that targets given
# together never share a netlist copy.
spare_make = $(MAKE) --no-print-directory $(1) GATE_DIR=$(SPARE_DIR)/$(2) GATE_RUN=$(SPARE_DIR)/$(2)/$(3) \
	GATE_NETLIST=$(4)

# Spare flops are tied off and stand in no scan chain, so the scan count
# leaves them out by name. A fix that stitches a spare flop into a chain
# must take it out of this match, or the count misses it.
SPARE_FLOP_SKIP := _ASAP7_75t_[A-Z]+ +\\?spare_

# Broken copies of the spare netlist, and the lines each must change
SPARE_STITCH        := spare_gate_stitched_flop
SPARE_STITCH_LINES  := 5
SPARE_TIE_CUT       := spare_gate_tie_on_flag
SPARE_TIE_CUT_LINES := 1

.PHONY: spare-gate spare-gate-bad spare-bench-gate spare-bench-gate-bad spare-xcheck spare-xcheck-bad \
        spare-case spare-scan-stitched

# ----------------------------------------------------------------------
# Chain comparison
# ----------------------------------------------------------------------
# Arguments: release 1.2's scan log, the spare netlist's scan log, and
# the table to write. The status is 0 when both logs name the same
# chains with the same length and polarity, 1 when a chain differs, and
# 2 when the release log has no chain line.
define spare_chains
	awk ' \
		/^chain [0-9]+: length [0-9]+, (non-)?inverting,/ { \
			sub(/:/, "", $$2); sub(/,/, "", $$4); sub(/,/, "", $$5); \
			if (FILENAME == ARGV[1]) { release[$$2] = $$4 " " $$5; found++ } else spare[$$2] = $$4 " " $$5; \
			chain[$$2] = 1; if ($$2 + 0 > last) last = $$2 + 0 } \
		END { \
			printf "%-6s %-20s %-20s %s\n", "chain", "release 1.2", "spares", "result"; \
			for (k = 0; k <= last; k++) { \
				if (!(k in chain)) continue; \
				before = (k in release) ? release[k] : "none"; after = (k in spare) ? spare[k] : "none"; \
				same = before == after && before != "none"; \
				printf "%-6d %-20s %-20s %s\n", k, before, after, same ? "same" : "differs"; \
				total++; if (!same) differ++; \
			} \
			if (found == 0) { print "scan chains: no chain line in " ARGV[1]; exit 2 } \
			printf "scan chains: %d of %d differ from release 1.2\n", differ, total; \
			exit (differ > 0) }' $(1) $(2) > $(3); \
	status=$$?; cat $(3)
endef

# Counts of the run folder's netlist copy
spare_scan_count = cd $(1) || exit 1; total=$$(grep -c -E '$(SCAN_FLOP_LINE)' netlist.v); \
	spare=$$(grep -E '$(SCAN_FLOP_LINE)' netlist.v | grep -c -E '$(SPARE_FLOP_SKIP)'); \
	echo "scan flops: $$((total - spare)) counted, $$spare spare flops left out, $$(cat netlist.txt)"

# ----------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------
# Copy of the run folder's netlist by tests/cases/$(SPARE_CASE).sed. A
# script that no longer changes the lines it was written for stops the
# check, because the layout may have renamed them.
spare-case: gate-netlist
	$(call gate_bad_copy,$(SPARE_CASE))
	@lines=$$(diff $(GATE_RUN)/netlist.v $(GATE_RUN)/$(SPARE_CASE).v | grep -c '^>'); \
	test $$lines -eq $(SPARE_CASE_LINES) \
		|| { echo "spare: $(SPARE_CASE).sed changes $$lines lines, not $(SPARE_CASE_LINES)"; exit 1; }

# ----------------------------------------------------------------------
# Scan, BIST, macro clock pulses and SLVT share
# ----------------------------------------------------------------------
# Release 1.2's scan run is repeated beside the spare netlist's runs, and
# every chain must keep its length and polarity.
spare-gate: $(ECO_RELEASE)/patched
	@$(call spare_make,gate-scan,gate,release_1_2,$(ECO_PNR)/final.v)
	@$(call spare_make,gate,gate,spares,$(SPARE_PNR)/final.v) SIM_BENCH="$(ECO_RELEASE_BENCH)" \
		SCAN_FLOP_SKIP='$(SPARE_FLOP_SKIP)'
	@$(call spare_scan_count,$(SPARE_DIR)/gate/spares)
	@$(call spare_chains,$(SPARE_DIR)/gate/release_1_2/scan_shift.log,$(SPARE_DIR)/gate/spares/scan_shift.log,$(SPARE_DIR)/gate/chains.txt); \
	test $$status -eq 0

# One spare flop is stitched into a chain link, so that chain, and no
# other, must differ from release 1.2. The bench itself fails on the flop
# count, because the spare flop is left out of it.
spare-scan-stitched: SPARE_CASE       = $(SPARE_STITCH)
spare-scan-stitched: SPARE_CASE_LINES = $(SPARE_STITCH_LINES)

spare-scan-stitched: spare-case $(GATE_CELLS)
	$(call gate_sim,scan_shift_tb,$(GATE_RUN)/$(SPARE_STITCH).v,$(SPARE_STITCH),$(SCAN_FLOPS),chains hold [0-9]+ flops)

spare-gate-bad:
	@$(call spare_make,gate-scan,gate-bad,release_1_2,$(ECO_PNR)/final.v)
	@$(call spare_make,spare-scan-stitched,gate-bad,spares,$(SPARE_PNR)/final.v) SCAN_FLOP_SKIP='$(SPARE_FLOP_SKIP)'
	@$(call spare_chains,$(SPARE_DIR)/gate-bad/release_1_2/scan_shift.log,$(SPARE_DIR)/gate-bad/spares/$(SPARE_STITCH).log,$(SPARE_DIR)/gate-bad/chains.txt); \
	differ=$$(grep -c ' differs$$' $(SPARE_DIR)/gate-bad/chains.txt); \
	if [ $$status -eq 1 ] && [ $$differ -eq 1 ] && ! grep -q ' none ' $(SPARE_DIR)/gate-bad/chains.txt; then \
		echo "$(SPARE_STITCH): chain comparison fails as it must"; \
	else \
		echo "$(SPARE_STITCH): comparison status $$status, $$differ chains differ, not exactly one"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# The ECO bench's first_* runs and the release bench's latency and
# exchanges runs, as on release 1.2's netlist
spare-bench-gate:
	@$(call spare_make,eco-bench-gate,bench-gate,spares,$(SPARE_PNR)/final.v)

# A flag flop's D pin moved onto a spare island's tie net, a wrong link
# of the kind the spare stage makes, must fail every first_* run.
spare-bench-gate-bad:
	@$(call spare_make,spare-case,bench-gate-bad,spares,$(SPARE_PNR)/final.v) \
		SPARE_CASE=$(SPARE_TIE_CUT) SPARE_CASE_LINES=$(SPARE_TIE_CUT_LINES)
	@$(call spare_make,eco-bench-gate-base,bench-gate-bad,$(SPARE_TIE_CUT),$(SPARE_DIR)/bench-gate-bad/spares/$(SPARE_TIE_CUT).v)

# ----------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------
# The four-state reset run and its copy without the outlier count reset,
# as on release 1.2's netlist
spare-xcheck:
	@$(call spare_make,eco-xcheck,xcheck,spares,$(SPARE_PNR)/final.v)

spare-xcheck-bad:
	@$(call spare_make,eco-xcheck-bad,xcheck-bad,spares,$(SPARE_PNR)/final.v)
