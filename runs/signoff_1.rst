First routed database and the whole sign-off run
================================================

Run route-1 took the n20 database (second routing record) through detailed routing, fill and the GDS, and ``signoff run signoff/rtoh.toml -D work=build/n20 --record`` was made on it in both modes. The flow was commit f79b716 with ``PLACE_DENSITY=0.20`` and, for this run only, ``DETAILED_ROUTE_END_ITERATION=3`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, so that the router stopped after four iterations and sign-off could start. The last lines of the router::

    [INFO DRT-0199]   Number of violations = 128919.
    [INFO DRT-0199]   Number of violations = 91803.
    [INFO DRT-0199]   Number of violations = 86522.
    [INFO DRT-0199]   Number of violations = 21693.
    Total wire length = 9827364 um.
    [INFO ANT-0002] Found 591 net violations.

Most markers are met1 and met2 shorts and spacing in the B2 accumulator area, from about 1,200 to 2,000 um in x and 800 to 1,600 um in y. The ECO stage (``make flow-eco``) was not run.

The flow's final report stopped with ``PSM-0069`` (check connectivity failed on VDD), so the GDS was streamed with the report's drop analysis left out (``PWR_NETS_VOLTAGES`` empty, now in the flow's settings).

Results
-------

The table gives each check of the whole run. The run was stopped after about an hour, while drc was still running, so it gave no verdict. The run started with the older pending list, which still named checks that now pass, so those checks failed on their stale row alone. The list has since been brought to what this run failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 13 bench runs; coverage and mutants as before
   * - equiv, rtl, gatesim, structure, crossings, parasitics, corners, power, placement
     - pass, apart from a stale pending row
     - equiv and rtl compared with ``scan_en`` and ``scan_mode`` at 0
   * - antenna
     - fail
     - 591 nets over the ratio, worst 542.68 against 400, since the router's antenna rounds were skipped
   * - grid, macros
     - fail
     - every SRAM's ``vccd1`` and ``vssd1`` is cut off from the grid (200 pins and shapes on each net), and 57 cells of the scripted clock tree have no supply connection (228 pins)
   * - ir
     - fail
     - not counted, because of those 57 cells
   * - electrical
     - fail
     - 4,536 pins over the 0.75 ns slew limit at ss (worst 2.75 ns on the line reset tree's ``RESET_B`` pins), 24 SRAM ``dout1`` pins over 27.56 fF
   * - slack
     - fail
     - setup -1.06 ns at ss on 43 endpoints, hold -0.079 ns at ff on 64 endpoints, removal in shift -0.51 ns on 20 endpoints
   * - sdc, constrained, exceptions, clocks
     - pass, apart from a stale pending row
     -
   * - routing
     - fail
     - the router's checker afresh: 8,169 met1 and 2,544 met2 shorts, 3,448 met1 spacing markers and more
   * - lvs
     - fail
     - VDD and VSS each in 11 pieces (the ten SRAM rings and the core grid), 812 shorts
   * - drc
     - not finished
     - the KLayout deck was at line 555 of 912 after 40 minutes when the run was stopped, so this check has no result

The SRAM supply fault is in the grid script. The SRAM macro grid adds met5 straps of its own, offset from the macro's corner, so they stand 3.2 um off the core's straps and stop 8 um short of them: over SRAM 0 the core strap ends at x = 66.78 um and the macro's strap starts at 75.14 um, 3.18 um higher. Each SRAM ring is therefore joined only to an island of straps. This was in every database since the first floorplan, and no earlier check read it. A trial without the macro grid's own straps left no strap over the SRAMs at all, so the fix still needs the core straps to run across the macros. The 57 unconnected cells are the spine and turn inverters of the scripted tree, which are ``dont_touch``, and ``global_connect`` leaves them out. ``flow/clock_trunk.tcl`` now ties the supplies of each cell it adds (tried in a scratch session, not yet through the flow).

Worst paths
-----------

Setup, ``func``, ss_100C_1v60 (``timing/func/ss_100C_1v60/setup.rpt``). The column counter drives the B2 accumulator's 24-to-1 result select, which now spans the spread placement::

    Startpoint: u_descrambler.desc_col_q[0]$_DFF_PN0_
    Endpoint: u_sram_4.write_data_q[12]$_DFFE_PP_
      3.5322 ^ u_descrambler.desc_col_q[0]$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrbp_2)
      9.2028 v wire8402/X (sky130_fd_sc_hd__buf_8)
     14.5584 ^ _57476_/X (sky130_fd_sc_hd__a21o_4)
     15.8269 v u_sram_4.write_data_q[12]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_2)
     -1.0602   slack (VIOLATED)

Hold, ``func`` and ``shift``, ff_n40C_1v95. A scan hop from a B2 sum into the descrambler register, with 0.32 ns of clock skew between them::

    Startpoint: u_b2_accum.group_sum[1].sum[284]$_DFF_P_
    Endpoint: u_descrambler.desc_q[238]$_DFF_P_
      1.2450 ^ u_b2_accum.group_sum[1].sum[284]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      1.4588 ^ u_descrambler.desc_q[238]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_4)
      1.5645 ^ u_descrambler.desc_q[238]$_DFF_P_/CLK
     -0.0788   slack (VIOLATED)

Removal, ``shift``, ss_100C_1v60: ``ctrl_rst_n`` to ``u_ctrl_reset_sync.release_sync/RESET_B``, -0.51 ns on 20 endpoints.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result on route-1
   * - line-clock insertion and skew (``make flow-clock``, extracted parasitics, slow corner)
     - fails on the placed database
     - insertion 3.24 ns (pass), skew 1.49 ns (**fail**), flops from 1.75 to 3.24 ns
   * - hold buffers (``make flow-hold``)
     - fails on ``tests/cases/bad_hold_buffers``
     - 0.90% of cell area (pass)
   * - floorplan, utilization and chains (``check_floorplan.tcl`` on the final database)
     - fails on ``tests/cases/bad_floorplan`` and ``bad_chains``
     - pass, 44.05% at the floorplan, ten chains, every scan flop on one chain
   * - scan shift through every chain (``make scan-shift``)
     - fails on a cut, a swapped and a bypassed netlist
     - pass on the final netlist
   * - four-state reset simulation (``make xsim``)
     - fails with one reset taken out
     - pass
   * - hand-off views (``make handoff``)
     - fails on ``tests/cases/bad_views``
     - 12 of 12 files pass

The floorplan check's item for signal wires above met4 had never run on a routed database. On route-1 it first stopped on a wire method that does not exist, and then counted met4 as above met4, since li1 is routing level 1 on sky130. Both are fixed, and it passes, but it has not yet been seen failing on a bad input.
