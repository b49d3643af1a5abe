# Four-state reset simulation targets

.PHONY: four-state four-state-bad

four-state:
	bash scripts/four_state.sh

# Hold core_rst_n high from time zero, so the core never resets, and expect a failure.
four-state-bad:
	@if PKTZ_FOUR_STATE_WORK=build/dft/four_state_bad bash scripts/four_state.sh +no_core_reset; \
	then echo "four-state-bad: a core left out of reset passed"; exit 1; \
	else echo "four-state-bad: failed as expected"; fi
