RTOH verification
=================

The testbench (``tb/rtoh_tb.sv``, top ``rtoh_tb``) sends a generated STS-768 line into ``rtoh`` and compares every output, in every cycle, with a reference model written from the specification (``model/rtoh_model.sv``, package ``rtoh_model_pkg``). Each run is picked with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. The line clock's period comes from ``+period_ns`` and the control clock runs at 20 ns.

How the bench works
-------------------

The generator builds frames as a transmitter would. Payload and the overhead bytes not named here are random (seeded with ``+seed``), A1 and A2 are 0xF6 and 0x28, and J0, K1, K2 and S1 follow a per-frame plan. B1 is the BIP-8 of the previous frame after scrambling and B2 the per-STS-1 BIP-8 of the previous frame before scrambling, rows 1 to 3 of the TOH left out. The frame is then scrambled, errors are XORed in where a run asks for them, and the byte stream is cut into 64-byte words with the first A1 at lane ``west_phase`` of the word that carries ``west_fp``. Frames can be cut short (early pulse), sent without a pulse (missing) or followed by filler words (late pulse).

The model sees only the west pins. It rotates, frames, descrambles and checks as the specification describes, and keeps a ring of expected outputs for the next 64 line cycles, so a B2 result due 48 cycles after row 5 word 0 is placed in its own cycle. A frame start up to that cycle takes the result back again, and it is counted only once the cycle has passed. The generator and the model also check each other: on clean frames the descrambled word must equal what the generator sent, and the B1 and B2 counts must equal the ones the generator expects from the errors it injected. A disagreement is reported as a bench failure.

Register reads cross into the line domain at a cycle the bench cannot know exactly, so the model keeps the history of every register value. A read is right when it equals the value at some line cycle between the rise of ``reg_req`` and the sampling of ``reg_ack``, widened by 3 cycles. SRAM words keep their last two values and the window in which the last write happened. A word that nothing has written yet (SRAM contents after power-up, or capture words after a line reset during a capture) can read as anything. Counters are read through ``SNAPSHOT``, whose cycle is also uncertain. The model therefore holds each snapshot's running total as a range (the counter's events before the earliest and latest possible snapshot cycle, 8 cycles of slack each side) and narrows it with every read. A lost or double-counted event shows up at the next snapshot taken away from events.

The control side is checked on every cycle: ``reg_rdata`` is 0 while ``reg_ack`` is low or acknowledges a write, and stable while it is high, ``reg_ack`` rises only with a request, falls only after the request, is 0 during a control reset and never rises when the line domain has been in reset for more than 4 control cycles. Every access must be acknowledged within 48 control cycles of line-domain time.

Runs
----

The review cases are the findings of the design review. The times are for the RTL under Verilator 5.046 with random initial state (``+verilator+rand+reset+2``) on one thread.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 8 8

   * - Run
     - What it checks
     - Review cases
     - Line cycles
     - Seconds
   * - ``workload``
     - Back-to-back frames at phase 37, random payload and overhead, D1 to D12, a capture and part of its readout, register reads, a snapshot. Clean B1 and B2 in every checked frame. Prints ``FIGURE throughput_gbps`` (east words times 512 bits over the time since the first ``east_fp``) and ``FIGURE latency_cycles`` (``west_fp`` to ``east_fp``, from the pins).
     -
     - 33,826
     - 0.6
   * - ``b2_errors``
     - Nine frames of injected errors. B1 counts of 1 to 8 bits (1, 8, 2, 7, 3, 6, 4, 5). B2 errors in lanes 0 and 63 of row 5 words 0 and 11 at bits 7 and 0, three errors in one STS-1, two that cancel, errors in rows 1 to 3 of the TOH (no B2 count) and in rows 4 to 9 (counted). Exact REI-L counts, ``B1_ERRORS`` and ``B2_ERRORS`` through two snapshots. RDI-L set and cleared.
     - R5, R7
     - 92,160
     - 1.7
   * - ``phases``
     - Every phase from 0 to 63 on 50-word frames started by early pulses, alignment and descrambling of the words after each pulse. A whole frame begun by an early pulse, then a phase change at a good pulse and the B1 and B2 counts it causes.
     - R1
     - 27,307
     - 0.6
   * - ``framing``
     - The first check after the line reset (REI-L 0 on a clean line). Early, missing and late pulses, ``south_alarm_frame``, ``STATUS.results_valid`` in every frame, no B1 or B2 check without valid results (including a frame begun by a missing pulse and ended by a good one), ``FRAMES`` and ``FRAME_SLIPS``. A B1 count of 4 reported with row 2 word 4 across an early pulse at row 2 word 1. B2 checks with errors cancelled by early pulses at row 5 words 6, 20 and 47 (no REI-L pulse, no count in ``B2_ERRORS``), then a normal check. RDI-L is set in frame 5 and held through the misplaced starts.
     - R1
     - 132,263
     - 2.2
   * - ``monitors``
     - Twenty-two frames. J0 accepted after three frames, TIM against ``J0_EXPECT`` as both change. K1/K2 accepted after three frames, an interrupted run, a repeat of the accepted pair. AIS-L set after four frames and a break and then five, cleared after three frames and a break and then five. Frame 7, inside the second AIS-L run, is one word short, so the K2 bytes of frames 7 and 8 are an odd number of words apart. RDI-L set the same way and held to the end. S1 after seven frames and a break, then eight. Section overhead random in every frame with clean B2.
     - R6
     - 213,327
     - 2.6
   * - ``capture``
     - A full capture, all 600 slices of planes 0, 7 and 2, 16 slices of every plane from both frames (every lane and bit), and every B2 result word read through the SRAM window. Reads during the B2 check (delayed acknowledge) and during a second capture (old or new data, never other). A request during a capture is ignored. A third capture aborted by an early pulse, and a readout of what it left. AIS-L is held from frame 5 on.
     - R8
     - 88,527
     - 1.5
   * - ``line_reset``
     - Line reset in mid-traffic and during a write, accesses issued during the reset, a capture request during the reset, an access in the first control cycle after ``line_rst_n`` rises, outputs at 0 during the reset, the first check after the reset. The reset swept over 14 control-cycle offsets of a read, a write and an SRAM read. A line reset clears the accepted K1/K2 and J0, and a frame pulse during the reset is ignored.
     - R1, R2, S1
     - 79,857
     - 1.0
   * - ``ctrl_reset``
     - Control reset at offsets 1 to 18 control cycles into a ``J0_EXPECT`` write, an ``ID`` read, an SRAM read and a ``J0_EXPECT`` read. After each, an access in the first cycle after ``ctrl_rst_n`` rises reads back the old or the new value only. No capture or snapshot starts by mistake, the east bus and the B2 check carry on.
     - R2, S1
     - 24,092
     - 0.3
   * - ``registers``
     - Reset values, writes to read-only and unlisted addresses (also addresses that alias a register in their low bits), ``J0_EXPECT`` read and write, ``CAPTURE`` write with bit 0 clear, 40 snapshots swept across frame starts 61 words apart. Resets taken from the pins with ``scan_mode`` high.
     -
     - 3,434
     - 0.1

The nine runs take about 695,000 line cycles and 10 to 11 seconds together. Every run also checks the east bus, the DCC streams and the north and south outputs in every cycle, so the DCC case (both streams, every byte, exact cycles, data 0 while valid is low) is covered by all of them.

The bench has one parameter, ``B2_CHECK_WIDTH`` (default 256), which selects the SRAM layout of the B2 results that the model expects. It must match the width the design was built with.

B2 check width 320
------------------

The sign-off bench builds ``rtoh`` with its parameters as written, so the code that only ``B2_CHECK_WIDTH`` = 320 switches on (the result bytes of SRAMs 8 and 9 in ``rtoh_capture``, and the 320-bit path of the B2 check) is reached by none of its runs, and its coverage and mutant checks do not count it. ``make bench-w320`` (``scripts/bench_w320.sh``) runs that width. It writes a run-time copy of the bench under ``build/bench_w320`` whose ``rtoh`` instance takes the bench's ``B2_CHECK_WIDTH``, builds it in Verilator with that parameter at 320, the kit's SRAM model and the clock-gate model of the scan case, and runs every entry of the bench's run list with ``+period_ns=12.86``, Verilator seed 1 and random initial state (``+verilator+rand+reset+2``), four at a time. It prints ``W320 PASS`` when every run ends with ``BENCH PASS``, and fails on a missing tool or file, a build error, an exit code, a time-out or a run without a verdict.

``make bench-w320-bad`` runs the same check on a copy of the RTL in which SRAM 9's second result byte is taken from result slice 6 instead of slice 5 (in ``rtoh_capture``, ``result_data[SLICE * (5 * (memory - 8) + 1) + 32 +: 8]``). The check must fail, with a wrong REI-L count at the ports. No sign-off check can show this change, since the build at W = 256 does not elaborate that code.

Results, from ``make bench-w320`` and ``make bench-w320-bad`` with Verilator 5.046 on the commit that added them: all nine runs pass at W = 320 (about 90 s, of which about 50 s build the simulator at -O0); the bad copy fails eight of the nine runs, each first on ``north_rei_count`` (for example 79 where the model gives 0, line cycle 14,120), and only ``registers``, which sends no frames, passes. At this width the model writes words 448 to 466 of SRAMs 8 and 9, as the SRAM map does, and takes word 467, which the ``capture`` run reads, as unwritten.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the bench takes the reading below.

* K1/K2 and S1 start from an accepted value of 0 after a line reset, so a received 0 is never a change. J0 has no such rule, and three equal bytes are accepted whatever they are.
* AIS-L and RDI-L count consecutive frames against their current state, and the count restarts on any frame that agrees with it.
* The B2 result words written in the frame after an acquisition are not compared (the accumulators hold nothing from a frame). Results are written in every frame after that, whatever its start.

What is not checked
-------------------

* Counter saturation at 0xFFFFFFFF, which needs 2^32 events.
* At ``B2_CHECK_WIDTH`` = 320, which the RTL build does not select: line and branch coverage and a mutant draw over the code that only this width switches on (``make bench-w320`` shows one change there failing, and measures neither), the gate-level runs, and any other Verilator seed.
* The exact delay of an SRAM read held by the B2 check, beyond the 48-cycle limit on every access.
* ``scan_out`` and scan shift, which only the stitched netlist has.
* Frame starts at the edges of a rule: no run puts a frame start in the cycle that would carry row 5 word 48 (the runs cut frames no later than row 5 word 47), none depends on a frame cut before a monitored byte, and the model refuses a frame pulse within 6 line cycles of the release of ``line_rst_n`` as a test input.
* The cycle of a register request against the line: the runs keep capture requests clear of row 1 word 24 (the model fails a run whose request window meets that word) and aim none at a misplaced frame start or a capture's last word, and the model takes ``STATUS.framed`` and ``STATUS.results_valid`` as changing with the frame start on the east bus, a cycle after the interface gives, which the read window's 3 cycles of widening cover.
* The value of a ``SNAPSHOT`` read, which the bench does not compare. A snapshot taken by such a read would change the counts that the ``registers`` run reads after it.
* That an acknowledge during a line reset comes only in the reset's first two control cycles: the bench allows four. A request held high through a control reset: the runs lower ``reg_req`` with ``ctrl_rst_n``.
* The data on ``east_data`` between a line reset and the first frame pulse.
* That an SRAM read meeting a port-0 write of the same word in the same cycle returns the new data. The cycle of a read is only known to a window of some 15 line cycles, so a read near a write may return the old or the new word, and nothing else.

Surviving mutants
-----------------

The sign-off mutants check (with its default draw, numbered as in its mutant list) left eight survivors before the checks above were added. Two of them are now caught. Mutant 11 puts bit 25 into ``reg_rdata`` while ``reg_ack`` is high after a write, which every run now catches. Mutant 108 inverts bit 1 of the AIS-L persistence count at the register's output, and the register reloads its own output while no K2 byte comes, so the stored count flips that bit in every cycle between K2 bytes. When the K2 bytes are an even number of cycles apart the flips cancel, so back-to-back full frames hide it. In the ``monitors`` run frame 7 is one word short, and the mutant then misses the AIS-L set in frame 10. The other six are explained below. Each explanation was worked out by hand from the mutated expression, and no equivalence proof was run. The per-plane select copies and the keep attributes added after RTL freeze shifted the draw by one place: the run at commit 52020c6 (28 of 30 and 16 of 20) left the same six survivors, with the B2 counter's mutant numbered 7.

Mutant 8 (``B2_ERRORS`` live counter, bit 27 held at 0 in the adder) changes nothing until the counter has reached 2^27 = 134,217,728 B2 errors. A frame gives at most 6,144, so that needs at least 21,846 frames, some 212 million line cycles. The bench simulates about 50,000 line cycles a second, so one such run would take over an hour. It falls under the same limit as counter saturation.

Mutant 17 (S1 persistence count, the saturated value 8 turned into 0) lets a run of equal S1 bytes count 1 to 8, then 0, 1 and up to 8 again, every eight frames. The accepted value can only change when the count is 8, and after the first time the accepted value already equals the candidate for as long as the run lasts. A different byte restarts the count at 1 in both versions, so every decision is the same.

Mutant 93 (RDI-L run length, bit 2 held at 1 on the incremented count) makes the count of a new run go 1, 6, 7, 4, 5 instead of 1, 2, 3, 4, 5. It reaches 5 in the fifth frame, as it should. Right after a line reset the count jumps from 0 to 5 on the first frame without RDI, which only writes the RDI-L state that the reset already set (off).

Mutant 94 (AIS-L run length, bit 2 of the increment inverted) works the same way. The count of a new run goes 1, 6, 3, 0, 5, reaching 5 in the fifth frame, and after a line reset the first frame without AIS jumps to 5 and writes the 0 that AIS-L already holds.

Mutant 110 (RDI-L run length without saturation) lets the count run on past 5 to 6, 7, 0, 1 and come back to 5 every eight frames. RDI-L is written only when the count is 5, and always with the class of the current run, which it has held since the run first reached 5. The output never changes.

Mutant 99 (the hold rule for a register read that meets a port-0 write compares the write against every SRAM except the one read) never loses a true hold, because port 0 always writes two SRAMs at the same word in the same cycle. By the SRAM map, slices of planes p and p + 4 go to the same word, SRAMs 8 and 9 both take capture word c, and the B2 results go to word 488 + r of SRAMs 0 to 7 together. When the SRAM being read is written at the read's word, its partner is written there too, and the mutant still holds the read. What the mutant adds is a hold when another pair writes the same word number, which delays a read by one line cycle. The cycle in which a register read reaches the SRAM is only known to some 15 line cycles, and a read near a write may return the old or the new word, so that delay does not show at the pins.
