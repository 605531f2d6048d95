# ======================================================================
# bist.mk : BIST result clear on the delivered layouts
# ======================================================================
# The change is bist/rtl.patch, applied after release 1.4's patches to
# copies of rtl/ and tb/, with bist/bench.patch for its bench. The 1 GHz
# grade's copy also takes the grade's own patch.

# ----------------------------------------------------------------------
# Names and folders
# ----------------------------------------------------------------------
BIST_SRC        := $(BIST_DIR)/src
BIST_SYNTH_DIR  := $(BIST_DIR)/synth
BIST_RTL        := $(addprefix $(BIST_SRC)/,$(RTL))
BIST_BENCH      := $(addprefix $(BIST_SRC)/,$(SIM_BENCH))
BIST_PATCHES    := eco/rtl.patch eco/bench.patch fix/rtl.patch fix/bench.patch bist/rtl.patch \
                   $(wildcard bist/bench.patch)

G1_BIST_DIR     := $(G1_DIR)/bist
G1_BIST_SRC     := $(G1_BIST_DIR)/src
G1_BIST_RTL     := $(addprefix $(G1_BIST_SRC)/,$(RTL))
G1_BIST_BENCH   := $(addprefix $(G1_BIST_SRC)/,$(SIM_BENCH))

.PHONY: bist-patch bist-synth g1-bist-synth compact-bist-synth

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
$(BIST_DIR)/src.sha: $(ECO_SOURCES) $(BIST_PATCHES) FORCE
	$(content_stamp)

$(BIST_SRC)/patched: $(BIST_DIR)/src.sha
	@rm -rf $(BIST_SRC) && mkdir -p $(BIST_SRC)
	@cp -r rtl tb $(BIST_SRC)/
	@cd $(BIST_SRC) && for patch in $(BIST_PATCHES); do \
		patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@touch $@

$(G1_BIST_DIR)/src.sha: $(ECO_SOURCES) $(BIST_PATCHES) g1/rtl.patch $(wildcard g1/bench.patch) FORCE
	$(content_stamp)

$(G1_BIST_SRC)/patched: $(G1_BIST_DIR)/src.sha
	@rm -rf $(G1_BIST_SRC) && mkdir -p $(G1_BIST_SRC)
	@cp -r rtl tb $(G1_BIST_SRC)/
	@cd $(G1_BIST_SRC) && for patch in $(BIST_PATCHES) g1/rtl.patch $(wildcard g1/bench.patch); do \
		patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; \
	done
	@rm -f $(G1_BIST_SRC)/tb/reset_state_tb.sv
	@touch $@

bist-patch: $(BIST_SRC)/patched $(G1_BIST_SRC)/patched

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# The references for equivalence of the changed layouts, with the
# settings of the layouts they change
bist-synth: $(BIST_SRC)/patched
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(BIST_SYNTH_DIR) RTL="$(BIST_RTL)"

g1-bist-synth: $(G1_BIST_SRC)/patched
	@$(G1_MAKE) synth SYNTH_DIR=$(G1_BIST_DIR)/synth RTL="$(G1_BIST_RTL)"

compact-bist-synth: $(BIST_SRC)/patched
	@$(CP_MAKE) synth SYNTH_DIR=$(CP_DIR)/bist/synth RTL="$(BIST_RTL)"

# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------
# The ECO of bist/result_clear.eco on each delivered layout: release
# 1.4's fixed layout, the 1 GHz grade's and the compact derivative's
G1_BIST_PNR  := $(G1_DIR)/bist/pnr
CP_BIST_PNR  := $(CP_DIR)/bist/pnr

$(eval $(call bist_stage,$(BIST_PNR),$(FIX_PNR)/fix.odb,$(FIX_DEF),bist/release_1_4.sha256,$(FUNC_SDC),$(SHIFT_SDC),))
$(eval $(call bist_stage,$(G1_BIST_PNR),$(G1_SPARE_PNR)/spares.odb,$(G1_DEF),bist/release_1_5.sha256,$(G1_FUNC_SDC),$(G1_SHIFT_SDC),g1/settings.tcl))
$(eval $(call bist_stage,$(CP_BIST_PNR),$(CP_SPARE_PNR)/spares.odb,$(CP_SPARE_PNR)/final.def,bist/release_1_6.sha256,$(FUNC_SDC),$(SHIFT_SDC),$(CP_SETTINGS)))

.PHONY: bist-layout g1-bist-layout compact-bist-layout
bist-layout: $(BIST_PNR)/final.gds

# The grades' starts are made by their own makes
g1-bist-layout: g1-spares
	@$(MAKE) --no-print-directory $(G1_BIST_PNR)/final.gds

compact-bist-layout: compact-spares
	@$(MAKE) --no-print-directory $(CP_BIST_PNR)/final.gds

# ----------------------------------------------------------------------
# Changed masks
# ----------------------------------------------------------------------
# The new cells change the base layers, and their nets may use every
# routing layer up to M7; M8, M9, V7 and V8 carry only the power grid
# and must stay as release 1.4 left them. The list goes into the
# hand-off. The bad case adds one box on M8 to a copy, which must fail.
BIST_MASK_ALLOWED := M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: bist-masks bist-masks-bad

bist-masks: $(FIX_PNR)/final.gds $(BIST_PNR)/final.gds
	@mkdir -p $(dir $(BIST_MASKS))
	@$(mask_diff) --base-may-change --allowed $(BIST_MASK_ALLOWED) --a $(FIX_PNR)/final.gds --b $(BIST_PNR)/final.gds \
		--out $(BIST_MASKS) > $(BIST_MASKS:.rpt=.log) 2>&1; status=$$?; cat $(BIST_MASKS:.rpt=.log); exit $$status

bist-masks-bad: $(BIST_PNR)/final.gds
	@rm -rf $(BIST_DIR)/masks-bad && mkdir -p $(BIST_DIR)/masks-bad
	@copy=$(BIST_DIR)/masks-bad/added_80.gds; output=$(BIST_DIR)/masks-bad/added_80; \
	timeout 600 $(PYTHON_EXE) tests/cases/mask_shape_added.py --gds $(BIST_PNR)/final.gds --layer 80/0 \
		--out $$copy > /dev/null || exit 1; \
	if $(mask_diff) --base-may-change --allowed $(BIST_MASK_ALLOWED) --a $(BIST_PNR)/final.gds --b $$copy \
		--out $$output.rpt > $$output.log 2>&1; then \
		echo "bist-masks-bad: a box on M8 was accepted"; exit 1; \
	elif ! grep -q "^not allowed: 80/0 M8" $$output.rpt; then \
		echo "bist-masks-bad: a box on M8 refused for another cause:"; tail -n 5 $$output.log; exit 1; \
	fi; \
	rm -f $$copy; \
	echo "bist-masks-bad: a box on M8 refused: $$(grep '^not allowed' $$output.rpt)"

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
# The 873 MHz grade's layout with the clear over release 1.4's, the
# list's cells marked; runs/images/bist_clear.png is a copy.
BIST_MAP := $(BIST_PNR)/bist_map.png

$(BIST_MAP): $(BIST_PNR)/final.def $(FIX_DEF) $(BIST_LIST) flow/eco_map.py
	$(PYTHON) flow/eco_map.py --start $(FIX_DEF) --eco $(BIST_PNR)/final.def --list $(BIST_LIST) \
		--macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --out $@

.PHONY: bist-map
bist-map: $(BIST_MAP)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Each start must be its release, byte for byte. Each delivered cell is
# then signed off with its configuration and checked by its own steps
# on its final netlist.
G1_BIST_CONFIG  := signoff/$(TOP)_1g_bist.toml
CP_BIST_CONFIG  := signoff/$(TOP)_compact_bist.toml
G1_BIST_SIGNOFF := $(BUILD)/signoff/$(TOP)_1g_bist
CP_BIST_SIGNOFF := $(BUILD)/signoff/$(TOP)_compact_bist

.PHONY: bist-base-check bist-signoff g1-bist-signoff compact-bist-signoff bist-ci g1-bist-ci

bist-base-check: $(FIX_DEF)
	@for hash in bist/release_1_4.sha256 bist/release_1_5.sha256 bist/release_1_6.sha256; do \
		sha256sum -c --quiet $$hash || exit 1; \
		echo "$$(cut -d ' ' -f 3 $$hash): $$(cut -d ' ' -f 1 $$hash)"; \
	done

# bist_signoff CONFIG OUT STEPS
bist_signoff = status=0; \
	signoff run $(1) $(SIGNOFF_ARGS) --out $(2) || status=1; \
	for step in $(3); do \
		echo "---- $$step"; \
		$(MAKE) --no-print-directory $$step || { status=1; echo "---- $$step FAILED"; }; \
	done; \
	exit $$status

bist-signoff: bist-layout bist-synth
	@$(call bist_signoff,$(BIST_CONFIG),$(BIST_SIGNOFF),$(BIST_OWN))

g1-bist-signoff: g1-bist-layout g1-bist-synth
	@$(call bist_signoff,$(G1_BIST_CONFIG),$(G1_BIST_SIGNOFF),$(G1_BIST_OWN))

compact-bist-signoff: compact-bist-layout compact-bist-synth
	@$(call bist_signoff,$(CP_BIST_CONFIG),$(CP_BIST_SIGNOFF),$(CP_BIST_OWN))

bist-ci: $(BIST_SRC)/patched
	signoff run $(BIST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-bist

g1-bist-ci: $(G1_BIST_SRC)/patched
	signoff run $(G1_BIST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-1g-bist

# ----------------------------------------------------------------------
# Own steps
# ----------------------------------------------------------------------
# Each runs after its cell's sign-off, even when an earlier one failed.
BIST_OWN    := bist-masks bist-masks-bad bist-gate bist-bench-gate bist-sim bist-bench-base
G1_BIST_OWN := g1-bist-gate g1-bist-bench-gate g1-bist-sim g1-bist-bench-base
CP_BIST_OWN := compact-bist-gate compact-bist-bench-gate
