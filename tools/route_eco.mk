# ======================================================================
# route_eco.mk : first-response ECO stage with laypnr
# ======================================================================

# The ECO reads release 1.1's routed database, so the stage is rebuilt
# when that database's content changes. The new cells' pins join nets
# whose extracted wires predate them, and the timer then estimates those
# wires again (STA-3192), which is what the ECO wants.
ECO_THREADS     ?= 8
ECO_LIST        := eco/first_response.eco
ECO_START_CELLS ?= $(ECO_PNR)/start_cells.txt
eco_env          = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1) SDC_FILE=$(FUNC_SDC) \
                   SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/eco_checks.tcl ECO_LIST=$(ECO_LIST) \
                   ECO_NAME=eco_first_response ECO_PREFIX=eco_fr START_CELLS=$(ECO_START_CELLS)
ECO_ENV          = $(call eco_env,$(ECO_PNR))
ECO_RUN          = /usr/bin/time -v $(LAYPNR) --allow STA-3192 -threads $(ECO_THREADS) flow/eco_cells.tcl

# The stage stops when a start cell differs from this table of release
# 1.1's final DEF, which is taken only at the release's hash.
$(ECO_START_CELLS:.txt=.sha): STAMP_NOTE =
$(ECO_START_CELLS:.txt=.sha): $(PNR_DIR)/final.def eco/release_1_1.sha256 flow/start_cells.py FORCE
	$(content_stamp)

$(ECO_START_CELLS): $(ECO_START_CELLS:.txt=.sha)
	$(PYTHON) flow/start_cells.py --def $(PNR_DIR)/final.def \
		--expect-sha256 $$(cut -d ' ' -f 1 eco/release_1_1.sha256) --out $@

$(ECO_PNR)/start.sha: STAMP_NOTE = $(shell laypnr --version) $(ECO_THREADS)
$(ECO_PNR)/start.sha: $(PNR_DIR)/9_eco.odb $(ECO_START_CELLS) $(ECO_LIST) flow/eco_cells.tcl flow/settings.tcl \
                      flow/open_scenes.tcl tools/eco_checks.tcl FORCE
	$(content_stamp)

$(ECO_PNR)/eco.odb: $(ECO_PNR)/start.sha
	@mkdir -p $(ECO_PNR)/logs
	@cp $(PNR_DIR)/9_eco.odb $(ECO_PNR)/start.odb
	$(ECO_ENV) $(ECO_RUN) > $(ECO_PNR)/logs/eco_first_response.log 2>&1 \
		|| { tail -n 20 $(ECO_PNR)/logs/eco_first_response.log; exit 1; }
	@grep '^eco: start cells' $(ECO_PNR)/logs/eco_first_response.log
	@cat $(ECO_PNR)/reports/eco_first_response.rpt

$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final_pg.v $(ECO_PNR)/final.spef: $(ECO_PNR)/eco.odb

# GDS of the ECO layout, merged as release 1.1's
$(ECO_PNR)/final.sha: $(ECO_PNR)/eco.odb flow/gds.py FORCE
	$(content_stamp)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.sha
	$(PYTHON_EXE) flow/gds.py --tech $(GDS_TECH) --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
		--def $(ECO_PNR)/final.def --top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $@ > $(ECO_PNR)/logs/gds_final.log 2>&1 \
		|| { tail -n 20 $(ECO_PNR)/logs/gds_final.log; exit 1; }



# ----------------------------------------------------------------------
# Stop on changed start cells, seen to fail
# ----------------------------------------------------------------------
# Each case changes one start cell of release 1.1's routed database: a
# move by one site and a rename, which the stage must find as it reads
# the database, and a resize, which its last check must find. A case
# passes only if the stage stops with the message that names that cell
# and writes no layout.
ECO_STOP_BAD       := $(ECO_DIR)/stop-bad
ECO_STOP_BAD_CASES := moved resized renamed

.PHONY: eco-stop-bad
eco-stop-bad: $(PNR_DIR)/9_eco.odb $(ECO_START_CELLS) flow/bad_start.tcl flow/eco_cells.tcl
	@status=0; \
	for case in $(ECO_STOP_BAD_CASES); do \
		dir=$(ECO_STOP_BAD)/$$case; \
		rm -rf $$dir && mkdir -p $$dir/logs; \
		BAD_START_CASE=$$case BAD_START_INPUT=$(PNR_DIR)/9_eco.odb RESULTS_DIR=$$dir \
			$(LAYPNR) -threads 1 flow/bad_start.tcl > $$dir/logs/bad_start.log 2>&1 \
			|| { tail -n 20 $$dir/logs/bad_start.log; exit 1; }; \
		cell=$$(sed -n 's/^bad start: [a-z]* \([^ ]*\) .*/\1/p' $$dir/logs/bad_start.log); \
		case $$case in \
			moved)   stop=": moved 1 ($$cell), missing 0 (), not in the table 0 ()";; \
			resized) stop="changed beyond the list: start cells moved 0, resized 1 ($$cell),";; \
			renamed) stop=": moved 0 (), missing 1 ($$cell), not in the table 1 ($${cell}_renamed)";; \
		esac; \
		if $(call eco_env,$$dir) $(ECO_RUN) > $$dir/logs/eco_first_response.log 2>&1; then \
			echo "eco-stop-bad: $$case: the stage passed on $$cell"; status=1; \
		elif ! grep -q -F -- "$$stop" $$dir/logs/eco_first_response.log; then \
			tail -n 5 $$dir/logs/eco_first_response.log; \
			echo "eco-stop-bad: $$case: the stage failed without its stop on $$cell"; status=1; \
		elif [ -e $$dir/eco.odb ] || [ -e $$dir/final.def ]; then \
			echo "eco-stop-bad: $$case: the stage stopped but wrote a layout"; status=1; \
		else \
			grep -F -- "$$stop" $$dir/logs/eco_first_response.log | head -n 1; \
			echo "eco-stop-bad: $$case: the stage stopped on $$cell, as it must"; \
		fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Clock census of the ECO layout
# ----------------------------------------------------------------------
# As for release 1.1, on the sign-off extraction of the ECO layout; the
# census stops without one, since the stage has no estimate of its own.
ECO_SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)_eco/parasitics

.PHONY: eco-census
eco-census: $(ECO_PNR)/eco.odb flow/clock_census.tcl
	@for corner in slow fast; do \
		case $$corner in slow) tag=SS;; fast) tag=FF;; esac; \
		spef=$(ECO_SIGNOFF_SPEF_DIR)/$$tag.spef; \
		test -f $$spef && [ $$spef -nt $(ECO_PNR)/final.def ] \
			|| { echo "eco-census: no sign-off extraction of the ECO layout in $(ECO_SIGNOFF_SPEF_DIR)"; exit 1; }; \
		$(ECO_ENV) CENSUS_STAGE=eco CENSUS_CORNER=$$corner CENSUS_SPEF=$$spef \
			$(LAYPNR) -threads $(ROUTE_THREADS) flow/clock_census.tcl > $(ECO_PNR)/logs/clock_census_$$corner.log 2>&1 \
			|| { tail -n 20 $(ECO_PNR)/logs/clock_census_$$corner.log; exit 1; }; \
		sed -n '1,/^hold buffers/p' $(ECO_PNR)/reports/census_eco_$$corner.rpt; \
	done
	@sed -n '/^hold buffers/,$$p' $(ECO_PNR)/reports/census_eco_fast.rpt
