# RTOH block
#
#   make ci          what CI runs: bench, coverage and mutants, the bench at B2_CHECK_WIDTH = 320, the
#                    stage test, the kit update's and the ECO's bad cases, the flow to global placement, the early sign-off, the
#                    floorplan check and the reset simulation
#   make bench       the testbench on the RTL, through signoff
#   make mutants     coverage and mutants, through signoff
#   make bench-w320  the testbench on rtoh built with B2_CHECK_WIDTH = 320 (bench-w320-bad: the check
#                    failing on a copy with one index changed)
#   make place       synthesis to detailed placement, with the floorplan check and the slack report
#   make picture     runs/layout.png from the final database
#   make xsim        four-state reset simulation (flow/checks.mk has the scan shift too)
#   make handoff     hand-off views of the frozen block and of the block after the kit update, each set
#                    checked and listed in a manifest (handoff-bad: the check failing)
#   make kit-update  the kit update's views in build/kit_update, from the installed kit
#   make kit-eco     the kit update applied by ECO to the frozen database, into the eco variant
#   make eco-checks  the kit update's results on the ECO database, each check first shown failing
#   make flow        synthesis to the filled, routed GDS, each stage run again only when its inputs changed
#   make stage-test  flow/stage.py on a dummy stage, with its missing-input case failing
#   make signoff     the flow, the whole sign-off run and the project's own checks (signoff-frozen),
#                    then the kit update by ECO and its sign-off (kit-eco, signoff-eco)
#   make signoff-eco the whole sign-off run of the ECO database, then the kit update's own checks
#   make power-sources   the supply feed points in signoff/rtoh.toml and rtoh_eco.toml, from the floorplan

SIGNOFF_CONFIG := signoff/rtoh.toml
PLACED_GP := build/flow/results/sky130hd/rtoh/base/3_3_place_gp.odb

include flow/flow.mk
include flow/eco.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco_checks.mk

.PHONY: ci bench mutants place picture early check-floorplan flow signoff signoff-frozen signoff-eco own-checks power-sources

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff/mutants

place: flow-place

picture:
	PICTURE_DB=$(RTOH_RESULTS)/6_final.odb PICTURE_PNG=runs/layout.png \
		openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl

power-sources:
	SOURCES_DB=$(RTOH_RESULTS)/2_floorplan.odb openroad -exit -no_splash -threads 1 scripts/power_sources.tcl

# signoff reads the SRAM LEF copy that the flow writes
early: flow-views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/signoff/early

check-floorplan: flow-check-bad
	CHECK_DB=$(PLACED_GP) $(call check_floorplan,$(FLOW_WORK)/check_floorplan_ci.log)

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory bench-w320 bench-w320-bad
	$(MAKE) --no-print-directory stage-test flow-trunk-bad kit-update-bad wire-misreads-bad
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory xsim xsim-bad

flow: flow-place
	$(MAKE) --no-print-directory flow-cts
	$(MAKE) --no-print-directory flow-grt
	$(MAKE) --no-print-directory flow-route
	$(MAKE) --no-print-directory flow-eco
	$(MAKE) --no-print-directory flow-finish

# Each own check runs after being shown failing on its bad input. The clock report reads the routed
# database with the slow-corner SPEF of the whole sign-off run in SIGNOFF_OUT.
SIGNOFF_OUT ?= build/signoff/full
own-checks:
	$(MAKE) --no-print-directory check-floorplan flow-check-chains-bad
	$(MAKE) --no-print-directory xsim xsim-bad
	$(MAKE) --no-print-directory scan-shift-bad scan-shift SCAN_DB=$(RTOH_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory flow-clock-bad
	$(MAKE) --no-print-directory flow-clock CLOCK_DB=$(RTOH_RESULTS)/6_final.odb CLOCK_PARASITICS=spef \
		CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/ss_100C_1v60.spef
	$(MAKE) --no-print-directory flow-hold-bad flow-hold

# The whole sign-off runs even when an own check fails, and the target fails if either did. Its main
# figures go to runs/signoff.csv. The kit update then goes on from the frozen database whatever its
# result, since a miss that stays open does not stop the ECO.
signoff: flow
	status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory kit-eco || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-frozen: flow
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The ECO's clock report reads the slow-corner SPEF of this run (ECO_SIGNOFF_OUT), and the run reads the
# kit update's extraction rules
signoff-eco: $(KIT_UPDATE_FILES)
	status=0; \
	signoff run signoff/rtoh_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
