# Simulation checks outside signoff
#
#   make xsim              four-state reset simulation of the RTL in Icarus
#   make xsim-bad          the same on a copy with one reset taken out, which must fail
#   make bench-w320        the testbench's runs on rtoh built with B2_CHECK_WIDTH = 320, in Verilator
#   make bench-w320-bad    the same on a copy with SRAM 9's second result byte taken from the wrong
#                          slice, which must fail
#   make scan-shift        shift through all ten chains of the stitched netlist in Verilator
#   make scan-shift-bad    the same on broken copies of the netlist, which must fail
#
# scan-shift reads the latest stitched database in build/flow and build/flow/scan_chains.txt. Another
# database or list can be given with SCAN_DB=FILE and SCAN_CHAINS=FILE.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XSIM_WORK = $(CHECKS_ROOT)/build/xsim
SCAN_WORK = $(CHECKS_ROOT)/build/scan
SCAN_ARGS = $(if $(SCAN_DB),--db $(SCAN_DB)) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

.PHONY: xsim xsim-bad bench-w320 bench-w320-bad scan-shift scan-shift-bad

xsim:
	$(CHECKS_ROOT)/scripts/reset_xsim.sh

# The bad copy must fail, and on the output whose reset was removed
xsim-bad:
	mkdir -p $(XSIM_WORK)
	! $(CHECKS_ROOT)/scripts/reset_xsim.sh --bad > $(XSIM_WORK)/bad.log 2>&1
	grep -q "north_ais_l unknown" $(XSIM_WORK)/bad.log
	grep "^XSIM FAIL" $(XSIM_WORK)/bad.log

bench-w320:
	$(CHECKS_ROOT)/scripts/bench_w320.sh

# The bad copy must fail, with the B2 check's results wrong at the ports
BENCH_W320_WORK = $(CHECKS_ROOT)/build/bench_w320
bench-w320-bad:
	mkdir -p $(BENCH_W320_WORK)
	! $(CHECKS_ROOT)/scripts/bench_w320.sh --bad > $(BENCH_W320_WORK)/bad.log 2>&1
	grep -q "^FAIL .*: north_rei valid/count 1/[0-9]*, expected 1/[0-9]*$$" $(BENCH_W320_WORK)/bad.log
	grep "^W320 FAIL [1-9][0-9]* of [0-9]* runs$$" $(BENCH_W320_WORK)/bad.log

scan-shift:
	$(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_ARGS)

# A cut chain must fail in the trace and in the simulation, a reordered one against the chain list,
# and a reset bypass without scan_mode in the simulation alone
scan-shift-bad:
	mkdir -p $(SCAN_WORK)
	! $(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_ARGS) --bad cut > $(SCAN_WORK)/bad_cut.log 2>&1
	grep -q "^SCAN ERROR chain 4: stops at flop 699" $(SCAN_WORK)/bad_cut.log
	grep -Eq "^SCAN chain 4 length [0-9]+ measured -1 compared [0-9]+ mismatches [1-9]" $(SCAN_WORK)/bad_cut.log
	! $(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_ARGS) --bad swap > $(SCAN_WORK)/bad_swap.log 2>&1
	grep -q "^SCAN ERROR chain 2: position 100 is" $(SCAN_WORK)/bad_swap.log
	! $(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_ARGS) --bad bypass > $(SCAN_WORK)/bad_bypass.log 2>&1
	! grep -q "^SCAN ERROR" $(SCAN_WORK)/bad_bypass.log
	grep -Eq "^SCAN chain 9 length [0-9]+ measured -1 compared [0-9]+ mismatches [1-9]" $(SCAN_WORK)/bad_bypass.log
	grep -h "^SCAN ERROR\|^SCAN FAIL" $(SCAN_WORK)/bad_cut.log $(SCAN_WORK)/bad_swap.log $(SCAN_WORK)/bad_bypass.log
