Fourth pass: the whole flow from synthesis (route5)
===================================================

Route5 is the flow at commit 9e88993 from synthesis on a new machine, whose build folder started
empty: ``make flow-place flow-cts flow-grt NUM_CORES=8``, then ``make flow-route flow-finish
NUM_CORES=14``, in ``build/flow``. It has everything that route4 had (runs, third pass record), the
calibrated wire model in every repair, and clk5's tree, in which each clock gate drives one buffer for
each eight buffers of four leaves.

Synthesis took 2.5 minutes, the floorplan 1, and placement 22, of which placement repair took 18. ``make -f flow/flow.mk flow-clock``
on this run's ``4_cts.odb`` reads the same insertion and skew as clk5 on rc1's placement (3.450 and
0.397 ns), so the placement is taken to be rc1's again; the databases were not compared.

Clock tree
----------

The tree step took 7 minutes. Before its repair, with the calibrated placement estimate, setup read
-1.63 ns; after it, setup 0.00 ns and hold +0.10 ns, with 806 hold buffers (8,067.7 um2, 0.74% of
1,084,004.6 um2 of standard cells, ``make -f flow/flow.mk flow-hold`` on ``4_cts.odb``). Line-clock
insertion 3.450 ns and skew 0.397 ns with placement parasitics (``make -f flow/flow.mk flow-clock``),
both within their bars. That report then read the platform's wire model unscaled, not the flow's
calibrated one; with the flow's model (``scripts/clock_report.tcl`` now reads it) the same database
reads insertion 3.815 ns, over the bar, and skew 0.457 ns, which is what the tree's own estimate gave
for clk5 (3.81 ns).

Global route
------------

No overflow, 11,332,842 um, usage 43.4% on met1, 39.7% on met2, 27.2% on met3 and 18.2% on met4. The
flow's repair on global-route parasitics mended 551 slew and 51 capacitance violations (469 cells
resized, 150 buffers). Setup then read -1.164 ns on 56 endpoints (SRAM 4's read data, as on route4)
and repair took it to +0.019 ns; hold read -0.071 ns on 76 endpoints (scan hops into the B2 sums) and
ended at +0.100 ns with 76 buffers. Antenna repair left one net in ``check_antennas``. The step took
24 minutes on 8 threads. On this database with global-route parasitics, ``flow-clock`` reads insertion
3.485 ns and skew 0.543 ns (the earliest sink a flop of SRAM 4's write data at 2.942 ns, the latest a
DCC flop at 3.485 ns; SRAM clock pins from 3.035 to 3.452 ns); with the flow's model, insertion 3.762 ns (over the bar) and
skew 0.533 ns.

Detailed route
--------------

The first detailed route ran on 14 threads and ended after 28 iterations with no violation, in
2 h 53 min (16 h 48 min of processor time). Its counts (``DRT-0199``)::

    125861  88452  83715  20370  8077  4623  3188  2562  1974  1504  672  328  183  159
       103     79     45     45    30    30    27    20    18    18    15   15   15    0

against route4's 396 and route-2's 516 after the eleventh iteration. Iterations 0 to 3 took 10 to 15
minutes each, the eighth to the eleventh 6 to 11 minutes with under two of the 14 threads busy, as
the markers left were few and crowded, and the last ones a few minutes. 9,766,495 um of wire
(met1 3,848,501, met2 3,306,338, met3 1,851,892, met4 759,762; none on met5) and 774,983 vias.

The flow's antenna check after it found 520 violations (``GRT-0012``), where the check after global
routing had left one net: the detailed routes are longer on met3 and met4 than their guides. Its
repair inserted 899 diodes and moved 264 cells, and the router started again from its pin access.

That second route's counts after its first eight iterations (about five minutes each after the
first, on 14 threads)::

    32710  13986  12159  5419  3645  2872  2343  2047

It was still running when this pass had to end, and the stock step writes its database only after
its last antenna round, so route5 has no routed database, GDS or sign-off run, and the whole sign-off
run of record stays route-1's. The flow now saves the first route before the antenna rounds
(``flow-route-first``, ``5_2_route_first.odb``) and runs the rounds as a stage of their own
(``flow-route-antenna``, ``flow/route_antenna.tcl``), so that the next pass can restart from either.

What the next pass starts from
------------------------------

- ``5_1_grt.odb`` of this run, if the build folder is kept; otherwise the flow from synthesis again
  (about an hour to global route on 8 threads).
- The antenna check after the first route found 520 violations where the check after global routing
  found one: the repair after global routing does not foresee the detailed routes. Each round costs a
  route of its own.
- Line-clock insertion is over its bar on the flow's own estimate (3.76 to 3.82 ns) before any
  routing, so the tree has to become faster by about 0.3 ns or more, besides what routing adds
  (route-1: 4.11 ns with sign-off's extraction).
