# ======================================================================
# sim.mk : testbench runs in Verilator and Poppy
# ======================================================================

SIM_DIR      := $(BUILD)/sim
SIM_RTL      ?= $(RTL)
SIM_BENCH    := tb/ea_model.sv tb/ea_traffic.sv tb/exchange_analytics_tb.sv
SIM_MODELS   := tb/models/fakeram_256x128.sv tb/cells/ICGx4_ASAP7_75t_L.sv
SIM_TOP      := exchange_analytics_tb
SIM_PERIOD   := 1.145
SIM_SEED     ?= 1
SIM_THREADS  := 4

SIM_RUNS     := workload latency forwarding one_bank exchanges saturation \
                sweep outliers core_reset reg_reset bist random

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN \
                   --top-module $(SIM_TOP) -j $(SIM_THREADS)

.PHONY: sim sim-build sim-poppy sim-xcheck sim-xcheck-bad sim-depth sim-bist-stuck sim-bad \
        $(addprefix sim-,$(SIM_RUNS))

# ----------------------------------------------------------------------
# Verilator, the sign-off simulator
# ----------------------------------------------------------------------
SIM_BINARY := $(SIM_DIR)/verilator/V$(SIM_TOP)

$(SIM_BINARY): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

sim-build: $(SIM_BINARY)

# Each run's log ends in BENCH PASS or the run fails
define sim_run
sim-$(1): $$(SIM_BINARY)
	@mkdir -p $$(SIM_DIR)/logs
	@$$(SIM_BINARY) +test=$(1) $(if $(filter random,$(1)),+seed=$$(SIM_SEED)) +period_ns=$$(SIM_PERIOD) \
	  > $$(SIM_DIR)/logs/$(1).log 2>&1; \
	grep -E '^(FIGURE|NOTE|ERROR)' $$(SIM_DIR)/logs/$(1).log | head -40; \
	last=$$$$(grep -v '^- ' $$(SIM_DIR)/logs/$(1).log | tail -1); echo "$(1): $$$$last"; \
	test "$$$$last" = "BENCH PASS"
endef
$(foreach run,$(SIM_RUNS),$(eval $(call sim_run,$(run))))

sim: $(SIM_BINARY)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=$$((failed + 1)); \
	done; \
	echo "sim: $$failed of $(words $(SIM_RUNS)) runs failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Poppy, four states
# ----------------------------------------------------------------------
$(SIM_DIR)/poppy/bench.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)) > $@

sim-poppy: $(SIM_DIR)/poppy/bench.f
	cd $(SIM_DIR)/poppy && poppy sim -f bench.f --top $(SIM_TOP) --seed $(SIM_SEED) \
	  +test=$(or $(TEST),random) +seed=$(SIM_SEED) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > run.log 2>&1; \
	status=$$?; tail -3 run.log; test $$status -eq 0 && test "$$(tail -1 run.log)" = "BENCH PASS"

# No control output may be unknown once the resets have acted
XCHECK_BENCH := tb/reset_state_tb.sv

$(SIM_DIR)/xcheck/design.f: $(SIM_RTL) $(SIM_MODELS) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(SIM_RTL) $(SIM_MODELS) $(XCHECK_BENCH)) > $@

sim-xcheck: $(SIM_DIR)/xcheck/design.f
	cd $(SIM_DIR)/xcheck && poppy sim -f design.f --top reset_state_tb --seed $(SIM_SEED) > run.log 2>&1; \
	status=$$?; tail -3 run.log; test $$status -eq 0 && test "$$(tail -1 run.log)" = "BENCH PASS"

# The same check on a copy of the design whose outlier valid flop keeps no reset,
# which must fail
sim-xcheck-bad: $(SIM_DIR)/xcheck/design.f
	@mkdir -p $(SIM_DIR)/xcheck-bad
	cp $(SIM_RTL) $(SIM_DIR)/xcheck-bad/
	sed -i -f tests/cases/drop_outlier_valid_reset.sed $(SIM_DIR)/xcheck-bad/outlier_queue.sv
	! cmp -s rtl/outlier_queue.sv $(SIM_DIR)/xcheck-bad/outlier_queue.sv
	printf '%s\n' $(addprefix $(abspath $(SIM_DIR)/xcheck-bad)/,$(notdir $(SIM_RTL))) \
	  $(abspath $(SIM_MODELS) $(XCHECK_BENCH)) > $(SIM_DIR)/xcheck-bad/design.f
	cd $(SIM_DIR)/xcheck-bad && poppy sim -f design.f --top reset_state_tb --seed $(SIM_SEED) > run.log 2>&1; \
	status=$$?; tail -3 run.log; test $$status -ne 0

# ----------------------------------------------------------------------
# Sustained rate at the write-buffer depth limits
# ----------------------------------------------------------------------
# The bench may not override parameters, so each depth builds from a
# copy of the design whose top default is changed. The rate under bank
# bursts, from the one_bank run, must rise with the depth. The bench holds
# that rate to the floor of the built depth, so the one_bank runs at the
# other depths may fail that check alone.
SIM_DEPTHS := 2 4 6
SIM_BUILT_DEPTH := 6

define sim_depth
$(SIM_DIR)/depth$(1)/V$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $$(@D)/rtl
	cp $(SIM_RTL) $$(@D)/rtl/
	sed -i 's/parameter int WRITE_BUFFER_DEPTH = [0-9]*/parameter int WRITE_BUFFER_DEPTH = $(1)/' $$(@D)/rtl/exchange_analytics.sv
	grep -q 'parameter int WRITE_BUFFER_DEPTH = $(1)$$$$' $$(@D)/rtl/exchange_analytics.sv
	verilator $$(VERILATOR_FLAGS) -Mdir $$(@D) $$(addprefix $$(@D)/rtl/,$$(notdir $(SIM_RTL))) $(SIM_MODELS) \
	  $(SIM_BENCH) > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }
endef
$(foreach depth,$(SIM_DEPTHS),$(eval $(call sim_depth,$(depth))))

sim-depth: $(foreach depth,$(SIM_DEPTHS),$(SIM_DIR)/depth$(depth)/V$(SIM_TOP))
	@failed=0; rates=""; \
	for depth in $(SIM_DEPTHS); do \
	  for run in workload one_bank; do \
	    log=$(SIM_DIR)/depth$$depth/$$run.log; \
	    $(SIM_DIR)/depth$$depth/V$(SIM_TOP) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$depth != $(SIM_BUILT_DEPTH) ] && [ $$run = one_bank ] && grep -q 'below the floor' $$log \
	       && ! grep '^ERROR' $$log | grep -q -v 'below the floor'; then \
	      last="BENCH PASS but for the floor of depth $(SIM_BUILT_DEPTH)"; \
	    else \
	      test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	    fi; \
	    echo "depth $$depth, $$run:" $$(sed -n 's/^FIGURE \(.*_permille\)/\1/p' $$log) "($$last)"; \
	  done; \
	  rates="$$rates $$(sed -n 's/^FIGURE burst_rate_permille //p' $(SIM_DIR)/depth$$depth/one_bank.log)"; \
	done; \
	echo "burst_rate_permille by depth ($(SIM_DEPTHS)):$$rates"; \
	echo "$$rates" | awk '{ for (i = 2; i <= NF; i++) if ($$i <= $$(i - 1)) exit 1; exit NF != $(words $(SIM_DEPTHS)) }' \
	  || { echo "sim-depth: the rate under bank bursts does not rise with the depth"; failed=$$((failed + 1)); }; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# BIST with a stuck cell in each macro
# ----------------------------------------------------------------------
# The macro model takes the fault from plusargs, and the bench expects the
# macro's own bit of BIST_FAIL. The word lies outside the traffic of the
# bist run. Bit and value change from macro to macro.
SIM_MACROS := u_xch_bank0 u_xch_bank1 u_xch_bank2 u_xch_bank3 \
              u_itl_bank0 u_itl_bank1 u_itl_bank2 u_itl_bank3 \
              u_flow_bank0 u_flow_bank1 u_flow_bank2 u_flow_bank3
SIM_STUCK_WORD := 250

sim-bist-stuck: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; bit=5; \
	for macro in $(SIM_MACROS); do \
	  log=$(SIM_DIR)/logs/bist_$$macro.log; \
	  $(SIM_BINARY) +test=bist +stuck_at_macro=$$macro +stuck_at_word=$(SIM_STUCK_WORD) +stuck_at_bit=$$bit \
	    +stuck_at_value=$$((bit % 2)) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  echo "$$macro, bit $$bit stuck at $$((bit % 2)): $$(sed -n 's/^NOTE BIST with //p' $$log), $$last"; \
	  grep '^ERROR' $$log | head -3; \
	  test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	  bit=$$(( (bit + 11) % 128 )); \
	done; \
	echo "sim-bist-stuck: $$failed of $(words $(SIM_MACROS)) runs failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Bench checks on broken copies
# ----------------------------------------------------------------------
# Each case copies the design and the bench, changes one file with its
# script of tests/cases/, and runs one bench run, which must reach its end
# and fail with the given error. A script that changes nothing stops the
# case. Arguments: case, file, run, plusargs, error.
define sim_bad
$(SIM_DIR)/bad/$(1)/V$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) tests/cases/$(1).sed
	@mkdir -p $$(@D)/src
	cp $(SIM_RTL) $(SIM_BENCH) $$(@D)/src/
	sed -i -f tests/cases/$(1).sed $$(@D)/src/$(notdir $(2))
	! cmp -s $(2) $$(@D)/src/$(notdir $(2))
	verilator $$(VERILATOR_FLAGS) -Mdir $$(@D) $$(addprefix $$(@D)/src/,$$(notdir $(SIM_RTL))) $(SIM_MODELS) \
	  $$(addprefix $$(@D)/src/,$$(notdir $(SIM_BENCH))) > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }

sim-bad-$(1): $(SIM_DIR)/bad/$(1)/V$(SIM_TOP)
	@log=$(SIM_DIR)/bad/$(1)/$(3).log; \
	$$< +test=$(3) $(4) +period_ns=$$(SIM_PERIOD) > $$$$log 2>&1; \
	grep -E '^ERROR' $$$$log | head -3; \
	last=$$$$(grep -v '^- ' $$$$log | tail -1); echo "$(1): $$$$last"; \
	case "$$$$last" in "BENCH FAIL ("*) ;; *) echo "$(1): did not run to its end"; exit 1;; esac; \
	grep -q -E '^ERROR .*$(5)' $$$$log || { echo "$(1): failed, but not with '$(5)'"; exit 1; }; \
	echo "$(1): fails as it must"

SIM_BAD_CASES += $(1)
endef

SIM_STUCK_FLOW3 := +stuck_at_macro=u_flow_bank3 +stuck_at_word=$(SIM_STUCK_WORD) +stuck_at_bit=9 +stuck_at_value=1

$(eval $(call sim_bad,virus_counting_stamps,tb/ea_traffic.sv,workload,,power virus: data bit [0-9]+ changes in))
$(eval $(call sim_bad,bist_compare_cut,rtl/bank_scheduler.sv,bist,$(SIM_STUCK_FLOW3),register 002 reads 00000000. expected 00000800))
$(eval $(call sim_bad,sweep_slow,rtl/maintenance_source.sv,sweep,,one pass after they aged out: register 019 reads))
$(eval $(call sim_bad,burst_schedule_slow,rtl/bank_schedule.sv,one_bank,,under bank bursts. below the floor))
$(eval $(call sim_bad,untracked_slot_kept,rtl/exchange_decide.sv,exchanges,,table 0 word [0-9]+ reads))

sim-bad:
	@failed=0; \
	for case in $(SIM_BAD_CASES); do \
	  $(MAKE) --no-print-directory sim-bad-$$case || failed=$$((failed + 1)); \
	done; \
	echo "sim-bad: $$failed of $(words $(SIM_BAD_CASES)) cases did not fail as they must"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------
# Each bench of tests/unit is built alone over the whole design, with
# itself as top. A run passes on exit 0 with the bench's pass line last.
UNIT_DIR     := $(SIM_DIR)/unit
UNIT_BENCHES := bank_scheduler_tb reg_crossing_tb sram_clock_gate_tb
UNIT_FLAGS   := $(filter-out --top-module $(SIM_TOP),$(VERILATOR_FLAGS))

UNIT_PASS.bank_scheduler_tb  := UNIT PASS bank_scheduler depth 4 test all
UNIT_PASS.reg_crossing_tb    := reg_crossing_tb: PASS
UNIT_PASS.sram_clock_gate_tb := BENCH PASS

.PHONY: unit sim-sram-gate sim-sram-gate-poppy sim-sram-gate-bad $(addprefix unit-,$(UNIT_BENCHES))

define unit_run
$(UNIT_DIR)/$(1)/V$(1): $(SIM_RTL) $(SIM_MODELS) tests/unit/$(1).sv
	@mkdir -p $$(@D)
	verilator $$(UNIT_FLAGS) --top-module $(1) -Mdir $$(@D) $(SIM_RTL) $(SIM_MODELS) tests/unit/$(1).sv \
	  > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }

unit-$(1): $(UNIT_DIR)/$(1)/V$(1)
	@log=$(UNIT_DIR)/$(1)/run.log; \
	$$< > $$$$log 2>&1; status=$$$$?; \
	grep -E '^(NOTE|ERROR)' $$$$log | head -40; \
	last=$$$$(grep -v '^- ' $$$$log | tail -1); echo "$(1): $$$$last (exit $$$$status)"; \
	test $$$$status -eq 0 && test "$$$$last" = "$$(UNIT_PASS.$(1))"
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_run,$(bench))))

unit: $(addprefix $(UNIT_DIR)/,$(foreach bench,$(UNIT_BENCHES),$(bench)/V$(bench)))
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory unit-$$bench || failed=$$((failed + 1)); \
	done; \
	echo "unit: $$failed of $(words $(UNIT_BENCHES)) benches failed"; \
	test $$failed -eq 0

# Macro clock gate
# Idle read data is masked, so a gate that never closes passes every
# functional run. The unit bench counts the macro clock pulses instead.
sim-sram-gate: unit-sram_clock_gate_tb

$(UNIT_DIR)/poppy/bench.f: $(SIM_RTL) $(SIM_MODELS) tests/unit/sram_clock_gate_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $^) > $@

sim-sram-gate-poppy: $(UNIT_DIR)/poppy/bench.f
	cd $(UNIT_DIR)/poppy && poppy sim -f bench.f --top sram_clock_gate_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) > run.log 2>&1; \
	status=$$?; tail -3 run.log; test $$status -eq 0 && test "$$(tail -1 run.log)" = "BENCH PASS"

# Unit bench checks on broken copies, which join those of sim-bad.
# Arguments: case, file, bench, error.
define unit_bad
$(SIM_DIR)/bad/$(1)/V$(3): $(SIM_RTL) $(SIM_MODELS) tests/unit/$(3).sv tests/cases/$(1).sed
	@mkdir -p $$(@D)/src
	cp $(SIM_RTL) $$(@D)/src/
	sed -i -f tests/cases/$(1).sed $$(@D)/src/$(notdir $(2))
	! cmp -s $(2) $$(@D)/src/$(notdir $(2))
	verilator $$(UNIT_FLAGS) --top-module $(3) -Mdir $$(@D) $$(addprefix $$(@D)/src/,$$(notdir $(SIM_RTL))) \
	  $(SIM_MODELS) tests/unit/$(3).sv > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }

sim-bad-$(1): $(SIM_DIR)/bad/$(1)/V$(3)
	@log=$(SIM_DIR)/bad/$(1)/run.log; \
	$$< > $$$$log 2>&1; \
	grep -E '^ERROR' $$$$log | head -3; \
	last=$$$$(grep -v '^- ' $$$$log | tail -1); echo "$(1): $$$$last"; \
	case "$$$$last" in "BENCH FAIL ("*) ;; *) echo "$(1): did not run to its end"; exit 1;; esac; \
	grep -q -E '^ERROR .*$(4)' $$$$log || { echo "$(1): failed, but not with '$(4)'"; exit 1; }; \
	echo "$(1): fails as it must"

SIM_BAD_CASES += $(1)
endef

$(eval $(call unit_bad,sram_gate_enable_tied,rtl/sram_256x128.sv,sram_clock_gate_tb,macro clock pulses with chip_enable and scan_en low))

sim-sram-gate-bad: sim-bad-sram_gate_enable_tied
