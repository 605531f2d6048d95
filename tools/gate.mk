# ======================================================================
# gate.mk : scan, BIST and workload netlist runs in poppy, SLVT share
# ======================================================================

GATE_DIR        := $(BUILD)/gate
GATE_NETLIST    ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PLACED_NETLIST))
GATE_RUN         = $(GATE_DIR)/$(basename $(notdir $(GATE_NETLIST)))
GATE_KIT_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_CELLS      := $(GATE_DIR)/cells/asap7_cells.v
GATE_MEMORY     := tb/models/fakeram_256x128.sv
GATE_TESTS      ?= tests/gate
GATE_THREADS    := 4
GATE_SIM        := poppy sim -nospecify --threads $(GATE_THREADS) --build-threads $(GATE_THREADS)
SCAN_FLOP_LINE  := ^ *SDF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)[[:space:]]
SCAN_FLOP_SKIP  ?=

# The specification's SLVT limit, in percent of cells
SLVT_LIMIT      ?= 35

# One stuck cell in each macro, as macro:word:bit:value, in BIST_FAIL
# order. Six cells are stuck at 1 and six at 0, and their places include
# the first and last word and bit.
BIST_FAULTS     := u_xch_bank0:0:0:1      u_xch_bank1:255:127:0  u_xch_bank2:17:3:0     u_xch_bank3:128:64:1 \
                   u_itl_bank0:1:126:0    u_itl_bank1:254:1:1    u_itl_bank2:85:42:1    u_itl_bank3:170:85:0 \
                   u_flow_bank0:127:63:0  u_flow_bank1:200:77:1  u_flow_bank2:64:100:0  u_flow_bank3:255:0:1
BIST_MACROS     := $(patsubst u_%,%,$(foreach fault,$(BIST_FAULTS),$(firstword $(subst :, ,$(fault)))))
bist_fault       = $(subst :, ,$(filter u_$(1):%,$(BIST_FAULTS)))
bist_plusargs    = +stuck_at_macro=u_$(1) +stuck_at_word=$(word 2,$(call bist_fault,$(1))) \
                   +stuck_at_bit=$(word 3,$(call bist_fault,$(1))) +stuck_at_value=$(word 4,$(call bist_fault,$(1)))

.PHONY: gate gate-bad gate-cells gate-netlist gate-scan gate-scan-bad gate-bist gate-bist-bad \
        gate-bist-none $(addprefix gate-bist-,$(BIST_MACROS)) gate-pulses gate-pulses-bad \
        slvt-share slvt-share-bad

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# Built from the kit's models on each machine and never committed.
$(GATE_CELLS): tests/gate/cell_models.pl
	@mkdir -p $(@D)
	perl tests/gate/cell_models.pl $(GATE_KIT_CELLS) > $@

gate-cells: $(GATE_CELLS)

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------
# The layout may rewrite its netlist at any time, so every target works
# on a copy and names the file and its date. The layout is never rebuilt
# from here.
gate-netlist:
	@test -f "$(GATE_NETLIST)" || { echo "gate: no netlist $(GATE_NETLIST), run the layout first"; exit 1; }
	@mkdir -p $(GATE_RUN)
	@cp $(GATE_NETLIST) $(GATE_RUN)/netlist.v
	@tail -n 3 $(GATE_RUN)/netlist.v | grep -q '^endmodule' \
		|| { echo "gate: $(GATE_NETLIST) is incomplete"; exit 1; }
	@echo "$(GATE_NETLIST) of $$(date -u -r $(GATE_NETLIST) '+%Y-%m-%d %H:%M:%S UTC')" > $(GATE_RUN)/netlist.txt
	@echo "netlist: $$(cat $(GATE_RUN)/netlist.txt)"

# Copy of the netlist changed by a script of tests/cases/. A script that
# changes nothing stops the check.
define gate_bad_copy
	@sed -f tests/cases/$(1).sed $(GATE_RUN)/netlist.v > $(GATE_RUN)/$(1).v
	@! cmp -s $(GATE_RUN)/netlist.v $(GATE_RUN)/$(1).v || { echo "gate: $(1).sed changes nothing"; exit 1; }
endef

# ----------------------------------------------------------------------
# Simulation runs
# ----------------------------------------------------------------------
# Arguments: bench, netlist, run name, plusargs, and for a run that must
# fail the error it must fail with. A run passes when it exits 0 and its
# last line is BENCH PASS. A run that must fail has to reach its end and
# report that error, so that a crash is never taken for the failure.
define gate_sim
	@cd $(GATE_RUN) && start=$$(date +%s); \
	$(GATE_SIM) $(abspath $(GATE_TESTS)/$(1).sv) $(abspath $(2)) $(abspath $(GATE_CELLS)) $(abspath $(GATE_MEMORY)) \
		--top $(1) $(4) > $(3).log 2> $(3).warnings; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(chain|FIGURE|NOTE|ERROR)|stuck at' $(3).log | head -30; \
	last=$$(tail -n 1 $(3).log); \
	echo "$(3): $$last, $$seconds s, $(notdir $(2)) from $$(cat netlist.txt)"; \
	if [ -z "$(5)" ]; then \
		test $$status -eq 0 && test "$$last" = "BENCH PASS"; \
	else \
		case "$$last" in "BENCH FAIL: "*" errors") ;; *) echo "$(3): did not run to its end"; exit 1;; esac; \
		grep -q -E '$(5)' $(3).log || { echo "$(3): failed, but not with '$(5)'"; exit 1; }; \
		echo "$(3): fails as it must"; \
	fi
endef

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
# The bench finds each chain's length and parity and needs the netlist's
# scan flop count, which the chains together must hold. The count is
# taken in the run folder. Flops whose line also matches SCAN_FLOP_SKIP,
# when it is given, stand in no chain and are left out.
SCAN_FLOPS = +scan_flops=$$(grep -E '$(SCAN_FLOP_LINE)' netlist.v $(if $(SCAN_FLOP_SKIP),| grep -v -E '$(SCAN_FLOP_SKIP)') | grep -c .)

gate-scan: gate-netlist $(GATE_CELLS)
	$(call gate_sim,scan_shift_tb,$(GATE_RUN)/netlist.v,scan_shift,$(SCAN_FLOPS))

gate-scan-bad: gate-netlist $(GATE_CELLS)
	$(call gate_bad_copy,scan_cut_link)
	$(call gate_sim,scan_shift_tb,$(GATE_RUN)/scan_cut_link.v,scan_cut_link,$(SCAN_FLOPS),walking one never reached)

# ----------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------
# A fault-free run, then one run for each macro's stuck cell. The runs
# take seconds each, so they go one at a time.
gate-bist-none: gate-netlist $(GATE_CELLS)
	$(call gate_sim,bist_tb,$(GATE_RUN)/netlist.v,bist,+period_ns=$(SIM_PERIOD))

$(addprefix gate-bist-,$(BIST_MACROS)): gate-bist-%: gate-netlist $(GATE_CELLS)
	$(call gate_sim,bist_tb,$(GATE_RUN)/netlist.v,bist_$*,$(call bist_plusargs,$*) +period_ns=$(SIM_PERIOD))

.NOTPARALLEL: gate-bist

gate-bist: gate-bist-none $(addprefix gate-bist-,$(BIST_MACROS))
	@echo "BIST runs on $$(cat $(GATE_RUN)/netlist.txt):"
	@cd $(GATE_RUN) && printf '  %-16s %-34s %-9s %-10s %-12s %s\n' run "stuck cell" expected BIST_FAIL STATUS.fail result; \
	for run in bist $(addprefix bist_,$(BIST_MACROS)); do \
		cell=$$(sed -n 's/^NOTE faulty macro: \([^,]*\), word \([0-9]*\) bit \([0-9]*\) stuck at \([01]\),.*/\1 word \2 bit \3 at \4/p' $$run.log); \
		printf '  %-16s %-34s %-9s %-10s %-12s %s\n' $$run "$${cell:-none}" \
			"$$(sed -n 's/.*expected BIST_FAIL \([0-9a-f]*\)$$/\1/p' $$run.log)" \
			"$$(sed -n 's/^FIGURE bist_fail //p' $$run.log)" \
			"$$(sed -n 's/^FIGURE status_bist_fail //p' $$run.log)" "$$(tail -n 1 $$run.log)"; \
	done

gate-bist-bad: gate-netlist $(GATE_CELLS)
	$(call gate_bad_copy,bist_fail_bit_cut)
	$(call gate_sim,bist_tb,$(GATE_RUN)/bist_fail_bit_cut.v,bist_fail_bit_cut,$(call bist_plusargs,flow_bank1) +period_ns=$(SIM_PERIOD),BIST_FAIL reads)

# ----------------------------------------------------------------------
# Macro clock pulses
# ----------------------------------------------------------------------
# The locked testbench's workload run on the netlist, with a second top
# that counts the clock pulses and ce_in cycles of every macro in the
# bench's measured window. Its probe is bound to the macro model, so the
# macros are found under whatever names the netlist gives them. A run
# passes when it exits 0, the bench ends in BENCH PASS and the monitor's
# last line is PULSES PASS. A run that must fail has to reach both ends
# and report that error.
PULSE_FILES = $(SIM_BENCH) tests/gate/macro_pulses.sv
PULSE_ARGS  = +test=workload +period_ns=$(SIM_PERIOD)
PULSE_OPEN  = ^ERROR macro_pulses .*xch_bank2: [0-9]+ macro clock pulses, ce_in high in [0-9]+ cycles

define gate_pulses
	@cd $(GATE_RUN) && start=$$(date +%s); \
	$(GATE_SIM) $(abspath $(PULSE_FILES) $(1) $(GATE_CELLS) $(GATE_MEMORY)) \
		--top exchange_analytics_tb --top macro_pulses $(PULSE_ARGS) > $(2).log 2> $(2).warnings; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(FIGURE (event_rate_permille|virus_accesses|macro)|NOTE macro|ERROR|  )' $(2).log | head -60; \
	bench=$$(grep -E '^BENCH (PASS|FAIL)' $(2).log | tail -n 1); \
	last=$$(tail -n 1 $(2).log); \
	echo "$(2): $${bench:-no bench verdict}, $$last, exit $$status, $$seconds s, $(notdir $(1)) from $$(cat netlist.txt)"; \
	if [ -z "$(3)" ]; then \
		test $$status -eq 0 && test "$$bench" = "BENCH PASS" && test "$$last" = "PULSES PASS"; \
	else \
		case "$$bench/$$last" in "BENCH "*"/PULSES FAIL: "*" errors") ;; *) echo "$(2): did not run to its end"; exit 1;; esac; \
		grep -q -E '$(3)' $(2).log || { echo "$(2): failed, but not with '$(3)'"; exit 1; }; \
		echo "$(2): fails as it must"; \
	fi
endef

gate-pulses: gate-netlist $(GATE_CELLS)
	$(call gate_pulses,$(GATE_RUN)/netlist.v,macro_pulses,)

gate-pulses-bad: gate-netlist $(GATE_CELLS)
	$(call gate_bad_copy,macro_gate_open)
	$(call gate_pulses,$(GATE_RUN)/macro_gate_open.v,macro_gate_open,$(PULSE_OPEN))

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------
gate_slvt = tclsh tests/gate/slvt_share.tcl $(1) $(SLVT_LIMIT) > $(GATE_RUN)/$(2).log 2>&1; \
	status=$$?; cat $(GATE_RUN)/$(2).log; echo "$(2): $(notdir $(1)) from $$(cat $(GATE_RUN)/netlist.txt)"

slvt-share: gate-netlist
	@$(call gate_slvt,$(GATE_RUN)/netlist.v,slvt_share); test $$status -eq 0

# Every logic cell but the flops made SLVT, which must fail with a figure
slvt-share-bad: gate-netlist
	$(call gate_bad_copy,slvt_all_logic)
	@$(call gate_slvt,$(GATE_RUN)/slvt_all_logic.v,slvt_all_logic); \
	if test $$status -eq 1 && grep -q -E '^FAIL  slvt_share  [0-9.]+ % SLVT' $(GATE_RUN)/slvt_all_logic.log; then \
		echo "slvt_all_logic: fails as it must"; \
	else \
		echo "slvt_all_logic: did not fail with a figure"; exit 1; \
	fi

# ----------------------------------------------------------------------
# All
# ----------------------------------------------------------------------
gate: gate-scan gate-bist gate-pulses slvt-share

gate-bad: gate-scan-bad gate-bist-bad gate-pulses-bad slvt-share-bad

# ----------------------------------------------------------------------
# Power windows
# ----------------------------------------------------------------------
# The testbench's BIST run, with tests/gate/power_window.sv as a second
# top, dumps one window of the layout's netlist: the table clear after
# the core reset, or 2,000 cycles of BIST from its first read. The
# bench's 1 ps precision would round the 1.145 ns period to 1.146 ns, so
# the run takes 100 fs. The window bench expects WINDOW_PERIOD, and fails
# on a clock of any other period.
WINDOW_LAYOUT_DIR ?= $(PNR_DIR)
WINDOW_DIR        ?= $(BUILD)/windows
WINDOW_PERIOD     ?= $(SIM_PERIOD)
WINDOWS           := clear bist
WINDOW_SIM         = $(GATE_SIM) --timescale-override 1ns/100fs
WINDOW_SCOPE       = $(SIM_TOP)/dut

.PHONY: gate-windows window-netlist $(addprefix gate-window-,$(WINDOWS))

window-netlist:
	@test -f "$(WINDOW_LAYOUT_DIR)/final.v" || { echo "windows: no netlist $(WINDOW_LAYOUT_DIR)/final.v"; exit 1; }
	@mkdir -p $(WINDOW_DIR)
	@cp $(WINDOW_LAYOUT_DIR)/final.v $(WINDOW_DIR)/netlist.v
	@tail -n 3 $(WINDOW_DIR)/netlist.v | grep -q '^endmodule' \
		|| { echo "windows: $(WINDOW_LAYOUT_DIR)/final.v is incomplete"; exit 1; }
	@echo "$(WINDOW_LAYOUT_DIR)/final.v of $$(date -u -r $(WINDOW_LAYOUT_DIR)/final.v '+%Y-%m-%d %H:%M:%S UTC')" \
		> $(WINDOW_DIR)/netlist.txt
	@echo "netlist: $$(cat $(WINDOW_DIR)/netlist.txt)"

# A window passes when the run exits 0, its last line is WINDOW PASS and
# the bench reported no error before the window ended.
$(addprefix gate-window-,$(WINDOWS)): gate-window-%: window-netlist $(GATE_CELLS)
	@mkdir -p $(WINDOW_DIR)/$*
	@cd $(WINDOW_DIR)/$* && rm -f window.vcd window.txt && start=$$(date +%s); \
	$(WINDOW_SIM) $(abspath $(SIM_BENCH) tests/gate/power_window.sv) $(abspath $(WINDOW_DIR)/netlist.v) \
		$(abspath $(GATE_CELLS)) $(abspath $(GATE_MEMORY)) --top $(SIM_TOP) --top power_window \
		+test=bist +period_ns=$(SIM_PERIOD) +expected_period_ns=$(WINDOW_PERIOD) +window=$* +vcd=window.vcd \
		> sim.log 2> sim.warnings; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(NOTE|FIGURE|ERROR)' sim.log | head -30; \
	grep -E '^FIGURE window_' sim.log > window.txt; \
	last=$$(tail -n 1 sim.log); \
	echo "window $*: $$last, $$seconds s, $$(du -h window.vcd 2>/dev/null | cut -f 1) dump, netlist $$(cat ../netlist.txt)"; \
	test $$status -eq 0 && test "$$last" = "WINDOW PASS" && ! grep -q -E '^ERROR' sim.log

gate-windows: $(addprefix gate-window-,$(WINDOWS))
