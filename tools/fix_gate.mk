# ======================================================================
# fix_gate.mk : netlist runs on the metal-only fix
# ======================================================================

# Each target runs the rules of gate.mk and eco_gate.mk in a make of its
# own, with its own folder under FIX_DIR, as spare_gate.mk does. This
# file is read before gate.mk and route_fix.mk, so their variables are
# used only in recipes and deferred assignments.
FIX_NETLIST ?= $(FIX_PNR)/final.v
fix_make     = $(MAKE) --no-print-directory $(1) GATE_DIR=$(FIX_DIR)/$(2) GATE_RUN=$(FIX_DIR)/$(2)/$(3) \
	GATE_NETLIST=$(4)

# Spare flops of the fix list, and the chain link they are stitched into
FIX_FLOPS         = $(shell awk '$$1 == "cell" && $$3 == "SDF" { print $$2 }' $(FIX_LIST))
FIX_FLOP_COUNT   := 2
FIX_CHAIN_BEFORE := u_reg_file.first_response_threshold[28]
FIX_CHAIN_AFTER  := u_reg_file.outlier_threshold[23]

# The used spare flops stand in a chain and are counted. Every other
# spare flop is still tied off and left out, as on release 1.3.
fix_empty        :=
fix_space        := $(fix_empty) $(fix_empty)
FIX_FLOP_MATCH    = _ASAP7_75t_[A-Z]+ +\\?($(subst $(fix_space),|,$(strip $(FIX_FLOPS))))[[:space:]]
FIX_SCAN_FLOPS    = +scan_flops=$$(( $$(grep -c -E '$(SCAN_FLOP_LINE)' netlist.v) \
	- $$(grep -E '$(SCAN_FLOP_LINE)' netlist.v | grep -E '$(SPARE_FLOP_SKIP)' | grep -c -v -E '$(FIX_FLOP_MATCH)') ))

# Broken copies of the fixed netlist, and the lines each must change
FIX_SKIPPED          := fix_gate_enable_skipped
FIX_SKIPPED_LINES    := 1
FIX_TIED             := fix_xcheck_enable_tied
FIX_TIED_ERROR       := ^ERROR enable_state .*spare_c35_sdf1\.QN is 1
FIX_LOOP             := fix_xcheck_enable_loop
FIX_LOOP_ERROR       := ^ERROR enable_state .*spare_c35_sdf1\.QN is x

# Enable runs are the +test= cases that fix/bench.patch adds.
FIX_BENCH_PATCH       := fix/bench.patch
FIX_GATE_ENABLE_RUNS   = $(if $(wildcard $(FIX_BENCH_PATCH)),$(shell sed -n \
	's/^+ *"\([a-z0-9_]*\)": *test_[a-z0-9_]*();.*/\1/p' $(FIX_BENCH_PATCH) | grep -v '^first_response'))
FIX_GATE_RELEASE_RUNS := latency exchanges

.PHONY: fix-gate fix-gate-bad fix-bench-gate fix-bench-gate-base fix-xcheck fix-xcheck-bad \
        fix-case fix-scan fix-scan-skipped fix-bench-runs fix-bench-gate-base-runs fix-enable-state \
        fix-enable-state-bad

# ----------------------------------------------------------------------
# Chain comparison
# ----------------------------------------------------------------------
# Arguments: release 1.3's scan log, the fixed netlist's scan log, and
# the table to write. The status is 0 when exactly one chain is two
# flops longer with its polarity kept and every other chain is as in
# release 1.3, 1 otherwise, and 2 when either log has no chain line.
define fix_chains
	awk ' \
		FNR == 1 { file++ } \
		/^chain [0-9]+: length [0-9]+, (non-)?inverting,/ { \
			sub(/:/, "", $$2); sub(/,/, "", $$4); sub(/,/, "", $$5); \
			if (file == 1) { release_length[$$2] = $$4; release_polarity[$$2] = $$5; found++ } \
			else { fix_length[$$2] = $$4; fix_polarity[$$2] = $$5; fixed++ } \
			chain[$$2] = 1; if ($$2 + 0 > last) last = $$2 + 0 } \
		END { \
			printf "%-6s %-20s %-20s %s\n", "chain", "release 1.3", "release 1.4", "result"; \
			for (k = 0; k <= last; k++) { \
				if (!(k in chain)) continue; \
				before = (k in release_length) ? release_length[k] " " release_polarity[k] : "none"; \
				after = (k in fix_length) ? fix_length[k] " " fix_polarity[k] : "none"; \
				if (before == "none" || after == "none") result = "differs"; \
				else if (before == after) result = "same"; \
				else if (fix_length[k] == release_length[k] + 2 && fix_polarity[k] == release_polarity[k]) \
					result = "two longer"; \
				else result = "differs"; \
				printf "%-6d %-20s %-20s %s\n", k, before, after, result; \
				total++; count[result]++; \
			} \
			if (found == 0 || fixed == 0) { print "scan chains: no chain line in " (found ? ARGV[2] : ARGV[1]); exit 2 } \
			printf "scan chains: %d of %d the same as release 1.3, %d two flops longer, %d differ otherwise\n", \
				count["same"], total, count["two longer"], count["differs"]; \
			exit !(count["two longer"] == 1 && count["same"] == total - 1) }' $(1) $(2) > $(3); \
	status=$$?; cat $(3)
endef

# ----------------------------------------------------------------------
# Scan links of the enable flops
# ----------------------------------------------------------------------
# Arguments: netlist and report. The two flops must follow the chain's
# flop before them in order, feed the flop after them, and share its
# scan enable and clock leaf. Instance names are taken up to their '$'.
define fix_links
	awk -v before='$(FIX_CHAIN_BEFORE)' -v after='$(FIX_CHAIN_AFTER)' -v flops='$(strip $(FIX_FLOPS))' ' \
		BEGIN { count = split(flops, flop, " "); want[before] = 1; want[after] = 1; for (k = 1; k <= count; k++) want[flop[k]] = 1 } \
		/^ *[A-Za-z0-9_]+ +[^ ]+ +\(/ { name = $$2; sub(/^\\/, "", name); sub(/\$$.*/, "", name); \
			if (!(name in want)) name = ""; else if (name in seen) { print "links: " name " is found twice"; twice++ } else seen[name] = 1 } \
		name != "" { line = $$0; \
			while (match(line, /\.[A-Za-z0-9_]+\([^()]*\)/)) { \
				item = substr(line, RSTART + 1, RLENGTH - 2); line = substr(line, RSTART + RLENGTH); \
				open = index(item, "("); net = substr(item, open + 1); gsub(/ /, "", net); \
				pin[name, substr(item, 1, open - 1)] = net } } \
		/\);[[:space:]]*$$/ { name = "" } \
		function link(what, expected, actual) { \
			printf "%-68s %-28s %s\n", what, actual == "" ? "none" : actual, expected != "" && actual == expected ? "ok" : "wrong"; \
			links++; if (expected == "" || actual != expected) wrong++ } \
		END { \
			if (count != $(FIX_FLOP_COUNT)) { print "links: the fix list names " count " spare flops, not $(FIX_FLOP_COUNT)"; exit 1 } \
			for (name in want) if (!(name in seen)) { print "links: no instance " name; exit 1 } \
			printf "%-68s %-28s %s\n", "link", "net", "result"; \
			previous = before; \
			for (k = 1; k <= count; k++) { \
				link(previous " QN -> " flop[k] " SI", pin[previous, "QN"], pin[flop[k], "SI"]); \
				link(flop[k] " SE, as " after, pin[after, "SE"], pin[flop[k], "SE"]); \
				link(flop[k] " CLK, as " before, pin[before, "CLK"], pin[flop[k], "CLK"]); \
				previous = flop[k] } \
			link(previous " QN -> " after " SI", pin[previous, "QN"], pin[after, "SI"]); \
			printf "scan links: %d wrong, %d checked\n", wrong + twice, links; \
			exit (wrong + twice > 0) }' $(1) > $(2); \
	status=$$?; cat $(2)
endef

# Counts of the run folder's netlist copy. The used spare flops are
# matched by name, and both must be scan flops of the netlist.
fix_scan_count = cd $(1) || exit 1; total=$$(grep -c -E '$(SCAN_FLOP_LINE)' netlist.v); \
	spare=$$(grep -E '$(SCAN_FLOP_LINE)' netlist.v | grep -E '$(SPARE_FLOP_SKIP)' | grep -c -v -E '$(FIX_FLOP_MATCH)'); \
	used=$$(grep -E '$(SCAN_FLOP_LINE)' netlist.v | grep -c -E '$(FIX_FLOP_MATCH)'); \
	echo "scan flops: $$((total - spare)) counted, $$used of them used spare flops ($(strip $(FIX_FLOPS))), $$spare spare flops left out, $$(cat netlist.txt)"; \
	test $$used -eq $(FIX_FLOP_COUNT) || { echo "scan flops: $$used used spare flops found, not $(FIX_FLOP_COUNT)"; exit 1; }

# ----------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------
# Copy of the run folder's netlist by tests/cases/$(FIX_CASE).sed. A
# script that no longer changes the lines it was written for stops the
# check, because the layout may have renamed them.
fix-case: gate-netlist
	$(call gate_bad_copy,$(FIX_CASE))
	@lines=$$(diff $(GATE_RUN)/netlist.v $(GATE_RUN)/$(FIX_CASE).v | grep -c '^>'); \
	test $$lines -eq $(FIX_CASE_LINES) \
		|| { echo "fix: $(FIX_CASE).sed changes $$lines lines, not $(FIX_CASE_LINES)"; exit 1; }

# ----------------------------------------------------------------------
# Scan, BIST, macro clock pulses and SLVT share
# ----------------------------------------------------------------------
fix-scan: gate-netlist gate-cells
	$(call gate_sim,scan_shift_tb,$(GATE_RUN)/netlist.v,scan_shift,$(FIX_SCAN_FLOPS))

# Release 1.3's scan run is repeated beside the fixed netlist's runs.
# The folder is emptied first, because the table and links are read
# from its files. Every step runs, and the target fails if any of them
# failed.
fix-gate: $(FIX_RELEASE)/patched
	@rm -rf $(FIX_DIR)/gate
	@status=0; \
	$(call fix_make,gate-scan,gate,release_1_3,$(SPARE_PNR)/final.v) SCAN_FLOP_SKIP='$(SPARE_FLOP_SKIP)' || status=1; \
	$(call fix_make,fix-scan gate-bist gate-pulses slvt-share,gate,fix,$(FIX_NETLIST)) -k \
		SIM_BENCH="$(FIX_RELEASE_BENCH)" || status=1; \
	( $(call fix_scan_count,$(FIX_DIR)/gate/fix) ) || status=1; \
	( $(call fix_links,$(FIX_DIR)/gate/fix/netlist.v,$(FIX_DIR)/gate/links.txt); exit $$status ) || status=1; \
	( $(call fix_chains,$(FIX_DIR)/gate/release_1_3/scan_shift.log,$(FIX_DIR)/gate/fix/scan_shift.log,$(FIX_DIR)/gate/chains.txt); \
		exit $$status ) || status=1; \
	exit $$status

# The second enable flop is left out of the chain, whose link then runs
# from the first straight to the flop after them. That chain must grow by
# one and change its polarity, so the comparison fails on it alone, and
# the links fail at the second flop. The bench itself fails on the flop
# count. Release 1.3's table compared with itself must also fail,
# because no chain grew.
fix-scan-skipped: FIX_CASE       = $(FIX_SKIPPED)
fix-scan-skipped: FIX_CASE_LINES = $(FIX_SKIPPED_LINES)

fix-scan-skipped: fix-case gate-cells
	$(call gate_sim,scan_shift_tb,$(GATE_RUN)/$(FIX_SKIPPED).v,$(FIX_SKIPPED),$(FIX_SCAN_FLOPS),chains hold [0-9]+ flops)

fix-gate-bad:
	@rm -rf $(FIX_DIR)/gate-bad
	@$(call fix_make,gate-scan,gate-bad,release_1_3,$(SPARE_PNR)/final.v) SCAN_FLOP_SKIP='$(SPARE_FLOP_SKIP)'
	@$(call fix_make,fix-scan-skipped,gate-bad,fix,$(FIX_NETLIST))
	@wrong=0; \
	$(call fix_chains,$(FIX_DIR)/gate-bad/release_1_3/scan_shift.log,$(FIX_DIR)/gate-bad/fix/$(FIX_SKIPPED).log,$(FIX_DIR)/gate-bad/chains.txt); \
	differ=$$(grep -c ' differs$$' $(FIX_DIR)/gate-bad/chains.txt); \
	if [ $$status -eq 1 ] && [ $$differ -eq 1 ] && ! grep -q ' none ' $(FIX_DIR)/gate-bad/chains.txt; then \
		echo "$(FIX_SKIPPED): chain comparison fails as it must"; \
	else \
		echo "$(FIX_SKIPPED): comparison status $$status, $$differ chains differ, not exactly one"; wrong=1; \
	fi; \
	$(call fix_links,$(FIX_DIR)/gate-bad/fix/$(FIX_SKIPPED).v,$(FIX_DIR)/gate-bad/links.txt); \
	if [ $$status -eq 1 ] && [ $$(grep -c ' wrong$$' $(FIX_DIR)/gate-bad/links.txt) -eq 1 ] \
		&& grep -q -E '^$(lastword $(FIX_FLOPS)) QN -> .* wrong$$' $(FIX_DIR)/gate-bad/links.txt; then \
		echo "$(FIX_SKIPPED): link check fails at $(lastword $(FIX_FLOPS)) as it must"; \
	else \
		echo "$(FIX_SKIPPED): link check status $$status, not one wrong link after $(lastword $(FIX_FLOPS))"; wrong=1; \
	fi; \
	$(call fix_chains,$(FIX_DIR)/gate-bad/release_1_3/scan_shift.log,$(FIX_DIR)/gate-bad/release_1_3/scan_shift.log,$(FIX_DIR)/gate-bad/chains_unchanged.txt); \
	if [ $$status -eq 1 ] && grep -q ' 0 two flops longer, 0 differ' $(FIX_DIR)/gate-bad/chains_unchanged.txt; then \
		echo "release 1.3 against itself: chain comparison fails as it must"; \
	else \
		echo "release 1.3 against itself: comparison status $$status, not a failure for want of a longer chain"; wrong=1; \
	fi; \
	test $$wrong -eq 0

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# The fix bench's first_* and enable runs, and the release bench's
# latency and exchanges runs. Every run goes even when an earlier one
# failed. Without fix/bench.patch there is no enable run, and the target
# fails after the other runs.
fix-bench-runs: gate-netlist gate-cells
	@first="$(filter first_%,$(ECO_RUNS))"; enable="$(strip $(FIX_GATE_ENABLE_RUNS))"; \
	set -- $$first $$enable $(FIX_GATE_RELEASE_RUNS); total=$$#; failed=0; \
	for run in $$first $$enable; do \
		$(call eco_gate_sim,$(FIX_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,$$run,+test=$$run +period_ns=$(SIM_PERIOD),) \
			|| failed=$$((failed + 1)); \
	done; \
	for run in $(FIX_GATE_RELEASE_RUNS); do \
		$(call eco_gate_sim,$(FIX_RELEASE_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,release_$$run,+test=$$run +period_ns=$(SIM_PERIOD),) \
			|| failed=$$((failed + 1)); \
	done; \
	echo "fix-bench-gate: $$failed of $$total runs failed"; \
	test -n "$$enable" || { echo "fix-bench-gate: no enable run, $(FIX_BENCH_PATCH) $(if $(wildcard $(FIX_BENCH_PATCH)),names none,is missing)"; exit 1; }; \
	test $$failed -eq 0

fix-bench-gate: $(FIX_SRC)/patched $(FIX_RELEASE)/patched
	@$(call fix_make,fix-bench-runs,bench-gate,fix,$(FIX_NETLIST))

# Release 1.3's netlist reads 0x006 as 0 and ignores its writes, so every
# enable run must fail on it with errors of its own.
fix-bench-gate-base-runs: gate-netlist gate-cells
	@runs="$(strip $(FIX_GATE_ENABLE_RUNS))"; \
	test -n "$$runs" || { echo "fix-bench-gate-base: no enable run, $(FIX_BENCH_PATCH) $(if $(wildcard $(FIX_BENCH_PATCH)),names none,is missing)"; exit 1; }; \
	set -- $$runs; total=$$#; wrong=0; \
	for run in $$runs; do \
		$(call eco_gate_sim,$(FIX_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,$$run,+test=$$run +period_ns=$(SIM_PERIOD),^ERROR \[$$run\]) \
			|| wrong=$$((wrong + 1)); \
	done; \
	echo "fix-bench-gate-base: $$wrong of $$total runs did not fail as they must"; \
	test $$wrong -eq 0

fix-bench-gate-base: $(FIX_SRC)/patched
	@$(call fix_make,fix-bench-gate-base-runs,bench-gate-base,release_1_3,$(SPARE_PNR)/final.v)

# ----------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------
# The four-state reset run with tests/gate/enable_state.sv as a second
# top, which reads both enable flops' QN pins. Arguments: netlist, run
# name, and for a run that must fail the error it must fail with. A run
# passes when it exits 0, the bench ends in BENCH PASS and the last line
# is ENABLES PASS.
define fix_reset_sim
	@cd $(GATE_RUN) && start=$$(date +%s); \
	$(GATE_SIM) $(abspath $(XCHECK_BENCH) tests/gate/enable_state.sv $(1) $(GATE_CELLS) $(GATE_MEMORY)) \
		--top reset_state_tb --top enable_state > $(2).log 2> $(2).warnings; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(FIGURE|NOTE|ERROR)' $(2).log | head -30; \
	bench=$$(grep -E '^BENCH (PASS|FAIL)' $(2).log | tail -n 1); \
	last=$$(tail -n 1 $(2).log); \
	echo "$(2): $${bench:-no bench verdict}, $$last, exit $$status, $$seconds s, $(notdir $(1)) from $$(cat netlist.txt)"; \
	if [ -z "$(3)" ]; then \
		test $$status -eq 0 && test "$$bench" = "BENCH PASS" && test "$$last" = "ENABLES PASS"; \
	else \
		case "$$bench/$$last" in "BENCH "*"/ENABLES FAIL: "*" errors") ;; *) echo "$(2): did not run to its end"; exit 1;; esac; \
		grep -q -E '$(3)' $(2).log || { echo "$(2): failed, but not with '$(3)'"; exit 1; }; \
		echo "$(2): fails as it must"; \
	fi
endef

fix-enable-state: gate-netlist gate-cells
	$(call fix_reset_sim,$(GATE_RUN)/netlist.v,reset_state,)

fix-enable-state-bad: fix-case gate-cells
	$(call fix_reset_sim,$(GATE_RUN)/$(FIX_CASE).v,$(FIX_CASE),$(FIX_CASE_ERROR))

fix-xcheck:
	@$(call fix_make,fix-enable-state,xcheck,fix,$(FIX_NETLIST))

# The second enable flop's D pin is tied to its island's tie-low net, so
# it loads 0 on every reset edge, and in the second copy its D pin takes
# its own QN, so it keeps its unknown start state.
fix-xcheck-bad:
	@wrong=0; \
	$(call fix_make,fix-enable-state-bad,xcheck-bad,fix,$(FIX_NETLIST)) FIX_CASE=$(FIX_TIED) FIX_CASE_LINES=1 \
		FIX_CASE_ERROR='$(FIX_TIED_ERROR)' || wrong=$$((wrong + 1)); \
	$(call fix_make,fix-enable-state-bad,xcheck-bad,fix,$(FIX_NETLIST)) FIX_CASE=$(FIX_LOOP) FIX_CASE_LINES=1 \
		FIX_CASE_ERROR='$(FIX_LOOP_ERROR)' || wrong=$$((wrong + 1)); \
	echo "fix-xcheck-bad: $$wrong of 2 copies did not fail as they must"; \
	test $$wrong -eq 0
