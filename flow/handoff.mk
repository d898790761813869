# Hand-off views of rtoh for chip integration
#
#   make handoff         the frozen block into build/handoff/frozen and the block after the kit update into
#                        build/handoff/eco, each checked by scripts/check_views.py and listed in manifest.txt
#   make handoff-views   one block's views, from HANDOFF_DB and HANDOFF_GDS into HANDOFF_OUT
#   make handoff-bad     the check failing on tests/cases/bad_views
#
# HANDOFF_RCX is the folder of the extraction rules rules.openrcx.sky130A.{max,nom,min}.calibre: the
# kit's for the frozen block, the kit update's scaled copies after the ECO. HANDOFF_PARASITICS=placement
# lets the timing views come from an unrouted database, for development only, and HANDOFF_LAYER_RC then
# names the layer RC.

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BASE ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_KIT_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_UPDATE ?= $(HANDOFF_ROOT)/build/kit_update
HANDOFF_ECO_RESULTS ?= $(ECO_RESULTS)

HANDOFF_DB ?= $(RTOH_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RTOH_RESULTS)/6_final.gds
HANDOFF_OUT ?= $(HANDOFF_BASE)/frozen
HANDOFF_RCX ?= $(HANDOFF_KIT_RCX)
HANDOFF_LAYER_RC ?=
HANDOFF_PARASITICS ?= spef
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
PYTHON_EXE ?= python3

HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/rtoh_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/rtoh_$(corner).spef)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/rtoh_$(mode).sdc)
HANDOFF_FILES = $(HANDOFF_OUT)/rtoh.gds $(HANDOFF_OUT)/rtoh.lef $(HANDOFF_OUT)/rtoh.v $(HANDOFF_OUT)/rtoh_pg.v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
HANDOFF_PARASITIC_FILES = $(if $(filter spef,$(HANDOFF_PARASITICS)),$(HANDOFF_SPEFS))
HANDOFF_RULES = $(foreach rc,max nom min,$(HANDOFF_RCX)/rules.openrcx.sky130A.$(rc).calibre)
HANDOFF_COMMON = $(HANDOFF_ROOT)/scripts/handoff_common.tcl
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	HANDOFF_RCX=$(HANDOFF_RCX) HANDOFF_LAYER_RC=$(HANDOFF_LAYER_RC) RTOH_VIEWS=$(RTOH_VIEWS) FLOW_HOME=$(FLOW_HOME)
# $(1) script, $(2) log, $(3) files to remove on failure. Prints the log's summary lines, or its tail.
handoff_run = $(HANDOFF_ENV) openroad -exit -no_splash -threads $(HANDOFF_THREADS) -log $(2) $(1) > /dev/null \
	&& grep "^handoff:" $(2) || { tail -n 20 $(2); rm -f $(3); exit 1; }
# $(1) source, $(2) rules or nothing, $(3) views
handoff_stamp = $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/handoff_manifest.py stamp --out $(HANDOFF_OUT) \
	--source $(1) $(if $(2),--rules $(2)) $(3)
HANDOFF_CHECK = $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/check_views.py --rtl $(HANDOFF_ROOT)/rtl/rtoh.v

.PHONY: handoff handoff-views handoff-bad

# The ECO's database starts from the frozen one, so the frozen views are written first. The second set
# reads the kit update's rules and layer RC.
handoff: $(KIT_UPDATE_FILES)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(RTOH_RESULTS)/6_final.odb \
		HANDOFF_GDS=$(RTOH_RESULTS)/6_final.gds HANDOFF_OUT=$(HANDOFF_BASE)/frozen HANDOFF_RCX=$(HANDOFF_KIT_RCX)
	$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(HANDOFF_ECO_RESULTS)/6_final.odb \
		HANDOFF_GDS=$(HANDOFF_ECO_RESULTS)/6_final.gds HANDOFF_OUT=$(HANDOFF_BASE)/eco HANDOFF_RCX=$(KIT_UPDATE) \
		HANDOFF_LAYER_RC=$(KIT_UPDATE)/layer_rc.tcl

handoff-views: $(HANDOFF_FILES)
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_CHECK) $(HANDOFF_OUT) > $(HANDOFF_LOGS)/check_views.log; status=$$?; \
		cat $(HANDOFF_LOGS)/check_views.log; exit $$status
	$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/handoff_manifest.py write --out $(HANDOFF_OUT) $(notdir $(HANDOFF_FILES))

$(HANDOFF_OUT)/rtoh.gds: $(HANDOFF_GDS)
	test -n "$(HANDOFF_GDS)" || { echo "HANDOFF_GDS is empty"; exit 1; }
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_GDS) $@
	$(call handoff_stamp,$(HANDOFF_GDS),,rtoh.gds)

$(HANDOFF_OUT)/rtoh.lef $(HANDOFF_OUT)/rtoh.v $(HANDOFF_OUT)/rtoh_pg.v &: $(HANDOFF_DB) \
		$(HANDOFF_ROOT)/rtl/rtoh.v $(HANDOFF_ROOT)/scripts/write_views.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_run,$(HANDOFF_ROOT)/scripts/write_views.tcl,$(HANDOFF_LOGS)/views.log)
	$(call handoff_stamp,$(HANDOFF_DB),,rtoh.lef rtoh.v rtoh_pg.v)

# Each corner is extracted with its own RC rules, in a session of its own
$(HANDOFF_OUT)/rtoh_%.spef: $(HANDOFF_DB) $(HANDOFF_RULES) $(HANDOFF_ROOT)/scripts/write_spef.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* $(call handoff_run,$(HANDOFF_ROOT)/scripts/write_spef.tcl,$(HANDOFF_LOGS)/spef_$*.log)
	$(call handoff_stamp,$(HANDOFF_DB),$(HANDOFF_RCX),$(notdir $@))

$(HANDOFF_OUT)/rtoh_%.sdc: $(HANDOFF_DB) $(SRAM_VIEWS) $(HANDOFF_PARASITIC_FILES) $(wildcard $(HANDOFF_ROOT)/constraints/*.sdc) \
		$(HANDOFF_ROOT)/scripts/write_sdc.tcl $(HANDOFF_ROOT)/scripts/handoff_read_sdc.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$* $(call handoff_run,$(HANDOFF_ROOT)/scripts/write_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*.log)
	HANDOFF_SDC=$@ $(call handoff_run,$(HANDOFF_ROOT)/scripts/handoff_read_sdc.tcl,$(HANDOFF_LOGS)/sdc_$*_read.log,$@)
	$(call handoff_stamp,$(HANDOFF_DB),$(HANDOFF_RCX),$(notdir $@))

# Each corner's model is written in a session with only that corner loaded
$(HANDOFF_OUT)/rtoh_%.lib: $(HANDOFF_OUT)/rtoh_func.sdc $(HANDOFF_DB) $(SRAM_VIEWS) $(HANDOFF_PARASITIC_FILES) \
		$(HANDOFF_ROOT)/scripts/write_liberty.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* $(call handoff_run,$(HANDOFF_ROOT)/scripts/write_liberty.tcl,$(HANDOFF_LOGS)/lib_$*.log)
	$(call handoff_stamp,$(HANDOFF_DB),$(HANDOFF_RCX),$(notdir $@))

# The bad case must fail, on the missing LEF pin and on the Liberty pin's direction
handoff-bad:
	mkdir -p $(HANDOFF_BASE)/logs
	! $(HANDOFF_CHECK) $(HANDOFF_ROOT)/tests/cases/bad_views --views lef liberty --corners ss_100C_1v60 \
		> $(HANDOFF_BASE)/logs/check_views_bad.log
	grep -q "^FAIL rtoh.lef: missing east_data\[7\]$$" $(HANDOFF_BASE)/logs/check_views_bad.log
	grep -q "^FAIL rtoh_ss_100C_1v60.lib: reg_ack is input, the RTL has output$$" $(HANDOFF_BASE)/logs/check_views_bad.log
	grep "^FAIL\|^VIEWS" $(HANDOFF_BASE)/logs/check_views_bad.log
