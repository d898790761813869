RTOH hand-off views
===================

Chip integration takes ``rtoh`` as a hard block. It is one flat level of 3,260.02 x 2,516 um on
sky130hd with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros inside, clocked by ``line_clk``
(12.86 ns) and ``ctrl_clk`` (20 ns). The signal pins sit on met2 and met3 at the die edge, and the
supplies ``VDD`` and ``VSS`` are the block's met5 straps, which run from the west edge of the die to
the east edge, where the chip's ring must meet them. The block is handed off twice, as frozen and
signed off, and after the kit update that an ECO applies to that database. ``make handoff`` writes
every view of the frozen block into ``build/handoff/frozen`` and of the block after the ECO into
``build/handoff/eco``, and checks each set against the RTL's port list. How the block is placed and
connected at the top is covered in the integration notes (RTOH integration notes).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Contents
     - Written by
   * - ``rtoh.gds``
     - The whole layout, with the SRAMs and fill merged in
     - A copy of the flow's ``6_final.gds``
   * - ``rtoh.lef``
     - Abstract: outline, pins, supply pins and obstructions on every layer
     - ``write_abstract_lef``
   * - ``rtoh.v``
     - Netlist for simulation and timing, without taps (cells with no signal pin)
     - ``write_verilog -remove_cells``
   * - ``rtoh_pg.v``
     - Netlist with ``VDD`` and ``VSS`` and every cell, for LVS
     - ``write_verilog -include_pwr_gnd``
   * - ``rtoh_<corner>.lib``
     - Timing model in functional mode, one per corner
     - ``write_timing_model``, one OpenROAD session per corner
   * - ``rtoh_<corner>.spef``
     - Extracted parasitics, one per corner, at that corner's RC
     - ``extract_parasitics``, one OpenROAD session per corner
   * - ``rtoh_func.sdc``, ``rtoh_shift.sdc``
     - The block's constraints in each mode, in plain SDC
     - ``write_sdc`` after the mode's SDC is read on the finished block
   * - ``manifest.txt``
     - Every view above with its SHA-256, the database or GDS it was made from, the extraction rules,
       the commit and the date
     - ``scripts/handoff_manifest.py``, from a record that each step writes beside its view

The netlists, the LEF and the Liberty list the ports in the order of module ``rtoh`` in
``rtl/rtoh.v``, buses from the first index written to the last (``west_data[511]`` first). OpenROAD writes single-bit ports first and sorts
the rest by name, so the writers put the netlist header, the LEF's PIN blocks and the Liberty's pin
groups back into that order. ``VDD`` and ``VSS`` come last in the LEF and in ``rtoh_pg.v``, and are
``pg_pin`` groups in the Liberty. The SPEF keeps the extractor's order, which carries no meaning there.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Parasitics
   * - ``ss_100C_1v60``
     - ``sky130_fd_sc_hd__ss_100C_1v60.lib``
     - typical view
     - maximum RC, ``rules.openrcx.sky130A.max.calibre``
   * - ``tt_025C_1v80``
     - ``sky130_fd_sc_hd__tt_025C_1v80.lib``
     - typical view
     - nominal RC, ``rules.openrcx.sky130A.nom.calibre``
   * - ``ff_n40C_1v95``
     - ``sky130_fd_sc_hd__ff_n40C_1v95.lib``
     - typical view
     - minimum RC, ``rules.openrcx.sky130A.min.calibre``

The SRAM has a typical view only (1.8 V, 25 C), so every corner reads it, in the copy that the flow
writes without the 0.04 ns slew limit on the address and mask pins. Inside the block that limit is
replaced by the SDC's ``set_max_transition 0.75``, and the SRAMs get a 10% derate against the cells' 5%.

Each corner's SPEF is extracted with the rule file that sign-off takes for that corner's RC. For the
frozen block these are the kit's files in ``$PDK_ROOT/sky130A/libs.tech/openlane``. After the ECO they
are the kit update's copies of the same files, with the wire capacitance of met1 to met4 raised by 15%
and of met5 by 10%, which ``make kit-update`` writes into ``build/kit_update``. The SDC and Liberty
sessions read these SPEF files, so the timing views after the ECO carry the heavier wires too. Sign-off
extracts its own parasitics, so the block's signed-off slack does not depend on these files.

The Liberty models are made in functional mode, where ``scan_en`` and ``scan_mode`` are held at 0.
Those two pins therefore have no arcs, ``scan_in`` has only the setup and hold of the first flop of
each chain, and ``scan_out`` has its clock-to-output arc. Shift timing at the top is done with
``rtoh_shift.sdc`` on the netlist.

Timing model
------------

Each corner is written in an OpenROAD session with only that corner's Liberty loaded. With several
corners in one session, the fast model gets the slow corner's clock-to-output, which would hide hold
misses at the top. The session reads the corner's SPEF and ``rtoh_func.sdc`` without its
``set_driving_cell`` lines. ``write_timing_model`` sets the port delays, loads and derates aside but
keeps the driving cell, and the ``buf_4`` on ``line_clk`` would then add its delay to the clock tree and
to every arc.

Integration must know the following about the model:

* The arcs count from the clock pins, so they include the block's clock tree. Each clock pin also
  carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs with the tree's insertion delay.
  The top's tree must allow for that latency, or the inputs need hold buffers at the top and the
  outputs arrive late.
* The models carry no on-chip variation. OpenSTA leaves the SDC's derates out of the model (a model
  written with and without them came out identical), so the top derates the ``rtoh`` instance as it
  does its own cells. No port path passes through an SRAM, because every input and output is
  registered.
* The clock-to-output arcs hold the latest arrival at the corner, since OpenSTA writes no early ones.
  Every output comes from one flop, so early and late are the same path and differ only by the
  derates that the top applies.
* ``line_clk`` is the root of a large tree and presents about 0.63 pF, against 0.04 pF on
  ``ctrl_clk``.
* The area is the die's (8,202,210 um2), not the sum of the cells.

The figures below come from the development run on the database after the clock tree (unrouted,
placement parasitics, stock tree). They show the size of the effects. The views of the routed runs
route-1 (one nominal extraction for every corner) and route5r (each corner's own rules), both with
the scripted tree, give the tree paths in the second table, from the earliest rising edge to the
latest. Hold is the largest requirement over the inputs (``scan_in[7]`` at ss and tt, ``west_data[261]``
at ff), and clock-to-output the range over the outputs at a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``line_clk`` tree path, ns
     - ``ctrl_clk`` tree path, ns
     - ``line_clk`` inputs, hold, ns
     - ``line_clk`` outputs, clock to output, ns
   * - ss_100C_1v60
     - 2.980 to 4.248
     - 0.582 to 0.606
     - 2.39
     - 4.62 to 6.60
   * - tt_025C_1v80
     - 1.793 to 2.543
     - 0.338 to 0.350
     - 1.44
     - 2.68 to 3.90
   * - ff_n40C_1v95
     - 1.266 to 1.806
     - 0.236 to 0.244
     - 1.03
     - 1.86 to 2.74

.. list-table::
   :header-rows: 1

   * - Corner
     - ``line_clk`` tree path, ns, route-1
     - ``line_clk`` tree path, ns, route5r
     - ``ctrl_clk`` tree path, ns, route-1
     - ``ctrl_clk`` tree path, ns, route5r
   * - ss_100C_1v60
     - 2.779 to 3.627
     - 2.618 to 3.416
     - 0.592 to 0.618
     - 0.599 to 0.620
   * - tt_025C_1v80
     - 1.616 to 2.214
     - 1.473 to 1.907
     - 0.345 to 0.359
     - 0.345 to 0.359
   * - ff_n40C_1v95
     - 1.103 to 1.612
     - 0.984 to 1.257
     - 0.241 to 0.251
     - 0.237 to 0.247

As an example, the development run's fast model was read into OpenSTA under a small top in which one
flop drives ``west_fp`` and another takes ``east_fp``, all three on one ideal clock. The hold check at
``west_fp`` asks for 1.00 ns and misses by 0.81 ns, while ``east_fp`` reaches the capturing flop
2.09 ns after the edge. A top tree that clocks ``rtoh`` earlier by about its insertion delay (1.3 to
1.8 ns here) removes most of that hold requirement and gives the outputs the same time back.

Constraints
-----------

``rtoh_func.sdc`` and ``rtoh_shift.sdc`` are what the block was timed with, written out by
``write_sdc`` after ``constraints/rtoh_func.sdc`` or ``rtoh_shift.sdc`` was read on the finished
database with the tree marked as built. They hold the clocks and their uncertainty, propagated clocks,
port budgets, loads and driving cells, derates, case analysis and the exceptions, and need nothing from
the project to be read.

Port budgets count from the mean clock arrival at the block's registers. In the written files that
mean is a ``-reference_pin`` on the clock pin of one register, the one nearest the mean at all three
corners (``u_b2_accum.group_sum[4].sum[507]$_DFF_P_/CLK`` for ``line_clk`` in the development run).
These pin names are inside the block, so a top that reads the file on a flat netlist must set
``current_instance`` to the ``rtoh`` instance first. The reference register can change with any
change to the layout, and the files must be written again with the other views.

``write_sdc`` drops comments. The writer puts the reason back above every exception (once above a run
of exceptions that share it), and stops on an exception for which it has none. It also writes the SRAM's derate once with ``*/`` for its library,
where the session had one copy of the library per corner.

Running
-------

``make handoff`` runs ``make handoff-views`` twice. The frozen set comes from
``build/flow/results/sky130hd/rtoh/base/6_final.odb`` and ``6_final.gds`` with the kit's rules. The set
after the kit update comes from ``6_final.odb`` and ``6_final.gds`` of the ``eco`` variant beside it
(``HANDOFF_ECO_RESULTS``) with the rules that ``make kit-update`` writes into ``build/kit_update``
(``KIT_UPDATE``), which ``make handoff`` makes first. ``make handoff-views`` alone makes one set from ``HANDOFF_DB``, ``HANDOFF_GDS`` and
``HANDOFF_RCX`` into ``HANDOFF_OUT``. Each OpenROAD session runs on 4 threads (``HANDOFF_THREADS``) and
logs into ``HANDOFF_OUT/logs``, and ``make -j`` runs the corners and modes side by side. On route5r's
database one set took 17 minutes with 2 threads a session and one session at a time: under 2 minutes
for the LEF and netlists and for each SPEF, under 3 minutes for each SDC and under 1.5 minutes for
each Liberty.

The SPEF files are extracted first, and the SDC and Liberty sessions read them. An unrouted database
gives no extraction, and the SPEF step then stops. ``HANDOFF_PARASITICS=placement`` lets the SDC and
Liberty sessions use placement estimates instead, for development only, with the platform's layer RC
or the one that ``HANDOFF_LAYER_RC`` names (the kit update's ``layer_rc.tcl`` after the ECO). Such
views say so in their header, and the check refuses them unless it is given ``--allow-placement``.

Every step writes a record beside its view (``logs/stamps``) with the database or GDS it read, the
rules folder, the commit of the checkout, marked dirty when it had changed or untracked files, and the
time. Once the check has passed, ``manifest.txt`` lists every view with its SHA-256 and that record. A
view that is newer than its record stops the manifest, so that a view made outside make is never
listed with an old record. The Liberty comment and the SDC header also name the database, with its
variant folder, and the rules.

Checking the views
------------------

``scripts/check_views.py`` runs at the end of ``make handoff``. It reads the port list of module
``rtoh`` in ``rtl/rtoh.v`` and fails unless every view exists, is not empty and agrees with it.

.. list-table::
   :header-rows: 1

   * - View
     - Checked
   * - ``rtoh.v``, ``rtoh_pg.v``
     - Module header and declarations, names, order, directions and ranges. ``VDD`` and ``VSS`` as
       inout after the RTL's ports in ``rtoh_pg.v``
   * - ``rtoh.lef``
     - PIN blocks in bit order with their directions, signal pins on met1 to met4 only, ``VDD`` with
       USE POWER and ``VSS`` with USE GROUND
   * - ``rtoh_<corner>.lib``
     - Library name, pin and bus groups in order with directions and bus ranges, the two ``pg_pin``
       groups, at least one timing group
   * - ``rtoh_<corner>.spef``
     - Names and directions in ``*PORTS`` (not the order), at least one net
   * - ``rtoh_<mode>.sdc``
     - ``current_design rtoh``, both clocks on their ports, the mode's case analysis, only RTL ports by
       name, a comment above every exception
   * - ``rtoh.gds``
     - Read with KLayout, ``rtoh`` the only top cell

Each file gets one ``PASS`` or ``FAIL`` line and the last line is ``VIEWS PASS`` or ``VIEWS FAIL``.
``make handoff-bad`` runs the check on ``tests/cases/bad_views``, a LEF without ``east_data[7]`` and a
Liberty that makes ``reg_ack`` an input, and passes only when both faults are reported.

Status
------

Release 1.0's views come from route15 (frozen) and eco18 (after the kit update), the two databases
that passed sign-off (runs, thirteenth pass record). ``make handoff`` built both sets, and each passed
the check, 12 files of 12; each manifest names the commit and the database of every view. Apart from
the read-back of each SDC in OpenROAD that the targets make, and the OpenSTA example above, no view
has been read by an integration flow.

Earlier sets, kept here for what they showed: the first frozen set was made from route5r's routed
database and passed the check, its slow-corner SPEF carrying the same wire capacitance as sign-off's
own extraction of that database (2,002.82 pF over 83,773 nets). Before the ECO ran, the set after the
kit update was made from stand-ins: on route5r's database with every banned cell swapped in place and
without the ECO's repair and routing, the SPEF step stopped as it should, on a wire that now touched
another pin (ODB-0390); the SPEF step at the slow corner on route5r's database with the kit update's
scaled rules gave 2,304.31 pF, 1.150 times that of the kit's rules.
