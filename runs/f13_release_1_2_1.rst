f13: release run of release 1.2.1
=================================

Run f13 is ``make release FLOW_THREADS=4 ROUTE_THREADS=4`` in a clean clone
of commit 6fb1919 beside the project's folder, with an empty build folder,
at the thread counts of runs f11 and f12. It rebuilt the frozen database
from the RTL, the kit update's views, the ECO database and the 133 MHz
grade, ran the three sign-off configurations at the release bars and every
own check, then ``make handoff`` and ``make handoff-check-bad``. It took
110 minutes.

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: every step passed
   check_handoff: PASS, build/handoff/frozen
   check_handoff: PASS, build/handoff/eco
   check_handoff: PASS, build/handoff/kangaroo_bre_133
   handoff-check-bad: the check failed each of the six damaged frozen views, as it must
   handoff-check-bad: the check failed the grade's views with 120 MHz constraints, as it must
   release: every step passed

Release 1.2.1 changes the testbench and its checks, not the RTL, the
constraints or the flow. The three final DEFs are byte for byte those of
runs f11 and f12 (equal SHA-256 sums), and every layout figure that
sign-off printed is theirs. What changed is the testbench's verdict on the
grade. At release 1.2 two reset runs stopped at 7.5 ns on a race of the
testbench (run b01, review case R23), which failed the grade's bench,
gate-level, coverage and mutant checks. In this run every one of the twelve
runs passed on the RTL and, from four start states, on the synthesized and
routed netlists of each database at its own period, and the grade is signed
off with the lock and the record included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 8.333 ns
     - ECO, 8.333 ns
     - 133 MHz grade, 7.5 ns
   * - Setup slack, hold slack
     - 0.726 ns, 0.104 ns
     - 0.444 ns, 0.043 ns
     - 0.205 ns, 0.084 ns
   * - Power, static drop
     - 51.7 mW, 0.08 %
     - 52.5 mW, 0.09 %
     - 58.2 mW, 0.09 %
   * - Coverage, lines and branches
     - 100 % (1,122), 100 % (439)
     - 100 %, 100 %
     - 100 %, 100 %
   * - Mutants caught, all modules and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ``line_cycles``, ``startup_line_cycles``,
       ``startup_first_line_cycles``
     - 638, 640, 789
     - 638, 640, 789
     - 638, 640, 789
   * - ``fill_change_one_cycles``, ``fill_change_table_cycles``
     - 790, 917 (bounds 792, 919)
     - 790, 917
     - 790, 917

Coverage rose from 99.8 % of lines and branches (release 1.2) to 100 %, and the
control mutants from 18 to 19 of 20, because ``counter_carry`` takes
``BAD_WORDS`` across the carry into its upper half.

Every own check passed on the three databases: the floorplan and scan
check, the clock check (slow ``clk``: frozen 1.635 to 2.129 ns, skew
0.494 ns; ECO 1.692 to 2.245 ns, 0.553 ns; grade 1.591 to 1.997 ns,
0.406 ns, line buffer leads 0.193 and 0.189 ns), scan shift through the
nine chains, the four-state run of the RTL and the routed netlist, the pin
comparisons (frozen with release 1.0, grade with release 1.1), the ECO's
change check, the kit views' check, the grade's routed check with no banned
instance, the grade's design description against its generator, the feed
points of the drop analysis and the removed cells' list. The testbench's
twelve runs passed on the RTL at 8.333, 7.5 and 8.0 ns in the simulator
(``make bench-periods``, 36 runs in 76 s). Every bad-input target failed as
it must, the new ones among them:

.. code-block:: text

   bench-periods-bad: every run failed on RTL without the reset of edge_tready or pix_tvalid, naming it, as it must
   bench-fill-change-bad: the run failed with the bound's constant at 530, as it must
   bench-counter-carry-bad: the run failed on the inverted carry event, as it must, 6 s

CI at the same commit, ``bash .ci/run`` in a clean clone with an empty
HOME: 18 passed, 0 failed, 972 s, with sign-off's bench check of the grade
on the RTL at 7.5 ns (75 s) among the stages.

Not checked in this run: the one-cycle loops (``make loops``) and the
worst-path records, which are not part of ``make release`` and stand from
run f11 on the same layouts. The four-state benches in ``tb/scan`` still hold
three races between their own processes (``tb/pending``,
``kb_xprop_tb:races``), with no verdict found to depend on them.
