# ======================================================================
# lint.mk : RTL elaboration and lint with poppy
# ======================================================================

LINT_MODELS := tb/models/fakeram_256x128.sv tb/cells/ICGx4_ASAP7_75t_L.sv

# Every warning of the full set, Verilator's lints included, stops the
# check.
lint: $(RTL) $(LINT_MODELS)
	poppy elab --top $(TOP) --verilator-lints -W all --Werror $(RTL) $(LINT_MODELS)
	@echo "lint: $(words $(RTL)) RTL files clean"
