# ======================================================================
# model.mk : build and run the Murphi models
# ======================================================================

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODELS         := exchange_messages pipeline pipeline_orphan register_port
MODEL_CC       := cc
MODEL_CFLAGS   := -O2 -mcx16
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
RUMUR_FLAGS    := --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

# pipeline with an orphan response in place of the command
$(MODEL_BUILD)/pipeline_orphan.m: $(MODEL_DIR)/pipeline.m | $(MODEL_BUILD)
	sed 's/THIRD_IS_ORPHAN : false/THIRD_IS_ORPHAN : true/' $< > $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that times out or finds an error fails.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	if timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -1; \
	  echo "$*: no error found in $$(( $$(date +%s) - start )) s"; \
	  touch $@; \
	else \
	  tail -n 60 $(MODEL_BUILD)/$*.log; \
	  echo "$*: FAILED, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------
# Faults each model must catch
# ----------------------------------------------------------------------

MODEL_FAULTS := no_key_compare no_exchange_window no_flow_window \
                no_candidate_booking early_release no_holdoff short_clear

fault_model_no_key_compare       := exchange_messages
fault_edit_no_key_compare        := s/return exchange_word.key = f.exchange;/return true;/
fault_model_no_exchange_window   := pipeline
fault_edit_no_exchange_window    := s/EXCHANGE_WINDOW : true/EXCHANGE_WINDOW : false/
fault_model_no_flow_window       := pipeline
fault_edit_no_flow_window        := s/FLOW_WINDOW     : true/FLOW_WINDOW     : false/
fault_model_no_candidate_booking := pipeline
fault_edit_no_candidate_booking  := /book(candidate, 1,/d
fault_model_early_release        := pipeline
fault_edit_early_release         := s/if stage <= 6 \& (!known | op.kind != ORPHAN) then/if stage <= 6 \& !known then/
fault_model_no_holdoff           := register_port
fault_edit_no_holdoff            := s/USE_HOLDOFF   : true/USE_HOLDOFF   : false/
fault_model_short_clear          := register_port
fault_edit_short_clear           := s/CLEAR_TICKS   : 12;/CLEAR_TICKS   : 8; /

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault_%.caught)

# The edit must change the model, and the run must end on a model error
# rather than a timeout.
$(MODEL_BUILD)/fault_%.caught: $(wildcard $(MODEL_DIR)/*.m) | $(MODEL_BUILD)
	@rm -f $@
	sed '$(fault_edit_$*)' $(MODEL_DIR)/$(fault_model_$*).m > $(MODEL_BUILD)/fault_$*.m
	@! cmp -s $(MODEL_DIR)/$(fault_model_$*).m $(MODEL_BUILD)/fault_$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/fault_$*.c $(MODEL_BUILD)/fault_$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/fault_$*.verifier $(MODEL_BUILD)/fault_$*.c -lpthread
	@if timeout $(MODEL_TIMEOUT) ./$(MODEL_BUILD)/fault_$*.verifier > $(MODEL_BUILD)/fault_$*.log 2>&1; then \
	  echo "fault $*: not caught"; exit 1; \
	fi
	@grep -q 'error(s) found' $(MODEL_BUILD)/fault_$*.log || { echo "fault $*: run did not finish"; exit 1; }
	@grep -m1 -E 'failed|Assertion|read of undefined' $(MODEL_BUILD)/fault_$*.log
	@echo "fault $*: caught"
	@touch $@
