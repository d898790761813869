Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review later added two cases (S1 and S2). A third, of the clock tree's budget and of the changes made after RTL freeze (the plan, sections Line clock tree, B2 and REI-L, SRAM map and Floorplan), added T1 to T11. Each finding below gives the failing case as it stood in the plan, the fix now in the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument (the testbench's runs are listed in the verification document).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a line reset, row 5 of the first frame compares the received B2 bytes with SRAM words that no frame wrote, so about 3,072 false errors reach REI-L and the counters. B1 is compared with a partial sum. A frame cut short by an early pulse never stores its results, and the next check reads the frame before it.
     - serious
     - A results-valid flag, set only at a frame start that ends a whole frame (begun with a pulse, ended by a good pulse) and cleared otherwise and by a line reset. While it is clear there is no compare, no REI-L pulse and no count.
     - ``test=framing``, ``test=line_reset``
   * - R2
     - The register handshake breaks when one side is reset with an access open: a late acknowledge completes the wrong access, or a toggle handshake launches a spurious one.
     - serious
     - Four-phase level handshake, each domain's reset state synchronized into the other, no new access until the line half is seen idle and out of reset, a falling request makes the line half finish or drop, and a late acknowledge is discarded.
     - ``test=line_reset``, ``test=ctrl_reset``
   * - R3
     - Scan shift clears the design through the reset synchronizers, whose flops are on the chains, so no pattern reaches ``scan_out``.
     - serious
     - While ``scan_mode`` is 1 each domain's flops take reset from the pin. Reset crossings are listed for ``func``, and ``shift`` has its own entries.
     - the scan shift simulation through every chain (``make scan-shift``, with a bad case that ties ``scan_mode`` low at the reset bypass); ``signoff`` crossings in both modes
   * - R4
     - SRAM clock pins on trunk taps arrive over 1 ns before the flops, which sit three or four buffer levels below a tap.
     - serious
     - SRAM clock pins are kept off the tree during the leaf build, then joined to a leaf net near the macro, and checked against the flops right after the tree.
     - the insertion and skew report over every line-clock sink, SRAM clock pins included (``make flow-clock``), after the tree and at sign-off
   * - R5
     - The first SRAM map could not serve W = 320, which the sizing rule could pick, because 6,144/320 is not whole.
     - serious
     - The map now covers W = 256 and W = 320 (SRAMs 8 and 9 add 8 bits a plane, 20 reads, the last partial), and the RTL takes both.
     - ``test=b2_errors`` at the chosen width; the first synthesis record in runs/
   * - R6
     - The first B2 enable folded rows 2 and 3 of the section overhead into B2, so STS-1s 0 to 63 showed errors on a clean line.
     - minor
     - Group g is enabled on k mod 12 = g except rows 1 to 3 words 0 to 35, and loads at row 1 word 36 + g.
     - ``test=monitors`` (section overhead changing every frame on a clean line)
   * - R7
     - Check reads issued at row 5 word 0 leave 1,536 bits waiting before the first compare.
     - minor
     - The first check read is issued three cycles ahead of row 5 word 0, and port 1 is reserved from then.
     - ``test=b2_errors`` (errors at both ends of the check)
   * - R8
     - A register read of a capture word can meet the capture write of that word in the same cycle, where the macro's result is undefined.
     - minor
     - Such a read is held one cycle and returns the new data.
     - ``test=capture``
   * - R9
     - The unit estimates left out the 24-to-1 result select and the taps, so the count could not come near 36,000 and the planned outline gave 45.8%.
     - minor
     - Select added to the B2 accumulator estimate, total about 41,000, outline recomputed from the first synthesis.
     - the first synthesis record in runs/
   * - R10
     - ``cells = 72000`` lets synthesis hold 108,000 cells, three times the estimate.
     - serious
     - Not changed. The limit is a ceiling at twice the estimate, because synthesis settings alone move the count by half. The 36,000 estimate is tracked as the project's own figure at every synthesis.
     - synthesis cell count in the runs table against 36,000
   * - R11
     - ``power.macro_mw`` is added to the SRAM's own Liberty power, so each SRAM counts at up to 14.3 mW.
     - minor
     - Not changed. The drop is then never judged at less than the required 10 mW a macro.
     - ``signoff`` power and ir at the typical corner
   * - S1
     - A control reset clears the request, address, write flag and write data at once while the line half's synchronized request is still high for up to two line cycles, so the line half can write zero or half-changed bits to the wrong register. A line reset likewise clears the read data while the control half still sees acknowledge high, so it returns zeros as valid data.
     - serious
     - The address, write flag and write data (control domain) and the read data (line domain) are held in registers without reset, loaded only when a new access starts or a read is carried out.
     - ``test=ctrl_reset`` and ``test=line_reset``, each sweeping the reset across every cycle of an access
   * - S2
     - A serial clock trunk with taps along it puts the west tap about six stages (1.8 ns) after the east tap, three times the skew limit, and the insertion delay near 3.7 ns.
     - serious
     - A spine of strong inverters with a second, unloaded chain beside it that feeds the clock gates and the far end, and delay cells ahead of the early branches until every branch matches the latest (the plan, section Line clock tree).
     - ``make flow-clock`` after the tree and on the routed database. With placement parasitics the scripted tree gave 3.50 ns and 0.44 ns (runs, scripted clock tree record, run cts-own-1). On the routed run route-1 with sign-off's extraction it gives 4.11 ns and 0.77 ns, so both stay open (runs, sign-off record)
   * - T1
     - A gate driving its eight buffers of four leaves itself, without the buffer between, drives about 0.16 pF. The sdlclkp_4 loses about 3.1 ns a pF at ss, so the gate takes 0.83 ns with a 0.75 ns slew, and gate to leaf input comes to about 1.55 ns against 1.24 ns before.
     - serious
     - Dropped. A trial with a copy of the gate for each eight buffers made the gate branches 0.28 ns later (latest 4.096 against 3.812 ns). The gate branches are still 0.5 ns over their budget.
     - trial clk8 (runs, sixth routing record). ``make flow-clock`` by branch
   * - T2
     - The budget rows did not add up to the total. A far tap built to its rows reached 3.50 ns, and a gate joining the express chain at 2.25 ns reached 3.65 ns.
     - moderate
     - The budget is given for each path (far tap, gate branch with its join time, SRAM pin), and ``make flow-clock`` reports the join, leaf input and sink times of every branch.
     - ``make flow-clock`` by branch, after the tree and on the routed database
   * - T3
     - The plan left 31 ps between its built-tree total with the routing margin and 3.5 ns. The kit update adds 15% to the capacitance of met3 and met4, about 0.15 ns over the spine, and the plan did not say whether the 3.5 ns includes the 5% OCV.
     - serious
     - The built tree is budgeted at 3.10 ns, with room for routing and the kit update. Insertion and skew are read without derate, because the paths they serve are checked by sign-off with the OCV.
     - ``make flow-clock``. The kit-update what-if at global routing
   * - T4
     - There was no skew budget. Below the leaf inputs sinks spread from 0.22 to 0.54 ns, and the unshared path of a padded east sink and a far-west sink is about 3.1 ns.
     - moderate
     - Skew rows added (spread below the leaf inputs, spread of the leaf inputs after the delay cells). The derate on unshared paths is counted in sign-off's path checks, not in the skew figure.
     - ``make flow-clock``. Sign-off's slack at ss and ff
   * - T5
     - A B2 group of 512 flops makes exactly eight buffers of four leaves, and one short leaf makes nine, so a rule of eight would change the structure on one flop.
     - moderate
     - Not applicable after T1: every gate keeps one buffer for each eight buffers of four leaves. The gates have 16 to 33 such buffers on route5.
     - ``make flow-clock`` by branch
   * - T6
     - The plan did not say how the inversions of the spine are undone, so taps on some segments would clock on the falling edge.
     - moderate
     - The plan now states the rule (a small inverter first on every branch of an inverted segment). The clock report fails on any sink without a rising-edge arrival.
     - ``make flow-clock``
   * - T7
     - Delay cells matched at ss speed up more at ff than the spine does (clkdlybuf4s50 by 2.4 to 2.6 times, inv_16 on its wire by 1.8), so a padded east sink is about 0.2 to 0.3 ns earlier than a far-west sink at ff, which loads hold on east-to-west paths.
     - moderate
     - Not changed. Hold is checked by sign-off at ff with OCV, and the hold buffers are held to their share of the cell area. ``make flow-clock`` with ``CLOCK_CORNER=fast`` reports the arrivals at ff: route5's tree gives 1.580 ns and 0.267 ns of skew there.
     - sign-off's hold at ff. ``make flow-hold``. ``make flow-clock CLOCK_CORNER=fast``
   * - T8
     - The SRAM's view has only the falling-edge arc from ``clk1`` to ``dout1``, and its model sets ``dout1`` unknown a short, uncharacterized time after each rising edge. A read register clocked later than its SRAM by more than that time would take the unknown value.
     - moderate
     - Not changed. The read registers now stand beside their pins but are on other leaves than ``clk1``. ``make flow-clock`` reports each SRAM's read registers against its ``clk1`` (route5's tree: -0.188 to +0.165 ns). No limit can be set while the SRAM's output hold is not characterized, so this stays open.
     - ``make flow-clock``, reported only
   * - T9
     - The eight copies of the result select load the same bits in the same cycle, and Yosys merges such flops. A test with keep on the register still merged them.
     - serious
     - Keep is on the process. The first synthesis with keep on the register had 13,702 flops, as before the change, and with keep on the process 40 copies are in the netlist. ``flow/synth_registers.py`` counts them after each synthesis.
     - ``flow/synth_registers.py`` in ``make flow-synth`` (CI), shown failing on ``tests/cases/bad_synth``
   * - T10
     - The select paragraph gave 24 candidates and 256 muxes a plane, which is right only for W = 256.
     - minor
     - Both widths are given.
     - none needed
   * - T11
     - The drop estimate spread the current over all 91 straps, though about 15 of each net cross each SRAM row, and used 3% of 1.8 V where the targets are listed at ss and 1.60 V.
     - minor
     - The estimate is given by band (21 to 30 mV), and both 54 mV at the typical corner, where sign-off judges the drop, and 48 mV at ss are stated.
     - sign-off's ir check per rail
