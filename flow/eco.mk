# Kit update: its views from the installed kit, and the ECO that applies it to the frozen database
#
#   make kit-update       build/kit_update (KIT_UPDATE): banned masters, replacements, layer RC and the
#                         scaled extraction rules, then the layer RC checked against flow/set_rc.tcl
#   make kit-update-bad   both steps failing on tests/cases/bad_kit_update
#   make wire-misreads-bad   the ECO's search for wires that the router misreads, on tests/cases/wire_misreads
#   make kit-eco          FROZEN_DB through the ECO into the ECO_VARIANT results (eco): extraction with
#                         the update's rules, swaps, repair, route, fill, GDS, extraction again
#
# FROZEN_DB (the base variant's 6_final.odb) and the output folder can be moved: ECO_VARIANT names the
# variant under FLOW_WORK, whose results, logs and reports folders ORFS uses. ECO_PARASITICS=placement
# estimates every net instead of extracting, for a database without detailed routes, and ECO_ROUTE=0
# stops before the detailed route with 5_3_kit_eco_unrouted.odb.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_UPDATE ?= $(ECO_ROOT)/build/kit_update
KIT_UPDATE_BAD = $(FLOW_WORK)/kit_update_bad
KIT_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_RULES = $(addprefix rules.openrcx.sky130A.,max.calibre nom.calibre min.calibre)
KIT_UPDATE_FILES = $(addprefix $(KIT_UPDATE)/,banned_masters.txt replacements.txt layer_rc.tcl $(KIT_RULES))
KIT_LIBS = $(addprefix $(KIT_LIB)/sky130_fd_sc_hd__,tt_025C_1v80.lib ss_100C_1v60.lib ff_n40C_1v95.lib)
KIT_UPDATE_INPUTS = $(addprefix $(ECO_ROOT)/flow/,kit_update.py kit_update_rc.tcl set_rc.tcl) $(KIT_LIBS) \
	$(addprefix $(PLATFORM_DIR)/,lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef setRC.tcl config.mk) \
	$(addprefix $(KIT_RULES_DIR)/,$(KIT_RULES))
kit_update = python3 $(ECO_ROOT)/flow/kit_update.py --lib-dir $(KIT_LIB) --platform-dir $(PLATFORM_DIR)
# $(1) layer RC file, $(2) folder for the log
kit_rc_check = KIT_UPDATE=$(KIT_UPDATE) KIT_LAYER_RC=$(1) KIT_CHECK_DIR=$(2) openroad -exit -no_splash -threads 1 \
	-log $(2)/rc_check.log $(ECO_ROOT)/flow/kit_update_rc.tcl > /dev/null

FROZEN_DB ?= $(RTOH_RESULTS)/6_final.odb
ECO_VARIANT ?= eco
ECO_PARASITICS ?= spef
ECO_ROUTE ?= 1
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/rtoh/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/sky130hd/rtoh/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) KIT_UPDATE=$(KIT_UPDATE)

.PHONY: kit-update kit-update-bad kit-eco wire-misreads-bad

# The layer RC is removed when its check fails, so that the next run makes it again
$(KIT_UPDATE_FILES) &: $(KIT_UPDATE_INPUTS)
	mkdir -p $(KIT_UPDATE)
	$(kit_update) --rules-dir $(KIT_RULES_DIR) --out $(KIT_UPDATE) > $(KIT_UPDATE)/kit_update.log; \
		status=$$?; cat $(KIT_UPDATE)/kit_update.log; exit $$status
	$(call kit_rc_check,$(KIT_UPDATE)/layer_rc.tcl,$(KIT_UPDATE)) || \
		{ grep "^FAIL" $(KIT_UPDATE)/rc_check.log; rm -f $(KIT_UPDATE)/layer_rc.tcl; exit 1; }
	grep "^layer rc:\|^PASS" $(KIT_UPDATE)/rc_check.log

kit-update: $(KIT_UPDATE_FILES)

# Each bad input must fail, for the expected reason, and the rules case must leave no file behind
kit-update-bad: $(KIT_UPDATE_FILES)
	rm -rf $(KIT_UPDATE_BAD)
	mkdir -p $(KIT_UPDATE_BAD)
	! $(kit_update) --rules-dir $(ECO_ROOT)/tests/cases/bad_kit_update --rules max --out $(KIT_UPDATE_BAD)/views \
		> $(KIT_UPDATE_BAD)/kit_update.log
	grep -q "^FAIL kit update: rules.openrcx.sky130A.max.calibre: no capacitance table for met5 (Metal 6)$$" \
		$(KIT_UPDATE_BAD)/kit_update.log
	test ! -e $(KIT_UPDATE_BAD)/views
	! $(call kit_rc_check,$(ECO_ROOT)/tests/cases/bad_kit_update/layer_rc.tcl,$(KIT_UPDATE_BAD))
	grep -q "^FAIL layer rc: met5 differs from flow/set_rc.tcl" $(KIT_UPDATE_BAD)/rc_check.log
	grep -h "^FAIL" $(KIT_UPDATE_BAD)/kit_update.log $(KIT_UPDATE_BAD)/rc_check.log

# The one misread wire of the case must be found, and nothing else
wire-misreads-bad:
	mkdir -p $(FLOW_WORK)
	! MISREADS_DEF=$(ECO_ROOT)/tests/cases/wire_misreads/wires.def openroad -exit -no_splash -threads 1 \
		-log $(FLOW_WORK)/wire_misreads_bad.log $(ECO_ROOT)/scripts/wire_misreads_case.tcl > /dev/null
	grep "^wire misreads: 1 nets: turn_ext$$" $(FLOW_WORK)/wire_misreads_bad.log

# ECO stages
# Each runs through flow/stage.py like the flow's own stages, so a repeated make kit-eco starts again
# where an input changed. The extraction before the ECO reads the frozen database, and the one after it
# the ECO's final database, each in a session of its own.
KIT_ECO_SCRIPTS = $(addprefix $(ECO_ROOT)/flow/,kit_update_eco.tcl route_args.tcl trunk_wires.tcl global_route_pre.tcl \
	padding.tcl strict_sdc.tcl wire_misreads.tcl kit_room.tcl kit_eco_fixes.tcl)
KIT_EXTRACT_INPUTS = $(ECO_ROOT)/flow/kit_update_extract.tcl $(ECO_ROOT)/flow/strict_sdc.tcl \
	$(addprefix $(KIT_UPDATE)/,$(KIT_RULES)) $(KIT_LIBS) $(SRAM_VIEWS) $(wildcard $(ECO_ROOT)/constraints/*.sdc) \
	$(SDC_SOURCED) $(ORFS_INPUTS)
KIT_BEFORE_SPEF = $(addprefix $(ECO_RESULTS)/5_0_kit_before_,slow.spef typ.spef fast.spef)
KIT_AFTER_SPEF = $(addprefix $(ECO_RESULTS)/6_kit_after_,slow.spef typ.spef fast.spef)
KIT_ECO_OUTPUTS = $(if $(filter 1,$(ECO_ROUTE)),$(addprefix $(ECO_RESULTS)/,5_route.odb 5_route.sdc), \
	$(ECO_RESULTS)/5_3_kit_eco_unrouted.odb) $(ECO_REPORTS)/kit_eco.rpt
KIT_ECO_INPUTS = $(COMMON_INPUTS) $(FROZEN_DB) $(KIT_UPDATE_FILES) $(KIT_ECO_SCRIPTS) $(KIT_LIBS) \
	$(if $(filter spef,$(ECO_PARASITICS)),$(KIT_BEFORE_SPEF))
KIT_FINISH_INPUTS = $(COMMON_INPUTS) $(addprefix $(ECO_RESULTS)/,5_route.odb 5_route.sdc) \
	$(PLATFORM_DIR)/fill.json $(PLATFORM_DIR)/rcx_patterns.rules
KIT_GDS_INPUTS = $(subst $(RTOH_RESULTS),$(ECO_RESULTS),$(GDS_INPUTS))
# $(1) stage name, $(2) database, $(3) file name
kit_extract = $(STAGE) --name $(ECO_VARIANT)_$(1) --inputs $(KIT_EXTRACT_INPUTS) $(2) \
	--outputs $(addprefix $(ECO_RESULTS)/$(3)_,slow.spef typ.spef fast.spef) $(ECO_REPORTS)/$(3).rpt -- \
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/kit_update_extract.tcl RUN_LOG_NAME_STEM=$(3) \
	KIT_EXTRACT_DB=$(2) KIT_EXTRACT_NAME=$(3)

kit-eco: $(KIT_UPDATE_FILES) $(SRAM_VIEWS) $(FILL_LYT)
	test -r $(FROZEN_DB) || { echo "kit-eco: cannot read FROZEN_DB $(FROZEN_DB)"; exit 1; }
ifeq ($(ECO_PARASITICS),spef)
	$(call kit_extract,extract_before,$(FROZEN_DB),5_0_kit_before)
endif
	$(STAGE) --name $(ECO_VARIANT)_kit_eco --inputs $(KIT_ECO_INPUTS) --outputs $(KIT_ECO_OUTPUTS) -- \
		$(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/flow/kit_update_eco.tcl RUN_LOG_NAME_STEM=5_4_kit_eco \
		KIT_FROZEN_DB=$(FROZEN_DB) KIT_ECO_PARASITICS=$(ECO_PARASITICS) KIT_ECO_ROUTE=$(ECO_ROUTE)
ifeq ($(ECO_ROUTE),1)
	$(STAGE) --name $(ECO_VARIANT)_finish --inputs $(KIT_FINISH_INPUTS) \
		--outputs $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v) -- \
		$(ECO_ORFS) do-finish
	$(STAGE) --name $(ECO_VARIANT)_gds --inputs $(KIT_GDS_INPUTS) --outputs $(ECO_RESULTS)/6_final.gds -- \
		$(ECO_ORFS) do-gds KLAYOUT_TECH_FILE=$(FILL_LYT)
	$(call kit_extract,extract_after,$(ECO_RESULTS)/6_final.odb,6_kit_after)
endif
	cat $(ECO_REPORTS)/kit_eco.rpt $(if $(filter spef,$(ECO_PARASITICS)),$(ECO_REPORTS)/5_0_kit_before.rpt) \
		$(if $(filter 1,$(ECO_ROUTE)),$(ECO_REPORTS)/6_kit_after.rpt)
