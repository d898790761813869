RTOH interface
==============

The RTOH block takes one 512-bit word per line clock from the frame aligner on the west, and hands the aligned, descrambled word to the pointer processor on the east five cycles later. Alarms and the REI-L count go north to the transmit side, and the DCC byte streams and alarms leave on the south edge. Software reaches the block through a request/acknowledge register port on the control clock.

This page gives everything that can be seen at the ports and registers. Frame geometry, the B1 and B2 windows and the monitor rules are in the RTOH plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``line_clk``
     - in
     - Line clock, 12.860 ns (77.76 MHz). Every port except the register port is timed on its rising edge.
   * - ``ctrl_clk``
     - in
     - Control clock, 20 ns (50 MHz), asynchronous to ``line_clk``.
   * - ``line_rst_n``
     - in
     - Line-domain reset, active low, asserted asynchronously, released on ``line_clk`` through a two-flop synchronizer.
   * - ``ctrl_rst_n``
     - in
     - Control-domain reset, active low, asserted asynchronously, released on ``ctrl_clk`` through a two-flop synchronizer.

Ports
-----

All data ports are registered inside the block. Every output is driven straight from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``west_data[511:0]``
     - in
     - line
     - Input word. Byte lane j (0 to 63) is ``west_data[511-8j:504-8j]``, and lane 0 is first on the line.
   * - ``west_fp``
     - in
     - line
     - Frame pulse. High for one cycle, with the input word that holds the first byte of a frame (the first A1).
   * - ``west_phase[5:0]``
     - in
     - line
     - Byte lane of that first byte within the word. Read only while ``west_fp`` is high.
   * - ``east_data[511:0]``
     - out
     - line
     - Aligned, descrambled word, lanes as on ``west_data``.
   * - ``east_fp``
     - out
     - line
     - High while ``east_data`` carries row 1 word 0 of a frame.
   * - ``east_row[3:0]``
     - out
     - line
     - Row of the word on ``east_data`` (1 to 9), or 0 while the block is not framed.
   * - ``east_col[10:0]``
     - out
     - line
     - Word of the row on ``east_data`` (0 to 1,079), or 0 while not framed.
   * - ``north_rei_count[12:0]``
     - out
     - line
     - B2 error count of one frame (0 to 6,144), valid only while ``north_rei_valid`` is high, otherwise 0.
   * - ``north_rei_valid``
     - out
     - line
     - High for one cycle in each frame whose B2 bytes were checked.
   * - ``north_rdi_l``
     - out
     - line
     - RDI-L received (level).
   * - ``north_ais_l``
     - out
     - line
     - AIS-L received (level).
   * - ``south_sdcc_data[7:0]``, ``south_sdcc_valid``
     - out
     - line
     - Section DCC byte stream (D1 to D3), one byte per valid cycle.
   * - ``south_ldcc_data[7:0]``, ``south_ldcc_valid``
     - out
     - line
     - Line DCC byte stream (D4 to D12), one byte per valid cycle.
   * - ``south_alarm_b1``
     - out
     - line
     - High for one cycle when a B1 check finds at least one error.
   * - ``south_alarm_b2``
     - out
     - line
     - High together with ``north_rei_valid`` when the count is not 0.
   * - ``south_alarm_aps``
     - out
     - line
     - High for one cycle when the accepted K1/K2 value changes.
   * - ``south_alarm_s1``
     - out
     - line
     - High for one cycle when the accepted S1 value changes.
   * - ``south_alarm_tim``
     - out
     - line
     - J0 trace mismatch (level): a J0 value has been accepted and differs from ``J0_EXPECT``.
   * - ``south_alarm_frame``
     - out
     - line
     - High for one cycle on a misplaced frame start (an early, late or missing frame pulse).
   * - ``reg_req``
     - in
     - ctrl
     - Access request level.
   * - ``reg_we``
     - in
     - ctrl
     - 1 for a write, 0 for a read. Held with ``reg_req``.
   * - ``reg_addr[15:0]``
     - in
     - ctrl
     - Register word address. Held with ``reg_req``.
   * - ``reg_wdata[31:0]``
     - in
     - ctrl
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - out
     - ctrl
     - Acknowledge level.
   * - ``reg_rdata[31:0]``
     - out
     - ctrl
     - Read data, valid while ``reg_ack`` is high after a read, and 0 at every other time (after a write too).
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - both
     - Scan mode. While it is 1, each domain takes its reset straight from its pin.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - both
     - Scan chains 0 to 8 on ``line_clk`` and chain 9 on ``ctrl_clk``. ``scan_out`` is 0 in the RTL, before the chains are stitched.

Every output is 0 while its domain is in reset. The west inputs are ignored while ``line_rst_n`` is low and at the first two rising edges of ``line_clk`` after it rises.

Bus timing
----------

The latency from bus in to bus out is five cycles for every phase. When the input word that holds the first byte of an aligned word is on ``west_data`` in cycle t, that aligned word is on ``east_data`` in cycle t + 5.

With phase p, aligned word n of a frame is made of lanes p to 63 of input word m + n and lanes 0 to p - 1 of input word m + n + 1, where m is the input word that came with ``west_fp``. Lane j of the aligned word is lane j + p of that pair. The phase is taken with ``west_fp`` and held until the next frame pulse, so a phase change takes effect with the aligned word that starts at the new pulse.

For example, with ``west_fp`` high in cycle 100 and ``west_phase`` = 3, ``east_data`` in cycle 105 carries row 1 word 0, whose lanes 0 to 60 are lanes 3 to 63 of the word of cycle 100 and whose lanes 61 to 63 are lanes 0 to 2 of the word of cycle 101. ``east_fp`` is high in cycle 105 with ``east_row`` = 1 and ``east_col`` = 0.

Between a line reset and the first frame pulse the block is not framed. ``east_row``, ``east_col`` and ``east_fp`` are then 0, and ``east_data`` has no defined value. Once framed, the block stays framed until the next line reset, and counts words through a missing frame pulse.

Frame starts
------------

A frame start is either a frame pulse or, without one, the word after row 9 word 1,079. The block sorts every frame start as follows.

.. list-table::
   :header-rows: 1

   * - Frame start
     - Condition
     - ``south_alarm_frame``
   * - acquisition
     - the first frame pulse after a line reset
     - no
   * - good
     - a pulse with the aligned word that follows row 9 word 1,079
     - no
   * - early or late
     - a pulse with any other aligned word
     - yes
   * - missing
     - no pulse with the word that follows row 9 word 1,079 (the count wraps)
     - yes

A frame is whole when it began with a pulse (acquisition, good, early or late) and ended with a good frame start. The B1 and B2 results of a frame are compared only against a whole frame, so the results-valid flag (``STATUS.results_valid``) is set at a frame start that ends a whole frame and cleared at every other frame start and by a line reset. After a line reset the first check therefore uses the frame that began at the acquisition, and happens in the frame after it.

Status outputs
--------------

Each output below changes in a fixed cycle, counted from the cycle in which ``east_data`` carries the word that decides it. A B1 result is reported with row 2 word 4 even when a misplaced frame start comes between, but a frame start up to and including the cycle that would carry row 5 word 48 cancels the B2 check, and that frame gives no REI-L pulse and no count.

.. list-table::
   :header-rows: 1

   * - Output
     - Deciding word on ``east_data``
     - Output changes
   * - ``south_sdcc_*``, ``south_ldcc_*``
     - the word that carries the DCC byte
     - in the same cycle
   * - ``south_alarm_frame``
     - the first word of the misplaced frame (row 1 word 0)
     - in the same cycle
   * - ``south_alarm_b1``
     - row 2 word 0
     - 4 cycles later (with row 2 word 4)
   * - ``north_rei_count``, ``north_rei_valid``, ``south_alarm_b2``
     - row 5 word 0
     - 48 cycles later (with row 5 word 48)
   * - ``north_ais_l``, ``north_rdi_l``, ``south_alarm_aps``, ``south_alarm_s1``, ``south_alarm_tim``
     - the word that carries K2 (AIS-L, RDI-L, K1/K2), S1, or J0
     - 1 cycle later

A ``J0_EXPECT`` write changes ``south_alarm_tim`` and ``STATUS.TIM`` two line cycles after it is carried out.

The DCC bytes leave in line order. The section DCC gives D1, D2 and D3 (row 3, words 0, 12 and 24, lane 0), and the line DCC gives D4 to D12 (rows 6, 7 and 8, words 0, 12 and 24, lane 0). A valid output is high in exactly those cycles and low in every other, so each stream gives 3 or 9 bytes a frame. The data output is 0 while its valid is low.

Register port
-------------

The port uses a four-phase level handshake on ``ctrl_clk``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all of them until ``reg_ack`` rises.
2. The block carries out the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may be raised in the next cycle.

A request is seen when ``reg_req`` is high at a rising edge of ``ctrl_clk``. A register access takes about 8 control cycles and an SRAM read up to 12. An SRAM read that meets the B2 check waits up to 27 line cycles more (see below). The block carries out no access while either domain is in reset, and ``reg_rdata`` is 0 whenever ``reg_ack`` is low. The one acknowledge that can reach the port during a line reset belongs to an access done before it (see Resets).

Register map
------------

Addresses are word addresses. Reads of an unlisted address return 0, and writes to it or to a read-only register are acknowledged and have no effect. Bits that a register does not list read as 0, and a read of ``SNAPSHOT`` returns 0 and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x52544F48
   * - 0x0001
     - ``CAPTURE``
     - RW
     - Write bit 0 = 1 to request a capture (other bits ignored). Read: bit 0 busy, bit 1 done, bit 2 aborted.
   * - 0x0002
     - ``STATUS``
     - RO
     - Bit 0 framed, bit 1 results_valid, bit 2 AIS-L, bit 3 RDI-L, bit 4 TIM (as ``south_alarm_tim``).
   * - 0x0003
     - ``K1K2``
     - RO
     - Accepted K1 in bits 15:8 and K2 in bits 7:0.
   * - 0x0004
     - ``S1``
     - RO
     - Accepted S1 in bits 7:0.
   * - 0x0005
     - ``J0``
     - RO
     - Accepted J0 in bits 7:0, bit 8 set once a J0 value has been accepted.
   * - 0x0006
     - ``J0_EXPECT``
     - RW
     - Expected J0 in bits 7:0, 0x01 after a line reset. A control reset leaves it.
   * - 0x0007
     - ``SNAPSHOT``
     - WO
     - A write of any value copies the four live counters into the registers below and clears them.
   * - 0x0008
     - ``B1_ERRORS``
     - RO
     - B1 bit errors.
   * - 0x0009
     - ``B2_ERRORS``
     - RO
     - B2 bit errors (the sum of the REI-L counts).
   * - 0x000A
     - ``FRAMES``
     - RO
     - Frame starts of every kind.
   * - 0x000B
     - ``FRAME_SLIPS``
     - RO
     - Misplaced frame starts (early, late or missing).
   * - 0x1000 to 0x23FF
     - ``SRAM``
     - RO
     - Word a (0 to 511) of SRAM m (0 to 9) at 0x1000 + 512 m + a.

The live counters are 32 bits wide and stop at 0xFFFFFFFF. B1 errors count in the cycle in which ``south_alarm_b1`` would show them, B2 errors in the cycle of ``north_rei_valid``, frame starts and misplaced starts in the line cycle before ``east_fp`` and ``south_alarm_frame``, and a snapshot is taken in the line cycle after its write is carried out. A snapshot and an event in the same cycle leave the event in the new count, so no event is lost or counted twice. The snapshot registers and live counters are 0 after a line reset.

All register values are those of the line domain at the cycle in which the access is carried out there. ``STATUS``, ``K1K2``, ``S1`` and ``J0`` change as the matching outputs do, and ``STATUS.framed`` and ``STATUS.results_valid`` change one line cycle before the frame start is on ``east_data``.

Capture
-------

A write of 1 to ``CAPTURE`` bit 0 while the capture is idle sets busy and clears done and aborted. A request carried out two or more line cycles before row 1 word 24 is on ``east_data`` starts the capture with that word, and a later one with row 1 word 24 of the next frame. The capture takes two frames: lanes 0 to 31 of every captured word in the first frame and lanes 32 to 63 in the second. The captured words are row 1 words 24 to 35 and rows 2 to 9 words 0 to 35, 300 a frame. When the second frame's row 9 word 35 has been written, busy clears and done sets. A misplaced frame start while busy stops the capture: busy clears and aborted sets. A request while busy is acknowledged and ignored. A line reset clears busy, done and aborted, and leaves the SRAM contents undefined where a capture was running.

Where each captured bit is stored is given by the plan, section SRAM map. Software reads the capture after done is set, through the ``SRAM`` window.

Shared resources
----------------

Port 1 of the SRAMs serves both the B2 check and register reads of the ``SRAM`` window, and port 0 serves capture and B2 result writes. The outcome wherever requests meet is fixed:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM read while the B2 check owns port 1 (from 3 cycles before row 5 word 0 until the last check read)
     - The read waits until the check ends, then returns the SRAM word. The acknowledge is delayed by at most 27 line cycles.
   * - SRAM read of the word that port 0 writes in the same cycle (capture or B2 results)
     - The read is held one cycle and returns the new data.
   * - SRAM read of a capture word during a capture
     - Returns the word as stored at that cycle: new data if it was written, old otherwise. Software must wait for done.
   * - Capture request during a capture
     - Acknowledged and ignored, the running capture is unchanged.
   * - Capture request carried out two line cycles before a misplaced frame start or the capture's last word is on ``east_data``
     - Judged on the capture's state before that word: taken while the capture is idle, and that misplaced start does not abort it; ignored while it is busy, also when that word aborts or completes the capture.
   * - Capture request while the line domain is in reset
     - Not acknowledged until the line domain leaves reset, then carried out as a new request.
   * - Snapshot and counter event in the same cycle
     - The event counts in the new interval.

Resets
------

A reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``line_rst_n`` low
     - Every line-domain control flop is cleared, outputs go to 0, and the west inputs are ignored. The SRAMs, the read-data holding register and the data pipeline registers ahead of ``east_data`` keep their contents. The control domain keeps running. An access that has not been acknowledged waits, and is carried out from its start once the line domain leaves reset, so a write that was performed before the reset (and lost with it) is performed again. An access that the line domain acknowledged just before the reset can still complete at the port in the first two control cycles of the reset, because the acknowledge and the reset state cross through synchronizers of equal depth. Such an access was carried out before the reset.
   * - ``ctrl_rst_n`` low
     - The control domain is cleared, ``reg_ack`` and ``reg_rdata`` go to 0, and the request seen by the line domain falls. An access that the line domain has already carried out stays done: a write takes effect with its own address and data. An access that it has not started is dropped. A request still high when the control domain leaves reset is taken as a new access, so a write carried out before the reset is carried out again (for ``SNAPSHOT``, a second snapshot, which replaces the first one's counts). The line domain keeps running.
   * - access in the first cycle after ``line_rst_n`` rises
     - Acknowledged once the line domain is seen out of reset (up to about 4 control cycles later), then carried out normally.
   * - access in the first cycle after ``ctrl_rst_n`` rises
     - Taken once the control domain has left reset (2 cycles) and the line half is seen idle with its acknowledge low, then carried out normally.

The address, write flag and write data are held in registers of the control domain that have no reset and are loaded only when a new access starts. The read data is held in a line-domain register that has no reset either and is loaded only when a read is carried out. So a reset of one side can never make the other side finish an access with cleared or half-changed values.

Scan
----

Scan is inserted by the flow, not in the RTL. In scan shift (``scan_mode`` = 1, ``scan_en`` = 1) both clocks run at 50 ns. There are ten chains of at most 2,000 flops, chains 0 to 8 on ``line_clk`` and chain 9 on ``ctrl_clk``. Clock gates pass the clock while ``scan_en`` is 1. In functional mode both scan inputs must be 0.
