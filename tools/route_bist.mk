# ======================================================================
# route_bist.mk : BIST result clear ECO stages with laypnr
# ======================================================================

# Each delivered layout takes the cells of bist/result_clear.eco by the
# cell ECO script, from its routed database, which is taken only at its
# release's hash. New pins join nets whose extracted wires predate them,
# and the timer estimates those wires again (STA-3192).
BIST_THREADS ?= 8

# bist/bist.mk calls this for each layout, since this file is read before
# the grades' names are set.
# bist_stage PNR START_DB START_DEF HASH FUNC_SDC SHIFT_SDC SETTINGS
define bist_stage
$(1)/start_cells.sha: STAMP_NOTE =
$(1)/start_cells.sha: $(3) $(4) flow/start_cells.py FORCE
	$$(content_stamp)

$(1)/start_cells.txt: $(1)/start_cells.sha
	$$(PYTHON) flow/start_cells.py --def $(3) --expect-sha256 $$$$(cut -d ' ' -f 1 $(4)) --out $$@

$(1)/start.sha: STAMP_NOTE = $$(shell laypnr --version) $$(BIST_THREADS)
$(1)/start.sha: $(2) $(1)/start_cells.txt $$(BIST_LIST) flow/eco_cells.tcl flow/settings.tcl $(7) \
                flow/open_scenes.tcl tools/eco_checks.tcl FORCE
	$$(content_stamp)

$(1)/eco.odb: $(1)/start.sha
	@mkdir -p $(1)/logs
	@cp $(2) $(1)/start.odb
	PLATFORM_DIR=$$(PLATFORM_DIR) RESULTS_DIR=$(1) SDC_FILE=$(5) SHIFT_SDC_FILE=$(6) PNR_HOOK=tools/eco_checks.tcl \
		ECO_LIST=$$(BIST_LIST) ECO_NAME=eco_bist ECO_PREFIX=eco_bist START_CELLS=$(1)/start_cells.txt GRADE_SETTINGS=$(7) \
		/usr/bin/time -v $$(LAYPNR) --allow STA-3192 -threads $$(BIST_THREADS) flow/eco_cells.tcl \
		> $(1)/logs/eco_bist.log 2>&1 || { tail -n 20 $(1)/logs/eco_bist.log; exit 1; }
	@grep '^eco: start cells' $(1)/logs/eco_bist.log
	@cat $(1)/reports/eco_bist.rpt

$(1)/final.def $(1)/final.v $(1)/final_pg.v $(1)/final.spef: $(1)/eco.odb

$(1)/final.sha: $(1)/eco.odb flow/gds.py FORCE
	$$(content_stamp)

$(1)/final.gds: $(1)/final.sha
	$$(PYTHON_EXE) flow/gds.py --tech $$(GDS_TECH) --lef $$(GDS_LEFS) --cells $$(GDS_CELLS) \
		--def $(1)/final.def --top $$(TOP) --allow-empty "$$(GDS_ALLOW_EMPTY)" --out $$@ > $(1)/logs/gds_final.log 2>&1 \
		|| { tail -n 20 $(1)/logs/gds_final.log; exit 1; }
endef
