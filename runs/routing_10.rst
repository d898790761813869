Ninth pass: route10 from synthesis, antenna rounds past the bound, and the first whole sign-off since route6b
=============================================================================================================

Route10 is the flow at b6306e9 from synthesis on a new machine that held no earlier build, run by
``make flow NUM_CORES=12``, with the antenna stage of acf2033, committed while the first detailed route
ran. Its figures up to the end of the first detailed route repeat route9's exactly: 17,851 buffers from the placement's repair; the tree's sinks at 3.645 ns at the
latest (placement parasitics, ss) with 0.470 ns of skew; at the global route setup +0.111 ns at ss,
hold +0.135 ns at ff, no overflow, and -0.595 ns of setup with the kit update's wire capacitance; and
the first detailed route's counts after each iteration::

    120307 83623 79164 13354 3398 2055 1648 1376 907 840 411 292 257 159
    107 82 64 64 24 23 15 15 6 3 3 3 3 0

Stage times
-----------

This machine is faster than route9's: the same stages took 2 h 11 min from synthesis to the GDS,
against about five hours on route9's (runs, eighth pass record).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time on 12 threads
   * - synthesis
     - 1 min 28 s
   * - floorplan, macros, taps, grid
     - 34 s
   * - placement (global 35 s, repair 13 min 10 s, detailed 47 s)
     - 14 min 40 s
   * - clock tree and its repair
     - 3 min 9 s
   * - global route, repair, antenna hook, kit update what-if
     - 9 min 52 s
   * - first detailed route
     - 1 h 5 min 32 s
   * - antenna rounds (four)
     - 31 min
   * - fill cells, metal fill, final report, GDS
     - about 3 min

Antenna rounds
--------------

The stage now goes on past its bound of three rounds while each round lowers the count of nets over
the ratio, up to six rounds (``flow/route_antenna.tcl``). The first three rounds repeated route9's, and
a fourth put one diode on the last net::

    rtoh antenna round 1: 343 nets over the ratio, bound 3, at most 6 while the count falls
    rtoh antenna round 2: 27 nets over the ratio, bound 3, at most 6 while the count falls
    rtoh antenna round 3: 3 nets over the ratio, bound 3, at most 6 while the count falls
    rtoh antenna round 4: 1 nets over the ratio, bound 3, at most 6 while the count falls
    rtoh antenna rounds: 4, 0 nets over the ratio after them

.. list-table::
   :header-rows: 1

   * - Round
     - Diodes
     - Router iterations
     - Ended at
     - Trunk nets
   * - 1
     - 502
     - 15
     - 02:23
     - 10 unchanged
   * - 2
     - 31
     - 8
     - 02:29
     - 10 unchanged
   * - 3
     - 4
     - 6
     - 02:34
     - 10 unchanged
   * - 4
     - 1
     - 2
     - 02:37
     - 10 unchanged

Each round's route ended with no violation. The route left 9,461,175 um of wire (met1 3,823,922,
met2 3,139,889, met3 1,851,779, met4 645,586) and 803,611 vias (sign-off's routing check).

Sign-off of route10 as routed
-----------------------------

``make signoff-frozen NUM_CORES=6`` ran the whole sign-off run on route10's GDS and database in 37 min
(``signoff run signoff/rtoh.toml --out build/signoff/full -j 6 --record``), then the project's own
checks. It ended::

    SIGNOFF FAIL rtoh (not signed off): 25 passed; failed: routing, antenna, drc; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Routing, antenna and DRC failed only on their pending rows, which had nothing left under them and have
been removed::

    FAIL  routing      6 of 7 items passed, 1418 s
            fail pending/*: nothing fails under the pending row rtoh:routing: remove the row
    FAIL  antenna      1 of 2 items passed, 231 s
            fail pending/*: nothing fails under the pending row rtoh:antenna: remove the row
    FAIL  drc          3 of 4 items passed, 2224 s
            fail pending/*: nothing fails under the pending row rtoh:drc: remove the row

So the route has no router violation, no net over the antenna ratio, no DRC marker (the SRAMs are
black boxes to the deck, and density was not checked), a clean LVS, whole parasitics at every corner,
and the ten trunk nets whole. Every path meets setup, hold, removal and recovery in both modes at every
corner. Static IR drop is 0.61% (11.0 mV) and power 298.9 mW.

Electrical stays open with the same figures as route9: 579 pins over the 0.75 ns slew limit at ss
(worst the output ``north_rei_valid``, 1.200 ns, then diodes such as ``ANTENNA_10517``, 1.036 ns), one
pin at tt (``north_rei_valid``, 0.828 ns), and SRAM 9's ``dout1[26]`` at 57.03 fF against 27.56 fF at
ss (53.32 at tt, 47.97 at ff). The 579 pins lie on 234 nets, of which 437 pins are diodes. The worst
nets are two-sink nets about 320 to 510 um long, driven by a ``buf_2`` or ``inv_2``, that carry 22 to 41
diodes: scan hops (``scan_hop_0_80``, 41 diodes), the B2 check's row loads
(``u_b2_check.received_row[1].load``, 38), and a few long data nets. The rest are short nets driven by
weak cells such as ``o21ai_0``, just over the limit at ss.

Worst paths on sign-off's extraction, each mode's setup at ss and hold at ff::

    func  setup ss  +0.3407  u_capture.read_address[11] -> u_regs.u_line.read_data[25]      (line_clk)
    func  hold  ff  +0.0703  u_rotator.rot_q[177]       -> u_descrambler.desc_q[177]        (line_clk)
    shift setup ss  +2.7249  u_regs.u_ctrl.hold_address[1] -> u_regs.u_line.read_data[4]   (path delay)
    shift hold  ff  +0.0703  u_rotator.rot_q[177]       -> u_descrambler.desc_q[177]        (line_clk)

The own checks passed the floorplan and chain cases, the reset simulation, the scan shift on the
routed database and the line clock's bad case, and then the line clock on sign-off's slow-corner
extraction failed, which stopped the target before the hold-buffer check (that check passed at the end
of the flow, 5.86%, 6,638 cells)::

      kind     leaves    spine join (latest)   join to leaf input   leaf input to sink    sink (latest)
      tap         674                  2.020       0.820 to 2.606       0.287 to 0.504            3.835
      gate       1517                  1.624       1.407 to 2.305       0.235 to 0.472            3.766
      sram         20                  2.021       1.001 to 2.632       0.219 to 0.386            3.603
    FAIL insertion: 3.835 ns, limit 3.5
    FAIL skew: 0.755 ns, limit 0.6

With every trunk net whole, the routed tree reads 0.19 ns later at its latest sink than on placement
parasitics, and the latest sink is now on a tap branch. Sign-off's clocks check passed, with the port
registers within 0.306 ns of their mean at ss in func.

Post-route ECO trials
---------------------

Two trials ran the post-route ECO (``make -f flow/flow.mk flow-eco RTOH_POST_ROUTE_ECO=1``) on copies of
route10's ``5_route_before_eco.odb``, each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics
     - Repair
     - Incremental global route
   * - eco1
     - the ECO's own extraction (about 1.5 min a corner)
     - 628 slew, 1 capacitance and 1 fanout violations found; 533 cells resized, 92 buffers in 149
       nets, 12 hold buffers; 1,980 nets to route again
     - 50 maze rounds (the default), 18.6 min on one thread; stopped in its detailed route to free
       memory, with three routes and a sign-off run sharing 47 GB
   * - eco2
     - sign-off's (``ECO_SPEF_DIR``)
     - 629 slew, 1 capacitance and 1 fanout violations found; 533 cells resized, 92 buffers in 150
       nets, 18 hold buffers; 1,992 nets to route again
     - five rounds with the congestion allowed; the stage wrote its globally routed database under
       five minutes after it started, with 1,165 overflows left on 1,992 nets

The two sources of parasitics gave the same repair within a few pins, and the ECO's own timing read
the same worst slews as sign-off (``north_rei_valid`` 1.20 ns, ``ANTENNA_10517`` 1.04 ns), so the flow's
own extraction stands in for sign-off's inside ``make flow``. ``flow/eco.tcl`` now ends the incremental
global route after five rounds with the congestion allowed.

Trial eco2's detailed route on two threads took 70 minutes and ended with no violation after 17
iterations::

    18076 6089 5135 1798 1278 939 831 658 603 524 329 126 60 20 3 2 0

Its violations had sat in one place: at iteration 5, 765 of the 939 markers lay within x 1,000 to
1,400 um and y 1,000 to 1,400 um, the dense cluster left of the block's centre. ``check_antennas`` then
found 36 nets over the ratio, and the first antenna round stopped in the router::

    [INFO GRT-0015] Inserted 50 diodes.
    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` routes the diodes' nets again in the incremental global router, which still counts
the other nets' wires as blockages, and unless it is given ``-allow_congestion`` it marks the new
guides congested, which the detailed router refuses. The ECO's antenna rounds now pass that flag, go
on as the antenna stage's do (three rounds, then more while each lowers the count, up to six), and the
routed database is saved before them (``5_4_eco_routed.odb``). A first run of the ECO stage in the
flow's own folder, started from the same script as eco2, was stopped in its detailed route (iteration
9, 548 violations, a course that followed eco2's) once eco2 showed that it would stop the same way.

Kit update ECO on route10 as routed (trial)
-------------------------------------------

``make kit-eco NUM_CORES=6`` ran on route10's ``6_final.odb`` before the post-route ECO, beside the
sign-off run. With the update's extraction (about 90 s a corner), its own lines were::

    rtoh kit eco: slack before (ns): slow setup -0.229 hold 0.416, typ setup 3.480 hold 0.177, fast setup 4.167 hold 0.069; 1843 slew and 1 capacitance violations
    rtoh kit eco: 1235071 metal fill shapes removed
    rtoh kit eco: swapped 14249 instances of 4 banned masters in place
    rtoh kit eco: 183 swapped cells moved by legalization, 1257 other cells resized (599 of them moved), 0 moved, 365 added, 0 removed, 156854 unchanged
    rtoh kit eco: 34792 nets to route again, and 0 untouched nets whose wires the router would misread
    rtoh kit eco: slack after repair, changed nets estimated (ns): slow setup 0.052 hold 0.353, typ setup 3.412 hold 0.194, fast setup 4.136 hold 0.101; 54 slew and 0 capacitance violations

Its incremental global route took 22 minutes (50 maze rounds). Its detailed route did not converge::

    140618 82826 76889 39395 31701 29050 27313 26837 26396

Each iteration from the fifth took about ten minutes, and all 16,008 markers written at iteration 5
lay within x and y 800 to 1,600 um, the dense cluster at the block's centre where the swapped cells
grew into the room beside them. The run was stopped after 2 h 29 min of detailed routing, since the
frozen database it started from was about to change with the post-route ECO and the route was not
converging. The kit update's route therefore needs more than the room beside each cell in that
cluster; that is open.

Post-route ECO in the flow
--------------------------

``make flow NUM_CORES=8 RTOH_POST_ROUTE_ECO=1`` then ran the ECO stage on route10 in the flow's own
folder with its own extraction and the script of 39e606b. Its repair matched trial eco1's (628 slew,
1 capacitance and 1 fanout violations; 533 cells resized, 92 buffers in 149 nets, 12 hold buffers;
1,980 nets to route again). The stage took 74 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Router iterations (violations after each)
     - Ended at
   * - reading, repair, legalization, incremental global route
     -
     - 04:35
   * - detailed route
     - 17885 6108 5225 1718 1123 798 725 656 548 318 211 110 28 23 23 23 0
     - 05:06
   * - antenna round 1 (37 nets, 73 diodes)
     - 3707 1661 1465 844 696 657 616 501 402 200 83 66 66 0
     - 05:31
   * - antenna round 2 (5 nets, 6 diodes)
     - 231 83 95 45 39 39 0
     - about 05:40
   * - antenna round 3 (1 net, 1 diode)
     - 0 (two iterations)
     - 05:45

The ten trunk nets were unchanged after every route, and one net stayed over the antenna ratio, so the
rounds stopped there. The stage then failed at the fill cells::

    [INFO DPL-0001] Placed 520199 filler instances.
    [WARNING DPL-0011] Padding check failed (48).
    [ERROR DPL-0033] detailed placement checks failed.

The padding that ``flow/padding.tcl`` sets for the global route, to keep room beside the cells that the
kit update widens, was still set in the ECO's session, so each filler in that room counted as a
padding failure. The flow's own fill stage runs in a session without it. ``flow/eco.tcl`` now clears
that padding before the fill cells. No database came out of the stage, so route10's frozen database
is the one without the ECO, its sign-off run above stays the run of record, and the ECO stays off by
default.

Trial eco3 then ran the ECO and the finish stages with that fix on a copy (``make -f flow/flow.mk
flow-eco flow-finish RTOH_POST_ROUTE_ECO=1 FLOW_WORK=... ECO_SPEF_DIR=...`` with the flow's own
parasitics, 12 threads). Its router counts repeated the flow's run iteration for iteration, its stage
took 77 minutes, and this time it wrote the filled database and the GDS::

    rtoh eco: slack before (ns): slow setup 0.342 hold 0.458, typ setup 3.563 hold 0.173, fast setup 4.222 hold 0.073
    rtoh eco: slack after repair, changed nets estimated (ns): slow setup 0.331 hold 0.458, typ setup 3.563 hold 0.200, fast setup 4.200 hold 0.100
    rtoh eco: 104 cells added, 533 resized or moved, 0 removed, 1980 nets to route again, and 0 untouched nets whose wires the router would misread
    rtoh eco: 71.6 min of detailed routing on 12 threads, 3 antenna rounds, antenna nets 0 before and 1 after

The floorplan and chain checks passed on it; the hold-buffer check could not run in the copy, which
has no placed database to compare with. ``signoff run signoff/rtoh.toml -D work=... --only
electrical,antenna,slack`` on it (SIGNOFF FAIL, a partial run) read::

    FAIL  antenna      0 of 1 items passed, 163 s
            fail nets: 1 nets break an antenna rule: u_rotator.g_plane[2].pair[96] on met1 at
            u_rotator.in_q[154]$_DFF_P_/SCD (ratio 539.79, at most 400.00)
    OPEN  electrical   7 of 19 items passed, 555 s
            fail slew/func/ss_100C_1v60: 316 pins over; worst wire6937/A 6.587 ns (at most 0.75),
            _79083_/Y 6.003 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 8 pins over; worst _79083_/Y 563.6 fF (at most 132.8),
            _79218_/Y 489.4 fF (at most 132.8)
    FAIL  slack        47 of 48 items passed, 556 s
            fail setup/func/ss_100C_1v60: -1.501 ns (at least 0), u_rotator.start_q$_DFF_PN0_/Q to
            u_descrambler.desc_q[235]$_DFF_P_/D; 3 of 29250 endpoints miss, by 2.281 ns in all

So the ECO took the slew pins from 579 to 316 but made a few nets far worse: ``_79083_``, an
``xnor2_2`` that it sized up to ``xnor2_4`` and moved by 8 um, drives 563.6 fF where its net was within
its limit before, and three setup endpoints miss by up to 1.5 ns. The cells did not move far, so the
load is in the new wires. The most likely cause, not yet confirmed by reading those nets' routes, is
the shortened incremental global route: it left 1,165 overflows, most of them in the dense cluster left
of the centre, and the detailed router then laid some rerouted nets the long way round it. The ECO
therefore stays off, and the next attempt should read those nets' wires first.

Hand-off views of route10
-------------------------

``make handoff-views HANDOFF_THREADS=2`` wrote the frozen block's views from route10's database and GDS
(the one without the post-route ECO) into ``build/handoff/frozen`` in about 15 minutes, and their check
passed::

    PASS rtoh.lef: 1196 signal pins, names, order and directions; supplies VDD, VSS; signal pins on met2, met3
    PASS rtoh.v: 35 ports, names, order, directions and ranges
    PASS rtoh_ss_100C_1v60.lib: 35 pin and bus groups, names, order, directions and ranges; pg_pins VDD, VSS; 1727 timing groups
    PASS rtoh_ss_100C_1v60.spef: 1196 ports, names and directions (order not meaningful in SPEF); 90481 nets
    PASS rtoh_func.sdc: 3608 commands, ports of the RTL only, both clocks, case analysis 0 on scan_en and scan_mode, 8 exceptions each with a reason
    VIEWS PASS: 12 of 12 files pass

The slow-corner model carries the line clock's tree path at 2.639 to 3.767 ns, the ctrl clock's at
0.611 to 0.631 ns. No views of a design after the kit update were built, since its route did not
converge.
