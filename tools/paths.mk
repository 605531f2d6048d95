# ======================================================================
# paths.mk : worst-path breakdown of the final layout with OpenROAD
# ======================================================================

PATHS_DIR         ?= $(BUILD)/paths
PATHS_LAYOUT      ?= $(BUILD)/pnr/final.def
PATHS_ROUTER_SPEF ?= $(BUILD)/pnr/final.spef
PATHS_SIGNOFF     ?= $(BUILD)/signoff/$(TOP)
PATHS_COUNT       ?= 5
PATHS_THREADS     ?= 4
PATHS_RUNS        := func:SS:$(FUNC_SDC) func:FF:$(FUNC_SDC) shift:SS:$(SHIFT_SDC) shift:FF:$(SHIFT_SDC)
PATHS_ENV          = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PATHS_DIR) PATHS_LAYOUT=$(PATHS_LAYOUT) \
                     PATHS_COUNT=$(PATHS_COUNT)

paths_name         = $(word 1,$(subst :, ,$(1)))_$(word 2,$(subst :, ,$(1)))

.PHONY: paths

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------
# OpenROAD times the DEF as sign-off does and gave the worst slack of
# every mode and corner to 0.01 ps. laypnr, on the same layout and SPEF,
# read 12.4 ps more on one gate of a crossing path (_60068_, OA222x2),
# so it is not used here.
#
# Each session takes one mode and one corner. The extraction is
# sign-off's when that run read this same DEF, else the router's. The
# layout is read as it stands and never rebuilt here.
paths:
	@mkdir -p $(PATHS_DIR)
	@test -f $(PATHS_LAYOUT) || { echo "paths: no layout $(PATHS_LAYOUT)"; exit 1; }
	@rm -f $(PATHS_DIR)/worst_paths.rpt $(PATHS_DIR)/worst_paths.rst $(PATHS_DIR)/macro_pins*.rpt
	@signed=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
		$(PATHS_SIGNOFF)/report.json $(PATHS_LAYOUT) 2>/dev/null); \
	current=$$(sha256sum $(PATHS_LAYOUT) | cut -d ' ' -f 1); \
	for run in $(PATHS_RUNS); do \
		mode=$${run%%:*}; sdc=$${run#*:*:}; corner=$${run#*:}; corner=$${corner%%:*}; \
		spef=$(PATHS_ROUTER_SPEF); \
		if [ "$$signed" = "$$current" ] && [ -f $(PATHS_SIGNOFF)/parasitics/$$corner.spef ]; then \
			spef=$(PATHS_SIGNOFF)/parasitics/$$corner.spef; \
		fi; \
		echo "paths: mode $$mode at $$corner on $$spef"; \
		rm -f $(PATHS_DIR)/$${mode}_$$corner.rpt $(PATHS_DIR)/$${mode}_$$corner.rst; \
		$(PATHS_ENV) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SDC=$$sdc PATHS_SPEF=$$spef \
			timeout 1800 openroad -no_init -threads $(PATHS_THREADS) -exit flow/worst_paths.tcl \
			> $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
			|| { tail -n 20 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done
	@cat $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(call paths_name,$(run)).rpt) > $(PATHS_DIR)/worst_paths.rpt
	@cat $(foreach run,$(PATHS_RUNS),$(PATHS_DIR)/$(call paths_name,$(run)).rst) > $(PATHS_DIR)/worst_paths.rst
	@cat $(PATHS_DIR)/worst_paths.rst
	@cat $(PATHS_DIR)/macro_pins_func_SS.rpt $(PATHS_DIR)/macro_pins_func_FF.rpt > $(PATHS_DIR)/macro_pins.rpt
	@cat $(PATHS_DIR)/macro_pins.rpt
