# ======================================================================
# checks.mk : netlist, layout and drop checks of the compact derivative
# ======================================================================
# The checks read the derivative's layout as it stands and never rebuild
# it. Each names the file and date that it read. The sign-off run that
# gives the power report and the extraction is CP_CHECK_SIGNOFF, the
# derivative's own run unless another run of the same layout is named.
# The floorplan check and the clock census run the router and stand in
# tools/compact_pnr.mk.

CP_OWN ?= compact-layout-check compact-gate compact-xcheck compact-spare-census compact-clock-census \
          compact-hold-map compact-ir-maps compact-ir-windows compact-spare-reach

CP_FINAL_NETLIST  := $(CP_SPARE_PNR)/final.v
CP_BASE_NETLIST   := $(CP_PNR)/final.v
CP_PLACED_DB      := $(CP_PNR)/5_placed.odb
CP_CHECK_SIGNOFF  ?= $(CP_SIGNOFF)
CP_RESET_BENCH    := $(CP_SRC)/tb/reset_state_tb.sv

# The copies of tests/gate where the derivative's patches make them, the
# repository's benches otherwise
CP_GATE_TESTS      = $(if $(wildcard $(CP_SRC)/tests/gate/scan_shift_tb.sv),$(CP_SRC)/tests/gate,tests/gate)

cp_date = $$(date -u -r $(1) '+%Y-%m-%d %H:%M:%S UTC')

.PHONY: compact-bench-files compact-gate compact-gate-bad compact-xcheck compact-xcheck-bad compact-spare-census \
        compact-spare-census-bad compact-hold-map compact-ir-maps compact-ir-maps-bad compact-ir-windows \
        compact-ir-windows-bad compact-spare-reach

# ----------------------------------------------------------------------
# Benches and sign-off run
# ----------------------------------------------------------------------
# The bench copies are made by compact-patch and only read here. Every
# bench that instantiates the design must name the top module of the
# derivative's final netlist.
CP_DUT_BENCHES = $(CP_SRC)/tb/exchange_analytics_tb.sv $(CP_RESET_BENCH) $(CP_GATE_TESTS)/scan_shift_tb.sv \
                 $(CP_GATE_TESTS)/bist_tb.sv

# Arguments: benches, netlist
define cp_dut_benches
	module=$$(sed -n 's/^module \([^ (]*\).*/\1/p' $(2) | head -n 1); \
	test -n "$$module" || { echo "compact: no module in $(2)"; exit 1; }; \
	for file in $(1); do \
		test -f $$file || { echo "compact: no bench $$file, run make compact-patch first"; exit 1; }; \
		dut=$$(sed -n 's/^ *\([A-Za-z0-9_]*\) *dut *(.*/\1/p' $$file); \
		test "$$dut" = "$$module" \
			|| { echo "compact: $$file instantiates $${dut:-no dut}, the top module of $(2) is $$module"; exit 1; }; \
	done
endef

compact-bench-files:
	@for file in $(CP_BENCH); do \
		test -f $$file || { echo "compact: no bench $$file, run make compact-patch first"; exit 1; }; \
	done
	@$(call cp_dut_benches,$(CP_DUT_BENCHES),$(CP_FINAL_NETLIST))

# Argument: sign-off run folder. Its report must list the derivative's
# final DEF at the hash that it has now.
define cp_signed_layout
	current=$$(sha256sum $(CP_DEF) 2>/dev/null | cut -d ' ' -f 1); \
	read=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
		$(1)/report.json $(CP_DEF) 2>/dev/null); \
	test -n "$$current" && test "$$read" = "$$current" \
		|| { echo "compact: $(1) holds no sign-off of $(CP_DEF) ($${current:-no file})"; exit 1; }
endef

# ----------------------------------------------------------------------
# Scan, BIST, macro clock pulses and SLVT share
# ----------------------------------------------------------------------
# The runs of gate.mk on the derivative's final netlist at the 873 MHz
# period, with the bench copies. Spare flops are tied off and stand in
# no chain, so the scan count leaves them out by name, and the eight
# chains must be those of the layout before the spares were placed.
CP_GATE_DIR := $(CP_DIR)/gate
cp_gate_make = $(MAKE) --no-print-directory $(1) GATE_DIR=$(CP_GATE_DIR) GATE_RUN=$(CP_GATE_DIR)/$(2) \
	GATE_NETLIST=$(3) GATE_TESTS=$(CP_GATE_TESTS) SIM_BENCH="$(CP_BENCH)" SCAN_FLOP_SKIP='$(SPARE_FLOP_SKIP)'

compact-gate: compact-bench-files
	@rm -rf $(CP_GATE_DIR)/layout $(CP_GATE_DIR)/spares $(CP_GATE_DIR)/chains.txt
	@echo "compact-gate: clk $(SIM_PERIOD) ns, benches of $(CP_SRC)/tb and $(CP_GATE_TESTS)"
	@status=0; \
	$(call cp_gate_make,gate-scan,layout,$(CP_BASE_NETLIST)) || status=1; \
	$(call cp_gate_make,gate-scan gate-bist gate-pulses slvt-share,spares,$(CP_FINAL_NETLIST)) -k || status=1; \
	( $(call spare_scan_count,$(CP_GATE_DIR)/spares) ) || status=1; \
	( $(call g1_chains,$(CP_GATE_DIR)/layout/scan_shift.log,$(CP_GATE_DIR)/spares/scan_shift.log,$(CP_GATE_DIR)/chains.txt); \
		exit $$status ) || status=1; \
	exit $$status

# The broken netlist copies of gate.mk, each of which must fail with its
# own error, and the chain table with chain 3 one flop longer, which
# must fail on that chain alone.
compact-gate-bad: compact-bench-files
	@rm -rf $(CP_GATE_DIR)/bad && mkdir -p $(CP_GATE_DIR)/bad
	@status=0; \
	$(call cp_gate_make,gate-bad,bad,$(CP_FINAL_NETLIST)) -k || status=1; \
	for log in $(CP_GATE_DIR)/layout/scan_shift.log $(CP_GATE_DIR)/spares/scan_shift.log; do \
		test -f $$log || { echo "compact-gate-bad: no $$log, run make compact-gate first"; exit 1; }; \
	done; \
	awk '/^chain 3: length [0-9]+,/ { sub(/length [0-9]+/, "length " ($$4 + 1)) } { print }' \
		$(CP_GATE_DIR)/spares/scan_shift.log > $(CP_GATE_DIR)/bad/scan_chain3_longer.log; \
	( $(call g1_chains,$(CP_GATE_DIR)/layout/scan_shift.log,$(CP_GATE_DIR)/bad/scan_chain3_longer.log,$(CP_GATE_DIR)/bad/chains.txt); \
		if [ $$status -eq 1 ] && [ "$$(grep -c ' differs$$' $(CP_GATE_DIR)/bad/chains.txt)" = 1 ] \
			&& grep -q '^3 .* differs$$' $(CP_GATE_DIR)/bad/chains.txt; then \
			echo "scan_chain3_longer: chain comparison fails on chain 3 as it must"; \
		else \
			echo "scan_chain3_longer: comparison status $$status, not a failure on chain 3 alone"; exit 1; \
		fi ) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------
# The four-state reset run of eco_gate.mk on the final netlist, with the
# reset bench copy.
CP_XCHECK_DIR := $(CP_DIR)/xcheck

CP_XCHECK_CUT := compact_xcheck_head_valid_loop

compact-xcheck: compact-bench-files
	@$(MAKE) --no-print-directory eco-xcheck GATE_DIR=$(CP_XCHECK_DIR) GATE_RUN=$(CP_XCHECK_DIR)/spares \
		GATE_NETLIST=$(CP_FINAL_NETLIST) XCHECK_BENCH=$(CP_RESET_BENCH)

# The outlier queue's head valid flop keeps its unknown start state in a
# copy of the netlist, which must fail, and a copy of the reset bench
# that instantiates a module of another name must be refused.
compact-xcheck-bad: compact-bench-files
	@status=0; \
	$(MAKE) --no-print-directory eco-xcheck-bad GATE_DIR=$(CP_XCHECK_DIR) GATE_RUN=$(CP_XCHECK_DIR)/bad \
		GATE_NETLIST=$(CP_FINAL_NETLIST) XCHECK_BENCH=$(CP_RESET_BENCH) ECO_XCHECK_CUT=$(CP_XCHECK_CUT) \
		ECO_XCHECK_CUT_LINES=1 || status=1; \
	copy=$(CP_XCHECK_DIR)/bad/reset_state_tb.sv; output=$(CP_XCHECK_DIR)/bad/bench_other_module.txt; \
	sed 's/^\( *[A-Za-z0-9_]*\)\( *dut *(\)/\1_other\2/' $(CP_RESET_BENCH) > $$copy || exit 1; \
	if cmp -s $(CP_RESET_BENCH) $$copy; then \
		echo "compact-xcheck-bad: the bench copy names the same module"; status=1; \
	elif ( $(call cp_dut_benches,$$copy,$(CP_FINAL_NETLIST)) ) > $$output 2>&1; then \
		echo "compact-xcheck-bad: $$copy was accepted"; status=1; \
	elif grep -q "^compact: $$copy instantiates [A-Za-z0-9_]*_other, the top module of " $$output; then \
		echo "compact-xcheck-bad: a bench of another module refused: $$(cat $$output)"; \
	else \
		echo "compact-xcheck-bad: a bench of another module refused for another cause:"; cat $$output; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Spare census and hold buffer picture
# ----------------------------------------------------------------------
# Release 1.3's census on the derivative's final DEF. Its islands are 16
# in the centre grid, one by each of four units, two in each of the
# twelve channels and two at the east end. Every cell must lie within
# release 1.3's 30 um of an island, and every logic cell within the
# 27.05 um of the 873 MHz layout.
CP_SPARE_CENSUS      := $(CP_DIR)/spare-census
CP_SPARE_ISLANDS     := 46
CP_SPARE_LOGIC_REACH := 27.05
CP_REMOVED_ISLAND    := c11

# Arguments: logic limit and limit of every cell in um, the derivative's
# when empty
cp_spare_census = $(PYTHON) flow/spare_census.py --lef $(SPARE_LEF) --islands $(CP_SPARE_ISLANDS) \
	--limit $(or $(2),$(SPARE_REACH)) --logic-limit $(or $(1),$(CP_SPARE_LOGIC_REACH)) --def

compact-spare-census:
	@mkdir -p $(CP_SPARE_CENSUS)
	@echo "spare census of $(CP_DEF) of $(call cp_date,$(CP_DEF))"
	@$(call cp_spare_census) $(CP_DEF) > $(CP_SPARE_CENSUS)/spare_census.rpt 2>&1; status=$$?; \
		cat $(CP_SPARE_CENSUS)/spare_census.rpt; exit $$status

# Release 1.3's damaged copies, then a copy without the corner island of
# the centre grid, which must fail the count, and the layout itself
# against a logic limit of 20 um. Each case lifts the distance limits
# that it does not test, so that it fails on its own item even on a
# layout that misses one of them.
compact-spare-census-bad:
	@status=0; \
	$(MAKE) --no-print-directory spare-census-bad SPARE_DEF=$(CP_DEF) SPARE_CENSUS=$(CP_SPARE_CENSUS) \
		SPARE_ISLANDS=$(CP_SPARE_ISLANDS) || status=1; \
	copy=$(CP_SPARE_CENSUS)/bad/island_removed.def; output=$(CP_SPARE_CENSUS)/bad/island_removed.txt; \
	$(PYTHON) tests/cases/spare_island_removed.py --def $(CP_DEF) --island $(CP_REMOVED_ISLAND) --out $$copy || exit 1; \
	if $(call cp_spare_census,1000,1000) $$copy > $$output 2>&1; then \
		echo "compact-spare-census-bad: island $(CP_REMOVED_ISLAND) removed was accepted"; status=1; \
	elif [ "$$(grep -c '^FAIL' $$output)" = 1 ] \
		&& grep -q "^      $$(( $(CP_SPARE_ISLANDS) - 1 )) islands, $(CP_SPARE_ISLANDS) expected$$" $$output; then \
		echo "compact-spare-census-bad: island $(CP_REMOVED_ISLAND) removed refused: $$(grep -m 1 ' islands, [0-9]* expected' $$output | sed 's/^ *//')"; \
	else \
		echo "compact-spare-census-bad: island $(CP_REMOVED_ISLAND) removed refused for another cause:"; \
		grep -E '^FAIL|^      |^spare_census:' $$output; status=1; \
	fi; \
	rm -f $$copy; \
	output=$(CP_SPARE_CENSUS)/bad/logic_limit_20.txt; \
	if $(call cp_spare_census,20,1000) $(CP_DEF) > $$output 2>&1; then \
		echo "compact-spare-census-bad: a logic limit of 20 um was met"; status=1; \
	elif [ "$$(grep -c '^FAIL' $$output)" = 1 ] && grep -q "over the logic limit of 20 um$$" $$output \
		&& ! grep -q "cells are more than" $$output; then \
		echo "compact-spare-census-bad: logic_limit_20 refused: $$(grep -m 1 'over the logic limit' $$output | sed 's/^ *//')"; \
	else \
		echo "compact-spare-census-bad: logic_limit_20 refused for another cause:"; \
		grep -E '^FAIL|^      |^spare_census:' $$output; status=1; \
	fi; \
	exit $$status

CP_HOLD_MAP := $(CP_DIR)/hold-map/hold_map.png

compact-hold-map:
	@mkdir -p $(dir $(CP_HOLD_MAP))
	@echo "hold buffers of $(CP_DEF) of $(call cp_date,$(CP_DEF))"
	@$(MAKE) --no-print-directory hold-map FINAL_DEF=$(CP_DEF) HOLD_MAP=$(CP_HOLD_MAP)

# ----------------------------------------------------------------------
# Clock census limits
# ----------------------------------------------------------------------
# The census itself runs in tools/compact_pnr.mk. Its reports must
# hold the clk spread at registers and SRAMs under 150 ps at both
# corners and the hold cells to 1,421: every hold buffer, and every port
# buffer that hold repair made a delay cell, which the netlist shows.
# The netlist and the census must count the same hold buffers.
CP_HOLD_CELLS       := 1421
CP_CLOCK_SPREAD_PS  := 150

define CP_CLOCK_PROGRAM
import re, sys

slow, fast, netlist = sys.argv[1:4]
hold_limit, spread_limit = int(sys.argv[4]), float(sys.argv[5])
rows, problems = [], []

for corner, file in (("SS", slow), ("FF", fast)):
    lines = [line.split() for line in open(file) if line.startswith("clk registers and macros ")]
    if len(lines) != 1:
        problems.append(f"{file}: {len(lines)} lines 'clk registers and macros', one expected")
        continue
    spread = float(lines[0][-1])
    rows.append((f"clk spread, registers and SRAMs, {corner}", f"{spread:.1f} ps", f"< {spread_limit:g} ps",
                 spread < spread_limit))

counts = re.findall(r"^hold buffers: (\d+)$$", open(fast).read(), re.M)
if len(counts) != 1:
    problems.append(f"{fast}: {len(counts)} lines 'hold buffers', one expected")

named, delay = 0, {}
for line in open(netlist):
    match = re.match(r"\s*(\S+)_ASAP7_75t_[A-Z]+\s+(\S+)\s*\(", line)
    if not match:
        continue
    master, name = match.groups()
    if re.fullmatch(r"hold\d+", name):
        named += 1
    elif master.startswith("HB") and not name.startswith("spare_"):
        kind = re.sub(r"\d+$$", "", name)
        delay[kind] = delay.get(kind, 0) + 1

if len(counts) == 1:
    buffers = int(counts[0])
    if named != buffers:
        problems.append(f"{netlist} holds {named} hold buffers, the census {buffers}: not one layout")
    total = buffers + sum(delay.values())
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(delay.items()))
    rows.append(("hold cells", f"{total:,}", f"<= {hold_limit:,}", total <= hold_limit))
    print(f"hold cells: {buffers:,} hold buffers and {sum(delay.values())} port buffers made delay cells ({kinds})")

print(f"{'figure':<36} {'value':>10} {'limit':>10}  result")
for label, value, limit, met in rows:
    print(f"{label:<36} {value:>10} {limit:>10}  {'ok' if met else 'FAIL'}")
for problem in problems:
    print(f"FAIL {problem}")
missed = sum(not row[3] for row in rows) + len(problems)
print(f"clock census: {missed} of {len(rows) + len(problems)} limits missed")
sys.exit(1 if missed else 0)
endef
export CP_CLOCK_PROGRAM

# Arguments: slow report, fast report, netlist, and the hold cell and
# spread limits, the derivative's when empty
cp_clock_limits = $(PYTHON) -c "$$CP_CLOCK_PROGRAM" $(1) $(2) $(3) $(or $(4),$(CP_HOLD_CELLS)) \
	$(or $(5),$(CP_CLOCK_SPREAD_PS))

# ----------------------------------------------------------------------
# Drop maps at the stated load
# ----------------------------------------------------------------------
# Sign-off's workload power of the derivative's final layout, its cells
# times 1.25 and 2.5 mW a macro, against 3% of the supply, fed at the
# derivative's own bump points. The power report must come from a
# sign-off run of this layout.
CP_IR_DIR := $(CP_DIR)/ir

compact-ir-maps:
	@mkdir -p $(CP_IR_DIR)
	@( echo "layout $(CP_DEF) of $(call cp_date,$(CP_DEF))"; \
		$(call cp_signed_layout,$(CP_CHECK_SIGNOFF)); \
		echo "power report $(CP_CHECK_SIGNOFF)/power/instances.tsv of $(call cp_date,$(CP_CHECK_SIGNOFF)/power/instances.tsv)"; \
		echo "stated load: cells x $(IR_CELL_SCALE), $(IR_MACRO_MW) mW a macro, limit $(IR_LIMIT_PCT)%, bumps $(CP_BUMPS)"; \
		$(MAKE) --no-print-directory ir-maps IR_DIR=$(CP_IR_DIR) IR_LAYOUT=$(CP_DEF) \
			IR_POWER=$(CP_CHECK_SIGNOFF)/power/instances.tsv IR_SOURCES=$(CP_BUMPS) \
	) > $(CP_IR_DIR)/compact_ir_maps.log 2>&1; status=$$?; cat $(CP_IR_DIR)/compact_ir_maps.log; exit $$status

# Release 1.4's sign-off read another layout, so its power must be
# refused before any drop is drawn, and the drop step itself, given that
# power with the derivative's layout, must stop on the instances.
CP_OTHER_POWER  = $(FIX_SIGNOFF)/power/instances.tsv

compact-ir-maps-bad:
	@rm -rf $(CP_IR_DIR)/bad && mkdir -p $(CP_IR_DIR)/bad
	@output=$(CP_IR_DIR)/bad/other_signoff.txt; \
	if ( $(call cp_signed_layout,$(FIX_SIGNOFF)) ) > $$output 2>&1; then \
		echo "compact-ir-maps-bad: $(FIX_SIGNOFF) was accepted"; exit 1; \
	elif grep -q "^compact: $(FIX_SIGNOFF) holds no sign-off of $(CP_DEF) " $$output; then \
		echo "compact-ir-maps-bad: $(FIX_SIGNOFF) refused: $$(cat $$output)"; \
	else \
		echo "compact-ir-maps-bad: $(FIX_SIGNOFF) refused for another cause:"; cat $$output; exit 1; \
	fi
	@folder=$(CP_IR_DIR)/bad/other_power; output=$(CP_IR_DIR)/bad/other_power.txt; \
	if $(MAKE) --no-print-directory ir-maps IR_DIR=$$folder IR_LAYOUT=$(CP_DEF) IR_POWER=$(CP_OTHER_POWER) \
		IR_SOURCES=$(CP_BUMPS) > $$output 2>&1; then \
		echo "compact-ir-maps-bad: $(CP_OTHER_POWER) was drawn on $(CP_DEF)"; exit 1; \
	elif grep -q -E "$(CP_OTHER_POWER): (no power for instance|.* is .*, the layout has|[0-9]+ instances are not in the layout)" \
		$$folder/ir_maps.log && [ ! -f $$folder/ir_summary.txt ]; then \
		echo "compact-ir-maps-bad: $(CP_OTHER_POWER) on $(CP_DEF) refused:"; \
		grep -m 1 -o -E '$(CP_OTHER_POWER): .*' $$folder/ir_maps.log; \
	else \
		echo "compact-ir-maps-bad: $(CP_OTHER_POWER) on $(CP_DEF) failed for another cause:"; tail -n 5 $$output; exit 1; \
	fi

# ----------------------------------------------------------------------
# Clear and BIST windows
# ----------------------------------------------------------------------
# The windows of gate.mk and ir.mk on the derivative's final netlist and
# layout, at 2.0 mW a macro against 2.4%, fed at its own bump points.
CP_WINDOW_DIR  := $(CP_DIR)/windows
CP_WINDOW_VARS  = WINDOW_LAYOUT_DIR=$(CP_SPARE_PNR) WINDOW_DIR=$(CP_WINDOW_DIR) WINDOW_SIGNOFF=$(CP_CHECK_SIGNOFF) \
                  GATE_DIR=$(CP_WINDOW_DIR) SIM_BENCH="$(CP_BENCH)" IR_SOURCES=$(CP_BUMPS)

# Each window copies the netlist again, so a layout rewritten during
# the run would mix two layouts, and the run then fails.
compact-ir-windows: compact-bench-files
	@mkdir -p $(CP_WINDOW_DIR)
	@( echo "windows of $(CP_DEF) of $(call cp_date,$(CP_DEF)), clk $(SIM_PERIOD) ns, $(WINDOW_MACRO_MW) mW a macro"; \
		before=$$(cat $(CP_DEF) $(CP_FINAL_NETLIST) | sha256sum); \
		$(MAKE) --no-print-directory ir-windows $(CP_WINDOW_VARS); status=$$?; \
		for window in $(WINDOWS); do \
			echo "window $$window ran at clk $$(sed -n "s/^FIGURE window_$${window}_period_ns //p" \
				$(CP_WINDOW_DIR)/$$window/window.txt 2>/dev/null) ns"; \
			awk -v window=$$window -v limit=$(WINDOW_LIMIT_PCT) '$$2 == "drop" { sub(/%$$/, "", $$5); \
				printf "window %s: %s drop %.2f%% of %.1f%%, %.2f%% left\n", window, $$1, $$5, limit, limit - $$5 }' \
				$(CP_WINDOW_DIR)/$$window/ir/ir_summary.txt 2>/dev/null; \
		done; \
		if [ "$$(cat $(CP_DEF) $(CP_FINAL_NETLIST) | sha256sum)" != "$$before" ]; then \
			echo "compact-ir-windows: $(CP_DEF) or $(CP_FINAL_NETLIST) was rewritten during the run"; status=1; \
		fi; \
		exit $$status \
	) > $(CP_WINDOW_DIR)/compact_ir_windows.log 2>&1; status=$$?; cat $(CP_WINDOW_DIR)/compact_ir_windows.log; exit $$status

compact-ir-windows-bad: compact-bench-files
	@$(MAKE) --no-print-directory ir-windows-bad $(CP_WINDOW_VARS)

# ----------------------------------------------------------------------
# Spare reach
# ----------------------------------------------------------------------
# The slack-limit table of a spare fix on the derivative's final layout,
# with the cones whose slack is below a spare gate's cost at 10 um. The
# final DEF is named old, so that the inner make never rebuilds it.
compact-spare-reach:
	@test -f $(CP_DEF) || { echo "compact-spare-reach: no layout $(CP_DEF)"; exit 1; }
	@echo "spare reach on $(CP_DEF) of $(call cp_date,$(CP_DEF))"
	@$(MAKE) --no-print-directory -o $(CP_DEF) $(CP_SPARE_VARS) SPARE_SIGNOFF=$(CP_CHECK_SIGNOFF) spare-reach
