Second pass to routing
======================

Global routing overflowed in the first pass (global routing record). This pass found two causes, the scan chain order and the placement density, and one more in the clock tree's routing rule. Global routing of run n20 converged, and that database went on to detailed routing.

Scan chains in netlist order
----------------------------

The first pass stitched the chains in ``POST_GLOBAL_PLACE_SKIP_IO_TCL``. The flow skips the placement without IOs when every pin is already placed, which this floorplan does, and the log of that step says so::

    All pins are placed. Skipping global placement without IOs

At that point 58,307 of the cells had no position, so the stitch sorted flops that all stood at the origin and kept the netlist's order. Each chain then ran through one B2 group's flops by name (``group_sum[0].sum[0]``, ``sum[100]``, ``sum[101]`` and so on), and the placer had to lay 13,700 scan wires in an order that had nothing to do with location. The stitch now runs right after global placement (``POST_GLOBAL_PLACE_TCL``), before legalization and repair. The first pass's tree and density-0.60 routing trials used a database stitched after placement (``make flow-scan``), but its density-0.45 placement had the hook and so the netlist order.

Runs
----

The d runs are commit 1c0b44a (chains in netlist order) with ``PLACE_DENSITY`` set on the command line. The t runs are ef44e16, which stitches after placement and holds the 24 flops of each B2 result bit together in a tile in their plane's stripe while the rest is placed. r1 is the d25 placement with the scripted clock tree of df91a3d. The n runs are df91a3d without tiles, with the trunk rule of f040624 for global routing. Slack is at the slow corner with placement parasitics, insertion and skew are from ``make flow-clock``, and overflow is the sum over the congestion report after the fifth extra iteration (each report lists at most 20,000 places, so figures of 20,000 places are lower bounds).

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Placed WNS (ns)
     - Tree
     - Setup / hold after the tree (ns)
     - Insertion / skew (ns)
     - Overflow
   * - d25
     - 0.25
     - -0.03
     - stock
     - -0.05 / +0.10
     - 6.86 / 0.93
     - 16,689
   * - d30
     - 0.30
     - -0.17
     - stock
     - -0.24 / +0.10
     - 6.84 / 0.95
     - 29,729
   * - d35
     - 0.35
     - 0.00
     - stock
     - +0.46 / +0.10
     - 6.91 / 1.07
     - 56,950
   * - t30
     - 0.30, tiles
     - -0.50
     - stock
     - +0.17 / +0.10
     - 6.93 / 1.10
     - over 198,835
   * - t35
     - 0.35, tiles
     - -0.43
     - stock
     - +0.08 / +0.10
     - 7.07 / 0.94
     - over 218,903
   * - t45
     - 0.45, tiles
     - 0.00
     - stock
     - +0.08 / +0.10
     - 6.97 / 1.00
     - over 265,126, and 278,241 after 25
   * - r1
     - 0.25 (d25)
     - -0.03
     - scripted, trunk rule on every buffer-only clock net
     - +0.05 / +0.10
     - 3.50 / 0.44
     - over 192,728, then ``GRT-0229``
   * - n25
     - 0.25
     - 0.00
     - scripted
     - +0.08 / +0.09
     - 3.87 / 0.43
     - 1,112, and 271 after 10
   * - n20
     - 0.20
     - -0.01
     - scripted
     - +0.20 / +0.09
     - 3.86 / 0.42
     - 83, 29 after 10, 1 after 15; none after 17

Lowering the density helped on its own, but d25 was still at 16,689. The tiles made it far worse. With the flops held in 32 tiles across each stripe, every descrambled bit had to reach a tile anywhere along 1,100 um of the band, and the largest wire-buffer trees in the t35 database were on ``desc_q`` (1,568 buffers, 0.82 m of half-perimeter in the B2 area). The tiles were taken out again in df91a3d.

r1 stopped with::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (223, 176) usage=2222 limit=2200

at about (1,540, 1,215) um, next to the clock gates that the scripted tree moves onto its spine. The trunk rule (double width and spacing on met3 and met4) then covered every clock net that drives only buffers, which included the long nets from each gate's buffers out to its leaves, all starting beside the gate. The rule now covers the spine and the express chain alone.

n20, with the chains stitched after placement, the rule on the spine and a density of 0.20, converged after 17 extra iterations with 11.36 m of wire. Antenna repair inserted 2,516 diodes and then 90 more in the three rounds of the routing hook. Hold repair after the tree added 909 cells, 0.90% of 1,006,176 um2 of standard-cell area. Its tree misses the 3.5 ns insertion target by 0.36 ns, where the same script met it on the d25 placement (3.50 ns), because the cells now spread further from the middle band.

What was not run
----------------

The tiles were not tried at a density below 0.30, and n25 was stopped after ten iterations once n20 had come down to one overflow.
