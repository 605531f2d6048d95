# ======================================================================
# compact.mk : the compact derivative, release 1.4's function on a core
# 100 um shorter
# ======================================================================
# The derivative is built from copies of rtl/ and tb/ with the patches of
# releases 1.2 and 1.4, by the stages of the 873 MHz grade run in its own
# build folder with its own outline, pins, settings and bumps. Its
# clocks, budgets and constraints are the 873 MHz grade's. Sign-off
# judges it under the top module's name, exchange_analytics, since its
# frozen check links the start layout under the design's name; the
# hand-off gives its views the cell name exchange_analytics_compact.

# ----------------------------------------------------------------------
# Names and folders
# ----------------------------------------------------------------------
CP_NAME       := $(TOP)_compact
CP_DIR        := $(BUILD)/compact
CP_SRC        := $(CP_DIR)/src
CP_SYNTH_DIR  := $(CP_DIR)/synth
CP_PNR        := $(CP_DIR)/pnr
CP_CONFIG     := signoff/$(CP_NAME).toml
CP_LIMITS     := signoff/$(CP_NAME).limits.toml
CP_DESIGN     := compact/design.json
CP_SETTINGS   := compact/settings.tcl
CP_OUTLINE    := flow/$(CP_NAME).outline.tcl
CP_PINS       := flow/$(CP_NAME).pins.tcl
CP_BUMPS      := signoff/$(CP_NAME).bumps.toml
CP_SIGNOFF    := $(BUILD)/signoff/$(CP_NAME)
CP_RTL        := $(addprefix $(CP_SRC)/,$(RTL))
CP_BENCH      := $(addprefix $(CP_SRC)/,$(SIM_BENCH))
CP_NETLIST    := $(CP_SYNTH_DIR)/$(TOP).synth.v

# The variables that turn a stage of the 873 MHz grade into the
# derivative's
CP_VARS        = BUILD=$(CP_DIR) SYNTH_DIR=$(CP_SYNTH_DIR) RTL="$(CP_RTL)" FUNC_SDC=$(FUNC_SDC) \
                 SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(CP_PNR) CONFIG=$(CP_CONFIG) PNR_OUTLINE=$(CP_OUTLINE) \
                 PNR_PINS=$(CP_PINS) POWER_SOURCES=$(CP_BUMPS) IR_SOURCES=$(CP_BUMPS) GRADE_SETTINGS=$(CP_SETTINGS)
CP_MAKE        = $(MAKE) --no-print-directory $(CP_VARS)

.PHONY: compact-patch compact-synth compact-outline compact-pins compact-bumps compact-floorplan \
        compact-place compact-global-route compact-route compact-layout compact-make

# Any rule of the 873 MHz grade on the derivative's files, as CP_TARGET
# names it
compact-make: $(CP_SRC)/patched
	@$(CP_MAKE) $(CP_TARGET)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# Release 1.2's and release 1.4's patches: the derivative changes no
# line of the RTL or of the bench.
$(CP_DIR)/src.sha: $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv)) eco/rtl.patch eco/bench.patch fix/rtl.patch \
                   fix/bench.patch FORCE
	$(content_stamp)

$(CP_SRC)/patched: $(CP_DIR)/src.sha
	@rm -rf $(CP_SRC) && mkdir -p $(CP_SRC)
	@cp -r rtl tb $(CP_SRC)/
	@cd $(CP_SRC) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath eco/bench.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath fix/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath fix/bench.patch)
	@touch $@

compact-patch: $(CP_SRC)/patched

# ----------------------------------------------------------------------
# Outline, pins and bumps
# ----------------------------------------------------------------------
# Each is generated once and committed, and rebuilt only on request: the
# outline by the outline step with the derivative's setting, the pins
# from release 1.4's pin file and both outlines, the bump points from
# the derivative's power grid.
compact-outline: compact-synth
	@$(CP_MAKE) outline

compact-pins: $(CP_OUTLINE) flow/$(TOP).pins.tcl flow/$(TOP).outline.tcl flow/compact_pins.py
	$(PYTHON) flow/compact_pins.py --base-pins flow/$(TOP).pins.tcl --base-outline flow/$(TOP).outline.tcl \
		--outline $(CP_OUTLINE) --settings flow/settings.tcl --settings $(CP_SETTINGS) \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --out $(CP_PINS)

compact-bumps: compact-synth
	@$(CP_MAKE) power-sources

# ----------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------
compact-synth: $(CP_SRC)/patched
	@$(CP_MAKE) synth

compact-floorplan: compact-synth
	@$(CP_MAKE) floorplan

compact-place: compact-synth
	@$(CP_MAKE) place

compact-global-route: compact-synth
	@$(CP_MAKE) global-route

compact-route: compact-synth
	@$(CP_MAKE) route

compact-layout: compact-synth
	@$(CP_MAKE) gds

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# Release 1.3's islands by the same rules on the derivative's routed
# layout, with a centre grid of four columns. Their stage writes the
# derivative's final layout.
CP_SPARE_DIR  := $(CP_DIR)/spares
CP_SPARE_PNR  := $(CP_SPARE_DIR)/pnr
CP_SPARE_VARS  = $(CP_VARS) SPARE_START_DB=$(CP_PNR)/9_eco.odb SPARE_START_DEF=$(CP_PNR)/final.def \
                 SPARE_START_HASH= SPARE_SIGNOFF=$(CP_SIGNOFF)
CP_DEF        := $(CP_SPARE_PNR)/final.def
CP_GDS        := $(CP_SPARE_PNR)/final.gds

.PHONY: compact-spares compact-final

compact-spares: compact-layout
	@$(MAKE) --no-print-directory $(CP_SPARE_VARS) $(CP_SPARE_PNR)/final.gds

compact-final: compact-spares

# Picture of the final layout
.PHONY: compact-picture
compact-picture: compact-spares
	@$(MAKE) --no-print-directory $(CP_SPARE_VARS) spare-picture

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The derivative's sign-off run is followed by its own checks, which
# compact/checks.mk lists in CP_OWN.

.PHONY: compact-base-check compact-signoff compact-ci compact-ci-flow compact-ci-early compact-eq-placed

# The frozen start is release 1.4's fixed layout, checked byte for byte
# against its release as for the 1 GHz grade.
compact-base-check: g1-base-check

compact-signoff: compact-spares
	@status=0; \
	signoff run $(CP_CONFIG) $(SIGNOFF_ARGS) --out $(CP_SIGNOFF) || status=1; \
	for step in $(CP_OWN); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# The derivative's configuration and bench, and its flow through global
# placement with the early check and the equivalence proof of the placed
# netlist.
compact-ci: $(CP_SRC)/patched
	signoff run $(CP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-compact

compact-ci-flow: compact-synth
	@$(CP_MAKE) ci-flow

compact-ci-early: compact-synth
	@$(CP_MAKE) ci-early

compact-eq-placed: compact-synth
	@$(CP_MAKE) eq-placed

# ----------------------------------------------------------------------
# Outline trial
# ----------------------------------------------------------------------
# The derivative's netlist placed on the 873 MHz
# grade's outline and pins, the reference for the trial's placed timing
# and density at the same stage.
CP_REFERENCE     := $(BUILD)/compact-reference
CP_REFERENCE_VARS = $(CP_VARS) BUILD=$(CP_REFERENCE) SYNTH_DIR=$(CP_SYNTH_DIR) PNR_DIR=$(CP_REFERENCE)/pnr \
                    PNR_OUTLINE=flow/$(TOP).outline.tcl PNR_PINS=flow/$(TOP).pins.tcl GRADE_SETTINGS=compact/attempt_0.tcl

.PHONY: compact-reference
compact-reference: compact-synth
	@$(MAKE) --no-print-directory $(CP_REFERENCE_VARS) place

# Attempts at the 100 um outline, each one change to the derivative's
# settings in compact/attempt_N.tcl, placed and routed globally in a
# folder of its own from the derivative's netlist.
cp_attempt_vars = $(CP_VARS) BUILD=$(CP_DIR)/attempt-$(1) SYNTH_DIR=$(CP_SYNTH_DIR) PNR_DIR=$(CP_DIR)/attempt-$(1)/pnr \
                  GRADE_SETTINGS=compact/attempt_$(1).tcl

compact-attempt-%: compact-synth
	@test -f compact/attempt_$*.tcl || { echo "compact: no compact/attempt_$*.tcl"; exit 1; }
	@$(MAKE) --no-print-directory $(call cp_attempt_vars,$*) global-route
	@$(MAKE) --no-print-directory $(call cp_attempt_vars,$*) stage-def DEF_STAGE=7_global_route

# ----------------------------------------------------------------------
# Census of cell area by region
# ----------------------------------------------------------------------
# Release 1.4's fixed layout, the derivative's netlist placed on the 873
# MHz outline, the trial and each attempt at placement and after repair
# at global route, and the derivative's layout before the spares
CP_CENSUS_DIR    := $(CP_DIR)/census
CP_CENSUS_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CP_CENSUS_LAYOUTS = fix_final:$(FIX_DEF) reference_placed:$(CP_REFERENCE)/pnr/placed.def \
                    $(foreach attempt,0 1 2 3,attempt-$(attempt)_placed:$(CP_DIR)/attempt-$(attempt)/pnr/placed.def \
                      attempt-$(attempt)_global_route:$(CP_DIR)/attempt-$(attempt)/pnr/7_global_route.def) \
                    derivative_final:$(CP_PNR)/final.def

.PHONY: compact-census
compact-census:
	@mkdir -p $(CP_CENSUS_DIR)
	@status=0; \
	for entry in $(CP_CENSUS_LAYOUTS); do \
		name=$${entry%%:*}; file=$${entry#*:}; \
		$(PYTHON) flow/region_census.py --def $$file --lef $(CP_CENSUS_LEFS) --csv $(CP_CENSUS_DIR)/$$name.csv \
			> $(CP_CENSUS_DIR)/$$name.rpt 2>&1 || { status=1; echo "census $$name: FAIL"; tail -n 3 $(CP_CENSUS_DIR)/$$name.rpt; }; \
		echo "census $$name: $$file of $$(date -u -r $$file '+%Y-%m-%d %H:%M:%S UTC'), $(CP_CENSUS_DIR)/$$name.rpt"; \
	done; \
	exit $$status

# The clear and BIST windows on the trial's layout, carried through the
# route and its repair, with the router's extraction, at 2.0 mW a macro.
# No sign-off power exists for it, so the workload is not run. The
# placement's estimated wires leave the clock nets out, which the power
# step refuses, so the trial is routed for them.
CP_TRIAL_PNR     = $(CP_DIR)/attempt-0/pnr
CP_TRIAL_WINDOWS = $(CP_DIR)/trial-windows

.PHONY: compact-trial-windows
compact-trial-windows: compact-synth
	@$(MAKE) --no-print-directory $(call cp_attempt_vars,0) $(CP_TRIAL_PNR)/9_eco.odb
	@$(CP_MAKE) ir-windows WINDOW_LAYOUT_DIR=$(CP_TRIAL_PNR) WINDOW_SPEF=$(CP_TRIAL_PNR)/final.spef \
		WINDOW_DIR=$(CP_TRIAL_WINDOWS) WINDOW_SIGNOFF=$(CP_DIR)/no-signoff GATE_DIR=$(CP_TRIAL_WINDOWS) \
		SIM_BENCH="$(CP_BENCH)"

# ----------------------------------------------------------------------
# Checks and hand-off views
# ----------------------------------------------------------------------
-include compact/checks.mk
-include compact/handoff.mk
