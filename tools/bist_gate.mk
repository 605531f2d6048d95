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
