# ======================================================================
# sim_eco.mk : ECO bench checks on broken copies of the patched RTL
# ======================================================================

# The cases are those of sim.mk's sim_bad, on the patched copy and the
# ECO bench, and are defined only in the inner make of eco-sim-bad, whose
# command line names the copy, the bench and the cases.
ECO_SIM_BAD_CASES := eco_threshold_p7_gate eco_bit48_tied eco_first_compare_ge eco_response_inside

ifdef ECO_SIM_BAD
$(eval $(call sim_bad,eco_threshold_p7_gate,$(ECO_SRC)/rtl/reg_file.sv,first_response,,written on an idle block: register 005 reads 1fffffff))
$(eval $(call sim_bad,eco_bit48_tied,$(ECO_SRC)/rtl/flow_update.sv,first_response,,first response after a write on an idle block: 0 outlier records))
$(eval $(call sim_bad,eco_first_compare_ge,$(ECO_SRC)/rtl/flow_update.sv,first_response,,unexpected outlier record))
$(eval $(call sim_bad,eco_response_inside,$(ECO_SRC)/rtl/flow_update.sv,first_response,,flow reads inside a stream of exchange writes at their index: records in))
endif

.PHONY: eco-sim-bad
eco-sim-bad: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory sim-bad ECO_SIM_BAD=1 SIM_DIR=$(ECO_DIR)/sim SIM_RTL="$(ECO_RTL)" \
		SIM_BENCH="$(ECO_BENCH)" SIM_BAD_CASES="$(ECO_SIM_BAD_CASES)"
