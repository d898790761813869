# RTOH: receive section and line overhead terminator

RTOH is the receive section and line overhead terminator of one STS-768/STM-256 framer. It takes one 512-bit word per 77.76 MHz line clock from the frame aligner, turns it by the aligner's byte phase, descrambles it and hands it to the pointer processor five cycles later (39.81 Gb/s). On the way it checks B1 and B2, sends the B2 error count north as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software. It is built flat on sky130hd as one level, `rtoh`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed rtoh (route5r, first detailed route and fill)](runs/layout.png)

| Target | Required | Measured | Source |
|---|---|---|---|
| Line clock | 12.860 ns at ss_100C_1v60, OCV 5%; hold at ff too | Recorded sign-off (route-1): **setup -1.06 ns** (the B2 result select), **hold -0.079 ns**, **removal in shift -0.51 ns**. Route5 routed, sign-off's slack check alone: **setup -0.227 ns** at ss in func (14 endpoints, register-port read data), hold, recovery and removal met in both modes. Route6b at global route: **-0.118** / +0.010 ns (flow estimate, after 13,398 antenna diodes) | `signoff` on route-1; `signoff --only ...slack` on route5r; run route6b |
| Latency, bus in to bus out | at most 6 cycles, fixed | 5 cycles for every phase | bench `test=workload`, `test=phases` |
| Throughput | at least 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| Cells | about 36,000 (estimate); ceiling 72,000 | 59,472 at synthesis (B2 check width 256) | run route6 |
| Starting utilization | 44% | 44.08% (core 3,239.8 x 2,494.2 um) | run route6 |
| Bench, coverage | 90% of lines and branches | 100% lines, 99.2% branches | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 (six survivors explained in the verification document) | `signoff --only mutants` at 52020c6 |
| Line-clock insertion and skew | at most 3.5 ns and 0.6 ns | Route5 routed, sign-off's extraction: **3.822 ns** and **0.835 ns (both missed)**. Route6b's tree with the flow's clock model: **3.645 ns** and 0.470 ns | `make flow-clock` on route5r with its SPEF; on route6b's tree |
| Hold buffers | under 8% of cell area | 0.83% after route6b's tree (892 cells) | `make flow-hold` on route6b |
| Routing | no overflow, no DRC | Recorded sign-off (route-1): **21,693 router violations**, 4,064 drc markers. Route5's first detailed route: 0 router violations after 28 iterations, and sign-off's routing, DRC and LVS checks pass on it, but **520 antenna nets** remain. Route6b: global route without overflow, no antenna net after its repair | runs route-1, route5r, route6b |
| Static IR drop | at most 3% per rail | **not measured** since route-1, where it was not counted. On route5r sign-off's grid and macros checks pass (every SRAM ring and every cell joined) | `signoff --only grid,macros` on route5r |
| Scan chains | at most 2,000 flops a chain | 9 chains of 1,524 on line_clk, 1 of 71 on ctrl_clk | run route6, `make scan-shift` |
| Kit update by ECO | no banned cell, 90% unmoved, all targets | not started. A trial repair with the update's wire capacitance on route6 took setup from -0.546 to -0.003 ns with 99.76% of cells unchanged (placement estimate) | `scripts/kit_update_margin.tcl` on route6; `make eco-checks` and `signoff/rtoh_eco.toml` judge the ECO |

Figures for route-1 come from commit f79b716 with `DETAILED_ROUTE_END_ITERATION=3` and `SKIP_ANTENNA_REPAIR_POST_DRT=1` on the command line; route5r is route5's global-routed database (commit 9e88993) routed again at 55c552c; route6 is the flow at 395c649 from synthesis through placement, with its tree and global route made again at 44c4389 (clock nets estimated with their own scale, antenna repair at a 60% margin). The run records are in `runs/` (the fifth pass record covers route5r and route6).

The specification (RTOH plan), the interface (RTOH interface), the hand-off views (RTOH hand-off views), the integration notes (RTOH integration notes), the design review and the verification plan are in `doc/`.

## Status

The design is **not signed off**. The whole sign-off run of record is still route-1's: SIGNOFF OPEN, with 20 checks passing (every check of function and logic and the constraint checks) and nine open (runs, sign-off record). `signoff/pending` now carries the latest figure and cause of each miss. Grid, macros, routing, DRC and LVS pass on route5r and are no longer listed, so they are expected to pass in the next whole run.

The RTL was frozen at 52f2a32, with the die (3,260.02 x 2,516.00 um, 8,202,210 um2) and core (3,239.78 x 2,494.24 um) fixed with it. Two changes followed, each with a report as its reason (the plan, sections B2 and REI-L and Floorplan): every bit plane has its own registered copy of the B2 result select, for route-1's worst setup path, and every SRAM keeps its own input registers, which synthesis had shared between SRAMs 1.5 mm apart. The bench, coverage and mutants pass unchanged.

Route5's first detailed route, routed again and judged by sign-off's layout and timing checks, shows what remains: grid, macros, routing, DRC and LVS now pass; 520 nets break the antenna rule, mostly long data nets on met1 to met3 and 27 SRAM inputs; setup misses by 0.227 ns on the register port's read path while hold and removal are met; 236 pins are over the slew limit and three SRAM read pins over their capacitance limit; and the line clock reads 3.822 ns and 0.835 ns with sign-off's extraction. Route6 carries the fixes for these (SRAM read registers beside their pins and buffers on their inputs, antenna repair with a 60% margin, a clock wire model taken from the extraction, supply feed points at the strap ends) and has reached global routing. Still open: its detailed route and the whole `make signoff` run of record, the line clock's gate branches (insertion over 3.5 ns), the slew repair, and the kit update by ECO.

The block is flat, so its own timing is the flat timing.

## Running

The test command, which CI runs, is `make ci`. It runs `signoff` on the lock, the design description, the testbench, coverage and the mutants, then the flow through global placement with its build checks (among them the count of registers that synthesis must keep apart), `signoff run --early` on the placed database, and the floorplan check (which is first shown failing on a bad floorplan). Other targets: `make bench`, `make mutants`, `make place` (synthesis to detailed placement, with the slack report), `make flow` (synthesis to the filled GDS), `make signoff` (the flow, the whole `signoff` run and the project's own checks, each first shown failing on a bad input), `make handoff` (GDS, LEF, Liberty and SPEF for each corner, netlists and SDC for each mode, of the frozen block and of the block after the kit update, each set checked against the RTL's ports and listed in a manifest), `make eco-checks` (the kit update's results on the ECO database: no banned cell, the unmoved share, the line clock, hold buffers and the floorplan, each first shown failing on a bad input), `make signoff-eco` (the whole `signoff` run of `signoff/rtoh_eco.toml`, then `make eco-checks`), `make xsim` and `make scan-shift` (the project's own simulations), `make power-sources` (the supply feed points in `signoff/rtoh.toml` and `signoff/rtoh_eco.toml`, from the floorplan), and the stages in `flow/flow.mk` (`flow-cts`, `flow-grt`, `flow-route`, `flow-finish`, `flow-eco`).

Every flow stage from synthesis to the GDS runs again only when the content of its inputs, its command or a setting on make's command line changed, so `make signoff NUM_CORES=N` restarts from the stage databases in `build/flow` even after a new checkout has reset every file date. Each stage's stamp, with the hashes of its inputs and outputs, is in `build/flow/stamps`, and `make stage-test` (part of `make ci`) checks the restart on a dummy stage.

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
