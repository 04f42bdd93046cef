g09: paths that set the slack of the 133 MHz grade
==================================================

This record reads the timing reports of run f11's sign-off of
``kangaroo_bre_133`` (``signoff run signoff/kangaroo_bre_133.toml
--record``), which judged the routed layout of run g09 (commit d2d542c
rebuilds it figure for figure), one folder for each mode and corner. The
tables at the end are written by ``make closure-paths GRADE=133`` from that
folder. The loops are timed on the same layout by ``make loops GRADE=133``,
and the clock leads come from ``make check-clocks GRADE=133
CLOCK_STAGE=final``.

Sign-off at 7.5 ns: setup slack 0.205 ns (func, slow corner), hold slack
0.084 ns (fast corner), no slew, capacitance or fanout limit missed, clock
skew 0.332 ns by sign-off's measure, power 58.2 mW in the workload, static
drop 0.09 % (1.03 mV). The verdict is SIGNOFF OPEN (25 passed): the locked
bench's two reset runs miss at 7.5 ns, which keeps bench, gatesim, coverage
and mutants open (``tb/pending``, README).

SRAM reads and the clocks' lead (R21)
-------------------------------------

Every capture register is clock-gated by ``read_pending`` and sits under its
macro's pin. The clock-tree stage planned the lead of each macro from its
read slack after the tree (``build/flow_133/reports/7_cts_sram_lead.txt``);
only the line buffers needed more than the tree gave, and each was clocked
from a buffer of its own on ``clknet_5_14_0_clk``, higher up its branch. The
lead on the routed layout is the capture registers' mean clock arrival less
the macro's, at the slow corner.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read slack after the tree, placement estimate (ns)
     - Lead planned on top of the tree's (ns)
     - Lead, routed, slow corner (ns)
     - Read slack at sign-off (ns)
   * - Line buffer 0
     - 0.059
     - 0.241
     - 0.193
     - 0.218
   * - Line buffer 1
     - 0.024
     - 0.276
     - 0.189
     - 0.205
   * - Fill table
     - 1.112
     - none
     - -0.134
     - 1.082
   * - New-edge buffer
     - 1.189
     - none
     - 0.079
     - 1.244
   * - Active list A
     - 1.303
     - none
     - 0.129
     - 1.401
   * - Active list B
     - 1.374
     - none
     - 0.118
     - 1.382
   * - Image FIFO
     - 1.417
     - none
     - 0.104
     - 1.432

The line buffers' read sets the grade's slack, as the specification's
derivation expects (section 133 MHz speed grade): without a lead they kept
0.043 and 0.056 ns (run g02). The routed lead is smaller than planned,
because the extracted wires of the new buffers' taps are longer than the
placement estimate. The skew over every flop, latch and SRAM clock pin is
0.406 ns (1.591 to 1.997 ns), within the 0.6 ns limit, and no SRAM leads its
earliest flop by more than 0.4 ns.

The paths of R22
----------------

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 ECO database, 8.333 ns (run f09)
     - 133 MHz grade, 7.5 ns
     - Cause and change
   * - Fill table read, ``A_DOUT`` to the capture registers
     - 0.690 ns, 59.5 fF on ``A_DOUT[33]``
     - 1.082 ns, 7.4 fF on ``A_DOUT[33]``
     - Global placement pulled the capture registers, and the buffer that
       synthesis put in front of each, toward the compositor, up to 388 um
       from the pins (run g01). Detailed placement now puts them under the
       pins (10 to 58 um, run g02), and the clock gate took the multiplexer
       off the path.
   * - Compositor blend results (``g_pixel[q].weight_reg`` and
       ``blend_first`` into ``pixel_reg``)
     - 0.549 ns; ``weight_reg[3]`` drove four loads, 99.9 fF at 0.635 ns
       slew
     - 0.690 ns; ``weight_reg[3]`` drives 3.7 fF into one ``buf_2`` beside
       it, which drives the 102.5 fF
     - The loads lie apart because each of a pixel's four channels follows
       its own byte of the line buffers' write word: the placer pulls each
       channel's blend logic and ``pixel_reg`` toward that byte's input
       latches, which stand about 93 um apart along the two line buffers'
       pin edges, so one pixel's channels spread over about 400 um (run g08:
       ``pixel_reg`` means at x = 1,556 to 1,954 um). The spread follows the
       floorplan, so the register now drives one buffer placed beside it
       (synthesis aimed at 7.2 ns), which takes the long wire.
   * - Span generator ``read_pointer`` into ``span_image`` and
       ``span_empty``
     - 0.594 ns
     - 0.702 ns
     - A select of about 30 levels over the span queue's places. At 7.5 ns
       synthesis and the repair after the tree sized its drivers up and
       rebuilt some of its cones (the ``remap`` cells on the path); no layout change was needed.
       With the line buffers binding (run g02) the repair stopped at
       0.077 ns; once the lead took them off, it brought this path to 0.70 ns.
   * - Compositor ``span_head`` into its background clock gate
     - 0.634 ns
     - 1.068 ns
     - The gate is the root of its own subtree, so its clock comes 0.59 ns
       before the launching register's; the path keeps that in its slack.
       Synthesis at 7.2 ns shortened the enable's logic.
   * - Compositor ``span_head`` into ``pending``
     - 0.634 ns
     - 0.629 ns
     - The same logic as the gate's enable, against a register clocked at
       the leaves; closed by synthesis and repair as above.

No RTL change beyond R21's was needed: no report showed a path that
placement, capture and clock arrival could not close.

Loops
-----

.. list-table::
   :header-rows: 1

   * - Loop
     - 133 MHz grade, 7.5 ns (``make loops GRADE=133``)
     - 120 MHz frozen, 8.333 ns (run f11)
   * - Insertion window, over 488 registers
     - +1.544 ns
     - +1.793 ns
   * - Winding counter, over 1,152 registers
     - +1.799 ns
     - +2.258 ns

Both loops stay one cycle at 7.5 ns, timed on the routed and extracted
layout at the slow corner with 1.12 times the rules' capacitance.

In the class table at the end, the loops count 0 of 488 and 0 of 1152
endpoints. This does not mean that they went untimed. Sign-off's report keeps
the worst path into each endpoint, and in f11's folder the worst path into
every window entry starts at ``u_stepper.e2_entry`` (1.109 ns at the least)
and into every counter at ``u_span.taken_level`` (0.929 ns), so every loop
path keeps at least that slack. The loop table beside it prints the figures of
``make loops GRADE=133`` above. The tables were written again with that table
from the same folder (``build/signoff/kangaroo_bre_133/timing``, whose
``report.json`` holds f11's verdict for the grade, OPEN with 25 passed), and
every other row came out as before.

Tables of ``make closure-paths GRADE=133``
------------------------------------------

.. include:: g09_closure_paths.inc
