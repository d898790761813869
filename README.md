# RTOH: receive section and line overhead terminator

RTOH is the receive section and line overhead terminator of one STS-768/STM-256 framer. It takes one 512-bit word per 77.76 MHz line clock from the frame aligner, turns it by the aligner's byte phase, descrambles it and hands it to the pointer processor five cycles later (39.81 Gb/s). On the way it checks B1 and B2, sends the B2 error count north as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software. It is built flat on sky130hd as one level, `rtoh`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed rtoh](runs/layout.png)

| Target | Required | Measured | Source |
|---|---|---|---|
| Line clock | 12.860 ns at ss_100C_1v60, OCV 5%; hold at ff too | **missed** on the recorded sign-off (route-1): setup -1.06 ns at ss (43 endpoints, the B2 result select), hold -0.079 ns at ff (64 scan hops). route5, with the calibrated wire model: +0.019 / +0.100 ns after repair at global route (flow estimate, not signed off) | `signoff` on route-1; run route5 |
| Latency, bus in to bus out | at most 6 cycles, fixed | 5 cycles for every phase | bench `test=workload`, `test=phases` |
| Throughput | at least 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| Cells | about 36,000 (estimate); ceiling 72,000 | 58,319 at synthesis (B2 check width 256) | run synth-256 |
| Starting utilization | 44% | 44.05% (core 3,239.8 x 2,494.2 um) | run n20 |
| Bench, coverage | 90% of lines and branches | 100% lines, 99.2% branches | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 (six survivors explained in the verification document) | `signoff --only mutants` at 31bf035 |
| Line-clock insertion and skew | at most 3.5 ns and 0.6 ns | route-1, routed, with sign-off's extraction: insertion **4.11 ns**, skew **0.77 ns (both missed)**. route5, with the flow's wire model: **3.815 ns** and 0.457 ns after the tree, **3.762 ns** and 0.533 ns on global-route parasitics; not yet measured routed | `make flow-clock` on route-1; its estimate modes on route5 |
| Hold buffers | under 8% of cell area | 0.74% after the tree (806 cells) | `make flow-hold` on route5 |
| Routing | no overflow, no DRC | route-1 (recorded sign-off): detailed routing stopped after 4 iterations with **21,693 violations**, 591 antenna nets, 4,064 drc markers. route5: global route without overflow, first detailed route **0 violations** after 28 iterations, then 520 antenna violations and 899 diodes; the second route had 2,047 violations after 8 iterations and was still running when this pass ended, so route5 has no GDS | runs route-1, route5 |
| Static IR drop | at most 3% per rail | **not counted** on route-1: 57 clock-tree cells without supply connections, and the SRAM rings cut off from the grid. On route-2's globally routed database both supplies are one piece with every SRAM pin, and every clock-tree cell has its supplies | `signoff` on route-1 and `--only grid,macros` on route-2 |
| Scan chains | at most 2,000 flops a chain | 9 chains of 1,511 to 1,515 on line_clk, 1 of 71 on ctrl_clk | run n20, `make scan-shift` |
| Kit update by ECO | no banned cell, 90% unmoved, all targets | not started; room is reserved beside every banned master | |

Figures come from commit f79b716 with `PLACE_DENSITY=0.20`, and for route-1 `DETAILED_ROUTE_END_ITERATION=3` and `SKIP_ANTENNA_REPAIR_POST_DRT=1` on the command line (runs n20 and route-1), and from commit 9e88993 for route5, the whole flow from synthesis with the committed settings. The RTL is frozen at 52f2a32. The run records are in `runs/`.

The specification (RTOH plan), the interface (RTOH interface), the hand-off views (RTOH hand-off views), the design review and the verification plan are in `doc/`.

## Status

The design is **not signed off**. The RTL is frozen at 52f2a32, and the die (3,260.02 x 2,516.00 um, 8,202,210 um2) and core (3,239.78 x 2,494.24 um from (10.12, 10.88), 8,080,789 um2) are fixed with it (the plan, section Floorplan).

A routed, filled GDS exists (run route-1), and the whole `signoff run` was made on it in both modes and recorded in `runs/signoff.csv` (runs, sign-off record). Its verdict is SIGNOFF OPEN: 20 checks pass, among them every check of function and logic (bench, coverage, mutants, gatesim on both netlists, size, equiv, rtl, structure, crossings) and the constraint checks; nine are open, each with its figure and cause in `signoff/pending`. Detailed routing was stopped after four iterations to leave time for sign-off, with 21,693 router violations, 591 antenna nets and 4,064 drc markers. Every SRAM's supply ring is cut off from the core grid, because the SRAM macro grid's met5 straps stood apart from the core's, and 57 spine cells of the clock tree have no supply connection, so LVS finds VDD and VSS each in 11 pieces and the drop was not counted. Routed timing misses setup by 1.06 ns through the B2 accumulator's 24-to-1 result select, hold by 0.079 ns on scan hops, and removal in shift by 0.51 ns at the reset synchronisers. The line reset tree gives 2.75 ns of slew. With sign-off's extraction the line clock's insertion is 4.11 ns and its skew 0.77 ns, both over their bars.

Since that run the flow has changed (runs, second to fourth pass records): the SRAM grid only drops vias from the core's met5 straps onto each ring, the clock tree's cells get their supply ties, the line reset tree has smaller tiles, the flow times reset removal, every repair uses a wire model scaled to sign-off's extraction (`flow/set_rc.tcl`), the clock gates stand along the whole spine with their buffers spread toward their leaves, and the flow repairs timing and antennas after global routing. Route5 is that flow from synthesis at 9e88993, on an empty build folder: after the tree, setup 0.00 ns and hold +0.10 ns with 806 hold buffers (0.74% of the cell area), line-clock insertion 3.815 ns (over the bar) and skew 0.457 ns with the flow's wire model on placement parasitics (the clock report read 3.450 and 0.397 ns before it was given that model); global route without overflow, and after its repair setup +0.019 ns and hold +0.100 ns; the first detailed route ended after 28 iterations with no violation, in 2 h 53 min on 14 threads. The router's antenna check then found 520 violations, where the check after global routing had left one net; its repair inserted 899 diodes and the router started again. That route had 2,047 violations after eight iterations and was still running when this pass ended; the flow's stock step writes nothing until its last antenna round, so route5 has no routed database or GDS. The flow now saves the first route before the antenna rounds, which run as a stage of their own. So the whole sign-off run of record is still route-1's, and the items of `signoff/pending` still carry its figures. Still open after that: the routed line-clock insertion and skew, sign-off's slack on extracted parasitics, the ECO round on the routed database, and the kit update by ECO, which has not been started.

The block is flat, so its own timing is the flat timing.

## Running

The test command, which CI runs, is `make ci`. It runs `signoff` on the lock, the design description, the testbench and the mutants, then the flow through global placement with its build checks, `signoff run --early` on the placed database, and the floorplan check (which is first shown failing on a bad floorplan). Other targets: `make bench`, `make mutants`, `make place` (synthesis to detailed placement, with the slack report), `make flow` (synthesis to the filled GDS), `make signoff` (the flow, the whole `signoff` run and the project's own checks, each first shown failing on a bad input), `make handoff` (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC for each mode, checked against the RTL's ports), `make xsim` and `make scan-shift` (the project's own simulations), and the stages in `flow/flow.mk` (`flow-cts`, `flow-grt`, `flow-route`, `flow-finish`, `flow-eco`).

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog and KLayout, and the sky130A PDK in `$PDK_ROOT`. `build/` holds everything that is built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `rtoh` |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`rtoh_func.sdc`, `rtoh_shift.sdc`) and for the flow, split by clock and interface |
| `flow/` | ORFS configuration, floorplan, grid and placement hooks, `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configuration and the locked limits |
| `runs/` | run table and records |
| `tests/cases/` | inputs the project writes for its checks |
