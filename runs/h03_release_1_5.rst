h03: release run of release 1.5
===============================

Run h03 is ``make release FLOW_THREADS=4 ROUTE_THREADS=4`` in a clean clone
of commit 451eed8 beside the project's folder, with an empty build folder,
at the thread counts of runs f11 to h02. It rebuilt from the RTL mended after
release 1.4 (run h01) the frozen database, the kit update's views, the ECO
database, the 133 MHz grade and the 320-level derivative, applied
``eco/rtl.patch`` and ``eco/tb.patch`` to copies, synthesized the patched RTL
and built revision 1 by ECO on the ECO database. It signed off all five
configurations at the release bars, the lock included, with every own check
and bad case, ran the bad cases of the placement gate and the equivalence
job, timed the loops and wrote the worst-path tables of the frozen layout,
the grade and the derivative, and ran ``make handoff`` and ``make
handoff-check-bad`` on five sets. It started at 21:00:28 and ended at
22:39:44 UTC on 2026-12-22: 99 minutes of wall time.

A first start of the same command in a clone outside the project's folder
was stopped after the frozen sign-off, because there the lock check had
nothing to compare with (``not applicable: lock``); its results are not used.

What changed since run h02
--------------------------

Commit 451eed8 adds one step to detailed routing (``flow/clock_slew.tcl``,
called from ``flow/detail_route.tcl``). After the electrical repair it
measures the slew at every flop and latch clock pin at the typical corner on
the extracted wires. A leaf clock net with a pin over 135 ps (15 ps under
sign-off's 150 ps, ``CLOCK_PIN_SLEW_TARGET`` in ``flow/settings.tcl``) has
its sinks sorted by distance from the driver; the sinks beyond the largest
gap of at least 40 um get an ``sg13g2_buf_8`` of their own at their
centroid. The cells are legalized, the changed nets routed again and the
wires extracted again, for up to two rounds. This is the repair of the two
misses of run h02:

.. list-table::
   :header-rows: 1

   * - Layout
     - Net split
     - Worst clock pin at the typical corner, flow's extraction
     - Sign-off, run h03
   * - 133 MHz grade
     - ``clknet_leaf_565_clk``: 1 of 4 sinks (``u_latch_bm`` of line
       buffer 0's bit 63) behind ``clkslew_buf21756``, 272.6 um from the
       driver
     - 0.2187 ns before, 0.1306 ns after
     - 135.09 ps (at most 150), 0 of 13,891 pins over
   * - 320-level derivative
     - ``clknet_leaf_357_clk``: 4 of 8 sinks behind ``clkslew_buf28235``,
       184.1 um from the driver
     - 0.1735 ns before, 0.1327 ns after
     - 133.56 ps (at most 150), 0 of 17,230 pins over

The frozen layout's worst clock pin is 0.0765 ns and the ECO's 0.083 ns in
the flow's measure, so the step changes nothing there: the frozen, ECO and
revision 1 final DEFs are byte for byte those of run h02. Revision 1's flow
does not run the step. The commit also removes the two ``tb/pending`` rows of
clock-pin slew.

Commit 5247b63 before it changes only the interface's port table and the
specification's budget tables and text.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_320: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_rev1: 31 passed; not applicable: rebuilt, levels, faults
   signoff: every step passed
   ci-place-bad: the gate failed the damaged layout, as it must
   equivalence-bad: the job found the planted difference, as it must
   check_handoff: PASS, build/handoff/kangaroo_bre_133
   check_handoff: PASS, build/handoff/kangaroo_bre_320
   check_handoff: PASS, build/handoff/kangaroo_bre_rev1
   release: every step passed

Excerpt of the 133 MHz grade's sign-off at the release bars:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  clocks       16 of 16 items passed, 329 s
   PASS  gatesim      24 of 24 items passed, 512 s
   PASS  lvs          12 of 12 items passed, 785 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=57.788 period_ns=7.5 setup_slack_ns=0.17608 hold_slack_ns=0.083378 ...
   SIGNOFF PASS kangaroo_bre_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each configuration's figures with
``runs/signoff.csv`` (run h02's record) and passed on all five.

.. list-table:: Sign-off figures, slow corner
   :header-rows: 1

   * - Configuration
     - Setup slack
     - Hold slack
     - Power
     - Static drop
     - Synthesis, placed cells
   * - Frozen
     - 0.785 ns
     - 0.088 ns
     - 51.3 mW
     - 0.067 %
     - 46,029, 60,301
   * - ECO
     - 0.361 ns
     - 0.048 ns
     - 52.2 mW
     - 0.069 %
     - 46,029, 60,767
   * - 133 MHz grade
     - 0.176 ns
     - 0.083 ns
     - 57.8 mW
     - 0.087 %
     - 47,761, 61,238
   * - 320-level derivative
     - 0.140 ns
     - 0.080 ns
     - 59.9 mW
     - 0.093 %
     - 55,994, 74,999
   * - Revision 1
     - 0.365 ns
     - 0.048 ns
     - 52.2 mW
     - 0.069 %
     - 46,832, 62,093

Coverage was 100 % of lines and branches on every configuration; 27 of 30
mutants and 19 of 20 in control logic were caught at 128 levels and for
revision 1, 28 and 20 at 320 levels.

Own checks
----------

Every own check of the five configurations passed and every bad case failed
as it must. The ECO's change check gave 924 added, 458 removed, 5 resized
and none moved (1,387 of 4,824), and revision 1's 1,066 spare cells and 260
patch changes (2,713 of 4,824 with the kit update's). The scope job found
exactly the 231 expected registers. The clock check:

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion delay, slow corner
     - Skew
     - SRAM leads
   * - Frozen
     - 1.716 to 2.001 ns
     - 0.285 ns
     - -0.125 to 0.103 ns
   * - ECO
     - 1.779 to 2.092 ns
     - 0.312 ns
     - -0.152 to 0.101 ns
   * - 133 MHz grade
     - 1.505 to 1.990 ns
     - 0.485 ns
     - -0.090 to 0.297 ns (line buffers, planned)
   * - 320-level derivative
     - 1.740 to 2.120 ns
     - 0.380 ns
     - -0.120 to 0.107 ns
   * - Revision 1
     - 1.780 to 2.097 ns
     - 0.318 ns
     - -0.157 to 0.101 ns

``make loops`` (routed and extracted, slow corner):

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion window
     - Winding counter
     - ``span_image``
   * - Frozen
     - +1.546 ns
     - +2.314 ns
     - +0.633 ns
   * - 133 MHz grade
     - +1.480 ns
     - +1.917 ns
     - +0.321 ns
   * - 320-level derivative
     - +1.644 ns
     - +1.732 ns
     - +0.162 ns

Run h02's record gives +1.445, +1.908 and +0.288 ns for the frozen layout,
whose final DEF is byte for byte the one measured here. ``make loops`` on
that DEF gives +1.546, +2.314 and +0.633 ns, in this run and again in the
project's build folder after it, so run h02's frozen figures do not belong
to that layout; which layout they came from was not found.

Not run in this run, and run in CI instead: ``make bench-stress``, ``make
bench-stress-bad``, ``make reset-ports`` and ``make reset-ports-bad``. The
RTL and the placed layouts that they read are those of run h02, whose
figures stand.

Final DEF SHA-256
-----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256
   * - Frozen
     - ``a9b2ed756cc2d4b83acab16287fcb10e1a2d089849560efe802517c9412874ec``
   * - ECO
     - ``f8dbacbb7768d0e0fb38764a7853afe99f880d5306ad5006fe5c10392ff88c50``
   * - 133 MHz grade
     - ``38dedee06a56261215804aaff5423a3dd3fc09beae7fd1302229b1a34a8b7878``
   * - 320-level derivative
     - ``a2fe52ab053469106ba75a39449b02c84f20c20fa197d6aad175bb3c99707d86``
   * - Revision 1
     - ``afff76082497dfe59711e6cdd33ba6dc29ebd7c8d7502738ba5ecc3a958919e4``

The same DEFs came out of a build in the project's folder at the same
thread counts before the run, from which ``make image-routed RUN=h03``
(with ``GRADE=133`` and ``GRADE=320``) and ``make image-rev1 RUN=h03`` drew
the four pictures in ``doc/``.

Open after the run: the derivative's placement gate in CI (``tb/pending``),
and the bound after a line of layered spans of two layers, which rests on
measurement (specification, section Edge pass against a wide span).
