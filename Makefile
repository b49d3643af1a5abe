# PKTZ build

FLOW_HOME ?= /opt/orfs/flow

# Physical flow
FLOW_CONFIG    = $(CURDIR)/flow/config.mk
FLOW_WORK      = $(CURDIR)/build/flow
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/pktz/base
# Cells the flow must not use
# DFFHQx4 has no scan twin. In run r10 the router left a marker on M1 or M2
# at 52% of the AO221x1, 70% of the OA33x2 and 18% of the OA222x2 cells,
# against 2.3% of all cells; without them and AO222x2 synthesis gives 0.7%
# more cells and 0.2% more area.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                 AO221x1_ASAP7* OA33x2_ASAP7* OA222x2_ASAP7* AO222x2_ASAP7*
FLOW_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(FLOW_CONFIG) \
                 WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)'
VIEWS          = $(CURDIR)/build/handoff/$(REVISION)

# Each stage runs again only when its inputs change
STAGE = python3 scripts/stages.py --views $(VIEWS)

.PHONY: synth floorplan place check-floorplan check-floorplan-bad stages-dry

# Say which stages would run, without running any
# A stage after one that would run runs too, whatever it says here. The
# router's thread count is passed as the route target passes it.
stages-dry:
	@for stage in synth floorplan place cts grt route eco mend finish views; do \
	  extra=""; if [ $$stage = route ]; then extra="NUM_CORES=$(ROUTE_THREADS)"; fi; \
	  $(STAGE) --dry $$stage $(FLOW_MAKE) $$extra || exit 1; done

synth:
	$(STAGE) synth $(FLOW_MAKE)

floorplan: synth
	$(STAGE) floorplan $(FLOW_MAKE)

place: floorplan
	$(STAGE) place $(FLOW_MAKE)

check-floorplan: place
	$(CHECK_SETTINGS) PKTZ_ODB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_splash -threads 2 -log $(FLOW_WORK)/check_floorplan.log scripts/check_floorplan.tcl

# Turn one macro the wrong way in memory, then expect the check to fail.
check-floorplan-bad: place
	@if $(CHECK_SETTINGS) PKTZ_ODB=$(FLOW_RESULTS)/3_place.odb PKTZ_FAULT=turn-macro \
	  openroad -exit -no_splash -threads 2 -log $(FLOW_WORK)/check_floorplan_bad.log scripts/check_floorplan.tcl; \
	then echo "check-floorplan-bad: a turned macro passed"; exit 1; \
	else echo "check-floorplan-bad: failed as expected"; fi

.PHONY: cts grt route eco mend finish views do-eco do-mend do-views check-eco-bad

cts: place
	$(STAGE) cts $(FLOW_MAKE)

grt: cts
	$(STAGE) grt $(FLOW_MAKE)

# The router alone runs at twelve threads: at eight it took 2 h 35 min and
# 30.8 GB in run r16, and nothing else runs beside it.
ROUTE_THREADS = 12

route: grt
	$(STAGE) route $(FLOW_MAKE) NUM_CORES=$(ROUTE_THREADS)

eco: route
	$(STAGE) eco $(FLOW_MAKE)

mend: eco
	$(STAGE) mend $(FLOW_MAKE)

finish: mend
	$(STAGE) finish $(FLOW_MAKE)

views: finish
	$(STAGE) views $(FLOW_MAKE)

# Repair on the routed block
# Its result replaces 5_route.odb, which the final stage reads.
ECO_RESULT  = $(FLOW_RESULTS)/5_4_eco.odb
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pktz/base
# Its router rounds run at twelve threads, like the route stage, with
# nothing else of size beside them (round 1 of run r28 took 56.8 minutes
# and 31.0 GB at eight).
ECO_THREADS = 12

# Each round of the router and each check runs in a session of its own
# (flow/eco_lib.tcl says why): rounds until the router ends clean and its
# checker finds no marker on the nets routed here, at most
# PKTZ_ECO_ROUTE_ROUNDS of them (flow/config.mk). The checker runs after
# every round, so that the nets of its markers go to the next round with
# the router's own: in the first run of 69dce71 a round that left a few
# router markers (15, then 10) had no check, and every other round was one
# of a few nets. The rounds also end when the router left no violation and
# the checker found the same markers as in the round before
# (scripts/eco_same_markers.py; the check's strips can list them in another
# order): in run r24 rounds 2 to 6 routed the same three nets again to the
# same 1,031 markers.
ECO_ROUNDS = $(shell $(FLOW_MAKE) --no-print-directory print-PKTZ_ECO_ROUTE_ROUNDS | sed -n 's/^PKTZ_ECO_ROUTE_ROUNDS: //p')

do-eco:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract NUM_CORES=$(ECO_THREADS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$(ECO_THREADS)
	rm -f $(FLOW_RESULTS)/5_4_eco_router.status $(FLOW_RESULTS)/5_4_eco_check.status
	@test -n "$(ECO_ROUNDS)" || { echo "do-eco: PKTZ_ECO_ROUTE_ROUNDS is not set"; exit 1; }
	if [ -f $(FLOW_RESULTS)/5_4_eco_pass ]; then \
	  echo "do-eco: nothing to route ($$(cat $(FLOW_RESULTS)/5_4_eco_pass))"; \
	else \
	round=1; while :; do \
	  PKTZ_ECO_ROUND=$$round $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_round$$round NUM_CORES=$(ECO_THREADS) || exit 1; \
	  router=$$(cat $(FLOW_RESULTS)/5_4_eco_router.status) || exit 1; \
	  PKTZ_ECO_ROUND=$$round $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_check$$round NUM_CORES=$(ECO_THREADS) || exit 1; \
	  check=$$(cat $(FLOW_RESULTS)/5_4_eco_check.status) || exit 1; \
	  if [ "$$router" = 0 ] && [ "$$check" = 0 ]; then echo "do-eco: round $$round clean"; break; fi; \
	  if [ "$$router" = 0 ] && [ $$round -gt 1 ]; then \
	    python3 $(CURDIR)/scripts/eco_same_markers.py $(FLOW_REPORTS)/5_4_eco_check_$$((round - 1)).rpt \
	      $(FLOW_REPORTS)/5_4_eco_check_$$round.rpt; same=$$?; \
	    if [ $$same = 0 ]; then echo "do-eco: round $$round left the checker's markers of round $$((round - 1))"; break; fi; \
	    if [ $$same != 1 ]; then exit 1; fi; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "do-eco: markers left after $$round rounds"; break; fi; \
	  round=$$((round + 1)); \
	done; \
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_4_eco_final NUM_CORES=$(ECO_THREADS) || exit 1; \
	fi
	cp $(ECO_RESULT) $(FLOW_RESULTS)/5_route.odb

# Second pass of the repair on the repaired block
# The repair judges the nets that it changes by placement estimates until
# its rounds have routed them. In run r28 it moved 51 port registers onto
# other clock leaves and met hold at FF by 10.7 ps on that estimate; on the
# routed wires one scan path into a moved register missed hold at FF by
# 2.4 ps. This stage runs the same repair (do-eco, with the same scripts
# and settings) once more on the repaired block's own extraction, in the
# folders of the flow variant "mend", and passes the block on unchanged
# when that extraction meets the flow constraints and has no port register
# to move.
MEND_VARIANT = mend
MEND_RESULTS = $(FLOW_WORK)/results/asap7/pktz/$(MEND_VARIANT)
MEND_REPORTS = $(FLOW_WORK)/reports/asap7/pktz/$(MEND_VARIANT)

do-mend:
	rm -rf $(MEND_RESULTS) $(MEND_REPORTS) $(FLOW_WORK)/logs/asap7/pktz/$(MEND_VARIANT)
	mkdir -p $(MEND_RESULTS)
	cp $(ECO_RESULT) $(MEND_RESULTS)/5_2_route.odb
	cp $(ECO_RESULT) $(MEND_RESULTS)/5_3_fillcell.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(MEND_RESULTS)/5_1_grt.sdc
	FLOW_VARIANT=$(MEND_VARIANT) $(MAKE) --no-print-directory do-eco \
	  FLOW_RESULTS=$(MEND_RESULTS) FLOW_REPORTS=$(MEND_REPORTS)
	cp $(MEND_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_5_mend.odb
	cp $(FLOW_RESULTS)/5_5_mend.odb $(FLOW_RESULTS)/5_route.odb

# The repair stage's comparison of two checker reports: the same markers in
# another order are the same, a moved marker is not, an unread line stops it.
.PHONY: check-eco-same-markers
check-eco-same-markers:
	python3 scripts/eco_same_markers.py tests/eco/markers_first.rpt tests/eco/markers_reordered.rpt
	@python3 scripts/eco_same_markers.py tests/eco/markers_first.rpt tests/eco/markers_moved.rpt; \
	  if [ $$? != 1 ]; then echo "check-eco-same-markers: a moved marker was not told apart"; exit 1; fi
	@python3 scripts/eco_same_markers.py tests/eco/markers_first.rpt tests/eco/markers_unread.rpt; \
	  if [ $$? != 2 ]; then echo "check-eco-same-markers: an unread line did not stop it"; exit 1; fi
	@echo "check-eco-same-markers: passed"

# The repair stage's slew report reader: a good report gives its pin, a
# line of another form stops it (stubbed report, no design).
.PHONY: check-eco-slew-parse
check-eco-slew-parse:
	openroad -no_splash -exit tests/eco/slew_parse.tcl

# Bad cases for the round's own checks: a net to route without guides, and
# a net that the router leaves without wiring (scripts/eco_bad.tcl); each
# round must stop, naming what it found.
ECO_BAD = $(FLOW_WORK)/eco_bad
ECO_BAD_RESULTS = $(ECO_BAD)/results/asap7/pktz/base
check-eco-bad: eco
	@for fault in unguided:'have no route guide' unrouted:'without wiring'; do \
	  name=$${fault%%:*}; expect=$${fault#*:}; \
	  rm -rf $(ECO_BAD); mkdir -p $(ECO_BAD_RESULTS); \
	  PKTZ_FAULT=$$name ECO_RESULTS=$(FLOW_RESULTS) ECO_BAD_RESULTS=$(ECO_BAD_RESULTS) \
	    openroad -exit -no_splash -threads 2 -log $(FLOW_WORK)/eco_bad_$$name.log scripts/eco_bad.tcl || exit 1; \
	  if PKTZ_ECO_ROUND=bad $(FLOW_MAKE) WORK_HOME=$(ECO_BAD) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_round_bad NUM_CORES=$(ECO_THREADS) > $(FLOW_WORK)/eco_bad_$$name.out 2>&1; \
	  then echo "check-eco-bad: the round passed with fault $$name"; exit 1; \
	  elif ! grep -q "ECO: .*$$expect" $(FLOW_WORK)/eco_bad_$$name.out; \
	  then echo "check-eco-bad: the round failed with fault $$name, but not on its check"; exit 1; \
	  else echo "check-eco-bad: fault $$name failed as expected"; fi; \
	done

# Hand-off views of a revision
# The revision's sign-off configuration names its block, its signed-off
# database and GDS, and its modes. Each corner's Liberty and SPEF, and each
# mode's constraints at each corner, are written in a session of their own,
# since a session with several corners gives the fast model the slow clock
# to output.
REVISION        ?= pktz
HANDOFF_CONFIG  ?= signoff/$(REVISION).toml
HANDOFF         ?= $(CURDIR)/build/handoff/$(REVISION)
HANDOFF_THREADS ?= 4
SIGNOFF_FILES    = python3 scripts/signoff_files.py $(HANDOFF_CONFIG)
HANDOFF_BLOCK    = $(shell $(SIGNOFF_FILES) top)
HANDOFF_MODES    = $(shell $(SIGNOFF_FILES) modes)
HANDOFF_CORNERS  = ss tt ff
# The SRAM has one typical view, which sign-off takes at every corner.
HANDOFF_LIBS     = SS_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
                   TT_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
                   FF_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
HANDOFF_FLOW     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                   LOG_DIR=$(HANDOFF)/logs NUM_CORES=$(HANDOFF_THREADS) $(HANDOFF_LIBS) \
                   HANDOFF_ROOT=$(CURDIR) HANDOFF_DIR=$(HANDOFF) HANDOFF_BLOCK=$(HANDOFF_BLOCK) \
                   HANDOFF_ODB=$(shell $(SIGNOFF_FILES) odb)

.PHONY: handoff handoff-check handoff-check-bad

handoff: do-views

do-views:
	$(SIGNOFF_FILES) check
	rm -f $(HANDOFF)/$(HANDOFF_BLOCK).* $(HANDOFF)/$(HANDOFF_BLOCK)_* $(HANDOFF)/logs/views_*
	mkdir -p $(HANDOFF)/logs
	cp $(shell $(SIGNOFF_FILES) gds) $(HANDOFF)/$(HANDOFF_BLOCK).gds
	$(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract CORNERS=ss
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner HANDOFF_SDC="$(shell $(SIGNOFF_FILES) sdc $(shell $(SIGNOFF_FILES) main))" || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	      CORNERS=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC="$$($(SIGNOFF_FILES) sdc $$mode)" || exit 1; \
	  done; \
	done
	@echo "handoff: wrote the views of $(REVISION) in $(HANDOFF)"

# Read back every view
# The kit's files come from the flow's own settings, and the slack is set
# beside the figures of the revision's last sign-off report.
HANDOFF_CHECK  ?= $(CURDIR)/build/handoff_check/$(REVISION)
HANDOFF_REPORT ?= build/signoff/$(REVISION)/report.json

.PHONY: handoff-kit
handoff-kit:
	mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_FLOW) print-SS_LIB_FILES print-TT_LIB_FILES print-FF_LIB_FILES \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-PLATFORM_DIR > $(HANDOFF_CHECK)/kit.txt

handoff-check: handoff-kit
	bash scripts/handoff_check.sh $(HANDOFF) $(HANDOFF_CHECK) $(HANDOFF_BLOCK) "$(HANDOFF_MODES)" \
	  $(HANDOFF_REPORT)

# Damage each view in a copy, then expect its read-back to fail.
handoff-check-bad: handoff-kit
	bash scripts/handoff_check_bad.sh $(HANDOFF) $(HANDOFF_CHECK) $(HANDOFF_BLOCK) "$(HANDOFF_MODES)"

# Pin summary of both revisions for the integration notes
# doc/pins.rst is generated from the two hand-off pin tables and committed;
# PINS_FROM_PKTZ and PINS_FROM_NARROW name the run and commit of each.
.PHONY: pin-summary check-pin-summary
pin-summary:
	@test -n "$(PINS_FROM_PKTZ)" -a -n "$(PINS_FROM_NARROW)" || \
	  { echo "pin-summary: set PINS_FROM_PKTZ and PINS_FROM_NARROW"; exit 1; }
	python3 scripts/pin_summary.py doc/pins.rst \
	  "pktz=build/handoff/pktz/pktz_pins.csv=$(PINS_FROM_PKTZ)" \
	  "pktz_narrow=build/handoff/pktz_narrow/pktz_pins.csv=$(PINS_FROM_NARROW)"

# The summary of a small table gives its bus row; a bit on another side fails.
check-pin-summary:
	mkdir -p build/pins_test
	python3 scripts/pin_summary.py build/pins_test/good.rst "test=tests/pins/good.csv=the test table"
	grep -q '^``fbus_n_data``  *3  *input  *north  *M5, M7  *x = 90.000 to 90.384  *0.192' build/pins_test/good.rst
	@if python3 scripts/pin_summary.py build/pins_test/bad.rst "test=tests/pins/bad_side.csv=a bad table" \
	  2> build/pins_test/bad.err; \
	then echo "check-pin-summary: a bus on two sides passed"; exit 1; \
	elif ! grep -q "lies on sides" build/pins_test/bad.err; \
	then echo "check-pin-summary: the bad table failed, but not on its sides"; exit 1; \
	else echo "check-pin-summary: a bus on two sides failed as expected"; fi

# Outline, pin, scan, threshold and size checks of the routed block
.PHONY: check-final check-final-bad signoff

# The outline's settings, and the synthesis report of its starting netlist
CHECK_SETTINGS = PKTZ_CONFIG=$(FLOW_CONFIG) PKTZ_SYNTH_STAT=$(SYNTH_STAT)
SYNTH_STAT    ?= $(FLOW_WORK)/reports/asap7/pktz/base/synth_stat.txt

check-final: finish
	$(CHECK_SETTINGS) PKTZ_STAGE=final PKTZ_ODB=$(FLOW_RESULTS)/6_final.odb \
	  openroad -exit -no_splash -threads 2 -log $(FLOW_WORK)/check_final.log scripts/check_floorplan.tcl

# Swap LVT cells to SLVT in memory, then expect the check to fail.
check-final-bad: finish
	@if $(CHECK_SETTINGS) PKTZ_STAGE=final PKTZ_ODB=$(FLOW_RESULTS)/6_final.odb PKTZ_FAULT=slvt \
	  openroad -exit -no_splash -threads 2 -log $(FLOW_WORK)/check_final_bad.log scripts/check_floorplan.tcl; \
	then echo "check-final-bad: an SLVT share over the limit passed"; exit 1; \
	else echo "check-final-bad: failed as expected"; fi

# Full sign-off of the routed block, with the project's own checks
signoff: views
	REVISION=pktz bash scripts/signoff.sh

# Narrow outline on the first outline's netlist
# Each narrow-STAGE target runs STAGE again with the narrow settings and build
# folder. stages.py starts the project's own stage recipes in a new make,
# which takes these overrides from MAKEFLAGS.
NARROW_WORK    = $(CURDIR)/build/narrow
NARROW_RESULTS = $(NARROW_WORK)/results/asap7/pktz/base
NARROW_NETLIST = $(NARROW_WORK)/netlist/pktz.v
NARROW_STAGES  = $(addprefix narrow-,synth floorplan place cts grt route eco mend finish views)

.PHONY: narrow-netlist $(NARROW_STAGES) check-narrow check-narrow-bad

# Strip the first outline's routed netlist of its buffers and fill
narrow-netlist: finish
	mkdir -p $(dir $(NARROW_NETLIST))
	PKTZ_ODB=$(FLOW_RESULTS)/6_final.odb PKTZ_NETLIST=$(NARROW_NETLIST) \
	  openroad -exit -no_splash -threads 2 -log $(NARROW_WORK)/narrow_netlist.log scripts/narrow_netlist.tcl

$(NARROW_STAGES): narrow-netlist
	$(MAKE) --no-print-directory FLOW_CONFIG=$(CURDIR)/flow/narrow.mk FLOW_WORK=$(NARROW_WORK) \
	  REVISION=pktz_narrow $(@:narrow-%=%)

# The floorplan and final checks of the narrow block
# It starts from the first outline's netlist, so its starting utilization is
# that netlist's synthesized area in the narrow core.
NARROW_CHECKS = $(addprefix narrow-,check-floorplan check-floorplan-bad check-final check-final-bad)
.PHONY: $(NARROW_CHECKS)
$(NARROW_CHECKS): narrow-netlist
	$(MAKE) --no-print-directory FLOW_CONFIG=$(CURDIR)/flow/narrow.mk FLOW_WORK=$(NARROW_WORK) \
	  REVISION=pktz_narrow SYNTH_STAT=$(FLOW_WORK)/reports/asap7/pktz/base/synth_stat.txt $(@:narrow-%=%)

# Full sign-off of the narrow block, with its own checks and the comparison
# of the two routed blocks
.PHONY: narrow-signoff
narrow-signoff: narrow-views
	REVISION=pktz_narrow bash scripts/signoff.sh

# Compare the outline, pins and macros of the two routed blocks
CHECK_NARROW = PKTZ_FIRST_ODB=$(FLOW_RESULTS)/6_final.odb PKTZ_NARROW_ODB=$(NARROW_RESULTS)/6_final.odb \
               openroad -exit -no_splash -threads 2

check-narrow: narrow-finish
	$(CHECK_NARROW) -log $(NARROW_WORK)/check_narrow.log scripts/check_narrow.tcl

# Move one west pin by a track in memory, then expect the check to fail on it.
check-narrow-bad: narrow-finish
	@if PKTZ_FAULT=west-pin $(CHECK_NARROW) -log $(NARROW_WORK)/check_narrow_bad.log scripts/check_narrow.tcl; \
	then echo "check-narrow-bad: a moved west pin passed"; exit 1; \
	elif ! grep -q '^west pins  *FAIL' $(NARROW_WORK)/check_narrow_bad.log; \
	then echo "check-narrow-bad: the check failed, but not on the west pins"; exit 1; \
	else echo "check-narrow-bad: failed as expected"; fi

# Function checks
SIGNOFF = signoff run signoff/pktz.toml

.PHONY: model-test unit formal bench function early ci

model-test:
	python3 model/test_model.py

unit:
	@for script in tests/unit/run_*.sh; do echo "unit: $$script"; bash $$script || exit 1; done

formal:
	sby -f --prefix build/formal/bank_slice formal/bank_slice.sby

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci:
	bash scripts/ci.sh

# Own checks of the test structures
include scripts/scan/scan.mk
include tests/four_state/four_state.mk
include tests/narrow/narrow.mk
