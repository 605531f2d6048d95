# ======================================================================
# g1_gate.mk : clock census of the 1 GHz grade with laypnr
# ======================================================================

# This file is read before g1/grade.mk, so the grade's variables are used
# only in recipes and deferred assignments.
G1_CLOCK_DIR  = $(G1_DIR)/census/clock
G1_CLOCK_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(G1_CLOCK_DIR) SDC_FILE=$(G1_FUNC_SDC) \
                SHIFT_SDC_FILE=$(G1_SHIFT_SDC) PNR_HOOK=tools/spare_checks.tcl

.PHONY: g1-clock-census g1-clock-census-bad

# ----------------------------------------------------------------------
# Clock census
# ----------------------------------------------------------------------
# The census of spare-clock-census on the grade's spare database, at
# the slow and fast corners. The database is copied first, because the
# layout may be rebuilt meanwhile, and the sign-off run's extraction is
# read only when that run read the same final DEF.
# Arguments: sign-off run folder, database.
define g1_clock_census
	test -f $(2) || { echo "g1-clock-census: no database $(2)"; exit 1; }; \
	current=$$(sha256sum $(G1_DEF) | cut -d ' ' -f 1); \
	read=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], "none"))' \
		$(1)/report.json $(G1_DEF) 2>/dev/null); \
	test "$$read" = "$$current" \
		|| { echo "g1-clock-census: $(1) holds no sign-off extraction of $(G1_DEF) ($$current)"; exit 1; }; \
	rm -rf $(G1_CLOCK_DIR) && mkdir -p $(G1_CLOCK_DIR)/logs || exit 1; \
	cp $(2) $(G1_CLOCK_DIR)/spares.odb || exit 1; \
	echo "clock census of $(2) of $$(date -u -r $(2) '+%Y-%m-%d %H:%M:%S UTC'), $(G1_DEF) $$current"; \
	for corner in slow fast; do \
		case $$corner in slow) tag=SS;; fast) tag=FF;; esac; \
		$(G1_CLOCK_ENV) CENSUS_STAGE=spares CENSUS_CORNER=$$corner CENSUS_SPEF=$(1)/parasitics/$$tag.spef \
			$(LAYPNR) -threads $(ROUTE_THREADS) flow/clock_census.tcl > $(G1_CLOCK_DIR)/logs/clock_census_$$corner.log 2>&1 \
			|| { tail -n 20 $(G1_CLOCK_DIR)/logs/clock_census_$$corner.log; rm -f $(G1_CLOCK_DIR)/spares.odb; exit 1; }; \
		sed -n '1,/^hold buffers/p' $(G1_CLOCK_DIR)/reports/census_spares_$$corner.rpt; \
	done; \
	sed -n '/^hold buffers/,$$p' $(G1_CLOCK_DIR)/reports/census_spares_fast.rpt; \
	rm -f $(G1_CLOCK_DIR)/spares.odb
endef

g1-clock-census:
	@$(call g1_clock_census,$(G1_CHECK_SIGNOFF),$(G1_SPARE_PNR)/spares.odb)

# Release 1.4's sign-off run read another layout, so its extraction must
# be refused before the census runs.
g1-clock-census-bad:
	@mkdir -p $(G1_DIR)/census/bad
	@output=$(G1_DIR)/census/bad/other_extraction.txt; \
	if ( $(call g1_clock_census,$(FIX_SIGNOFF),$(G1_SPARE_PNR)/spares.odb) ) > $$output 2>&1; then \
		echo "g1-clock-census-bad: $(FIX_SIGNOFF)'s extraction was accepted"; exit 1; \
	elif grep -q "holds no sign-off extraction of $(G1_DEF)" $$output; then \
		echo "g1-clock-census-bad: $(FIX_SIGNOFF)'s extraction refused: $$(tail -n 1 $$output)"; \
	else \
		echo "g1-clock-census-bad: refused for another cause:"; cat $$output; exit 1; \
	fi
