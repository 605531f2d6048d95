# ======================================================================
# grade.mk : the 1 GHz grade, a new layout of release 1.4's function
# ======================================================================
# The grade is built from copies of rtl/ and tb/ with the patches of
# releases 1.2 and 1.4 and its own, by the stages of the 873 MHz grade
# run in its own build folder with its own constraints.

# ----------------------------------------------------------------------
# Grade setting
# ----------------------------------------------------------------------
# Every figure that follows the core period comes from here: the clocks
# of g1/design.json and of the constraints are checked against it
# (g1-setting), and the simulator period, the netlist benches' expected
# period and the macro power of the drop runs are passed from it.
G1_PERIOD_NS       := 1.0
G1_REG_PERIOD_NS   := 4.0
G1_MACRO_MW        := 2.3
G1_STATED_MACRO_MW := 2.9

# ----------------------------------------------------------------------
# Names and folders
# ----------------------------------------------------------------------
G1_DIR        := $(BUILD)/g1
G1_SRC        := $(G1_DIR)/src
G1_SYNTH_DIR  := $(G1_DIR)/synth
G1_PNR        := $(G1_DIR)/pnr
G1_CONFIG     := signoff/$(TOP)_1g.toml
G1_DESIGN     := g1/design.json
G1_FUNC_SDC   := constraints/func_1g.sdc
G1_SHIFT_SDC  := constraints/shift_1g.sdc
G1_SIGNOFF    := $(BUILD)/signoff/$(TOP)_1g
G1_RTL        := $(addprefix $(G1_SRC)/,$(RTL))
G1_BENCH      := $(addprefix $(G1_SRC)/,$(SIM_BENCH))
G1_NETLIST    := $(G1_SYNTH_DIR)/$(TOP).synth.v

# The variables that turn a stage of the 873 MHz grade into the grade's
G1_VARS        = BUILD=$(G1_DIR) SYNTH_DIR=$(G1_SYNTH_DIR) RTL="$(G1_RTL)" \
                 FUNC_SDC=$(G1_FUNC_SDC) SHIFT_SDC=$(G1_SHIFT_SDC) PNR_DIR=$(G1_PNR) \
                 CONFIG=$(G1_CONFIG) SIM_PERIOD=$(G1_PERIOD_NS) GRADE_SETTINGS=g1/settings.tcl
G1_MAKE        = $(MAKE) --no-print-directory $(G1_VARS)

.PHONY: g1-patch g1-synth g1-place g1-cts g1-global-route g1-route g1-layout g1-make

# Any rule of the 873 MHz grade on the grade's files, as G1_TARGET names it
g1-make: $(G1_SRC)/patched
	@$(G1_MAKE) $(G1_TARGET)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# Release 1.2's and release 1.4's patches, then the grade's time step and
# its bench. The reset-state bench is left out of the copy, since the
# grade's reset run takes a copy made from the grade setting (g1-xcheck).
$(G1_DIR)/src.sha: $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv)) eco/rtl.patch eco/bench.patch fix/rtl.patch fix/bench.patch \
                   g1/rtl.patch $(wildcard g1/bench.patch) FORCE
	$(content_stamp)

$(G1_SRC)/patched: $(G1_DIR)/src.sha
	@rm -rf $(G1_SRC) && mkdir -p $(G1_SRC)
	@cp -r rtl tb $(G1_SRC)/
	@cd $(G1_SRC) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath eco/bench.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath fix/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath fix/bench.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath g1/rtl.patch) \
		&& { test ! -f $(abspath g1/bench.patch) || patch -s -p1 --no-backup-if-mismatch < $(abspath g1/bench.patch); }
	@rm -f $(G1_SRC)/tb/reset_state_tb.sv
	@touch $@

g1-patch: $(G1_SRC)/patched

# ----------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------
g1-synth: $(G1_SRC)/patched
	@$(G1_MAKE) synth

g1-place: g1-synth
	@$(G1_MAKE) place

g1-cts: g1-synth
	@$(G1_MAKE) cts

g1-global-route: g1-synth
	@$(G1_MAKE) global-route

g1-route: g1-synth
	@$(G1_MAKE) route

g1-layout: g1-synth
	@$(G1_MAKE) gds

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# Release 1.3's islands, placed by the same rules near the same units of
# the grade's routed layout. Their stage writes the grade's final layout.
G1_SPARE_DIR  := $(G1_DIR)/spares
G1_SPARE_PNR  := $(G1_SPARE_DIR)/pnr
G1_SPARE_VARS  = $(G1_VARS) SPARE_START_DB=$(G1_PNR)/9_eco.odb SPARE_START_DEF=$(G1_PNR)/final.def \
                 SPARE_START_HASH= SPARE_SIGNOFF=$(G1_SIGNOFF)
G1_DEF        := $(G1_SPARE_PNR)/final.def
G1_GDS        := $(G1_SPARE_PNR)/final.gds

.PHONY: g1-spares g1-final

g1-spares: g1-layout
	@$(MAKE) --no-print-directory $(G1_SPARE_VARS) $(G1_SPARE_PNR)/final.gds

g1-final: g1-spares

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The four 873 MHz starts are checked byte for byte against their
# releases, since the grade's footprint is compared with release 1.4's.
# The grade's sign-off run is followed by its own checks (G1_OWN).
G1_OWN ?= g1-setting g1-layout-check g1-gate g1-xcheck g1-spare-census g1-clock-census g1-hold-map \
          g1-ir-maps g1-ir-windows g1-spare-reach g1-bench-base g1-period-search

.PHONY: g1-base-check g1-signoff g1-ci g1-ci-flow g1-ci-early g1-eq-placed g1-layout-check g1-spare-reach

g1-base-check: fix-base-check $(FIX_DEF)
	@sha256sum -c --quiet g1/release_1_4.sha256 \
		&& echo "$$(cut -d ' ' -f 3 g1/release_1_4.sha256): $$(cut -d ' ' -f 1 g1/release_1_4.sha256)"

g1-signoff: g1-spares
	@status=0; \
	signoff run $(G1_CONFIG) $(SIGNOFF_ARGS) --out $(G1_SIGNOFF) || status=1; \
	for step in $(G1_OWN); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

# Floorplan and scan targets of the placed grade, and the slack limit of
# a spare fix measured on its layout
g1-layout-check: g1-place
	@$(G1_MAKE) ci-layout-check

g1-spare-reach: $(G1_DEF)
	@$(MAKE) --no-print-directory $(G1_SPARE_VARS) spare-reach

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# The grade's configuration and bench, and its flow through global
# placement with the early check and the equivalence proof of the placed
# netlist.
g1-ci: $(G1_SRC)/patched
	signoff run $(G1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-1g

g1-ci-flow: g1-synth
	@$(G1_MAKE) ci-flow

g1-ci-early: g1-synth
	@$(G1_MAKE) ci-early

g1-eq-placed: g1-synth
	@$(G1_MAKE) eq-placed

# ----------------------------------------------------------------------
# Checks of the grade's netlist and layout
# ----------------------------------------------------------------------
-include g1/checks.mk

# ----------------------------------------------------------------------
# Logic budget
# ----------------------------------------------------------------------
# The worst path of each endpoint group at placement, with ideal clocks,
# against the 847 ps that the 873 MHz grade's clock skew leaves at 1.0 ns.
# The same groups on the final layout, with the tree and the routed wires
.PHONY: g1-budget g1-budget-final
g1-budget: g1-place
	@$(G1_MAKE) budget BUDGET_STAGE=5_placed BUDGET_PS=847

g1-budget-final: g1-spares
	@$(MAKE) --no-print-directory $(G1_SPARE_VARS) budget PNR_DIR=$(G1_SPARE_PNR) BUDGET_STAGE=spares BUDGET_PS=847

# ----------------------------------------------------------------------
# Worst paths and picture
# ----------------------------------------------------------------------
.PHONY: g1-paths g1-picture

g1-paths: $(G1_DEF)
	@$(MAKE) --no-print-directory $(G1_SPARE_VARS) paths PATHS_DIR=$(G1_DIR)/paths PATHS_LAYOUT=$(G1_DEF) \
		PATHS_ROUTER_SPEF=$(G1_SPARE_PNR)/final.spef PATHS_SIGNOFF=$(G1_SIGNOFF)

g1-picture: $(G1_DEF)
	@$(MAKE) --no-print-directory $(G1_SPARE_VARS) spare-picture

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
-include g1/handoff.mk
