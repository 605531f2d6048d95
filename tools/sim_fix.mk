# ======================================================================
# sim_fix.mk : release 1.4 bench runs and broken copies
# ======================================================================

# Sign-off runs the enable cases behind the outlier run, with
# +outlier_enable. Here each runs alone, after the release and ECO runs.
FIX_ENABLE_RUNS   := outlier_enable outlier_enable_traffic outlier_enable_reset
FIX_RUNS           = $(ECO_RUNS) $(FIX_ENABLE_RUNS)
FIX_SIM_BAD_CASES := fix_enable_direction_swapped fix_enable_read_inverted fix_enable_readback_cut \
                     fix_enable_reset_zero fix_enable_after_drop fix_enable_late
FIX_SIM_DIR       ?= $(FIX_DIR)/sim
FIX_SIM_BAD_DIR   ?= $(FIX_DIR)/sim-bad

.PHONY: fix-sim fix-sim-release fix-bench-base fix-sim-bad

# ----------------------------------------------------------------------
# Runs on the release 1.4 RTL
# ----------------------------------------------------------------------
fix-sim: $(FIX_SRC)/patched
	@$(MAKE) --no-print-directory sim SIM_DIR=$(FIX_SIM_DIR) SIM_RTL="$(FIX_RTL)" SIM_BENCH="$(FIX_BENCH)" \
		SIM_RUNS="$(FIX_RUNS)"

fix-sim-release: $(FIX_RELEASE)/patched
	@$(MAKE) --no-print-directory sim SIM_DIR=$(FIX_DIR)/sim-release SIM_RTL="$(FIX_RELEASE_RTL)" \
		SIM_BENCH="$(FIX_RELEASE_BENCH)"

# ----------------------------------------------------------------------
# Enable runs on release 1.2's RTL
# ----------------------------------------------------------------------
# Address 0x006 reads 0 there and filters nothing, so every enable run
# must reach its end and fail. The ECO copy is only read, never rebuilt.
fix-bench-base: $(FIX_SRC)/patched
	@test -f $(ECO_SRC)/patched || { echo "fix-bench-base: $(ECO_SRC) is not patched, run make eco-patch"; exit 1; }
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(FIX_DIR)/sim-base SIM_RTL="$(ECO_RTL)" SIM_BENCH="$(FIX_BENCH)" \
		SIM_RUNS="$(FIX_ENABLE_RUNS)" > $(FIX_DIR)/sim-base.log 2>&1; then \
		cat $(FIX_DIR)/sim-base.log; echo "fix-bench-base: the fix bench passed on release 1.2's RTL"; exit 1; \
	fi; \
	grep -E '^(outlier_enable[a-z_]*:|sim:)' $(FIX_DIR)/sim-base.log; \
	runs=$(words $(FIX_ENABLE_RUNS)); \
	test $$(grep -c -E '^outlier_enable[a-z_]*: BENCH FAIL \(' $(FIX_DIR)/sim-base.log) -eq $$runs \
		|| { echo "fix-bench-base: not every enable run reached its end and failed"; exit 1; }; \
	echo "fix-bench-base: all $$runs enable runs fail on release 1.2's RTL, as they must"

# ----------------------------------------------------------------------
# Broken copies of the release 1.4 RTL
# ----------------------------------------------------------------------
# The cases are those of sim.mk's sim_bad, defined only in the inner makes
# of fix-sim-bad. The copies are built first, side by side under make -j.
ifdef FIX_SIM_BAD
$(eval $(call sim_bad,fix_enable_direction_swapped,$(FIX_SRC)/rtl/outlier_queue.sv,outlier_enable,,enable 2 written as 00000002. write. completion late: 0 outlier records. expected 1))
$(eval $(call sim_bad,fix_enable_read_inverted,$(FIX_SRC)/rtl/outlier_queue.sv,outlier_enable,,enable 3 written as 00000003. +read. completion late: 0 outlier records. expected 1))
$(eval $(call sim_bad,fix_enable_readback_cut,$(FIX_SRC)/rtl/reg_file.sv,outlier_enable,,bits 31:2. write of 00000003: register 006 reads 00000000. expected 00000003))
$(eval $(call sim_bad,fix_enable_reset_zero,$(FIX_SRC)/rtl/reg_file.sv,outlier_enable,,reset value. write. completion late: 0 outlier records. expected 1))
$(eval $(call sim_bad,fix_enable_after_drop,$(FIX_SRC)/rtl/outlier_queue.sv,outlier_enable,,full queue with write records disabled: register 01b reads))
$(eval $(call sim_bad,fix_enable_late,$(FIX_SRC)/rtl/outlier_queue.sv,outlier_enable_traffic,,in mid-traffic: [a-z]+ record of port [0-3] sampled at the latest perform edge))
endif

FIX_SIM_BAD_ARGS = FIX_SIM_BAD=1 SIM_DIR=$(FIX_SIM_BAD_DIR) SIM_RTL="$(FIX_RTL)" SIM_BENCH="$(FIX_BENCH)" \
                   SIM_BAD_CASES="$(FIX_SIM_BAD_CASES)"

fix-sim-bad: $(FIX_SRC)/patched
	@$(MAKE) --no-print-directory $(FIX_SIM_BAD_ARGS) \
		$(foreach case,$(FIX_SIM_BAD_CASES),$(FIX_SIM_BAD_DIR)/bad/$(case)/V$(SIM_TOP))
	@$(MAKE) --no-print-directory sim-bad $(FIX_SIM_BAD_ARGS)
