# ======================================================================
# synth.mk : synthesis with gatesyn
# ======================================================================

SYNTH_RUN := $(SYNTH_DIR)/run

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# The run writes into run/, and the netlist is copied out only when its
# text changed, so the layout reruns only for a new netlist. --no-guess
# stops the run at a constraint that names nothing and at anything else
# the tool would drop or guess. The assertions of the RTL are for the
# simulator alone, so their message (GUESS-109) may pass.
$(SYNTH_DIR)/inputs.sha: STAMP_NOTE = $(shell gatesyn --version)
$(SYNTH_DIR)/inputs.sha: $(RTL) $(FUNC_SDC) tools/synth.tcl tools/synth.mk FORCE
	$(content_stamp)

$(SYNTH_DIR)/synth.done: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis of $(TOP), log in $(SYNTH_RUN)/synth.log"
	@rm -rf $(SYNTH_RUN) && mkdir -p $(SYNTH_RUN)
	@gatesyn --no-guess --allow GUESS-109 tools/synth.tcl $(TOP) $(SYNTH_RUN) $(FUNC_SDC) $(RTL) > $(SYNTH_RUN)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_RUN)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(SYNTH_RUN)/synth.log
	@cat $(SYNTH_RUN)/summary.rpt
	@cmp -s $(SYNTH_RUN)/$(TOP).synth.v $(SYNTH_NETLIST) || cp $(SYNTH_RUN)/$(TOP).synth.v $(SYNTH_NETLIST)
	@touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done ;

synth: $(SYNTH_NETLIST)
