# ======================================================================
# ir.mk : hand-off drop maps of both supply rails with laypnr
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
ir-maps: $(IR_SOURCES) flow/ir_maps.tcl flow/settings.tcl
	@mkdir -p $(IR_DIR)
	@rm -f $(IR_DIR)/ir_summary.txt $(IR_DIR)/VDD_drop.png $(IR_DIR)/VSS_drop.png
	@$(IR_ENV) timeout 1800 laypnr -threads $(IR_THREADS) -exit flow/ir_maps.tcl \
		> $(IR_DIR)/ir_maps.log 2>&1; status=$$?; \
		if [ -f $(IR_DIR)/ir_summary.txt ]; then cat $(IR_DIR)/ir_summary.txt; \
		else grep -E 'ERROR|^Error' $(IR_DIR)/ir_maps.log | tail -n 5; echo "IR MAPS FAIL: no summary"; fi; \
		exit $$status
