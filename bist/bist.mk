# ======================================================================
# bist.mk : BIST result clear on the delivered layouts
# ======================================================================
# The change is bist/rtl.patch, applied after release 1.4's patches to
# copies of rtl/ and tb/, with bist/bench.patch for its bench. The 1 GHz
# grade's copy also takes the grade's own patch.

# ----------------------------------------------------------------------
# Names and folders
# ----------------------------------------------------------------------
BIST_DIR        := $(BUILD)/bist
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
BIST_PNR     := $(BIST_DIR)/pnr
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
