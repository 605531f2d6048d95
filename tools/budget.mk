# ======================================================================
# budget.mk : worst paths of a stage by endpoint group, with laypnr
# ======================================================================

BUDGET_STAGE ?= 5_placed
BUDGET_PS    ?= 847

.PHONY: budget

budget: $(PNR_DIR)/$(BUDGET_STAGE).odb flow/stage_budget.tcl $(PNR_SCRIPTS)
	@mkdir -p $(PNR_LOG_DIR)
	@$(PNR_ENV) BUDGET_STAGE=$(BUDGET_STAGE) BUDGET_PS=$(BUDGET_PS) $(LAYPNR) -threads $(PNR_THREADS) \
		flow/stage_budget.tcl > $(PNR_LOG_DIR)/budget_$(BUDGET_STAGE).log 2>&1 \
		|| { tail -n 20 $(PNR_LOG_DIR)/budget_$(BUDGET_STAGE).log; exit 1; }
	@cat $(PNR_DIR)/reports/budget_$(BUDGET_STAGE).rpt
