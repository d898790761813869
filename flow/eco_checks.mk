# The kit update's results, on the ECO database against the frozen one
#
#   make eco-checks        the bad cases below, then every check on the ECO database
#   make eco-checks-bad    each check failing on its committed case in tests/cases
#
# ECO_FINAL_DB names the database after the ECO and FROZEN_DB the one it started from. The banned list and
# the replacements come from the kit update's folder (KIT_UPDATE, flow/eco.mk), and the clock report reads the
# slow-corner SPEF of the ECO's whole sign-off run in ECO_SIGNOFF_OUT.

ECO_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_UPDATE ?= $(ECO_CHECKS_ROOT)/build/kit_update
FROZEN_DB ?= $(RTOH_RESULTS)/6_final.odb
ECO_FINAL_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_CLOCK_SPEF ?= $(abspath $(ECO_SIGNOFF_OUT))/parasitics/ss_100C_1v60.spef
ECO_LOGS = $(FLOW_WORK)/eco_checks
ECO_CASES = $(ECO_CHECKS_ROOT)/tests/cases
# $(1) script, $(2) log
eco_run = openroad -exit -no_splash -threads $(NUM_CORES) -log $(ECO_LOGS)/$(2) $(ECO_CHECKS_ROOT)/scripts/$(1) > /dev/null

.PHONY: eco-checks eco-checks-bad eco-banned eco-unmoved eco-clock eco-hold eco-utilization
.PHONY: eco-banned-bad eco-banned-frozen-bad eco-unmoved-bad eco-hold-bad eco-utilization-bad

# The checks that read the banned list and the replacements make them first (make kit-update)
eco-banned eco-unmoved eco-banned-frozen-bad: $(KIT_UPDATE_FILES)

# Every check runs, and the target fails if any of them did
eco-checks: eco-checks-bad eco-banned-frozen-bad flow-clock-bad
	status=0; \
	for check in eco-banned eco-unmoved eco-clock eco-hold eco-utilization; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

eco-checks-bad: eco-banned-bad eco-unmoved-bad eco-hold-bad flow-hold-bad eco-utilization-bad

eco-banned:
	mkdir -p $(ECO_LOGS)
	ECO_DESIGN=$(ECO_FINAL_DB) ECO_BANNED=$(KIT_UPDATE)/banned_masters.txt $(call eco_run,eco_banned.tcl,banned.log); \
		status=$$?; grep "^banned:\|^PASS\|^FAIL" $(ECO_LOGS)/banned.log; exit $$status

eco-unmoved:
	mkdir -p $(ECO_LOGS)
	ECO_FROZEN=$(FROZEN_DB) ECO_DESIGN=$(ECO_FINAL_DB) ECO_REPLACEMENTS=$(KIT_UPDATE)/replacements.txt \
		$(call eco_run,eco_unmoved.tcl,unmoved.log); \
		status=$$?; grep "^utilization:\|^unmoved:\|^PASS\|^FAIL" $(ECO_LOGS)/unmoved.log; exit $$status

eco-clock:
	mkdir -p $(ECO_LOGS)
	CLOCK_DB=$(ECO_FINAL_DB) CLOCK_PARASITICS=spef CLOCK_SPEF=$(ECO_CLOCK_SPEF) $(call eco_run,clock_report.tcl,clock.log); \
		status=$$?; grep "^line_clk sinks\|^flops:\|^latest\|^earliest\|^PASS\|^FAIL" $(ECO_LOGS)/clock.log; exit $$status

# The hold cells that the frozen design's flow added are those absent from its placement
eco-hold:
	mkdir -p $(ECO_LOGS)
	HOLD_DB=$(ECO_FINAL_DB) HOLD_BEFORE_DB=$(RTOH_RESULTS)/3_place.odb HOLD_FROZEN=$(FROZEN_DB) \
		$(call eco_run,hold_buffers.tcl,hold_buffers.log); \
		status=$$?; grep "^hold buffers:\|^PASS\|^FAIL" $(ECO_LOGS)/hold_buffers.log; exit $$status

# The floorplan figure is the one kept in the database, which the ECO must leave as it was
eco-utilization:
	mkdir -p $(ECO_LOGS)
	CHECK_DB=$(ECO_FINAL_DB) $(call eco_run,check_floorplan.tcl,check_floorplan.log); \
		status=$$?; grep "^PASS\|^FAIL\|^NOT CHECKED" $(ECO_LOGS)/check_floorplan.log; exit $$status

# Bad cases: each must fail, and for the expected reason
eco-banned-bad:
	mkdir -p $(ECO_LOGS)
	! ECO_DESIGN=$(ECO_CASES)/bad_eco_banned/rtoh.def ECO_BANNED=$(ECO_CASES)/bad_eco_banned/banned_masters.txt \
		$(call eco_run,eco_banned.tcl,banned_bad.log)
	grep -q "^FAIL banned: 2 instances of banned masters: sky130_fd_sc_hd__dlygate4sd3_1 1, sky130_fd_sc_hd__xor2_1 1$$" \
		$(ECO_LOGS)/banned_bad.log
	grep "^FAIL" $(ECO_LOGS)/banned_bad.log

# The frozen database still holds every banned cell
eco-banned-frozen-bad:
	mkdir -p $(ECO_LOGS)
	! ECO_DESIGN=$(FROZEN_DB) ECO_BANNED=$(KIT_UPDATE)/banned_masters.txt $(call eco_run,eco_banned.tcl,banned_frozen.log)
	grep -q "^FAIL banned: [1-9][0-9]* instances of banned masters" $(ECO_LOGS)/banned_frozen.log
	grep "^FAIL" $(ECO_LOGS)/banned_frozen.log

eco-unmoved-bad:
	mkdir -p $(ECO_LOGS)
	! ECO_FROZEN=$(ECO_CASES)/bad_eco_unmoved/frozen.def ECO_DESIGN=$(ECO_CASES)/bad_eco_unmoved/eco.def \
		ECO_REPLACEMENTS=$(ECO_CASES)/bad_eco_unmoved/replacements.txt $(call eco_run,eco_unmoved.tcl,unmoved_bad.log)
	grep -q "^unmoved: compared 9, moved 2, replaced 1, added 1, removed 1$$" $(ECO_LOGS)/unmoved_bad.log
	grep -q "^FAIL unmoved: 77.78% of 9 compared cells" $(ECO_LOGS)/unmoved_bad.log
	grep "^unmoved: compared\|^FAIL" $(ECO_LOGS)/unmoved_bad.log

# Counted by name alone, the case passes at 5.6%
eco-hold-bad:
	mkdir -p $(ECO_LOGS)
	! HOLD_DEF=$(ECO_CASES)/bad_eco_hold/eco.def HOLD_FROZEN=$(ECO_CASES)/bad_eco_hold/frozen.def \
		$(call eco_run,hold_buffers.tcl,hold_buffers_bad.log)
	grep -q "^hold buffers: 2 cells, 2 in place of the frozen design's 2 delay cells" $(ECO_LOGS)/hold_buffers_bad.log
	grep -q "^FAIL hold_buffers" $(ECO_LOGS)/hold_buffers_bad.log
	grep "^hold buffers\|^FAIL" $(ECO_LOGS)/hold_buffers_bad.log

eco-utilization-bad:
	mkdir -p $(ECO_LOGS)
	! CHECK_DEF=$(ECO_CASES)/bad_floorplan/rtoh.def $(call eco_run,check_floorplan.tcl,check_floorplan_bad.log)
	grep -q "^FAIL utilization: 34.68% at the floorplan" $(ECO_LOGS)/check_floorplan_bad.log
	grep "^FAIL utilization" $(ECO_LOGS)/check_floorplan_bad.log
