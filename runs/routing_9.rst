Eighth pass: route9 from synthesis, with the trunk wires really fixed
=====================================================================

Route9 is the flow at 6f67907 from synthesis on a machine that held no earlier build, run by ``make
signoff NUM_CORES=12``. Its antenna stage ran with ``flow/trunk_wires.tcl`` of 073ddd4, which was
committed while the first detailed route was running. Every stage up to the first route had the same
inputs as route8, and its figures repeat route8's exactly: 17,851 buffers from the placement's repair,
6,455 hold buffers after the tree, and at the global route setup +0.111 ns at ss, hold +0.135 ns at ff,
no overflow and one net over the antenna ratio (runs, seventh pass record).

Trunk wires
-----------

On route6b the antenna rounds broke seven of the line clock's ten trunk nets, the only nets with the
double-width rule. The guard committed after that pass set each trunk net's wire type to ``FIXED``
around the route. The router does not read that flag. It takes a wire as fixed only when the paths
inside the wire are encoded ``FIXED``, and it reads the net's own type only to decide whether the net
is routed at all. The guard would therefore have stopped the antenna stage on this run.

The trunk wires are now decoded and written again with every path ``FIXED`` before each route and
``ROUTED`` after it, and the stage still stops if a trunk wire changed. On the routed gcd design of the
flow scripts, whose clock net carries a non-default rule, 60 signal nets were stripped of their wires
and ``detailed_route`` was run again:

.. list-table::
   :header-rows: 1

   * - Clock net's paths
     - Clock net after the route
   * - ``ROUTED`` (the flag alone)
     - rewritten, 42 wire entries before and 54 after
   * - ``FIXED`` (written again)
     - unchanged, and the 60 nets routed with no violation

Writing the wire again keeps every shape. On all 506 routed nets of that design, a round trip to
``FIXED`` and back gave the same shapes, entry count and length.

On route9 the antenna stage reported::

    rtoh trunk wires: 10 nets fixed
    rtoh trunk wires: 10 nets unchanged

First detailed route
--------------------

The first route took 2 h 51 min on 12 threads (460% processor use, 8.3 GB) and ended with no violation
after 28 iterations, two short of the bound of 30. The counts after each iteration were::

    120307 83623 79164 13354 3398 2055 1648 1376 907 840 411 292 257 159
    107 82 64 64 24 23 15 15 6 3 3 3 3 0

From iteration 11 on, each iteration took 10 to 15 minutes for a few hundred violations, with the
elapsed time in a few long workers. Route6b's first route, from a different global route, took
1 h 36 min and 17 iterations. It left 9,455,655 um of wire (met1 3,820,131, met2 3,139,864, met3
1,853,718, met4 641,942) and 801,098 vias. ``check_antennas`` then found 343 nets over the ratio (501
pins), against route6b's 339.

The first route's database has no wire that the router would misread as diagonal
(``flow/wire_misreads.tcl``, 32 s on one thread), so the ``DRT-1010`` stop of the post-route ECO on
route5r did not come from the first route's own wires.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 12 threads
   * - synthesis
     - 3 min 49 s
   * - floorplan, macros, taps, grid
     - 49 s
   * - placement (global 51 s, repair 22 min 37 s, detailed 1 min 10 s)
     - 24 min 42 s
   * - clock tree and its repair
     - 5 min 23 s
   * - global route, repair, antenna hook, kit update what-if
     - 16 min 34 s
   * - first detailed route
     - 2 h 50 min 35 s

Antenna rounds
--------------

The first round put in 502 diodes and routed the block again in 40 min 48 s, ending with no violation
after 15 iterations::

    7690 1616 1271 412 264 247 220 202 184 165 59 28 5 5 0

It took the nets over the ratio from 343 to 27 (31 pins). Two more rounds followed, each ending with
no violation:

.. list-table::
   :header-rows: 1

   * - Round
     - Diodes
     - Route
     - Iterations
     - Nets over the ratio after it
     - Trunk nets
   * - 1
     - 502
     - 40 min 48 s
     - 15
     - 27
     - 10 unchanged
   * - 2
     - 31
     - 12 min 41 s
     - 8
     - 3
     - 10 unchanged
   * - 3
     - 4
     - 8 min 57 s
     - 6
     - 1
     - 10 unchanged

Route6b's first round had broken seven of the ten trunk nets. The first round's database
(``5_2_route_antenna_1.odb``) has no wire that the router would misread either. One net is left over
the ratio after the third round, which the stage allows, as on route6b::

    Net: desc_data\[299\]
      Pin:   u_descrambler.desc_q\[355\]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_4)
      Layer: met1
        Partial area ratio:  529.01
        Required ratio:  400.00 (Side area) (VIOLATED)

Tree and hold buffers
---------------------

``make flow-clock`` after the tree, on placement parasitics at ss, read the same tree as route8::

      kind     leaves    spine join (latest)   join to leaf input   leaf input to sink    sink (latest)
      tap         674                  1.975       0.875 to 2.666       0.293 to 0.532            3.557
      gate       1517                  1.615       1.360 to 2.214       0.232 to 0.462            3.645
      sram         20                  1.975       1.030 to 2.703       0.220 to 0.371            3.435
    FAIL insertion: 3.645 ns, limit 3.5
    PASS skew: 0.470 ns, limit 0.6

The gate branches set the latest sink, as on route5 and route6, so the insertion limit has now been
missed by three different trees (the plan, section Line clock tree). ``make flow-hold`` at the end of
the flow counted 6,638 hold buffers, 66,449 um2 or 5.86% of the standard-cell area of 1,133,727 um2,
within the 8% limit. The hold margin of 0.2 ns costs six times route6's buffers but stays inside the
limit.

Sign-off, as far as it ran
--------------------------

``make signoff`` started the whole sign-off run on route9 at 22:35, after the GDS
(``signoff run signoff/rtoh.toml --out build/signoff/full -j 12 --record``). It had not finished when
this pass ended, so it recorded nothing in ``runs/signoff.csv`` and route6b's run stays the run of
record. The lines it had printed by then, with the passing checks grouped on one line each::

    PASS  lock, design, size, structure, bench, equiv, coverage, crossings, gatesim, placement
    OPEN  antenna      0 of 1 items passed, 477 s
            fail nets: 1 nets break an antenna rule: desc_data[299] on met1 at
            u_descrambler.desc_q[355]$_DFF_P_/SCD (ratio 529.01, at most 400.00)
    PASS  mutants, rtl, grid
    FAIL  parasitics   3 of 4 items passed, 1434 s
            fail pending/*: nothing fails under the pending row rtoh:parasitics: remove the row
    OPEN  electrical   9 of 19 items passed, 1435 s
            fail slew/func/ss_100C_1v60: 579 pins over; worst north_rei_valid 1.2 ns (at most 0.75),
            ANTENNA_10517/DIODE 1.036 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_sram_9.u_macro/dout1[26] 57.03 fF
            (at most 27.56)
    FAIL  slack        48 of 49 items passed, 1438 s
            fail pending/*: nothing fails under the pending row rtoh:slack: remove the row
    PASS  corners, macros, power
    FAIL  clocks       16 of 17 items passed, 1942 s
            fail pending/*: nothing fails under the pending row rtoh:clocks: remove the row
    PASS  sdc
    FAIL  lvs          10 of 11 items passed, 2648 s
            fail pending/*: nothing fails under the pending row rtoh:lvs: remove the row
    PASS  ir           2 of 2 items passed, 2724 s

The slack, parasitics, clocks and LVS checks failed only on their pending rows, which have been removed. Route6b had missed the port-register skew (0.648 ns against 0.5) with its trunk nets open. Every path
meets setup, hold, removal and recovery in both modes at every corner on sign-off's extraction. The
smallest slack in its reports is +0.341 ns for setup in func at ss and +0.070 ns for hold at ff, where
route6b read -0.153 ns and -0.024 ns, so the margins of 0.25 and 0.2 ns covered the loss between the
global route and sign-off. Every net has whole parasitics, where route6b had seven open trunk nets.

.. list-table::
   :header-rows: 1

   * - Check
     - Route6b
     - Route9
   * - slack
     - setup -0.153 ns, hold -0.024 ns, removal in shift -0.136 ns
     - met everywhere (+0.341 ns setup, +0.070 ns hold)
   * - parasitics
     - 7 trunk nets partial
     - every net whole
   * - antenna
     - 2 nets
     - 1 net
   * - electrical
     - 577 slew pins
     - 579 slew pins, and SRAM 9's ``dout1[26]`` at 57.03 fF
   * - clocks
     - port registers 0.648 ns from the mean
     - passed
   * - LVS
     - 7 opens
     - clean
   * - IR drop
     - failed on its empty pending row
     - passed
   * - routing, DRC
     - failed
     - not reported when the pass ended

Not run
-------

The rest of route9's sign-off run (routing and DRC) and the own checks after it,
among them the line clock on sign-off's extraction, did not finish within this pass. The post-route ECO
(``RTOH_POST_ROUTE_ECO=1``) was not run on route9, and neither was ``make kit-eco`` past its global
route.
