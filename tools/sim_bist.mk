# ======================================================================
# sim_bist.mk : BIST starts under traffic, before and after the clear
# ======================================================================

# bist/bist.mk and g1/grade.mk are included after this file, so their
# names are used in recipes alone. The stuck cell lies in word 255,
# outside the run's traffic, and shows in BIST_FAIL bit 9.
BIST_TRAFFIC_STUCK  := +stuck_at_macro=u_flow_bank1 +stuck_at_word=255 +stuck_at_bit=77 +stuck_at_value=1
BIST_TRAFFIC_CASES  := clean stuck
BIST_TRAFFIC_SHOW   := ^(FIGURE|NOTE (BIST starts|BIST with|quiet)|ERROR)

# Reasons for which release 1.4's RTL must fail: a result on STATUS before
# the run can have ended, and in the stuck case BIST_FAIL read as 0 after it
BIST_BASE_STATUS    := STATUS read [0-9]+, [0-9]+ to [0-9]+ edges after the start, reads 000000[01]c before this run can have ended
BIST_BASE_FAIL      := BIST_FAIL reads 00000000 after STATUS 0000001c, expected 00000200

.PHONY: sim-bist-traffic sim-bist-traffic-base bist-sim bist-bench-base bist-bench-base-ci bist-poppy g1-bist-sim \
        g1-bist-bench-base

# ----------------------------------------------------------------------
# The run on one copy, without and with the stuck cell
# ----------------------------------------------------------------------
# Inner targets, called with the copy's SIM_DIR, SIM_RTL and SIM_BENCH.
# BIST_TRAFFIC_SIM is the command that runs the bench, and
# BIST_TRAFFIC_NEEDS what it needs built first: Verilator's binary unless
# the caller names another simulator.
# bist_traffic_run runs the shell's $case into $log, and leaves the
# simulator's exit status in $status and the log's last bench line in
# $last. The bench ends both ways with $finish, so an exit status other
# than 0 means that the run did not reach its end. Each case of
# sim-bist-traffic must exit 0 and end in BENCH PASS. Each case of
# sim-bist-traffic-base must exit 0 and end in BENCH FAIL with the
# reasons above and no other error.
BIST_TRAFFIC_SIM   ?= $(SIM_BINARY)
BIST_TRAFFIC_NEEDS ?= $(SIM_BINARY)

bist_traffic_run = log=$(abspath $(SIM_DIR))/logs/bist_traffic_$$case.log; \
	  stuck=; test $$case = clean || stuck="$(BIST_TRAFFIC_STUCK)"; \
	  ( $(BIST_TRAFFIC_SIM) +test=bist_traffic $$stuck +period_ns=$(SIM_PERIOD) ) > $$log 2> $$log.stderr; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1)

sim-bist-traffic: $(BIST_TRAFFIC_NEEDS)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for case in $(BIST_TRAFFIC_CASES); do \
	  $(bist_traffic_run); \
	  grep -E '$(BIST_TRAFFIC_SHOW)' $$log | head -40; \
	  echo "bist_traffic, $$case: $$last, exit $$status ($$(sed -n 's/^- Verilator: .*walltime \([0-9.]*\) s.*/\1 s/p' $$log))"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

sim-bist-traffic-base: $(BIST_TRAFFIC_NEEDS)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for case in $(BIST_TRAFFIC_CASES); do \
	  $(bist_traffic_run); \
	  grep -E '^(FIGURE bist_traffic_[a-z_]*(early_results|starts)|NOTE BIST starts)' $$log; \
	  echo "bist_traffic, $$case: $$last, exit $$status"; \
	  test $$status -eq 0 || { echo "bist_traffic, $$case: did not run to its end"; failed=$$((failed + 1)); continue; }; \
	  reasons="$(BIST_BASE_STATUS)"; test $$case = clean || reasons="$$reasons|$(BIST_BASE_FAIL)"; \
	  case "$$last" in \
	    "BENCH FAIL ("*) ;; \
	    "BENCH PASS") echo "bist_traffic, $$case: passed, but must fail"; failed=$$((failed + 1)); continue;; \
	    *) echo "bist_traffic, $$case: did not run to its end"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  echo "$$reasons" | tr '|' '\n' | while read -r reason; do \
	    grep -q -E "^ERROR .*$$reason" $$log || { echo "bist_traffic, $$case: no error '$$reason'"; exit 1; }; \
	  done || failed=$$((failed + 1)); \
	  if grep '^ERROR' $$log | grep -q -v -E "$$reasons"; then \
	    grep '^ERROR' $$log | grep -v -E "$$reasons" | head -3; \
	    echo "bist_traffic, $$case: failed on other checks too"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "bist_traffic: every case fails on release 1.4's RTL for its stated reason"

# ----------------------------------------------------------------------
# 873 MHz grade
# ----------------------------------------------------------------------
# The mended copy takes the new run and the release 1.4 run list.
# Release 1.4's copy takes the mended copy's bench and must fail.
bist-sim:
	@$(MAKE) --no-print-directory bist-patch
	@$(MAKE) --no-print-directory sim-bist-traffic SIM_DIR=$(BIST_DIR)/sim SIM_RTL="$(BIST_RTL)" \
		SIM_BENCH="$(BIST_BENCH)"
	@$(MAKE) --no-print-directory sim SIM_DIR=$(BIST_DIR)/sim SIM_RTL="$(BIST_RTL)" SIM_BENCH="$(BIST_BENCH)" \
		SIM_RUNS="$(FIX_RUNS)"

bist-bench-base:
	@$(MAKE) --no-print-directory fix-patch bist-patch
	@$(MAKE) --no-print-directory sim-bist-traffic-base SIM_DIR=$(BIST_DIR)/sim-base SIM_RTL="$(FIX_RTL)" \
		SIM_BENCH="$(BIST_BENCH)"

# The same check in poppy, which builds the bench in seconds where
# Verilator takes minutes; continuous integration runs this one.
bist-bench-base-ci:
	@$(MAKE) --no-print-directory fix-patch bist-patch
	@mkdir -p $(BIST_DIR)/poppy-base
	@printf '%s\n' $(abspath $(FIX_RTL) $(SIM_MODELS) $(BIST_BENCH)) > $(BIST_DIR)/poppy-base/bench.f
	@$(MAKE) --no-print-directory sim-bist-traffic-base SIM_DIR=$(BIST_DIR)/poppy-base BIST_TRAFFIC_NEEDS= \
		BIST_TRAFFIC_SIM="cd $(BIST_DIR)/poppy-base && poppy sim -f bench.f --top $(SIM_TOP) --seed $(SIM_SEED)"

# The new run in Poppy on the mended copy, both cases. Its warnings go to
# their own file, so the log's last line is the bench's.
bist-poppy:
	@$(MAKE) --no-print-directory bist-patch
	@mkdir -p $(BIST_DIR)/poppy
	@printf '%s\n' $(abspath $(BIST_RTL) $(SIM_MODELS) $(BIST_BENCH)) > $(BIST_DIR)/poppy/bench.f
	@failed=0; \
	for case in $(BIST_TRAFFIC_CASES); do \
	  log=bist_traffic_$$case.log; \
	  stuck=; test $$case = clean || stuck="$(BIST_TRAFFIC_STUCK)"; \
	  (cd $(BIST_DIR)/poppy && poppy sim -f bench.f --top $(SIM_TOP) --seed $(SIM_SEED) +test=bist_traffic $$stuck \
	    +period_ns=$(SIM_PERIOD) > $$log 2> bist_traffic_$$case.warnings); status=$$?; \
	  grep -E '^(FIGURE bist_traffic_status_|NOTE BIST starts|ERROR)' $(BIST_DIR)/poppy/$$log | head -20; \
	  last=$$(tail -1 $(BIST_DIR)/poppy/$$log); echo "bist_traffic, $$case, poppy: $$last (exit $$status)"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# 1 GHz grade
# ----------------------------------------------------------------------
# At the grade's period, with the grade's bench on the mended copy, and
# on the grade's copy of release 1.4, where it must fail.
g1-bist-sim:
	@$(MAKE) --no-print-directory bist-patch
	@$(G1_MAKE) sim-bist-traffic SIM_DIR=$(G1_BIST_DIR)/sim SIM_RTL="$(G1_BIST_RTL)" SIM_BENCH="$(G1_BIST_BENCH)"
	@$(G1_MAKE) sim SIM_DIR=$(G1_BIST_DIR)/sim SIM_RTL="$(G1_BIST_RTL)" SIM_BENCH="$(G1_BIST_BENCH)" \
		SIM_RUNS="$(FIX_RUNS)"

g1-bist-bench-base:
	@$(MAKE) --no-print-directory g1-patch bist-patch
	@$(G1_MAKE) sim-bist-traffic-base SIM_DIR=$(G1_BIST_DIR)/sim-base SIM_RTL="$(G1_RTL)" \
		SIM_BENCH="$(G1_BIST_BENCH)"
