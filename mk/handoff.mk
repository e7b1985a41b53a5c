# ============================================================================
# handoff.mk : hand-off views of the final layout and their read-back
# ============================================================================

HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff handoff-bad-inputs

# Views, tap list and one SDC per mode into $(HANDOFF_DIR), each read back
# by the tool that consumes it (readback.txt), and the model report
handoff: $(BUILD)/6_views.done $(BUILD)/6_final.gds
	scripts/handoff.sh $(BUILD) $(HANDOFF_DIR)

# Every read-back check on its bad input in tests/cases/handoff must fail
handoff-bad-inputs: handoff
	tests/cases/handoff/run.sh $(BUILD) $(HANDOFF_DIR) $(BUILD)/handoff_bad_inputs
