# ======================================================================
# checks.mk : netlist, drop and period checks of the 1 GHz grade
# ======================================================================
# The checks read the grade's layout as it stands and never rebuild it.
# Each names the file and date that it read. The sign-off run that gives
# the power report and the extraction is G1_CHECK_SIGNOFF, the grade's
# own run unless another run of the same layout is named.

G1_LIMITS          := signoff/$(TOP)_1g.limits.toml
G1_FINAL_NETLIST   := $(G1_SPARE_PNR)/final.v
G1_BASE_NETLIST    := $(G1_PNR)/final.v
G1_CHECK_SIGNOFF   ?= $(G1_SIGNOFF)
G1_RUN_VARS         = SIM_PERIOD=$(G1_PERIOD_NS) SIM_BENCH="$(G1_BENCH)" FUNC_SDC=$(G1_FUNC_SDC) \
                      SHIFT_SDC=$(G1_SHIFT_SDC)

# The core period of the 873 MHz grade, which the must-fail runs plant
G1_OTHER_PERIOD_NS := 1.145

g1_date = $$(date -u -r $(1) '+%Y-%m-%d %H:%M:%S UTC')

# A make of the 873 MHz grade's rules with the grade's overrides. The
# commands that it will run are written to STEM.cmd first, for the
# period search. A target whose recipe calls make runs such lines even
# under -n, so its steps are listed instead. Arguments: stem, targets
# and variables, and the steps to list when they differ.
g1_make = mkdir -p $(dir $(1)) && $(MAKE) --no-print-directory -n $(or $(3),$(2)) > $(1).cmd 2>&1; \
	$(MAKE) --no-print-directory $(2)

.PHONY: g1-setting g1-setting-bad g1-gate g1-gate-bad g1-xcheck g1-xcheck-bad g1-spare-census \
        g1-spare-census-bad g1-hold-map g1-ir-maps g1-ir-maps-bad g1-ir-windows g1-ir-windows-bad \
        g1-period-search g1-period-search-bad g1-bench-files

# Sources of the grade's benches, which g1-patch makes and these checks
# only read
g1-bench-files:
	@for file in $(G1_BENCH); do \
		test -f $$file || { echo "g1: no bench $$file, run make g1-patch first"; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Grade setting
# ----------------------------------------------------------------------
# The design file's clocks, the constraints' clocks and bounds and the
# locked limits' clocks, bound and macro power must equal the setting.
# Shift clocks are not part of it, so the shift constraints' clocks are
# held to the limits' shift period. Times in the constraints are in ps.
define G1_SETTING_PROGRAM
import json, os, re, sys, tomllib

period, register, macro = (float(os.environ[name]) for name in ("G1_PERIOD_NS", "G1_REG_PERIOD_NS", "G1_MACRO_MW"))
design_file, func_file, shift_file, limits_file = sys.argv[1:5]
rows, problems = [], []

def check(file, item, value, wanted):
    same = isinstance(value, (int, float)) and abs(value - wanted) <= 1e-6 * wanted
    rows.append((file, item, "none" if value is None else f"{value:g}", f"{wanted:g}", "ok" if same else "FAIL"))

def read_sdc(file):
    clocks, bounds = {}, []
    for number, line in enumerate(open(file), 1):
        text = line.strip()
        if text.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", text)
            value = re.search(r"-period\s+([0-9.]+)\s", text)
            if not (name and value):
                problems.append(f"{file}:{number}: unparsed create_clock")
                continue
            clocks[name.group(1)] = float(value.group(1)) / 1000
        elif text.startswith("set_max_delay"):
            value = re.match(r"set_max_delay\s+([0-9.]+)\s", text)
            if not value:
                problems.append(f"{file}:{number}: unparsed set_max_delay")
                continue
            bounds.append((number, float(value.group(1)) / 1000))
    for kind, found in (("create_clock", clocks), ("set_max_delay", bounds)):
        if not found:
            problems.append(f"{file}: no {kind}")
    return clocks, bounds

design = json.load(open(design_file))
clocks = {clock.get("port"): clock for clock in design.get("clocks", [])}
for port, wanted in (("clk", period), ("reg_clk", register)):
    for key in ("period_ns", "target_ns"):
        check(design_file, f"{port} {key}", clocks.get(port, {}).get(key), wanted)
for port in sorted(set(clocks) - {"clk", "reg_clk"}):
    problems.append(f"{design_file}: clock {port} is not in the setting")

limits = tomllib.load(open(limits_file, "rb"))
timing = limits.get("timing", {})
shift_periods = {clock.get("period_ns") for clock in timing.get("clock", []) if "shift" in clock.get("modes", [])}
if len(shift_periods) != 1:
    problems.append(f"{limits_file}: {len(shift_periods)} shift periods, one expected")
shift_period = shift_periods.pop() if len(shift_periods) == 1 else None

func_clocks, func_bounds = read_sdc(func_file)
shift_clocks, shift_bounds = read_sdc(shift_file)
for name, wanted in (("clk", period), ("reg_clk", register)):
    check(func_file, f"create_clock {name}", func_clocks.get(name), wanted)
for name in sorted(set(func_clocks) - {"clk", "reg_clk"}):
    problems.append(f"{func_file}: clock {name} is not in the setting")
for name in sorted(shift_clocks):
    check(shift_file, f"create_clock {name} (shift)", shift_clocks[name], shift_period or 0.0)
for file, bounds in ((func_file, func_bounds), (shift_file, shift_bounds)):
    for number, value in bounds:
        check(file, f"set_max_delay, line {number}", value, period)

modes = {}
for clock in timing.get("clock", []):
    if "func" in clock.get("modes", []):
        modes[clock.get("name")] = clock.get("period_ns")
for name, wanted in (("clk", period), ("reg_clk", register)):
    check(limits_file, f"timing.clock {name}", modes.get(name), wanted)
check(limits_file, "timing.max_delay_ns", timing.get("max_delay_ns"), period)
for macro_name in design.get("macros", []):
    check(limits_file, f"power.macro_mw.{macro_name}", limits.get("power", {}).get("macro_mw", {}).get(macro_name), macro)

print(f"setting: clk {period:g} ns, reg_clk {register:g} ns, {macro:g} mW a macro")
print(f"{'file':<44} {'item':<34} {'value':>8} {'setting':>8}  result")
for row in rows:
    print(f"{row[0]:<44} {row[1]:<34} {row[2]:>8} {row[3]:>8}  {row[4]}")
for problem in problems:
    print(f"FAIL {problem}")
failed = sum(row[4] != "ok" for row in rows) + len(problems)
print(f"setting: {len(rows)} figures, {failed} wrong")
sys.exit(1 if failed else 0)
endef
export G1_SETTING_PROGRAM

# Argument: core period, the setting's when empty
G1_SETTING_DIR := $(G1_DIR)/setting
g1_setting      = G1_PERIOD_NS=$(or $(1),$(G1_PERIOD_NS)) G1_REG_PERIOD_NS=$(G1_REG_PERIOD_NS) \
                  G1_MACRO_MW=$(G1_MACRO_MW) $(PYTHON) -c "$$G1_SETTING_PROGRAM"

g1-setting:
	@mkdir -p $(G1_SETTING_DIR)
	@$(g1_setting) $(G1_DESIGN) $(G1_FUNC_SDC) $(G1_SHIFT_SDC) $(G1_LIMITS) > $(G1_SETTING_DIR)/setting.rpt 2>&1; \
		status=$$?; cat $(G1_SETTING_DIR)/setting.rpt; exit $$status

# Each copy with one 873 MHz figure must be refused on that figure, and
# the files themselves must be refused against an 873 MHz setting.
g1-setting-bad:
	@rm -rf $(G1_SETTING_DIR)/bad && mkdir -p $(G1_SETTING_DIR)/bad || exit 1; \
	status=0; \
	for damage in "g1_design_clock_873|design.json|clk period_ns +1.145 +1 +FAIL" \
	              "g1_sdc_max_delay_873|func_1g.sdc|set_max_delay, line [0-9]+ +1.145 +1 +FAIL" \
	              "g1_limits_period_873|$(notdir $(G1_LIMITS))|timing.clock clk +1.145 +1 +FAIL"; do \
		name=$${damage%%|*}; file=$$(echo "$$damage" | cut -d '|' -f 2); message=$${damage##*|}; \
		design=$(G1_DESIGN); func=$(G1_FUNC_SDC); limits=$(G1_LIMITS); \
		case $$file in \
			design.json) source=$$design; design=$(G1_SETTING_DIR)/bad/$$file;; \
			func_1g.sdc) source=$$func; func=$(G1_SETTING_DIR)/bad/$$file;; \
			*)           source=$$limits; limits=$(G1_SETTING_DIR)/bad/$$file;; \
		esac; \
		sed -f tests/cases/$$name.sed $$source > $(G1_SETTING_DIR)/bad/$$file || exit 1; \
		output=$(G1_SETTING_DIR)/bad/$$name.txt; \
		if cmp -s $$source $(G1_SETTING_DIR)/bad/$$file; then \
			echo "g1-setting-bad: $$name.sed changes nothing"; status=1; \
		elif $(g1_setting) $$design $$func $(G1_SHIFT_SDC) $$limits > $$output 2>&1; then \
			echo "g1-setting-bad: $$name was accepted"; status=1; \
		elif [ "$$(grep -c -E ' FAIL$$|^FAIL ' $$output)" = 1 ] && grep -q -E "$$message" $$output; then \
			echo "g1-setting-bad: $$name refused: $$(grep -E "$$message" $$output | tr -s ' ')"; \
		else \
			echo "g1-setting-bad: $$name refused for another cause:"; grep -E 'FAIL|Error' $$output; status=1; \
		fi; \
		rm -f $(G1_SETTING_DIR)/bad/$$file; \
	done; \
	output=$(G1_SETTING_DIR)/bad/setting_873.txt; \
	$(call g1_setting,$(G1_OTHER_PERIOD_NS)) $(G1_DESIGN) $(G1_FUNC_SDC) $(G1_SHIFT_SDC) $(G1_LIMITS) > $$output 2>&1; \
	result=$$?; wrong=$$(sed -n 's/^setting: [0-9]* figures, \([0-9]*\) wrong$$/\1/p' $$output); \
	if [ $$result -eq 1 ] && [ -n "$$wrong" ] && [ "$$wrong" -gt 0 ]; then \
		echo "g1-setting-bad: the files against a $(G1_OTHER_PERIOD_NS) ns setting refused, $$wrong figures wrong"; \
	else \
		echo "g1-setting-bad: the files against a $(G1_OTHER_PERIOD_NS) ns setting gave exit $$result"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Scan, BIST, macro clock pulses and SLVT share
# ----------------------------------------------------------------------
# The runs of gate.mk on the grade's final netlist, at the grade's
# period and with the grade's bench. Every spare flop is tied off and
# stands in no chain, so the scan count leaves them out by name, and
# the eight chains must be those of the layout before the spares were
# placed.
G1_GATE_DIR := $(G1_DIR)/gate
G1_CHAINS   := 8
g1_gate_make = $(call g1_make,$(G1_GATE_DIR)/$(2),$(1) GATE_DIR=$(G1_GATE_DIR) GATE_RUN=$(G1_GATE_DIR)/$(2) \
	GATE_NETLIST=$(3) SCAN_FLOP_SKIP='$(SPARE_FLOP_SKIP)' $(G1_RUN_VARS))

# Arguments: the layout's scan log, the spare layout's, and the table to
# write. The status is 0 when both give the same eight chains with the
# same length and polarity, 1 otherwise, and 2 when a log has no chain
# line.
define g1_chains
	awk ' \
		FNR == 1 { file++ } \
		/^chain [0-9]+: length [0-9]+, (non-)?inverting,/ { \
			sub(/:/, "", $$2); sub(/,/, "", $$4); sub(/,/, "", $$5); \
			if (file == 1) { layout[$$2] = $$4 " " $$5; found++ } else { spares[$$2] = $$4 " " $$5; spared++ } \
			chain[$$2] = 1; if ($$2 + 0 > last) last = $$2 + 0 } \
		END { \
			printf "%-6s %-20s %-20s %s\n", "chain", "layout", "spare layout", "result"; \
			for (k = 0; k <= last; k++) { \
				if (!(k in chain)) continue; \
				before = (k in layout) ? layout[k] : "none"; after = (k in spares) ? spares[k] : "none"; \
				same = before == after && before != "none"; \
				printf "%-6d %-20s %-20s %s\n", k, before, after, same ? "same" : "differs"; \
				total++; if (!same) differ++ } \
			if (found == 0 || spared == 0) { print "scan chains: no chain line in " (found ? ARGV[2] : ARGV[1]); exit 2 } \
			printf "scan chains: %d of %d differ, %d expected\n", differ, total, $(G1_CHAINS); \
			exit (differ > 0 || total != $(G1_CHAINS)) }' $(1) $(2) > $(3); \
	status=$$?; cat $(3)
endef

g1-gate: g1-bench-files
	@rm -rf $(G1_GATE_DIR)/layout $(G1_GATE_DIR)/spares $(G1_GATE_DIR)/chains.txt
	@echo "g1-gate: clk $(G1_PERIOD_NS) ns, bench $(G1_SRC)/tb"
	@status=0; \
	$(call g1_gate_make,gate-scan,layout,$(G1_BASE_NETLIST)) || status=1; \
	$(call g1_gate_make,gate-scan gate-bist gate-pulses slvt-share,spares,$(G1_FINAL_NETLIST)) -k || status=1; \
	( $(call spare_scan_count,$(G1_GATE_DIR)/spares) ) || status=1; \
	( $(call g1_chains,$(G1_GATE_DIR)/layout/scan_shift.log,$(G1_GATE_DIR)/spares/scan_shift.log,$(G1_GATE_DIR)/chains.txt); \
		exit $$status ) || status=1; \
	exit $$status

# The broken netlist copies of gate.mk on the grade's netlist, each of
# which must fail with its own error, and the chain table with chain 3
# one flop longer, which must fail on that chain alone.
g1-gate-bad: g1-bench-files
	@rm -rf $(G1_GATE_DIR)/bad && mkdir -p $(G1_GATE_DIR)/bad
	@status=0; \
	$(call g1_gate_make,gate-bad,bad,$(G1_FINAL_NETLIST)) -k || status=1; \
	for log in $(G1_GATE_DIR)/layout/scan_shift.log $(G1_GATE_DIR)/spares/scan_shift.log; do \
		test -f $$log || { echo "g1-gate-bad: no $$log, run make g1-gate first"; exit 1; }; \
	done; \
	awk '/^chain 3: length [0-9]+,/ { sub(/length [0-9]+/, "length " ($$4 + 1)) } { print }' \
		$(G1_GATE_DIR)/spares/scan_shift.log > $(G1_GATE_DIR)/bad/scan_chain3_longer.log; \
	( $(call g1_chains,$(G1_GATE_DIR)/layout/scan_shift.log,$(G1_GATE_DIR)/bad/scan_chain3_longer.log,$(G1_GATE_DIR)/bad/chains.txt); \
		if [ $$status -eq 1 ] && [ "$$(grep -c ' differs$$' $(G1_GATE_DIR)/bad/chains.txt)" = 1 ] \
			&& grep -q '^3 .* differs$$' $(G1_GATE_DIR)/bad/chains.txt; then \
			echo "scan_chain3_longer: chain comparison fails on chain 3 as it must"; \
		else \
			echo "scan_chain3_longer: comparison status $$status, not a failure on chain 3 alone"; exit 1; \
		fi ) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------
# The four-state reset run of eco_gate.mk on the grade's final netlist,
# with a copy of the reset bench whose clocks run at the grade's periods.
# The copy may differ from tb/reset_state_tb.sv only in the clock lines
# whose figure the grade changes.
G1_XCHECK_DIR   := $(G1_DIR)/xcheck
G1_RESET_BENCH  := $(G1_XCHECK_DIR)/reset_state_tb.sv
G1_XCHECK_CUT   := g1_xcheck_head_valid_loop
G1_CLOCK_LINE   := ^  always \#[0-9.]+ clk = ~clk;$$
G1_REGISTER_LINE := ^    forever \#[0-9.]+ reg_clk = ~reg_clk;$$

# Rewrites each clock line whose half period differs from the grade's
g1_reset_edit = awk -v clock=$(G1_PERIOD_NS) -v register=$(G1_REG_PERIOD_NS) ' \
	function half(line, period,  value) { \
		value = line; sub(/^ *[a-z]+ \#/, "", value); sub(/ .*/, "", value); \
		if (value + 0 != period / 2) sub(/\#[0-9.]+/, "\#" sprintf("%g", period / 2), line); \
		return line } \
	/$(G1_CLOCK_LINE)/ { print half($$0, clock); next } \
	/$(G1_REGISTER_LINE)/ { print half($$0, register); next } \
	{ print }'

# Arguments: edit command and copy. Checks that the copy holds each clock
# at the grade's half period and that exactly the lines with another
# figure in the original changed.
define g1_reset_copy
	mkdir -p $(dir $(2)) && $(1) $(XCHECK_BENCH) > $(2) || exit 1; \
	intended=0; \
	for pair in "$(G1_CLOCK_LINE)|$(G1_PERIOD_NS)" "$(G1_REGISTER_LINE)|$(G1_REG_PERIOD_NS)"; do \
		pattern=$${pair%|*}; period=$${pair#*|}; \
		for file in $(XCHECK_BENCH) $(2); do \
			test $$(grep -c -E "$$pattern" $$file) -eq 1 \
				|| { echo "reset bench copy: $$file holds no single line '$$pattern'"; exit 1; }; \
		done; \
		original=$$(grep -E "$$pattern" $(XCHECK_BENCH) | sed 's/.*#\([0-9.]*\) .*/\1/'); \
		copied=$$(grep -E "$$pattern" $(2) | sed 's/.*#\([0-9.]*\) .*/\1/'); \
		awk -v value=$$copied -v period=$$period 'BEGIN { exit value + 0 != period / 2 }' \
			|| { echo "reset bench copy: half period $$copied ns in '$$pattern', $$period ns wanted"; exit 1; }; \
		awk -v value=$$original -v period=$$period 'BEGIN { exit value + 0 == period / 2 }' && intended=$$((intended + 1)); \
	done; \
	changed=$$(diff $(XCHECK_BENCH) $(2) | grep -c '^>'); \
	removed=$$(diff $(XCHECK_BENCH) $(2) | grep -c '^<'); \
	test $$changed -eq $$intended && test $$removed -eq $$intended \
		|| { echo "reset bench copy: $$changed lines changed, $$intended intended"; exit 1; }; \
	echo "reset bench copy: $(2), clk $(G1_PERIOD_NS) ns, reg_clk $(G1_REG_PERIOD_NS) ns, changed lines $$changed"
endef

g1-xcheck:
	@$(call g1_reset_copy,$(g1_reset_edit),$(G1_RESET_BENCH))
	@$(call g1_make,$(G1_XCHECK_DIR)/spares,eco-xcheck GATE_DIR=$(G1_XCHECK_DIR) GATE_RUN=$(G1_XCHECK_DIR)/spares \
		GATE_NETLIST=$(G1_FINAL_NETLIST) XCHECK_BENCH=$(G1_RESET_BENCH))

# The head valid flop keeps its unknown start state in a copy of the
# netlist, which must fail, and an edit of every delay in the reset bench
# must be refused by the copy check.
g1-xcheck-bad:
	@$(call g1_reset_copy,$(g1_reset_edit),$(G1_RESET_BENCH))
	@status=0; \
	$(MAKE) --no-print-directory eco-xcheck-bad GATE_DIR=$(G1_XCHECK_DIR) GATE_RUN=$(G1_XCHECK_DIR)/bad \
		GATE_NETLIST=$(G1_FINAL_NETLIST) XCHECK_BENCH=$(G1_RESET_BENCH) ECO_XCHECK_CUT=$(G1_XCHECK_CUT) \
		ECO_XCHECK_CUT_LINES=1 || status=1; \
	output=$(G1_XCHECK_DIR)/bad/reset_copy_every_delay.txt; \
	if ( $(call g1_reset_copy,sed -E 's/#[0-9.]+/#0.5/',$(G1_XCHECK_DIR)/bad/reset_state_tb.sv) ) > $$output 2>&1; then \
		echo "g1-xcheck-bad: an edit of every delay was accepted"; status=1; \
	elif grep -q -E '^reset bench copy: .*(lines changed, 1 intended|holds no single line|half period)' $$output; then \
		echo "g1-xcheck-bad: an edit of every delay refused: $$(tail -n 1 $$output)"; \
	else \
		echo "g1-xcheck-bad: an edit of every delay refused for another cause:"; cat $$output; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Spare census and hold buffer picture
# ----------------------------------------------------------------------
# Release 1.3's census on the grade's spare layout, with its islands,
# ties, open outputs and 30 um reach, and its two damaged copies.
G1_CENSUS_DIR := $(G1_DIR)/census

g1-spare-census:
	@mkdir -p $(G1_CENSUS_DIR)
	@echo "spare census of $(G1_DEF) of $(call g1_date,$(G1_DEF))"
	@$(spare_census) $(G1_DEF) > $(G1_CENSUS_DIR)/spare_census.rpt 2>&1; status=$$?; \
		cat $(G1_CENSUS_DIR)/spare_census.rpt; exit $$status

g1-spare-census-bad:
	@$(MAKE) --no-print-directory spare-census-bad SPARE_DEF=$(G1_DEF) SPARE_CENSUS=$(G1_CENSUS_DIR)

g1-hold-map:
	@mkdir -p $(G1_CENSUS_DIR)
	@echo "hold buffers of $(G1_DEF) of $(call g1_date,$(G1_DEF))"
	@$(MAKE) --no-print-directory hold-map FINAL_DEF=$(G1_DEF) HOLD_MAP=$(G1_CENSUS_DIR)/hold_map.png

# ----------------------------------------------------------------------
# Drop maps at the stated load
# ----------------------------------------------------------------------
# Sign-off's workload power of the grade's layout, its cells times 1.25
# and the stated macro power, against 3% of the supply. The power report
# must come from a workload at the grade's period.
G1_IR_DIR := $(G1_DIR)/ir

# Argument: sign-off run folder
define g1_power_period
	sdc=$(1)/power/mode.sdc; \
	test -f $(1)/power/instances.tsv || { echo "g1: no power report $(1)/power/instances.tsv"; exit 1; }; \
	ran=$$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $$sdc 2>/dev/null); \
	test -n "$$ran" || { echo "g1: no clk period in $$sdc"; exit 1; }; \
	echo "power report $(1)/power/instances.tsv of $(call g1_date,$(1)/power/instances.tsv), workload at clk $$ran ns"; \
	awk -v ran=$$ran -v period=$(G1_PERIOD_NS) 'BEGIN { exit (ran - period) ^ 2 > (1e-6 * period) ^ 2 }' \
		|| { echo "g1: $(1) ran the workload at clk $$ran ns, the grade's period is $(G1_PERIOD_NS) ns"; exit 1; }
endef

g1-ir-maps:
	@mkdir -p $(G1_IR_DIR)
	@( echo "layout $(G1_DEF) of $(call g1_date,$(G1_DEF))"; \
		$(call g1_power_period,$(G1_CHECK_SIGNOFF)); \
		echo "stated load: cells x $(IR_CELL_SCALE), $(G1_STATED_MACRO_MW) mW a macro, limit $(IR_LIMIT_PCT)%"; \
		$(call g1_make,$(G1_IR_DIR)/ir_maps,ir-maps IR_DIR=$(G1_IR_DIR) IR_LAYOUT=$(G1_DEF) \
			IR_POWER=$(G1_CHECK_SIGNOFF)/power/instances.tsv IR_MACRO_MW=$(G1_STATED_MACRO_MW)) \
	) > $(G1_IR_DIR)/g1_ir_maps.log 2>&1; status=$$?; cat $(G1_IR_DIR)/g1_ir_maps.log; exit $$status

# Release 1.4's sign-off power, from a workload at 873 MHz, must be
# refused before any drop is drawn.
g1-ir-maps-bad:
	@mkdir -p $(G1_IR_DIR)/bad
	@output=$(G1_IR_DIR)/bad/power_873.txt; \
	if ( $(call g1_power_period,$(FIX_SIGNOFF)) ) > $$output 2>&1; then \
		echo "g1-ir-maps-bad: $(FIX_SIGNOFF)'s power was accepted"; cat $$output; exit 1; \
	elif grep -q "ran the workload at clk [0-9.]* ns, the grade's period is $(G1_PERIOD_NS) ns" $$output; then \
		echo "g1-ir-maps-bad: $(FIX_SIGNOFF)'s power refused: $$(tail -n 1 $$output)"; \
	else \
		echo "g1-ir-maps-bad: $(FIX_SIGNOFF)'s power refused for another cause:"; cat $$output; exit 1; \
	fi

# ----------------------------------------------------------------------
# Clear and BIST windows
# ----------------------------------------------------------------------
# The windows of gate.mk and ir.mk on the grade's final netlist and
# layout, at the grade's period and macro power, against 2.4%.
G1_WINDOW_DIR  := $(G1_DIR)/windows
G1_WINDOW_VARS  = WINDOW_LAYOUT_DIR=$(G1_SPARE_PNR) WINDOW_DIR=$(G1_WINDOW_DIR) WINDOW_SIGNOFF=$(G1_CHECK_SIGNOFF) \
                  WINDOW_MACRO_MW=$(G1_MACRO_MW) GATE_DIR=$(G1_WINDOW_DIR) $(G1_RUN_VARS)

# Each window copies the netlist again, so a layout rewritten during
# the run would mix two layouts, and the run then fails.
g1-ir-windows: g1-bench-files
	@mkdir -p $(G1_WINDOW_DIR)
	@( echo "windows of $(G1_DEF) of $(call g1_date,$(G1_DEF)), clk $(G1_PERIOD_NS) ns, $(G1_MACRO_MW) mW a macro"; \
		before=$$(cat $(G1_DEF) $(G1_FINAL_NETLIST) | sha256sum); \
		$(call g1_make,$(G1_WINDOW_DIR)/ir_windows,ir-windows $(G1_WINDOW_VARS),$(addprefix gate-window-,$(WINDOWS)) \
			$(addprefix window-power-,$(WINDOWS)) $(G1_WINDOW_VARS)); status=$$?; \
		for window in $(WINDOWS); do \
			echo "window $$window ran at clk $$(sed -n "s/^FIGURE window_$${window}_period_ns //p" \
				$(G1_WINDOW_DIR)/$$window/window.txt 2>/dev/null) ns"; \
		done; \
		if [ "$$(cat $(G1_DEF) $(G1_FINAL_NETLIST) | sha256sum)" != "$$before" ]; then \
			echo "g1-ir-windows: $(G1_DEF) or $(G1_FINAL_NETLIST) was rewritten during the run"; status=1; \
		fi; \
		exit $$status \
	) > $(G1_WINDOW_DIR)/g1_ir_windows.log 2>&1; status=$$?; cat $(G1_WINDOW_DIR)/g1_ir_windows.log; exit $$status

# The cases of ir-windows-bad on the grade's windows, and a clear window
# whose bench expects the 873 MHz period, which must fail on the clock.
g1-ir-windows-bad: g1-bench-files
	@status=0; \
	$(MAKE) --no-print-directory ir-windows-bad $(G1_WINDOW_VARS) || status=1; \
	folder=$(G1_WINDOW_DIR)/bad-period; rm -rf $$folder && mkdir -p $$folder || exit 1; \
	if $(MAKE) --no-print-directory gate-window-clear $(G1_WINDOW_VARS) WINDOW_DIR=$$folder \
		WINDOW_PERIOD=$(G1_OTHER_PERIOD_NS) > $$folder/make.log 2>&1; then \
		echo "g1-ir-windows-bad: a window expecting $(G1_OTHER_PERIOD_NS) ns passed at $(G1_PERIOD_NS) ns"; status=1; \
	elif grep -q "core clock period [0-9.]* ns, expected $(G1_OTHER_PERIOD_NS)" $$folder/clear/sim.log \
		&& [ "$$(tail -n 1 $$folder/clear/sim.log)" = "WINDOW FAIL: 1 errors" ]; then \
		echo "g1-ir-windows-bad: a window expecting $(G1_OTHER_PERIOD_NS) ns refused: $$(grep -m 1 '^ERROR' $$folder/clear/sim.log)"; \
	else \
		echo "g1-ir-windows-bad: a window expecting $(G1_OTHER_PERIOD_NS) ns failed for another cause:"; \
		tail -n 5 $$folder/make.log; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Period search
# ----------------------------------------------------------------------
# The grade's sources, constraints, design file and limits, the benches
# that its netlist runs compile, and the logs and commands of its check
# and sign-off runs must hold no figure of the 873 MHz period: 1.145 ns,
# 1145 ps, the 1,172/1,024 ns time step, 873 MHz, or the reset bench's
# half period of 0.5725 ns. A figure is a number that stands alone, so
# net873 or _00873_ is none, and 1.144999981 counts as 1.145. A hit is
# allowed only on a line that itself says "873 MHz grade". In the run
# folders only logs, commands, reports and constraints are read, of the
# JSON files only sign-off's report (the others are netlists, whose
# numbers are bit indices). Sign-off's path and limit reports under
# timing/ are left out, since their delays, loads and slews are measured
# and match a figure by chance (a path arriving at 1.1450 ns); the
# constraints as read beside them are searched. Files and folders whose
# name holds "bad", which belong to the must-fail runs, are left out.
# In the run folders the figures of the host's run are left out as well:
# a duration in seconds ("walltime 1.145 s", "exit 0, 24 s", "12 sec"), a
# speed ("20.579 us/s") and a memory or file size ("allocated 873 MB",
# "40M dump"), which the simulator, the tools and the checks print and
# which match a figure by chance; a delay in ns or ps on the same line is
# still searched.
define G1_SEARCH_PROGRAM
import os, re, sys

figures = [float(text) for text in os.environ["G1_SEARCH_FIGURES"].split()]
phrase = os.environ["G1_SEARCH_PHRASE"]
kinds = (".log", ".cmd", ".txt", ".rpt", ".warnings", ".f", ".tcl", ".sdc", ".toml", "report.json")
number = re.compile(r"(?<![\w.$$\\])(\d{1,3}(?:,\d{3})+|\d+)(\.\d+)?(?![\d_])")
host = re.compile(r"(?<![\w.$$\\])(?:\d{1,3}(?:,\d{3})+|\d+)(?:\.\d+)? ?"
                  r"(?:s|secs?|seconds|ms|[munp]?s/s|[kKMGT]i?B|kbytes|bytes|[KMG](?= dump))(?![\w/])")
files, missing, hits, named = [], [], [], []
from_runs = set()
runs = False
for root in sys.argv[1:]:
    if root == "--runs":
        runs = True
        continue
    if os.path.isfile(root):
        files.append(root)
        if runs:
            from_runs.add(root)
    elif os.path.isdir(root):
        for folder, subfolders, names in os.walk(root):
            subfolders[:] = sorted(name for name in subfolders if not (runs and "bad" in name))
            found = [os.path.join(folder, name) for name in sorted(names)
                     if not runs or (name.endswith(kinds) and "bad" not in name
                                     and not (name.endswith(".rpt") and "/timing/" in folder + "/"))]
            files += found
            if runs:
                from_runs.update(found)
    else:
        missing.append(root)

for file in files:
    with open(file, errors="replace") as text:
        for count, line in enumerate(text, 1):
            searched = host.sub(" ", line) if file in from_runs else line
            for match in number.finditer(searched):
                value = float(match.group(1).replace(",", "") + (match.group(2) or ""))
                if any(abs(value - figure) <= 1e-6 * figure for figure in figures):
                    entry = f"{file}:{count}: {match.group(0)}: {line.strip()[:140]}"
                    (named if phrase in line else hits).append(entry)
                    break

print(f"period search: {' '.join(os.environ['G1_SEARCH_FIGURES'].split())}, allowed where a line says '{phrase}'")
print(f"period search: {len(files)} files")
for root in missing:
    print(f"FAIL not searched, missing: {root}")
for entry in named:
    print(f"named  {entry}")
for entry in hits:
    print(f"HIT    {entry}")
print(f"period search: {len(hits)} hits, {len(named)} named, {len(missing)} missing")
sys.exit(1 if hits or missing else 0)
endef
export G1_SEARCH_PROGRAM

G1_SEARCH_DIR     := $(G1_DIR)/search
G1_SEARCH_FIGURES := 1.145 1145 1172 873 0.5725
G1_SEARCH_PHRASE  := 873 MHz grade
G1_SEARCH_FILES    = $(G1_SRC)/rtl $(G1_SRC)/tb $(G1_DESIGN) $(G1_FUNC_SDC) $(G1_SHIFT_SDC) $(G1_CONFIG) $(G1_LIMITS) \
                     tests/gate $(G1_RESET_BENCH)
G1_SEARCH_RUNS     = $(G1_SETTING_DIR) $(G1_GATE_DIR) $(G1_XCHECK_DIR) $(G1_WINDOW_DIR) $(G1_IR_DIR) $(G1_CENSUS_DIR) \
                     $(G1_CHECK_SIGNOFF)
g1_search          = G1_SEARCH_FIGURES="$(G1_SEARCH_FIGURES)" G1_SEARCH_PHRASE="$(G1_SEARCH_PHRASE)" \
                     $(PYTHON) -c "$$G1_SEARCH_PROGRAM"

g1-period-search:
	@mkdir -p $(G1_SEARCH_DIR)
	@$(g1_search) $(G1_SEARCH_FILES) --runs $(G1_SEARCH_RUNS) > $(G1_SEARCH_DIR)/period_search.rpt 2>&1; status=$$?; \
		cat $(G1_SEARCH_DIR)/period_search.rpt; \
		for run in $(G1_GATE_DIR)/spares $(G1_XCHECK_DIR)/spares $(G1_WINDOW_DIR); do \
			echo "$$run: netlist $$(cat $$run/netlist.txt 2>/dev/null || echo none)"; \
		done; \
		exit $$status

# A copy of the design file with clk at 1.145 ns must fail on that line
# alone, while a copy of the constraints with a line that names the
# 873 MHz grade passes. A run log whose first two lines hold only the
# host's run times, speeds and sizes (walltime 1.145 s, allocated 873 MB)
# passes on them, and its third line fails on its 1.145 ns, not on its
# 1145 s.
g1-period-search-bad:
	@rm -rf $(G1_SEARCH_DIR)/bad && mkdir -p $(G1_SEARCH_DIR)/bad/run
	@sed -f tests/cases/g1_design_clock_873.sed $(G1_DESIGN) > $(G1_SEARCH_DIR)/bad/design.json
	@sed -f tests/cases/g1_search_named_line.sed $(G1_FUNC_SDC) > $(G1_SEARCH_DIR)/bad/func_1g.sdc
	@cp tests/cases/g1_search_run_lines.txt $(G1_SEARCH_DIR)/bad/run/check.log
	@output=$(G1_SEARCH_DIR)/bad/search.txt; \
	if $(g1_search) $(G1_SEARCH_DIR)/bad/design.json $(G1_SEARCH_DIR)/bad/func_1g.sdc \
		--runs $(G1_SEARCH_DIR)/bad/run/check.log > $$output 2>&1; then \
		echo "g1-period-search-bad: a planted 1.145 was accepted"; exit 1; \
	elif [ "$$(grep -c '^HIT ' $$output)" = 2 ] && grep -q '^HIT .*/design.json:[0-9]*: 1.145: ' $$output \
		&& grep -q '^HIT .*/check.log:3: 1.145: ' $$output \
		&& [ "$$(grep -c '^named .*/func_1g.sdc:[0-9]*: ' $$output)" = 1 ]; then \
		echo "g1-period-search-bad: a planted 1.145 refused: $$(grep '^HIT ' $$output | tr '\n' ' ')"; \
		echo "g1-period-search-bad: the named line allowed: $$(grep '^named ' $$output)"; \
		echo "g1-period-search-bad: the host's run times, speeds and sizes left out: check.log:1-2"; \
	else \
		echo "g1-period-search-bad: refused for another cause:"; cat $$output; exit 1; \
	fi
