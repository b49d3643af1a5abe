# Narrow outline check on two small blocks

NARROW_TEST       = build/narrow_test
NARROW_TEST_CHECK = PKTZ_FIRST_ODB=$(NARROW_TEST)/first.odb openroad -exit -no_splash -threads 1

.PHONY: check-narrow-test

# Place the ports and four macros in each outline with the flow's own
# scripts, then expect the check to pass on the pair and to fail with a west
# pin moved or with the narrow database missing.
check-narrow-test:
	mkdir -p $(NARROW_TEST)
	FLOW_HOME=$(FLOW_HOME) PKTZ_CONFIG=flow/config.mk PKTZ_TEST_ODB=$(NARROW_TEST)/first.odb \
	  openroad -exit -no_splash -threads 1 -log $(NARROW_TEST)/first.log tests/narrow/narrow_blocks.tcl
	FLOW_HOME=$(FLOW_HOME) PKTZ_CONFIG=flow/narrow.mk PKTZ_TEST_ODB=$(NARROW_TEST)/narrow.odb \
	  openroad -exit -no_splash -threads 1 -log $(NARROW_TEST)/narrow.log tests/narrow/narrow_blocks.tcl
	PKTZ_NARROW_ODB=$(NARROW_TEST)/narrow.odb $(NARROW_TEST_CHECK) -log $(NARROW_TEST)/check.log scripts/check_narrow.tcl
	@if PKTZ_NARROW_ODB=$(NARROW_TEST)/narrow.odb PKTZ_FAULT=west-pin \
	  $(NARROW_TEST_CHECK) -log $(NARROW_TEST)/check_bad.log scripts/check_narrow.tcl; \
	then echo "check-narrow-test: a moved west pin passed"; exit 1; \
	elif ! grep -q '^west pins  *FAIL' $(NARROW_TEST)/check_bad.log; \
	then echo "check-narrow-test: the check failed, but not on the west pins"; exit 1; \
	else echo "check-narrow-test: a moved west pin failed as expected"; fi
	@if PKTZ_NARROW_ODB=$(NARROW_TEST)/none.odb $(NARROW_TEST_CHECK) scripts/check_narrow.tcl; \
	then echo "check-narrow-test: a missing database passed"; exit 1; \
	else echo "check-narrow-test: a missing database failed as expected"; fi
