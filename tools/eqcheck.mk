# ======================================================================
# eqcheck.mk : netlists proved against the RTL with eqcheck
# ======================================================================

EQ_DIR     := $(SYNTH_DIR)/eq
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS    := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
              $(EQ_LIB_DIR)/fakeram_256x128.lib
comma      := ,
EQ_LIST    := $(subst ' ','$(comma) ',$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

# ----------------------------------------------------------------------
# Job folders
# ----------------------------------------------------------------------
# eqcheck refuses a path through a link and inputs in its own folder, so
# each job runs in the real path of its folder with its inputs in in/.
# The reference, the synthesis stages as hints and the job file are
# written there; the rule then adds the netlist and the job's own lines.
define eq_folder
	@echo "equivalence job $(@D)"
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@gatesyn ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(EQ_REF_OPTIONS) \
		-o $(@D)/in/reference.v --findings $(@D)/in/findings.txt $(RTL) > $(@D)/reference.log 2>&1 \
		|| { cat $(@D)/reference.log; exit 1; }
	@cp -r $(SYNTH_RUN)/stages $(@D)/in/stages
	@sed -e "s|@LIBRARIES@|$(EQ_LIST)|" tools/eqcheck.yaml > $@
endef

define eq_run
	@cd $(EQ_DIR)/$(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E 'Verdict|diagnosis' run.log; exit $$status
endef

# ----------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------
$(EQ_DIR)/synth/job.yaml: $(SYNTH_NETLIST) tools/eqcheck.yaml tools/eqcheck.mk
	$(eq_folder)
	@cp $(SYNTH_NETLIST) $(@D)/in/netlist.v

# ----------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------
# The chains are stitched after synthesis, so the placed netlist is
# proved in functional mode: scan_en is held low and the scan outputs
# are taken off both sides (the netlist's become plain wires).
$(EQ_DIR)/placed/job.yaml: EQ_REF_OPTIONS = --remove-port scan_out
$(EQ_DIR)/placed/job.yaml: $(PLACED_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml tools/eqcheck.mk
	$(eq_folder)
	@perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\)/)/; s/\boutput (\[7:0\] )?scan_out;/wire $$1scan_out;/' \
		$(PLACED_NETLIST) > $(@D)/in/netlist.v
	@echo 'constants: {scan_en: 0}' >> $@
	@echo "ignored_cells: ['TAPCELL_ASAP7_75t_*']" >> $@

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
eq-synth: $(EQ_DIR)/synth/job.yaml
	$(call eq_run,synth)

eq-placed: $(EQ_DIR)/placed/job.yaml
	$(call eq_run,placed)

eq: eq-synth
