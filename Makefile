# ======================================================================
# Makefile : build, check and sign-off of exchange_analytics
# ======================================================================

TOP       := exchange_analytics
BUILD     := build
CONFIG    := signoff/$(TOP).toml
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# The netlist that every later stage reads
SYNTH_DIR     ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v

.DEFAULT_GOAL := synth
.PHONY: lint sim model synth floorplan place ci-flow early eq signoff ci clean hold-map FORCE \
        power-breakdown power-breakdown-bad \
        ci-signoff ci-early eq-synth eq-placed

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds the hash of its prerequisites' content and is rewritten
# only when that hash changes, so a stage reruns after an edit and not
# after a checkout or a touch. STAMP_NOTE adds text such as a tool
# version to the hash.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAMP_NOTE)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# The rules of each stage come from the includes: the simulator, the
# synthesis and equivalence runs, and the layout in tools/, the protocol
# models in model/.
include $(wildcard tools/*.mk)
-include model/model.mk

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
FINAL_DEF   ?= $(BUILD)/pnr/final.def
FINAL_GDS   ?= $(BUILD)/pnr/final.gds
EARLY_INPUT ?= $(PLACED_DEF)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff-early

# The sign-off command judges the final layout; the project's own checks
# cover what it does not: scan shift and BIST on the final netlist, the
# SLVT share, no unknown control output after reset, the floorplan and
# scan targets, and the IR maps at the stated load. The clock census and
# the hold buffer picture follow. Every step runs, and the target fails
# if any of them failed.
SIGNOFF_OWN  := gate sim-xcheck ci-layout-check ir-maps clock-census hold-map
SIGNOFF_ARGS ?= -j 8

signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST)
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	for step in $(SIGNOFF_OWN); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Hold buffer picture
# ----------------------------------------------------------------------
HOLD_MAP := $(BUILD)/pnr/hold_map.png

$(HOLD_MAP): $(FINAL_DEF) flow/hold_map.py
	$(PYTHON) flow/hold_map.py --def $(FINAL_DEF) --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --out $@

hold-map: $(HOLD_MAP)

# ----------------------------------------------------------------------
# Clock and register power breakdown
# ----------------------------------------------------------------------
# POWER_RUN is a sign-off run folder with its power and activity steps,
# POWER_DEF the layout that it signed off.
POWER_RUN    ?= $(BUILD)/signoff/$(TOP)
POWER_DEF    ?= $(FINAL_DEF)
POWER_REPORT ?= $(BUILD)/power_breakdown.txt
POWER_BAD    := $(BUILD)/power_breakdown_bad

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	$(PYTHON) flow/power_breakdown.py --run $(POWER_RUN) --def $(POWER_DEF) --out $(POWER_REPORT)

# Each damaged copy of the table must be refused with its own message.
power-breakdown-bad:
	@status=0; \
	for damage in "head -n 1000|missing from" "sed 1s/total_w/total/|unknown header"; do \
		rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power $(POWER_BAD)/activity || exit 1; \
		$${damage%%|*} $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv || exit 1; \
		cp $(POWER_RUN)/power/clocks.log $(POWER_BAD)/power/ || exit 1; \
		cp $(POWER_RUN)/activity/activity.tcl $(POWER_BAD)/activity/ || exit 1; \
		if $(PYTHON) flow/power_breakdown.py --run $(POWER_BAD) --def $(POWER_DEF) \
			--out $(POWER_BAD)/breakdown.txt 2> $(POWER_BAD)/error.txt; then \
			echo "power-breakdown-bad: '$${damage%%|*}' was accepted"; status=1; \
		elif grep -q "$${damage##*|}" $(POWER_BAD)/error.txt; then \
			echo "power-breakdown-bad: '$${damage%%|*}' refused: $$(cat $(POWER_BAD)/error.txt)"; \
		else \
			echo "power-breakdown-bad: '$${damage%%|*}' refused for another cause: $$(cat $(POWER_BAD)/error.txt)"; status=1; \
		fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# Each step runs even when an earlier one failed, and the last line
# counts them. A step that cannot run counts as failed.
CI_STEPS := ci-signoff unit ci-flow eq-placed ci-early ci-layout-check gate

ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci

ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "---- $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "---- $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "---- $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------
# build/ may be a link to a cache folder: empty it and keep the link.
clean:
	rm -rf $(BUILD)/*
