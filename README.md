# RTOH: receive section and line overhead terminator

RTOH is the receive section and line overhead terminator of one STS-768/STM-256 framer. It takes one 512-bit word per 77.76 MHz line clock from the frame aligner, turns it by the aligner's byte phase, descrambles it and hands it to the pointer processor five cycles later (39.81 Gb/s). On the way it checks B1 and B2, sends the B2 error count north as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software. It is built flat on sky130hd as one level, `rtoh`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed rtoh (route15, after three antenna rounds and fill)](runs/layout.png)

Figures are from the whole sign-off run of route15 (`make signoff-frozen NUM_CORES=6` at c09ebd9, on the flow from synthesis of 667fdee; runs, twelfth pass record) unless the source says otherwise. The kit update's figures are from `make kit-eco` and `signoff run signoff/rtoh_eco.toml` on route15's database at c09ebd9.

| Target | Required | Measured | Source |
|---|---|---|---|
| Line clock | 12.860 ns at ss_100C_1v60, OCV 5%; hold at ff too | met in both modes at every corner: smallest setup slack +0.205 ns in func at ss (`u_capture.read_address[9]` to `u_regs.u_line.read_data[23]`), smallest hold slack +0.077 ns at ff, removal and recovery met | sign-off, slack |
| Latency, bus in to bus out | at most 6 cycles, fixed | 5 cycles for every phase | bench `test=workload`, `test=phases` |
| Throughput | at least 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| Cells | about 36,000 (estimate); ceiling 72,000 | 59,462 in the synthesized netlist (B2 check width 256), 101,581 placed cells in sign-off's count | sign-off, size and placement |
| Starting utilization | 44% | 44.08% (core 3,239.8 x 2,494.2 um) | floorplan check |
| Bench, coverage | 90% of lines and branches | 100% lines, 99.2% branches | sign-off, coverage |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 (survivors explained in the verification document) | sign-off, mutants |
| Line-clock insertion and skew | at most 3.5 ns and 0.6 ns | **3.594 ns** and **0.612 ns** at ss on sign-off's extraction (route10: 3.835 and 0.755 ns). Missed in three attempts, with the near branches delayed past the far end as the cause | `make flow-clock` with sign-off's SPEF |
| Hold buffers | under 8% of cell area | 6.39% (6,922 cells) | `make flow-hold` at the end of the flow |
| Routing | no overflow, no DRC, no antenna | no overflow, no antenna net (three antenna rounds), no DRC marker, LVS clean, every net with whole parasitics | sign-off, routing, antenna, drc, lvs, parasitics |
| Static IR drop | at most 3% per rail | 0.59% (10.7 mV), fed at the 366 strap ends | sign-off, ir |
| Slew, capacitance | Liberty and SDC limits | no pin over | sign-off, electrical |
| Power | none stated | 287.5 mW (143.1 mW in the SRAMs) | sign-off, power |
| Kit update by ECO | no banned cell, 90% unmoved, all targets | 14,282 cells swapped, 154,005 of the rest unchanged, no banned cell left; **setup -0.161 ns** at ss on the update's extraction (10 endpoints, the register read-back paths) and **8 pins over the slew limit** (worst 0.808 ns); hold met | `make kit-eco`, sign-off of `signoff/rtoh_eco.toml`, `make eco-checks` |

The specification (RTOH plan), the interface (RTOH interface), the hand-off views (RTOH hand-off views), the integration notes (RTOH integration notes), the design review and the verification plan are in `doc/`.

## Status

The design is **not signed off** as a whole: the sign-off command passes, but the line clock's insertion and skew, which the project's own clock check measures, miss their limits. `signoff run signoff/rtoh.toml --record` on route15 gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), from `make signoff-frozen NUM_CORES=6` at c09ebd9 on the flow of 667fdee from synthesis, with `runs/signoff.csv` recorded. Of the project's own checks, the floorplan, chain, reset-simulation, scan-shift and hold-buffer checks pass; the line clock's insertion (3.594 ns) and skew (0.612 ns) miss their limits on sign-off's extraction and stay in `signoff/pending`. The run came from `make signoff-frozen`, then `make kit-eco` and `make signoff-eco` one after the other, not from one `make signoff`. No release is named: release 1.0 waits for the kit update's design to meet its targets.

Route15 is the first run of the current flow that routed clean with every repair in it. Three changes made it (runs, twelfth pass record):

- Synthesis's buffer trees are built again by place after global placement (`flow/tree_rebuild.tcl`): 146 trees, 3,470 buffers out and 3,580 in. Synthesis groups a tree's loads by logic, so the placer had pulled 345 of its leaves into one block left of the centre, which the placement repair then filled to 90-97%; route12 and route13 stalled there. After the rebuild no 20 um bin is above 70% after placement, and the first detailed route of route14 converged in 23 minutes (route10's took 66).
- The two stages of each synchronizer are joined by a dont_touch net, with any other load behind a buffer of its own, because the hold repair after the tree had put a delay cell between the stages of two synchronizers on route14.
- The slew stage after the global route's diodes repairs at a 25% margin (15% left 4 pins over on route14's sign-off) and then repairs setup and hold. This closed the electrical class, which had 579 slew pins and one SRAM output over its limit on route10.

The route's last three markers lay between a wire and the kit update's met1 room, where the slew stage had resized and moved the banned cell the room was made for. The room is removed at the end of the antenna stage, so the frozen database carries none, and sign-off's routing and DRC checks pass; the room is not yet placed again after the slew stage.

The line clock's insertion has missed its limit in three attempts (route5's tree, the tree sized on the unscaled clock-wire model, and two ways of driving the clock gates' leaves). It is now 0.094 ns over and its skew 0.012 ns over, with the latest sinks on a tap branch (3.594 ns) and a gate branch (3.590 ns).

The kit update by ECO now routes: on route15's database it swapped 14,282 cells (6,556 `xor2_1`, 682 `xnor2_1`, 127 `mux2i_1` and the hold repair's 6,917 `dlygate4sd3_1`), left 154,005 cells unchanged, and its detailed route converged in 22.7 minutes with two antenna rounds. Its sign-off run (`make signoff-eco` at c09ebd9) gave SIGNOFF FAIL rtoh_eco, 28 checks passing (frozen logic, pins and outline, routing, antenna, DRC, LVS, IR and the unmoved-share goal among them): it misses setup by 0.161 ns at ss on the register read-back paths (from `u_capture.read_address[9]` into `u_regs.u_line.read_data[*]`) and has 8 pins over the slew limit, both now on the pending list, and its figures were not recorded, which `make signoff-eco` now does; the project's ECO checks find no banned cell, 99.96% of the compared cells unmoved, hold buffers at 6.79% counting the 6,917 that replace delay cells, and the line clock at 3.811 ns insertion and 0.658 ns skew, over its limits as in the frozen design. The cause is the frozen margin on those paths: the update's wire capacitance costs them about 0.45 ns, the frozen design keeps 0.205 ns, and the ECO's setup repair, which may not remove frozen buffers, stops at -0.184 ns on its estimate. On route14 (+0.014 ns frozen) the same ECO ended at -0.814 ns. Those read-back paths need more margin in the frozen design. The hand-off views of both designs (GDS, LEF, netlists, Liberty and SPEF at three corners, SDC for both modes) were built by `make handoff` and pass their check, 12 of 12 files each.

A whole flow from synthesis to the GDS took 89 minutes of stage time on this machine (synthesis to placement with 12 threads, the rest with 8), 33 minutes of it in the first detailed route and 20 in three antenna rounds; the whole sign-off run took 40 minutes with six jobs, and the kit update's ECO 35 minutes with eight threads (runs, twelfth pass record). Flow stages restart by the content of their inputs.

The RTL was frozen at 52f2a32, with the die (3,260.02 x 2,516.00 um, 8,202,210 um2) and core (3,239.78 x 2,494.24 um) fixed with it. Two changes followed, each with a report as its reason (the plan, sections B2 and REI-L and Floorplan): every bit plane has its own registered copy of the B2 result select, and every SRAM keeps its own input registers. The bench, coverage and mutants pass unchanged.

The block is flat, so its own timing is the flat timing.

## Running

The test command, which CI runs, is `make ci`. It runs `signoff` on the lock, the design description, the testbench, coverage and the mutants, then the flow through global placement with its build checks (among them the count of registers that synthesis must keep apart), `signoff run --early` on the placed database, and the floorplan check (which is first shown failing on a bad floorplan). Other targets: `make bench`, `make mutants`, `make place` (synthesis to detailed placement, with the slack report), `make flow` (synthesis to the filled GDS), `make signoff` (the flow, the whole `signoff` run and the project's own checks, each first shown failing on a bad input, which `make signoff-frozen` runs alone, then `make kit-eco` and `make signoff-eco` on its database), `make handoff` (GDS, LEF, Liberty and SPEF for each corner, netlists and SDC for each mode, of the frozen block and of the block after the kit update, each set checked against the RTL's ports and listed in a manifest), `make kit-update` (the kit update's banned masters, replacements, layer RC and scaled extraction rules in `build/kit_update`, written from the installed kit), `make kit-eco` (the kit update applied by ECO to the frozen database, into the `eco` variant: swaps, repair, incremental route, fill and GDS, with slack before and after from the update's extraction), `make eco-checks` (the kit update's results on the ECO database: no banned cell, the unmoved share, the line clock, hold buffers and the floorplan, each first shown failing on a bad input), `make signoff-eco` (the whole `signoff` run of `signoff/rtoh_eco.toml`, then `make eco-checks`), `make xsim` and `make scan-shift` (the project's own simulations), `make power-sources` (the supply feed points in `signoff/rtoh.toml` and `signoff/rtoh_eco.toml`, from the floorplan), and the stages in `flow/flow.mk` (`flow-cts`, `flow-grt`, `flow-route`, `flow-finish`, `flow-eco`).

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
