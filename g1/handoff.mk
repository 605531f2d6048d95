# ======================================================================
# handoff.mk : hand-off views of the 1 GHz grade
# ======================================================================
# The grade's views are made by the hand-off rules of tools/handoff.mk
# in a make of their own, with the grade's layout, sign-off run and
# constraints, into 1g/ of the hand-off folder. The manifest of that
# folder covers both grades. G1_HANDOFF=no leaves the grade out, and the
# grade's own make runs with it.
G1_HANDOFF         ?= yes
G1_HANDOFF_DIR     := $(HANDOFF_ROOT)/1g
G1_HANDOFF_WORK    := $(HANDOFF_WORK)/1g
G1_HANDOFF_VERDICT := $(G1_HANDOFF_WORK)/check/verdict.txt
G1_HANDOFF_GRADE   := $(G1_HANDOFF_WORK)/check/grade.args

# The grade's final layout is release 1.5's, a new layout of the RTL with
# release 1.3's islands and no fix, with release 1.7's ECO, so every
# spare flop stays out of the scan count. The drop maps take the grade's
# stated macro power, and the netlist runs its period and bench.
G1_HANDOFF_VARS     = G1_HANDOFF=no CP_HANDOFF=no HANDOFF_DIR=$(G1_HANDOFF_DIR) HANDOFF_WORK=$(G1_HANDOFF_WORK) \
                      HANDOFF_LAYOUT=$(G1_BIST_PNR) HANDOFF_DATABASE=$(G1_BIST_PNR)/eco.odb HANDOFF_STAGE=eco \
                      HANDOFF_SIGNOFF=$(G1_BIST_SIGNOFF) HANDOFF_CONFIG=$(G1_BIST_CONFIG) \
                      HANDOFF_STAGES="1.5:grade:$(G1_DEF):spare_ 1.7:eco:$(G1_BIST_PNR)/final.def:$(BIST_LIST)" \
                      HANDOFF_HASHES=bist/release_1_5.sha256 HANDOFF_MASKS= \
                      HANDOFF_SCAN_SKIP='$(SPARE_FLOP_SKIP)' HANDOFF_OTHER_SDC=$(FUNC_SDC) \
                      FUNC_SDC=$(G1_FUNC_SDC) SHIFT_SDC=$(G1_SHIFT_SDC) IR_MACRO_MW=$(G1_STATED_MACRO_MW) \
                      SIM_PERIOD=$(G1_PERIOD_NS) SIM_BENCH="$(G1_BIST_BENCH)"
G1_HANDOFF_MAKE     = $(MAKE) --no-print-directory $(G1_HANDOFF_VARS)

.PHONY: g1-handoff-bad g1-handoff-stop-bad

ifeq ($(G1_HANDOFF),yes)
HANDOFF_OTHER_GRADES   += $(G1_HANDOFF_GRADE)
HANDOFF_OTHER_BAD      += g1-handoff-bad
HANDOFF_OTHER_STOP_BAD += g1-handoff-stop-bad
HANDOFF_OTHER_SDC      := $(G1_FUNC_SDC)

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# The grade's verdict is checked by its own make. Every file of either
# grade waits for both verdicts, so a refusal of either stops make before
# any file of the folder is written. The 873 MHz grade's steps take the
# grade's verdict as an order-only prerequisite, since a new record of it
# changes none of their views.
$(G1_HANDOFF_VERDICT): FORCE
	@$(G1_HANDOFF_MAKE) $@

handoff $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_GATE)/summary.txt: | $(G1_HANDOFF_VERDICT)

$(G1_HANDOFF_GRADE): $(HANDOFF_VERDICT) $(G1_HANDOFF_VERDICT) FORCE
	@$(G1_HANDOFF_MAKE) handoff-grade

$(HANDOFF_ROOT)/manifest.tsv handoff-bad: $(G1_HANDOFF_GRADE)
endif

# ----------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------
# The cases of tools/handoff.mk on the grade's views and report. The
# grade's stage has no release hash file, and its functional SDC is
# swapped for the 873 MHz grade's, which the grade's sign-off run never
# read.
g1-handoff-bad:
	@$(G1_HANDOFF_MAKE) handoff-bad

# The stop cases on copies of the grade's report, then make's own rules:
# the hand-off, the 873 MHz grade's layout check and netlist runs, and
# the grade's arguments of the manifest must each wait for the grade's
# verdict.
g1-handoff-stop-bad:
	@status=0; \
	$(G1_HANDOFF_MAKE) handoff-stop-bad || status=1; \
	rules=$$($(MAKE) --no-print-directory -pq FORCE 2>/dev/null); \
	for rule in handoff $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_GATE)/summary.txt $(G1_HANDOFF_GRADE); do \
		if printf '%s\n' "$$rules" | grep -q -E "^$$rule:.* $(G1_HANDOFF_VERDICT)( |$$)"; then \
			echo "g1-handoff-stop-bad: $$rule waits for the grade's verdict"; \
		else echo "g1-handoff-stop-bad: $$rule does not wait for the grade's verdict"; status=1; fi; \
	done; \
	exit $$status
