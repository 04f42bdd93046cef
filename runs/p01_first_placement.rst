p01 and p02: first placement of the real netlist
================================================

The first synthesis (commit 2fc7b03, ``FILL_LEVELS`` at 256) gave 43,863
cells with 10,780 registers and 856,820 um2 of cell area. Priced at their
scan twins the cells come to 1,013,633 um2, so at 53 % with the 743,777 um2
of macros the core came out at 2,304.48 by 1,440.18 um. The design.json of
that commit still named ``kb_top_four.sv`` after the file had been renamed,
so the copy that was synthesized named ``kb_top_bits.sv`` instead.

The flow ran from the floorplan to detailed placement in about 30 s on four
threads. Timing met with margin, but the trial global route overflowed:

::

   report_place: global route overflow 1073 tracks on 199 gcell edges
   report_place: WNS 0.330 ns, TNS 0.000 ns, hold 0.099 ns, 52040 cells, utilization 54.7 %

Nearly all of the overflow lay at x 1,500 to 1,650 um and y 900 to 1,000 um,
which is the 60 um channel under active list B where it overhangs line
buffer 0 by 109 um. Every route between the stepper and ring node in the
north-east and the span generator and line writer below had to pass that
channel or go round the west end of the list.

Line buffer 0 was placed a channel's width under list B. It now sits a fixed
line-writer height (300 um) above line buffer 1, which leaves 310 um of open
rows under list B instead of a channel. The line writer keeps its place
between the two line buffers, whose pins still face it.

.. list-table::
   :header-rows: 1

   * - Run
     - Line buffer 0 at y (um)
     - Overflow (tracks, edges)
     - Setup WNS (ns)
     - Insertion window loop (ns)
     - Winding counter loop (ns)
     - SRAM read (ns)
   * - p01
     - 755.06
     - 1,073 on 199
     - 0.330
     - 1.403
     - 1.882
     - 0.593
   * - p02
     - 495.12
     - 8 on 6
     - 0.520
     - 1.249
     - 1.926
     - 0.596

Both runs held every check of ``make check-layout``. The priced banned cells
were 1,491 against the limit of 1,500, all of them 497 ``sg13g2_a221oi_1``
cells from synthesis and no delay cell, so nine changes are left before the
layout check fails.

``make ci-place`` first failed on p02, because ``check_setup`` reports that
``rst_n`` and ``ring_rst_n`` have no input delay. The SDC bounds both reset
pins by ``set_max_delay`` alone, which sign-off's early run accepts
("timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n"), so
the gate now allows exactly these two inputs without an input delay and
fails on any other. It then passed on p02.

Sign-off's early run could not read the DEF of p02 at first: its OpenROAD
session reads the open flow's technology LEF, whose TopVia1 via rule is named
``viagen56``, while the layout is built from the kit's technology LEF, which
names it ``viaTop1Array`` (ODB-0421). With the kit's technology and cell LEFs
named under ``[platform]`` in a trial configuration, the early run gave
SIGNOFF PARTIAL with sdc, constrained and exceptions passing.

The equivalence check of ``make equivalence`` ended INCONCLUSIVE (exit 2) on
the placed netlist of p02, and just the same on the synthesized netlist it
came from, after 864 s: "no relation between the registers was found; name
the reset, which may be ring_rst_n=0, rst_n=0". The placed netlist is
therefore not proved equal to the RTL. Since the synthesized netlist fails
alike, the check's set-up, not the layout, is the first thing to mend.

Not checked: the netlist has about 41 % more cells than the plan's 31,000,
so these figures will move once ``FILL_LEVELS`` is set. No clock tree was
built, so the hold figure and the SRAM read slack ignore insertion delay and
the 0.4 ns early launch planned for the SRAM clocks.
