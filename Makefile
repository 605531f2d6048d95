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

# Release 1.2's ECO: patched copies, synthesis and layout
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_RELEASE   := $(ECO_DIR)/release
ECO_PNR       := $(ECO_DIR)/pnr
ECO_CONFIG    := signoff/$(TOP)_eco.toml

# Release 1.3: spare cell islands in release 1.2's layout
SPARE_DIR     := $(BUILD)/spares
SPARE_PNR     := $(SPARE_DIR)/pnr
SPARE_CONFIG  := signoff/$(TOP)_spares.toml
SPARE_DEF     := $(SPARE_PNR)/final.def

# Release 1.4: outlier direction enables as a metal-only fix on the
# spare layout
FIX_DIR       := $(BUILD)/fix
FIX_SRC       := $(FIX_DIR)/src
FIX_RELEASE   := $(FIX_DIR)/release
FIX_PNR       := $(FIX_DIR)/pnr
FIX_CONFIG    := signoff/$(TOP)_fix.toml
FIX_DEF       := $(FIX_PNR)/final.def
FIX_LIST      := fix/outlier_enable.fix

# Release 1.7: the BIST result clear as an ECO on release 1.4's fixed
# layout, and on the other grades' layouts in bist/bist.mk
BIST_DIR      := $(BUILD)/bist
BIST_PNR      := $(BIST_DIR)/pnr
BIST_CONFIG   := signoff/$(TOP)_bist.toml
BIST_SIGNOFF  := $(BUILD)/signoff/$(TOP)_bist
BIST_LIST     := bist/result_clear.eco
BIST_MASKS    := $(BIST_DIR)/masks/mask_diff.rpt

# Release 1.7 is handed over from the cleared layout. The hand-off rules
# read these in their prerequisites, so they are set before the includes.
# Each stage is RELEASE:KIND:DEF[:SOURCE], in the order they were made.
# The two spare flops that the fix stitched into a chain are counted by
# the scan run, and every other spare flop is left out by name. The
# changed-mask list is that of release 1.7 against release 1.4.
HANDOFF_LAYOUT    ?= $(BIST_PNR)
HANDOFF_DATABASE  ?= $(BIST_PNR)/eco.odb
HANDOFF_STAGE     ?= eco
HANDOFF_SIGNOFF   ?= $(BIST_SIGNOFF)
HANDOFF_CONFIG    ?= $(BIST_CONFIG)
HANDOFF_STAGES    ?= 1.1:layout:$(BUILD)/pnr/final.def \
                     1.2:eco:$(ECO_PNR)/final.def:eco/first_response.eco \
                     1.3:spares:$(SPARE_DEF):spare_ \
                     1.4:fix:$(FIX_DEF):$(FIX_LIST) \
                     1.7:eco:$(BIST_PNR)/final.def:$(BIST_LIST)
HANDOFF_HASHES    ?= eco/release_1_1.sha256 spares/release_1_2.sha256 fix/release_1_3.sha256 \
                     bist/release_1_4.sha256
HANDOFF_MASKS     ?= $(BIST_MASKS)
handoff_space     := $(subst ,, )
HANDOFF_UNUSED     = $(shell grep -o -E '^ *SDFHx1_ASAP7_75t_R +spare_[a-z0-9_]+_sdf[01] ' $(HANDOFF_LAYOUT)/final.v \
                     | awk '{print $$2}' | grep -v -x -F $(addprefix -e ,$(shell awk '$$1 == "cell" && $$3 == "SDF" \
                     { print $$2 }' $(FIX_LIST))) | sort -u)
HANDOFF_SCAN_SKIP ?= _ASAP7_75t_[A-Z]+ +\\?($(subst $(handoff_space),|,$(strip $(HANDOFF_UNUSED))))[[:space:]]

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
# version to the hash. Each make writes its own next stamp, so that makes
# of other folders that share a stage can check it side by side.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAMP_NOTE)'; } | sha256sum > $@.next.$$$$; \
	if cmp -s $@.next.$$$$ $@; then rm -f $@.next.$$$$; else mv -f $@.next.$$$$ $@; fi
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
include g1/grade.mk
include compact/compact.mk
include bist/bist.mk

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

# Release 1.1's layout is signed off first and must be byte-identical to
# the release's; the first-response ECO is then made on it and signed
# off with its own configuration, and so on to release 1.7's result clear
# on each delivered cell.
signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST)
	@status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	for step in $(SIGNOFF_OWN) eco-base-check eco-signoff spare-base-check spare-signoff fix-base-check fix-signoff \
	            g1-base-check g1-signoff compact-base-check compact-signoff \
	            bist-base-check bist-signoff g1-bist-signoff compact-bist-signoff; do \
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
# Release 1.2: first-response ECO
# ----------------------------------------------------------------------
# rtl/ and tb/ stay as release 1.1 left them, so that the release 1.1
# layout is rebuilt byte for byte and is the ECO's start. The changes of
# release 1.2 are patches in eco/, applied to a copy under build/eco/src.
# The ECO bench copy takes bench.patch; the release copy takes only the
# new expectation for reads of 0x005. The ECO bench's three first_* runs
# go on their own here; sign-off holds a bench to twelve runs, so there
# they follow the outlier run (+test=outliers +first_response).
ECO_RTL           := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH         := $(addprefix $(ECO_SRC)/,$(SIM_BENCH))
ECO_RELEASE_BENCH := $(addprefix $(ECO_RELEASE)/,$(SIM_BENCH))
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SOURCES       := $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv))
ECO_RUNS          := $(SIM_RUNS) first_response first_response_traffic first_response_reset
ECO_SIGNOFF       := $(BUILD)/signoff/$(TOP)_eco
ECO_OWN           := eco-gate eco-bench-gate eco-xcheck eco-ir-maps eco-census eco-hold-map

.PHONY: eco-patch eco-synth eco-sim eco-sim-release eco-bench-base eco-eq eco-signoff eco-list-check \
        eco-base-check eco-gate eco-bench-gate eco-xcheck eco-ci eco-ir-maps eco-hold-map eco-paths \
        eco-ir-windows eco-map eco-picture

# Each copy is made again when the content of the sources or its patches
# changes.
$(ECO_DIR)/src.sha: $(ECO_SOURCES) eco/rtl.patch eco/bench.patch FORCE
	$(content_stamp)

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath eco/bench.patch)
	@touch $@

$(ECO_DIR)/release.sha: $(ECO_SOURCES) eco/rtl.patch eco/bench_0x005.patch FORCE
	$(content_stamp)

$(ECO_RELEASE)/patched: $(ECO_DIR)/release.sha
	@rm -rf $(ECO_RELEASE) && mkdir -p $(ECO_RELEASE)
	@cp -r rtl tb $(ECO_RELEASE)/
	@cd $(ECO_RELEASE) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath eco/bench_0x005.patch)
	@touch $@

eco-patch: $(ECO_SRC)/patched $(ECO_RELEASE)/patched

# The list of ECO cells is generated and committed; it must match its
# generator.
eco-list-check:
	@$(PYTHON) eco/first_response.py | diff -q - eco/first_response.eco > /dev/null \
		|| { echo "eco/first_response.eco differs from the output of eco/first_response.py"; exit 1; }
	@echo "eco list: $$(tail -n 1 eco/first_response.eco | sed 's/^# //')"

# The start of the ECO must be release 1.1's final layout, byte for byte.
eco-base-check: $(FINAL_DEF)
	@sha256sum -c --quiet eco/release_1_1.sha256 \
		&& echo "release 1.1 final layout: $$(cut -d ' ' -f 1 eco/release_1_1.sha256)"

# Synthesis of the patched copy with release 1.1's settings, the
# reference for equivalence
eco-synth: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)"

# Benches in the simulator: the ECO bench on the patched RTL, the release
# bench (0x005 expectation only) on the patched RTL, and the ECO bench on
# release 1.1's RTL, which must fail.
eco-sim: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim SIM_RTL="$(ECO_RTL)" SIM_BENCH="$(ECO_BENCH)" \
		SIM_RUNS="$(ECO_RUNS)"

eco-sim-release: $(ECO_RELEASE)/patched
	@$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim-release \
		SIM_RTL="$(addprefix $(ECO_RELEASE)/,$(RTL))" SIM_BENCH="$(ECO_RELEASE_BENCH)"

eco-bench-base: $(ECO_SRC)/patched
	@if $(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim-base SIM_BENCH="$(ECO_BENCH)" \
		SIM_RUNS="$(filter first_%,$(ECO_RUNS))" > $(ECO_DIR)/sim-base.log 2>&1; then \
		cat $(ECO_DIR)/sim-base.log; echo "eco-bench-base: the ECO bench passed on release 1.1's RTL"; exit 1; \
	fi; \
	grep -E '^(first_[a-z_]*:|sim:)' $(ECO_DIR)/sim-base.log; \
	runs=$(words $(filter first_%,$(ECO_RUNS))); \
	test $$(grep -c -E '^first_[a-z_]*: BENCH FAIL \(' $(ECO_DIR)/sim-base.log) -eq $$runs \
		|| { echo "eco-bench-base: not every first_* run reached its end and failed"; exit 1; }; \
	echo "eco-bench-base: all $$runs first_* runs fail on release 1.1's RTL, as they must"

# Equivalence of the ECO netlist with the patched RTL's synthesis, in
# functional mode, by the sign-off command's own check. Every register of
# release 1.1 keeps its name, so a register whose next state changed
# beyond the ECO list fails it, and the ECO layout then gets no GDS.
eco-eq: $(ECO_PNR)/eco.odb eco-synth
	signoff run $(ECO_CONFIG) --only equiv --out $(ECO_DIR)/signoff-equiv

eco-layout: eco-eq
	@$(MAKE) --no-print-directory $(ECO_PNR)/final.gds

# Scan shift, BIST, macro clock pulses with the release bench, and the
# four-state reset run on the ECO netlist
eco-gate: $(ECO_PNR)/final.v $(ECO_RELEASE)/patched
	@$(MAKE) --no-print-directory gate GATE_DIR=$(ECO_DIR)/gate GATE_NETLIST=$(ECO_PNR)/final.v \
		SIM_BENCH="$(ECO_RELEASE_BENCH)"

# Drop maps at the stated load, the hold buffer picture, the worst paths
# and the power windows of the ECO layout, as for release 1.1's
eco-ir-maps: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory ir-maps IR_DIR=$(ECO_DIR)/ir IR_LAYOUT=$(ECO_PNR)/final.def \
		IR_POWER=$(ECO_SIGNOFF)/power/instances.tsv

eco-hold-map: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory hold-map FINAL_DEF=$(ECO_PNR)/final.def HOLD_MAP=$(ECO_PNR)/hold_map.png

eco-paths: $(ECO_PNR)/final.def
	@$(MAKE) --no-print-directory paths PATHS_DIR=$(ECO_DIR)/paths PATHS_LAYOUT=$(ECO_PNR)/final.def \
		PATHS_ROUTER_SPEF=$(ECO_PNR)/final.spef PATHS_SIGNOFF=$(ECO_SIGNOFF)

eco-ir-windows: $(ECO_PNR)/final.def $(ECO_RELEASE)/patched
	@$(MAKE) --no-print-directory ir-windows WINDOW_LAYOUT_DIR=$(ECO_PNR) WINDOW_DIR=$(ECO_DIR)/windows \
		WINDOW_SIGNOFF=$(ECO_SIGNOFF) SIM_BENCH="$(ECO_RELEASE_BENCH)"

# The ECO layout over release 1.1's, its cells marked
ECO_MAP := $(ECO_PNR)/eco_map.png

$(ECO_MAP): $(ECO_PNR)/final.def $(FINAL_DEF) $(ECO_LIST) flow/eco_map.py
	$(PYTHON) flow/eco_map.py --start $(FINAL_DEF) --eco $(ECO_PNR)/final.def --list $(ECO_LIST) \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --out $@

eco-map: $(ECO_MAP)

# Layout picture of the ECO layout, drawn as release 1.1's
$(ECO_PNR)/final.png: $(ECO_PNR)/final.def flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_PNR) PICTURE_STAGE=final \
		timeout 600 openroad -no_init -threads 4 -exit flow/picture.tcl > $(ECO_PNR)/logs/picture_final.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(ECO_PNR)/final_full.png \
		-rd target=$@ -rd width=1200 -r flow/shrink_picture.py

eco-picture: $(ECO_PNR)/final.png

# The ECO sign-off: its configuration, then the project's own checks on
# the ECO netlist
eco-signoff: eco-layout eco-synth
	@status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF) || status=1; \
	for step in $(ECO_OWN); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

eco-ci: $(ECO_SRC)/patched
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-eco

# ----------------------------------------------------------------------
# Release 1.3: spare cells
# ----------------------------------------------------------------------
# Spare islands are placed in the free sites of release 1.2's layout, by
# a stage of their own with every start cell locked (variables at the
# top). The stage reads the ECO's database, which make rebuilds from
# release 1.1's, and its sign-off reads the ECO configuration's design.
SPARE_SIGNOFF := $(BUILD)/signoff/$(TOP)_spares
SPARE_OWN     := spare-census spare-gate spare-bench-gate spare-xcheck spare-ir-maps spare-clock-census \
                 spare-hold-map spare-reach

.PHONY: spare-layout spare-base-check spare-signoff spare-ir-maps spare-hold-map spare-paths spare-ir-windows \
        spare-map spare-picture spare-ci

spare-layout: $(SPARE_PNR)/final.gds

# The stage's two starts must be releases 1.1 and 1.2, byte for byte.
spare-base-check: $(FINAL_DEF) $(ECO_PNR)/final.def
	@sha256sum -c --quiet eco/release_1_1.sha256 \
		&& echo "release 1.1 final layout: $$(cut -d ' ' -f 1 eco/release_1_1.sha256)"
	@sha256sum -c --quiet spares/release_1_2.sha256 \
		&& echo "release 1.2 final layout: $$(cut -d ' ' -f 1 spares/release_1_2.sha256)"

# Drop maps at the stated load, the hold buffer picture, the worst paths
# and the power windows of the spare layout, as for release 1.2's
spare-ir-maps: $(SPARE_DEF)
	@$(MAKE) --no-print-directory ir-maps IR_DIR=$(SPARE_DIR)/ir IR_LAYOUT=$(SPARE_DEF) \
		IR_POWER=$(SPARE_SIGNOFF)/power/instances.tsv

spare-hold-map: $(SPARE_DEF)
	@$(MAKE) --no-print-directory hold-map FINAL_DEF=$(SPARE_DEF) HOLD_MAP=$(SPARE_PNR)/hold_map.png

spare-paths: $(SPARE_DEF)
	@$(MAKE) --no-print-directory paths PATHS_DIR=$(SPARE_DIR)/paths PATHS_LAYOUT=$(SPARE_DEF) \
		PATHS_ROUTER_SPEF=$(SPARE_PNR)/final.spef PATHS_SIGNOFF=$(SPARE_SIGNOFF)

# Reach of a spare gate: its cost by distance at SS, the setup slack below
# which a path cannot take one, the endpoints below that slack, one
# insertion probe in the timer and the islands nearest the register file.
# The probe changes the layout only in its own session, which writes
# nothing back.
SPARE_REACH_DIR   := $(SPARE_DIR)/reach
SPARE_REACH_PATHS := 20
spare_reach        = $(PYTHON) flow/spare_reach.py

.PHONY: spare-reach spare-reach-bad

spare-reach: $(SPARE_DEF)
	@mkdir -p $(SPARE_REACH_DIR)
	@rm -f $(SPARE_REACH_DIR)/places.tsv $(SPARE_REACH_DIR)/timing.tsv $(SPARE_REACH_DIR)/spare_reach.rpt
	@timeout 300 $(spare_reach) layout --def $(SPARE_DEF) --lef $(SPARE_LEF) --router-spef $(SPARE_PNR)/final.spef \
		--signoff $(SPARE_SIGNOFF) --out $(SPARE_REACH_DIR)/places.tsv
	@PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SPARE_REACH_DIR) REACH_PLACES=$(SPARE_REACH_DIR)/places.tsv \
		REACH_SDC=$(FUNC_SDC) REACH_CORNER=SS REACH_PATHS=$(SPARE_REACH_PATHS) \
		timeout 900 openroad -no_init -threads 4 -exit flow/spare_reach.tcl > $(SPARE_REACH_DIR)/spare_reach.log 2>&1 \
		|| { tail -n 20 $(SPARE_REACH_DIR)/spare_reach.log; exit 1; }
	@timeout 300 $(spare_reach) report --places $(SPARE_REACH_DIR)/places.tsv --timing $(SPARE_REACH_DIR)/timing.tsv \
		--signoff $(SPARE_SIGNOFF) --sdc $(FUNC_SDC) --liberty $(PLATFORM_DIR)/lib/NLDM \
		--out $(SPARE_REACH_DIR)/spare_reach.rpt

# Release 1.2's final DEF is the spare layout without its islands, and
# must be refused.
spare-reach-bad: $(ECO_PNR)/final.def
	@mkdir -p $(SPARE_REACH_DIR)/bad
	@output=$(SPARE_REACH_DIR)/bad/no_islands.txt; \
	if timeout 300 $(spare_reach) layout --def $(ECO_PNR)/final.def --lef $(SPARE_LEF) \
		--router-spef $(ECO_PNR)/final.spef --out $(SPARE_REACH_DIR)/bad/places.tsv > $$output 2>&1; then \
		echo "spare-reach-bad: release 1.2's layout was accepted"; exit 1; \
	elif grep -q "no spare island in $(ECO_PNR)/final.def" $$output; then \
		echo "spare-reach-bad: release 1.2's layout refused: $$(cat $$output)"; \
	else \
		echo "spare-reach-bad: release 1.2's layout refused for another cause:"; cat $$output; exit 1; \
	fi

spare-ir-windows: $(SPARE_DEF) $(ECO_RELEASE)/patched
	@$(MAKE) --no-print-directory ir-windows WINDOW_LAYOUT_DIR=$(SPARE_PNR) WINDOW_DIR=$(SPARE_DIR)/windows \
		WINDOW_SIGNOFF=$(SPARE_SIGNOFF) SIM_BENCH="$(ECO_RELEASE_BENCH)"

# Layout picture of the spare layout, drawn as release 1.2's
$(SPARE_PNR)/final.png: $(SPARE_DEF) flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SPARE_PNR) PICTURE_STAGE=final \
		timeout 600 openroad -no_init -threads 4 -exit flow/picture.tcl > $(SPARE_PNR)/logs/picture_final.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(SPARE_PNR)/final_full.png \
		-rd target=$@ -rd width=1200 -r flow/shrink_picture.py

spare-picture: $(SPARE_PNR)/final.png

# The spare sign-off: its configuration, then the project's own checks on
# the spare layout and netlist
spare-signoff: spare-layout eco-synth
	@status=0; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF) || status=1; \
	for step in $(SPARE_OWN); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

spare-ci: $(ECO_SRC)/patched
	signoff run $(SPARE_CONFIG) --only lock,design --out $(BUILD)/signoff-ci-spares

# spare census
# The census counts the islands, checks the ties, open outputs and clock
# leaves, and measures the largest distance from a cell to an island.
SPARE_CENSUS  := $(SPARE_DIR)/census
SPARE_LEF     := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
SPARE_ISLANDS := 54
SPARE_REACH   := 30
spare_census   = $(PYTHON) flow/spare_census.py --lef $(SPARE_LEF) --islands $(SPARE_ISLANDS) --limit $(SPARE_REACH) --def

.PHONY: spare-census spare-census-bad

spare-census: $(SPARE_DEF)
	@mkdir -p $(SPARE_CENSUS)
	@$(spare_census) $(SPARE_DEF) > $(SPARE_CENSUS)/spare_census.rpt 2>&1; status=$$?; \
		cat $(SPARE_CENSUS)/spare_census.rpt; exit $$status

# Each damaged copy of the spare layout must be refused with its own
# message, and a script that changes nothing is an error. The layout
# itself must fail the distance check at 20 um, and on nothing else.
spare-census-bad: $(SPARE_DEF)
	@rm -rf $(SPARE_CENSUS)/bad && mkdir -p $(SPARE_CENSUS)/bad || exit 1; \
	status=0; \
	for damage in "spare_open_input|open input spare_c23_nand0/B" \
	              "spare_output_connected|output spare_c23_inv0/Y is connected"; do \
		name=$${damage%%|*}; copy=$(SPARE_CENSUS)/bad/$$name.def; output=$(SPARE_CENSUS)/bad/$$name.txt; \
		sed -f tests/cases/$$name.sed $(SPARE_DEF) > $$copy || exit 1; \
		if cmp -s $(SPARE_DEF) $$copy; then \
			echo "spare-census-bad: $$name.sed changes nothing"; status=1; \
		elif $(spare_census) $$copy > $$output 2>&1; then \
			echo "spare-census-bad: $$name was accepted"; status=1; \
		elif grep -q "$${damage#*|}" $$output; then \
			echo "spare-census-bad: $$name refused: $$(grep -m 1 "$${damage#*|}" $$output | sed 's/^ *//')"; \
		else \
			echo "spare-census-bad: $$name refused for another cause:"; \
			grep -E '^FAIL|^      |^spare_census:' $$output; status=1; \
		fi; \
		rm -f $$copy; \
	done; \
	output=$(SPARE_CENSUS)/bad/limit_20.txt; message="cells are more than 20 um from every island"; \
	if $(spare_census) $(SPARE_DEF) --limit 20 > $$output 2>&1; then \
		echo "spare-census-bad: a 20 um limit was met"; status=1; \
	elif grep -q "$$message" $$output && [ "$$(grep -c '^FAIL' $$output)" = 1 ]; then \
		echo "spare-census-bad: limit_20 refused: $$(grep -m 1 "$$message" $$output | sed 's/^ *//')"; \
	else \
		echo "spare-census-bad: limit_20 refused for another cause:"; \
		grep -E '^FAIL|^      |^spare_census:' $$output; status=1; \
	fi; \
	exit $$status

# Island map: every island over the layout, and the centre enlarged below
SPARE_MAP := $(SPARE_PNR)/spare_map.png

$(SPARE_MAP): $(SPARE_DEF) flow/spare_map.py
	$(PYTHON) flow/spare_map.py --def $(SPARE_DEF) --lef $(SPARE_LEF) --out $@

spare-map: $(SPARE_MAP)

# ----------------------------------------------------------------------
# Release 1.4: outlier direction enables
# ----------------------------------------------------------------------
# The change of release 1.4 is fix/rtl.patch, applied after release 1.2's
# to copies of rtl/ and tb/. The fix bench copy also takes the ECO bench
# patch and fix/bench.patch; the release copy takes release 1.2's 0x005
# expectation and fix/bench_release.patch.
FIX_RTL           := $(addprefix $(FIX_SRC)/,$(RTL))
FIX_BENCH         := $(addprefix $(FIX_SRC)/,$(SIM_BENCH))
FIX_RELEASE_RTL   := $(addprefix $(FIX_RELEASE)/,$(RTL))
FIX_RELEASE_BENCH := $(addprefix $(FIX_RELEASE)/,$(SIM_BENCH))
FIX_SYNTH_DIR     := $(FIX_DIR)/synth
FIX_SIGNOFF       := $(BUILD)/signoff/$(TOP)_fix

.PHONY: fix-patch fix-synth fix-list-check fix-base-check fix-layout fix-signoff fix-ci fix-ir-maps \
        fix-hold-map fix-paths fix-ir-windows fix-picture

$(FIX_DIR)/src.sha: $(ECO_SOURCES) eco/rtl.patch eco/bench.patch fix/rtl.patch $(wildcard fix/bench.patch) FORCE
	$(content_stamp)

$(FIX_SRC)/patched: $(FIX_DIR)/src.sha
	@rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	@cp -r rtl tb $(FIX_SRC)/
	@cd $(FIX_SRC) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath eco/bench.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath fix/rtl.patch) \
		&& { test ! -f $(abspath fix/bench.patch) || patch -s -p1 --no-backup-if-mismatch < $(abspath fix/bench.patch); }
	@touch $@

$(FIX_DIR)/release.sha: $(ECO_SOURCES) eco/rtl.patch eco/bench_0x005.patch fix/rtl.patch \
                        $(wildcard fix/bench_release.patch) FORCE
	$(content_stamp)

$(FIX_RELEASE)/patched: $(FIX_DIR)/release.sha
	@rm -rf $(FIX_RELEASE) && mkdir -p $(FIX_RELEASE)
	@cp -r rtl tb $(FIX_RELEASE)/
	@cd $(FIX_RELEASE) && patch -s -p1 --no-backup-if-mismatch < $(abspath eco/rtl.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath eco/bench_0x005.patch) \
		&& patch -s -p1 --no-backup-if-mismatch < $(abspath fix/rtl.patch) \
		&& { test ! -f $(abspath fix/bench_release.patch) || patch -s -p1 --no-backup-if-mismatch < $(abspath fix/bench_release.patch); }
	@touch $@

fix-patch: $(FIX_SRC)/patched $(FIX_RELEASE)/patched

# Synthesis of the release 1.4 copy with release 1.1's settings, the
# reference for equivalence of the fixed layout
fix-synth: $(FIX_SRC)/patched
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(FIX_SYNTH_DIR) RTL="$(FIX_RTL)"

# The fix list is generated from release 1.3's netlist and layout and
# committed; it must match its generator.
FIX_LIST_INPUTS := --verilog $(SPARE_PNR)/final.v --def $(SPARE_DEF) --lef $(SPARE_LEF) --avoid ../fix/avoid.txt \
                   --liberty $(PLATFORM_DIR)/lib/NLDM

fix-list-check: $(SPARE_PNR)/final.v $(SPARE_DEF) fix/avoid.txt
	@mkdir -p $(FIX_DIR)/list
	@cd flow && $(PYTHON_EXE) fix_list.py $(patsubst $(BUILD)/%,../$(BUILD)/%,$(FIX_LIST_INPUTS)) \
		--out ../$(FIX_DIR)/list/outlier_enable.fix
	@diff -q $(FIX_DIR)/list/outlier_enable.fix fix/outlier_enable.fix > /dev/null \
		|| { echo "fix/outlier_enable.fix differs from the output of flow/fix_list.py"; exit 1; }

# The fix's three starts must be releases 1.1, 1.2 and 1.3, byte for byte.
fix-base-check: $(FINAL_DEF) $(ECO_PNR)/final.def $(SPARE_DEF)
	@for hash in eco/release_1_1.sha256 spares/release_1_2.sha256 fix/release_1_3.sha256; do \
		sha256sum -c --quiet $$hash || exit 1; \
		echo "$$(cut -d ' ' -f 3 $$hash): $$(cut -d ' ' -f 1 $$hash)"; \
	done

fix-layout: $(FIX_PNR)/final.gds

# The fix sign-off: its configuration, then the project's own checks on
# the fixed layout and netlist
FIX_OWN := fix-list-check fix-census fix-masks fix-timing fix-gate fix-bench-gate fix-bench-gate-base fix-xcheck \
           fix-ir-maps fix-clock-census fix-hold-map

fix-signoff: fix-layout fix-synth
	@status=0; \
	signoff run $(FIX_CONFIG) $(SIGNOFF_ARGS) --out $(FIX_SIGNOFF) || status=1; \
	for step in $(FIX_OWN); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

fix-ci: $(FIX_SRC)/patched
	signoff run $(FIX_CONFIG) --only lock,design --out $(BUILD)/signoff-ci-fix

# Drop maps at the stated load and the hold buffer picture of the fixed
# layout, as for release 1.3's
fix-ir-maps: $(FIX_DEF)
	@$(MAKE) --no-print-directory ir-maps IR_DIR=$(FIX_DIR)/ir IR_LAYOUT=$(FIX_DEF) \
		IR_POWER=$(FIX_SIGNOFF)/power/instances.tsv

fix-hold-map: $(FIX_DEF)
	@$(MAKE) --no-print-directory hold-map FINAL_DEF=$(FIX_DEF) HOLD_MAP=$(FIX_PNR)/hold_map.png

fix-paths: $(FIX_DEF)
	@$(MAKE) --no-print-directory paths PATHS_DIR=$(FIX_DIR)/paths PATHS_LAYOUT=$(FIX_DEF) \
		PATHS_ROUTER_SPEF=$(FIX_PNR)/final.spef PATHS_SIGNOFF=$(FIX_SIGNOFF)

fix-ir-windows: $(FIX_DEF) $(FIX_RELEASE)/patched
	@$(MAKE) --no-print-directory ir-windows WINDOW_LAYOUT_DIR=$(FIX_PNR) WINDOW_DIR=$(FIX_DIR)/windows \
		WINDOW_SIGNOFF=$(FIX_SIGNOFF) SIM_BENCH="$(FIX_RELEASE_BENCH)"

# Layout picture of the fixed layout, drawn as release 1.3's
$(FIX_PNR)/final.png: $(FIX_DEF) flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FIX_PNR) PICTURE_STAGE=final \
		timeout 600 openroad -no_init -threads 4 -exit flow/picture.tcl > $(FIX_PNR)/logs/picture_final.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(FIX_PNR)/final_full.png \
		-rd target=$@ -rd width=1200 -r flow/shrink_picture.py

fix-picture: $(FIX_PNR)/final.png

# ----------------------------------------------------------------------
# Fix census
# ----------------------------------------------------------------------
# The spare census of the fixed layout: the spares of the fix list must be
# used exactly as the list gives, and every other spare must keep the
# release's rules.
FIX_CENSUS := $(FIX_DIR)/census

.PHONY: fix-census fix-census-bad

fix-census: $(FIX_DEF) $(FIX_LIST)
	@mkdir -p $(FIX_CENSUS)
	@$(spare_census) $(FIX_DEF) --fix $(FIX_LIST) > $(FIX_CENSUS)/spare_census.rpt 2>&1; status=$$?; \
		cat $(FIX_CENSUS)/spare_census.rpt; exit $$status

# Each damaged copy of the fixed layout must be refused with its own
# message: the release's two cases, a used spare input put back on its
# tie-low net, and a spare in use that the list does not name.
fix-census-bad: $(FIX_DEF) $(FIX_LIST)
	@rm -rf $(FIX_CENSUS)/bad && mkdir -p $(FIX_CENSUS)/bad || exit 1; \
	status=0; \
	for damage in "spare_open_input|open input spare_c23_nand0/B" \
	              "spare_output_connected|output spare_c23_inv0/Y is connected" \
	              "fix_spare_pin_tied|pin spare_regfile_nor0/A is on net spare_regfile_lo, the list gives net4154" \
	              "fix_spare_unlisted|spare spare_regfile_nand1 is used but not in the list"; do \
		name=$${damage%%|*}; copy=$(FIX_CENSUS)/bad/$$name.def; output=$(FIX_CENSUS)/bad/$$name.txt; \
		sed -f tests/cases/$$name.sed $(FIX_DEF) > $$copy || exit 1; \
		if cmp -s $(FIX_DEF) $$copy; then \
			echo "fix-census-bad: $$name.sed changes nothing"; status=1; \
		elif $(spare_census) $$copy --fix $(FIX_LIST) > $$output 2>&1; then \
			echo "fix-census-bad: $$name was accepted"; status=1; \
		elif grep -q "$${damage#*|}" $$output; then \
			echo "fix-census-bad: $$name refused: $$(grep -m 1 "$${damage#*|}" $$output | sed 's/^ *//')"; \
		else \
			echo "fix-census-bad: $$name refused for another cause:"; \
			grep -E '^FAIL|^      |^spare_census:' $$output; status=1; \
		fi; \
		rm -f $$copy; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Fix map and timing of the touched nets
# ----------------------------------------------------------------------
# The new wiring of the fix over the layout, drawn against release 1.3's,
# with the used spares labelled. The map refuses a pair of layouts with no
# changed wire, and the timing table refuses a doctored after report.
FIX_MAP        ?= $(FIX_PNR)/fix_map.png
FIX_TIMING_RPT ?= $(FIX_PNR)/reports/fix_timing.rpt
FIX_BAD_DIR    ?= $(FIX_DIR)/bad
fix_timing      = $(PYTHON) flow/fix_timing.py --touched $(FIX_PNR)/touched.txt \
                  --before $(FIX_PNR)/reports/fix_timing_before.rpt

.PHONY: fix-map fix-map-bad fix-timing fix-timing-bad

$(FIX_MAP): $(FIX_DEF) $(SPARE_DEF) $(FIX_LIST) flow/fix_map.py
	$(PYTHON) flow/fix_map.py --start $(SPARE_DEF) --fix $(FIX_DEF) --list $(FIX_LIST) --lef $(SPARE_LEF) --out $@

fix-map: $(FIX_MAP)

fix-map-bad: $(SPARE_DEF) $(FIX_LIST)
	@mkdir -p $(FIX_BAD_DIR)
	@output=$(FIX_BAD_DIR)/map_same.txt; \
	if $(PYTHON) flow/fix_map.py --start $(SPARE_DEF) --fix $(SPARE_DEF) --list $(FIX_LIST) --lef $(SPARE_LEF) \
		--out $(FIX_BAD_DIR)/map_same.png > $$output 2>&1; then \
		echo "fix-map-bad: release 1.3 against itself was accepted"; exit 1; \
	elif grep -q "no wire changed" $$output; then \
		echo "fix-map-bad: release 1.3 against itself refused: $$(cat $$output)"; \
	else \
		echo "fix-map-bad: release 1.3 against itself refused for another cause:"; cat $$output; exit 1; \
	fi

fix-timing: $(FIX_PNR)/reports/fix_timing_before.rpt $(FIX_PNR)/reports/fix_timing_after.rpt
	@mkdir -p $(dir $(FIX_TIMING_RPT))
	@$(fix_timing) --after $(FIX_PNR)/reports/fix_timing_after.rpt --out $(FIX_TIMING_RPT)

# One setup slack made negative must fail with exit 1, and one line
# garbled must stop the script with exit 2.
fix-timing-bad: $(FIX_PNR)/reports/fix_timing_after.rpt
	@mkdir -p $(FIX_BAD_DIR)
	@status=0; \
	for damage in "negative|1|s/^(fix_enable_d_0 +max +)[0-9.]+/\1-12.6/|FAIL fix_enable_d_0: setup slack -12.6 ps" \
	              "garbled|2|s/^(fix_match +min +)[0-9.]+/\1x/|unparsed line"; do \
		name=$$(printf "%s\n" "$$damage" | cut -d '|' -f 1); expect=$$(printf "%s\n" "$$damage" | cut -d '|' -f 2); \
		edit=$$(printf "%s\n" "$$damage" | cut -d '|' -f 3); message=$$(printf "%s\n" "$$damage" | cut -d '|' -f 4); \
		copy=$(FIX_BAD_DIR)/timing_$$name.rpt; output=$(FIX_BAD_DIR)/timing_$$name.txt; \
		sed -E "$$edit" $(FIX_PNR)/reports/fix_timing_after.rpt > $$copy || exit 1; \
		if cmp -s $(FIX_PNR)/reports/fix_timing_after.rpt $$copy; then \
			echo "fix-timing-bad: $$name changes nothing"; status=1; continue; \
		fi; \
		$(fix_timing) --after $$copy --out $(FIX_BAD_DIR)/timing_$$name.table > $$output 2>&1; result=$$?; \
		if [ $$result -ne $$expect ]; then \
			echo "fix-timing-bad: $$name gave exit $$result, $$expect expected"; tail -n 3 $$output; status=1; \
		elif grep -q "$$message" $$output; then \
			echo "fix-timing-bad: $$name refused with exit $$result: $$(grep -m 1 "$$message" $$output)"; \
		else \
			echo "fix-timing-bad: $$name refused for another cause:"; tail -n 3 $$output; status=1; \
		fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Changed masks
# ----------------------------------------------------------------------
# Layer-by-layer comparison of two GDS files of the top, flattened, with
# the kit's layer names. With MASK_ALLOWED set, every other layer must be
# unchanged; with MASK_ALLOWED empty, only the base layers (below M1) must.
MASK_DIR      := $(BUILD)/masks
MASK_KLAYOUT  := $(FLOW_HOME)/platforms/asap7/KLayout
MASK_A       ?= $(SPARE_PNR)/final.gds
MASK_B       ?= $(FIX_PNR)/final.gds
MASK_ALLOWED ?= V1 V2 V3 M2 M3 M4
MASK_OUT     ?= $(FIX_DIR)/masks/mask_diff.rpt
mask_diff     = timeout 1200 $(PYTHON_EXE) flow/mask_diff.py --layer-properties $(MASK_KLAYOUT)/asap7.lyp \
                --technology $(MASK_KLAYOUT)/asap7.lyt --jobs 4

.PHONY: mask-diff mask-diff-bad fix-masks

mask-diff: $(MASK_A) $(MASK_B)
	@mkdir -p $(dir $(MASK_OUT))
	@$(mask_diff) --a $(MASK_A) --b $(MASK_B) $(if $(strip $(MASK_ALLOWED)),--allowed $(MASK_ALLOWED)) \
		--out $(MASK_OUT) > $(MASK_OUT:.rpt=.log) 2>&1; status=$$?; cat $(MASK_OUT:.rpt=.log); exit $$status

# Release 1.2 against release 1.3 must fail on the base layers, since the
# spares are new cells. A copy of release 1.3 with one box on M5 or on M1
# must fail against the fix's layer set, and the same box on M3 must pass
# it, so the refusal is seen to come from the layer. The M1 box adds
# metal, so it also shows the merged comparison refusing a real M1 change.
mask-diff-bad: $(ECO_PNR)/final.gds $(SPARE_PNR)/final.gds
	@rm -rf $(MASK_DIR)/bad && mkdir -p $(MASK_DIR)/bad || exit 1; \
	status=0; \
	output=$(MASK_DIR)/bad/spares_added; \
	if $(mask_diff) --a $(ECO_PNR)/final.gds --b $(SPARE_PNR)/final.gds --out $$output.rpt > $$output.log 2>&1; then \
		echo "mask-diff-bad: release 1.2 against 1.3 was accepted"; status=1; \
	elif grep -q "^not allowed: .*, a base layer" $$output.rpt; then \
		echo "mask-diff-bad: release 1.2 against 1.3 refused: $$(grep -c '^not allowed: .*, a base layer' $$output.rpt) base layers changed"; \
	else \
		echo "mask-diff-bad: release 1.2 against 1.3 refused for another cause:"; tail -n 5 $$output.log; status=1; \
	fi; \
	for case in "50/0|fail|not allowed: 50/0 M5" "19/0|fail|not allowed: 19/0 M1" "30/0|pass|"; do \
		layer=$${case%%|*}; expect=$$(echo $$case | cut -d '|' -f 2); message=$${case##*|}; \
		copy=$(MASK_DIR)/bad/added_$${layer%/*}.gds; output=$(MASK_DIR)/bad/added_$${layer%/*}; \
		timeout 600 $(PYTHON_EXE) tests/cases/mask_shape_added.py --gds $(SPARE_PNR)/final.gds --layer $$layer \
			--out $$copy > /dev/null || exit 1; \
		if $(mask_diff) --a $(SPARE_PNR)/final.gds --b $$copy --allowed V1 V2 V3 M2 M3 M4 \
			--out $$output.rpt > $$output.log 2>&1; then result=pass; else result=fail; fi; \
		if [ $$result != $$expect ]; then \
			echo "mask-diff-bad: a box on $$layer gave $$result, $$expect expected"; tail -n 5 $$output.log; status=1; \
		elif [ $$result = fail ] && ! grep -q "^$$message" $$output.rpt; then \
			echo "mask-diff-bad: a box on $$layer refused for another cause:"; tail -n 5 $$output.log; status=1; \
		else \
			echo "mask-diff-bad: a box on $$layer: $$result$${message:+ ($$message)}"; \
		fi; \
		rm -f $$copy; \
	done; \
	exit $$status

# The changed-mask list of the fix, which the hand-off carries
fix-masks: mask-diff

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
# Each step runs even when an earlier one failed, and the last line
# counts them. A step that cannot run counts as failed.
CI_STEPS := ci-signoff eco-ci spare-ci fix-ci unit ci-flow eq-placed ci-early ci-layout-check gate \
            g1-ci g1-ci-flow g1-eq-placed g1-ci-early compact-ci compact-ci-flow compact-eq-placed compact-ci-early \
            bist-ci g1-bist-ci bist-bench-base-ci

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
