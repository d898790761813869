Tenth pass: the post-route ECO's long nets, slew repair after the global-route diodes, and route11
===================================================================================================

This pass read the wires of the post-route ECO trial eco3 (ninth pass record), tried two ways of
keeping its rerouted nets short, and then moved the slew repair to its cause, the global route's
antenna diodes, in the flow itself. Route11 is the flow from the global route on, with that repair.
All runs here used this machine's 15 cores, with the thread count given for each.

The post-route ECO's long nets (eco3, read)
-------------------------------------------

The cells that carried eco3's capacitance misses hardly moved, but their nets came back from the ECO's
route many times longer than in route10, on met1 and met2 (lengths from each run's ``6_final.def``)::

    net       driver (route10 -> eco3)     route10 um   eco3 um   eco3 um by layer
    _07064_   xnor2_2 -> xnor2_4               133.0    3007.4   met1 1207, met2 1495, met3 139, met4 166
    _06915_   xnor2_2 -> xnor2_4               123.8    2644.2   met1 1050, met2 1393, met3 125, met4 76
    _28911_   clkbuf_2 -> buf_4 (11 pins)      212.5    3290.4   met1 1216, met2 1735, met3 295, met4 44
    _29022_   clkbuf_2 -> buf_4 (11 pins)      244.7    3017.1   met1 1239, met2 1564, met3 169, met4 45
    _07010_   xnor2_1 -> xnor2_2                79.4     857.3
    _34806_   nand2_2 (unchanged)              125.9     730.4

The guides that the ECO's incremental global route wrote for ``_07064_`` (two pins 137.6 um apart)
climb in a staircase of met1 and met2 from y 1,325 um up to y 1,830 um and back: a maze route round
the dense cluster left of the block's centre. That route counts every untouched net's detailed wires
as blockages, and in that cluster they leave it no free capacity (1,142 overflows over 552 rerouted
nets), so the cause is the global route's model of the cluster, not the repair. Its legalization moved
resized cells by at most 90 um (``_65724_``), and one added cell by 205.7 um.

Trials on that route
--------------------

Each trial started from route10's ``5_route_before_eco.odb`` and the flow's own extraction, in a folder
of its own outside the flow's, with 12 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - eco4a (front end only, 4 min 23 s)
     - layer adjustments of 0 on met1 to met4 for the ECO's incremental global route, since the
       untouched wires already count as blockages
     - capacity up by a third (met1 871,787 against 664,405), but 1,025 overflows, and the same
       guides: ``_07064_`` 3,788 um, ``_28911_`` 3,940 um
   * - eco4b (front end only, 4 min 19 s)
     - as eco4a, with no maze rounds (``-congestion_iterations 0``)
     - identical to eco4a, so the long routes come from the incremental route's own first pass
   * - eco4 (stopped in its detailed route)
     - the stock settings, then the guides of every rerouted net whose guides ran longer than 1.5
       times its pins' half-perimeter plus 100 um replaced by the box round its pins, widened by two
       global-route cells, on met1 to met4 (324 nets)
     - the detailed route converged far more slowly than eco3's: 20,067, 9,767, 8,710, 6,300, 5,870,
       5,725, 5,638, 5,556, 5,376 and 5,093 violations after ten iterations (eco3: 17,885 down to 725
       after eight). Stopped after 40 minutes; the script was taken out again.

So the cluster has little room for any rerouted net: the global route sends nets round it and the
detailed router, given a direct box, fights for its tracks. The post-route ECO stays off by default,
and the slew misses are repaired where they arise, before the detailed route.

Slew repair after the global-route diodes (trial grtx)
------------------------------------------------------

The flow's own repair at global route runs before the antenna hook, whose diodes then load the nets.
A repair after the hook had stopped with ``EST-0104`` in route7's trials. Here it was tried on a copy of
route10's ``5_1_grt.odb`` in a fresh session (the flow's environment, 3 threads), in the order that
the stock step uses: global-route estimate, ``global_route -start_incremental``, repair,
``detailed_placement``, ``global_route -end_incremental``. None stopped on ``EST-0104``.

Sign-off's slews on route10 were 0.89 times the global-route estimate on average and up to 1.32
times, over the 482 pins that both flagged; 277 of sign-off's 759 pins (all corners) were under the
limit in the estimate, most of them just over 0.75 ns at sign-off. Of sign-off's 437 diode pins, 436
were already in the global-route database.

.. list-table::
   :header-rows: 1

   * - Repair after the diodes
     - Found
     - Changed
     - Pins over after (estimate)
     - Slack after (estimate)
   * - ``repair_design``, no margin
     - 97 slew, 1 capacitance, 1 fanout
     - 84 resized, 42 buffers
     - 5 (``north_rei_valid`` 0.91 ns)
     - setup +0.11, hold +0.16 ns
   * - ``repair_design -slew_margin 30 -cap_margin 20``
     - 5,142 slew
     - 4,555 resized, 763 buffers
     - 0
     - setup +0.12, hold +0.08 ns
   * - ``flow/global_route_slew.tcl``: output buffers beside their pins, the repair at 30/20, hold
       repair at the flow's margin, then a second repair round
     - 5,155 slew; 119 hold endpoints; then 98 slew
     - 4,564 resized, 772 + 7 buffers, 113 hold buffers
     - 0 (9 after the first round, all on the inside nets of three moved east-edge buffers)
     - setup +0.124, hold +0.180 ns

The output ``north_rei_valid`` was sign-off's worst slew (1.200 ns) because its port buffer
(``output1157``, buf_16) sat at (2,060, 906) um, 2,133 um from its pin on the north edge, and
``repair_design`` does not buffer a net that drives a port. The script moves each output buffer that
the placement left more than 300 um from its pin beside it (18 on route10: the north outputs at 527 to
2,228 um, three east outputs and one south output), so that the long wire lies on the inside net.
The hold repair follows because the stronger drivers shortened hold paths (0.16 to 0.08 ns).

The global-route stage now runs the script after its antenna repair (``flow/global_route_post.tcl``),
so the flow reruns from the global route.

The kit update's route: what blocks it
--------------------------------------

Two findings on route10's kit-update ECO (ninth pass record) come from reading its databases and the
library here:

- Its incremental global route, run to its end with 50 maze rounds, took the wires of two of the line
  clock's trunk nets (``line_clk_spine_4`` and ``line_clk_express_4``) although none of their pins had
  changed: it routes again the nets that cross its overflow, and it dropped their double width to
  reduce congestion (``GRT-0273``). Only eight trunk nets were left to fix around its detailed route.
  Its guides also ran up to 6.6 mm for nets whose pins lie 0.7 mm apart (1,374 nets with guides over
  twice their pins' half-perimeter plus 150 um, against 1,216 in the frozen route). The kit ECO now ends
  its incremental global route as the post-route ECO does, after five maze rounds with the congestion
  allowed, so that only the touched nets are routed again, and runs its antenna rounds as that ECO does.
- The replacements carry met1 that the banned cells do not. In the kit's LEF, the _2 drives of xor2,
  xnor2, xor3, xnor3, mux2i, mux4 and fa all have met1 in their obstructions (``xor2_2`` a strap of
  1.21 by 0.14 um near the top of the cell, ``mux2i_2`` one of 3.07 by 0.14 um), while the _1 drives have
  only li1 and mcon there; ``mux2_2`` has none. The frozen route used met1 freely over those spots, and
  the kit route's first pass on route10 ended with 74,398 met1 and 31,984 met2 shorts. So in route11k
  (below) the frozen flow keeps met1 clear where each replacement's met1 will stand: before the global
  route, ``flow/kit_room.tcl`` puts a met1 obstruction on each met1 rectangle of the replacement's
  obstructions, placed as the swap will place the replacement (its lower left corner kept, the same
  orientation; checked against the pins' positions after a trial swap in R0 and MX, the only
  orientations on the block), and the antenna stage removes them after its last round. On route10's
  routed database that gives 38,060 obstructions for 7,612 cells (five rectangles each).

Route11: the flow from the global route with the slew stage (stopped)
----------------------------------------------------------------------

``make flow NUM_CORES=12`` at 31da7aa restarted from the global route. Its first run stopped in the
global-route stage with ``EST-0104`` at the first repair after ``repair_antennas``, in the stage's own
session, so the repair became a stage of its own (``5_1_grt_diodes.odb`` to ``5_1_grt.odb``). The
global-route stage's inputs were then the same as route10's, so route10's database was renamed and its
stamp adopted (``STAGE_ADOPT=1``) rather than built again. The slew stage repeated trial grtx's figures
exactly (18 output buffers moved, 5,155 and 98 slew violations found, 0 pins left, setup +0.124 ns and
hold +0.180 ns on the estimate, 104 s).

Its first detailed route did not converge. The counts after each iteration, against route10's::

    route11  147511 111099 105750 28054 16642 14500 14017 13707 13219
    route10  120307  83623  79164 13354  3398  2055  1648  1376   907

The slew stage had resized 4,636 cells and added 892, spread over the band (at most 294 resized in
one 200 um tile); the densest tile, x 1,000 to 1,200 and y 1,200 to 1,400 um, went from 62.7% to
64.7% of cell area. Of the 12,529 markers written at iteration 5, 12,413 lay within x 950 to 1,450 and
y 1,050 to 1,550 um, and 90% within x 1,144 to 1,256 and y 1,195 to 1,414 um: mostly met1 and met2
shorts (5,354 and 5,208 at iteration 8) between signal nets and the gated clock nets. That strip is
where the line clock's spine carries the B2 accumulator's clock gates, which ``flow/clock_trunk.tcl``
puts on the spine with their first buffers 60 um away: 268 ``line_clk_gated_buffer`` cells, 337
``clkbuf_16`` and 295 ``buf_16`` stand in the 400 by 200 um around it. The run was stopped after nine
iterations (1 h 20 min), with 21 iterations left at about 8 minutes each and the count falling by
3 to 4% an iteration.

A second run of the same flow with the met1 room for the kit update (route11k, 8 threads beside it,
``flow/kit_room.tcl``: 38,485 obstructions for 7,697 cells at the global route, no overflow, setup
-0.049 ns on the estimate) followed the same course (152378 115493 108511 27085 15558) and was stopped
after five iterations to give route11 the cores.

A global route that keeps the strip free (stopped)
--------------------------------------------------

With region adjustments of 0.4, 0.4, 0.3 and 0.3 on met1 to met4 over x 1,100 to 1,320 and y 1,150 to
1,480 um (3a3c4c2, besides the layer adjustments), the global route did not reach zero overflow in its
40 extra rounds, dropped the double width of ``line_clk_express_4`` (``GRT-0273``) and started 40 more;
it was stopped after about an hour, 21 rounds into the second set, and the change was reverted
(da16c21). The strip cannot shed its through nets at that strength: its own clock-gate nets and pins
fill it.

Margins of the slew stage (trials m10 and m15)
----------------------------------------------

The slew stage was run on route11k's ``5_1_grt_diodes.odb`` (met1 room included) in copy folders with
6 threads each, with only the slew margin changed:

.. list-table::
   :header-rows: 1

   * - Slew margin
     - First round
     - Hold repair
     - Second round
     - Pins over after
     - Slack after (estimate)
   * - 10%
     - 880 slew; 810 resized, 106 buffers
     - 563 endpoints, 180 buffers
     - 14 slew; 12 resized, 6 buffers
     - 0
     - setup +0.082, hold +0.169 ns
   * - 15%
     - 1,501 slew; 1,381 resized, 173 buffers
     - 565 endpoints, 179 buffers
     - 22 slew; 17 resized, 7 buffers
     - 0
     - setup +0.081, hold +0.169 ns
   * - 30% (route11k)
     - 5,155 slew; 4,564 resized, 772 buffers
     - 119 endpoints, 113 buffers
     - 98 slew; 80 resized, 7 buffers
     - 0
     - setup -0.049, hold +0.169 ns

Over the 482 pins that sign-off and the estimate both flagged on route10, sign-off's slew was above
1.11 times the estimate on 8 and above 1.18 times on one, so 15% covers all but one of them, at about
a third of the cells that 30% changed. The stage uses 15% from acd30a5 on.

Route12: the flow with the slew stage at 15% and the met1 room (stopped in its first detailed route)
----------------------------------------------------------------------------------------------------

``make flow NUM_CORES=12`` at acd30a5 kept every stage up to the global route (its stamp and database
came from route11k, whose global-route inputs are the same files), ran the slew stage (as trial m15,
86 s) and started the first detailed route at 12:06. Its counts after each iteration, against
route10's and route11's::

    route12  133345 97946 91426 17707 6893 4728 3664 3365 2717 1631 1279 765 556 482 430 382
             338 761 267 207 114 114 114 114
    route10  120307 83623 79164 13354 3398 2055 1648 1376  907  840  411 292 257 159 107  82
    route11  147511 111099 105750 28054 16642 14500 14017 13707 13219

So the smaller repair lets the route converge, but more slowly than route10's, and every marker left
(380 of 382 at iteration 15, 1,277 of 1,279 at iteration 10) lies in the clock-gate strip (x 950 to
1,450, y 1,050 to 1,550 um). Its iterations there took about seven minutes each. From iteration 20 to 23 the count stayed at
114, and the run was stopped there (2 h 33 min of detailed routing), so its antenna rounds, fill, GDS
and sign-off are not known. The strip itself, where ``flow/clock_trunk.tcl`` puts the B2 gates on the spine with their first
buffers 60 um away, is the open cause of the slow routes, of the post-route ECO's detours and of the
kit update's failed route; spreading those buffers changes the clock tree, and is not tried yet.
