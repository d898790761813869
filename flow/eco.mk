# Kit update: its views from the installed kit
#
#   make kit-update       build/kit_update (KIT_UPDATE): banned masters, replacements, layer RC and the
#                         scaled extraction rules, then the layer RC checked against flow/set_rc.tcl
#   make kit-update-bad   both steps failing on tests/cases/bad_kit_update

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

.PHONY: kit-update kit-update-bad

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
