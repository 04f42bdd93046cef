p07: FILL_LEVELS at 128
=======================

With ``FILL_LEVELS`` set to 128 (commit dcbe973) synthesis gave 37,789
cells with 9,167 registers and 731,317 um2 of cell area. Priced at their scan
twins the cells come to 864,658 um2, and the core at 53 % came out at
2,201.28 by 1,375.92 um (die 2,210.88 by 1,383.48 um). The macro fit, pins
and grid needed no change.

::

   floorplan: core 2201.28 x 1375.92 um, utilization 53.1 %
   detail_place: scan_en reaches 9486 pins through 1661 buffers and inverters, 21 levels, largest fanout 8
   report_place: loop insertion_window over 488 registers, slack 1.834 ns
   report_place: loop winding_counter over 1152 registers, slack 2.862 ns
   report_place: SRAM read slack 0.778 ns, write slack 2.430 ns
   report_place: priced banned cells 1851 (limit 1500)
   report_place: global route overflow 20 tracks on 10 gcell edges
   report_place: WNS 0.769 ns, TNS 0.000 ns, hold 0.097 ns, 44466 cells, utilization 54.6 %

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - Core (um)
     - Setup WNS (ns)
     - Priced banned cells
   * - p06, 256 levels
     - 51,866
     - 2,304.48 x 1,440.18
     - 0.403
     - 1,491
   * - p07, 128 levels
     - 44,466
     - 2,201.28 x 1,375.92
     - 0.769
     - 1,851

Timing, congestion and drop are well inside their targets, but the layout
check now fails: synthesis used 617 ``sg13g2_a221oi_1`` cells, priced at
three changes each, against 497 at 256 levels. No delay cell was used. The
layout cannot remove them without withholding the cell, which the frozen
database must not do, so the count has to come down in synthesis. Traced
through the netlist to the nearest named register, most of them sit in the
compositor's layer blending (171), the side buffer (97), the image
rectangles (95), the insertion window (73) and the visible-level pipeline
(47).

``make ci-place`` fails on this run for the same reason, through
``make check-layout``; ``check_place`` itself passed. ``doc/layout.png``
shows this run.
