# ORFS settings for the flat rtoh block on sky130hd

# Design
export PLATFORM = sky130hd
export DESIGN_NAME = rtoh
export DESIGN_NICKNAME = rtoh
export VERILOG_FILES ?= $(sort $(wildcard $(RTOH_ROOT)/rtl/*.v))
export SDC_FILE = $(RTOH_ROOT)/constraints/rtoh_flow.sdc
export NUM_CORES ?= 8

# SRAM views
# Run-time copies from flow/sram_views.py: the Liberty lacks the 0.04 ns pin slew limit and the LEF has
# gate areas for antenna repair. The SRAM has only a typical view, so both corners read it.
export SRAM_LEF = $(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export SRAM_LIB = $(RTOH_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# Corners
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# Synthesis
# The sign-off tool's closing notes give these for sky130hd at this size: ABC's area script (which maps
# for delay), no adder map and no ABC pass inside synth. They cost some area for a faster netlist.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12860
export SYNTH_HIERARCHICAL = 0

# Floorplan
# flow/core_size.py sized the core from the first synthesis of the full RTL (538,000 um2 of cells and
# 13,707 flops): with 6.3 um2 more for each scan flop, taps at 1.7% of the rows and the SRAMs'
# 2.85 mm2, the cells, taps and SRAMs fill 44% of a 3,240 x 2,494 um core at an aspect of 1.3.
# The die adds a 10-um ring for the pins.
export DIE_AREA ?= 0 0 3260.02 2516.00
export CORE_AREA ?= 10.12 10.88 3249.90 2505.12
export FOOTPRINT_TCL = $(RTOH_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(RTOH_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(RTOH_ROOT)/flow/pdn.tcl
export PLATFORM_TCL = $(RTOH_ROOT)/flow/strict_sdc.tcl
export POST_FLOORPLAN_TCL = $(RTOH_ROOT)/flow/post_floorplan.tcl
export POST_PDN_TCL = $(RTOH_ROOT)/flow/post_pdn.tcl
export MACRO_HALO = 10.0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
# The standard cells fill about a fifth of the area between the SRAM rows. At 0.60 and 0.45 the
# placer packed the data path into the middle band and global routing overflowed there, so the cells
# are spread over the whole band.
export PLACE_DENSITY = 0.20
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement runs repair_design inside the placer, and its first pass at 59,000 cells was
# still running after four minutes, against 2.7 minutes for the whole placement without it. Repair
# follows in the resize step instead, which keeps the CI path within its budget.
export GPL_TIMING_DRIVEN ?= 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# Wire model
# The estimates that placement repair, the clock tree and timing repair work on take the platform's RC
# settings with the capacitance scaled by 1.25, which is what sign-off's extraction of route-1 carried
# against the placement estimate (runs, second pass record). Unscaled, setup read +0.20 ns after the
# tree and -1.06 ns at sign-off.
export LAYER_PARASITICS_FILE = $(RTOH_ROOT)/flow/set_rc.tcl
export RTOH_WIRE_CAP_SCALE ?= 1.25

export PRE_GLOBAL_PLACE_TCL = $(RTOH_ROOT)/flow/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(RTOH_ROOT)/flow/padding.tcl
export SKIP_REPORT_METRICS ?= 1

# SRAM read registers and scan
# Right after global placement the read-data registers move beside their SRAM's dout1 pins, and the
# chains are then stitched by location. The placement without IOs is skipped, since the floorplan
# places every pin, so the cells have no positions before then.
export POST_GLOBAL_PLACE_TCL = $(RTOH_ROOT)/flow/global_place_post.tcl

# Clock tree
# SDC_FILE is unset after the floorplan, so the hooks read the constraints again through RTOH_SDC.
export RTOH_SDC = $(RTOH_ROOT)/constraints/rtoh_flow.sdc
export PRE_CTS_TCL = $(RTOH_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(RTOH_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# flow/clock_trunk.tcl builds the whole line-clock tree in the PRE_CTS hook and lists only the ctrl_clk
# net under -clk_nets, so the builder makes ctrl_clk's small tree alone. With 0 the stock builder does
# both trees.
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -apply_ndr none
export RTOH_CLOCK_TRUNK ?= 1
# Margins for the routes and the extraction that follow. On route6b, sign-off's figures after the
# route read setup -0.153 ns at ss (SRAM 0's read address) and hold -0.024 ns at ff (scan hops), each
# against repairs at 0.05 and 0.1 ns on global-route parasitics (runs, sixth pass record). The margins
# now cover those losses and leave the post-route ECO room for the kit update's wire capacitance.
export SETUP_SLACK_MARGIN = 0.25
export HOLD_SLACK_MARGIN = 0.2
# Slew and capacitance margins stay at the platform's. On route6b, 410 of sign-off's 577 slew pins were
# antenna diodes that the global-route hook adds after the repair, and the post-route ECO repairs slew
# on extracted wires. A 50% slew margin for every repair_design was tried, and the placement's repair
# had added 33,128 buffers (+15.6% area) by net 58,000 of 65,197, so it was stopped.

# Routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(RTOH_ROOT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(RTOH_ROOT)/flow/global_route_post.tcl
export SKIP_INCREMENTAL_REPAIR ?= 0
# Detailed routing is bounded so that a route that does not converge still ends with its markers listed
export DETAILED_ROUTE_END_ITERATION = 30
# Route6b's two rounds left 2 nets over the ratio. The rounds stop as soon as none is left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export USE_FILL = 1

# Final report
# The flow's own drop analysis stops with PSM-0069. It reports the SRAMs' vccd1 rings and the met5
# straps over SRAMs 8 and 9 as unconnected, although the grid's met4-met5 vias sit on the rings. The
# report is skipped here, and the grid and the drop are left to signoff's grid and ir checks.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
