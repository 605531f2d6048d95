# ======================================================================
# bist_gate.mk : BIST result clear runs on the ECO netlists in poppy
# ======================================================================

# bist/bist.mk is read after this file, so its names are used in recipes
# and deferred assignments only.
bist_gate_make = $(MAKE) --no-print-directory $(1) GATE_DIR=$(2) GATE_RUN=$(2)/$(3) GATE_NETLIST=$(4)

.PHONY: bist-gate g1-bist-gate compact-bist-gate

# ----------------------------------------------------------------------
# BIST with a stuck cell in each macro
# ----------------------------------------------------------------------
# The netlist runs of gate-bist on each changed layout: no fault, then a
# stuck cell in each of the twelve macros, each of which must set only
# its own bit.
bist-gate:
	@$(call bist_gate_make,gate-bist,$(BIST_DIR)/gate,bist,$(BIST_PNR)/final.v)

g1-bist-gate:
	@$(call bist_gate_make,gate-bist,$(G1_BIST_DIR)/gate,bist,$(G1_BIST_PNR)/final.v) SIM_PERIOD=$(G1_PERIOD_NS)

compact-bist-gate:
	@$(call bist_gate_make,gate-bist,$(CP_DIR)/bist/gate,bist,$(CP_BIST_PNR)/final.v)

# ----------------------------------------------------------------------
# BIST starts under traffic on the netlists
# ----------------------------------------------------------------------
# The bench's bist_traffic run, without and with the stuck cell of
# tools/sim_bist.mk, on each changed layout's netlist, where each case
# must exit 0 and end in BENCH PASS; and on the netlist of the layout
# that the ECO started from, where the clean case must fail on an early
# STATUS result and the stuck case on BIST_FAIL read as 0. Inner targets
# take GATE_RUN, GATE_NETLIST and TRAFFIC_BENCH.
bist_gate_traffic = $(call eco_gate_sim,$(TRAFFIC_BENCH),$(SIM_TOP),$(GATE_RUN)/netlist.v,bist_traffic_$(1),\
	+test=bist_traffic $(if $(filter stuck,$(1)),$(BIST_TRAFFIC_STUCK)) +period_ns=$(SIM_PERIOD),$(2))

.PHONY: bist-traffic-gate bist-traffic-gate-base bist-bench-gate g1-bist-bench-gate compact-bist-bench-gate

bist-traffic-gate: gate-netlist gate-cells
	@failed=0; \
	$(call bist_gate_traffic,clean,) || failed=$$((failed + 1)); \
	$(call bist_gate_traffic,stuck,) || failed=$$((failed + 1)); \
	echo "bist-traffic-gate: $$failed of 2 runs failed on $(GATE_NETLIST)"; \
	test $$failed -eq 0

bist-traffic-gate-base: gate-netlist gate-cells
	@wrong=0; \
	$(call bist_gate_traffic,clean,$(BIST_BASE_STATUS)) || wrong=$$((wrong + 1)); \
	$(call bist_gate_traffic,stuck,$(BIST_BASE_FAIL)) || wrong=$$((wrong + 1)); \
	echo "bist-traffic-gate-base: $$wrong of 2 runs did not fail as they must on $(GATE_NETLIST)"; \
	test $$wrong -eq 0

bist-bench-gate:
	@$(MAKE) --no-print-directory bist-patch
	@status=0; \
	$(call bist_gate_make,bist-traffic-gate,$(BIST_DIR)/gate,traffic,$(BIST_PNR)/final.v) \
		TRAFFIC_BENCH="$(BIST_BENCH)" || status=1; \
	$(call bist_gate_make,bist-traffic-gate-base,$(BIST_DIR)/gate,traffic_release_1_4,$(FIX_PNR)/final.v) \
		TRAFFIC_BENCH="$(BIST_BENCH)" || status=1; \
	exit $$status

g1-bist-bench-gate:
	@$(MAKE) --no-print-directory bist-patch
	@status=0; \
	$(call bist_gate_make,bist-traffic-gate,$(G1_BIST_DIR)/gate,traffic,$(G1_BIST_PNR)/final.v) \
		TRAFFIC_BENCH="$(G1_BIST_BENCH)" SIM_PERIOD=$(G1_PERIOD_NS) || status=1; \
	$(call bist_gate_make,bist-traffic-gate-base,$(G1_BIST_DIR)/gate,traffic_release_1_5,$(G1_SPARE_PNR)/final.v) \
		TRAFFIC_BENCH="$(G1_BIST_BENCH)" SIM_PERIOD=$(G1_PERIOD_NS) || status=1; \
	exit $$status

compact-bist-bench-gate:
	@$(MAKE) --no-print-directory bist-patch
	@status=0; \
	$(call bist_gate_make,bist-traffic-gate,$(CP_DIR)/bist/gate,traffic,$(CP_BIST_PNR)/final.v) \
		TRAFFIC_BENCH="$(BIST_BENCH)" || status=1; \
	$(call bist_gate_make,bist-traffic-gate-base,$(CP_DIR)/bist/gate,traffic_release_1_6,$(CP_SPARE_PNR)/final.v) \
		TRAFFIC_BENCH="$(BIST_BENCH)" || status=1; \
	exit $$status
