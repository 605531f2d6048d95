# ======================================================================
# route_fix.mk : metal-only fix stage with laypnr
# ======================================================================

# The fix reads release 1.3's routed database and edits spare and start
# pins by the committed fix list. The start table holds every cell of
# release 1.3's final DEF, fill included, and is taken only at the
# release's hash.
FIX_THREADS     ?= 4
FIX_START_CELLS := $(FIX_PNR)/start_cells.txt
fix_env          = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1) SDC_FILE=$(FUNC_SDC) \
                   SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/fix_checks.tcl FIX_LIST=$(FIX_LIST) \
                   START_CELLS=$(FIX_START_CELLS)
FIX_ENV          = $(call fix_env,$(FIX_PNR))
FIX_RUN          = /usr/bin/time -v $(LAYPNR) --allow STA-3192 -threads $(FIX_THREADS)

$(FIX_START_CELLS:.txt=.sha): STAMP_NOTE =
$(FIX_START_CELLS:.txt=.sha): $(SPARE_DEF) fix/release_1_3.sha256 flow/start_cells.py FORCE
	$(content_stamp)

$(FIX_START_CELLS): $(FIX_START_CELLS:.txt=.sha)
	$(PYTHON) flow/start_cells.py --def $(SPARE_DEF) --with-fill \
		--expect-sha256 $$(cut -d ' ' -f 1 fix/release_1_3.sha256) --out $@

# Pin edits on release 1.3's database; the wiring stays as it was.
$(FIX_PNR)/start.sha: STAMP_NOTE = $(shell laypnr --version) $(FIX_THREADS)
$(FIX_PNR)/start.sha: $(SPARE_PNR)/spares.odb $(FIX_START_CELLS) $(FIX_LIST) flow/fix.tcl flow/settings.tcl \
                      flow/open_scenes.tcl flow/fix_common.tcl tools/fix_checks.tcl FORCE
	$(content_stamp)

$(FIX_PNR)/edited.def: $(FIX_PNR)/start.sha
	@mkdir -p $(FIX_PNR)/logs
	@cp $(SPARE_PNR)/spares.odb $(FIX_PNR)/start.odb
	$(FIX_ENV) $(FIX_RUN) flow/fix.tcl > $(FIX_PNR)/logs/fix.log 2>&1 \
		|| { tail -n 20 $(FIX_PNR)/logs/fix.log; exit 1; }
	@grep -E '^fix: ' $(FIX_PNR)/logs/fix.log

# ----------------------------------------------------------------------
# Metal-only routing
# ----------------------------------------------------------------------
# The stubs of pins that leave their nets are cut on M2 and V1 to V3, and
# the new branches are routed on M2 to M4 in a scratch session in which
# every other wire is held as special wiring, each touched net's kept
# wiring under its own name. The splice stops on any change outside the
# touched nets, outside M2 to M4 and V1 to V3, or on an open touched net.
# The router's check of the changed areas on the fixed layout and on
# release 1.3 follows, and a routed net with a marker that the release
# lacks is routed again alone, up to FIX_PASSES times; a marker left then
# stops the stage.
#
# The scratch session runs without --no-guess: it leaves the old pins of
# each routed net unconnected, so the router's own count always holds
# markers there, and the check of the spliced DEF decides instead.
FIX_PASSES     ?= 2
FIX_CUT_LAYERS ?= M2
FIX_ROUTE      := $(FIX_PNR)/route
fix_route_py    = $(PYTHON) flow/fix_route.py
fix_drc         = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FIX_ROUTE) DRC_DEF=$(1) DRC_OUT=$(2) \
                  DRC_BOXES=$(FIX_ROUTE)/drc_boxes.txt timeout 3600 openroad -no_init -threads $(FIX_THREADS) -exit \
                  flow/fix_drc.tcl

$(FIX_DEF): $(FIX_PNR)/edited.def $(SPARE_DEF) $(FIX_LIST) flow/fix_route.py flow/fix_route.tcl flow/fix_drc.tcl \
            flow/read_layout.tcl
	@rm -rf $(FIX_ROUTE) && mkdir -p $(FIX_ROUTE)/logs
	$(fix_route_py) cut --lef $(GDS_LEFS) --start $(SPARE_DEF) --edited $(FIX_PNR)/edited.def --fix-list $(FIX_LIST) \
		--cut-layers $(FIX_CUT_LAYERS) --out $(FIX_ROUTE)/cut.def --changes-out $(FIX_ROUTE)/changes.txt \
		--report $(FIX_ROUTE)/cut.rpt > $(FIX_ROUTE)/logs/cut.log 2>&1 || { tail -n 20 $(FIX_ROUTE)/logs/cut.log; exit 1; }
	@base=$(FIX_ROUTE)/cut.def; only=; \
	for pass in $$(seq 1 $(FIX_PASSES)); do \
		dir=$(FIX_ROUTE)/pass$$pass; mkdir -p $$dir; \
		$(fix_route_py) scratch --lef $(GDS_LEFS) --cut $$base --changes $(FIX_ROUTE)/changes.txt \
			--out $$dir/scratch.def --nets $$dir/route_nets.txt --report $$dir/scratch.rpt $$only \
			> $$dir/scratch.log 2>&1 || { tail -n 20 $$dir/scratch.log; exit 1; }; \
		PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$$dir FIX_SCRATCH_DEF=$$dir/scratch.def FIX_ROUTED_DEF=$$dir/routed.def \
			FIX_ROUTE_NETS=$$dir/route_nets.txt timeout 3600 laypnr -exit -threads $(FIX_THREADS) flow/fix_route.tcl \
			> $$dir/fix_route.log 2>&1 || { tail -n 20 $$dir/fix_route.log; exit 1; }; \
		$(fix_route_py) splice --lef $(GDS_LEFS) --cut $$base --routed $$dir/routed.def \
			--changes $(FIX_ROUTE)/changes.txt --nets $$dir/route_nets.txt --start $(SPARE_DEF) --out $$dir/final.def \
			--report $$dir/check.rpt --boxes $(FIX_ROUTE)/drc_boxes.txt > $$dir/splice.log 2>&1 \
			|| { tail -n 20 $$dir/splice.log; exit 1; }; \
		tail -n 1 $$dir/check.rpt; \
		rm -rf $$dir/drc_fixed; \
		$(call fix_drc,$$dir/final.def,$$dir/drc_fixed) > $$dir/drc_fixed.log 2>&1 & \
		if [ $$pass = 1 ]; then \
			$(call fix_drc,$(SPARE_DEF),$(FIX_ROUTE)/drc_release) > $(FIX_ROUTE)/drc_release.log 2>&1 & \
		fi; \
		wait; \
		grep -q '^drc: ' $$dir/drc_fixed.log && grep -q '^drc: ' $(FIX_ROUTE)/drc_release.log \
			|| { echo "fix: the router's check of the changed areas did not run"; exit 1; }; \
		if $(fix_route_py) markers --boxes $(FIX_ROUTE)/drc_boxes.txt --final $$dir/drc_fixed \
			--start $(FIX_ROUTE)/drc_release > $$dir/markers.log 2>&1; then \
			tail -n 1 $$dir/markers.log; cp $$dir/final.def $@.next; break; \
		fi; \
		cat $$dir/markers.log; \
		nets=$$(grep -o 'net:[^ :]*' $$dir/markers.log | sed 's/net://' | sort -u | grep -x -F -f $$dir/route_nets.txt); \
		if [ -z "$$nets" ] || [ $$pass = $(FIX_PASSES) ]; then echo "fix: design rule markers left after pass $$pass"; exit 1; fi; \
		echo "fix: pass $$pass left markers on $$nets, routed again alone"; \
		$(fix_route_py) unroute --final $$dir/final.def --cut $(FIX_ROUTE)/cut.def --nets $$nets \
			--out $$dir/unrouted.def > $$dir/unroute.log 2>&1 || { cat $$dir/unroute.log; exit 1; }; \
		base=$$dir/unrouted.def; only="--only $$nets"; \
	done
	@mv -f $@.next $@

# ----------------------------------------------------------------------
# Checks and outputs after routing
# ----------------------------------------------------------------------
$(FIX_PNR)/fix.odb: $(FIX_DEF) flow/def_to_db.tcl flow/fix_final.tcl flow/fix_common.tcl tools/fix_checks.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FIX_PNR) LAYOUT_DEF=$(FIX_DEF) LAYOUT_DB=$(FIX_PNR)/routed.odb \
		$(LAYPNR) -threads $(FIX_THREADS) flow/def_to_db.tcl > $(FIX_PNR)/logs/def_to_db.log 2>&1 \
		|| { tail -n 20 $(FIX_PNR)/logs/def_to_db.log; exit 1; }
	$(FIX_ENV) $(FIX_RUN) flow/fix_final.tcl > $(FIX_PNR)/logs/fix_final.log 2>&1 \
		|| { tail -n 20 $(FIX_PNR)/logs/fix_final.log; exit 1; }
	@grep -E '^fix: ' $(FIX_PNR)/logs/fix_final.log

$(FIX_PNR)/final.v $(FIX_PNR)/final_pg.v $(FIX_PNR)/final.spef: $(FIX_PNR)/fix.odb

# GDS of the fixed layout, merged as release 1.3's
$(FIX_PNR)/final.sha: $(FIX_PNR)/fix.odb flow/gds.py FORCE
	$(content_stamp)

$(FIX_PNR)/final.gds: $(FIX_PNR)/final.sha
	$(PYTHON_EXE) flow/gds.py --tech $(GDS_TECH) --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
		--def $(FIX_DEF) --top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $@ > $(FIX_PNR)/logs/gds_final.log 2>&1 \
		|| { tail -n 20 $(FIX_PNR)/logs/gds_final.log; exit 1; }

# ----------------------------------------------------------------------
# Clock census of the fixed layout
# ----------------------------------------------------------------------
# As for release 1.3, on the sign-off extraction of the fixed layout. The
# two enable flops now hang on a leaf of the configuration gate through
# branches below the clock rule's layers.
FIX_SIGNOFF_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)_fix/parasitics

.PHONY: fix-clock-census
fix-clock-census: $(FIX_PNR)/fix.odb flow/clock_census.tcl
	@for corner in slow fast; do \
		case $$corner in slow) tag=SS;; fast) tag=FF;; esac; \
		spef=$(FIX_SIGNOFF_SPEF_DIR)/$$tag.spef; \
		test -f $$spef && [ $$spef -nt $(FIX_DEF) ] \
			|| { echo "fix-clock-census: no sign-off extraction of the fixed layout in $(FIX_SIGNOFF_SPEF_DIR)"; exit 1; }; \
		$(FIX_ENV) CENSUS_STAGE=fix CENSUS_CORNER=$$corner CENSUS_SPEF=$$spef \
			$(LAYPNR) -threads $(FIX_THREADS) flow/clock_census.tcl > $(FIX_PNR)/logs/clock_census_$$corner.log 2>&1 \
			|| { tail -n 20 $(FIX_PNR)/logs/clock_census_$$corner.log; exit 1; }; \
		sed -n '1,/^hold buffers/p' $(FIX_PNR)/reports/census_fix_$$corner.rpt; \
	done
	@sed -n '/^hold buffers/,$$p' $(FIX_PNR)/reports/census_fix_fast.rpt

# ----------------------------------------------------------------------
# Stops on changed cells, seen to fail
# ----------------------------------------------------------------------
# One start cell is changed just ahead of each of the stage's two checks:
# after the pin edits, before routing, and after routing. A case passes
# only if the step stops with that check's message naming the cell and
# writes no layout.
FIX_STOP_BAD       := $(FIX_DIR)/stop-bad
FIX_STOP_BAD_CASES := edit:resized edit:added final:moved final:removed

.PHONY: fix-stop-bad
fix-stop-bad: $(SPARE_PNR)/spares.odb $(FIX_PNR)/fix.odb $(FIX_START_CELLS) flow/bad_start.tcl flow/fix.tcl \
              flow/fix_final.tcl
	@cell=$$(awk '$$2 ~ /^INVx1_/ {print $$1; exit}' $(FIX_START_CELLS)); \
	test -n "$$cell" || { echo "fix-stop-bad: no INVx1 in $(FIX_START_CELLS)"; exit 1; }; \
	status=0; \
	for item in $(FIX_STOP_BAD_CASES); do \
		step=$${item%%:*}; case=$${item#*:}; dir=$(FIX_STOP_BAD)/$$step-$$case; \
		rm -rf $$dir && mkdir -p $$dir/logs; \
		case $$step in \
			edit)  cp $(SPARE_PNR)/spares.odb $$dir/start.odb; script=flow/fix.tcl; \
			       stop="fix: cells changed by the edits:"; outputs="edited.def edited.v";; \
			final) cp $(FIX_PNR)/routed.odb $(FIX_PNR)/connections.txt $(FIX_PNR)/touched.txt $$dir/; \
			       script=flow/fix_final.tcl; stop="fix: cells changed after routing:"; \
			       outputs="fix.odb final.v final_pg.v final.spef";; \
		esac; \
		case $$case in \
			moved)   detail="moved 1 ($$cell)";; \
			resized) detail="resized 1 ($$cell)";; \
			removed) detail="removed 1 ($$cell)";; \
			added)   detail="added 1 ($${cell}_added)";; \
		esac; \
		if LATE_CHANGE="$$case $$cell" $(call fix_env,$$dir) $(FIX_RUN) $$script > $$dir/logs/$$step.log 2>&1; then \
			echo "fix-stop-bad: $$step $$case: the step passed on $$cell"; status=1; \
		elif ! grep "$$stop" $$dir/logs/$$step.log | grep -q -F -- "$$detail"; then \
			tail -n 5 $$dir/logs/$$step.log; \
			echo "fix-stop-bad: $$step $$case: the step failed without its stop on $$cell"; status=1; \
		elif [ -n "$$(cd $$dir && ls $$outputs 2>/dev/null)" ]; then \
			echo "fix-stop-bad: $$step $$case: the step stopped but wrote $$(cd $$dir && ls $$outputs 2>/dev/null)"; status=1; \
		else \
			grep -E '^late change:' $$dir/logs/$$step.log; \
			grep -F -- "$$stop" $$dir/logs/$$step.log | head -n 1; \
			echo "fix-stop-bad: $$step $$case: the step stopped on $$cell, as it must"; \
		fi; \
	done; \
	exit $$status
