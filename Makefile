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
# Continuous integration
# ----------------------------------------------------------------------
# Each step runs even when an earlier one failed, and the last line
# counts them. A step that cannot run counts as failed.
CI_STEPS := ci-signoff ci-flow eq-placed ci-early ci-layout-check gate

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
