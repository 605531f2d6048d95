# ======================================================================
# handoff.mk : hand-off views of the compact derivative
# ======================================================================
# The derivative's views are made by the hand-off rules of
# tools/handoff.mk in a make of their own, with its layout, sign-off run
# and bumps, into compact/ of the hand-off folder. The manifest of that
# folder covers every level. CP_HANDOFF=no leaves the derivative out,
# and its own make runs with it.
CP_HANDOFF         ?= yes
CP_HANDOFF_DIR     := $(HANDOFF_ROOT)/compact
CP_HANDOFF_WORK    := $(HANDOFF_WORK)/compact
CP_HANDOFF_VERDICT := $(CP_HANDOFF_WORK)/check/verdict.txt
CP_HANDOFF_GRADE   := $(CP_HANDOFF_WORK)/check/grade.args

# Sign-off judges the derivative under the top module's name, and every
# view is renamed CP_NAME as it is copied into the folder. The netlist
# runs take the renamed netlist, as it is handed over, with copies of the
# benches that instantiate it under that name. The final layout is the
# spare stage's with release 1.7's ECO and no fix, so every spare flop
# stays out of the scan count. The constraints are the 873 MHz grade's, so the bad case of an
# SDC that sign-off never read takes the 1 GHz grade's.
CP_HANDOFF_VARS     = CP_HANDOFF=no G1_HANDOFF=no HANDOFF_CELL=$(CP_NAME) IR_SOURCES=$(CP_BUMPS) \
                      HANDOFF_DIR=$(CP_HANDOFF_DIR) HANDOFF_WORK=$(CP_HANDOFF_WORK) \
                      HANDOFF_LAYOUT=$(CP_BIST_PNR) HANDOFF_DATABASE=$(CP_BIST_PNR)/eco.odb HANDOFF_STAGE=eco \
                      HANDOFF_SIGNOFF=$(CP_BIST_SIGNOFF) HANDOFF_CONFIG=$(CP_BIST_CONFIG) \
                      HANDOFF_STAGES="1.6:derivative:$(CP_DEF):spare_ 1.7:eco:$(CP_BIST_PNR)/final.def:$(BIST_LIST)" \
                      HANDOFF_HASHES=bist/release_1_6.sha256 HANDOFF_MASKS= \
                      HANDOFF_SCAN_SKIP='$(SPARE_FLOP_SKIP)' HANDOFF_OTHER_SDC=$(G1_FUNC_SDC) \
                      HANDOFF_EXTRA_CHECKS=$(CP_HANDOFF_WORK)/check/names.txt \
                      HANDOFF_SIMULATED=$(CP_HANDOFF_DIR)/$(CP_NAME).v GATE_TESTS=$(CP_HANDOFF_WORK)/tests
CP_HANDOFF_MAKE     = $(MAKE) --no-print-directory $(CP_HANDOFF_VARS)

# Arguments: cell name, views folder, and an abstract and a slow timing
# model to read in place of the folder's
cp_names = $(PYTHON) flow/handoff_check.py names --top $(1) --lef $(or $(3),$(2)/$(1).lef) \
           --liberty $(or $(4),$(2)/liberty/$(1)_slow.lib) $(2)/liberty/$(1)_typical.lib $(2)/liberty/$(1)_fast.lib \
           --netlist $(2)/$(1).v $(2)/$(1)_pg.v --def $(2)/$(1).def \
           --spef $(foreach corner,$(HANDOFF_CORNERS),$(2)/spef/$(1)_$(corner).spef) --gds $(2)/$(1).gds

.PHONY: compact-handoff-bad compact-handoff-stop-bad

ifeq ($(CP_HANDOFF),yes)
HANDOFF_OTHER_GRADES   += $(CP_HANDOFF_GRADE)
HANDOFF_OTHER_BAD      += compact-handoff-bad
HANDOFF_OTHER_STOP_BAD += compact-handoff-stop-bad

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------
# The derivative's verdict is checked by its own make. Every file of
# every level waits for all verdicts, so a refusal of any stops make
# before any file of the folder is written. The steps of the other levels
# take the derivative's verdict as an order-only prerequisite, since a
# new record of it changes none of their views.
CP_OTHER_VERDICTS := $(if $(filter yes,$(G1_HANDOFF)),$(G1_HANDOFF_VERDICT))

$(CP_HANDOFF_VERDICT): FORCE
	@$(CP_HANDOFF_MAKE) $@

handoff $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_GATE)/summary.txt \
  $(filter-out $(CP_HANDOFF_GRADE),$(HANDOFF_OTHER_GRADES)): | $(CP_HANDOFF_VERDICT)

$(CP_HANDOFF_GRADE): $(HANDOFF_VERDICT) $(CP_HANDOFF_VERDICT) FORCE | $(CP_OTHER_VERDICTS)
	@$(CP_HANDOFF_MAKE) handoff-grade

$(HANDOFF_ROOT)/manifest.tsv handoff-bad: $(CP_HANDOFF_GRADE)

else ifeq ($(HANDOFF_CELL),$(CP_NAME))
# ----------------------------------------------------------------------
# Benches and cell names
# ----------------------------------------------------------------------
# In the derivative's own make. The scan and BIST benches are copied
# with the design under its hand-off name, and every view must carry
# that name. The check joins the report of the views.
CP_GATE_BENCHES := $(HANDOFF_WORK)/tests/scan_shift_tb.sv $(HANDOFF_WORK)/tests/bist_tb.sv

$(CP_GATE_BENCHES): $(HANDOFF_WORK)/tests/%: tests/gate/%
	@mkdir -p $(@D)
	@sed -e 's/^\( *\)$(TOP)\( \+dut *(\)/\1$(HANDOFF_CELL)\2/' $< > $@.next
	@test "$$(grep -c -E '^ *$(HANDOFF_CELL) +dut *\(' $@.next)" = 1 \
		|| { echo "hand-off: $< holds no instance of $(TOP) named dut"; rm -f $@.next; exit 1; }
	@mv $@.next $@

$(HANDOFF_GATE)/summary.txt: $(CP_GATE_BENCHES)

$(HANDOFF_WORK)/check/names.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_CELL).lef $(HANDOFF_CELL).def $(HANDOFF_CELL).gds \
                                   $(HANDOFF_CELL).v $(HANDOFF_CELL)_pg.v \
                                   $(foreach corner,$(HANDOFF_CORNERS),liberty/$(HANDOFF_CELL)_$(corner).lib \
                                     spef/$(HANDOFF_CELL)_$(corner).spef)) \
                                 flow/handoff_check.py
	@mkdir -p $(@D)
	@$(call cp_names,$(HANDOFF_CELL),$(HANDOFF_DIR)) > $@.next; \
		status=$$?; cat $@.next; test $$status -eq 0 && mv $@.next $@
endif

# ----------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------
# The cases of tools/handoff.mk on the derivative's views and report,
# then its own. The name check must refuse the derivative's abstract and
# its slow timing model, each renamed back to the 873 MHz grade's cell.
# The manifest must refuse a copy of the hand-off folder in which the
# derivative's abstract is swapped for release 1.4's, and one with the
# reverse swap, each for the abstract's size against its level's die,
# and one in which the derivative's abstract keeps its size under
# release 1.4's name, for two footprints under one cell name. A copy
# links every other file, and an unchanged copy must pass, so that a
# refusal is known to come from the change.
CP_HANDOFF_BAD := $(CP_HANDOFF_WORK)/own-bad

# Arguments: command, case name, and the message it must fail with
define cp_must_fail
	@status=0; $(1) > $(CP_HANDOFF_BAD)/$(2).txt 2>&1 || status=$$?; tail -n 3 $(CP_HANDOFF_BAD)/$(2).txt; \
	if [ $$status -eq 1 ] && grep -q -E -- '$(3)' $(CP_HANDOFF_BAD)/$(2).txt; then echo "$(2): fails as it must"; \
	else echo "$(2): did not fail with its message"; exit 1; fi
endef

# Arguments: kind, view of the derivative, and its copy under release
# 1.4's name
define cp_old_name
	@$(PYTHON) flow/rename_cell.py $(1) --from $(CP_NAME) --to $(TOP) $(2) $(3) > /dev/null
	@! cmp -s $(2) $(3) || { echo "$(3) equals $(2)"; exit 1; }
endef

# Arguments: case name, then the abstract to put in place of the
# derivative's and of release 1.4's, where one is changed. The manifest
# reads every level's arguments with its folder moved into the copy.
define cp_folder_copy
	@mkdir -p $(CP_HANDOFF_BAD)/$(1)
	@cp -r -s $(abspath $(HANDOFF_ROOT)) $(CP_HANDOFF_BAD)/$(1)/handoff
	@rm -f $(CP_HANDOFF_BAD)/$(1)/handoff/manifest.tsv
	$(if $(2),@cp --remove-destination $(2) $(CP_HANDOFF_BAD)/$(1)/handoff/compact/$(CP_NAME).lef)
	$(if $(3),@cp --remove-destination $(3) $(CP_HANDOFF_BAD)/$(1)/handoff/$(TOP).lef)
	@for grade in $(HANDOFF_GRADE) $(HANDOFF_OTHER_GRADES); do \
		sed -e '/^--folder$$/{n;s|^$(HANDOFF_ROOT)|$(CP_HANDOFF_BAD)/$(1)/handoff|;}' $$grade \
			> $(CP_HANDOFF_BAD)/$(1)/$$(echo $$grade | tr / _); \
	done
endef
cp_folder_manifest = $(PYTHON) flow/manifest.py --folder $(CP_HANDOFF_BAD)/$(1)/handoff \
                     $(foreach grade,$(HANDOFF_GRADE) $(HANDOFF_OTHER_GRADES),$(CP_HANDOFF_BAD)/$(1)/$(subst /,_,$(grade)))

CP_OLD_LEF        = $(CP_HANDOFF_BAD)/$(CP_NAME).lef
CP_OLD_LIBERTY    = $(CP_HANDOFF_BAD)/$(CP_NAME)_slow.lib
CP_LEF_OLD_NAME   = ^      LEF macro of $(CP_OLD_LEF) is $(TOP), not $(CP_NAME)$$
CP_LIB_OLD_NAME   = ^      Liberty cell of $(CP_OLD_LIBERTY) is $(TOP), not $(CP_NAME)$$
CP_SIZE           = is [0-9.]+ x [0-9.]+ um, and the die of
CP_SWAPPED        = ^manifest: $(CP_HANDOFF_BAD)/swapped/handoff/compact: $(CP_NAME).lef $(CP_SIZE) $(CP_DEF) is
CP_REVERSE        = ^manifest: $(CP_HANDOFF_BAD)/reverse/handoff: $(TOP).lef $(CP_SIZE) $(HANDOFF_LAYOUT)/final.def is
CP_ONE_NAME       = ^manifest: cell $(TOP) has 2 footprints: [0-9.]+ x [0-9.]+ um in compact, [0-9.]+ x [0-9.]+ um in

compact-handoff-bad: $(HANDOFF_ROOT)/manifest.tsv
	@$(CP_HANDOFF_MAKE) handoff-bad
	@rm -rf $(CP_HANDOFF_BAD) && mkdir -p $(CP_HANDOFF_BAD)
	$(call cp_old_name,lef,$(CP_HANDOFF_DIR)/$(CP_NAME).lef,$(CP_OLD_LEF))
	$(call cp_must_fail,$(call cp_names,$(CP_NAME),$(CP_HANDOFF_DIR),$(CP_OLD_LEF)),lef_old_name,$(CP_LEF_OLD_NAME))
	$(call cp_old_name,liberty,$(CP_HANDOFF_DIR)/liberty/$(CP_NAME)_slow.lib,$(CP_OLD_LIBERTY))
	$(call cp_must_fail,$(call cp_names,$(CP_NAME),$(CP_HANDOFF_DIR),,$(CP_OLD_LIBERTY)),liberty_old_name,$(CP_LIB_OLD_NAME))
	$(call cp_folder_copy,unchanged,,)
	@$(call cp_folder_manifest,unchanged) > $(CP_HANDOFF_BAD)/unchanged.txt 2>&1 \
		|| { tail -n 5 $(CP_HANDOFF_BAD)/unchanged.txt; echo "unchanged: the copy of the hand-off folder does not pass"; exit 1; }
	@sed -n '3,/^# release/p' $(CP_HANDOFF_BAD)/unchanged.txt | sed '$$d' | cut -c 1-80
	@echo "unchanged: the copy passes"
	$(call cp_folder_copy,swapped,$(HANDOFF_ROOT)/$(TOP).lef,)
	$(call cp_must_fail,$(call cp_folder_manifest,swapped),swapped,$(CP_SWAPPED))
	$(call cp_folder_copy,reverse,,$(CP_HANDOFF_DIR)/$(CP_NAME).lef)
	$(call cp_must_fail,$(call cp_folder_manifest,reverse),reverse,$(CP_REVERSE))
	$(call cp_folder_copy,one_name,$(CP_OLD_LEF),)
	$(call cp_must_fail,$(call cp_folder_manifest,one_name),one_name,$(CP_ONE_NAME))

# ----------------------------------------------------------------------
# Stop on a verdict other than SIGNOFF PASS
# ----------------------------------------------------------------------
# The stop cases on copies of the derivative's report, then make's own
# rules: the hand-off, release 1.4's layout check and netlist runs, and
# each other level's arguments of the manifest must wait for the
# derivative's verdict, and the derivative's arguments for every other
# level's.
compact-handoff-stop-bad:
	@status=0; \
	$(CP_HANDOFF_MAKE) handoff-stop-bad || status=1; \
	rules=$$($(MAKE) --no-print-directory -pq FORCE 2>/dev/null); \
	for rule in handoff $(HANDOFF_WORK)/check/layout.txt $(HANDOFF_GATE)/summary.txt \
	            $(filter-out $(CP_HANDOFF_GRADE),$(HANDOFF_OTHER_GRADES)); do \
		if printf '%s\n' "$$rules" | grep -q -E "^$$rule:.* $(CP_HANDOFF_VERDICT)( |$$)"; then \
			echo "compact-handoff-stop-bad: $$rule waits for the derivative's verdict"; \
		else echo "compact-handoff-stop-bad: $$rule does not wait for the derivative's verdict"; status=1; fi; \
	done; \
	for verdict in $(HANDOFF_VERDICT) $(CP_OTHER_VERDICTS); do \
		if printf '%s\n' "$$rules" | grep -q -E "^$(CP_HANDOFF_GRADE):.* $$verdict( |$$)"; then \
			echo "compact-handoff-stop-bad: the derivative's arguments wait for $$verdict"; \
		else echo "compact-handoff-stop-bad: the derivative's arguments do not wait for $$verdict"; status=1; fi; \
	done; \
	exit $$status
