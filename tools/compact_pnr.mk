# ======================================================================
# compact_pnr.mk : floorplan check and clock census of the derivative
# ======================================================================

# This file is read before compact/compact.mk, so the derivative's
# variables are used only in recipes and deferred assignments.
CP_LAYOUT_CHECK_DIR = $(CP_DIR)/layout-check
CP_CHECK_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CP_LAYOUT_CHECK_DIR) OUTLINE_FILE=$(CP_OUTLINE) \
                      POWER_SOURCES=$(CP_BUMPS) GRADE_SETTINGS=$(CP_SETTINGS)
CP_CLOCK_DIR        = $(CP_DIR)/clock-census
CP_CLOCK_ENV        = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CP_CLOCK_DIR) SDC_FILE=$(FUNC_SDC) \
                      SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOK=tools/spare_checks.tcl GRADE_SETTINGS=$(CP_SETTINGS)

.PHONY: compact-layout-check compact-layout-check-bad compact-clock-census compact-clock-census-bad

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------
# flow/check_targets.tcl on a copy of the placed database, with the
# derivative's outline, bump points and settings. The database is never
# rebuilt from here.
# Arguments: database, log
cp_check_targets = $(CP_CHECK_ENV) CHECK_DB=$(1) laypnr -exit flow/check_targets.tcl > $(2) 2>&1

compact-layout-check:
	@test -f $(CP_PLACED_DB) || { echo "compact-layout-check: no database $(CP_PLACED_DB)"; exit 1; }
	@rm -rf $(CP_LAYOUT_CHECK_DIR) && mkdir -p $(CP_LAYOUT_CHECK_DIR)
	@echo "floorplan check of $(CP_PLACED_DB) of $(call cp_date,$(CP_PLACED_DB))"
	@cp $(CP_PLACED_DB) $(CP_LAYOUT_CHECK_DIR)/placed.odb
	@log=$(CP_LAYOUT_CHECK_DIR)/check_targets.log; \
	$(call cp_check_targets,$(CP_LAYOUT_CHECK_DIR)/placed.odb,$$log); status=$$?; \
	grep -E '^(PASS|FAIL) |passed,' $$log; \
	grep -q -E '^[0-9]+ passed, 0 failed$$' $$log || status=1; \
	rm -f $(CP_LAYOUT_CHECK_DIR)/placed.odb; \
	exit $$status

# A copy of the placed database with one west macro turned to face west,
# the reg_ack pin moved to the north edge, the sliver blockage under
# exchange bank 2 removed and scan chain 3 cut ahead of its last flop
# must fail on those four items and pass the others.
compact-layout-check-bad:
	@test -f $(CP_PLACED_DB) || { echo "compact-layout-check-bad: no database $(CP_PLACED_DB)"; exit 1; }
	@rm -rf $(CP_LAYOUT_CHECK_DIR)/bad && mkdir -p $(CP_LAYOUT_CHECK_DIR)/bad
	@cp $(CP_PLACED_DB) $(CP_LAYOUT_CHECK_DIR)/bad/placed.odb
	@DAMAGE_INPUT=$(CP_LAYOUT_CHECK_DIR)/bad/placed.odb DAMAGE_OUTPUT=$(CP_LAYOUT_CHECK_DIR)/bad/damaged.odb \
		laypnr -exit tests/cases/layout_damage.tcl > $(CP_LAYOUT_CHECK_DIR)/bad/damage.log 2>&1 \
		|| { tail -n 5 $(CP_LAYOUT_CHECK_DIR)/bad/damage.log; echo "compact-layout-check-bad: no damaged copy"; exit 1; }
	@grep '^layout damage:' $(CP_LAYOUT_CHECK_DIR)/bad/damage.log
	@output=$(CP_LAYOUT_CHECK_DIR)/bad/check_targets.log; \
	if $(call cp_check_targets,$(CP_LAYOUT_CHECK_DIR)/bad/damaged.odb,$$output); then \
		echo "compact-layout-check-bad: the damaged copy passed"; status=1; \
	elif [ "$$(grep -c '^FAIL ' $$output)" = 4 ] && grep -q -E '^[0-9]+ passed, 4 failed$$' $$output \
		&& grep -q -E '^FAIL +macro_orientation +pins face the centre: R0 MY MY MY MY MY R0 ' $$output \
		&& grep -q -E '^FAIL +pin_sides +1 misplaced reg_ack:north *$$' $$output \
		&& grep -q -E '^FAIL +sliver_blockages +1 row slivers ' $$output \
		&& grep -q -E '^FAIL +scan_chains +([0-9]+ ){8}chain 3 does not reach scan_out *$$' $$output; then \
		grep '^FAIL ' $$output; \
		echo "compact-layout-check-bad: the damaged copy fails on the macro, the pin, the sliver and the chain alone, as it must"; \
		status=0; \
	else \
		echo "compact-layout-check-bad: the damaged copy failed otherwise:"; \
		grep -E '^(PASS|FAIL) |passed,|ERROR|Error' $$output; status=1; \
	fi; \
	rm -f $(CP_LAYOUT_CHECK_DIR)/bad/placed.odb $(CP_LAYOUT_CHECK_DIR)/bad/damaged.odb; \
	exit $$status

# ----------------------------------------------------------------------
# Clock census
# ----------------------------------------------------------------------
# flow/clock_census.tcl on a copy of the final database at the slow and
# fast corners, with the sign-off extraction of the same final DEF, then
# the limits of compact/checks.mk on its reports.
# Arguments: sign-off run folder, database
define cp_clock_census
	test -f $(2) || { echo "compact-clock-census: no database $(2)"; exit 1; }; \
	$(call cp_signed_layout,$(1)); \
	rm -rf $(CP_CLOCK_DIR) && mkdir -p $(CP_CLOCK_DIR)/logs || exit 1; \
	cp $(2) $(CP_CLOCK_DIR)/spares.odb || exit 1; \
	echo "clock census of $(2) of $$(date -u -r $(2) '+%Y-%m-%d %H:%M:%S UTC'), $(CP_DEF) $$current"; \
	for corner in slow fast; do \
		case $$corner in slow) tag=SS;; fast) tag=FF;; esac; \
		$(CP_CLOCK_ENV) CENSUS_STAGE=spares CENSUS_CORNER=$$corner CENSUS_SPEF=$(1)/parasitics/$$tag.spef \
			$(LAYPNR) -threads $(ROUTE_THREADS) flow/clock_census.tcl > $(CP_CLOCK_DIR)/logs/clock_census_$$corner.log 2>&1 \
			|| { tail -n 20 $(CP_CLOCK_DIR)/logs/clock_census_$$corner.log; rm -f $(CP_CLOCK_DIR)/spares.odb; exit 1; }; \
		sed -n '1,/^hold buffers/p' $(CP_CLOCK_DIR)/reports/census_spares_$$corner.rpt; \
	done; \
	sed -n '/^hold buffers/,$$p' $(CP_CLOCK_DIR)/reports/census_spares_fast.rpt; \
	rm -f $(CP_CLOCK_DIR)/spares.odb; \
	echo; \
	$(call cp_clock_limits,$(CP_CLOCK_DIR)/reports/census_spares_slow.rpt,$(CP_CLOCK_DIR)/reports/census_spares_fast.rpt,$(CP_FINAL_NETLIST))
endef

compact-clock-census:
	@$(call cp_clock_census,$(CP_CHECK_SIGNOFF),$(CP_SPARE_PNR)/spares.odb)

# Release 1.4's sign-off read another layout, so its extraction must be
# refused before the census runs. Then the limits on copies of the
# census reports and the netlist: the slow spread raised to 150 ps, every
# port input buffer made a delay cell, and the hold buffer count left
# out, each of which must fail on that item alone. Each case lifts the
# limit that it does not test, and the delay cell case holds the copy to
# the hold cells that the layout has, so that every case fails on its
# own item even on a layout that misses a limit.
CP_CLOCK_BAD = $(CP_DIR)/clock-census-bad

compact-clock-census-bad:
	@rm -rf $(CP_CLOCK_BAD) && mkdir -p $(CP_CLOCK_BAD)
	@output=$(CP_CLOCK_BAD)/other_extraction.txt; \
	if ( $(call cp_clock_census,$(FIX_SIGNOFF),$(CP_SPARE_PNR)/spares.odb) ) > $$output 2>&1; then \
		echo "compact-clock-census-bad: $(FIX_SIGNOFF)'s extraction was accepted"; exit 1; \
	elif grep -q "^compact: $(FIX_SIGNOFF) holds no sign-off of $(CP_DEF) " $$output; then \
		echo "compact-clock-census-bad: $(FIX_SIGNOFF)'s extraction refused: $$(tail -n 1 $$output)"; \
	else \
		echo "compact-clock-census-bad: refused for another cause:"; cat $$output; exit 1; \
	fi
	@slow=$(CP_CLOCK_DIR)/reports/census_spares_slow.rpt; fast=$(CP_CLOCK_DIR)/reports/census_spares_fast.rpt; \
	for file in $$slow $$fast; do \
		test -f $$file || { echo "compact-clock-census-bad: no $$file, run make compact-clock-census first"; exit 1; }; \
	done; \
	awk '/^clk registers and macros / { $$NF = "150.0" } { print }' $$slow > $(CP_CLOCK_BAD)/spread_150.rpt; \
	sed -f tests/cases/port_inputs_delay_cells.sed $(CP_FINAL_NETLIST) > $(CP_CLOCK_BAD)/inputs_delayed.v; \
	grep -v '^hold buffers: ' $$fast > $(CP_CLOCK_BAD)/no_hold_count.rpt; \
	own=$$($(call cp_clock_limits,$$slow,$$fast,$(CP_FINAL_NETLIST),1000000,1000000) | sed -n 's/^hold cells  *\([0-9,]*\) .*/\1/p' | tr -d ,); \
	test -n "$$own" || { echo "compact-clock-census-bad: no hold cell count of the layout"; exit 1; }; \
	status=0; \
	for case in "spread_150|1000000 $(CP_CLOCK_SPREAD_PS)|$(CP_CLOCK_BAD)/spread_150.rpt $$fast $(CP_FINAL_NETLIST)|^clk spread, registers and SRAMs, SS +150.0 ps .* FAIL$$" \
	            "inputs_delayed|$$own 1000000|$$slow $$fast $(CP_CLOCK_BAD)/inputs_delayed.v|^hold cells +[0-9,]+ +<= [0-9,]+  FAIL$$" \
	            "no_hold_count|1000000 1000000|$$slow $(CP_CLOCK_BAD)/no_hold_count.rpt $(CP_FINAL_NETLIST)|^FAIL .*: 0 lines 'hold buffers', one expected$$"; do \
		name=$${case%%|*}; limits=$$(echo "$$case" | cut -d '|' -f 2); files=$$(echo "$$case" | cut -d '|' -f 3); \
		message=$${case##*|}; output=$(CP_CLOCK_BAD)/$$name.txt; \
		if $(PYTHON) -c "$$CP_CLOCK_PROGRAM" $$files $$limits > $$output 2>&1; then \
			echo "compact-clock-census-bad: $$name was accepted"; status=1; \
		elif [ "$$(grep -c -E ' FAIL$$|^FAIL ' $$output)" = 1 ] && grep -q -E "$$message" $$output; then \
			echo "compact-clock-census-bad: $$name refused: $$(grep -E "$$message" $$output | tr -s ' ')"; \
		else \
			echo "compact-clock-census-bad: $$name refused for another cause:"; cat $$output; status=1; \
		fi; \
	done; \
	rm -f $(CP_CLOCK_BAD)/inputs_delayed.v; \
	exit $$status
