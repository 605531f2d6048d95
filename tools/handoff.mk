# ======================================================================
# handoff.mk : hand-off folder for chip integration
# ======================================================================

# A grade made by another make has its views in a folder inside
# HANDOFF_ROOT, and one manifest covers them all.
HANDOFF_ROOT     := $(BUILD)/handoff
HANDOFF_DIR      := $(HANDOFF_ROOT)
HANDOFF_WORK     := $(BUILD)/handoff_work
HANDOFF_VERDICT  := $(HANDOFF_WORK)/check/verdict.txt
HANDOFF_GRADE    := $(HANDOFF_WORK)/check/grade.args

# Layout, its sign-off run, and the configuration for sign-off's own
# extraction when the layout's files are newer than that run
HANDOFF_LAYOUT   ?= $(BUILD)/pnr
HANDOFF_DATABASE ?= $(HANDOFF_LAYOUT)/9_eco.odb
HANDOFF_STAGE    ?= 9_eco
HANDOFF_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)
HANDOFF_CONFIG   ?= $(CONFIG)
HANDOFF_REPORT   := $(HANDOFF_SIGNOFF)/report.json

# Stages that made the layout, each RELEASE:KIND:DEF[:SOURCE], and the
# committed hashes of earlier releases' DEFs, named in the manifest's
# header
HANDOFF_STAGES   ?= 1.1:layout:$(HANDOFF_LAYOUT)/final.def
HANDOFF_HASHES   ?=

HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
HANDOFF_THREADS  ?= 4
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Largest difference in port slack between the two SDCs, in ps
HANDOFF_SLACK_TOLERANCE ?= 2.0

# Name that the views carry, the top module's unless a level is handed
# over under a cell name of its own. Its views are then renamed as they
# are copied into the folder.
HANDOFF_CELL   ?= $(TOP)
HANDOFF_RENAME := $(if $(filter-out $(TOP),$(HANDOFF_CELL)),flow/rename_cell.py)
handoff_copy    = $(if $(HANDOFF_RENAME),$(PYTHON) flow/rename_cell.py $(1) --from $(TOP) --to $(HANDOFF_CELL) $(2) $(3),cp $(2) $(3))

corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
mode_sdc   = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))

HANDOFF_FILES := $(HANDOFF_CELL).gds $(HANDOFF_CELL).lef $(HANDOFF_CELL).def $(HANDOFF_CELL).v $(HANDOFF_CELL)_pg.v \
                 $(foreach corner,$(HANDOFF_CORNERS),liberty/$(HANDOFF_CELL)_$(corner).lib spef/$(HANDOFF_CELL)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/$(HANDOFF_CELL)_$(mode)_$(corner).sdc)) \
                 ir/VDD_drop.png ir/VSS_drop.png ir/VDD.voltage.csv ir/VSS.voltage.csv ir/ir_summary.txt \
                 simulation/summary.txt simulation/scan_shift.log simulation/bist.log \
                 reports/port_budgets.txt reports/port_slacks.txt reports/views.txt
# The changed-mask list of a metal-only fix goes with its layout.
HANDOFF_MASKS ?=
HANDOFF_FILES += $(if $(HANDOFF_MASKS),reports/changed_masks.txt)

# Checks that a level adds to its report of the views
HANDOFF_EXTRA_CHECKS ?=

HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check/slacks_$(mode).txt) \
                  $(HANDOFF_WORK)/check/corners.txt $(HANDOFF_WORK)/check/lef.txt $(HANDOFF_EXTRA_CHECKS)

.PHONY: handoff handoff-grade handoff-bad

handoff: $(HANDOFF_VERDICT) $(HANDOFF_ROOT)/manifest.tsv
	@cat $(HANDOFF_DIR)/reports/views.txt $(HANDOFF_DIR)/reports/port_slacks.txt $(HANDOFF_DIR)/reports/port_budgets.txt
	@echo "hand-off: $(HANDOFF_ROOT), $$(($$(grep -c -v '^#' $(HANDOFF_ROOT)/manifest.tsv) - 1)) files listed in manifest.tsv"

# The views of one grade without the manifest, for a make of another grade
handoff-grade: $(HANDOFF_VERDICT) $(HANDOFF_GRADE)
	@cat $(HANDOFF_DIR)/reports/views.txt $(HANDOFF_DIR)/reports/port_slacks.txt $(HANDOFF_DIR)/reports/port_budgets.txt

# ----------------------------------------------------------------------
# Verdict of the sign-off run
# ----------------------------------------------------------------------
# Every file of the folder waits for this step. It passes only when the
# run of HANDOFF_SIGNOFF ended in SIGNOFF PASS and read the final DEF,
# and the GDS where it read one, as they are now. A layout written again
# with the same content still passes and takes its views from the
# extraction run below. The step runs on every make and removes its
# record when it refuses, so that an earlier pass never stands in for a
# report that has since changed or gone. It is the first prerequisite of
# handoff, and a refusal stops make before any other step.
$(HANDOFF_VERDICT): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/handoff_check.py verdict --report $(HANDOFF_REPORT) \
		--layout $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds > $@.next; \
		status=$$?; cat $@.next; \
		if [ $$status -ne 0 ]; then rm -f $@ $@.next; echo "hand-off: stopped before any file of $(HANDOFF_DIR)"; exit 1; fi
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# ----------------------------------------------------------------------
# Sign-off run of the final layout
# ----------------------------------------------------------------------
# The parasitics and the power report come from a sign-off run that
# judged this very layout: its report names the DEF and GDS by their
# hashes. Where the files are newer than the whole run, sign-off
# extracts and measures power in a run of its own here. The verdict step
# has already held their content to the whole run.
HANDOFF_RUN  := $(HANDOFF_WORK)/check/signoff_run.txt
handoff_from  = $$(cat $(HANDOFF_RUN))
handoff_judge = $(PYTHON) flow/handoff_check.py layout --report $(1)/report.json \
                --layout $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds

# The folders hold one layout's views at a time. Switching to another
# layout leaves older files newer than the views made from the last one,
# so the inputs' names are kept here and every view is made again when
# they change.
HANDOFF_INPUTS := $(HANDOFF_WORK)/check/inputs.txt

$(HANDOFF_INPUTS): FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,LAYOUT DATABASE STAGE SIGNOFF CONFIG,'$(name) $(HANDOFF_$(name))') > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(HANDOFF_WORK)/check/layout.txt: $(HANDOFF_VERDICT) $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds \
                                  $(wildcard $(HANDOFF_REPORT)) $(HANDOFF_CONFIG) $(HANDOFF_INPUTS) flow/handoff_check.py
	@mkdir -p $(@D)
	@if $(call handoff_judge,$(HANDOFF_SIGNOFF)) > $@.next; then \
		echo $(HANDOFF_SIGNOFF) > $(HANDOFF_RUN); \
	else \
		cat $@.next; \
		$(call handoff_judge,$(HANDOFF_WORK)/signoff) > $@.next \
			|| signoff run $(HANDOFF_CONFIG) --only parasitics,power --out $(HANDOFF_WORK)/signoff > $(HANDOFF_WORK)/signoff.log 2>&1 \
			|| { tail -n 20 $(HANDOFF_WORK)/signoff.log; exit 1; }; \
		$(call handoff_judge,$(HANDOFF_WORK)/signoff) > $@.next || { cat $@.next; exit 1; }; \
		echo $(HANDOFF_WORK)/signoff > $(HANDOFF_RUN); \
	fi
	@cat $@.next
	@mv $@.next $@

# ----------------------------------------------------------------------
# Layout, netlists and parasitics
# ----------------------------------------------------------------------
$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,gds,$<,$@)

$(HANDOFF_DIR)/$(HANDOFF_CELL).def: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,def,$<,$@)

$(HANDOFF_DIR)/$(HANDOFF_CELL).v: $(HANDOFF_LAYOUT)/final.v $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,verilog,$<,$@)

$(HANDOFF_DIR)/$(HANDOFF_CELL)_pg.v: $(HANDOFF_LAYOUT)/final_pg.v $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,verilog,$<,$@)

$(HANDOFF_DIR)/spef/$(HANDOFF_CELL)_%.spef: $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,spef,$(handoff_from)/parasitics/$(call corner_tag,$*).spef,$@)

# ----------------------------------------------------------------------
# Liberty and LEF
# ----------------------------------------------------------------------
# laypnr writes the timing models, one session a corner on the final
# database with the corner's parasitics; the LEF comes from the typical
# session.
HANDOFF_VIEWS := $(HANDOFF_WORK)/views

$(HANDOFF_VIEWS)/$(TOP)_%.lib: $(HANDOFF_DATABASE) $(HANDOFF_DIR)/spef/$(HANDOFF_CELL)_%.spef $(FUNC_SDC) \
                               flow/views.tcl flow/settings.tcl tools/route_checks.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(HANDOFF_PLATFORM) RESULTS_DIR=$(HANDOFF_VIEWS) SDC_FILE=$(FUNC_SDC) PNR_HOOK=tools/route_checks.tcl \
		VIEW_STAGE=$(HANDOFF_STAGE) VIEW_DATABASE=$(HANDOFF_DATABASE) VIEW_PARASITICS=$(handoff_from)/parasitics/$(call corner_tag,$*).spef \
		VIEW_CORNER=$* laypnr --no-guess -exit -threads $(HANDOFF_THREADS) flow/views.tcl > $(HANDOFF_VIEWS)/views_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_VIEWS)/views_$*.log; exit 1; }

$(HANDOFF_VIEWS)/$(TOP).lef: $(HANDOFF_VIEWS)/$(TOP)_typical.lib

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib)

$(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_%.lib: $(HANDOFF_VIEWS)/$(TOP)_%.lib $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,liberty,$<,$@)

$(HANDOFF_DIR)/$(HANDOFF_CELL).lef: $(HANDOFF_VIEWS)/$(TOP).lef $(HANDOFF_RENAME)
	@mkdir -p $(@D)
	$(call handoff_copy,lef,$<,$@)

# ----------------------------------------------------------------------
# Stand-alone SDC
# ----------------------------------------------------------------------
# OpenSTA turns the clock arrival of each mode and corner into numbers,
# since sign-off times in OpenSTA. On the final layout of the third
# whole sign-off, laypnr's timer chose another reference register and
# put its early arrival at SS 2.5 ps from OpenSTA's (283.5 against
# 286.0 ps).
HANDOFF_STA    := sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_TIMING := flow/handoff_timing.tcl flow/settings.tcl
handoff_env     = PLATFORM_DIR=$(HANDOFF_PLATFORM) RESULTS_DIR=$(HANDOFF_WORK) \
                  HANDOFF_LIBERTY_DIR=$(HANDOFF_WORK)/liberty/$(1) HANDOFF_CORNER=$(1) \
                  HANDOFF_NETLIST=$(HANDOFF_LAYOUT)/final.v HANDOFF_PARASITICS=$(handoff_from)/parasitics/$(call corner_tag,$(1)).spef

define handoff_sdc_rule
$(HANDOFF_WORK)/sdc/$(HANDOFF_CELL)_$(1)_$(2).sdc: $(call mode_sdc,$(1)) $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/spef/$(HANDOFF_CELL)_$(2).spef \
                                          flow/handoff_sdc.tcl $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	$$(call handoff_env,$(2)) HANDOFF_MODE=$(1) SDC_FILE=$(call mode_sdc,$(1)) HANDOFF_SDC=$$@.next \
		HANDOFF_ARRIVALS=$(HANDOFF_WORK)/sdc/arrivals_$(1)_$(2).tsv \
		HANDOFF_SIGNOFF_SLACKS=$(HANDOFF_WORK)/sdc/signoff_slacks_$(1)_$(2).tsv \
		$(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 \
		|| { grep -v '^Warning' $(HANDOFF_WORK)/sdc/$(1)_$(2).log | tail -n 20; exit 1; }
	@grep '^arrival' $(HANDOFF_WORK)/sdc/$(1)_$(2).log
	@mv $$@.next $$@

$(HANDOFF_WORK)/sdc/arrivals_$(1)_$(2).tsv $(HANDOFF_WORK)/sdc/signoff_slacks_$(1)_$(2).tsv: \
  $(HANDOFF_WORK)/sdc/$(HANDOFF_CELL)_$(1)_$(2).sdc
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_WORK)/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# The port slacks at SS under the hand-off SDC must match those under
# sign-off's own SDC.
define handoff_slack_check
$(HANDOFF_WORK)/check/handoff_slacks_$(1).tsv: $(HANDOFF_DIR)/sdc/$(HANDOFF_CELL)_$(1)_slow.sdc flow/port_slacks.tcl $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	$$(call handoff_env,slow) SDC_FILE=$$< PORT_SLACKS=$$@.next \
		$(HANDOFF_STA) flow/port_slacks.tcl > $(HANDOFF_WORK)/check/handoff_slacks_$(1).log 2>&1 \
		|| { grep -v '^Warning' $(HANDOFF_WORK)/check/handoff_slacks_$(1).log | tail -n 20; exit 1; }
	@mv $$@.next $$@

$(HANDOFF_WORK)/check/slacks_$(1).txt: $(HANDOFF_WORK)/check/handoff_slacks_$(1).tsv \
                                       $(HANDOFF_WORK)/sdc/signoff_slacks_$(1)_slow.tsv flow/handoff_check.py
	@$(PYTHON) flow/handoff_check.py slacks --tolerance $(HANDOFF_SLACK_TOLERANCE) \
		--signoff $(HANDOFF_WORK)/sdc/signoff_slacks_$(1)_slow.tsv --handoff $$< > $$@.next; \
		status=$$$$?; tail -n 1 $$@.next; test $$$$status -eq 0 && mv $$@.next $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_slack_check,$(mode))))

$(HANDOFF_WORK)/check/corners.txt: $(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_slow.lib $(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_fast.lib \
                                   flow/handoff_check.py flow/liberty.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/handoff_check.py corners --slow $< --fast $(word 2,$^) > $@.next; \
		status=$$?; cat $@.next; test $$status -eq 0 && mv $@.next $@

$(HANDOFF_WORK)/check/lef.txt: $(HANDOFF_DIR)/$(HANDOFF_CELL).lef flow/handoff_check.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/handoff_check.py lef --lef $< > $@.next; \
		status=$$?; cat $@.next; test $$status -eq 0 && mv $@.next $@

$(HANDOFF_DIR)/reports/views.txt: $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_WORK)/check/corners.txt $(HANDOFF_WORK)/check/lef.txt \
                                  $(HANDOFF_EXTRA_CHECKS)
	@mkdir -p $(@D)
	cat $^ > $@

$(HANDOFF_DIR)/reports/port_slacks.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check/slacks_$(mode).txt)
	@mkdir -p $(@D)
	for mode in $(HANDOFF_MODES); do echo "mode $$mode, slow corner"; cat $(HANDOFF_WORK)/check/slacks_$$mode.txt; done > $@

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
$(HANDOFF_DIR)/reports/changed_masks.txt: $(HANDOFF_VERDICT) $(HANDOFF_MASKS)
	@test -n "$(HANDOFF_MASKS)" && test -f "$(HANDOFF_MASKS)" \
		|| { echo "hand-off: no changed-mask list $(HANDOFF_MASKS); make bist-masks writes it"; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_MASKS) $@

$(HANDOFF_DIR)/reports/port_budgets.txt: $(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_slow.lib $(HANDOFF_WORK)/sdc/arrivals_func_slow.tsv \
                                         $(HANDOFF_WORK)/check/handoff_slacks_func.tsv $(FUNC_SDC) flow/port_budgets.py flow/liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/port_budgets.py --liberty $< --arrivals $(word 2,$^) --slacks $(word 3,$^) --sdc $(FUNC_SDC) > $@

# ----------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------
# make ir-maps runs on the final layout and sign-off's power report, in
# a folder of its own.
HANDOFF_IR := $(HANDOFF_WORK)/ir

$(HANDOFF_IR)/ir_summary.txt: $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_LAYOUT)/final.def $(or $(IR_SOURCES),signoff/$(TOP).bumps.toml) \
                              flow/ir_maps.tcl flow/read_layout.tcl flow/settings.tcl
	$(MAKE) --no-print-directory ir-maps IR_DIR=$(HANDOFF_IR) IR_LAYOUT=$(HANDOFF_LAYOUT)/final.def \
		IR_POWER=$(handoff_from)/power/instances.tsv

$(HANDOFF_IR)/VDD_drop.png $(HANDOFF_IR)/VSS_drop.png $(HANDOFF_IR)/VDD.voltage.csv $(HANDOFF_IR)/VSS.voltage.csv: \
  $(HANDOFF_IR)/ir_summary.txt

$(HANDOFF_DIR)/ir/%: $(HANDOFF_IR)/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------
# make gate-scan and gate-bist run on the final netlist in a folder of
# their own. Their logs are copied whole, one for each run that gate.mk
# names. The spare flops are tied off and stand in no chain, so the scan
# run leaves them out of its flop count by name, unless a fix has stitched
# them into a chain (HANDOFF_SCAN_SKIP is then set with the layout).
HANDOFF_GATE      := $(HANDOFF_WORK)/gate
HANDOFF_SCAN_SKIP ?= _ASAP7_75t_[A-Z]+ +\\?spare_

# A renamed netlist is run as handed over, by benches that instantiate
# it under that name (GATE_TESTS).
HANDOFF_SIMULATED ?= $(HANDOFF_LAYOUT)/final.v
HANDOFF_GATE_RUN  := $(HANDOFF_GATE)/$(basename $(notdir $(HANDOFF_SIMULATED)))

$(HANDOFF_GATE)/summary.txt: $(HANDOFF_VERDICT) $(HANDOFF_SIMULATED) $(HANDOFF_INPUTS) $(wildcard $(GATE_TESTS)/*) \
                             tb/models/fakeram_256x128.sv tools/gate.mk
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory gate-scan gate-bist GATE_DIR=$(HANDOFF_GATE) GATE_NETLIST=$(HANDOFF_SIMULATED) \
		SCAN_FLOP_SKIP='$(HANDOFF_SCAN_SKIP)' > $@.next || { cat $@.next; exit 1; }
	@mv $@.next $@

$(HANDOFF_DIR)/simulation/summary.txt: $(HANDOFF_GATE)/summary.txt
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(HANDOFF_GATE_RUN)/scan_shift.log $(HANDOFF_GATE_RUN)/bist.log $(HANDOFF_GATE_RUN)/bist_*.log $(@D)/
	grep -E '^(scan_shift|bist[a-z0-9_]*):|^BIST runs|^  ' $< > $@

$(HANDOFF_DIR)/simulation/scan_shift.log $(HANDOFF_DIR)/simulation/bist.log: $(HANDOFF_DIR)/simulation/summary.txt

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------
# The header lists each grade with its sign-off run, and each stage with
# what it added and the hash of its final DEF. The stage DEFs are read,
# never made, from here: a stamp holds their hashes so that the manifest
# is written again when one changes. Each grade's rules write that
# grade's arguments of the manifest, one a line, and the includes of
# other grades add their files to HANDOFF_OTHER_GRADES. The files are
# written again whenever a view changes, so the manifest follows.
HANDOFF_OTHER_GRADES ?=
HANDOFF_STAGE_SUMS  := $(HANDOFF_WORK)/check/stages.txt
HANDOFF_STAGE_FILES  = $(foreach stage,$(HANDOFF_STAGES),$(word 3,$(subst :, ,$(stage))) \
                       $(wildcard $(word 4,$(subst :, ,$(stage)))))
handoff_grade_args   = --folder $(HANDOFF_DIR) --report $(handoff_from)/report.json --signoff $(HANDOFF_REPORT) \
                       --netlist $(HANDOFF_GATE_RUN)/netlist.txt --simulated $(HANDOFF_GATE_RUN)/netlist.v \
                       --handed $(HANDOFF_CELL).v --layout $(HANDOFF_LAYOUT)/final.def \
                       --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --macro-mw $(IR_MACRO_MW) \
                       $(foreach stage,$(1),--stage $(subst :, ,$(stage))) --release-hashes $(2) --require $(HANDOFF_FILES)
handoff_manifest     = $(PYTHON) flow/manifest.py --folder $(HANDOFF_DIR) $(1)

$(HANDOFF_STAGE_SUMS): FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(HANDOFF_STAGES) $(HANDOFF_HASHES); sha256sum $(HANDOFF_STAGE_FILES) $(HANDOFF_HASHES) < /dev/null 2>&1 || true; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(HANDOFF_GRADE): $(HANDOFF_VERDICT) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_CHECKS) $(HANDOFF_INPUTS) \
                  $(HANDOFF_STAGE_SUMS)
	@printf '%s\n' $(call handoff_grade_args,$(HANDOFF_STAGES),$(HANDOFF_HASHES)) > $@.next
	@mv $@.next $@

$(HANDOFF_ROOT)/manifest.tsv: $(HANDOFF_GRADE) flow/manifest.py
	$(call handoff_manifest,$(HANDOFF_GRADE) $(HANDOFF_OTHER_GRADES)) > $@.next
	@sed -n '1,/^# written/p' $@.next
	@mv $@.next $@

# ----------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------
# Each check must fail on its bad input of tests/cases/ with its own
# message: the functional SDC with the clock arrival left out, a fast
# view that holds the slow delays, an abstract with M9 blocked, and a
# sign-off report of another layout. That case names release 1.1's DEF,
# so its copy is aimed at the DEF of the layout handed over. The
# manifest must then refuse, for the grade: a release hash file that
# gives another hash for its DEF, that report of another layout as the
# extraction's, a stage whose DEF is missing, a sign-off report that
# ends in SIGNOFF FAIL, and a functional SDC that the sign-off run did
# not read. The cases of other grades follow (HANDOFF_OTHER_BAD).
HANDOFF_BAD       := $(HANDOFF_WORK)/bad
HANDOFF_OTHER_SDC ?= tests/cases/func_unmatched.sdc
HANDOFF_OTHER_BAD ?=

# Arguments: command, case name, check name, and the message where it is
# not the check's FAIL line
define handoff_must_fail
	@status=0; $(1) > $(HANDOFF_BAD)/$(2).txt 2>&1 || status=$$?; tail -n 4 $(HANDOFF_BAD)/$(2).txt; \
	if [ $$status -eq 1 ] && grep -q '$(if $(4),$(4),^FAIL  $(3) )' $(HANDOFF_BAD)/$(2).txt; then echo "$(2): fails as it must"; \
	else echo "$(2): did not fail with its message"; exit 1; fi
endef

# The empty file's hash in the copied report and in a copy of the last
# release hash file, and a stage before the first with no DEF
HANDOFF_EMPTY_HASH   := e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
HANDOFF_BAD_HASHES    = $(filter-out $(lastword $(HANDOFF_HASHES)),$(HANDOFF_HASHES)) \
                        $(HANDOFF_BAD)/$(notdir $(lastword $(HANDOFF_HASHES)))
HANDOFF_BAD_STAGES    = 1.0:layout:$(HANDOFF_BAD)/missing.def $(HANDOFF_STAGES)
HANDOFF_OTHER_LAYOUT  = ^      the run judged $(HANDOFF_LAYOUT)/final.def $(HANDOFF_EMPTY_HASH),
HANDOFF_OTHER_RELEASE = ^manifest: $(HANDOFF_DIR): stage [0-9.]*: .* gives $(HANDOFF_EMPTY_HASH)
HANDOFF_OTHER_JUDGED  = ^manifest: $(HANDOFF_DIR): stage [0-9.]*: the sign-off run read $(HANDOFF_LAYOUT)/final.def as $(HANDOFF_EMPTY_HASH)
HANDOFF_MISSING_STAGE = ^manifest: $(HANDOFF_DIR): stage 1.0: its final DEF $(HANDOFF_BAD)/missing.def is missing
HANDOFF_FAILED        = ^manifest: $(HANDOFF_DIR): $(HANDOFF_BAD)/failed.json ends in SIGNOFF FAIL, and only SIGNOFF PASS
HANDOFF_UNREAD_SDC    = ^manifest: $(HANDOFF_DIR): $(HANDOFF_REPORT) did not read $(HANDOFF_OTHER_SDC)$$

# Arguments: case name, stages, release hash files, and a sed script for
# the argument lines. The grade's arguments are written to CASE.args and
# the manifest reads them with those of the other grades.
define handoff_bad_grade
	@printf '%s\n' $(call handoff_grade_args,$(2),$(3)) | sed -e '$(4)' > $(HANDOFF_BAD)/$(1).args
endef
handoff_bad_manifest = $(call handoff_manifest,$(HANDOFF_BAD)/$(1).args $(HANDOFF_OTHER_GRADES))

define handoff_bad_copy
	@sed -f $(or $(4),tests/cases/$(1).sed) $(2) > $(3)
	@! cmp -s $(2) $(3) || { echo "$(1).sed changes nothing"; exit 1; }
endef

# The folder is emptied first: the layout check dates a run by its
# oldest file, and an older leftover would fail the other_layout case
# for its date rather than for the hash.
handoff-bad: $(HANDOFF_WORK)/sdc/signoff_slacks_func_slow.tsv $(HANDOFF_DIR)/spef/$(HANDOFF_CELL)_slow.spef \
             $(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_slow.lib $(HANDOFF_DIR)/$(HANDOFF_CELL).lef $(HANDOFF_GRADE)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_copy,handoff_no_arrival,$(FUNC_SDC),$(HANDOFF_BAD)/no_arrival.sdc)
	@$(call handoff_env,slow) SDC_FILE=$(HANDOFF_BAD)/no_arrival.sdc PORT_SLACKS=$(HANDOFF_BAD)/no_arrival.tsv \
		$(HANDOFF_STA) flow/port_slacks.tcl > $(HANDOFF_BAD)/no_arrival.log 2>&1 \
		|| { grep -v '^Warning' $(HANDOFF_BAD)/no_arrival.log | tail -n 20; exit 1; }
	$(call handoff_must_fail,$(PYTHON) flow/handoff_check.py slacks --tolerance $(HANDOFF_SLACK_TOLERANCE) \
		--signoff $(HANDOFF_WORK)/sdc/signoff_slacks_func_slow.tsv --handoff $(HANDOFF_BAD)/no_arrival.tsv,no_arrival,slacks)
	$(call handoff_bad_copy,handoff_fast_from_slow,$(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_slow.lib,$(HANDOFF_BAD)/fast_from_slow.lib)
	$(call handoff_must_fail,$(PYTHON) flow/handoff_check.py corners --slow $(HANDOFF_DIR)/liberty/$(HANDOFF_CELL)_slow.lib \
		--fast $(HANDOFF_BAD)/fast_from_slow.lib,fast_from_slow,corners)
	$(call handoff_bad_copy,handoff_lef_m9_blocked,$(HANDOFF_DIR)/$(HANDOFF_CELL).lef,$(HANDOFF_BAD)/m9_blocked.lef)
	$(call handoff_must_fail,$(PYTHON) flow/handoff_check.py lef --lef $(HANDOFF_BAD)/m9_blocked.lef,m9_blocked,lef)
	@sed 's|build\\/pnr\\/|$(subst /,\\/,$(HANDOFF_LAYOUT))\\/|g' tests/cases/handoff_other_layout.sed > $(HANDOFF_BAD)/other_layout.sed
	$(call handoff_bad_copy,handoff_other_layout,$(handoff_from)/report.json,$(HANDOFF_BAD)/other_layout.json,$(HANDOFF_BAD)/other_layout.sed)
	$(call handoff_must_fail,$(PYTHON) flow/handoff_check.py layout --report $(HANDOFF_BAD)/other_layout.json \
		--layout $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds,other_layout,layout,$(HANDOFF_OTHER_LAYOUT))
ifneq ($(HANDOFF_HASHES),)
	@echo 's/^[0-9a-f]*/$(HANDOFF_EMPTY_HASH)/' > $(HANDOFF_BAD)/other_release.sed
	$(call handoff_bad_copy,handoff_other_release,$(lastword $(HANDOFF_HASHES)),$(lastword $(HANDOFF_BAD_HASHES)),$(HANDOFF_BAD)/other_release.sed)
	$(call handoff_bad_grade,other_release,$(HANDOFF_STAGES),$(HANDOFF_BAD_HASHES))
	$(call handoff_must_fail,$(call handoff_bad_manifest,other_release),other_release,manifest,$(HANDOFF_OTHER_RELEASE))
else
	@echo "other_release: not run, the stages of $(HANDOFF_DIR) have no release hash file"
endif
	$(call handoff_bad_grade,other_judged,$(HANDOFF_STAGES),$(HANDOFF_HASHES),/^--report$$/{n;s|.*|$(HANDOFF_BAD)/other_layout.json|;})
	$(call handoff_must_fail,$(call handoff_bad_manifest,other_judged),other_judged,manifest,$(HANDOFF_OTHER_JUDGED))
	$(call handoff_bad_grade,missing_stage,$(HANDOFF_BAD_STAGES),$(HANDOFF_HASHES))
	$(call handoff_must_fail,$(call handoff_bad_manifest,missing_stage),missing_stage,manifest,$(HANDOFF_MISSING_STAGE))
	$(call handoff_bad_copy,handoff_verdict_fail,$(HANDOFF_REPORT),$(HANDOFF_BAD)/failed.json)
	$(call handoff_bad_grade,failed,$(HANDOFF_STAGES),$(HANDOFF_HASHES),/^--signoff$$/{n;s|.*|$(HANDOFF_BAD)/failed.json|;})
	$(call handoff_must_fail,$(call handoff_bad_manifest,failed),failed,manifest,$(HANDOFF_FAILED))
	$(call handoff_bad_grade,unread_sdc,$(HANDOFF_STAGES),$(HANDOFF_HASHES),/^--func-sdc$$/{n;s|.*|$(HANDOFF_OTHER_SDC)|;})
	$(call handoff_must_fail,$(call handoff_bad_manifest,unread_sdc),unread_sdc,manifest,$(HANDOFF_UNREAD_SDC))
	@for target in $(HANDOFF_OTHER_BAD); do $(MAKE) --no-print-directory $$target || exit 1; done

# ----------------------------------------------------------------------
# Stop on a verdict other than SIGNOFF PASS, seen to fail
# ----------------------------------------------------------------------
# Copies of the sign-off report, each in a folder of its own: the verdict
# FAIL, the verdict left out, no report at all, and a pass of another
# final DEF (its hash replaced by the empty file's). The verdict step must
# refuse each with its message, keep no record and leave the case's
# hand-off folder unmade. An unchanged copy must pass, so that a refusal
# is known to come from the verdict. Every file of the folder waits for
# the layout check or the netlist simulations, and make's own rules must
# show the verdict as the first prerequisite of those two and of handoff.
# make handoff itself is not run here: a step out of order would start
# the layout's stages in the shared build. The cases of other grades
# follow (HANDOFF_OTHER_STOP_BAD).
HANDOFF_STOP_BAD       := $(HANDOFF_WORK)/stop-bad
HANDOFF_STOP_CASES     := passed failed missing absent other
HANDOFF_OTHER_STOP_BAD ?=

.PHONY: handoff-stop-bad
handoff-stop-bad:
	@test -f $(HANDOFF_REPORT) || { echo "handoff-stop-bad: no sign-off report $(HANDOFF_REPORT) to copy"; exit 1; }
	@rm -rf $(HANDOFF_STOP_BAD) && mkdir -p $(HANDOFF_STOP_BAD) && touch $(HANDOFF_STOP_BAD)/started
	@status=0; \
	for case in $(HANDOFF_STOP_CASES); do \
		dir=$(HANDOFF_STOP_BAD)/$$case; \
		report=$$dir/signoff/report.json; \
		mkdir -p $$dir/signoff; \
		case $$case in \
			passed)  cp $(HANDOFF_REPORT) $$report; \
			         message='^PASS  verdict  ';; \
			failed)  sed -E 's/^( *"verdict": *)"[A-Z]+"/\1"FAIL"/' $(HANDOFF_REPORT) > $$report; \
			         message='^FAIL  verdict  .* ends in SIGNOFF FAIL, and only SIGNOFF PASS is signed off';; \
			missing) sed -E '/^ *"verdict": /d' $(HANDOFF_REPORT) > $$report; \
			         message='^FAIL  verdict  .* holds no verdict';; \
			absent)  message='^FAIL  verdict  no sign-off report to read';; \
			other)   sed -E 's|^( *"$(HANDOFF_LAYOUT)/final.def": *")[0-9a-f]{64}"|\1$(HANDOFF_EMPTY_HASH)"|' $(HANDOFF_REPORT) > $$report; \
			         message='^FAIL  verdict  .* ends in SIGNOFF PASS of another layout';; \
		esac; \
		if [ -f $$report ] && [ $$case != passed ]; then \
			! cmp -s $(HANDOFF_REPORT) $$report || { echo "handoff-stop-bad: $$case: the copy equals the report"; exit 1; }; \
		fi; \
		$(MAKE) --no-print-directory HANDOFF_SIGNOFF=$$dir/signoff HANDOFF_WORK=$$dir/work HANDOFF_DIR=$$dir/handoff \
			$$dir/work/check/verdict.txt > $$dir/verdict.log 2>&1; \
		result=$$?; \
		if ! grep -q -E -- "$$message" $$dir/verdict.log; then \
			cat $$dir/verdict.log; echo "handoff-stop-bad: $$case: the verdict step gave no message of its case"; status=1; \
		elif [ $$case = passed ]; then \
			if [ $$result -eq 0 ] && [ -f $$dir/work/check/verdict.txt ]; then \
				grep -E -- "$$message" $$dir/verdict.log; echo "handoff-stop-bad: $$case: the copy passes"; \
			else echo "handoff-stop-bad: $$case: the unchanged copy did not pass"; status=1; fi; \
		elif [ $$result -eq 0 ] || [ -e $$dir/work/check/verdict.txt ] || [ -e $$dir/handoff ]; then \
			echo "handoff-stop-bad: $$case: the step did not stop, or left a record or a hand-off folder"; status=1; \
		else \
			grep -E -- "$$message|^hand-off: stopped" $$dir/verdict.log; \
			echo "handoff-stop-bad: $$case: the hand-off stops, as it must"; \
		fi; \
	done; \
	rules=$$($(MAKE) --no-print-directory -pq FORCE 2>/dev/null); \
	for rule in "handoff" "$(HANDOFF_WORK)/check/layout.txt" "$(HANDOFF_GATE)/summary.txt"; do \
		if printf '%s\n' "$$rules" | grep -q -E "^$$rule: $(HANDOFF_VERDICT)( |$$)"; then \
			echo "handoff-stop-bad: $$rule waits for the verdict"; \
		else echo "handoff-stop-bad: $$rule does not take the verdict first"; status=1; fi; \
	done; \
	if [ -n "$$(find $(HANDOFF_DIR) -newer $(HANDOFF_STOP_BAD)/started 2>/dev/null | head -n 1)" ]; then \
		echo "handoff-stop-bad: $(HANDOFF_DIR) changed during the cases"; status=1; \
	fi; \
	for target in $(HANDOFF_OTHER_STOP_BAD); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status
