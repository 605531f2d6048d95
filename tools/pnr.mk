# ======================================================================
# pnr.mk : floorplan and placement with laypnr
# ======================================================================

PNR_DIR        ?= $(BUILD)/pnr
PNR_LOG_DIR    := $(PNR_DIR)/logs
PNR_OUTLINE    ?= flow/$(TOP).outline.tcl
PNR_PINS       ?= flow/$(TOP).pins.tcl
POWER_SOURCES  ?= signoff/$(TOP).bumps.toml
GRADE_SETTINGS ?=
PNR_SCRIPTS    := flow/settings.tcl flow/open.tcl tools/pnr_checks.tcl $(GRADE_SETTINGS)
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
SYNTH_NETLIST  ?= $(BUILD)/synth/$(TOP).synth.v

# Thread counts are pinned so that runs repeat exactly.
PNR_THREADS    ?= 4
PLACE_THREADS  ?= 8

# --no-guess stops a run at any name in the constraints that matches
# nothing, and at anything else that the tool would drop or guess.
LAYPNR         := laypnr --no-guess -exit
PNR_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) NETLIST=$(SYNTH_NETLIST) \
                  SDC_FILE=$(FUNC_SDC) OUTLINE_FILE=$(PNR_OUTLINE) PINS_FILE=$(PNR_PINS) \
                  POWER_SOURCES=$(POWER_SOURCES) PNR_HOOK=tools/pnr_checks.tcl GRADE_SETTINGS=$(GRADE_SETTINGS)

# CI stops after global placement, whose layout and netlist then stand
# for the placed ones.
ifeq ($(CI),true)
PLACED_DEF     := $(PNR_DIR)/global_place.def
PLACED_NETLIST := $(PNR_DIR)/global_place.v
CHECK_STAGE    := 4_global_place
else
PLACED_DEF     := $(PNR_DIR)/placed.def
PLACED_NETLIST := $(PNR_DIR)/placed.v
CHECK_STAGE    := 5_placed
endif

define pnr_run
	@mkdir -p $(PNR_LOG_DIR)
	$(PNR_ENV) $(LAYPNR) -threads $(1) $(2) > $(PNR_LOG_DIR)/$(notdir $(basename $(2))).log 2>&1 \
		|| { tail -n 20 $(PNR_LOG_DIR)/$(notdir $(basename $(2))).log; exit 1; }
endef

.PHONY: outline freeze-pins power-sources floorplan pdn scan-swap global-place place pictures ci-flow ci-layout-check \
        stage-def

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The outline is frozen with the RTL: sized once from the synthesized
# area and committed, and rebuilt only on request.
outline: $(SYNTH_NETLIST)
	$(call pnr_run,$(PNR_THREADS),flow/size_core.tcl)
	@grep '^outline:' $(PNR_LOG_DIR)/size_core.log

# The pins are frozen from a layout whose pins the constraints of
# flow/floorplan.tcl placed, named by FREEZE_PINS_DEF, and rebuilt only on
# request.
FREEZE_PINS_DEF    ?=
FREEZE_PINS_SOURCE ?= pins of $(FREEZE_PINS_DEF)

freeze-pins:
	@test -f "$(FREEZE_PINS_DEF)" || { echo "freeze-pins: name a layout with FREEZE_PINS_DEF"; exit 1; }
	@mkdir -p $(PNR_LOG_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) FREEZE_PINS_DEF=$(FREEZE_PINS_DEF) FREEZE_PINS_FILE=$(PNR_PINS) \
		FREEZE_PINS_SOURCE="$(FREEZE_PINS_SOURCE)" $(LAYPNR) -threads 1 flow/freeze_pins.tcl > $(PNR_LOG_DIR)/freeze_pins.log 2>&1 \
		|| { tail -n 20 $(PNR_LOG_DIR)/freeze_pins.log; exit 1; }
	@grep '^freeze_pins:' $(PNR_LOG_DIR)/freeze_pins.log

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# Each stage reruns when the content of its inputs, the tool's version or
# its thread count changes, not their dates: a stamp beside the database
# holds the hash of them all.
PNR_STAGES     := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_placed
$(foreach stage,$(PNR_STAGES),$(PNR_DIR)/$(stage).sha): STAMP_NOTE = $(shell laypnr --version) $(PNR_THREADS) $(PLACE_THREADS)

$(PNR_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) $(FUNC_SDC) $(PNR_OUTLINE) $(PNR_PINS) flow/floorplan.tcl $(PNR_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call pnr_run,$(PNR_THREADS),flow/floorplan.tcl)

$(PNR_DIR)/2_pdn.sha: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha
	$(call pnr_run,$(PNR_THREADS),flow/pdn.tcl)

$(PNR_DIR)/3_scan_swap.sha: $(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(PNR_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/3_scan_swap.sha
	$(call pnr_run,$(PNR_THREADS),flow/scan_swap.tcl)

$(PNR_DIR)/4_global_place.sha: $(PNR_DIR)/3_scan_swap.odb flow/global_place.tcl flow/scan_stitch.tcl $(PNR_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/4_global_place.sha
	$(call pnr_run,$(PLACE_THREADS),flow/global_place.tcl)
	@grep -E '^scan (chain|enable)' $(PNR_LOG_DIR)/global_place.log

$(PNR_DIR)/5_placed.sha: $(PNR_DIR)/4_global_place.odb flow/place.tcl $(PNR_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/5_placed.odb: $(PNR_DIR)/5_placed.sha
	$(call pnr_run,$(PLACE_THREADS),flow/place.tcl)
	@cat $(PNR_DIR)/reports/placed_slack.rpt

$(PNR_DIR)/global_place.def $(PNR_DIR)/global_place.v: $(PNR_DIR)/4_global_place.odb
$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/5_placed.odb

floorplan:    $(PNR_DIR)/1_floorplan.odb
pdn:          $(PNR_DIR)/2_pdn.odb
scan-swap:    $(PNR_DIR)/3_scan_swap.odb
global-place: $(PNR_DIR)/4_global_place.odb
place:        $(PNR_DIR)/5_placed.odb

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
power-sources: $(PNR_DIR)/2_pdn.odb flow/power_sources.tcl
	$(call pnr_run,$(PNR_THREADS),flow/power_sources.tcl)
	@grep 'feed points' $(PNR_LOG_DIR)/power_sources.log

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# laypnr draws no pictures: OpenROAD draws them from a stage's DEF.
PICTURE_STAGES := placed final

pictures: $(foreach stage,$(PICTURE_STAGES),$(PNR_DIR)/$(stage).png)

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) PICTURE_STAGE=$* \
		timeout 600 openroad -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl > $(PNR_LOG_DIR)/picture_$*.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(PNR_DIR)/$*_full.png \
		-rd target=$@ -rd width=1200 -r flow/shrink_picture.py

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci-flow: $(PNR_DIR)/4_global_place.odb

ci-layout-check: $(PNR_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(PNR_LOG_DIR)
	@$(PNR_ENV) CHECK_DB=$< laypnr -exit flow/check_targets.tcl > $(PNR_LOG_DIR)/check_targets.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) |passed,' $(PNR_LOG_DIR)/check_targets.log; exit $$status

# ----------------------------------------------------------------------
# DEF of a stage
# ----------------------------------------------------------------------
DEF_STAGE ?= 5_placed
export DEF_STAGE

stage-def: $(PNR_DIR)/$(DEF_STAGE).odb flow/stage_def.tcl
	$(call pnr_run,1,flow/stage_def.tcl)
