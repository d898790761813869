# Physical flow of rtoh, through ORFS
#
#   make -f flow/flow.mk flow-synth        synthesis, then build/flow/synth_stats.txt and the register check
#   make -f flow/flow.mk flow-floorplan    outline, SRAMs, pins, scan flops, taps, grid
#   make -f flow/flow.mk flow-global-place global placement, SRAM read registers and scan stitching
#   make -f flow/flow.mk flow-place        the above, repair and detailed placement, then check_floorplan
#   make -f flow/flow.mk flow-ci           synthesis to global placement, with the checks (CI)
#   make -f flow/flow.mk flow-check        check_floorplan on the latest placed database
#   make -f flow/flow.mk flow-timing       slack at both corners, build/flow/place_timing.txt
#   make -f flow/flow.mk flow-check-bad    shows check_floorplan failing on tests/cases/bad_floorplan
#   make -f flow/flow.mk flow-check-chains-bad   the same on tests/cases/bad_chains
#   make -f flow/flow.mk flow-scan         chains on a database placed before stitching was in the flow
#   make -f flow/flow.mk flow-cts          clock tree and repair, then the clock and hold-buffer reports
#   make -f flow/flow.mk flow-grt          global route and antenna repair
#   make -f flow/flow.mk flow-route        detailed route (flow-route-first), then antenna rounds and fill
#                                          cells (flow-route-antenna)
#   make -f flow/flow.mk flow-eco          with RTOH_POST_ROUTE_ECO=1, extraction, then slew, setup and
#                                          hold repair on the routed database at ss, tt and ff, routed
#                                          again, and otherwise the routed database passed on
#   make -f flow/flow.mk flow-finish       metal fill, final report and GDS
#   make -f flow/flow.mk flow-clock flow-hold   the reports alone (CLOCK_DB, HOLD_DB)
#   make -f flow/flow.mk flow-clock-bad flow-hold-bad   the same reports failing on bad inputs
#   make -f flow/flow.mk stage-test        flow/stage.py on a dummy stage, its missing-input case failing
#   make -f flow/flow.mk flow-trunk-bad    the antenna stage's trunk-wire guard, passing and then failing
#   make -f flow/flow.mk flow-clean
#
# Stage databases land in build/flow/results/sky130hd/rtoh/base (1_synth.odb, 2_floorplan.odb,
# 3_3_place_gp.odb, 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_2_route_first.odb, 5_route.odb, 6_final.odb
# and .gds), logs and reports beside them. FLOW_WORK moves all of it.
#
# Every stage from synthesis to the GDS runs through flow/stage.py and ORFS's do- targets, which have
# no date logic. A stage runs only when the content of one of its inputs, its command or a setting on
# make's command line changed, or when one of its outputs is missing or was altered since, and its
# stamp goes to build/flow/stamps. The thread count is not part of the key. Settings given in the
# environment are not seen, so they belong in flow/config.mk or on the command line.
# STAGE_ADOPT=1 stamps the outputs that are there without running the stages, and is only for
# databases that a reproduction has shown to be identical to what the committed inputs give.

RTOH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(RTOH_ROOT)/build/flow
RTOH_VIEWS ?= $(FLOW_WORK)/views
RTOH_SCAN_CHAINS ?= $(FLOW_WORK)/scan_chains.txt
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export RTOH_ROOT RTOH_VIEWS RTOH_SCAN_CHAINS

RTOH_RESULTS = $(FLOW_WORK)/results/sky130hd/rtoh/base
check_floorplan = openroad -exit -no_splash -threads $(NUM_CORES) -log $(1) $(RTOH_ROOT)/scripts/check_floorplan.tcl
ORFS = $(MAKE) --no-print-directory -C $(RTOH_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RTOH_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	OPENSTA_EXE=$(shell command -v sta)

SRAM_VIEWS = $(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Stages
# Variables of the project's own reports and folders do not change a stage's result, so they are left
# out of the key when given on the command line.
STAGE_IGNORE = FLOW_WORK RTOH_VIEWS RTOH_SCAN_CHAINS STAGE_ADOPT SIGNOFF_CONFIG SIGNOFF_OUT CLOCK_DB \
	CLOCK_PARASITICS CLOCK_SPEF HOLD_DB SCAN_DB SCAN_CHAINS SCAN_FROM ECO_SPEF_DIR HANDOFF_DB HANDOFF_GDS \
	HANDOFF_OUT HANDOFF_PARASITICS HANDOFF_THREADS RTOH_POST_ROUTE_ECO
STAGE = python3 $(RTOH_ROOT)/flow/stage.py --stamps $(FLOW_WORK)/stamps --alias ROOT=$(RTOH_ROOT) \
	--alias WORK=$(FLOW_WORK) --ignore $(STAGE_IGNORE) $(if $(STAGE_ADOPT),--adopt)

# Inputs of every stage
# The kit's views, the SRAM copies, the settings, the constraints and the scripts that ORFS runs or
# sources in every stage. rtoh_flow.sdc also sources a file outside the repository by its full path,
# which is taken from the SDC itself.
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RTL_FILES = $(sort $(wildcard $(RTOH_ROOT)/rtl/*.v))
SDC_SOURCED = $(shell sed -n 's|^source \(/[^ ]*\).*|\1|p' $(RTOH_ROOT)/constraints/rtoh_flow.sdc)
KIT_INPUTS = $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(PLATFORM_DIR)/setRC.tcl $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEWS)
ORFS_INPUTS = $(FLOW_HOME)/Makefile $(wildcard $(addprefix $(FLOW_HOME)/scripts/*.,tcl sh mk py yaml script v))
COMMON_INPUTS = $(KIT_INPUTS) $(ORFS_INPUTS) $(addprefix $(RTOH_ROOT)/flow/,config.mk strict_sdc.tcl set_rc.tcl) \
	$(wildcard $(RTOH_ROOT)/constraints/*.sdc) $(SDC_SOURCED)

# Inputs and outputs by stage
# Each stage reads the database and SDC of the one before, and the hooks that flow/config.mk names for
# it with the scripts they source. The scan scripts read the RTL to find the synchronizers.
SYNTH_INPUTS = $(COMMON_INPUTS) $(RTL_FILES) $(PLATFORM_DIR)/cells_latch_hd.v $(PLATFORM_DIR)/cells_clkgate_hd.v
SYNTH_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,1_synth.odb 1_synth.sdc 1_2_yosys.v) \
	$(FLOW_WORK)/reports/sky130hd/rtoh/base/synth_stat.txt
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,1_synth.odb 1_synth.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,floorplan.tcl plan.tcl tapcell.tcl pdn.tcl post_floorplan.tcl post_pdn.tcl) \
	$(PLATFORM_DIR)/make_tracks.tcl $(PLATFORM_DIR)/fastroute.tcl
FLOORPLAN_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,2_floorplan.odb 2_floorplan.sdc)
GLOBAL_PLACE_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,2_floorplan.odb 2_floorplan.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,padding.tcl global_place_post.tcl sram_registers.tcl tree_rebuild.tcl scan_stitch.tcl scan.tcl) \
	$(RTL_FILES)
GLOBAL_PLACE_OUTPUTS = $(RTOH_RESULTS)/3_3_place_gp.odb
PLACE_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,3_3_place_gp.odb 2_floorplan.sdc) \
	$(RTOH_ROOT)/flow/padding.tcl
PLACE_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,3_place.odb 3_place.sdc)
CTS_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,3_place.odb 3_place.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,cts_pre.tcl cts_post.tcl clock_trunk.tcl padding.tcl scan.tcl) $(RTL_FILES)
CTS_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,4_cts.odb 4_cts.sdc)
GRT_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,4_cts.odb 4_cts.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,global_route_pre.tcl global_route_post.tcl padding.tcl kit_room.tcl) \
	$(PLATFORM_DIR)/fastroute.tcl
GRT_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,5_1_grt_diodes.odb 5_1_grt.sdc)
GRT_SLEW_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,5_1_grt_diodes.odb 5_1_grt.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,global_route_slew.tcl global_route_pre.tcl padding.tcl kit_room.tcl trunk_rule.tcl)
ROUTE_FIRST_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,5_1_grt.odb 5_1_grt.sdc)
ROUTE_ANTENNA_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,5_2_route_first.odb 5_1_grt.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,route_antenna.tcl route_args.tcl trunk_wires.tcl kit_room.tcl)
FILLCELL_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,5_2_route.odb 5_1_grt.sdc)
FILLCELL_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,5_route_before_eco.odb 5_route.sdc)
RCX_RULES_KIT = $(addprefix $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.,max.calibre nom.calibre min.calibre)
ECO_EXTRACT_INPUTS = $(RTOH_RESULTS)/5_route_before_eco.odb $(RTOH_ROOT)/flow/eco_extract.tcl $(RCX_RULES_KIT) \
	$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ORFS_INPUTS)
ECO_SPEF = $(addprefix $(RTOH_RESULTS)/5_4_eco_,slow.spef typ.spef fast.spef)
ECO_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,5_route_before_eco.odb 5_route.sdc) \
	$(addprefix $(RTOH_ROOT)/flow/,eco.tcl route_args.tcl trunk_wires.tcl wire_misreads.tcl global_route_pre.tcl padding.tcl kit_room.tcl) \
	$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef),$(ECO_SPEF))
FINISH_INPUTS = $(COMMON_INPUTS) $(addprefix $(RTOH_RESULTS)/,5_route.odb 5_route.sdc) \
	$(PLATFORM_DIR)/fill.json $(PLATFORM_DIR)/rcx_patterns.rules
FINISH_OUTPUTS = $(addprefix $(RTOH_RESULTS)/,6_final.odb 6_final.sdc 6_final.def 6_final.v)
GDS_INPUTS = $(COMMON_INPUTS) $(RTOH_RESULTS)/6_final.def $(FILL_LYT) $(wildcard $(PLATFORM_DIR)/gds/*.gds) \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py

.PHONY: flow-views flow-synth flow-floorplan flow-global-place flow-place flow-ci flow-check flow-timing
.PHONY: flow-check-bad flow-clean stage-test flow-trunk-bad
.PHONY: flow-scan flow-check-chains-bad flow-cts flow-grt flow-route flow-route-first flow-route-antenna
.PHONY: flow-finish flow-eco
.PHONY: flow-clock flow-hold flow-clock-bad flow-hold-bad

$(SRAM_VIEWS) &: $(RTOH_ROOT)/flow/sram_views.py
	python3 $(RTOH_ROOT)/flow/sram_views.py --kit $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros --out $(RTOH_VIEWS)

flow-views: $(SRAM_VIEWS)

# The register check is shown failing on tests/cases/bad_synth first. ORFS writes the clock period for
# ABC only when the file is older than the SDC, so it is removed to follow flow/config.mk.
flow-synth: $(SRAM_VIEWS)
	$(STAGE) --name synth --inputs $(SYNTH_INPUTS) --outputs $(SYNTH_OUTPUTS) -- \
		sh -c "rm -f $(RTOH_RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth"
	python3 $(RTOH_ROOT)/flow/synth_stats.py $(FLOW_WORK)/reports/sky130hd/rtoh/base/synth_stat.txt \
		> $(FLOW_WORK)/synth_stats.txt
	cat $(FLOW_WORK)/synth_stats.txt
	! python3 $(RTOH_ROOT)/flow/synth_registers.py $(RTOH_ROOT)/tests/cases/bad_synth/rtoh.v \
		> $(FLOW_WORK)/synth_registers_bad.txt
	grep -q "^FAIL registers: 5 flops named u_descrambler" $(FLOW_WORK)/synth_registers_bad.txt
	python3 $(RTOH_ROOT)/flow/synth_registers.py $(RTOH_RESULTS)/1_2_yosys.v

flow-floorplan: flow-synth
	$(STAGE) --name floorplan --inputs $(FLOORPLAN_INPUTS) --outputs $(FLOORPLAN_OUTPUTS) -- $(ORFS) do-floorplan
	CHECK_DB=$(RTOH_RESULTS)/2_floorplan.odb $(call check_floorplan,$(FLOW_WORK)/check_floorplan_2.log)

flow-global-place: flow-floorplan
	$(STAGE) --name global_place --inputs $(GLOBAL_PLACE_INPUTS) --outputs $(GLOBAL_PLACE_OUTPUTS) -- \
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

flow-ci: flow-global-place
	CHECK_DB=$(RTOH_RESULTS)/3_3_place_gp.odb $(call check_floorplan,$(FLOW_WORK)/check_floorplan_3_3.log)

flow-place: flow-global-place
	$(STAGE) --name place --inputs $(PLACE_INPUTS) --outputs $(PLACE_OUTPUTS) -- \
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(RTOH_ROOT)/flow/flow.mk flow-check flow-timing

flow-check:
	CHECK_DB=$(RTOH_RESULTS)/3_place.odb CHECK_CHAINS_OUT=$(RTOH_SCAN_CHAINS) \
		$(call check_floorplan,$(FLOW_WORK)/check_floorplan.log)

# Chains for a placement made before the stitching hook: stitched, buffered and legalized again. It
# writes 3_place.odb outside the stamps, so the next flow-place places the block again.
SCAN_FROM ?= $(RTOH_ROOT)/build/flow/results/sky130hd/rtoh/base
flow-scan: $(SRAM_VIEWS)
	mkdir -p $(RTOH_RESULTS)
	cp $(SCAN_FROM)/3_place.odb $(RTOH_RESULTS)/3_4_place_resized.odb
	cp $(SCAN_FROM)/2_floorplan.sdc $(RTOH_RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc PRE_DETAIL_PLACE_TCL=$(RTOH_ROOT)/flow/scan_place.tcl
	$(MAKE) --no-print-directory -f $(RTOH_ROOT)/flow/flow.mk flow-check

flow-timing:
	TIMING_DB=$(RTOH_RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) \
		-log $(FLOW_WORK)/place_timing.txt $(RTOH_ROOT)/flow/report_timing.tcl

# Clock tree, routing and GDS, each stage from the database of the one before
# The tree's reports are printed here and judged by make signoff, so that a missed target does not stop
# the flow
flow-cts: $(SRAM_VIEWS)
	$(STAGE) --name cts --inputs $(CTS_INPUTS) --outputs $(CTS_OUTPUTS) -- $(ORFS) do-4_1_cts do-4_cts
	-$(MAKE) --no-print-directory -f $(RTOH_ROOT)/flow/flow.mk flow-clock CLOCK_DB=$(RTOH_RESULTS)/4_cts.odb
	-$(MAKE) --no-print-directory -f $(RTOH_ROOT)/flow/flow.mk flow-hold HOLD_DB=$(RTOH_RESULTS)/4_cts.odb

# The global route and its antenna hook write 5_1_grt_diodes.odb, and the slew repair after the diodes
# (flow/global_route_slew.tcl), in a session of its own, writes 5_1_grt.odb for the detailed route.
flow-grt: $(SRAM_VIEWS)
	$(STAGE) --name global_route --inputs $(GRT_INPUTS) --outputs $(GRT_OUTPUTS) -- \
		sh -c "$(ORFS) do-5_1_grt && mv $(RTOH_RESULTS)/5_1_grt.odb $(RTOH_RESULTS)/5_1_grt_diodes.odb"
	$(STAGE) --name global_route_slew --inputs $(GRT_SLEW_INPUTS) --outputs $(RTOH_RESULTS)/5_1_grt.odb -- \
		$(ORFS) run RUN_SCRIPT=$(RTOH_ROOT)/flow/global_route_slew.tcl RUN_LOG_NAME_STEM=5_1_grt_slew

# The first detailed route is saved as 5_2_route_first.odb before any antenna round, and the rounds
# (flow/route_antenna.tcl) are a stage of their own that starts from it, followed by the fill.
flow-route: flow-route-first flow-route-antenna

# The antenna rounds write 5_2_route.odb again, so the first route's stage owns only its copy.
flow-route-first: $(SRAM_VIEWS)
	$(STAGE) --name route_first --inputs $(ROUTE_FIRST_INPUTS) --outputs $(RTOH_RESULTS)/5_2_route_first.odb -- \
		sh -c "$(ORFS) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 && \
		cp -p $(RTOH_RESULTS)/5_2_route.odb $(RTOH_RESULTS)/5_2_route_first.odb"

flow-route-antenna: $(SRAM_VIEWS)
	$(STAGE) --name route_antenna --inputs $(ROUTE_ANTENNA_INPUTS) --outputs $(RTOH_RESULTS)/5_2_route.odb -- \
		$(ORFS) run RUN_SCRIPT=$(RTOH_ROOT)/flow/route_antenna.tcl RUN_LOG_NAME_STEM=5_2_route_antenna
	$(STAGE) --name fillcell --inputs $(FILLCELL_INPUTS) --outputs $(FILLCELL_OUTPUTS) -- \
		sh -c "$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
		mv $(RTOH_RESULTS)/5_route.odb $(RTOH_RESULTS)/5_route_before_eco.odb"

# The platform's layer map has no fill layers, so the GDS is streamed with a copy that puts each metal's
# fill on its kit layer (datatype 28).
FILL_LYT = $(FLOW_WORK)/objects/sky130hd_fill.lyt
$(FILL_LYT): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed "s|'met1.blockage : 68/10'|'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';&|" $< > $@
	grep -q "'met5.FILL : 59/28'" $@

flow-finish: $(SRAM_VIEWS) $(FILL_LYT)
	$(STAGE) --name finish --inputs $(FINISH_INPUTS) --outputs $(FINISH_OUTPUTS) -- $(ORFS) do-finish
	$(STAGE) --name gds --inputs $(GDS_INPUTS) --outputs $(RTOH_RESULTS)/6_final.gds -- \
		$(ORFS) do-gds KLAYOUT_TECH_FILE=$(FILL_LYT)
	CHECK_DB=$(RTOH_RESULTS)/6_final.odb CHECK_CHAINS_OUT=$(RTOH_SCAN_CHAINS) \
		$(call check_floorplan,$(FLOW_WORK)/check_floorplan_6.log)
	$(MAKE) --no-print-directory -f $(RTOH_ROOT)/flow/flow.mk flow-hold HOLD_DB=$(RTOH_RESULTS)/6_final.odb

# Timing ECO on the routed database, between the fill cells and the finish stages. The fill stage
# writes 5_route_before_eco.odb; the ECO extracts it in a session of its own (flow/eco_extract.tcl),
# repairs and routes again (flow/eco.tcl), and writes 5_route.odb for the finish stages.
# ECO_SPEF_DIR can name a sign-off run's parasitics folder, in place of the ECO's own extraction.
# On route10 the ECO routed clean and ended its antenna rounds with one net over the ratio, then stopped
# on the fill cells' padding check, which flow/eco.tcl now clears; it has not written a database through
# to the end yet, so it runs only with RTOH_POST_ROUTE_ECO=1, and otherwise the fill stage's database
# goes to the finish stages unchanged.
RTOH_POST_ROUTE_ECO ?= 0
ECO_SPEF_DIR ?=
flow-eco: $(SRAM_VIEWS)
ifeq ($(RTOH_POST_ROUTE_ECO),1)
	$(if $(ECO_SPEF_DIR),,$(STAGE) --name eco_extract --inputs $(ECO_EXTRACT_INPUTS) --outputs $(ECO_SPEF) -- \
		$(ORFS) run RUN_SCRIPT=$(RTOH_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract)
	$(STAGE) --name eco --inputs $(ECO_INPUTS) --outputs $(RTOH_RESULTS)/5_route.odb -- \
		$(ORFS) run RUN_SCRIPT=$(RTOH_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	grep "^rtoh eco:" $(FLOW_WORK)/reports/sky130hd/rtoh/base/eco.rpt
else
	$(STAGE) --name eco --inputs $(RTOH_RESULTS)/5_route_before_eco.odb --outputs $(RTOH_RESULTS)/5_route.odb -- \
		cp -p $(RTOH_RESULTS)/5_route_before_eco.odb $(RTOH_RESULTS)/5_route.odb
endif

# Line clock insertion and skew at the slow corner, and the hold buffers' share of the cell area
CLOCK_DB ?= $(RTOH_RESULTS)/4_cts.odb
CLOCK_PARASITICS ?= placement
CLOCK_SPEF ?=
HOLD_DB ?= $(RTOH_RESULTS)/6_final.odb
flow-clock:
	CLOCK_DB=$(CLOCK_DB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPEF=$(CLOCK_SPEF) openroad -exit -no_splash -threads $(NUM_CORES) \
		-log $(FLOW_WORK)/clock_report.log $(RTOH_ROOT)/scripts/clock_report.tcl

flow-hold:
	HOLD_DB=$(HOLD_DB) HOLD_BEFORE_DB=$(RTOH_RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) \
		-log $(FLOW_WORK)/hold_buffers.log $(RTOH_ROOT)/scripts/hold_buffers.tcl

# A placed database has no tree yet, so its line clock must fail
flow-clock-bad:
	! CLOCK_DB=$(RTOH_RESULTS)/3_place.odb openroad -exit -no_splash -threads $(NUM_CORES) \
		-log $(FLOW_WORK)/clock_report_bad.log $(RTOH_ROOT)/scripts/clock_report.tcl
	grep -q "^FAIL skew" $(FLOW_WORK)/clock_report_bad.log

flow-hold-bad:
	! HOLD_DEF=$(RTOH_ROOT)/tests/cases/bad_hold_buffers/rtoh.def openroad -exit -no_splash -threads 1 \
		-log $(FLOW_WORK)/hold_buffers_bad.log $(RTOH_ROOT)/scripts/hold_buffers.tcl
	grep -q "^hold buffers: 2 cells" $(FLOW_WORK)/hold_buffers_bad.log
	grep -q "^FAIL hold_buffers" $(FLOW_WORK)/hold_buffers_bad.log

# The trunk-wire guard of the antenna and ECO stages passes on a whole trunk net and fails on one that
# a stand-in route rewrote
flow-trunk-bad:
	TRUNK_DEF=$(RTOH_ROOT)/tests/cases/bad_trunk/rtoh.def openroad -exit -no_splash -threads 1 \
		-log $(FLOW_WORK)/trunk_wires_good.log $(RTOH_ROOT)/scripts/trunk_wires_case.tcl
	grep -q "^PASS trunk wires" $(FLOW_WORK)/trunk_wires_good.log
	! TRUNK_DEF=$(RTOH_ROOT)/tests/cases/bad_trunk/rtoh.def TRUNK_ROUTE=$(RTOH_ROOT)/tests/cases/bad_trunk/route.tcl \
		openroad -exit -no_splash -threads 1 -log $(FLOW_WORK)/trunk_wires_bad.log $(RTOH_ROOT)/scripts/trunk_wires_case.tcl
	grep -q "^FAIL rtoh trunk wires: the route changed 1 trunk nets: line_clk_spine_0" $(FLOW_WORK)/trunk_wires_bad.log

# The bad case must fail, and for the expected reason
flow-check-bad:
	! CHECK_DEF=$(RTOH_ROOT)/tests/cases/bad_floorplan/rtoh.def $(call check_floorplan,$(FLOW_WORK)/check_floorplan_bad.log)
	grep -q "FAIL orientation" $(FLOW_WORK)/check_floorplan_bad.log
	grep -q "^FAIL layers: 1 signal nets have wires above met4" $(FLOW_WORK)/check_floorplan_bad.log

flow-check-chains-bad:
	! CHECK_DEF=$(RTOH_ROOT)/tests/cases/bad_chains/rtoh.def $(call check_floorplan,$(FLOW_WORK)/check_chains_bad.log)
	grep -q "FAIL chains: chain 0: clocks {ctrl_clk line_clk}, expected line_clk; ends on synchronizer first stage" \
		$(FLOW_WORK)/check_chains_bad.log

stage-test:
	$(RTOH_ROOT)/flow/stage_test.sh

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(RTOH_VIEWS) \
		$(FLOW_WORK)/stamps
