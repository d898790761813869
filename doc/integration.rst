RTOH integration notes
======================

RTOH is one hard block, ``rtoh``, of 3,260.02 x 2,516.00 um on sky130hd. It sits between the SFI-5
deskew and frame aligner on its west and the pointer processor on its east, with the transmit overhead
inserter across the die to its north. The west bus comes in from the aligner, the aligned bus leaves
east, REI-L, RDI-L and AIS-L go north, and the DCC streams, alarms, register port, test pins, resets and
both clocks are on the south edge. The block is delivered twice, as frozen and signed off and again
after the kit update, and both sets of views are described in the hand-off views document (RTOH
hand-off views, section Views). Everything below holds for both unless the last section says
otherwise.

Signals use met1 to met4 inside the block. met5 carries only its supply straps, which cross the whole
block, so the top must not route over it on met5.

Pins
----

Every pin is a rectangle at the die edge, 0.3 um wide along the edge and 1.0 um deep, on met3 on the
west and east edges and on met2 on the north and south edges, centred on a routing track. The pins are
placed by the floorplan script and held by the ECO's sign-off (pins and pin order), so the frozen block
and the block after the kit update have the same pins at the same places. Positions are in um from the
die's lower left corner.

The west and east edges carry the data buses by bit plane, so that each plane runs through the block
in its own horizontal stripe. Plane p holds bit 504 - 8j + p of lane j (j = 0 to 63, lane 0 first on
the line), and within a plane lane 0 is at the top. The pins of a plane sit about 0.98 um apart on
average (every one or two met3 tracks of 0.68 um). Between planes 3 and 4 a slot holds the frame
pulse and phase on the west and the row and column markers on the east, because they steer every
plane.

.. list-table:: West edge (x = 0, met3) and east edge (x = 3,260.02, met3), from the top down
   :header-rows: 1

   * - Group
     - West
     - East
     - y, top to bottom
   * - plane 0
     - ``west_data[504]``, ``[496]`` ... ``[0]``
     - ``east_data[504]``, ``[496]`` ... ``[0]``
     - 1,523.54 to 1,461.66
   * - plane 1
     - ``west_data[505]`` ... ``[1]``
     - ``east_data[505]`` ... ``[1]``
     - 1,460.98 to 1,399.10
   * - plane 2
     - ``west_data[506]`` ... ``[2]``
     - ``east_data[506]`` ... ``[2]``
     - 1,398.42 to 1,336.54
   * - plane 3
     - ``west_data[507]`` ... ``[3]``
     - ``east_data[507]`` ... ``[3]``
     - 1,335.86 to 1,273.98
   * - slot, 1.36 um apart
     - ``west_fp``, ``west_phase[5]`` ... ``[0]`` (1,263.10 to 1,254.94)
     - ``east_fp``, ``east_row[3]`` ... ``[0]``, ``east_col[10]`` ... ``[0]`` (1,269.22 to 1,248.82)
     - as given
   * - plane 4
     - ``west_data[508]`` ... ``[4]``
     - ``east_data[508]`` ... ``[4]``
     - 1,243.38 to 1,181.50
   * - plane 5
     - ``west_data[509]`` ... ``[5]``
     - ``east_data[509]`` ... ``[5]``
     - 1,180.82 to 1,118.94
   * - plane 6
     - ``west_data[510]`` ... ``[6]``
     - ``east_data[510]`` ... ``[6]``
     - 1,118.26 to 1,056.38
   * - plane 7
     - ``west_data[511]`` ... ``[7]``
     - ``east_data[511]`` ... ``[7]``
     - 1,055.70 to 994.50

The north pins sit in the channel between SRAMs 1 and 2 of the north row, and the south pins east of
the south row, ending with ``line_clk`` near the south-east corner next to the chip's clock divider.
Both rows run from west to east at a pitch of 1.84 um, buses from their highest bit down.

.. list-table:: North edge (y = 2,516.00, met2) and south edge (y = 0, met2), from west to east
   :header-rows: 1

   * - Edge
     - Pins, in order
     - x, first to last
   * - north
     - ``north_rei_count[12]`` ... ``[0]``, ``north_rei_valid``, ``north_rdi_l``, ``north_ais_l``
     - 1,512.71 to 1,540.31
   * - south
     - ``south_sdcc_data[7]`` ... ``[0]``, ``south_sdcc_valid``, ``south_ldcc_data[7]`` ... ``[0]``,
       ``south_ldcc_valid``, ``south_alarm_b1``, ``south_alarm_b2``, ``south_alarm_aps``,
       ``south_alarm_s1``, ``south_alarm_tim``, ``south_alarm_frame``
     - 3,002.65 to 3,044.97
   * - south
     - ``reg_req``, ``reg_we``, ``reg_addr[15]`` ... ``[0]``, ``reg_wdata[31]`` ... ``[0]``, ``reg_ack``,
       ``reg_rdata[31]`` ... ``[0]``
     - 3,046.81 to 3,197.23
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[9]`` ... ``[0]``, ``scan_out[9]`` ... ``[0]``
     - 3,199.07 to 3,237.71
   * - south
     - ``ctrl_rst_n``, ``line_rst_n``, ``ctrl_clk``, ``line_clk``
     - 3,239.55 to 3,245.07

The LEF abstract lists the pins in the RTL's port order, not in this physical order. The functions of
the ports are given in the interface document (RTOH interface, section Ports).

Clocks
------

``line_clk`` (12.86 ns) and ``ctrl_clk`` (20 ns) are asynchronous to each other, and the block needs
no phase relation between them. Each enters at its pin on the south edge. The line clock is spread by
the block's own tree from that corner to the whole die, so it reaches the block's registers late, and
the frame aligner, which launches the west bus, is clocked from the same root at the top. The top's
tree must therefore reach the ``line_clk`` pin earlier than the aligner's output registers and the
pointer processor's input registers, by about the block's mean arrival. Otherwise the west inputs need
hold buffers at the top and the east outputs arrive late by that time.

The specification limits the line clock to 3.5 ns of insertion and 0.6 ns of skew over every sink at
the slow corner, SRAM clock pins included, which the project's own clock report measures on the
routed database with sign-off's extraction. What the top needs is the arrival at the port registers.
The port budgets count from the mean arrival of the clock at the block's registers, and the port
registers lie close to that mean, which sign-off checks at every corner (within 500 ps or 3% of the
period, its tolerance for a block with macros). Sign-off reports the mean arrival for each clock,
mode and corner (``clock_arrival_line_clk_func_ss_100C_1v60_ns`` and so on) and the largest distance of
a port register from it (``port_skew_ns``). The Liberty views carry the same delays inside their arcs,
which count from the clock pins, and their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
each clock give the earliest and latest arrival at the block's registers.

.. list-table:: ``line_clk`` at the registers in functional mode, ns (from sign-off's figures on route15 and on the kit update's ECO eco18, runs, twelfth and thirteenth pass records)
   :header-rows: 1

   * - Corner
     - Frozen, mean arrival
     - Frozen, port registers from the mean, at most
     - After the kit update, mean arrival
     - After the kit update, port registers from the mean, at most
   * - ss_100C_1v60
     - 3.135
     - 0.289
     - 3.294
     - 0.333
   * - tt_025C_1v80
     - 1.777
     - 0.165
     - 1.865
     - 0.189
   * - ff_n40C_1v95
     - 1.202
     - 0.102
     - 1.258
     - 0.124

On the same runs the ``ctrl_clk`` mean arrival is 0.890 ns at ss, 0.505 ns at tt and 0.341 ns at ff
(0.935, 0.530 and 0.358 ns after the kit update), with its port registers within 0.013 ns of it. Over
every sink, the project's clock report on route15 reads the line clock's insertion at 3.594 ns and its
skew at 0.612 ns at ss, over the specification's 3.5 and 0.6 ns; that miss is open. After the kit
update's ECO (eco18) the same report reads 3.808 ns and 0.654 ns on the update's extraction. The ECO
delays the clocks of the register read-back's capture registers (``u_regs.u_line.read_data``) by
about 0.43 ns at ss with two clock buffers; they launch only into ``ctrl_clk``, and none of them is a
port register. The Liberty views of the block after the kit update were written again from eco18's
database; their tree paths were not read for this page.

Port budgets
------------

Each budget is the time that the outside takes, counted from the clock's mean arrival at the block's
registers. For an input it runs from the launching edge to the pin, and for an output from the pin to
the capturing register's setup. The minimum is 0 ns throughout, so an input may change as early as the
mean arrival, and an output holds its value at least until then. In the block's constraints the
inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and the outputs see 10 fF, and every net is held to
a 0.75 ns transition.

.. list-table:: Functional mode (``scan_en`` = ``scan_mode`` = 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max (ns)
     - Output, max (ns)
   * - ``west_data``, ``west_fp``, ``west_phase``
     - ``line_clk``
     - 5.8
     -
   * - ``east_data``, ``east_fp``, ``east_row``, ``east_col``
     - ``line_clk``
     -
     - 5.1
   * - ``north_*``
     - ``line_clk``
     -
     - 7.0
   * - ``south_*``
     - ``line_clk``
     -
     - 6.4
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``; ``reg_ack``, ``reg_rdata``
     - ``ctrl_clk``
     - 10.0
     - 10.0
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``line_clk``
     - 6.4
     - 6.4
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``ctrl_clk``
     - 6.4
     - 6.4
   * - ``scan_en``, ``scan_mode``
     - both
     - 6.4
     -

In scan shift both clocks run at 50 ns (20 MHz), and every input and output has a budget of 20 ns on
its chain's or its domain's clock. In functional mode each reset has no budget of its own. Its path
from the pin to its own synchronizer is bounded by one line period (12.86 ns), with no removal check,
so the top can release it at any time. Every path between the two clocks inside the block is bounded
in the same way.

The block's constraints are delivered in plain SDC for each mode (``rtoh_func.sdc``, ``rtoh_shift.sdc``).
They name the mean arrival by a ``-reference_pin`` on one register's clock pin inside the block, so a
top that reads them on its flat netlist sets ``current_instance`` to the ``rtoh`` instance first.

Supplies
--------

``VDD`` and ``VSS`` are the block's met5 straps, 1.6 um wide at a 27.2 um pitch for each net (91 of
``VDD`` and 92 of ``VSS``), each running from the west edge of the die to the east edge. The chip's
power ring around the block must meet every strap at both ends, which makes 366 feed points, since
met5 is the top layer and nothing can be dropped onto the straps from above. Sign-off judges the drop
with exactly those feed points (``power.sources`` in the block's sign-off configurations) and no
others. The
SRAMs' own ``vccd1`` and ``vssd1`` rings are tied to the straps inside the block.

The static drop inside the block is limited to 3% of the supply on each rail (54 mV at the typical
corner's 1.80 V), from the strap ends inward, with each SRAM counted at 10 mW on top of its own
Liberty power. That 3% is the block's share. The drops of the chip's ring and grid add to it, so the
chip must deliver the supply at the strap ends within whatever its own budget leaves after the
block's 3%. The drop measured on the signed-off block is given in its sign-off report.

Resets
------

Each domain has its own reset, active low, which is asserted asynchronously and released through a
two-flop synchronizer of that domain. The top can assert and release either one at any time, and a
reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
   * - ``line_rst_n``
     - Every line-domain control flop is cleared, every line-domain output is 0, and the west inputs
       are ignored. The SRAM contents and the data pipeline ahead of ``east_data`` are kept.
   * - ``ctrl_rst_n``
     - The control domain is cleared, ``reg_ack`` and ``reg_rdata`` are 0, and the request seen by the
       line domain falls.

What happens to a register access that a reset interrupts is given in the interface document (RTOH
interface, section Resets). While ``scan_mode`` is 1, each domain takes its reset straight from the
pin, bypassing its synchronizer, so the tester must hold both reset pins high during shift.

Scan and test
-------------

Scan uses mux-D flops in ten chains of at most 2,000 flops, each on one clock: ``scan_in[0]`` to
``scan_in[8]`` start chains 0 to 8 on ``line_clk``, and ``scan_in[9]`` starts chain 9 on ``ctrl_clk``.
Chain i ends on ``scan_out[i]``. No chain mixes clocks, so there are no lockup latches. In shift,
``scan_en`` and ``scan_mode`` are 1, both clocks run at 50 ns, and every clock gate passes its clock.
In functional mode the top must hold ``scan_en`` and ``scan_mode`` at 0. The chain lengths and the order
of the flops are written by the floorplan check on the final database, in the same form that the
project's own shift simulation reads.

SRAM views
----------

The ten sky130_sram_2kbyte_1rw1r_32x512_8 macros have a typical timing view only (1.8 V, 25 C), and
every corner reads it, with a 10% derate against the cells' 5%. Any figure that rests on the SRAMs'
timing is therefore an estimate, among them the slack of the SRAM read paths inside the block and the
block's power and drop. No port path passes through an SRAM, because every input and output is
registered, so no arc of the block's Liberty views rests on the SRAM view.

The flow reads a run-time copy of the SRAM's Liberty without its 0.04 ns slew limit on the address and
mask pins, which no cell can meet, and those pins are held to the block's 0.75 ns transition instead.
Its LEF copy adds gate areas to the input pins so that antenna repair can see them. The block's GDS
holds the kit's SRAM layout, so the top needs no SRAM view of its own for the block.

After the kit update
--------------------

The kit update bans the _1 drives of xor2, xnor2, xor3, xnor3, mux2, mux2i, mux4 and fa and every
dlygate and dlymetal cell, and adds 15% to the wire capacitance of met1 to met4 and 10% on met5. It is
applied by an ECO on the frozen routed database, so the following stay as they were: the outline, the
pins and their order, the ports, the logic (only sizes and buffers change), the supply straps and
their feed points, and the scan chains. At least 90% of the cells that were not replaced must keep
their places.

What changes for the integrator:

* The netlists and the GDS hold the replacement cells and the ECO's repair buffers, so LVS and any
  gate-level simulation at the top take the views from after the ECO.
* The SPEF files and the timing views are extracted with the update's scaled rules, so every arc, the
  clock tree paths and the hold requirements at the pins move. The top's tree must be balanced again
  with the new insertion at the port registers (table above).
* The reference register of the port budgets in the written SDC can change, because the mean arrival
  moves with the heavier wires.
* The top's own wires and cells are subject to the same update, so its timing is judged with the
  update's RC as well.

Nothing in the pin list, the budgets, the supplies, the resets or the scan set-up changes.
