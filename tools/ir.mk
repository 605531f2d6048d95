# ======================================================================
# ir.mk : drop maps of both rails, stated load and windows
# ======================================================================

# The maps are drawn at the specification's stated load: the power-virus
# power of sign-off's report times 1.25, and 2.5 mW for each macro.
IR_DIR        ?= $(BUILD)/ir
IR_LAYOUT     ?= $(BUILD)/pnr/final.def
IR_POWER      ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
IR_SOURCES    ?= signoff/$(TOP).bumps.toml
IR_CELL_SCALE ?= 1.25
IR_MACRO_MW   ?= 2.5
IR_LIMIT_PCT  ?= 3.0
IR_THREADS    ?= 4
IR_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(IR_DIR) \
                 IR_DIR=$(IR_DIR) IR_LAYOUT=$(IR_LAYOUT) IR_POWER=$(IR_POWER) IR_SOURCES=$(IR_SOURCES) \
                 IR_CELL_SCALE=$(IR_CELL_SCALE) IR_MACRO_MW=$(IR_MACRO_MW) IR_LIMIT_PCT=$(IR_LIMIT_PCT)

.PHONY: ir-maps

# ----------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------
# laypnr runs the analysis: OpenROAD took over four minutes a net on
# this grid and read about 0.57 V of drop where laypnr read 5.7 mV on the
# same load.  laypnr draws no pictures, so the script writes them.  The
# layout and the power report are read as they stand, never rebuilt
# here, and the script refuses a pair that does not match.
ir-maps: $(IR_SOURCES) flow/ir_maps.tcl flow/read_layout.tcl flow/settings.tcl
	@mkdir -p $(IR_DIR)
	@rm -f $(IR_DIR)/ir_summary.txt $(IR_DIR)/VDD_drop.png $(IR_DIR)/VSS_drop.png
	@$(IR_ENV) timeout 1800 laypnr -threads $(IR_THREADS) -exit flow/ir_maps.tcl \
		> $(IR_DIR)/ir_maps.log 2>&1; status=$$?; \
		if [ -f $(IR_DIR)/ir_summary.txt ]; then cat $(IR_DIR)/ir_summary.txt; \
		else grep -E 'ERROR|^Error' $(IR_DIR)/ir_maps.log | tail -n 5; echo "IR MAPS FAIL: no summary"; fi; \
		exit $$status

# ----------------------------------------------------------------------
# Clear and BIST windows
# ----------------------------------------------------------------------
# The table clear and BIST enable all twelve macros in every cycle. Each
# window's power comes from its netlist run (gate.mk) and the layout's
# typical parasitics, and its drop is held to the workload's limit at
# that power, with sign-off's stated macro power added (2.0 mW). The
# parasitics are sign-off's when that run read the same DEF, else the
# router's own extraction of the final layout. Sign-off's workload power
# of the same DEF goes through the same analysis, for reference.
WINDOW_SIGNOFF      ?= $(BUILD)/signoff/$(TOP)
WINDOW_SPEF         ?=
WINDOW_THREADS      ?= 4
WINDOW_CELL_SCALE   := 1.0
WINDOW_MACRO_MW     ?= 2.0
WINDOW_LIMIT_PCT    := 2.4
WINDOW_BAD_SCALE    := 4.0
WINDOW_BAD_DIR       = $(WINDOW_DIR)/bad

.PHONY: ir-windows ir-windows-bad $(addprefix window-power-,$(WINDOWS))

# Arguments: window, dump, output folder, log
define window_power
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(3) WINDOW_POWER_DIR=$(3) WINDOW_NAME=$(1) \
	WINDOW_FIGURES=$(WINDOW_DIR)/$(1)/window.txt WINDOW_VCD=$(2) WINDOW_SCOPE=$(WINDOW_SCOPE) \
	WINDOW_LAYOUT=$(WINDOW_LAYOUT_DIR)/final.def WINDOW_SPEF=$$spef WINDOW_SDC=$(FUNC_SDC) \
	timeout 1800 openroad -no_init -threads $(WINDOW_THREADS) -exit flow/window_power.tcl > $(4) 2>&1
endef

# Sets signed to yes when sign-off's last run read this DEF, and spef to
# the parasitics to use. An ECO's run reads its start DEF as well.
window_inputs = signed=no; \
	read=$$($(PYTHON) -c 'import json, sys; print(" ".join(sorted(set(value for key, value in json.load(open(sys.argv[1]))["inputs"].items() if key.endswith(".def")))))' \
		$(WINDOW_SIGNOFF)/report.json 2>/dev/null); \
	current=$$(sha256sum $(WINDOW_LAYOUT_DIR)/final.def 2>/dev/null | cut -d " " -f 1); \
	case " $$read " in *" $$current "*) [ -n "$$current" ] && signed=yes;; esac; \
	spef="$(WINDOW_SPEF)"; \
	if [ -z "$$spef" ]; then \
		spef=$(WINDOW_LAYOUT_DIR)/final.spef; \
		if [ $$signed = yes ] && [ -f $(WINDOW_SIGNOFF)/parasitics/TT.spef ]; then spef=$(WINDOW_SIGNOFF)/parasitics/TT.spef; fi; \
	fi

$(addprefix window-power-,$(WINDOWS)): window-power-%: gate-window-%
	@rm -rf $(WINDOW_DIR)/$*/power && mkdir -p $(WINDOW_DIR)/$*/power
	@$(window_inputs); echo "window $*: power on $(WINDOW_LAYOUT_DIR)/final.def with $$spef"; \
	start=$$(date +%s); \
	$(call window_power,$*,$(WINDOW_DIR)/$*/window.vcd,$(WINDOW_DIR)/$*/power,$(WINDOW_DIR)/$*/power.log); \
	status=$$?; \
	if [ -f $(WINDOW_DIR)/$*/power/power_summary.txt ]; then cat $(WINDOW_DIR)/$*/power/power_summary.txt; \
	else grep -E 'ERROR|^Error' $(WINDOW_DIR)/$*/power.log | tail -n 5; echo "window $*: no power summary"; fi; \
	echo "window $*: power step $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Arguments: window, power report, cell scale
ir_window = $(MAKE) --no-print-directory ir-maps IR_DIR=$(WINDOW_DIR)/$(1)/ir IR_LAYOUT=$(WINDOW_LAYOUT_DIR)/final.def \
	IR_POWER=$(2) IR_CELL_SCALE=$(3) IR_MACRO_MW=$(WINDOW_MACRO_MW) IR_LIMIT_PCT=$(WINDOW_LIMIT_PCT)

window_row = printf '%-8s %7s %9s %9s %9s %9s %9s %16s %16s  %s\n'

ir-windows:
	@status=0; \
	for window in $(WINDOWS); do \
		echo "---- window $$window"; \
		rm -rf $(WINDOW_DIR)/$$window/ir; \
		$(MAKE) --no-print-directory window-power-$$window \
			&& $(call ir_window,$$window,$(WINDOW_DIR)/$$window/power/instances.tsv,$(WINDOW_CELL_SCALE)) \
			|| status=1; \
	done; \
	$(window_inputs); \
	rm -rf $(WINDOW_DIR)/workload; \
	if [ $$signed = yes ] && [ -f $(WINDOW_SIGNOFF)/power/instances.tsv ]; then \
		echo "---- workload, sign-off's power report"; \
		$(call ir_window,workload,$(WINDOW_SIGNOFF)/power/instances.tsv,$(WINDOW_CELL_SCALE)) || status=1; \
	else \
		echo "---- workload: not run, $(WINDOW_SIGNOFF) holds no sign-off power of this DEF"; \
	fi; \
	echo "---- windows on $(WINDOW_LAYOUT_DIR)/final.def, netlist $$(cat $(WINDOW_DIR)/netlist.txt)"; \
	$(window_row) window cycles start_ns end_ns cells_mW macros_mW total_mW "VDD drop" "VSS drop" result \
		| tee $(WINDOW_DIR)/windows_summary.txt; \
	for window in $(WINDOWS) workload; do \
		folder=$(WINDOW_DIR)/$$window; \
		if [ $$window = workload ] && [ ! -d $$folder ]; then continue; fi; \
		figure() { sed -n "s/^FIGURE window_$${window}_$$1 //p" $$folder/window.txt 2>/dev/null; }; \
		group() { awk -v group=$$1 '$$1 == group { print $$(NF - 1) }' $$folder/power/power_summary.txt 2>/dev/null; }; \
		drop() { awk -v net=$$1 '$$1 == net && $$2 == "drop" { print $$3 " mV " $$5 }' $$folder/ir/ir_summary.txt 2>/dev/null; }; \
		total=$$(sed -n 's/^load .* \([0-9.]*\) mW in all$$/\1/p' $$folder/ir/ir_summary.txt 2>/dev/null); \
		result=$$(sed -n 's/^IR MAPS //p' $$folder/ir/ir_summary.txt 2>/dev/null); \
		$(window_row) $$window "$$(figure cycles)" "$$(figure start_ns)" "$$(figure end_ns)" "$$(group cells)" \
			"$$(group macros)" "$$total" "$$(drop VDD)" "$$(drop VSS)" "$${result:-FAIL (no drop result)}" \
			| tee -a $(WINDOW_DIR)/windows_summary.txt; \
	done; \
	echo "limit $(WINDOW_LIMIT_PCT)% of 0.7 V, cells x $(WINDOW_CELL_SCALE), $(WINDOW_MACRO_MW) mW a macro added" \
		| tee -a $(WINDOW_DIR)/windows_summary.txt; \
	exit $$status

# Bad inputs, which must fail: the BIST window at four times its power
# against the limit, and the clear window's dump cut in half or left with
# no time step. The cut dumps must stop the power step before any power
# is read.
ir-windows-bad:
	@for file in $(WINDOW_DIR)/bist/power/instances.tsv $(WINDOW_DIR)/clear/window.vcd $(WINDOW_DIR)/clear/window.txt; do \
		test -f $$file || { echo "ir-windows-bad: no $$file, run make ir-windows first"; exit 1; }; \
	done
	@rm -rf $(WINDOW_BAD_DIR) $(WINDOW_DIR)/bist_scaled && mkdir -p $(WINDOW_BAD_DIR)
	@$(call ir_window,bist_scaled,$(WINDOW_DIR)/bist/power/instances.tsv,$(WINDOW_BAD_SCALE)); status=$$?; \
	if [ $$status -ne 0 ] && grep -q -E '^(VDD|VSS) +drop .* FAIL$$' $(WINDOW_DIR)/bist_scaled/ir/ir_summary.txt \
		&& grep -q '^IR MAPS FAIL$$' $(WINDOW_DIR)/bist_scaled/ir/ir_summary.txt; then \
		echo "bist_scaled: fails as it must"; \
	else \
		echo "bist_scaled: did not fail on the limit"; exit 1; \
	fi
	@lines=$$(wc -l < $(WINDOW_DIR)/clear/window.vcd); \
	header=$$(grep -n -m 1 '\$$enddefinitions' $(WINDOW_DIR)/clear/window.vcd | cut -d : -f 1); \
	head -n $$(( header + (lines - header) / 2 )) $(WINDOW_DIR)/clear/window.vcd > $(WINDOW_BAD_DIR)/clear_cut.vcd; \
	sed '/\$$enddefinitions/q' $(WINDOW_DIR)/clear/window.vcd > $(WINDOW_BAD_DIR)/clear_empty.vcd
	@$(window_inputs); \
	for run in clear_cut:'dump end' clear_empty:'no time stamp'; do \
		name=$${run%%:*}; message=$${run#*:}; \
		$(call window_power,clear,$(WINDOW_BAD_DIR)/$$name.vcd,$(WINDOW_BAD_DIR)/$$name,$(WINDOW_BAD_DIR)/$$name.log); \
		status=$$?; \
		grep -E '^Error' $(WINDOW_BAD_DIR)/$$name.log | head -n 1; \
		if [ $$status -ne 0 ] && grep -q "$$message" $(WINDOW_BAD_DIR)/$$name.log \
			&& [ ! -f $(WINDOW_BAD_DIR)/$$name/instances.tsv ]; then \
			echo "$$name: fails as it must"; \
		else \
			echo "$$name: did not fail with '$$message'"; exit 1; \
		fi; \
	done
