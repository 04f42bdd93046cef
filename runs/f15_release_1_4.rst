f15: release run of release 1.4
===============================

Run f15 is ``make release FLOW_THREADS=4 ROUTE_THREADS=4`` in a clean clone
of commit 433288a beside the project's folder, with an empty build folder
and the revision 1 stage at its own pinned four threads (``REV1_THREADS``),
at the thread counts of runs f11 to f14. It rebuilt from the RTL the frozen
database, the kit update's views, the ECO database, the 133 MHz grade and
the 320-level derivative, applied ``eco/rtl.patch`` and ``eco/tb.patch`` to
copies, synthesized the patched RTL and built revision 1 by ECO on the ECO
database. It signed off all five configurations at the release bars with
every own check and bad case, ran the bad cases of the placement gate and
the equivalence job, timed the loops and wrote the worst-path tables of the
frozen layout, the grade and the derivative, and ran ``make handoff`` and
``make handoff-check-bad`` on five sets. It started at 12:25:29 and ended at
15:54:27 UTC on 2026-12-21: 209 minutes of wall time (f14: 152 minutes for
four configurations).

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   released-netlists: 120 MHz grade netlist equals release 1.2.1's byte for byte, sha256 3123080723d987f0
   released-netlists: 133 MHz grade netlist equals release 1.2.1's byte for byte, sha256 b293e692a56d23e4
   SIGNOFF PASS kangaroo_bre_320: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_rev1: 31 passed; not applicable: rebuilt, levels, faults
   scope: PASS, 231 registers differ, exactly the expected set, and every other compare point is equal, 23 s
   rev1-scope-bad: the scope job failed and named u_writer.stage2_mark, as it must
   rev1-bench-bad: every bad case failed as it must
   check-rev1-changes-bad: the check failed a moved start cell and a patch over its budget, as it must
   check-spares-bad: the check failed kb_spare_00_00_tie_0 with 9 loads, tile 00_01 without its group and kb_spare_00_02_nand2_0/Y in use, as it must
   check-layout-rev1-bad: the check failed u_compositor.arrive1_index[0]$_DFF_PP0_ out of its chain, as it must
   check-scan-rev1-bad: the shift failed with u_compositor.arrive1_index[0]$_DFF_PP0_ out of its chain, as it must
   check-clocks-rev1-bad: the check failed the registers without a clock outside its pattern, as it must
   rev1-pin-order: all 323 pins match release 1.0 (commit d3fc02d) in edge, order, layer and place
   signoff: every step passed
   ci-place-bad: the gate failed the damaged layout, as it must
   equivalence-bad: the job found the planted difference, as it must
   check_handoff: PASS, build/handoff/frozen
   check_handoff: PASS, build/handoff/eco
   check_handoff: PASS, build/handoff/kangaroo_bre_133
   check_handoff: PASS, build/handoff/kangaroo_bre_320
   check_handoff: PASS, build/handoff/kangaroo_bre_rev1
   handoff-check-bad: the check failed each of the six damaged frozen views, as it must
   handoff-check-bad: the check failed the grade's views with 120 MHz constraints, as it must
   handoff-check-bad: the check failed the derivative's views with the frozen abstract and pin table, as it must
   handoff-check-bad: the check failed revision 1's views with the ECO set's netlists, as it must
   release: every step passed

Final DEFs
----------

Release 1.4 changes neither the RTL nor the constraints nor the layout flow
of the four released databases. Their final DEFs are byte for byte those of
run f14, and revision 1's is that of run e03.

.. list-table::
   :header-rows: 1

   * - Final DEF
     - SHA-256 in run f15
     - Reference
   * - Frozen, ``build/flow/final.def``
     - ``fe44bd25aa03f4571947a90e79cf4b4124f1f79cd20e0ec46cf49c1cb04225e0``
     - Equal to run f14 (and f12, f13)
   * - ECO, ``build/eco/final.def``
     - ``bbdc35dfbbd626a8b5f8e75613c66ca49e3a3daca9ffe4d68ad5ac2825b9df4e``
     - Equal to run f14 (and f12, f13); revision 1's stage checked it as its
       start
   * - 133 MHz grade, ``build/flow_133/final.def``
     - ``b2e400e8115922dea08e4b99fc799eb2603cd198065adbc1110dfa44c3368a92``
     - Equal to run f14 (and f12, f13)
   * - 320-level derivative, ``build/flow_320/final.def``
     - ``6cc4dac9b185419a380089bb1da1bbec3eba257bb8e47687db89b9b2a6bebf30``
     - Equal to run f14 (and d09)
   * - Revision 1, ``build/rev1/final.def``
     - ``739cc0874889911eda77d2f3af4a96326adfbbc0b85f45c8ae30cb89323f8bde``
     - Equal to run e03's two builds

Sign-off figures
----------------

Every figure that sign-off printed for the four released configurations
equals that of run f14, and revision 1's equal those of run e03.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 8.333 ns
     - ECO, 8.333 ns
     - 133 MHz grade, 7.5 ns
     - 320-level derivative, 8.333 ns
     - Revision 1, 8.333 ns
   * - Checks passed
     - 30
     - 31
     - 30
     - 30
     - 31
   * - Setup slack, hold slack
     - 0.726 ns, 0.104 ns
     - 0.444 ns, 0.043 ns
     - 0.205 ns, 0.084 ns
     - 0.538 ns (0.780 ns in ``func``), 0.085 ns
     - 0.443 ns, 0.043 ns (0.042684)
   * - Power, static drop
     - 51.7 mW, 0.08 %
     - 52.5 mW, 0.09 %
     - 58.2 mW, 0.09 %
     - 59.3 mW, 0.09 %
     - 52.5 mW (52.52), 0.09 % (0.086 %, 1.03 mV)
   * - ``line_cycles``, ``startup_line_cycles``,
       ``startup_first_line_cycles``
     - 638, 640, 789
     - 638, 640, 789
     - 638, 640, 789
     - 638, 640, 789
     - 638, 640, 789
   * - ``fill_change_one_cycles``, ``fill_change_table_cycles``
     - 790, 917 (bounds 792, 919)
     - 790, 917
     - 790, 917
     - 790, 1,109 (bounds 792, 1,111)
     - 790, 917
   * - Cells at synthesis, timed endpoints
     - 44,960, 62,639
     - 44,960, 62,639
     - 46,541, 62,639
     - 54,226, 82,052
     - 45,720 (patched RTL), 62,639
   * - Slow ``clk`` insertion delay, skew (project's clock check)
     - 1.635 to 2.129 ns, 0.494 ns
     - 1.692 to 2.245 ns, 0.553 ns
     - 1.591 to 1.997 ns, 0.406 ns
     - 1.743 to 2.036 ns, 0.293 ns
     - 1.692 to 2.246 ns, 0.554 ns; 81 spare flops without a clock
   * - Sign-off's clock figures, mean insertion delay and skew
     -
     - 1.796 ns, 0.544 ns
     -
     -
     - 1.797 ns, 0.545 ns
   * - Frozen table: cells added, removed, resized, moved; nets rerouted
     -
     - 1,108, 498, 63, 0; 3,230
     -
     -
     - 1,311, 0, 0, 0; 1,074
   * - Coverage (lines, branches) and mutants (all, control)
     - 100 %, 100 %; 27 of 30, 19 of 20
     - the same
     - the same at 7.5 ns
     - 100 %, 100 %; 28 of 30, 20 of 20
     - 100 % (1,128), 100 % (442); 27 of 30, 19 of 20
   * - Loops, routed (``make loops``): insertion window, winding counter,
       ``span_image``
     - 1.793, 2.258, 0.623 ns
     - not run
     - 1.544, 1.799, 0.621 ns
     - 1.645, 2.353, 0.738 ns
     - not run

Revision 1 in this run
----------------------

The stage checked its start (``rev1: the start build/eco/final.def is the
released kit-update database``) and printed the same figures as in run e03:
a patch of 262 cells, 81 spare groups, setup WNS 0.360 ns placed and
0.359 ns routed in its own timer, hold WNS 0.043 and 0.042 ns, no hold
buffer, 732 nets routed again, and no router, fill rule or antenna
violation. It took 69 s to the routed database and 48 s to the final one.
The project's change check:

.. code-block:: text

   check_eco: this ECO against its start: added 1315, removed 0, resized 0, moved 0 (0 of them not resized)
   check_eco: changes 1669 earlier and 1315 in this ECO
   check_eco: this ECO: 1053 spare cells and 262 patch changes against a patch budget of 600
   check_eco: changes 2984 against a budget of 4688 (8 %)
   check_eco: PASS

Sign-off's ``frozen`` check counted 1,311 cells added, four fewer than the
project's check, as in run e03; which four was not found. Both are within
the goal of 3,019 and the sum of 4,688.

The other own checks of revision 1 passed: the scope job (231 registers);
the register block's own bench (9,546 answers in 1,351,217 cycles) and the
patched testbench's six runs at 8.333, 7.5 and 8.0 ns (19 s); the spare
check (81 groups in 81 tiles, 243 tie cells of 7 or 8 loads); the layout
check (12,995 flops in nine chains, 81 spare flops outside them, no banned
cell); scan shift through the nine chains; the clock check with the SRAM
leads (-0.191 to 0.105 ns at the slow corner); the four-state run of the
released four-state bench on the patched RTL and the netlist; the pin
comparison with release 1.0; and the project's equivalence job, which proved
the routed netlist equal to the patched RTL from reset with the RTL's x kept
a value of its own. Each bad case failed as it must (lines above).

Revision 1's hand-off set (``build/handoff/kangaroo_bre_rev1``) has 323
ports and 60,342 nets, 13 of them one-pin nets without parasitics. Its
outputs read at most 0.0655 ns tighter than sign-off (``ring_out_data[15]``,
slow corner), its inputs within 0.0001 ns, never looser.

Worst paths and loops
---------------------

The worst-path tables that this run wrote for the frozen layout, the grade
and the derivative equal those committed for runs f14, g09 and d10 line for
line, apart from their generated header. Revision 1's worst paths and the
paths of its patch are in ``e03_revision_1.rst``; its layout is the same.

Other runs on the release
-------------------------

CI at commit 433288a, ``bash .ci/run`` in a clean clone with an empty HOME,
run beside this release run: 23 passed, 0 failed, 1,222 s, revision 1's
stage (patches, sign-off's lock, design and bench checks on the patched RTL)
taking 70 s.

Not checked
-----------

* The loops of the ECO database and of revision 1 (``make loops`` reads the
  frozen layout, the grade and the derivative only); their sign-off timing
  covers them, and revision 1's patch adds no cell to either loop.
* Sign-off's DRC ran without the kit's extra rule decks and checked no
  density on any of the five layouts, as its notes say for a release of
  over 10,000 cells.
* Sign-off's ``rtl`` check rests 64 compare points of each 128-level
  configuration and revision 1, and 88 of the derivative
  (``u_compositor.g_pixel[*].pixel_reg`` bits), on 20,000 random cycles, as
  its note says; its ``equiv`` check printed no such note in this run. The
  project's own equivalence job proves the placed netlists of the three
  grades (CI) and revision 1's routed netlist (above) with the RTL's x kept
  a value of its own.
