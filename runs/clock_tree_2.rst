Scripted line-clock tree
========================

The stock tree missed both targets by far (clock tree record, 7.11 ns and 1.23 ns). Tracing its latest and earliest sinks stage by stage showed three causes. The port's driver alone drove about 2.7 mm of wire, so the root buffer's output was already at 3.12 ns. The ungated flops then sat below nine levels of clkbuf_16 at 0.40 to 0.45 ns each. And the B2 clock gates sat at one end of their flops, up to 1.2 mm away, with three or four more levels below them. In the slow Liberty a clkbuf_16 costs about 1.04 ns per pF, so wire capacitance and the number of stages set the delay. A chain of cells on met3 measured 0.55 to 0.61 ns/mm for buffers and 0.32 to 0.34 ns/mm for inv_16.

``flow/clock_trunk.tcl`` (df91a3d) now builds the whole line-clock tree in the ``PRE_CTS`` hook, as the plan's section Line clock tree describes: an inverter spine from the pin north to the flops' median height and then west, six stages over about 4.4 mm, an unloaded express chain beside it for the clock gates and the west end, leaves of at most 16 flops within 200 um, taps of up to 12 leaves, the clock gates moved onto the spine, one leaf for each SRAM clock pin, and delay cells ahead of the early branches (one a round, the largest within three quarters of the shortfall). The tree builder then makes only the ``ctrl_clk`` tree. ORFS calls ``repair_clock_inverters`` after the hook, which cloned every inverter onto its load in a test, so the spine's inverters are ``dont_touch``.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Insertion (ns)
     - Skew (ns)
     - Setup / hold after repair (ns)
     - Hold buffers
   * - cts-stock (clock tree record)
     - density 0.60
     - 7.11
     - 1.23
     - +0.12 / +0.09
     - 2.01%
   * - cts-own-1
     - d25
     - 3.50
     - 0.44
     - +0.05 / +0.10
     - 0.54%
   * - cts-own-2
     - d30
     - 3.38
     - 0.43
     - +0.06 / +0.10
     - 0.56%
   * - n20
     - density 0.20, chains stitched after placement
     - 3.86
     - 0.42
     - +0.20 / +0.09
     - 0.90%

All are at the slow corner with placement parasitics, over 13,631 flops and the 20 SRAM clock pins. In cts-own-2 the flops arrive from 2.95 to 3.38 ns, and the SRAM clock pins within -0.11 and +0.03 ns of the flops' mean. Its latest path runs from the ``group_sum[2]`` gate output at 1.84 ns through two buffers to a leaf at 3.38 ns, whose buffer drives about 1.1 mm of wire out to flops at (2,106, 768) um. The tree has about 2,000 cells, 311 of them delay cells.

The n20 placement spreads the cells over the whole band between the SRAM rows, and the same script then misses insertion by 0.36 ns. This is open, and the hold-buffer share is well under its 8% limit.

Earlier versions of the script, on the d30 placement unless noted:

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion / skew (ns)
     - Why it fell short
   * - three-stage spine, 69 taps, gates left in place (density 0.60)
     - 4.8 / not read
     - one gate buffer drove 32 branches (1.6 ns of slew), and one spine segment carried 59 joins
   * - five stages, taps of eight leaves
     - 4.04 / 0.69
     - segments carried 31 to 55 joins, and the gated subtrees took 1.96 ns
   * - one buffer after each gate, then buffers at the groups' centroids
     - 4.07 / 0.43
     - that first buffer drove long wires to every group
   * - gates moved onto the spine, express chain to the west end
     - 3.70 / 0.66
     - the flow's legalization added about 0.2 ns that the hook had not measured
   * - legalization inside the hook, last segment split
     - 3.60 / 0.64
     - the latest path was still behind a gate, where delay ahead of the gate cannot help
   * - inverter at the pin, six stages
     - 3.45 / 0.42
     - passed; the spine was then moved to the median height of all flops

Not checked: the tree with global-route or extracted parasitics before routing, and skew at the fast corner, where the 311 delay cells scale differently from wire. About 1,900 data pins were over the 0.75 ns slew limit after the tree, none of them in the tree.
