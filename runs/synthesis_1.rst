First synthesis: cell count, check width and mapping script
============================================================

The full RTL was synthesized with the flow's settings (``flow/config.mk``) at both B2 check widths, to choose ``B2_CHECK_WIDTH`` by the cell count that comes nearest the 36,000 estimate, and the outline was then sized from the result (``flow/core_size.py``).

.. list-table::
   :header-rows: 1

   * - Run
     - Width
     - Mapping
     - Cells
     - Flops
     - Cell area (um2)
   * - synth-256
     - 256
     - delay script, no adder map, ``-noabc``
     - 58,319
     - 13,702
     - 537,071
   * - synth-320
     - 320
     - same
     - 58,698
     - 13,240
     - 526,839
   * - synth-stock
     - 256
     - stock speed script with the kit's adder map
     - 44,691
     - 13,702
     - 527,834

W = 320 saves 462 flops in the received-byte buffer but adds more than that in the wider compare, select and count, so W = 256 comes nearer 36,000 and is kept. Both are about 60% over the estimate, so the planned size is corrected to the measured 58,319 cells (the limits' ceiling is 72,000). About 6,500 of the cells are ``xor2_1`` and 1,600 ``mux2i_1``, which the kit update will ban.

The stock mapping gives 13,600 fewer cells for the same area, so it was taken through placement to see whether it holds the clock. It does not. The 32-bit counters become ripple chains with the kit's adder map, and placed timing at the slow corner reads::

    wns max -2.72
    tns max -149.66
    u_counters.slips_live[9]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrbp_1)   11.73   14.45   -2.72 (VIOLATED)

against WNS 0 (worst slack +0.41 ns) for synth-256 on the same floorplan. The delay mapping and its larger count stay. The stock run's database was not kept.

The outline follows from synth-256: 537,071 um2 of cells plus 6.26 um2 a flop for scan, the SRAMs' 2.85 mm2 and taps at 1.66% of the rows fill 44% of a 3,239.8 x 2,494.2 um core. The floorplan measured 44.05%.
