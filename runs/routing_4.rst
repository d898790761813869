Third pass: the clock gates spread out, and repair at global route (route4)
============================================================================

Route4 is the flow at commit 3b725c4 from rc1's placement (``3_place.odb``, made with the calibrated
wire model of 091aace; runs, second pass record), through the clock tree, global route with the
flow's incremental repair, detailed route, fill and GDS (``make -f flow/flow.mk flow-cts flow-grt
flow-route flow-finish FLOW_WORK=build/route4``). The tree and global route ran on 8 threads and the
detailed route on 14. rc1's constraints still carried the hold false path from the reset pins, which
the flow's constraints no longer have, so it was taken out of route4's ``4_cts.sdc`` before global
routing; a flow run from synthesis has no such line.

The crowded spot
----------------

Route-2's detailed route spent its last eight iterations on one spot beside the spine (x 1,500 to
1,750 um, y 1,250 to 1,300 um), where 167 of its last 192 markers lay, on clock nets. A count of cell
area in 50 um squares of route-2's ``4_cts.odb`` showed why: there the cells filled 97% of the square,
and cells of the line-clock tree 67%. The tool had put each clock gate on the spine where it passes
nearest its flops, and every buffer of the gate beside it, with the delay cells in front of them. The
gates of the B2 accumulator, one for each of its 12 group sums of 512 flops, all meet the spine there,
and one square held 176 clkbuf_16 of theirs and 151 delay cells. Two changes to
``flow/clock_trunk.tcl`` took that apart:

- a gate on an inverted spine segment now takes the clock through a clkinv_2 of its own, so that every
  gate stands where the spine passes nearest its flops (before, only the upright segments were open
  to gates, up to half a segment, 370 um, away);
- each buffer that drives four leaves stands 60 um from its gate toward those leaves. Halfway out (a
  first try, stopped after the tree) made the gates' first buffers drive long stars, and the latest
  leaf came 0.8 ns later (4.70 ns against 3.92 ns).

On route4's tree the densest square holds 72% cells and 36% clock cells (before: 97% and 67%).

Clock tree
----------

After the tree and its repair, with the calibrated placement estimate: setup +0.03 ns, hold +0.10 ns,
921 hold buffers (0.85% of 1,083,988 um2 of standard cells). ``make flow-clock`` (placement parasitics,
platform RC): insertion 3.552 ns, over the 3.5 ns bar, and skew 0.429 ns. The tree's own estimate put
the latest leaves at 3.55 to 3.92 ns, the latest on a B2 accumulator gate.

Global route
------------

No overflow; 11,325,832 um; usage 43.3% on met1, 39.5% on met2, 27.3% on met3 and 18.5% on met4. The
flow's repair on global-route parasitics then mended 553 slew and 48 capacitance violations (475 cells
resized, 153 buffers). Setup read -1.216 ns on 51 endpoints (SRAM 4's read data), which the calibrated
model shows here and the platform's did not on route-3; repair took it to +0.053 ns (91 cells sized
up, 8 buffers in, 20 out, 20 pin swaps). Hold, now with reset removal timed, read -0.772 ns at
``u_line_reset_sync.release_meta`` and ended at +0.100 ns with 74 buffers. Antenna repair, the flow's
and then ``flow/global_route_post.tcl`` with a 30% ratio margin, inserted 5,514 diodes and left no
violation in ``check_antennas``.

Detailed route
--------------

The detailed route ran on 14 threads from ``5_1_grt.odb``. Router violations after each of its first
eleven iterations: 125,493, 88,185, 81,928, 17,906, 6,567, 3,572, 2,442, 1,652, 1,325, 937 and 396
(route-2: 516 after its eleventh). Iterations 0 to 3 took 10 to 11 minutes each and the later ones 3 to
5. The markers left were on data nets of the B2 accumulator area (x 1,500 to 1,750 um, y 750 to
1,250 um), no longer on the clock. The machine that held the run was then replaced, and the run and its
databases were lost before the route ended, so route4 has no GDS and no sign-off run. The pass that
follows (route5) runs the flow from synthesis at a later commit, with clk5's tree.

Gate fan-out of the tree (clk5, clk6)
-------------------------------------

Trials of the tree alone on rc1's placement, 4 threads, after route4's tree was built. On route4's
tree the latest sinks are flops of a B2 accumulator gate: one clkbuf_16 behind the gate fed all of
its leaf-group buffers (32 of them on the latest path) (0.36 pF, 0.54 ns of slew), and each of those then took 0.66 ns. With one
buffer behind the gate for each eight group buffers (clk5, commit d5023a6) the tree's estimate of the
latest leaf fell from 3.92 to 3.81 ns, and ``make flow-clock`` read insertion 3.450 ns and skew
0.397 ns, with 804 hold buffers. Groups of two leaves in place of four (clk6) read 3.570 ns and
0.514 ns, and were dropped. The flow keeps clk5's tree; route4 was built before it.
