# RTOH: receive section and line overhead terminator

RTOH is the receive section and line overhead terminator of one STS-768/STM-256 framer. It takes one 512-bit word per 77.76 MHz line clock from the frame aligner, turns it by the aligner's byte phase, descrambles it and hands it to the pointer processor five cycles later (39.81 Gb/s). On the way it checks B1 and B2, sends the B2 error count north as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software. It is built flat on sky130hd as one level, `rtoh`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed rtoh (route9, after three antenna rounds and fill)](runs/layout.png)

Figures are from the whole sign-off run of route6b (`make signoff` at 78d7029, SIGNOFF FAIL) unless the source says otherwise. Route9 (the flow at 6f67907 from synthesis, antenna stage at 073ddd4) went through the whole flow, and its sign-off run had reported 26 of its checks when this pass ended. Those figures are marked route9.

| Target | Required | Measured | Source |
|---|---|---|---|
| Line clock | 12.860 ns at ss_100C_1v60, OCV 5%; hold at ff too | **met in both modes at every corner on route9**: smallest setup slack +0.341 ns in func at ss, smallest hold slack +0.070 ns at ff, removal and recovery met. Route6b read setup -0.153 ns, hold -0.024 ns and removal in shift -0.136 ns | sign-off on route9 (slack), route6b |
| Latency, bus in to bus out | at most 6 cycles, fixed | 5 cycles for every phase | bench `test=workload`, `test=phases` |
| Throughput | at least 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| Cells | about 36,000 (estimate); ceiling 72,000 | 59,462 in the synthesized netlist (B2 check width 256), 99,977 placed with taps, diodes and fill | sign-off on route6b |
| Starting utilization | 44% | 44.08% (core 3,239.8 x 2,494.2 um) | run route6 |
| Bench, coverage | 90% of lines and branches | 100% lines, 99.2% branches | sign-off on route6b |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 (six survivors explained in the verification document) | sign-off on route6b |
| Line-clock insertion and skew | at most 3.5 ns and 0.6 ns | 3.478 ns and **1.164 ns**, read on a tree with seven trunk nets open, so neither is settled. Route5r read **3.822 ns** and **0.835 ns**. Insertion has missed in three attempts, with the clock gates' branches as the cause | `make flow-clock` with sign-off's SPEF, route6b and route5r |
| Hold buffers | under 8% of cell area | 5.86% (6,638 cells) on route9, 0.95% (1,022 cells) on route6b | `make flow-hold` on route9 and route6b |
| Routing | no overflow, no DRC, no antenna | First detailed route without a violation, then **7 trunk nets of the line clock open** after the antenna rounds, with **21 minimum-area markers** on them (routing, DRC, LVS and parasitics fail); **2 antenna nets**. On route9 the trunk nets came through all three antenna rounds unchanged, every net has whole parasitics at every corner, and **1 antenna net** is left. LVS is clean on route9, and its routing and DRC checks had not reported when this pass ended | sign-off on route6b and route9 (antenna, parasitics, LVS) |
| Static IR drop | at most 3% per rail | 0.61% on VDD, 0.60% on VSS (11.0 mV), fed at the 366 strap ends | sign-off on route6b |
| Slew, capacitance | Liberty and SDC limits | **579 pins over the 0.75 ns slew limit** at ss on route9 (worst `north_rei_valid`, 1.2 ns, then antenna diodes), and **SRAM 9's `dout1[26]` at 57.03 fF** against 27.56 fF. Route6b had 577 slew pins (410 of them diodes) and no capacitance miss | sign-off on route9 and route6b |
| Power | none stated | 297.8 mW (143.1 mW in the SRAMs) | sign-off on route6b |
| Kit update by ECO | no banned cell, 90% unmoved, all targets | not applied to a signed-off database yet. `make kit-eco` up to the detailed route on route9's globally routed database: 14,249 cells swapped, no banned cell left, 99.40% of the compared cells unmoved, setup -0.500 to +0.052 ns at ss (placement estimate) | `make kit-eco ECO_PARASITICS=placement ECO_ROUTE=0`, `make eco-banned eco-unmoved` on that run's `5_1_grt.odb` |

Route6b is the flow at 395c649 from synthesis through placement, with its tree and global route made again at 44c4389 and its detailed route, antenna rounds and GDS at 6580f79. `make signoff STAGE_ADOPT=1 NUM_CORES=12` at 78d7029 kept those stages by their stamps and ran the whole sign-off run (runs, sixth pass record). Route5r is route5's global-routed database routed again at 55c552c (fifth pass record), and route-1 the first whole sign-off run (sign-off record).

The specification (RTOH plan), the interface (RTOH interface), the hand-off views (RTOH hand-off views), the integration notes (RTOH integration notes), the design review and the verification plan are in `doc/`.

## Status

The design is **not signed off**. The whole sign-off run of record is route6b's, from `make signoff` at 78d7029: SIGNOFF FAIL, with 20 checks passing (function, logic, constraints, placement, grid, macros, power and corners), six failing (routing, DRC, LVS, parasitics, clocks, and ir only because its pending row had nothing left under it) and three open (antenna, slack, electrical). The project's own checks passed up to the line clock's skew, which failed, so the hold-buffer check after it did not run in that target (it passed at the end of the flow, 0.95%). `signoff/pending` carries each miss with its figure and cause.

Most of route6b's layout failures have one cause. The first detailed route left the line clock's trunk nets whole, and the two antenna rounds after it broke seven of them into pieces, because the router takes a wire as fixed only from the type written in its paths and the trunk nets' paths were still `ROUTED`. The rounds now write those paths `FIXED` around each route and stop if a trunk wire changed. On route9 the first antenna round took the nets over the ratio from 343 to 27 with all ten trunk nets unchanged, but no sign-off run has read a route made this way yet. Of route6b's 577 slew pins, 410 are antenna diodes, which the global-route stage stacks (up to 55 on one net) after its own repair, and the slew misses stay open. The setup, hold and removal misses are small and are the post-route ECO's work. The ECO is a stage of `make flow` (`flow-eco`) with its own extraction at ss, tt and ff. Its detailed route stopped with `DRT-1010` on route5r, which the installed router raises when it misreads a wire that turns into a point with an extension as one diagonal segment. The ECO now routes such nets again, but it has not run through on the block, so it runs only with `RTOH_POST_ROUTE_ECO=1` and otherwise passes the routed database on.

Route9 is the flow at 6f67907 from synthesis, with the antenna stage of 073ddd4, run by `make signoff NUM_CORES=12`. Up to the global route it repeats route8 exactly: setup +0.111 ns at ss, hold +0.135 ns at ff, no overflow, one net over the antenna ratio, and -0.595 ns of setup with the kit update's wire capacitance. Its tree's register sinks span 3.270 to 3.643 ns on placement parasitics, over the insertion limit. The line clock's insertion has now missed its limit in three attempts (route5's tree, the tree sized on the unscaled clock-wire model, and two ways of driving the clock gates' leaves), with the gate branches as the cause, so the kit update and hand-off go on from the best routed database. Route9's first detailed route took 2 h 51 min and ended with no violation, and its three antenna rounds 63 minutes, leaving one net over the ratio (runs, eighth pass record). Its whole sign-off run had not finished when this pass ended. By then it had passed lock, design, size, structure, bench, equivalence, coverage, crossings, gate-level simulation, placement, mutants, RTL, grid, corners, macros and power, sdc and IR drop, and its slack, parasitics, clocks and LVS checks failed only because their pending rows had nothing left under them: every path meets setup, hold, removal and recovery in both modes at every corner, every net has whole parasitics, the clocks check (port-register skew among its items) passes, and the layout matches the netlist. Antenna (one net) and electrical (579 slew pins and one SRAM output over its capacitance) stay open, and routing and DRC had not reported.

A whole flow from synthesis now takes about 52 minutes to the global route, 2 h 51 min for the first detailed route and 40 minutes or more for each antenna round on this machine, and the sign-off run about 81 minutes (runs, sixth and eighth pass records). Flow stages restart by the content of their inputs.

The RTL was frozen at 52f2a32, with the die (3,260.02 x 2,516.00 um, 8,202,210 um2) and core (3,239.78 x 2,494.24 um) fixed with it. Two changes followed, each with a report as its reason (the plan, sections B2 and REI-L and Floorplan): every bit plane has its own registered copy of the B2 result select, and every SRAM keeps its own input registers. The bench, coverage and mutants pass unchanged.

The kit update is not applied to a signed-off database yet. `make kit-update` writes its views into `build/kit_update` from the installed kit, and `make kit-eco` applies it to the frozen routed database (flow notes, section Kit update). The ECO has run up to its detailed route on route9's globally routed database, with placement estimates, and its route has not run yet. Its sign-off configuration (`signoff/rtoh_eco.toml`) and hand-off targets were tried only on stand-ins.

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
