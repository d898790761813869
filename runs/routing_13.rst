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
