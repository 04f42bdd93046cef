d10: sign-off and worst paths of the 320-level derivative
=========================================================

Run d10 is the whole sign-off of the derivative's routed layout, run d09
(``signoff run signoff/kangaroo_bre_320.toml --record``, commit 60fbb3a with
the layout built from the settings of commit 7f280fd). It ran every check
of the configuration and wrote the figures into ``runs/signoff.csv``. Run
d11 judged the same layout at the release bars (``--release``, commit
3ec57c7, which adds the goals on the derivative's core width, core height and
die area): SIGNOFF PASS, 30 passed, the record's 20 figures equal.

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       20 of 20 items passed
   SIGNOFF PASS kangaroo_bre_320: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tables at the end are written by ``make closure-paths GRADE=320`` from d10's timing folder,
the loops and ``span_image`` are timed on the same layout by ``make loops
GRADE=320``, and the clock figures come from ``make check-clocks GRADE=320
CLOCK_STAGE=final``. The tables were written again with the loop table from
the same folder (``build/signoff/kangaroo_bre_320/timing``, whose
``report.json`` holds d10's verdict, PASS with 29 checks and no release bar),
and every other row came out as before.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS kangaroo_bre_320: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off at 8.333 ns: setup slack 0.780 ns in ``func`` at the slow corner,
set by an input latch of active list B (``u_latch_men``), and 0.538 ns in ``shift``; hold
slack 0.085 ns at the fast corner, on a scan path between two winding
counters. Power 59.3 mW in the workload, static drop 0.09 % (1.05 mV on VSS, 0.99 mV on
VDD), 0 DRC markers, LVS clean.

Paths that grow with the levels
-------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion window (ns)
     - Winding counter (ns)
     - ``span_image`` (ns)
   * - d01, placed
     - +2.011
     - +2.368
     - +0.657
   * - d02, placed, level table held in the middle
     - +1.664
     - +2.145
     - -0.006
   * - d04, placed
     - +1.871
     - +2.255
     - +0.764
   * - d06, placed
     - +1.889
     - +2.119
     - +0.783
   * - d06, routed (``make loops``)
     - +1.928
     - +2.255
     - +0.808
   * - d09, placed
     - +1.904
     - +2.339
     - +0.807
   * - d09, routed (``make loops``)
     - +1.645
     - +2.353
     - +0.738
   * - d09, sign-off d10, worst path into the group
     - 
     - 
     - +0.823

The winding counter's loop runs over 2,880 registers (320 levels of 9 bits)
and the insertion window's over 488. Both stay one cycle with more than
1.6 ns to spare. The ``span_image`` path starts at the span queue's read
pointer and ends at ``u_span.span_image``, through the 512-way select of the
image flags. At 128 levels under the update it kept 0.594 ns (release 1.1's
ECO database). At 320 levels it keeps 0.738 to 0.823 ns on the routed
layout, because the placer puts the level table beside the span queue's read
side, so it needed no fix and no RTL change (review case R27). Holding the
level table in the middle of the core (run d02) cost this path 0.66 ns.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay (ns)
     - Skew (ns)
   * - Slow
     - 1.743 to 2.036
     - 0.293
   * - Typical
     - 1.124 to 1.335
     - 0.211
   * - Fast
     - 0.767 to 0.939
     - 0.172

The tree reaches 16,151 flops, 720 latches and 7 SRAM clock pins. No SRAM
lead was planned (every read kept 0.749 ns or more after the tree). The
routed leads at the slow corner are -0.035 ns (list B) to 0.186 ns (fill
table), and the SRAM pins come 0.014 ns ahead of the earliest flop.

Not run in d10: nothing was left out. DRC ran without the kit's extra rule
decks, as for the 128-level databases (``[decks] extra_rules = false``).

Tables of ``make closure-paths GRADE=320``
------------------------------------------

.. include:: d10_closure_paths.inc
