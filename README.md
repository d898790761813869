# RTOH: receive section and line overhead terminator

RTOH is the receive section and line overhead terminator of one STS-768/STM-256 framer. It takes one 512-bit word per 77.76 MHz line clock from the frame aligner, turns it by the aligner's byte phase, descrambles it and hands it to the pointer processor five cycles later (39.81 Gb/s). On the way it checks B1 and B2, sends the B2 error count north as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software. It is built flat on sky130hd as one level, `rtoh`, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros.

![Routed rtoh (route10, after four antenna rounds and fill)](runs/layout.png)

Figures are from the whole sign-off run of route10 (`make signoff-frozen NUM_CORES=6` at b672543, the flow from synthesis at b6306e9 with the antenna stage of acf2033; runs, ninth pass record) unless the source says otherwise.

| Target | Required | Measured | Source |
|---|---|---|---|
| Line clock | 12.860 ns at ss_100C_1v60, OCV 5%; hold at ff too | met in both modes at every corner: smallest setup slack +0.341 ns in func at ss, smallest hold slack +0.070 ns at ff, removal and recovery met | sign-off, slack |
| Latency, bus in to bus out | at most 6 cycles, fixed | 5 cycles for every phase | bench `test=workload`, `test=phases` |
| Throughput | at least 39.81 Gb/s | 39.813 Gb/s | bench `test=workload` |
| Cells | about 36,000 (estimate); ceiling 72,000 | 59,462 in the synthesized netlist (B2 check width 256), 105,559 placed cells in sign-off's count | sign-off, size and placement |
| Starting utilization | 44% | 44.08% (core 3,239.8 x 2,494.2 um) | floorplan check |
| Bench, coverage | 90% of lines and branches | 100% lines, 99.2% branches | sign-off, coverage |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20 (six survivors explained in the verification document) | sign-off, mutants |
| Line-clock insertion and skew | at most 3.5 ns and 0.6 ns | **3.835 ns** and **0.755 ns** at ss on sign-off's extraction, every trunk net whole. Missed in three attempts, with the near branches delayed past the far end as the cause | `make flow-clock` with sign-off's SPEF |
| Hold buffers | under 8% of cell area | 5.86% (6,638 cells) | `make flow-hold` at the end of the flow |
| Routing | no overflow, no DRC, no antenna | no overflow, no router violation, no antenna net (four antenna rounds), no DRC marker, LVS clean, every net with whole parasitics | sign-off, routing, antenna, drc, lvs, parasitics |
| Static IR drop | at most 3% per rail | 0.61% (11.0 mV), fed at the 366 strap ends | sign-off, ir |
| Slew, capacitance | Liberty and SDC limits | **579 pins over the 0.75 ns slew limit** at ss (worst `north_rei_valid`, 1.2 ns, then antenna diodes on long two-sink nets), and **SRAM 9's `dout1[26]` at 57.03 fF** against 27.56 fF | sign-off, electrical |
| Power | none stated | 298.9 mW (143.1 mW in the SRAMs) | sign-off, power |
| Kit update by ECO | no banned cell, 90% unmoved, all targets | not applied yet: on route10's routed database the ECO swapped 14,249 cells and left 156,854 unchanged, and its detailed route did not converge in the dense centre cluster (26,396 violations after nine iterations) | `make kit-eco` on route10 (runs, ninth pass record) |

The specification (RTOH plan), the interface (RTOH interface), the hand-off views (RTOH hand-off views), the integration notes (RTOH integration notes), the design review and the verification plan are in `doc/`.

## Status

The design is **not signed off**. The whole sign-off run of record is route10's, from `make signoff-frozen NUM_CORES=6` at b672543 on the flow from synthesis: SIGNOFF FAIL, with 25 checks passing, electrical open, and routing, antenna and DRC failing only on their pending rows, which had nothing left under them and are now removed. With those rows gone, the only sign-off class open is electrical (579 slew pins and one SRAM output over its capacitance). Of the project's own checks, the line clock's insertion (3.835 ns) and skew (0.755 ns) fail on sign-off's extraction; the floorplan, chain, reset-simulation and scan-shift checks pass, and the hold-buffer check, which the target did not reach after the clock check failed, passed at the end of the flow (5.86%). The run came from `make signoff-frozen` alone, with `make kit-eco` beside it, not from one `make signoff`. `signoff/pending` carries each open item with its figure and cause. No release is named: release 1.0 waits for the kit update's design and its views.

The route is clean. The antenna stage now goes on past its bound of three rounds while each round lowers the count of nets over the ratio, and a fourth round put one diode on the last net. The trunk nets of the line clock came through every round whole, so the opens, the minimum-area markers and the parasitic and LVS failures of route6b are gone, and every path meets setup, hold, removal and recovery in both modes at every corner.

The slew misses sit on 234 nets. Most of the pins are antenna diodes that the global-route stage puts on long two-sink nets after its own repair (22 to 41 on a net driven by a `buf_2` or `inv_2`); the worst pin, the output `north_rei_valid`, comes from a port buffer that the placement left 2.1 mm from its pin. The post-route ECO (`RTOH_POST_ROUTE_ECO=1`) could not mend them: its incremental global route sends rerouted nets round the dense strip left of the block's centre (a two-pin net of 133 um came back with 3,007 um of wire in trial eco3), and giving those nets the box round their pins as guides made its detailed route converge far more slowly (trial eco4). So the repair now runs where the misses arise: a stage after the global route (`flow/global_route_slew.tcl`) reads the database with the diodes in a session of its own, moves output buffers beside their pins, and repairs slew and capacitance with a 15% margin and hold at the flow's margin. On the global-route database it leaves no pin over the limits by the global-route estimate. With a 30% margin it had resized 4,636 cells, and the detailed route of route11 then stalled near 13,000 violations in that strip, where the line clock's spine carries the B2 accumulator's clock gates and their buffers; route11 was stopped. No routed database with the 15% repair has been through sign-off at the commit of this page, so the electrical figures above are route10's. Route12, the flow with it and with the met1 room below, came down to 114 violations in its first detailed route, all in that strip, stayed there for four iterations and was stopped (runs, tenth pass record).

Route13 spread the densest bins of that block before the global route (two sites of padding on each cell in a bin above 85%); its first detailed route came down more slowly than route12's (4,537 violations after nine iterations against 2,717), with the markers in the same block, so it was stopped and the spreading taken out again. Reading the stage databases traced the block to its source: after global placement it is filled to 20 to 30%, and it holds 345 `clkbuf_1` of synthesis's buffer trees, which the placer pulls together because they drive one another; the placement repair sizes them to `clkbuf_8` and adds its own slew and wire buffers beside them, which fills the block to 90 to 97% before the clock tree adds its gates' buffers. Removing synthesis's buffers at the floorplan (trial abc) left no dense bin anywhere, but the placement repair then drove the high-fanout select nets through chains of up to 47 buffers, and setup after placement fell to -6.88 ns (runs, eleventh pass record). The line clock's trunk rule now comes in after the flow's last incremental global route, because set before it the global route stopped with `GRT-0183` on a trunk net in route13's first try.

The line clock's insertion has missed its limit in three attempts (route5's tree, the tree sized on the unscaled clock-wire model, and two ways of driving the clock gates' leaves), so the kit update and hand-off go on from the best routed database.

A whole flow from synthesis to the GDS took 2 h 11 min on 12 threads on this machine, 1 h 6 min of it in the first detailed route and 31 minutes in four antenna rounds, and the whole sign-off run 37 minutes with six jobs (runs, ninth pass record). Flow stages restart by the content of their inputs.

The RTL was frozen at 52f2a32, with the die (3,260.02 x 2,516.00 um, 8,202,210 um2) and core (3,239.78 x 2,494.24 um) fixed with it. Two changes followed, each with a report as its reason (the plan, sections B2 and REI-L and Floorplan): every bit plane has its own registered copy of the B2 result select, and every SRAM keeps its own input registers. The bench, coverage and mutants pass unchanged.

The kit update is not applied to a signed-off database yet. `make kit-update` writes its views into `build/kit_update` from the installed kit, and `make kit-eco` applies it to the frozen routed database (flow notes, section Kit update). On route10's routed database, with the update's extraction, it read setup -0.229 ns at ss before the swaps, swapped 14,249 cells, repaired to an estimated +0.052 ns, and sent 34,792 nets to the router. That route did not converge (26,396 violations after nine iterations and 2 h 29 min, all in the dense cluster at the block's centre where the swapped cells grew), so it was stopped. Two causes were found since: its incremental global route, run to its end, took the wires of two trunk nets of the line clock that it had not been asked to touch, and the replacements' LEF carries met1 where the banned cells have none (its first pass ended with 74,398 met1 shorts). The ECO's global route now stops after five rounds with the congestion allowed, and the frozen flow keeps met1 clear where each replacement's met1 will stand (`flow/kit_room.tcl`) until the end of its antenna stage; neither has yet been through a kit-update route. Its sign-off configuration (`signoff/rtoh_eco.toml`) was tried only on stand-ins. The frozen block's hand-off views (GDS, LEF, netlists, Liberty and SPEF at three corners, SDC for both modes) were built from route10 and passed their check, 12 of 12 files (`make handoff-views`, runs, ninth pass record); the views after the kit update were not built.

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
