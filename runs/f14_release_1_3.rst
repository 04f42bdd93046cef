f14: release run of release 1.3
===============================

Run f14 is ``make release FLOW_THREADS=4 ROUTE_THREADS=4`` in a clean clone
of commit e6fa86d beside the project's folder, with an empty build folder,
at the thread counts of runs f11 to f13 and d09. It rebuilt from the RTL the
frozen database, the kit update's views, the ECO database, the 133 MHz grade
and the 320-level derivative, and signed off all four at the release bars
with every own check. It then ran the bad cases of the placement gate and
the equivalence job, timed the loops and wrote the worst-path tables of the
frozen layout, the grade and the derivative, and ran ``make handoff`` and
``make handoff-check-bad``. It took 152 minutes.

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   released-netlists: 120 MHz grade netlist equals release 1.2.1's byte for byte, sha256 3123080723d987f0
   released-netlists: 133 MHz grade netlist equals release 1.2.1's byte for byte, sha256 b293e692a56d23e4
   SIGNOFF PASS kangaroo_bre_320: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: every step passed
   ci-place-bad: the gate failed the damaged layout, as it must
   equivalence-bad: the job found the planted difference, as it must
   check_handoff: PASS, build/handoff/frozen
   check_handoff: PASS, build/handoff/eco
   check_handoff: PASS, build/handoff/kangaroo_bre_133
   check_handoff: PASS, build/handoff/kangaroo_bre_320
   handoff-check-bad: the check failed each of the six damaged frozen views, as it must
   handoff-check-bad: the check failed the grade's views with 120 MHz constraints, as it must
   handoff-check-bad: the check failed the derivative's views with the frozen abstract and pin table, as it must
   release: every step passed

Release 1.3 adds the derivative and its views, and changes neither the RTL
nor the constraints nor the layout flow of the three 128-level databases.
Their final DEFs are byte for byte those of runs f12 and f13, and the
derivative's is that of run d09, whose DEF sign-off read in run d11.

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256 in run f14
     - Reference
   * - Frozen, ``build/flow/final.def``
     - ``fe44bd25aa03f4571947a90e79cf4b4124f1f79cd20e0ec46cf49c1cb04225e0``
     - Equal to runs f12 and f13
   * - ECO, ``build/eco/final.def``
     - ``bbdc35dfbbd626a8b5f8e75613c66ca49e3a3daca9ffe4d68ad5ac2825b9df4e``
     - Equal to runs f12 and f13
   * - 133 MHz grade, ``build/flow_133/final.def``
     - ``b2e400e8115922dea08e4b99fc799eb2603cd198065adbc1110dfa44c3368a92``
     - Equal to runs f12 and f13
   * - 320-level derivative, ``build/flow_320/final.def``
     - ``6cc4dac9b185419a380089bb1da1bbec3eba257bb8e47687db89b9b2a6bebf30``
     - Equal to run d09's, as listed among the inputs of run d11's sign-off
       report

Every figure that sign-off printed equals that of the run that last signed
off the same layout (f13, and d11 for the derivative).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 8.333 ns
     - ECO, 8.333 ns
     - 133 MHz grade, 7.5 ns
     - 320-level derivative, 8.333 ns
   * - Checks passed
     - 30
     - 31
     - 30
     - 30
   * - Setup slack, hold slack
     - 0.726 ns, 0.104 ns
     - 0.444 ns, 0.043 ns
     - 0.205 ns, 0.084 ns
     - 0.538 ns (0.780 ns in ``func``), 0.085 ns
   * - Power, static drop
     - 51.7 mW, 0.08 %
     - 52.5 mW, 0.09 %
     - 58.2 mW, 0.09 %
     - 59.3 mW, 0.09 %
   * - ``line_cycles``, ``startup_line_cycles``,
       ``startup_first_line_cycles``
     - 638, 640, 789
     - 638, 640, 789
     - 638, 640, 789
     - 638, 640, 789
   * - ``fill_change_one_cycles``, ``fill_change_table_cycles``
     - 790, 917 (bounds 792, 919)
     - 790, 917
     - 790, 917
     - 790, 1,109 (bounds 792, 1,111)
   * - Cells at synthesis, timed endpoints
     - 44,960, 62,639
     - 44,960, 62,639
     - 46,541, 62,639
     - 54,226, 82,052
   * - Slow ``clk`` insertion delay, skew (``make check-clocks``)
     - 1.635 to 2.129 ns, 0.494 ns
     - 1.692 to 2.245 ns, 0.553 ns
     - 1.591 to 1.997 ns, 0.406 ns
     - 1.743 to 2.036 ns, 0.293 ns
   * - Loops, routed (``make loops``): insertion window, winding counter,
       ``span_image``
     - 1.793, 2.258, 0.623 ns
     - not run
     - 1.544, 1.799, 0.621 ns
     - 1.645, 2.353, 0.738 ns

Every own check passed on the four configurations: the floorplan and scan
check, the clock check with the SRAM leads, scan shift through the nine
chains, the four-state run of the RTL and the routed netlist, the pin
comparisons (frozen with release 1.0 in edge, order, layer and place, grade
with release 1.1, derivative with release 1.0 in edge, order and layer), the
ECO's change check, the kit views' check, the routed check for banned
instances on the grade and the derivative, the design descriptions and the
feed points of the drop analysis against their generators, and the removed
cells' list. The testbench's twelve runs passed on the RTL at 8.333, 7.5 and
8.0 ns (``make bench-periods``, 36 runs in 86 s), and the derivative's at
8.333 and 8.0 ns (24 runs in 63 s). Every bad-input target failed as it
must, among them the 320-level bad cases:

.. code-block:: text

   bench-320-level-bit-bad: every run failed on a pixel with bit 8 of the span generator's level tied to 0, as it must
   bench-320-id-bad: every entry failed on the ID check with the 128-level top under the 320-level bench, as it must
   check-layout-routed-bad: the check failed the layout with a delay cell, as it must
   closure-paths-bad: the script failed the cut, the empty and the deleted report and the loops file without a loop, as it must

The last line was printed for each of the three layouts. The views of the
derivative that this run built are byte for byte those that ``make
handoff-kangaroo_bre_320`` had built from the same database before the run,
and "Kangaroo-BRE integration notes", section Views of the derivative,
gives their figures.

Worst paths and loops
---------------------

The worst-path tables of this run equal those committed for runs d10
(``d10_closure_paths.inc``) and g09 (``g09_closure_paths.inc``) line for
line, since the layouts and the sign-off reports are the same. The frozen
layout's table is below. In each layout no data endpoint of a loop register
has a loop path as its worst: the worst path into every window entry starts
at ``u_stepper.e2_entry``, and into every winding counter at
``u_span.taken_level``, the loop's select, which lies outside the loop
(review case R29). ``make loops`` times the loop-to-loop paths themselves,
and the last column gives its figure.

.. list-table::
   :header-rows: 1

   * - Layout
     - Loop
     - Data endpoints
     - Worst path into them (ns)
     - Loop to loop (ns)
   * - Frozen
     - insertion window
     - 488
     - 1.396
     - 1.793
   * -
     - winding counter
     - 1,152
     - 1.402
     - 2.258
   * - 133 MHz grade
     - insertion window
     - 488
     - 1.109
     - 1.544
   * -
     - winding counter
     - 1,152
     - 0.929
     - 1.799
   * - 320-level derivative
     - insertion window
     - 488
     - 1.166
     - 1.645
   * -
     - winding counter
     - 2,880
     - 0.973
     - 2.353

Why the derivative's winding counter keeps more slack than the frozen
layout's, though its select is 320-way, is worked out in
``d10_closure.rst`` (review case R30).

.. include:: f14_closure_paths.inc

Other runs on the release
-------------------------

CI at commit e6fa86d, ``bash .ci/run`` in a clean clone with an empty HOME,
run beside this release run: 20 passed, 0 failed, 1,149 s.

After the run, the project's equivalence job proved the derivative's placed
netlist of this build (``build/flow_320/6_place.v``) equivalent to the
320-level RTL, from reset and with the RTL's x kept a value of its own, in
46 s (``make equivalence GRADE=320``). ``make release`` does not run it, and
CI runs it from the commit after the release. CI at that commit, a774e9e,
with an empty HOME and nothing beside it: 22 passed, 0 failed, 1,072 s, the
derivative's flow through placement taking 61 s and its equivalence 41 s.

Not checked
-----------

* The ECO database's loops (``make loops`` reads the frozen layout, the
  grade and the derivative only); its sign-off timing covers them.
* Sign-off's DRC ran without the kit's extra rule decks and checked no
  density on any of the four layouts, as its notes say for a release of
  over 10,000 cells.
* Sign-off's ``equiv`` check proves all but 64 compare points in each
  configuration and rests those 64 (``u_compositor.g_pixel[*].pixel_reg``
  bits) on 20,000 random cycles, as its note says. The project's own
  equivalence job proves the placed netlists of both 128-level grades (CI)
  and of the derivative (above) with the RTL's x kept a value of its own.
