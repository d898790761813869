RTOH plan
=========

The RTOH block is the receive section and line overhead terminator of one STS-768/STM-256 framer. It sits between the SFI-5 deskew and frame aligner on the west and the pointer processor on the east, and runs on the line clock at 77.76 MHz, one 512-bit word a cycle (39.81 Gb/s). Each word is turned by the aligner's byte phase so that byte lanes fall on fixed STS-1 columns, descrambled, and passed east with row and column markers. On the way the block checks B1 and B2, reports the B2 error count as REI-L, monitors K1/K2, AIS-L, RDI-L, S1 and J0, drops the section and line DCC, and can capture one frame's transport overhead into SRAM for software.

The block is built flat on sky130hd as one level, ``rtoh``, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. The ports and registers are specified in the interface document (RTOH interface). This document covers how the block works inside, and its floorplan and clocking.

Frame and word geometry
-----------------------

A frame is 9 rows of 1,080 words, 9,720 words in all. The words of a frame are numbered k = 1,080 (row - 1) + word, with rows 1 to 9 and words 0 to 1,079. Byte lane j (0 to 63) of word w of a row carries column 64 w + j, which belongs to STS-1 number 64 (w mod 12) + j. Because 1,080 is a multiple of 12, the B2 group of frame word k is simply g = k mod 12.

The transport overhead (TOH) is words 0 to 35 of each row. STS-1 number 0's overhead bytes sit in lane 0 of words 0, 12 and 24 of their row:

.. list-table::
   :header-rows: 1

   * - Byte
     - Row
     - Words (lane)
   * - A1, A2
     - 1
     - 0 to 11, 12 to 23 (all lanes)
   * - J0
     - 1
     - 24 (lane 0)
   * - B1
     - 2
     - 0 (lane 0)
   * - D1, D2, D3
     - 3
     - 0, 12, 24 (lane 0)
   * - B2
     - 5
     - 0 to 11 (all 768 bytes)
   * - K1, K2
     - 5
     - 12, 24 (lane 0)
   * - D4 to D12
     - 6, 7, 8
     - 0, 12, 24 (lane 0)
   * - S1
     - 9
     - 0 (lane 0)

Bit b of a byte (bit 7 is the most significant and first on the line) of lane j sits at ``data[504 - 8j + b]``. The 64 bits with the same b form a bit plane. Rotation, descrambling, B1 and B2 work within a plane, which is how the floorplan is arranged.

Pipeline
--------

The latency is five line cycles for every phase, one fewer than the six allowed. The spare cycle is kept for the floorplan and is spent only on evidence from placed timing.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work
   * - 1
     - ``in_q``
     - west inputs captured at the west edge
   * - 2
     - ``in_q``, ``in_prev``
     - the next word arrives; an aligned word spans this pair
   * - 3
     - ``rot_q``
     - byte rotation of {``in_prev``, ``in_q``} by the frame's phase, six mux levels a bit
   * - 4
     - ``desc_q``
     - XOR with the registered keystream
   * - 5
     - ``out_q``
     - east output register with row and column markers

Aligned lane j is lane j + p of the 128-lane pair {``in_prev``, ``in_q``}, where p is the phase. The rotator is eight independent 64-bit rotators, one a bit plane. The phase is taken when the frame pulse reaches ``in_prev`` and held until the next pulse. B1 taps ``rot_q`` (the scrambled word). B2, the capture, the monitors and the DCC read ``desc_q``.

The frame counter gives the row and word of each aligned word. It starts at row 1 word 0 on a frame pulse and wraps by itself after row 9 word 1,079, so it keeps counting through a missing pulse. The kinds of frame start and the results-valid rule are those of the interface document (section Frame starts).

Scrambling
----------

Everything except row 1 words 0 to 35 is scrambled with the frame-synchronous sequence of x^7 + x^6 + 1. The keystream bits s_i are 1 for i = 0 to 6 and s_i = s_(i-6) xor s_(i-7) after, so the sequence starts 1111111 0000001 00000110. Its first bit goes with the most significant bit of row 1 word 36 (``data[511]``), and it runs on without a break to the end of the frame. Word k (k of 36 or more) is therefore XORed with s_i for i = 512 (k - 36) to 512 (k - 36) + 511, bit 511 first. Since 512 mod 127 = 4, each word's keystream is a fixed linear function of a 7-bit state that advances four steps a word. The descrambler computes the next word's 512 keystream bits a cycle ahead, registers them, and XORs them into ``rot_q``.

B1
--

B1 is the BIP-8 over every byte of the previous frame after scrambling, all 9,720 words. The B1 unit XORs the 64 lanes of ``rot_q`` to one byte and accumulates it over the frame, loading on row 1 word 0. At the next frame start the sum is kept. The received B1 (row 2 word 0, lane 0, descrambled) is compared with it when the results are valid, and the number of differing bits (0 to 8) is added to ``B1_ERRORS``. A non-zero count raises ``south_alarm_b1``.

B2 and REI-L
------------

B2 is a BIP-8 per STS-1 over the previous frame before scrambling, leaving out rows 1 to 3 of the TOH. So there are 768 accumulators, one for each STS-1 number n = 64 g + j, each eight flops. Group g (the 64 accumulators of words with k mod 12 = g) is enabled on the frame words with k mod 12 = g, except rows 1 to 3 words 0 to 35. It loads rather than XORs on its first such word, row 1 word 36 + g. The twelve groups each sit behind a clock gate, so the 6,144 flops clock on one word in twelve.

Group g's last word is row 9 word 1,068 + g. The groups then hold their sums until row 1 word 36 + g of the next frame, and the results are written to the SRAMs in row 1 words 0 to 23 of that frame, when no capture write can occur (see SRAM map).

The received B2 bytes of row 5 words 0 to 11 are compared with the stored results of the previous frame, W bits a cycle on SRAM port 1, where W is the B2 check width (``B2_CHECK_WIDTH``, 256 or 320). The read address passes the wrapper's input register, the SRAM registers it, and the data appears after the falling edge and is registered in the wrapper before any logic. So the first check read is issued three cycles ahead of row 5 word 0, and port 1 belongs to the check from then until the last read. Received bytes arrive at 512 bits a cycle and are checked at W, so the received-byte buffer holds up to 12 (512 - W) bits. The compare feeds a pipelined population count (a 256-input count is about 13 full-adder levels, some 15 ns at the slow corner). The frame's count goes out on ``north_rei_count`` with row 5 word 48, when the results are valid, and is added to ``B2_ERRORS``. A frame start up to and including the cycle that would carry row 5 word 48 (which can only be a misplaced one) cancels the check, so that frame gives no count. The results are written to the SRAMs in every framed frame, whether or not the flag is set, and port 1 is held for the check only in frames where the check runs.

Bit n of plane p of the B2 results is bit p of accumulator n. The check compares plane p's 768 result bits with bit p of the 768 received B2 bytes, in order of n.

While row 1 word r is in ``desc_q``, each result bit is picked from its candidate sums by a select on the low five bits of the column, 24 to 1 for W = 256, and 20 to 1 (19 to 1 for the bits of SRAMs 8 and 9) for W = 320. Each plane has its own registered copy of those five bits (``result_select_q``), loaded from the frame counter in the same cycle as ``desc_col``, so that the copy can stand in its plane's stripe beside the 32 (or 40) selects it drives. Synthesis merges registers that load the same value in the same cycle, so the copies carry the keep attribute, and the flow counts the 40 flops in the netlist after synthesis. With one register for all eight planes, route-1's worst setup path (-1.06 ns at ss) spent 5.7 ns of wire between ``desc_col_q[0]`` and the selects.

SRAM map
--------

The ten SRAMs m = 0 to 9 each hold 512 words of 32 bits. Port 0 writes the capture and the B2 results. Port 1 reads for the B2 check and for the register port.

B2 results
~~~~~~~~~~

With W = 256 (32 bits a plane a read), read r (0 to 23) takes plane p's result bits 32 r to 32 r + 31 from SRAM p word 488 + r, bit i of the word being result bit 32 r + i. One read of SRAMs 0 to 7 feeds the eight plane checkers, and the check lasts 24 reads.

With W = 320 (40 bits a plane a read), read r (0 to 19) takes plane p's result bits 40 r to 40 r + 39: bits 40 r to 40 r + 31 from SRAM p word 488 + r (bit i is result bit 40 r + i), and bits 40 r + 32 to 40 r + 39 from byte q of SRAM 8 (planes p = q = 0 to 3) or SRAM 9 (planes p = 4 + q) word 448 + r, whose bit 8 q + i is result bit 40 r + 32 + i. The last read, r = 19, carries only bits 760 to 767, in bits 0 to 7 of SRAM p word 507, whose other bits are written as 0 and not compared. SRAMs 8 and 9 take reads 0 to 18 only, and word 467 is not written.

Capture
~~~~~~~

The capture takes 300 TOH words a frame over two frames, 600 captured words c = 300 h + t, where h is 0 for the first frame (lanes 0 to 31) and 1 for the second (lanes 32 to 63), and t numbers the captured words of a frame in order: row 1 words 24 to 35 are t = 0 to 11, and row r (2 to 9) word w (0 to 35) is t = 12 + 36 (r - 2) + w. Captured word c is cut into eight 32-bit slices, one for each plane. Bit i of slice p is bit p of lane 32 h + i.

Plane p's 600 slices do not fit in what SRAM p has left (488 words), so some go to SRAM 8 (planes 0 to 3) or SRAM 9 (planes 4 to 7), at most one slice for each extra SRAM a cycle. With q = p mod 4, slice p of word c is stored at:

* SRAM 8 + p / 4, word c, when c < 448 and c mod 4 = q;
* otherwise SRAM p, word c - d, where d = floor((min(c, 448) - q + 3) / 4) is the number of slices of plane p diverted before c.

For example, slice 5 of word 10 goes to SRAM 5 word 7 (q = 1, d = 3), and slice 2 of word 10 goes to SRAM 8 word 10. SRAM p words 0 to 487 and SRAM 8 and 9 words 0 to 447 hold the capture, 4,800 words in all, and the B2 results fit in the words above them for both check widths.

Read path
~~~~~~~~~

Port-1 data leaves the SRAM after the falling edge, so the wire from ``dout1`` to the wrapper's read register has half a cycle. The flow moves each of the 320 read registers next to its pin right after global placement, just outside the macro's 10 um halo, so this wire stays under 30 um and the pins stay under their 27.56 fF limit. On route5, where the placer chose, SRAM 4's bit 0 register stood 2 mm from its pin and the path missed setup by 1.16 ns after global routing. The input pins (``din0``, ``addr0``, ``addr1``, ``csb0``, ``csb1``) each get a buffer beside them, so that the long wires from the input registers end on an ordinary cell and not on the SRAM's small input gates, which break the antenna rule with a few tens of microns of met4. Each wrapper's input registers carry the keep attribute, since synthesis otherwise shares them between SRAMs that are always accessed together (route5's netlist had one address register driving SRAMs 0 and 4, some 1.5 mm apart), so that each SRAM's registers can stand beside its pins.

.. list-table::
   :header-rows: 1

   * - Read path at ss (SRAM typical view, derated 10%)
     - ns
   * - falling edge of ``line_clk``
     - 6.430
   * - ``clk1`` to ``dout1`` (0.383 to 0.529, derated)
     - 0.582
   * - wire and pin load, under 30 um
     - 0.05
   * - register setup (sedfxbp, with its enable mux)
     - 0.45
   * - setup uncertainty
     - 0.40
   * - skew between the SRAM's leaf and the register's leaf
     - 0.20
   * - slack against the rising edge at 12.860
     - 4.75

Port use
~~~~~~~~

Capture writes happen only on row 1 words 24 to 35 and rows 2 to 9 words 0 to 35, and B2 result writes only on row 1 words 0 to 23, so port 0 never has two writers. Port 1 serves the B2 check first and register reads otherwise. A port-1 read that meets a port-0 write of the same word in one cycle is held one cycle, so it returns the new data. The SRAMs have no reset, so nothing reads them before they have been written: the check runs only with valid results.

Monitors
--------

The monitors read lane 0 of ``desc_q`` at the positions of the overhead table above.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Rule
   * - K1/K2
     - The same K1 and K2 pair in three consecutive frames, different from the accepted pair, becomes the accepted pair. Each change pulses ``south_alarm_aps``.
   * - AIS-L
     - Set when K2 bits 2 to 0 are 111 in five consecutive frames, cleared when they are anything else in five consecutive frames.
   * - RDI-L
     - Set when K2 bits 2 to 0 are 110 in five consecutive frames, cleared when they are anything else in five consecutive frames.
   * - S1
     - The same S1 in eight consecutive frames, different from the accepted value, becomes the accepted value. Each change pulses ``south_alarm_s1``.
   * - J0
     - The same J0 in three consecutive frames becomes the accepted value. ``south_alarm_tim`` is set while a value has been accepted and it differs from ``J0_EXPECT``.

Consecutive means in frames that follow each other as counted, whatever kind of start they had. A frame that ends before the monitored byte gives no value and does not break a run. A line reset clears every accepted value and persistence count.

Counters and register port
--------------------------

The counters are kept in the line domain and read through a snapshot (the interface document, section Register map). The register port crosses into the line domain with a four-phase level handshake. The request level is synchronized into the line domain and the acknowledge level back, through two-flop synchronizers. Address, write flag and write data stay in control-domain holding registers without reset, loaded only when a new access starts, and read data in a line-domain holding register without reset, loaded only when a read is carried out. Each domain's reset state is synchronized into the other. The control half takes no new access until it sees the line half out of reset and idle, with acknowledge low. A request that falls because of a control reset makes the line half finish the access it has started or drop one it has not, and lower acknowledge. An acknowledge that arrives while the control half sees the line domain in reset is discarded, and the access is carried out again once the line domain is back.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - ``line_clk``
     - 12.860 ns (77.76 MHz)
     - 0.4 / 0.05 ns
     - the chip's divider, pin at the south-east corner
   * - ``ctrl_clk``
     - 20.0 ns (50 MHz)
     - 0.6 / 0.05 ns
     - asynchronous to ``line_clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 50 ns (20 MHz) with ``scan_en`` and ``scan_mode`` at 1. Each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain. While ``scan_mode`` is 1, each domain's flops take their reset straight from the pin, which the tester holds inactive, so a value shifted through a synchronizer cannot clear the chains. A reset of one domain leaves the other running.

Full scan uses mux-D flops, at most 2,000 a chain and one clock a chain: nine chains on ``line_clk`` and one on ``ctrl_clk``. Clock gates are sky130_fd_sc_hd__sdlclkp cells with their test enable on ``scan_en``. No chain ends on a synchronizer's first stage.

Sign-off corners are ss_100C_1v60 (slow, maximum RC), tt_025C_1v80 (typical, power and IR drop) and ff_n40C_1v95 (fast, minimum RC), with 5% OCV and 10% on the SRAMs, which have a typical view only. Timing figures that rest on the SRAMs' typical view are estimates.

Line clock tree
---------------

The line clock enters at the south-east corner, up to about 5.7 mm of Manhattan distance from the far sinks, and must reach every sink within 3.5 ns with at most 0.6 ns of skew at the slow corner. A stock tree does not do this, and neither does a serial trunk with taps along it. With a trunk buffer every 500 um or so, at about 0.3 ns a stage, the west end of a serial trunk is some six stages (1.8 ns) later than the east end, three times the skew limit.

So the tree is built by the project's own script ahead of the tree builder, which then builds only the small ``ctrl_clk`` tree. An inverter at the pin drives a spine of inv_16 stages on met3 and met4, north to the median height of the flops and then west along the middle band, six stages over about 4.4 mm. A second chain beside it carries no leaves and feeds the clock gates and the far west end, so that no spine segment is slowed by its joins. Below the spine, each clkbuf_16 leaf drives at most 16 flops within 200 um, and each tap gathers up to 12 leaves within 600 um. Every clock gate is moved onto the spine where it passes nearest its flops, through a small inverter of its own where that segment is inverted, and its leaves hang below it in the same way: buffers of four leaves each stand 60 um from the gate toward their leaves. The gate drives one more buffer beside it for each eight of those. Every inversion on the way is undone before the sink: a branch that joins an inverted segment of the spine or the express chain starts with a small inverter, so every flop and SRAM pin sees the rising edge of ``line_clk`` through an even number of inversions, and ``make flow-clock`` fails on any sink without a rising-edge arrival. Each SRAM clock pin gets a leaf of its own, and the pins are joined to those leaves after the builder has run. The script then measures the latest leaf of each branch and puts clock delay cells ahead of the early branches until they match. The arrivals are checked over every sink, SRAM clock pins included, right after the tree and on the routed database (``make flow-clock``), which also gives the arrivals by branch used below.

Budget
~~~~~~

Insertion and skew are figures of the tree itself: the latest rising-edge arrival over every sink, and its spread, at the slow corner with sign-off's extraction and without derate. The paths they serve (the port budgets, which assume this insertion, and every register path) are checked by sign-off with the 5% OCV, so the derate is counted there and not twice. The tree must also stay under 3.5 ns after the kit update, which adds 15% to the capacitance of met3 and met4 where the spine runs, about 0.15 ns over its six stages.

So the built tree, measured with the flow's model right after it is built, is budgeted at 3.10 ns. That leaves about 5% for routing (route-1 read 4.11 ns with sign-off's extraction against 3.91 ns on placement parasitics) and about 0.15 ns for the kit update. Each path must close on its own. The route5 column gives the tree of route5 at the slow corner with the flow's wire model on placement parasitics, as ``make flow-clock`` reports it by branch.

.. list-table::
   :header-rows: 1

   * - Path and part
     - Budget (ns)
     - Route5 after the tree, flow's model (ns)
     - Route5 routed, sign-off's extraction (ns)
   * - far tap: pin to the spine's far end (pin, inverter and six stages)
     - 1.95
     - 2.25
     - 2.01
   * - far tap: spine to leaf input (turn inverter, join buffer, tap net)
     - 0.75
     - 0.79 without delay cells
     - 0.70 without delay cells
   * - far tap: leaf input to flop
     - 0.40
     - 0.26 to 0.54
     - 0.24 to 0.47
   * - gate: join on the express chain, at most
     - 1.80
     - 1.87
     - 1.67
   * - gate: join to leaf input (turn inverter, gate, two buffers)
     - 0.90
     - 1.27 to 1.49 without delay cells
     - 1.23 and more
   * - gate: leaf input to flop
     - 0.40
     - 0.26 to 0.49
     - 0.25 to 0.57
   * - SRAM clock pin from its own leaf
     - 0.40
     - 0.22 to 0.41
     - 0.22 to 0.40
   * - latest sink
     - 3.10
     - 3.815
     - 3.822
   * - skew: spread below the leaf inputs
     - 0.30
     - 0.28
     - 0.34
   * - skew over every sink
     - 0.55
     - 0.457
     - 0.835

The budget is not met yet. Routed and extracted, route5's tree read 3.822 ns of insertion and 0.835 ns of skew. Its spine reached the far end at 2.01 ns, a quarter of a nanosecond sooner than the flow's model had said, because that model gave clock wires the signal nets' capacitance scaled by 1.25 (0.269 fF/um), while sign-off's extraction gave 0.19 fF/um on the spine, taps and leaves and 0.23 fF/um on the gates' nets. The delay cells had been sized against the slower spine, so the near branches came out late and the far ones early: the earliest sink was at 2.99 ns and a tap branch 0.35 ns from the pin reached its leaf at 2.96 ns through its delay cells. The gate branches are too slow as well. Their latest sink came 1.95 ns after its join on the express chain, about 0.5 ns more than a tap branch takes, because a gate adds its own delay and two levels of buffers before the leaves. Most of the spine's delay is its inverters charging the wire, at about 0.45 ns a millimetre, so the stages cannot be made much faster by spacing them differently.

The flow now estimates clock nets with the platform's met3 capacitance unscaled, which is within about 13% of the extracted figure per micron of routed wire, and route6's tree was built with it. Its delay cells bring every branch to between 3.27 and 3.64 ns (4.00 ns with the old model). The gate branches still set the latest sink, and two ways of cutting them have been tried and dropped (below), so that part of the budget is open.

A trial gave each eight buffers of four leaves a copy of the RTL's gate in place of the buffer between them and the gate. The gate, a weak driver, then drove about 0.16 pF, and the gate branches came out 0.28 ns later (trial clk8). Another put groups of eight leaves behind buffers beside the gate, which the gate drove directly when it had six groups or fewer, and the gate branches came out 0.12 ns later (trial clk9), since those buffers then drove the long wires out to their leaves. Both were dropped.

Floorplan
---------

The core follows from 44% utilization (standard cells, taps and macros over the core) at 1.3:1. The ten SRAMs take 2.85 mm2, so with about 0.7 mm2 of cells after scan and the tree and 0.08 mm2 of taps the core is about 8.2 mm2, roughly 3.27 by 2.51 mm. The outline is recomputed from the first synthesis and fixed at RTL freeze.

The RTL is frozen at commit 52f2a32, and with it the outline that 44% utilization gives from the first synthesis:

.. list-table::
   :header-rows: 1

   * - Outline
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um2)
   * - Die
     - 0, 0
     - 3,260.02, 2,516.00
     - 3,260.02 x 2,516.00
     - 8,202,210
   * - Core
     - 10.12, 10.88
     - 3,249.90, 2,505.12
     - 3,239.78 x 2,494.24
     - 8,080,789

A later RTL change needs a reason from a report, a review or a failing test. Two followed, and neither changes a cycle at the ports: each bit plane's own copy of the B2 result select (section B2 and REI-L) and the keep attribute on each SRAM wrapper's input registers (section Read path).

The data path is laid out by bit plane. The 64 pins of one plane of ``west_data`` and ``east_data`` sit together on their edge, and the eight planes form horizontal stripes of about 100 um across the middle band. Each stripe flows west to east: input registers, rotator, descrambler, B2 accumulators and check buffer, output registers. Only the capture slices, the lane-0 overhead bytes and the check counts leave a stripe.

The SRAMs are unrotated (R0 or MX), because their met4 supply stripes must cross the met5 straps. Four stand in a row along the north edge and four along the south edge, inset about 60 um and about 60 um apart. SRAMs 8 and 9 stand at the east end of the middle band, one under each row, about 60 um in from the east edge, and the east bus leaves through the gap between them, where the output registers sit. Planes 0 to 3 use the north row and SRAM 8, planes 4 to 7 the south row and SRAM 9. The channels between macros carry soft placement blockages. The register port, counters, monitors and DCC sit at the south-east, beside their pins and the clock pin.

Signals use met1 to met4. The grid is met1 rails, met4 vertical and met5 horizontal straps, with macro grids that tie the SRAM rings to met5. The static IR drop limit is 3% of the supply per rail at the typical corner, with each SRAM counted at 10 mW on top of its own Liberty power.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are the block's met5 straps, 1.6 um wide at a 27.2 um pitch for each net (91 of ``VDD`` and 92 of ``VSS``), and every strap runs from the west edge of the die to the east edge. met5 is the top layer, so the chip cannot drop vias onto the block from above. Its power ring around the block meets each strap at both ends instead, and those 366 ends are the only feed points. The sign-off tool's default feeds a net over the whole length of its block pins, which here would put an ideal source every few microns along each strap and hide the drop toward the middle of the block. The feed points are therefore given to it as ``power.sources``, one at each strap end (generated by ``scripts/power_sources.tcl`` from the floorplan).

A rough check of the drop: route-1 drew 293 mW at the typical corner, the 100 mW counted for the SRAMs included, which is about 163 mA. A strap is 3,260 um of 1.6 um met5, about 58 ohm end to end, and fed from both ends with its load spread evenly its middle sits I R / 8 below the ends. About 15 straps of each net cross each SRAM row, so if the logic's share of the current is carried by the other 60 or so, a strap carries about 2.9 mA and drops about 21 mV. If three quarters of it sits under the eight stripes of the middle band (about 29 straps), the drop is about 30 mV. Sign-off judges the drop at the typical corner, where 3% is 54 mV. At ss and 1.60 V the limit would be 48 mV, and since the current falls with the supply the estimate passes there too.

Kit update
----------

The kit update comes after sign-off, as an ECO on the signed-off database. It adds 15% to the wire capacitance of met1 to met4 and 10% on met5, and bans the _1 drives of xor2, xnor2, xor3, xnor3, mux2, mux2i, mux4 and fa and every dlygate and dlymetal cell. Every banned cell is placed with room on its right for its successor, so swapping it moves no neighbour. The ECO must meet every target with at least 90% of the other cells where they were.

The margin that the frozen design keeps for the ECO comes from route6's globally routed database. The global-route step reports setup and hold with both wire models on the same routes. With the flow's model setup is +0.060 ns, and with the kit update's -0.608 ns (TNS -17.1 ns), while hold moves from +0.023 to +0.004 ns. ``scripts/kit_update_margin.tcl`` then repairs that database with the kit update's model, as the ECO would, on placement parasitics. Setup goes from -0.546 to -0.003 ns (TNS -10.05 to -0.005 ns), and 99.76% of the cells are unchanged (152 moved, 222 resized, 56 added). So the ECO can take back the kit update's 0.55 to 0.67 ns while moving about a fortieth of what the 90% rule allows. Hold loses about 0.02 ns, because the tree's long wires delay some capture clocks more than their short data paths. The flow repairs setup to 0.25 ns and hold to 0.2 ns after the tree and after global routing, on its own parasitics, because the detailed route and sign-off's extraction take more than 0.05 and 0.1 ns: repaired to those, route6b read setup -0.153 ns and hold -0.024 ns with sign-off's extraction (runs, sixth pass record). The 0.2 ns of hold also covers what the kit update takes. The ECO works on extracted wires and repairs to 0.05 ns of setup and 0.1 ns of hold. These figures rest on the flow's estimates and the SRAM's typical view, and must be read again with sign-off's extraction on the routed database.

Read again on route15 and the ECOs on it (runs, twelfth and thirteenth pass records), the margin holds everywhere but on the register read-back paths, from ``u_capture.read_address`` into ``u_regs.u_line.read_data``. They are mostly wire between wire buffers, the update's capacitance costs them about 0.45 ns against the 0.205 ns that route15 keeps, and the ECO's setup repair, which may not remove frozen buffers, stopped at -0.184 ns. Their capture registers launch only into the ``ctrl_clk`` domain, whose bound ignores clock latency, with over 9 ns of slack, so the ECO takes the difference back by the clock instead: a ``clkbuf_2`` and a ``clkbuf_4`` in a row ahead of each leaf net's group of such registers, about 0.43 ns later at ss, still before the tree's latest sink. More setup repair is no substitute there: repairing to 0.2 ns enlarged cells in that dense logic, whose nets came back from the incremental route with detours and left -1.735 ns (eco17). The update's capacitance also takes five write-data nets that run around the south SRAMs, and which the resizer's estimate reads at a third of their slew, over the slew limit; the ECO splits each at the middle of its longest segment. With both, the ECO on route15 (eco18) reads setup +0.134 ns and hold +0.056 ns with no slew or capacitance pin over on the update's extraction.
