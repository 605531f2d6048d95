# ======================================================================
# route.mk : clock tree, routing, ECO and hand-off views with laypnr
# ======================================================================

ROUTE_SCRIPTS   := flow/settings.tcl flow/open_scenes.tcl tools/route_checks.tcl $(GRADE_SETTINGS)
ROUTE_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) SDC_FILE=$(FUNC_SDC) \
                   SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/route_checks.tcl GRADE_SETTINGS=$(GRADE_SETTINGS)

# Thread counts are pinned so that runs repeat exactly.
ROUTE_THREADS   ?= 4
DETAIL_THREADS  ?= 8

# The tree builder spends skew on timing unless -max_skew bounds it;
# -max_slew holds register clock pins under the 60 ps that sign-off
# allows at the typical corner, aimed at the slow one.
CTS_ARGS        ?= -max_skew 30 -max_slew 60

# A sign-off run's extraction of the routed layout, which the ECO reads
# when given one; by default the ECO extracts the routed wires itself,
# since it stops at parasitics of any other layout.
SIGNOFF_DIR     ?=

PYTHON_EXE      ?= python3
GDS_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                   $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS       := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_256x128
VIEW_CORNERS    := slow typical fast

define route_run
	@mkdir -p $(PNR_LOG_DIR)
	$(ROUTE_ENV) $(3) /usr/bin/time -v $(LAYPNR) -threads $(1) $(2) > $(PNR_LOG_DIR)/$(notdir $(basename $(2)))$(4).log 2>&1 \
		|| { tail -n 20 $(PNR_LOG_DIR)/$(notdir $(basename $(2)))$(4).log; exit 1; }
endef

.PHONY: cts global-route route eco gds views

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# As in the placement stages, a stamp of the inputs' content, the tool's
# version, the thread counts and the tree settings decides each rerun.
ROUTE_STAGES    := 6_cts 7_global_route 8_routed 9_eco final
$(foreach stage,$(ROUTE_STAGES),$(PNR_DIR)/$(stage).sha): STAMP_NOTE = $(shell laypnr --version) $(ROUTE_THREADS) $(DETAIL_THREADS) $(CTS_ARGS) $(SIGNOFF_DIR)

$(PNR_DIR)/6_cts.sha: $(PNR_DIR)/5_placed.odb $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl flow/scan_reorder.tcl $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/6_cts.sha
	$(call route_run,$(ROUTE_THREADS),flow/cts.tcl,CTS_ARGS="$(CTS_ARGS)")
	@cat $(PNR_DIR)/reports/cts_taps.rpt

$(PNR_DIR)/7_global_route.sha: $(PNR_DIR)/6_cts.odb flow/global_route.tcl $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/7_global_route.odb: $(PNR_DIR)/7_global_route.sha
	$(call route_run,$(ROUTE_THREADS),flow/global_route.tcl)
	@cat $(PNR_DIR)/reports/global_route.rpt

$(PNR_DIR)/8_routed.sha: $(PNR_DIR)/7_global_route.odb flow/route.tcl $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/8_routed.odb: $(PNR_DIR)/8_routed.sha
	$(call route_run,$(DETAIL_THREADS),flow/route.tcl)
	@cat $(PNR_DIR)/reports/route.rpt

$(PNR_DIR)/9_eco.sha: $(PNR_DIR)/8_routed.odb flow/eco.tcl $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_eco.sha
	$(call route_run,$(DETAIL_THREADS),flow/eco.tcl,SIGNOFF_DIR=$(SIGNOFF_DIR))
	@cat $(PNR_DIR)/reports/eco.rpt

# The ECO's output is the final layout that sign-off reads.
$(PNR_DIR)/routed.def $(PNR_DIR)/routed.v $(PNR_DIR)/routed_pg.v $(PNR_DIR)/routed.spef: $(PNR_DIR)/8_routed.odb
$(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_pg.v $(PNR_DIR)/final.spef: $(PNR_DIR)/9_eco.odb

cts:          $(PNR_DIR)/6_cts.odb
global-route: $(PNR_DIR)/7_global_route.odb
route:        $(PNR_DIR)/8_routed.odb
eco:          $(PNR_DIR)/9_eco.odb

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# KLayout merges the cells' layouts into the final DEF. The rule names
# the ECO database, whose stage writes final.def, so that a new ECO run
# always streams a new GDS.
$(PNR_DIR)/final.sha: $(PNR_DIR)/9_eco.odb flow/gds.py FORCE
	$(content_stamp)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.sha
	$(PYTHON_EXE) flow/gds.py --tech $(GDS_TECH) --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
		--def $(PNR_DIR)/final.def --top $(TOP) --allow-empty "$(GDS_ALLOW_EMPTY)" --out $@ > $(PNR_LOG_DIR)/gds_final.log 2>&1 \
		|| { tail -n 20 $(PNR_LOG_DIR)/gds_final.log; exit 1; }

gds:     $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# One session for each corner; the LEF abstract comes from the typical one.
VIEW_STAGE ?= 9_eco

$(PNR_DIR)/$(TOP)_%.lib: $(PNR_DIR)/$(VIEW_STAGE).odb flow/views.tcl $(ROUTE_SCRIPTS)
	$(call route_run,$(ROUTE_THREADS),flow/views.tcl,VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$*,_$*)

$(PNR_DIR)/$(TOP).lef: $(PNR_DIR)/$(TOP)_typical.lib

views: $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/$(TOP)_$(corner).lib) $(PNR_DIR)/$(TOP).lef

# ----------------------------------------------------------------------
# Clock census
# ----------------------------------------------------------------------
# Clock arrivals at the registers and macros, and the hold buffers by the
# class of the path that each one pads, at the slow and fast corners.
# Sign-off's extraction is read where it is newer than the final layout,
# the router's own otherwise.
CENSUS_STAGE    ?= 9_eco
CENSUS_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics

.PHONY: clock-census
clock-census: $(PNR_DIR)/$(CENSUS_STAGE).odb flow/clock_census.tcl $(ROUTE_SCRIPTS)
	@mkdir -p $(PNR_LOG_DIR)
	@for corner in slow fast; do \
		case $$corner in slow) tag=SS;; fast) tag=FF;; esac; \
		spef=$(CENSUS_SPEF_DIR)/$$tag.spef; \
		if [ -f $$spef ] && [ $$spef -nt $(PNR_DIR)/final.def ]; then :; else spef=; fi; \
		$(ROUTE_ENV) CENSUS_STAGE=$(CENSUS_STAGE) CENSUS_CORNER=$$corner CENSUS_SPEF=$$spef \
			$(LAYPNR) -threads $(ROUTE_THREADS) flow/clock_census.tcl > $(PNR_LOG_DIR)/clock_census_$$corner.log 2>&1 \
			|| { tail -n 20 $(PNR_LOG_DIR)/clock_census_$$corner.log; exit 1; }; \
		sed -n '1,/^hold buffers/p' $(PNR_DIR)/reports/census_$(CENSUS_STAGE)_$$corner.rpt; \
	done
	@sed -n '/^hold buffers/,$$p' $(PNR_DIR)/reports/census_$(CENSUS_STAGE)_fast.rpt
