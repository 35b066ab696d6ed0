# Proofs: mutant 97 of the engine's draw changes no output from a reset

FORMAL_DIR := $(BUILD)/formal
SEQUENCER_RTL := rtl/engine/ldpc_engine_sequencer.sv
M97_FILES := rtl/ldpc_code_pkg.sv $(SEQUENCER_RTL) rtl/common/ldpc_clock_gate.sv \
  tb/formal/icg_model.sv tb/formal/sequencer_m97_miter.sv

# The mutant: active_next stuck at 1 in align_group's next value. The edit must change exactly
# one line, or the target fails.
M97_LINE := align_group <= active_next & (~loading_next | (group_next == LAST_GROUP));
M97_EDIT := s/align_group <= active_next \& (~loading_next/align_group <= 1'b1 \& (~loading_next/

# m97_proof(folder, sed edit of the RTL for the mutated copy, sed edit of the miter)
# Writes the proof's files into the folder and runs it; the folder's status file holds PASS,
# FAIL or the solver's other answer.
define m97_proof
	@rm -rf $(1) && mkdir -p $(1)/src
	@grep -cF '$(M97_LINE)' $(SEQUENCER_RTL) | grep -qx 1 || { echo "$(SEQUENCER_RTL): the mutated line is not there once"; exit 1; }
	@sed -e 's/^module ldpc_engine_sequencer$$/module ldpc_engine_sequencer_m97/' -e "$(2)" $(SEQUENCER_RTL) > $(1)/src/ldpc_engine_sequencer_m97.sv
	@[ "$$(diff $(SEQUENCER_RTL) $(1)/src/ldpc_engine_sequencer_m97.sv | grep -c '^>')" = 2 ] || { echo "the mutated copy differs in other than the module name and one line"; exit 1; }
	@cp $(filter-out tb/formal/sequencer_m97_miter.sv,$(M97_FILES)) $(1)/src/
	@sed -e "$(3)" tb/formal/sequencer_m97_miter.sv > $(1)/src/sequencer_m97_miter.sv
	@{ echo '[options]'; echo 'mode prove'; echo 'depth 10'; echo 'multiclock on'; echo; \
	   echo '[engines]'; echo 'smtbmc yices'; echo; \
	   echo '[script]'; echo 'read_slang --top sequencer_m97_miter $(notdir $(M97_FILES)) ldpc_engine_sequencer_m97.sv'; \
	   echo 'prep -top sequencer_m97_miter'; echo; \
	   echo '[files]'; for f in $(notdir $(M97_FILES)) ldpc_engine_sequencer_m97.sv; do echo "$(abspath $(1))/src/$$f"; done; \
	 } > $(1)/proof.sby
	@(cd $(1) && timeout 600 sby -f proof.sby > proof.log 2>&1) || true; \
	 sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' $(1)/proof.log > $(1)/status; \
	 grep -E 'summary|DONE' $(1)/proof.log | sed 's/^SBY *[0-9:]* //'
endef

.PHONY: mutant97-proof mutant97-proof-fails

# k-induction over both copies from a reset; only PASS passes.
mutant97-proof: $(M97_FILES)
	$(call m97_proof,$(FORMAL_DIR)/m97,$(M97_EDIT),)
	@[ "$$(cat $(FORMAL_DIR)/m97/status)" = PASS ] && echo "mutant97-proof: pass" || { echo "mutant97-proof: FAIL ($$(cat $(FORMAL_DIR)/m97/status)), see $(FORMAL_DIR)/m97/proof.log"; exit 1; }

# Two bad inputs, each of which must end in FAIL with a trace: the same miter without the reset
# (the registers start anywhere, as in an equivalence check from all zeros), and a mutant that
# does change the outputs (~loading_next stuck at 1, so align_group rises in the load).
M97_NO_RESET := s/if (reset_edges == 2'd2) begin/if (1'b1) begin/
M97_LIVE_EDIT := s/align_group <= active_next \& (~loading_next/align_group <= active_next \& (1'b1/
mutant97-proof-fails: $(M97_FILES)
	$(call m97_proof,$(FORMAL_DIR)/m97_no_reset,$(M97_EDIT),$(M97_NO_RESET))
	@grep -q "if (1'b1) begin" $(FORMAL_DIR)/m97_no_reset/src/sequencer_m97_miter.sv || { echo "the reset condition was not taken out"; exit 1; }
	$(call m97_proof,$(FORMAL_DIR)/m97_live,$(M97_LIVE_EDIT),)
	@for run in m97_no_reset m97_live; do \
	  if [ "$$(cat $(FORMAL_DIR)/$$run/status)" = FAIL ] && grep -q 'failed assertion' $(FORMAL_DIR)/$$run/proof.log; then \
	    echo "$$run: fails as it should"; \
	  else \
	    echo "$$run: did not fail ($$(cat $(FORMAL_DIR)/$$run/status)), see $(FORMAL_DIR)/$$run/proof.log"; exit 1; \
	  fi; \
	done
	@echo "mutant97-proof-fails: pass"
