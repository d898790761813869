Sixth pass: route6b routed, and stages kept by content
======================================================

Route6b's global-routed database (route6's placement at 395c649 with the tree and global route of
44c4389) was taken through the detailed route, the antenna rounds, the fill and the GDS, and then
through the whole sign-off run. In the same pass the flow's stages learned to restart by the content
of their inputs, and the post-route ECO was tried on route5r.

Detailed route
--------------

``make -f flow/flow.mk flow-route flow-finish FLOW_WORK=build/route6 NUM_CORES=12`` (the flow of
6580f79). The first route took 1 h 36 min (1 h 31 min in the router, 10 h of processor time), against
2 h 58 min on 11 threads for route5r, and ended with no violation after 17 iterations::

    117894  84916  81628  12940  3332  1926  1473  1191  918  653  363  106  30  4  4  4  0

It left 9,424,750 um of wire (met1 3,818,969, met2 3,138,058, met3 1,829,649, met4 638,073) and
778,658 vias.

Antenna
~~~~~~~

``scripts/antenna_classes.tcl`` on ``5_2_route_first.odb`` found 339 nets over the ratio (488
pin-layer violations), against route5r's 520:

.. list-table::
   :header-rows: 1

   * - Class
     - Route5r (margin 30%)
     - Route6b (margin 60%)
   * - long data nets
     - 489, median 528 um, on met1 180, met2 153, met3 170
     - 334, median 512 um, on met1 117, met2 116, met3 106
   * - SRAM inputs
     - 27, on met4
     - none
   * - reset tree
     - none
     - 1 (``reset_tree_0_tile_2_7``, 1,129 um, on met2)
   * - clock
     - 4
     - 4 gated leaf nets of 601 to 873 um, on met2 and met3
   * - pin-layer ratio to the limit (median, 90th percentile, worst)
     - 1.31, 2.31, 5.89
     - 1.35, 2.35, 4.50

The buffers at the SRAM pins removed that class, and the wider margin removed about a third of the
data nets, but the violations that remain are just as far over the limit. So the margin protects
nets whose guides already come close and misses the nets that the router lengthens most. The rounds
then took two incremental routes:

.. list-table::
   :header-rows: 1

   * - Round
     - Router's counts by iteration
     - Time
     - Nets over the ratio after it
   * - 1
     - 7910 1951 1620 444 245 196 132 103 88 82 58 38 32 32 0
     - 44 min
     - 16
   * - 2
     - 1023 361 228 63 41 41 ... 0
     - 20 min
     - 2

``MAX_REPAIR_ANTENNAS_ITER_DRT`` is 2, so the stage ended with two nets over the ratio. Each round
reruns the router's first passes over the whole block, which is why even 16 nets took 20 minutes.
The fill took 16 s, the metal fill 50 s, the final report 2 min 34 s and the GDS 30 s. The routed
block has 1,022 hold buffers (0.95% of the cell area).

Step times
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - synthesis (canonicalize, Yosys, database)
     - 4
     - 3 min 54 s
   * - floorplan (with macros, taps, grid)
     - 4
     - 1 min 5 s
   * - global placement, repair, detailed placement
     - 4
     - 28 min 15 s
   * - clock tree
     - 6
     - 6 min 39 s
   * - global route with antenna repair
     - 6
     - 26 min 16 s
   * - first detailed route
     - 12
     - 1 h 36 min
   * - antenna rounds (two)
     - 12
     - about 66 min
   * - fill cells, metal fill, final report, GDS
     - 12
     - 4 min 10 s

A whole flow from synthesis thus takes about 3 h 53 min on these thread counts, and about 3 h 13 min
from the global route.

Stages kept by content
----------------------

Every stage from synthesis to the GDS now runs through ``flow/stage.py`` (the flow's notes, section
Restart). To let ``make signoff`` start from route6b's databases, they had to carry stamps. The flow
was run again from synthesis to detailed placement at HEAD 6580f79, on 4 threads as route6 had been
(34 min), into a folder of its own. The netlist was the same line for line apart from the source
paths in its attributes, and ``3_place.odb`` written as DEF was identical to route6's, so the
placement repeats exactly from the committed inputs. The tree, the global route and the route stages
had run from inputs whose content is the same at HEAD, apart from the antenna stage's argument list,
which moved unchanged into ``flow/route_args.tcl``. The stamps of every stage were therefore written
by ``make signoff STAGE_ADOPT=1 NUM_CORES=12``, which kept every stage, ran the checks that follow
them and then the whole sign-off run. Each stamp records ``adopted: true``.

Post-route ECO on route5r
-------------------------

``make -f flow/flow.mk flow-eco FLOW_WORK=build/eco5r NUM_CORES=3`` on a copy of route5r's filled
database, with the ECO's own extraction by the kit's max and min rules. Before the repair it read
setup -0.23 ns (TNS -1.01 ns) and hold +0.05 ns, as sign-off had on the same database (-0.227 and
+0.050 ns). ``repair_design`` with a 15% margin mended 604 slew and 10 capacitance violations (455
cells resized, 96 buffers), setup repair reached +0.016 ns by sizing up 34 cells, and hold repair
added 108 buffers. 2,239 nets lost their wires. The incremental global route then took about 30
minutes on one thread, and the detailed route stopped 17 minutes into its first pass with 110
``DRT-1010`` errors (an unsupported non-orthogonal wire), on nets that the ECO had not touched, such
as ``reg_rdata[31]`` and several reset-tree nets. Written out as DEF, the wire of ``reg_rdata[31]`` in
the ECO's start database is orthogonal. The cause was not found in this pass, so ``make flow`` does
not run the ECO, and route6b went to sign-off without it.

Sign-off on route6b
-------------------

``make signoff STAGE_ADOPT=1 NUM_CORES=12`` at 78d7029 kept every stage, ran the checks that follow
them (about 6 minutes) and then ``signoff run signoff/rtoh.toml --out build/signoff/full -j 12
--record``, which took 81 minutes, most of them in the DRC deck. Its last line::

    SIGNOFF FAIL rtoh (not signed off): 20 passed; failed: routing, ir, drc, lvs, parasitics, clocks;
    open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``ir`` failed only because its pending row had nothing left under it. The layout failures have one
cause. The first route had left the line clock's ten trunk nets, the only nets with the double-width
rule, whole (``line_clk_express_1`` ran on met3 and met4 from the east edge to the spine, as written
out from ``5_2_route_first.odb``). After the two antenna rounds seven of them were in two or three
pieces, with some double-width segments shrunk to points. Sign-off found the same seven nets open in
routing and LVS, with partial parasitics at every corner, and the shrunk segments under the
minimum-area rules (m3.6 19, m4.4a 2, the only DRC markers). The port registers' clock skew (0.648
ns against 0.5) was measured on that broken tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Route6b
     - Route5r (fifth pass, part of the checks)
   * - function and logic (bench, equivalence, gate simulation, coverage, mutants, crossings, rtl)
     - pass (mutants 28 of 30 and 16 of 20)
     - not run
   * - grid, macros, placement, power, corners
     - pass (power 297.8 mW, 143.1 mW of it in the SRAMs)
     - grid, macros and corners pass, placement and power not run
   * - ir
     - 0.61% on VDD and 0.60% on VSS (11.0 mV), fed at the 366 strap ends
     - not run
   * - antenna
     - open: 2 nets (worst net4569 on met2, 543.61 against 400)
     - open: 520 nets
   * - routing, lvs, parasitics, drc
     - fail: 7 trunk nets open, 21 minimum-area markers on them
     - pass
   * - clocks
     - fail: port registers 0.648 ns from the mean at ss against 0.5 (31 of 1,095)
     - pass
   * - slack
     - open: setup -0.153 ns in func at ss (5 endpoints, from ``u_capture.read_address[11]`` to SRAM
       0's read enable ``u_sram_0.read_address_q[8]``), hold -0.024 ns at ff (2 scan hops in the
       descrambler), removal in shift -0.136 ns at tt (``line_rst_n`` to the line reset synchronizer)
     - open: setup -0.227 ns, hold and removal met
   * - electrical
     - open: 577 pins over the 0.75 ns slew limit at ss (worst the output ``north_rei_valid``, 1.157
       ns), no pin over its capacitance limit
     - open: 236 slew pins, ``dout1`` of SRAMs 9 and 4 over their capacitance

The read registers beside the SRAM pins answered the ``dout1`` capacitance, and the static drop is
far inside the 3% limit, below the plan's estimate of 21 to 30 mV. Of the 577 slew pins, 410 are
diode pins. The global-route stage added 15,983 diodes on 3,161 nets, up to 55 on one net
(``scan_hop_0_80`` has 41), because its hook repairs antennas in five rounds after the stage's own
repair and each round stacks diodes, and nothing repaired slew after them.

The worst setup path in func at ss starts at a register whose clock comes through two delay cells of
the tree's padding, and its data crosses the block through chains of wire buffers::

      Startpoint: u_capture.read_address[11]$_DFFE_PP_
      Endpoint: u_sram_0.read_address_q[8]$_DFFE_PP_
          0.3332 v line_clk_spine_inverter_0/Y (sky130_fd_sc_hd__inv_16)
          1.2712 ^ line_clk_pad_buffer_3038/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
          2.1133 ^ line_clk_pad_buffer_3344/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
          3.3298 ^ u_capture.read_address[11]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_2)
          4.4524 v u_capture.read_address[11]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
         10.3673 v _89797_/Y (sky130_fd_sc_hd__o21ai_4)
         13.8993 v load_slew1266/X (sky130_fd_sc_hd__buf_4)
         13.9111 v u_sram_0.read_address_q[8]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxbp_1)
         -0.1527   slack (VIOLATED)

The worst hold path at ff in both modes is a scan hop, and the removal miss in shift is the reset
pin straight into the line reset synchronizer, which scan mode bypasses::

      Startpoint: u_descrambler.out_q[74]$_DFF_PN0_
      Endpoint: u_descrambler.desc_q[322]$_DFF_P_
          1.2536 ^ u_descrambler.desc_q[322]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)
          1.2771   library hold time
         -0.0235   slack (VIOLATED)

      Startpoint: line_rst_n (input port clocked by line_clk)
      Endpoint: u_line_reset_sync.release_meta$_DFF_PN0_ (removal check, shift, tt)
          2.0928 ^ u_line_reset_sync.release_meta$_DFF_PN0_/RESET_B
          2.2289   library removal time
         -0.1361   slack (VIOLATED)

Fixes made after the run
~~~~~~~~~~~~~~~~~~~~~~~~

- The antenna rounds and the ECO hold the trunk nets' wires fixed during their routes and stop if a
  trunk wire changed (``flow/trunk_wires.tcl``, ``make flow-trunk-bad`` shows the guard failing on
  ``tests/cases/bad_trunk``). Whether the router leaves fixed wires alone was not tried on the block
  in this pass; the guard stops the stage if it does not.
- A repair of slew and capacitance after the hook's diodes was tried twice on route6b's tree (``make
  -f flow/flow.mk flow-grt FLOW_WORK=build/grt7 NUM_CORES=8``, 22 and 21 minutes). Both stopped with
  ``EST-0104`` (inconsistent parasitics state) at the first ``estimate_parasitics -global_routing``
  after ``repair_antennas``, once inside an incremental global route and once before it. The change
  was taken out again, so the hook is as it was for route6b. The same trials showed how the hook
  stacks diodes: its five rounds put in 7,853, 3,256, 1,469, 710 and 110 diodes, with 6,236, 792, 87,
  11 and 6 jumpers, and left 29 nets inside the margin.

Open after this pass
--------------------

- Route the block again with the trunk guard (about 70 minutes from the first route, and 3 h 15 min
  with a new global route), and judge the guard and the antenna count.
- A slew repair after the global-route diodes that does not stop on ``EST-0104``, or fewer diodes.
- The post-route ECO for the small setup, hold and removal misses, once its detailed route runs
  through (``DRT-1010`` on route5r).
- The diode stacking itself: five rounds at a 60% margin put 15,983 diodes on 3,161 nets. A bound on
  wire length in the placement's repair would split the long data nets that break the rule, and
  would cost a whole run from placement.
- The line clock's insertion and skew on a whole tree with sign-off's extraction.
- The kit update by ECO on the signed-off database, and the hand-off views of both designs.
- Two antenna rounds leave nets over the ratio whenever the first route has more than a few hundred,
  so the round count or the margin must rise if the margin alone does not bring the first route's
  count down.
