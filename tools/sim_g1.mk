# ======================================================================
# sim_g1.mk : bench runs of the 1 GHz grade
# ======================================================================

# g1/grade.mk is included after this file, so its names are used in
# recipes alone.
G1_SIM_BAD_CASES := g1_time_step_873

.PHONY: g1-sim g1-bench-base

# ----------------------------------------------------------------------
# Runs on the grade's RTL
# ----------------------------------------------------------------------
# The release 1.4 runs, each alone, at the grade's period. The bench's
# reg_clk walks across the core period unless a run sets its period.
g1-sim:
	@$(MAKE) --no-print-directory g1-patch
	@$(G1_MAKE) sim SIM_BENCH="$(G1_BENCH)" SIM_RUNS="$(FIX_RUNS)"

# ----------------------------------------------------------------------
# The grade's bench on the 873 MHz time step
# ----------------------------------------------------------------------
# At 1.0 ns a copy with release 1.4's engine time step runs 14.45% fast,
# so its entries age out early and the sweep run must reach its end and
# fail. The case is that of sim.mk's sim_bad, defined only in the inner
# make.
ifdef G1_SIM_BAD
$(eval $(call sim_bad,g1_time_step_873,$(filter %/maintenance_source.sv,$(SIM_RTL)),sweep,,dense entries. round 0. before they age out: register 019 reads))
endif

g1-bench-base:
	@$(MAKE) --no-print-directory g1-patch
	@$(G1_MAKE) sim-bad G1_SIM_BAD=1 SIM_BENCH="$(G1_BENCH)" SIM_BAD_CASES="$(G1_SIM_BAD_CASES)"
