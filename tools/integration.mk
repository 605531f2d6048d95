# ======================================================================
# integration.mk : clock arrival and pin tables with laypnr
# ======================================================================

INTEGRATION_DIR     ?= $(BUILD)/integration
INTEGRATION_STAGE   ?= 9_eco
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
INTEGRATION_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(FUNC_SDC) \
                       SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/route_checks.tcl
CLOCK_CORNERS       := SS TT FF
CLOCK_THREADS       ?= 4

.PHONY: clock-arrival pin-table

# ----------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------
# Each corner is timed in its own session on sign-off's extraction of
# the final layout. The target refuses parasitics of a sign-off run that
# read another final DEF, and never rebuilds the layout or reruns
# sign-off.
clock-arrival:
	@mkdir -p $(INTEGRATION_DIR)
	@test -f $(INTEGRATION_SIGNOFF)/report.json || { echo "clock-arrival: no sign-off run in $(INTEGRATION_SIGNOFF)"; exit 1; }
	@signed=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
		$(INTEGRATION_SIGNOFF)/report.json $(PNR_DIR)/final.def); \
	current=$$(sha256sum $(PNR_DIR)/final.def | cut -d ' ' -f 1); \
	test "$$signed" = "$$current" \
		|| { echo "clock-arrival: the sign-off run in $(INTEGRATION_SIGNOFF) read another $(PNR_DIR)/final.def"; exit 1; }
	@rm -f $(INTEGRATION_DIR)/clock_arrival.rpt
	@for corner in $(CLOCK_CORNERS); do \
		$(INTEGRATION_ENV) CLOCK_STAGE=$(INTEGRATION_STAGE) CLOCK_CORNER=$$corner CLOCK_DIR=$(INTEGRATION_DIR) \
		CLOCK_SPEF=$(INTEGRATION_SIGNOFF)/parasitics/$$corner.spef \
		laypnr --no-guess -threads $(CLOCK_THREADS) -exit flow/clock_arrival.tcl \
			> $(INTEGRATION_DIR)/clock_arrival_$$corner.log 2>&1 \
			|| { tail -n 20 $(INTEGRATION_DIR)/clock_arrival_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(CLOCK_CORNERS),$(INTEGRATION_DIR)/clock_arrival_$(corner).rpt) \
		> $(INTEGRATION_DIR)/clock_arrival.rpt
	@cat $(INTEGRATION_DIR)/clock_arrival.rpt

# ----------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------
pin-table:
	@mkdir -p $(INTEGRATION_DIR)
	$(INTEGRATION_ENV) PIN_STAGE=$(INTEGRATION_STAGE) PIN_DIR=$(INTEGRATION_DIR) \
		laypnr --no-guess -threads 1 -exit flow/pin_table.tcl > $(INTEGRATION_DIR)/pin_table.log 2>&1 \
		|| { tail -n 20 $(INTEGRATION_DIR)/pin_table.log; exit 1; }
	@cat $(INTEGRATION_DIR)/pins.rst
