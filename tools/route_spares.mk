# ======================================================================
# route_spares.mk : spare cell stage with laypnr
# ======================================================================

# The stage reads release 1.2's routed database and stops if a start cell
# differs from the table of release 1.2's final DEF, which is taken only
# at the release's hash. The spares' clock pins join leaf nets whose
# extracted wires predate them, and the timer estimates those wires
# again (STA-3192).
SPARE_THREADS     ?= 8
SPARE_START_CELLS := $(SPARE_PNR)/start_cells.txt

# The start: release 1.2's routed database, taken only at its hash. The
# 1 GHz grade starts from its own routed database and names no hash.
SPARE_START_DB    ?= $(ECO_PNR)/eco.odb
SPARE_START_DEF   ?= $(ECO_PNR)/final.def
SPARE_START_HASH  ?= spares/release_1_2.sha256
SPARE_ENV          = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(SPARE_PNR) SDC_FILE=$(FUNC_SDC) \
                     SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/spare_checks.tcl START_CELLS=$(SPARE_START_CELLS) \
                     GRADE_SETTINGS=$(GRADE_SETTINGS)
SPARE_RUN          = /usr/bin/time -v $(LAYPNR) --allow STA-3192 -threads $(SPARE_THREADS) flow/spares.tcl

$(SPARE_PNR)/start_cells.sha: STAMP_NOTE =
$(SPARE_PNR)/start_cells.sha: $(SPARE_START_DEF) $(SPARE_START_HASH) flow/start_cells.py FORCE
	$(content_stamp)

$(SPARE_START_CELLS): $(SPARE_PNR)/start_cells.sha
	$(PYTHON) flow/start_cells.py --def $(SPARE_START_DEF) \
		$(if $(SPARE_START_HASH),--expect-sha256 $$(cut -d ' ' -f 1 $(SPARE_START_HASH))) --out $@

$(SPARE_PNR)/start.sha: STAMP_NOTE = $(shell laypnr --version) $(SPARE_THREADS)
$(SPARE_PNR)/start.sha: $(SPARE_START_DB) $(SPARE_START_CELLS) flow/spares.tcl flow/settings.tcl $(GRADE_SETTINGS) \
                        flow/open_scenes.tcl tools/spare_checks.tcl FORCE
	$(content_stamp)

$(SPARE_PNR)/spares.odb: $(SPARE_PNR)/start.sha
	@mkdir -p $(SPARE_PNR)/logs
	@cp $(SPARE_START_DB) $(SPARE_PNR)/start.odb
	$(SPARE_ENV) $(SPARE_RUN) > $(SPARE_PNR)/logs/spares.log 2>&1 \
		|| { tail -n 20 $(SPARE_PNR)/logs/spares.log; exit 1; }
	@grep -E '^spares: (start|[0-9])' $(SPARE_PNR)/logs/spares.log

$(SPARE_PNR)/final.def $(SPARE_PNR)/final.v $(SPARE_PNR)/final_pg.v $(SPARE_PNR)/final.spef: $(SPARE_PNR)/spares.odb

# GDS of the spare layout, merged as release 1.2's
$(SPARE_PNR)/final.sha: $(SPARE_PNR)/spares.odb flow/gds.py FORCE
	$(content_stamp)

$(SPARE_PNR)/final.gds: $(SPARE_PNR)/final.sha
	$(PYTHON_EXE) flow/gds.py --tech $(GDS_TECH) --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
		--def $(SPARE_PNR)/final.def --top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $@ > $(SPARE_PNR)/logs/gds_final.log 2>&1 \
		|| { tail -n 20 $(SPARE_PNR)/logs/gds_final.log; exit 1; }

# ----------------------------------------------------------------------
# Clock census of the spare layout
# ----------------------------------------------------------------------
# As for release 1.2, on the sign-off extraction of the spare layout.
SPARE_SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)_spares/parasitics

.PHONY: spare-clock-census
spare-clock-census: $(SPARE_PNR)/spares.odb flow/clock_census.tcl
	@for corner in slow fast; do \
		case $$corner in slow) tag=SS;; fast) tag=FF;; esac; \
		spef=$(SPARE_SIGNOFF_SPEF_DIR)/$$tag.spef; \
		test -f $$spef && [ $$spef -nt $(SPARE_PNR)/final.def ] \
			|| { echo "spare-clock-census: no sign-off extraction of the spare layout in $(SPARE_SIGNOFF_SPEF_DIR)"; exit 1; }; \
		$(SPARE_ENV) CENSUS_STAGE=spares CENSUS_CORNER=$$corner CENSUS_SPEF=$$spef \
			$(LAYPNR) -threads $(ROUTE_THREADS) flow/clock_census.tcl > $(SPARE_PNR)/logs/clock_census_$$corner.log 2>&1 \
			|| { tail -n 20 $(SPARE_PNR)/logs/clock_census_$$corner.log; exit 1; }; \
		sed -n '1,/^hold buffers/p' $(SPARE_PNR)/reports/census_spares_$$corner.rpt; \
	done
	@sed -n '/^hold buffers/,$$p' $(SPARE_PNR)/reports/census_spares_fast.rpt

# ----------------------------------------------------------------------
# Stop on changed start cells, seen to fail
# ----------------------------------------------------------------------
# The bad starts of the ECO stage's check, made from release 1.2's routed
# database: one start cell moved by a site, resized, or renamed. A case
# passes only if the stage stops on the start table, naming that cell,
# and writes no layout.
SPARE_STOP_BAD       := $(SPARE_DIR)/stop-bad
SPARE_STOP_BAD_CASES := moved resized renamed

.PHONY: spare-stop-bad
spare-stop-bad: $(ECO_PNR)/eco.odb $(SPARE_START_CELLS) flow/bad_start.tcl flow/spares.tcl
	@status=0; \
	for case in $(SPARE_STOP_BAD_CASES); do \
		dir=$(SPARE_STOP_BAD)/$$case; \
		rm -rf $$dir && mkdir -p $$dir/logs; \
		BAD_START_CASE=$$case BAD_START_INPUT=$(ECO_PNR)/eco.odb RESULTS_DIR=$$dir \
			$(LAYPNR) -threads 1 flow/bad_start.tcl > $$dir/logs/bad_start.log 2>&1 \
			|| { tail -n 20 $$dir/logs/bad_start.log; exit 1; }; \
		cell=$$(sed -n 's/^bad start: [a-z]* \([^ ]*\) .*/\1/p' $$dir/logs/bad_start.log); \
		case $$case in \
			moved)   stop="differs from its table: start cells moved 1 ($$cell), resized 0 (), removed 0 ()";; \
			resized) stop="differs from its table: start cells moved 0 (), resized 1 ($$cell), removed 0 ()";; \
			renamed) stop="1 cells of the database are not in the start table, first $${cell}_renamed";; \
		esac; \
		if $(subst RESULTS_DIR=$(SPARE_PNR),RESULTS_DIR=$$dir,$(SPARE_ENV)) $(SPARE_RUN) > $$dir/logs/spares.log 2>&1; then \
			echo "spare-stop-bad: $$case: the stage passed on $$cell"; status=1; \
		elif ! grep -q -F -- "$$stop" $$dir/logs/spares.log; then \
			tail -n 5 $$dir/logs/spares.log; \
			echo "spare-stop-bad: $$case: the stage failed without its stop on $$cell"; status=1; \
		elif [ -e $$dir/spares.odb ] || [ -e $$dir/final.def ]; then \
			echo "spare-stop-bad: $$case: the stage stopped but wrote a layout"; status=1; \
		else \
			grep -F -- "$$stop" $$dir/logs/spares.log | head -n 1; \
			echo "spare-stop-bad: $$case: the stage stopped on $$cell, as it must"; \
		fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Stop after routing, seen to fail
# ----------------------------------------------------------------------
# The stage starts from release 1.2's routed database as it is, and
# LATE_CHANGE changes the first INVx1 of the start table after routing:
# moved by a site, resized, removed, or copied as a cell that is neither
# a start cell nor a spare. A case passes only if the end check stops the
# stage, naming that cell, and no layout is written.
SPARE_STOP_END       := $(SPARE_DIR)/stop-end-bad
SPARE_STOP_END_CASES := moved resized removed added

.PHONY: spare-stop-end-bad
spare-stop-end-bad: $(ECO_PNR)/eco.odb $(SPARE_START_CELLS) flow/bad_start.tcl flow/spares.tcl
	@cell=$$(awk '$$2 ~ /^INVx1_/ {print $$1; exit}' $(SPARE_START_CELLS)); \
	test -n "$$cell" || { echo "spare-stop-end-bad: no INVx1 in $(SPARE_START_CELLS)"; exit 1; }; \
	status=0; \
	for case in $(SPARE_STOP_END_CASES); do \
		dir=$(SPARE_STOP_END)/$$case; \
		rm -rf $$dir && mkdir -p $$dir/logs; \
		cp $(ECO_PNR)/eco.odb $$dir/start.odb; \
		case $$case in \
			moved)   stop="start cells changed: start cells moved 1 ($$cell), resized 0 (), removed 0 ()";; \
			resized) stop="start cells changed: start cells moved 0 (), resized 1 ($$cell), removed 0 ()";; \
			removed) stop="start cells changed: start cells moved 0 (), resized 0 (), removed 1 ($$cell)";; \
			added)   stop="spares: $${cell}_added is neither a start cell nor a spare";; \
		esac; \
		if LATE_CHANGE="$$case $$cell" $(subst RESULTS_DIR=$(SPARE_PNR),RESULTS_DIR=$$dir,$(SPARE_ENV)) \
			$(SPARE_RUN) > $$dir/logs/spares.log 2>&1; then \
			echo "spare-stop-end-bad: $$case: the stage passed on $$cell"; status=1; \
		elif ! grep -q -F -- "$$stop" $$dir/logs/spares.log; then \
			tail -n 5 $$dir/logs/spares.log; \
			echo "spare-stop-end-bad: $$case: the stage failed without its end stop on $$cell"; status=1; \
		elif [ -e $$dir/spares.odb ] || [ -e $$dir/final.def ] || [ -e $$dir/final.v ]; then \
			echo "spare-stop-end-bad: $$case: the stage stopped but wrote a layout"; status=1; \
		else \
			grep -E '^late change:' $$dir/logs/spares.log; \
			grep -F -- "$$stop" $$dir/logs/spares.log | head -n 1; \
			echo "spare-stop-end-bad: $$case: the stage stopped after routing on $$cell, as it must"; \
		fi; \
	done; \
	exit $$status
