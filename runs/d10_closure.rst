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

Winding counter at 320 and 128 levels
-------------------------------------

The counter loop reads the crossing's counter through the level select
(``counter_read``, indexed by ``update_level``), adds or subtracts one, and
writes the result back through the counter's clock gate (``kb_level_table``).
The new count drives the data pins of every level's counter. The select is
320-way here against 128-way in the frozen layout, yet the loop keeps more
slack. The table compares the worst loop path of each layout from
``loops.rpt``. ``make loops`` was run again at commit 3251e2a, which shows
each input pin, on the same two databases and gave the same slacks. Cells are
those between the launching and the capturing counter, and the cell delay
includes the launching counter's clock to output.

.. list-table::
   :header-rows: 1

   * - Levels
     - Layout
     - Start
     - End
     - Cells
     - Cell delay (ns)
     - Wire delay (ns)
     - Slack (ns)
   * - 128
     - frozen, run f11 (kept by release 1.2.1)
     - ``g_level[45].count[4]``
     - ``g_level[123].count[8]``
     - 20
     - 5.224
     - 0.041
     - +2.258
   * - 320
     - run d09
     - ``g_level[141].count[3]``
     - ``g_level[17].count[7]``
     - 23
     - 5.158
     - 0.063
     - +2.353

Both paths run from one counter through the data side of the select, the
adder and the buffers of the write-back to another counter. Neither starts at
the select lines, which come from ``u_span.taken_level`` outside the loop and
are timed by sign-off (the worst path into a counter starts there, 0.973 ns
in d10). The time splits as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - 128 levels, frozen
     - 320 levels, d09
   * - Launching clock arrival
     - 1.863
     - 1.955
   * - Launching counter, clock to output
     - 0.934 at 0.154 pF
     - 0.436 at 0.022 pF
   * - Select and add
     - 3.004 in 13 cells
     - 3.821 in 18 cells
   * - Write-back buffers added by repair
     - 1.327 in 7 cells
     - 0.964 in 5 cells
   * - Capturing clock arrival
     - 1.570
     - 1.732
   * - Reconvergence credit
     - 0.111
     - 0.124
   * - Library setup time
     - 0.379
     - 0.411

The wider select costs 0.817 ns in the select and the adder, as expected. The
slack is kept elsewhere:

* The frozen path's launching counter drives a net with two pins, the
  select's ``a22oi`` 39 um away and the scan input of
  ``u_intake.fill_data[15]`` 182 um away. The routed DEF gives the net
  1,125 um of wire on Metal2 to Metal5, hence 0.154 pF and 0.934 ns. The
  derivative's launching counter drives 95 um of wire (22 fF) in 0.436 ns.
  This gains 0.498 ns.
* Repair built the derivative's write-back buffers (``rebuffer`` cells) from
  ``inv_8`` and ``inv_4`` in five stages, against seven stages of
  ``inv_2``, ``buf_2`` and ``buf_1`` in the frozen layout. This gains
  0.363 ns.
* The capturing counter's clock arrives 0.223 ns before the launching
  counter's, against 0.293 ns, and the reconvergence credit is 0.013 ns
  larger. This gains 0.083 ns, and the capturing flop's setup time loses
  0.032 ns.

That is 0.498 + 0.363 + 0.083 - 0.817 - 0.032 = +0.095 ns, the difference in
slack. The wires' own delay is 41 and 63 ps, so the wires act through the load
on their drivers. The cause is placement, routing and the repair's sizing, and
not the structure of the select. Note that the derivative was extracted with
the kit update's rules and the frozen layout with the kit's own, both times
1.12 for the slow corner, so the derivative keeps its slack under 12 % more
wire capacitance on Metal1 to Metal5.

The reports hold only the worst path of each loop, so the frozen loop's slack
without the long net of ``g_level[45].count[4]`` is not known from them. The
net's pins and length were read from the routed DEFs (``build/flow/final.def``
and ``build/flow_320/final.def``), not from the loop reports.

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
