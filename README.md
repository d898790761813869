# RTOH: receive section and line overhead terminator

RTOH is the receive section and line overhead terminator of one STS-768/STM-256 framer. It takes one 512-bit word per 77.76 MHz line clock from the frame aligner, turns it by the aligner's byte phase, descrambles it and hands it to the pointer processor five cycles later (39.81 Gb/s). On the way it checks B1 and B2, sends the B2 error count north as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software. It is built flat on sky130hd as one level, `rtoh`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed rtoh (route15, frozen, after three antenna rounds and fill)](runs/layout.png)

Release 1.0 is the commit that carries this README (tag `rtoh-1.0`). Its figures come from two sign-off runs on this machine, each named below: the frozen design, route15 (`make signoff-frozen NUM_CORES=6` at 828bb32, on the flow of 667fdee from synthesis; runs, twelfth and thirteenth pass records), and the design after the kit update, eco18 (`make kit-eco NUM_CORES=8` at 828bb32 on route15's database, then `make signoff-eco NUM_CORES=6` with the pending list of ebd3306; runs, thirteenth pass record).

| Target | Required | Frozen (route15) | After the kit update (eco18) | Source |
|---|---|---|---|---|
| Line clock | 12.860 ns at ss_100C_1v60, OCV 5%; hold at ff too | met in both modes at every corner: setup +0.205 ns in func at ss (`u_capture.read_address[9]` to `u_regs.u_line.read_data[23]`), hold +0.077 ns at ff | met in both modes at every corner on the update's extraction: setup +0.134 ns in func at ss (`u_b2_check.compare_select[1]` to `u_b2_check.chunk_count[190]`), hold +0.055 ns at ff | sign-off, slack |
| Latency, bus in to bus out | at most 6 cycles, fixed | 5 cycles for every phase | same RTL, 5 cycles | bench `test=workload`, `test=phases` |
| Throughput | at least 39.81 Gb/s | 39.813 Gb/s | 39.813 Gb/s | bench `test=workload` |
| Cells | about 36,000 (estimate); ceiling 72,000 | 59,462 in the synthesized netlist, 101,581 placed | 101,674 placed | sign-off, size and placement |
| Starting utilization | 44% | 44.08% (core 3,239.8 x 2,494.2 um) | outline held; 50.91% placed against 50.09% frozen | floorplan check, `make eco-checks` |
| Bench, coverage | 90% of lines and branches | 100% lines, 99.2% branches | the same | sign-off, coverage |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 | the same | sign-off, mutants |
| Line-clock insertion and skew | at most 3.5 ns and 0.6 ns | **3.594 ns** and **0.612 ns** at ss on sign-off's extraction; missed in three attempts | **3.808 ns** and **0.654 ns** on the update's extraction | `make flow-clock`, `make eco-checks` |
| Hold buffers | under 8% of cell area | 6.39% | 6.78% (6,917 of 6,928 in place of delay cells) | `make flow-hold`, `make eco-checks` |
| Routing | no overflow, no DRC, no antenna | clean, LVS clean | clean, LVS clean | sign-off, routing, antenna, drc, lvs |
| Static IR drop | at most 3% per rail | 0.59% (10.7 mV) | 0.62% (11.2 mV) | sign-off, ir |
| Slew, capacitance | Liberty and SDC limits | no pin over | no pin over | sign-off, electrical |
| Power | none stated | 287.5 mW (143.1 mW in the SRAMs) | 301.1 mW | sign-off, power |
| Kit update | no banned cell, 90% of the rest unmoved, the frozen design's targets | | 14,282 cells swapped, no banned cell left, 99.78% of 87,309 compared cells unmoved, logic, pins, pin order and outline held | `make kit-eco`, sign-off frozen and goals, `make eco-checks` |

The specification (RTOH plan), the interface (RTOH interface), the hand-off views (RTOH hand-off views), the integration notes (RTOH integration notes), the design review and the verification plan are in `doc/`.

## Status

Release 1.0. Both sign-off runs pass: **SIGNOFF PASS rtoh** (29 checks) on route15 and **SIGNOFF PASS rtoh_eco** (30 checks) on eco18, both recorded in `runs/signoff.csv`, and `make handoff` builds the views of both designs (GDS, LEF, netlists, Liberty and SPEF at three corners, SDC for both modes), each set passing its check, 12 of 12 files. The design is **not signed off as a whole**, because one target of the specification that the project's own clock check measures stays open:

- **Line-clock insertion and skew** (`signoff/pending`: `clock_insertion`, `clock_skew`): 3.594 ns and 0.612 ns on route15 against 3.5 and 0.6 ns, and 3.808 and 0.654 ns after the kit update. Three attempts missed it (route5's tree, the tree sized on the unscaled clock-wire model, and two ways of driving the clock gates' leaves); the latest sinks sit on a tap branch and a gate branch, delayed past the far end by 1.3 to 1.5 ns from the express chain to the leaf inputs against a budget of 0.9 ns.

Of the project's own checks, the bench at a B2 check width of 320 (`make bench-w320`, nine of nine runs), the floorplan, chain, reset-simulation, scan-shift, hold-buffer, banned-cell, unmoved-share and utilization checks pass, each after being shown failing on its bad input; the clock check fails as above.

The kit update closed in this release. Its ECO on route15 had missed setup by 0.161 ns on the register read-back paths and had 8 pins over the slew limit (eco15). The ECO now makes three repairs of its own (`flow/kit_eco_fixes.tcl`; runs, thirteenth pass record): slew pins that only the extraction sees (write-data nets around the south SRAMs, which the resizer's estimate reads at a third of their slew) are split at their longest wire segment; weak drivers of nets that the ECO routes again get twice the drive; and the read-back paths' capture registers, which launch only into `ctrl_clk`, whose bound ignores clock latency, get their clock about 0.43 ns later through a `clkbuf_2` and a `clkbuf_4`. More setup repair was tried in place of the clock (eco17) and left -1.735 ns, because the enlarged cells in that dense logic came back from the incremental route with detours.

Known weaknesses, each in the records: the run of record came from `make signoff-frozen`, `make kit-eco` and `make signoff-eco` one after another, not from one `make signoff` from a clean checkout, and a comment in `flow/kit_update_eco.tcl` changed after eco18, so the next `make signoff` runs the ECO stage again; the kit update's met1 room is not placed again after the frozen flow's slew stage (three router markers against it on route15, removed with the room); the clock-pin slew at tt after the ECO is 139 ps on a read-back register, 11 ps from the limit; the SRAM views have typical timing only, so every figure that rests on them is an estimate; and at a B2 check width of 320, which this build does not select, the bench runs on the RTL alone, with no coverage or mutant measure (RTOH verification, sections B2 check width 320 and What is not checked).

Route15 is the first run of the current flow that routed clean with every repair in it: synthesis's buffer trees are built again by place after global placement (`flow/tree_rebuild.tcl`), the two stages of each synchronizer are joined by a dont_touch net, and the slew stage after the global route's diodes repairs at a 25% margin and then repairs setup and hold (runs, twelfth pass record).

A whole flow from synthesis to the GDS took 89 minutes of stage time on this machine (synthesis to placement with 12 threads, the rest with 8); the frozen sign-off run 45 minutes with six jobs, the kit update's ECO 38 minutes with eight threads, its sign-off run 50 minutes with six jobs (runs, twelfth and thirteenth pass records). Flow stages restart by the content of their inputs.

The RTL was frozen at 52f2a32, with the die (3,260.02 x 2,516.00 um, 8,202,210 um2) and core (3,239.78 x 2,494.24 um) fixed with it. The plan (section Floorplan) lists the RTL changes that followed, each with a report as its reason. The bench, coverage and mutants pass unchanged.

The block is flat, so its own timing is the flat timing.

## Running

The test command, which CI runs, is `make ci`. It runs `signoff` on the lock, the design description, the testbench, coverage and the mutants, then the testbench on `rtoh` built with `B2_CHECK_WIDTH` = 320, which the sign-off bench does not build (`make bench-w320`, first shown failing on a copy with one result byte taken from the wrong slice, `make bench-w320-bad`), then the flow through global placement with its build checks (among them the count of registers that synthesis must keep apart), `signoff run --early` on the placed database, and the floorplan check (which is first shown failing on a bad floorplan). Other targets: `make bench`, `make mutants`, `make place` (synthesis to detailed placement, with the slack report), `make flow` (synthesis to the filled GDS), `make signoff` (the flow, the whole `signoff` run and the project's own checks, each first shown failing on a bad input, which `make signoff-frozen` runs alone, then `make kit-eco` and `make signoff-eco` on its database), `make handoff` (GDS, LEF, Liberty and SPEF for each corner, netlists and SDC for each mode, of the frozen block and of the block after the kit update, each set checked against the RTL's ports and listed in a manifest), `make kit-update` (the kit update's banned masters, replacements, layer RC and scaled extraction rules in `build/kit_update`, written from the installed kit), `make kit-eco` (the kit update applied by ECO to the frozen database, into the `eco` variant: swaps, repair, incremental route, fill and GDS, with slack before and after from the update's extraction), `make eco-checks` (the kit update's results on the ECO database: no banned cell, the unmoved share, the line clock, hold buffers and the floorplan, each first shown failing on a bad input), `make signoff-eco` (the whole `signoff` run of `signoff/rtoh_eco.toml`, then `make eco-checks`), `make xsim` and `make scan-shift` (the project's own simulations), `make power-sources` (the supply feed points in `signoff/rtoh.toml` and `signoff/rtoh_eco.toml`, from the floorplan), and the stages in `flow/flow.mk` (`flow-cts`, `flow-grt`, `flow-route`, `flow-finish`, `flow-eco`).

Every flow stage from synthesis to the GDS runs again only when the content of its inputs, its command or a setting on make's command line changed, so `make signoff NUM_CORES=N` restarts from the stage databases in `build/flow` even after a new checkout has reset every file date. Each stage's stamp, with the hashes of its inputs and outputs, is in `build/flow/stamps`, and `make stage-test` (part of `make ci`) checks the restart on a dummy stage. `make ci` also shows the antenna stage's guard on the line clock's trunk wires failing on a rewritten net (`flow-trunk-bad`). It also shows the kit update's views script stopping on extraction rules without met5, and its layer RC check failing on a met5 raised by 15% in place of 10% (`kit-update-bad`, `tests/cases/bad_kit_update`), and the ECO's search for wires that the detailed router would misread finding the one such wire among four (`wire-misreads-bad`).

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
