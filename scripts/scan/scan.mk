# Scan shift simulation targets

SCAN_ODB ?= $(or $(PKTZ_ODB),build/flow/results/asap7/pktz/base/3_place.odb)
SCAN_WORK ?= build/dft/scan

.PHONY: scan-shift scan-shift-bad

scan-shift:
	PKTZ_SCAN_WORK=$(SCAN_WORK) bash scripts/scan_shift.sh $(SCAN_ODB)

# Exchange the scan inputs of two flops on different chains, then expect a failure.
scan-shift-bad:
	@if PKTZ_SCAN_WORK=$(SCAN_WORK)_bad PKTZ_SCAN_FAULT=swap bash scripts/scan_shift.sh $(SCAN_ODB); \
	then echo "scan-shift-bad: a swapped chain passed"; exit 1; \
	else echo "scan-shift-bad: failed as expected"; fi
