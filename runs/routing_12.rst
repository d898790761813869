Eleventh pass: route12's last markers, spreading at the global route (route13), and the dense block's source
============================================================================================================

This pass read where route12's first detailed route stalled, tried spreading the densest bins before
the global route (route13, stopped in its first detailed route and taken out again), moved the line
clock's trunk rule after the last incremental global route, and traced the dense block back to the
stage that fills it. All runs here used this machine's 15 cores, with the thread count given for each.
No routed database came out of this pass, so route10 stays the run of record.

Route12's last markers (read)
-----------------------------

Route12's router report after iteration 25 (written at 14:48, the run stopped in its next iteration)
holds 114 markers: 82 shorts and 32 spacing markers, with 117 boxes (80 on met1, 35 on met2, 2 on
met3). 110 of the boxes lie in x 1,150 to 1,280 and y 1,340 to 1,395 um, 60 of them in x 1,190 to
1,240 and y 1,350 to 1,370 um, between signal nets and the gated clock nets
(``line_clk_leaf_*``, ``line_clk_gated_*``). They are not at the kit update's met1 room: of the 112
markers right of x 1,100 um, 5 lie within 1 um of one of the 370 room obstructions in that window, and
the median distance is about 23 um.

The cells in x 1,140 to 1,290 and y 1,330 to 1,405 um of route12's ``5_1_grt.odb``, against route10's
same window (cell area in um2)::

    kind                                   route12          route10
    clkbuf_8 of synthesis's buffer trees   140   1,927      146   2,009
    repair's wire buffers (wire*)          138   1,727      138   1,720
    repair's load_slew buffers (buf_16)     35     888       36     900
    clock-tree clkbuf_16                    31     776       30     751
    flops                                   55   1,534       55   1,534
    other logic                            133   1,030      124     893
    antenna diodes                          53     133       64     160
    hold buffers                            22     220       21     210

So the window holds the same cells in both runs, at about three quarters of its area, and route10's
route converged there while route12's did not. Around x 1,100 to 1,260 and y 1,200 to 1,370 um, 20 um
bins of eight rows are filled to 90 to 99%; of the design's 12,083 such bins, 73 are above 90% and
most of them are there. The signal pins per 20 um square there (up to 86) are not among the design's
highest (112 at x 1,540, y 1,500 um; median 24, 99th percentile 67), so pin density alone does not
explain the stall.

Route13: spreading the densest bins at the global route (stopped, taken out)
----------------------------------------------------------------------------

At e68a6b0 the global route's hook padded every cell in a bin above 85% by two sites on each side and
legalised (a script of its own, later removed). On route12's tree it padded 2,193 cells in 98 bins and
moved 1,907 of them (mean 16.8 um, largest 115 um); 13 bins stayed above 85% and the block came down
to 70 to 86% (one site: 80 to 93%, 50 bins).

``make flow NUM_CORES=12`` from the global route took three tries:

1. The global-route stage stopped in the stock step's incremental route after timing repair with
   ``GRT-0183`` (heap underflow during 3D maze routing) on ``line_clk_express_4``, one of the ten trunk
   nets with double width and spacing. The global router's maze step does not check a wide rule's
   capacity when it reroutes (OpenROAD's issue threads "Underflow error after antenna repair" and "grt:
   enabling clock nets with NDR in GRT"), and the flow had met the same error on
   clock nets with rules before (the tree is built without them for that reason). The trunk rule now
   comes in at the end of the slew stage, after the flow's last incremental global route
   (``flow/trunk_rule.tcl``, b20dbb4); the detailed router honours it from the database.
2. The antenna repair in the hook places its diodes without regard to instance padding, and its own
   placement check then failed on two padded cells (``DPL-0011``). The padding came off before it
   (924633f).
3. The global route ran through (673 s): no overflow (met1 43.4%, met2 37.8% of capacity), no antenna
   net left, setup +0.008 ns and hold +0.133 ns on the estimate with the flow's wire model, and
   -0.704 ns setup (TNS -9.667 ns) and +0.116 ns hold with the kit update's (``grt_kit_update.rpt``).
   The slew stage (100 s) moved the same 18 output buffers, found 1,541 slew and 2 capacitance
   violations, resized 1,424 cells, added 174 buffers and 287 hold buffers, then 16 and 8 in its second
   round, and left no pin over its limits, setup +0.129 ns and hold +0.153 ns on the estimate, with the
   trunk rule on 10 nets.

Its first detailed route, against route12's and route10's::

    route13  133968 97439 92168 19970 8490 6572 5607 5117 4537
    route12  133345 97946 91426 17707 6893 4728 3664 3365 2717
    route10  120307 83623 79164 13354 3398 2055 1648 1376  907

Of the 6,572 markers at iteration 5, 6,091 lay in x 1,000 to 1,300 and y 1,100 to 1,500 um (1,678 in
the 100 um square at x 1,200, y 1,300 um): the same block and the rows round it into which the
spreading had moved cells. Shorts on met1 (2,904) and met2 (1,987) lead; 953 name a line-clock net
(470 ``line_clk_gated``, 497 ``line_clk_leaf``) and 4 a trunk net. The route came down more slowly than
route12's at every iteration, so it was stopped in its tenth iteration (52 minutes of detailed
routing, iterations of 3.3 to 8 minutes) and the spreading was taken out (3f53d27). The trunk rule's
move stays: it has gone through one global route and slew stage, and the route's markers do not sit
on the trunk.

Where the block's density comes from (read)
-------------------------------------------

The share of row area in the block's bins at each stage of the current flow (route12's stage
databases; rows every 43.5 um from y 1,190 um, columns every 20 um from x 1,060 um)::

    3_3_place_gp   y 1,277: 23 21 22 23 15 21 31 21 23 28 20 15 21 23   (no bin above 85%)
    3_place        y 1,277: 31 37 23 41 73 93 91 97 92 92 58 53 37 31   (47 bins above 85%)
    4_cts          y 1,277: 31 58 91 99 96 97 96 96 96 94 60 65 38 54   (98 bins above 85%)

The global placement leaves the block at 20 to 30%. The window x 1,140 to 1,260, y 1,270 to 1,370 um
then holds 345 ``clkbuf_1`` of synthesis's buffer trees (ABC's fanout buffers, each driving three to
six loads spread over the band), which the placer pulls together because they drive one another. The
placement repair (``3_4_place_resized``) sizes 253 of them to ``clkbuf_8`` and adds 92 ``buf_16`` and
44 ``buf_12`` for slew, 45 ``buf_6`` and 42 ``buf_16`` for wire length and 16 for capacitance in the same
window, which fills it to 90 to 97%; the clock tree then adds its gates' buffers beside them. The cause
of the block is therefore synthesis's buffer trees, which are placed as a clump, and the repair that
makes them strong enough to drive the band, not the cells' own logic.

Trial abc: ABC's buffers removed at the floorplan
-------------------------------------------------

ORFS removes the synthesis's buffers at the floorplan with ``REMOVE_ABC_BUFFERS = 1`` (in place of
the floorplan's own setup repair), so that placement repair buffers each net where its loads lie. The
trial ran in a worktree of 3f53d27 with that one setting added to ``flow/config.mk``, in a flow folder
of its own, from synthesis with 12 threads (started 18:16).

The floorplan removed 4,035 buffers. After the placement repair, which took 24.8 minutes (route12's:
about 13) and found 6,771 slew and 1,531 capacitance violations, resized 6,758 cells and added 17,418
buffers on 6,220 nets, no bin of the design was above 85% (route12's placement: 47), and the block's
bins held 15 to 50% (``3_place.odb``, 141,634 instances against 146,126)::

    3_place (abc)  y 1,277: 33 43 24 15 37 31 25 18 35 31 35 25 27 23

But the repair put the high-fanout nets on chains instead of trees: setup after placement read
-6.88 ns (TNS -6,438 ns) against route12's -1.26 ns (TNS -21 ns), the worst path running from
``u_descrambler.desc_row_q[0]`` through 47 ``buf_6`` and ``buf_8`` in a row (``load_slew*`` and
``wire*``, 9 to 15 loads each) into the B2 accumulator (``flow-timing``, ``place_timing.txt``).

After the clock tree and its repair (457 s, route12's: about 190 s), setup read -1.20 ns and hold
+0.07 ns on the placement estimate (route12: +0.23 and +0.17 ns), and the line clock's insertion
4.584 ns and skew 0.722 ns by ``flow-clock`` on placement parasitics (route12: 3.645 and 0.470 ns).
Its global route did not converge either: the congestion reports after 10, 20 and 30 extra rounds
held 466, 500 and 554 overflowing edges (610, 602 and 690 tracks), nearly all in x 1,400 to 1,800 and
y 1,000 to 1,400 um, where the chains run; route11k's held 16 after 10 rounds. The trial was stopped
in the global route's 38th round.

So removing the trees mends the block's density but costs the timing, the clock tree and the global
route more than it gains, and the flow keeps synthesis's buffers.

Placing each tree's buffers at their loads' centroid would not help either. Read on route12's
``3_3_place_gp.odb``, the 345 ``clkbuf_1`` in the block drive ten loads each (for example
``_65994_`` to ``_66099_``, the leaves under ``_27800_``), and the loads of one leaf span a median
1,361 um (half-perimeter); the leaves' centroids lie a median 266 um from the leaves, all round the
block. Synthesis groups the loads by logic, not by place, so the trees need to be built again by
place, with the loads clustered as a clock-tree builder clusters its sinks. That is not tried yet.

Time on this machine
--------------------

With 12 threads: route13's global-route stage 673 s, its slew stage 100 s, its first detailed route
52 minutes for nine iterations (3.3 to 8 minutes each). Trial abc: synthesis 92 s, floorplan 34 s,
global placement 44 s, placement repair and detailed placement 1,486 s, clock tree 457 s.
