# ======================================================================
# route_eco.mk : first-response ECO stage with laypnr
# ======================================================================

# The ECO reads release 1.1's routed database, so the stage is rebuilt
# when that database's content changes. The new cells' pins join nets
# whose extracted wires predate them, and the timer then estimates those
# wires again (STA-3192), which is what the ECO wants.
ECO_THREADS  ?= 8
ECO_LIST     := eco/first_response.eco
ECO_ENV       = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_PNR) SDC_FILE=$(FUNC_SDC) \
                SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/eco_checks.tcl ECO_LIST=$(ECO_LIST)


$(ECO_PNR)/start.sha: STAMP_NOTE = $(shell laypnr --version) $(ECO_THREADS)
$(ECO_PNR)/start.sha: $(PNR_DIR)/9_eco.odb $(ECO_LIST) flow/eco_first_response.tcl flow/settings.tcl flow/open_scenes.tcl tools/eco_checks.tcl FORCE
	$(content_stamp)

$(ECO_PNR)/eco.odb: $(ECO_PNR)/start.sha
	@mkdir -p $(ECO_PNR)/logs
	@cp $(PNR_DIR)/9_eco.odb $(ECO_PNR)/start.odb
	$(ECO_ENV) /usr/bin/time -v $(LAYPNR) --allow STA-3192 -threads $(ECO_THREADS) flow/eco_first_response.tcl \
		> $(ECO_PNR)/logs/eco_first_response.log 2>&1 \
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
