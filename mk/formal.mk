# ============================================================================
# formal.mk : detector proofs with SymbiYosys
# ============================================================================

FORMAL_BUILD := $(BUILD)/formal
FORMAL_BASE  := 32ad263

# One-character faults in the copy of each unit, each of which must fail its proof
FORMAL_FAULT_reader      := s/step_pending ? remaining\[1\]/step_pending ? remaining[0]/
FORMAL_FAULT_accumulator := s/feed_count_next == feed_last_next/feed_count_next <= feed_last_next/
FORMAL_FAULT_writer      := s/write_level < 5'd11/write_level < 5'd13/

FORMAL_PROOFS := reader accumulator writer

.PHONY: formal-detector formal-detector-spoiled \
        $(addprefix formal-detector-,$(FORMAL_PROOFS)) \
        $(addprefix formal-detector-spoiled-,$(FORMAL_PROOFS))

formal-detector: $(addprefix formal-detector-,$(FORMAL_PROOFS))

formal-detector-spoiled: $(addprefix formal-detector-spoiled-,$(FORMAL_PROOFS))

$(addprefix formal-detector-,$(FORMAL_PROOFS)): formal-detector-%:
	tb/formal/run_proof.sh $* $(FORMAL_BUILD)/$* PASS $(FORMAL_BASE)

$(addprefix formal-detector-spoiled-,$(FORMAL_PROOFS)): formal-detector-spoiled-%:
	tb/formal/run_proof.sh $* $(FORMAL_BUILD)/spoiled-$* FAIL $(FORMAL_BASE) "$(FORMAL_FAULT_$*)"
