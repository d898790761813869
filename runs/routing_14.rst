Thirteenth pass: the kit update's own repairs (eco16, eco17, eco18)
===================================================================

The twelfth pass left the kit update's ECO on route15 (eco15) with setup -0.161 ns at ss on the
update's extraction, on the register read-back paths, and 8 pins over the slew limit. This pass read
both causes on eco15's database and put repairs for them into the ECO (``flow/kit_eco_fixes.tcl``,
sourced by ``flow/kit_update_eco.tcl``). The frozen design is route15's, unchanged. Every ECO run here
is ``make kit-eco NUM_CORES=8`` from route15's ``6_final.odb``, whose extraction before the ECO was
kept from the twelfth pass.

What eco15 left
---------------

Read on eco15's ``6_final.odb`` with its own extraction after the ECO (``6_kit_after_*.spef``), in
scratch sessions outside the repository:

* The five worst slew pins (``wire11370/A`` 0.808 ns, ``sram_pin_buffer_337/A`` 0.795,
  ``wire11402/A`` 0.780, ``sram_pin_buffer_235/A`` 0.763 and ``sram_pin_buffer_233/A`` 0.760 ns)
  are on nets that the ECO did not touch, and had the same slews on the frozen route with the update's
  rules. Each carries write data from a register above a south SRAM to a pin buffer below it: 240 to
  330 um of met1 on each side of the SRAM and 430 um of met2 down the channel between two SRAMs, about
  0.25 pF and 1.7 kohm (``net11370``: 1,729 ohm in seven segments). The resizer's placement estimate of
  the same pins read 0.21 to 0.29 ns, so ``repair_design`` saw nothing to do on them.
* The other three pins (``_50082_/Y``, ``_50092_/A1``, ``_88303_/A``, 0.790 ns) are one net driven
  by an ``inv_1``, routed again because an ``xor2_1`` on it was swapped: 0.491 ns on the frozen route,
  0.790 ns on the new one, and 0.509 ns on the estimate.
* The ten setup endpoints are ``u_regs.u_line.read_data[*]``. Their paths are mostly wire buffers
  (``wire5005`` to ``wire5008``, ``wire1716`` to ``wire1720`` on ``read_data[23]``), and their capture
  registers launch only into the ``ctrl_clk`` domain (``u_regs.u_ctrl``), whose bound ignores clock
  latency (``constraints/crossings.sdc``), with 9.5 ns or more of setup slack. A ``clkbuf_2`` ahead of
  their clock pins, tried in the same session on the estimate, made them 0.19 to 0.27 ns later at ss
  and took ``read_data[23]`` from -0.159 to +0.104 ns, with the worst hold at ff +0.073 ns.

The repairs (``flow/kit_eco_fixes.tcl``)
----------------------------------------

1. After ``repair_design``, every pin over 85% of the slew limit as the timer sees it (the frozen
   extraction on the nets that keep their route): a net with one load whose longest wire segment is
   at least 100 um gets a ``buf_8`` at that segment's middle, any other a driver of twice the drive
   (at least 4). The pins come from ``report_check_types`` with the design's limit lowered for the
   report, and a line of that report that the script does not understand stops the stage.
2. A driver of size 1 or 2 on a net that loses its wires, whose slew is over 60% of the limit on the
   frozen route, gets twice the drive.
3. After setup repair, endpoint registers with little setup slack left get clock buffers ahead of
   them, one group per leaf net, when every path that they launch keeps 1 ns, none of them is on a
   port path, and their clock arrives well before the latest register's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Settings
     - Repairs
     - Detailed route
     - After the ECO, on the update's extraction
   * - eco16 (cf61028)
     - setup repair to 0.05 ns; one ``clkbuf_2`` ahead of endpoints below 0 ns
     - 28 nets split, 4 drivers resized, 7 nets left (buf_12 drivers of antenna-laden nets at 0.64 to
       0.70 ns, and a clock tap net); 314 drivers of rerouted nets resized; 5 clock buffers ahead of
       10 registers; 412 other cells resized, 65 added, 153,688 unchanged, 31,335 nets routed again;
       setup +0.051 ns on the estimate
     - 40,485, 16,555, 14,706, 772, 23, 8, 8 and 0 violations, 23.3 minutes, two antenna rounds
       (ECO stage 1,576 s)
     - setup **-0.131 ns** (2 endpoints: ``read_data[25]``, which had been above 0 ns when the step
       chose its endpoints, and ``read_data[12]`` at -0.021 ns with its buffer), hold +0.077 ns at ff,
       **2 slew pins** (``_87424_/Y`` 0.81 ns: a ``nor4_1`` whose load, a ``nand3``, step 2 had
       made a ``nand3_4``)
   * - eco17 (0ef0d19)
     - setup repair to 0.2 ns; one ``clkbuf_2`` ahead of endpoints below 0.25 ns; ``repair_design``
       again after the steps
     - 28 nets split, 4 resized; 350 drivers of rerouted nets resized; 5 clock buffers ahead of 20
       registers; 479 other cells resized (212 moved, at most 24 um), 61 added, 153,621 unchanged;
       setup +0.093 ns on the estimate
     - 41,776, 16,981, 15,058, 787, 18 and 0 violations, 32.0 minutes with three antenna rounds (ECO
       stage 2,194 s)
     - setup **-1.735 ns** (7 endpoints, TNS -5.5 ns), **26 slew and 5 capacitance pins**; hold
       +0.074 ns at ff
   * - eco18 (828bb32)
     - setup repair to 0.05 ns; a ``clkbuf_2`` and a ``clkbuf_4`` in a row ahead of endpoints below
       0.25 ns; ``repair_design`` again after the steps
     - 28 nets split, 4 drivers resized, the same 7 nets left; 350 drivers of rerouted nets resized;
       5 pairs of clock buffers ahead of 29 registers (``u_regs.u_line.read_data[*]``), no port
       register among the candidates; 2 hold buffers; 448 other cells resized (196 moved, at most
       23.6 um), 66 added, 153,652 unchanged, 31,458 nets routed again; setup +0.144 ns and hold
       +0.062 ns on the estimate
     - 41,245, 16,642, 14,940, 826, 26 and 0 violations, then two antenna rounds (25 nets, then 1),
       27.1 minutes in all (ECO stage 1,907 s, finish 139 s, GDS 23 s, extraction after 211 s)
     - setup **+0.134 ns** at ss, hold +0.152 ns at tt and **+0.056 ns** at ff, no endpoint
       violated, **no slew or capacitance pin over**

Eco17's miss has one cause on every path read: cells of the dense read-back logic near x 2,400 to
2,500 um, y 985 to 1,010 um that the setup repair enlarged (``_49949_`` ``nand4_2`` to ``nand4_4``,
moved 18 um, ``_50071_``, ``_50318_``, ``_50383_``) came back from the incremental route with nets of
0.11 to 0.20 pF between cells 10 to 20 um apart, that is detours of several hundred um, and slews of
1.0 to 1.9 ns. ``read_data[19]``, whose buffer the step had not given (it was above 0.25 ns), read
-1.735 ns through ``_49949_`` (1.416 ns) and ``_49950_`` (1.098 ns). The incremental global route
counts every untouched wire as a blockage and stops after five rounds with the congestion allowed, so
the more nets a repair reopens in that logic, the longer they come back. Eco18 therefore repairs to
0.05 ns again, as eco15 and eco16 did, and moves the read-back registers' clocks further instead.

The timer's worst slack read -13.1 ns at ss right after the clock buffers went in on eco17, and on
eco18 still after the ``repair_design`` that follows them, while the setup repair right after found no
setup violation (``RSZ-0098``) and, in a scratch session that added the buffers to eco17's database,
``report_checks`` found no path below -1 ns. That figure in ``kit_eco.rpt`` is the timer's reading at
that point, not a path; the figures after the repairs and after the route are the stage's.

Sign-off of both designs
------------------------

``make signoff-frozen NUM_CORES=6`` at 828bb32, beside eco18, on route15's database (unchanged since
the twelfth pass): **SIGNOFF PASS rtoh, 29 checks passed** (frozen, rebuilt, levels, faults and record
not applicable), the same figures as route15's run of record (setup +0.205 ns, hold +0.077 ns, 287.5
mW, IR 0.593%), 45 minutes with DRC the longest check (2,695 s). The project's own checks after it:
floorplan, chains, reset simulation and scan shift pass, each after its bad case; the line clock's
report fails at 3.594 ns insertion and 0.612 ns skew, as before, and make stopped there, so the
hold-buffer check ran only at the end of the flow (6.39%).

``make signoff-eco NUM_CORES=6`` on eco18's database, started once eco18 had written it, with the kit
update's slack and electrical rows taken off the pending list (committed in ebd3306): **SIGNOFF PASS
rtoh_eco, 30 checks passed** (rebuilt, levels, faults and record not applicable), 50 minutes, recorded
in ``runs/signoff.csv``. Figures: setup +0.134 ns and hold +0.055 ns (func and shift at ff), shift
setup +2.615 ns at ss, no slew, capacitance or fanout pin over, 101,674 placed cells (1,184,738 um2),
frozen logic, ports, pins, pin order and outline held, moved share 0.28% (goal at most 10%), routing,
antenna, DRC (0) and LVS clean, IR 0.620% (11.2 mV), power 301.1 mW. The clock-pin slew at tt is
139.1 ps on ``u_regs.u_line.read_data[11]``, behind one of the new ``clkbuf_4``, against a limit of
150 ps (110.8 ps on route15). The line clock's mean arrival is 3.294 ns at ss, and its port registers
lie within 0.333 ns of it (limit 0.5 ns with the SRAMs).

Worst slack by mode and corner after the ECO (sign-off's reports)::

    func   ss  setup +0.134  u_b2_check.compare_select[1] -> u_b2_check.chunk_count[190]/D
    func   ff  hold  +0.056  u_regs.u_line.u_request_sync.meta -> .stable/D (the held synchronizer net)
    shift  ss  setup +2.615  u_regs.u_ctrl.hold_address[0] -> u_regs.u_line.read_data[6]/D
    shift  ff  hold  +0.056  u_regs.u_line.u_request_sync.meta -> .stable/D

The worst setup path at ss in func after the ECO (clock trees left out)::

    Startpoint: u_b2_check.compare_select[1]$_DFFE_PN0P_
    Endpoint: u_b2_check.chunk_count[190]$_DFFE_PP_
                      0.1398    0.0078    3.4317 ^ u_b2_check.compare_select[1]$_DFFE_PN0P_/CLK (sdfrbp_2)
       3    9.5447    0.1447    0.8293    4.2611 ^ u_b2_check.compare_select[1]$_DFFE_PN0P_/Q (sdfrbp_2)
       ...  five wire and tree buffers                      6.3609 ^ rtoh_tree_buf_98/X (buf_6)
       3   61.1909    0.1188    0.2088    6.5697 v _44976_/Y (nor2_8)
       ...  three buffers, a nand3_4, five buffers           9.9821 ^ rtoh_tree_buf_460/X (buf_8)
       1   10.9789    0.1538    0.2578   10.2399 v _78306_/Y (nor2_1)
       1    8.5658    0.4674    0.6615   10.9014 ^ _78315_/Y (a2111oi_4)
       ...  ten wire buffers, 2.72 ns                       13.6245 ^ wire3602/X (buf_6)
       3   17.1219    0.3756    0.4207   14.0453 ^ _78316_/X (xor2_2)
       2    6.1813    0.1562    0.3042   14.3495 v _79319_/Y (o21ai_1)
       1    3.8948    0.0916    0.1465   14.4960 ^ _89769_/Y (nand2_1)
       1    2.8973    0.0814    0.1103   14.6063 v _89771_/Y (nand2_1)
                                         14.6064   data arrival time
                      0.1283    0.0023   15.9446 ^ u_b2_check.chunk_count[190]$_DFFE_PP_/CLK (sedfxbp_1)
                               -0.4000   15.5446   clock uncertainty
                                0.0900   15.6346   clock reconvergence pessimism
                               -0.8941   14.7405   library setup time
                                          0.1341   slack (MET)

The kit update's own checks after it (``make eco-checks``, each after its bad case): no banned cell
among 682,045 instances, 99.78% of 87,309 compared cells in place (196 moved, 448 resized, 93 added),
hold buffers 6.78% of the standard-cell area (6,928 cells, 6,917 of them in place of the frozen
design's delay cells), utilization 50.91% after the ECO against 50.09% frozen, the floorplan check
passing, and the line clock at **3.808 ns insertion and 0.654 ns skew** on eco18's sign-off SPEF, over
the limits as in the frozen design; the target stopped on that report.

``make handoff`` (four threads) wrote the views of eco18 again (the frozen set was up to date):
``scripts/check_views.py`` passed 12 of 12 files for each design. The eco manifest names ebd3306, with
the GDS stamped while the working tree held uncommitted record edits, which touch no input of the
views.

What was not done: the run of record comes from ``make signoff-frozen``, ``make kit-eco`` and ``make
signoff-eco`` run one after another at 828bb32 and ebd3306, the steps that ``make signoff`` runs, not
from one ``make signoff`` from a clean checkout. A comment in ``flow/kit_update_eco.tcl`` changed after
eco18, so a later ``make signoff`` runs the ECO stage again. The kit update's met1 room is still not
placed again after the slew stage of the frozen flow. The read-back registers' clock buffers were not
tried at other drives, and their slew at tt is 11 ps from the limit.
