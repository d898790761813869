Twelfth pass: synthesis's buffer trees rebuilt by place (route14, route15)
=========================================================================

This pass rebuilt synthesis's buffer trees from their loads' places after global placement, the cause
of the dense block that stalled route12's and route13's detailed routes (eleventh pass record), and
took the flow from synthesis to the GDS with it. All runs here used this machine's 15 cores, with the
thread count given for each. The machine was new at the start of the pass, so every stage ran again
from synthesis.

The trees rebuilt by place (route14, 111d6bf)
---------------------------------------------

``flow/tree_rebuild.tcl`` runs in the global-placement hook after the SRAM registers. It takes apart
each tree of two or more of synthesis's buffers (a ``buf`` or ``clkbuf`` with a Yosys name whose output
reaches no port and no dont_touch net), puts its loads on the root net, splits them into groups of at
most ten by halving the longer side of their box at the median, gives each group a ``buf_4`` at its
centre, and groups the buffers the same way until the root drives at most ten. On this run it rebuilt
146 trees: 3,470 buffers out and 3,580 in, at most three levels, in 2 s.

The share of row area in 20 um bins of eight rows (a script outside the repository, on each stage's
database), against route12's figures in the eleventh pass record::

    stage         bins above 85%     highest bin
                  route14  route12   route14
    3_place            0       47    70% (x 1,190, y 1,643 um)
    4_cts             23       98    about 100% (x 2,430, y 1,295 um)

After the tree, the densest bins hold the tree's own delay cells: of the cells in x 2,380 to 2,530 and
y 1,220 to 1,320 um, 209 are ``line_clk_pad_buffer`` and 141 ``line_clk_gated_buffer``, which
``flow/clock_trunk.tcl`` places at the inputs of the gates' buffers beside the spine.

The placement repair (``3_4_place_resized``, 722 s with 12 threads) found 8,381 slew and 1,452
capacitance violations, resized 8,368 cells and added 15,064 buffers on 7,909 nets (trial abc: 6,771,
1,531, 6,758 and 17,418). Setup after placement read -1.99 ns (TNS -85.17 ns; route12: -1.26 ns and
-21 ns). The worst path runs from ``u_descrambler.result_select_q[36]`` through four buffers of its
rebuilt tree (1.8 ns, two of them ``load_slew`` buffers that the repair added to the tree's upper nets)
and the B2 logic at x 2,160, y 850 um, then 7.7 ns of wire buffers to SRAM 0's write-data registers at
x 190, y 1,870 um. The tree's repair took it to +0.09 ns setup and +0.19 ns hold on the placement
estimate; the line clock's insertion read 3.649 ns and its skew 0.468 ns (``flow-clock`` on placement
parasitics; route12: 3.645 and 0.470 ns), and hold buffers 6.13% of the cell area (6,473 cells).

``make flow NUM_CORES=12`` from the tree stage on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route (``5_1_grt``)
     - 687 s (pin access 89 s, route 124 s with 19 extra rounds, repair_design 101 s, repair_timing
       183 s, antenna hook 110 s)
     - no overflow (met1 39.8%, met2 28.1% of capacity), setup +0.064 ns and hold +0.169 ns on the
       estimate; with the kit update's wire model -0.649 ns setup (TNS -26.7 ns) and +0.154 ns hold
       (``grt_kit_update.rpt``); no antenna net left
   * - slew stage
     - 85 s
     - 18 output buffers moved beside their pins, 1,803 slew and capacitance pins over before and none
       after, setup +0.031 ns, hold +0.199 ns, trunk rule on 10 nets
   * - first detailed route
     - 1,376 s (23 min)
     - 0 violations after 12 iterations
   * - antenna rounds
     - 555 s
     - 168 nets over the ratio after the first route, 10 after the first round, none after the second
   * - fill cells, metal fill, final report, GDS
     - 11 s, 135 s, 28 s
     - GDS written

The first detailed route, against route12's, route13's and route10's::

    route14  81038 50532 45277 3528  268  175   41   40   40   11   11    0
    route12 133345 97946 91426 17707 6893 4728 3664 3365 2717 ...  (stalled at 114, stopped)
    route13 133968 97439 92168 19970 8490 6572 5607 5117 4537      (stopped)
    route10 120307 83623 79164 13354 3398 2055 1648 1376  907 ...

So the route converged in 23 minutes where route10's first route took 66, and the stall of route12
and route13 is gone with the dense block. The whole flow from synthesis to the GDS took about
1 h 27 min with 12 threads.

The floorplan check on the final database then stopped: ``rtoh scan: no first stage found in
synchronizer u_request_sync``. The hold repair after the tree had put a ``dlygate4sd3_1`` between the
two stages of ``u_regs.u_line.u_request_sync`` and of ``u_regs.u_line.u_ctrl_alive_sync``. The stages
sat on two join branches of the line clock whose clocks reached them 0.14 ns apart at ff (an STA
session on the final database with the placement estimate, outside the repository), so the path
between them held +0.13 ns without the cell, under the flow's 0.2 ns hold margin. A delay between the
stages takes resolution time from the synchronizer. Since 8474ea1 the net from each stage to the next
carries only that D pin and is dont_touch, and any other load of the stage's output (the next flop's
scan input, on all seven such nets) moves behind a ``buf_2`` of its own, where hold repair can still
pad it (``flow/cts_pre.tcl``).

Sign-off of route14 (a copy of its stage databases, 111d6bf)
------------------------------------------------------------

``signoff run signoff/rtoh.toml -j 6`` on a copy of route14's results, without ``--record``, took
42 minutes (drc 2,503 s of it): every check passed but ``electrical`` (open on its pending row) and
``record`` (its figures differ from route10's recorded ones: cell area 1.106e6 um2, wire 7.57e6 um,
power 286.3 mW, setup +0.014 ns). Slack met in both modes at every corner: setup +0.014 ns in func at
ss on ``u_regs.u_line.read_data[22]``, hold +0.072 ns at ff on a scan input of SRAM 4's read data.
Routing, antenna, DRC, LVS, IR (static, at the 366 feed points) and the parasitics passed.

The electrical check found 4 pins over the 0.75 ns slew limit at ss, against route10's 579 and its
SRAM output over capacitance: the input of ``output1148`` (the output buffer of
``north_rei_count[1]``, 0.792 ns) and three wire buffers of long chains (``wire11415``, ``wire11399``
and ``wire11388``, 0.751 to 0.774 ns). The slew stage had held them to 0.85 of the limit on its
estimate, so sign-off's slew on them was at least 1.18 to 1.24 times the estimate.

Trial ecoT: the kit update on route14
-------------------------------------

``make kit-eco NUM_CORES=6`` in the same copy, with the kit update's views from ``make kit-update``:

* swaps: 6,587 ``xor2_1``, 722 ``xnor2_1``, 158 ``mux2i_1`` and 6,889 ``dlygate4sd3_1`` (14,356 cells)
* slack with the update's extraction before the ECO: setup -0.479 ns at ss (27 endpoints, TNS
  -4.145 ns), hold +0.072 ns at ff
* repair: 332 slew pins, 228 cells resized and 72 buffers; setup repair left -0.209 ns on the estimate
  (``RSZ-0062``, worst ``u_regs.u_line.read_data[23]``); 3 hold buffers
* changes: 25 swapped cells moved by legalization, 310 other cells resized (147 moved), 79 added,
  153,331 unchanged; 31,580 nets routed again
* detailed route: 41,427, 16,489, 14,846, 995, 19, 3 and then 2 to 6 violations, and none after its
  twentieth iteration (32.6 minutes with 6 threads); two antenna rounds (831, 246, 234, 1, 0), no
  antenna net left; fill, final report and GDS
* after the ECO, on the update's extraction: setup -0.814 ns at ss (12 endpoints, TNS -2.346 ns),
  hold +0.073 ns at ff, 34 slew pins over

So the ECO's route now converges where route10's did not (26,396 violations after nine iterations,
ninth pass record), but the frozen design's +0.014 ns of setup left it short: the register read-back
paths lose about half a nanosecond to the update's wire capacitance. No sign-off run was made on it.

Route15: the synchronizers held and the slew stage at 25% with setup repair (667fdee)
-------------------------------------------------------------------------------------

Route15 is the flow of 667fdee (the commits 8474ea1 and 667fdee on route14's): the synchronizer stage
nets dont_touch before the tree, and the slew stage at a 25% slew margin with a setup repair at the
flow's margin before each hold repair. It ran from the tree stage with 8 threads (synthesis,
floorplan, global placement and placement are route14's, kept by their stamps).

At 25% without the setup repair (a first try of the slew stage, stopped in its detailed route), the
stage ended at -0.053 ns setup on the estimate: the repair had put wire buffers on the register
read-back paths (``u_capture.read_address[9]`` through the read multiplexer into
``u_regs.u_line.read_data[23]``, -0.048 ns, with a ``buf_4`` of 0.38 ns added on one of its nets),
which had also been route14's worst at sign-off. The setup repair was then added (667fdee).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - tree
     - 272 s
     - 7 synchronizer nets held, 7 side loads behind a ``buf_2``; setup +0.09 ns, hold +0.11 ns;
       insertion 3.649 ns, skew 0.468 ns (placement parasitics); hold buffers 6.13%
   * - global route
     - 645 s
     - no overflow; setup +0.064 ns and hold +0.125 ns on the estimate; with the kit update's wire
       model -0.649 ns setup (TNS -26.7 ns), +0.132 ns hold
   * - slew stage
     - 132 s
     - 1,803 pins over before; first round 3,427 slew violations at 25%, 3,065 cells resized and 483
       buffers added, setup repair on 25 endpoints (32 cells up, 10 buffers), 138 hold buffers;
       second round 39 slew violations, 7 setup endpoints; none over after, setup +0.206 ns, hold
       +0.125 ns
   * - first detailed route
     - 1,986 s
     - ``84734 54088 49043 3961 354 198 198 150 36 18 2 2 1 1 ...``: 1 or 2 violations from the
       twelfth iteration to its bound
   * - antenna rounds
     - 1,199 s
     - 201, 15 and 1 nets over the ratio before the three rounds, none after; the route still held 3
       markers after the last round
   * - fill cells, metal fill, final report, GDS
     - 13 s, 141 s, 21 s
     - floorplan and chain checks pass; hold buffers 6.39% (6,922 cells)

The last markers are met1 spacing between the wire of ``rtoh_tree_net_3339`` and the kit update's
met1 room at x 541.1, y 1,154.3 um: three obstructions (x 538.29 to 541.36 um) that stand across
``_84462_`` (``mux2i_4``) and ``_84487_`` (``mux2i_2``). The room is reserved in the global-route
stage at the place of a banned ``mux2i_1``, and the slew stage then resized and moved that cell, so the
obstruction no longer matches a cell and blocks a pin's access. The antenna stage removes the room
(38,495 obstructions), so the frozen database and its GDS carry no obstruction; the markers are not a
fault of the layout, but they show that the room must be placed again after the slew stage. That is
not done yet.

The whole flow from synthesis to the GDS took 89 minutes of stage time on this machine (synthesis,
floorplan, global placement and placement with 12 threads, the rest with 8).

Route15's sign-off (c09ebd9)
----------------------------

A first ``make signoff-frozen NUM_CORES=6`` on route15 found nothing under the electrical pending row,
which sign-off then fails ("remove the row"); it was stopped, the row removed (c09ebd9), and the run
made again. ``signoff run signoff/rtoh.toml --record`` gave **SIGNOFF PASS rtoh: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record** in 41 minutes with six jobs (drc 2,418 s of it),
and wrote ``runs/signoff.csv``. Its figures: 101,581 placed cells, cell area 1,118,506 um2, wire
7.57e6 um, power 287.5 mW at tt (143.1 mW in the SRAMs), static IR drop 0.593% on VDD and 0.588% on VSS
(10.7 and 10.6 mV), lines 100% and branches 99.2% covered, mutants 28 of 30 and 16 of 20.

Worst slack by mode and corner (sign-off's ``sta.tsv``)::

    func   ss  setup +0.205  u_capture.read_address[9] -> u_regs.u_line.read_data[23]/D
    func   ff  hold  +0.077  u_sram_4.read_data[28] -> u_sram_4.read_data[27]/SCD
    shift  ss  setup +3.074  u_regs.u_ctrl.hold_address[0] -> u_regs.u_line.read_data[6]/D
    shift  ff  hold  +0.077  u_sram_4.read_data[28] -> u_sram_4.read_data[27]/SCD
    func   ff  hold  +0.078  u_regs.u_line.u_request_sync.meta -> .stable/D (the held synchronizer net)

The worst setup path at ss in func, from sign-off's ``setup.rpt`` (the launch clock's tree and the
capture clock left out)::

    Startpoint: u_capture.read_address[9]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by line_clk)
    Endpoint: u_regs.u_line.read_data[23]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by line_clk)
    Path Group: line_clk
    Path Type: max
                        0.0965    0.0010    3.1587 ^ u_capture.read_address[9]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_2)
         2   26.1184    0.2694    1.2507    4.4094 v u_capture.read_address[9]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
         1   41.8196    0.0799    0.3600    4.7694 v wire16026/X (sky130_fd_sc_hd__buf_8)
         2  227.8624    0.1792    0.3219    5.0912 v wire16025/X (sky130_fd_sc_hd__buf_16)
         1   22.3336    0.0557    0.5023    5.5935 v wire16024/X (sky130_fd_sc_hd__buf_8)
         3   62.7732    0.0793    0.2651    5.8586 v wire16023/X (sky130_fd_sc_hd__buf_12)
         1   70.0186    0.0849    0.2981    6.1567 v wire16022/X (sky130_fd_sc_hd__buf_12)
         6   94.2445    0.1034    0.3049    6.4616 v rtoh_tree_buf_548/X (sky130_fd_sc_hd__buf_16)
         2   15.4116    0.0509    0.1277    6.5893 ^ _49699_/Y (sky130_fd_sc_hd__inv_12)
         2   33.4710    0.0829    0.1923    6.7817 ^ wire10213/X (sky130_fd_sc_hd__buf_12)
         2   19.7015    0.0681    0.0816    6.8632 v _49700_/Y (sky130_fd_sc_hd__nor2_8)
         1  101.4790    0.2814    0.2566    7.1198 ^ _49701_/Y (sky130_fd_sc_hd__nand2_8)
         2   84.0242    0.1653    0.3690    7.4888 ^ wire9176/X (sky130_fd_sc_hd__buf_12)
         2   24.0122    0.0812    0.2491    7.7379 ^ rtoh_tree_buf_597/X (sky130_fd_sc_hd__buf_8)
         3   29.5735    0.0422    0.0793    7.8172 v _49702_/Y (sky130_fd_sc_hd__inv_8)
         3   28.9300    0.0656    0.2683    8.0854 v clone16375/X (sky130_fd_sc_hd__clkbuf_16)
         3   27.9879    0.0702    0.2486    8.3341 v rebuffer22941/X (sky130_fd_sc_hd__buf_6)
         1   14.6901    0.4370    0.5988    8.9329 ^ _49875_/Y (sky130_fd_sc_hd__a221oi_4)
         1   30.0949    0.1137    0.3750    9.3079 ^ wire5008/X (sky130_fd_sc_hd__buf_6)
         1   26.4750    0.0868    0.2245    9.5324 ^ wire5007/X (sky130_fd_sc_hd__buf_8)
         1   27.4258    0.0889    0.2121    9.7444 ^ wire5006/X (sky130_fd_sc_hd__buf_8)
         1   28.3335    0.0910    0.2150    9.9594 ^ wire5005/X (sky130_fd_sc_hd__buf_8)
         1   19.9598    0.3043    0.3137   10.2731 v _49876_/Y (sky130_fd_sc_hd__o2111ai_4)
         1   45.8151    0.0928    0.3884   10.6616 v wire4430/X (sky130_fd_sc_hd__buf_6)
         1   24.5542    0.3432    0.1823   10.8439 ^ _49877_/Y (sky130_fd_sc_hd__o21ai_4)
         1   61.0844    0.1671    0.3781   11.2220 ^ wire3732/X (sky130_fd_sc_hd__buf_8)
         1   11.0954    0.2327    0.2841   11.5060 v _49878_/Y (sky130_fd_sc_hd__o2111ai_4)
         1   15.3430    0.3064    0.2471   11.7531 ^ _49879_/Y (sky130_fd_sc_hd__o211ai_4)
         1   39.8170    0.1406    0.3472   12.1003 ^ wire23296/X (sky130_fd_sc_hd__buf_6)
         1   39.8220    0.1183    0.2639   12.3642 ^ wire1970/X (sky130_fd_sc_hd__buf_8)
         1   30.2315    0.1871    0.2129   12.5772 v _49880_/Y (sky130_fd_sc_hd__o21ai_4)
         1   36.3740    0.0789    0.3244   12.9015 v wire23292/X (sky130_fd_sc_hd__buf_6)
         1   29.3511    0.0695    0.2637   13.1652 v wire1720/X (sky130_fd_sc_hd__buf_6)
         1   32.9233    0.0743    0.2607   13.4260 v wire1719/X (sky130_fd_sc_hd__buf_6)
         1   89.6416    0.0983    0.2846   13.7105 v wire1718/X (sky130_fd_sc_hd__buf_12)
         1   24.4449    0.0655    0.3085   14.0190 v wire1717/X (sky130_fd_sc_hd__buf_6)
         1   28.8289    0.0691    0.2518   14.2707 v wire1716/X (sky130_fd_sc_hd__buf_6)
                        0.0700    0.0059   14.2766 v u_regs.u_line.read_data[23]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_1)
                                           14.2766   data arrival time
                                 -0.4000   15.3465   clock uncertainty
                                  0.0317   15.3782   clock reconvergence pessimism
                                 -0.8968   14.4814   library setup time
                                           14.4814   data required time
    -------------------------------------------------------------------------------------
                                           14.4814   data required time
                                          -14.2766   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2048   slack (MET)

The worst hold path at ff in func, from sign-off's ``hold.rpt`` (clock trees left out)::

    Startpoint: u_sram_4.read_data[28]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by line_clk)
    Endpoint: u_sram_4.read_data[27]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by line_clk)
    Path Group: line_clk
    Path Type: min
                        0.0504    0.0008    1.1382 ^ u_sram_4.read_data[28]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxbp_2)
         2   21.7105    0.0931    0.2660    1.4042 ^ u_sram_4.read_data[28]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxbp_2)
                        0.0931    0.0004    1.4047 ^ u_sram_4.read_data[27]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxbp_2)
                                            1.4047   data arrival time
                                  0.0500    1.4051   clock uncertainty
                                 -0.0119    1.3932   clock reconvergence pessimism
                                 -0.0657    1.3275   library hold time
                                            1.3275   data required time
    -------------------------------------------------------------------------------------
                                            1.3275   data required time
                                           -1.4047   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0772   slack (MET)

The project's own checks after it (``make own-checks`` inside ``make signoff-frozen``): the floorplan
and chain checks, the reset simulation and the scan-shift check (all ten chains shifted, 0 mismatches)
pass, each after being shown failing on its bad input. ``make flow-clock`` on sign-off's slow-corner
SPEF fails: insertion 3.594 ns (tap branches 3.594, gate branches 3.590, SRAM pins 3.470 ns; earliest
sink 2.983 ns) and skew 0.612 ns, against route10's 3.835 and 0.755 ns. Make stopped there, so the
hold-buffer check did not run inside this target; it passed at the end of the flow (6.39%).

The kit update on route15 (eco15, c09ebd9)
------------------------------------------

``make kit-eco NUM_CORES=8`` beside the first sign-off run, 35 minutes (extraction before 213 s, the
ECO 1,555 s, finish 122 s, GDS 19 s, extraction after 181 s):

* swaps: 6,556 ``xor2_1``, 682 ``xnor2_1``, 127 ``mux2i_1`` and 6,917 ``dlygate4sd3_1`` (14,282 cells)
* slack on the update's extraction before the ECO: setup -0.251 ns at ss (24 endpoints, TNS
  -3.608 ns), hold +0.079 ns at ff, 5 slew pins over
* repair: 73 slew pins, 18 cells resized and 18 buffers; the setup repair took 25 endpoints from
  -0.306 to -0.184 ns on the estimate and stopped (``RSZ-0062``), all on
  ``u_regs.u_line.read_data[*]``; 1 hold buffer
* changes: 19 swapped cells moved by legalization, 95 other cells resized (35 moved), 23 added,
  154,005 unchanged; 30,681 nets routed again
* detailed route: 38,041, 15,543, 13,876, 746, 12 and 0 violations (22.7 minutes with 8 threads); two
  antenna rounds, no antenna net left
* after the ECO on the update's extraction: setup -0.159 ns at ss (9 endpoints, TNS -0.782 ns), hold
  +0.077 ns at ff, 8 slew pins over

``make signoff-eco NUM_CORES=6`` ran beside the frozen sign-off and was killed by the kernel's
out-of-memory handler 18 minutes in (its Python process at 15 GB, with the other run's DRC and the
hand-off views beside it). Up to then: electrical failed (8 pins over the slew limit at ss, worst
``wire11370/A`` 0.808 ns and ``sram_pin_buffer_337/A`` 0.795 ns), slack failed (setup -0.161 ns in
func at ss, ``u_capture.read_address[9]`` to ``u_regs.u_line.read_data[23]``, 10 of 29,250 endpoints,
0.80 ns in all), and lock, design, size, structure, equiv, bench, coverage, crossings, placement,
gatesim, grid, antenna, frozen, macros, mutants, parasitics, corners, power, rtl, constrained,
exceptions, clocks and sdc passed. The ECO checks after it: no banned cell, 99.96% of 87,309 compared
cells unmoved, hold buffers 6.79% (6,923 cells, 6,917 of them in place of delay cells), utilization
44.08%, and the line clock at 3.811 ns insertion and 0.658 ns skew (both over). The run was started
again (``make signoff-eco NUM_CORES=6`` at c09ebd9, 40 minutes) and gave **SIGNOFF FAIL rtoh_eco
(not signed off): 28 passed; failed: slack, electrical, record**. Slack and electrical failed as above
(hold +0.074 ns at ff); ``record`` failed because ``runs/signoff.csv`` had no row for the ECO
configuration, which the target did not record, so ``make signoff-eco`` now passes ``--record``. Lock,
frozen (logic, ports, pins, pin order and outline held), routing, antenna, DRC, LVS, IR, parasitics and
the goals (the unmoved share among them) passed; cell area 1.183e6 um2, power 300.9 mW. The pending rows
``rtoh_eco:slack`` and ``rtoh_eco:electrical`` went in while it ran, which read the list at its start;
a run of those two checks alone afterwards (``--only electrical,slack``) gave both as open on their
rows. The ECO checks after it gave the same figures as above.

Hand-off views
--------------

``make handoff`` (four threads) built the views of both designs from route15's and eco15's databases:
GDS, LEF, netlists, Liberty and SPEF at ss, tt and ff, each corner's Liberty in a session of its own,
and SDC for both modes. ``scripts/check_views.py`` passed 12 of 12 files for each design. The
manifests name c09ebd9 with uncommitted record edits, which touch no input of the views.
