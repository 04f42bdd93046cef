f12: release run of release 1.2
===============================

Run f12 is ``make release FLOW_THREADS=4 ROUTE_THREADS=4`` in a clean clone
of commit 7a795ff beside the project's folder, with an empty build folder;
the thread counts are those of run f11, whose layouts the record holds.
``make release`` runs ``make signoff SIGNOFF_ARGS=--release``, which
rebuilds the frozen database from the RTL, the kit update's views, the ECO
database and the 133 MHz grade, runs the three sign-off configurations at
the release bars and every own check, and then ``make handoff`` and ``make
handoff-check-bad``, each even when one before it fails. It took 98 minutes.

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL kangaroo_bre_133 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   signoff: failed: signoff-133
   check_handoff: PASS, build/handoff/frozen
   check_handoff: PASS, build/handoff/eco
   check_handoff: PASS, build/handoff/kangaroo_bre_133
   handoff-check-bad: the check failed each of the six damaged frozen views, as it must
   handoff-check-bad: the check failed the grade's views with 120 MHz constraints, as it must
   release: failed: signoff

The frozen and the ECO database are signed off at the release bars, with the
lock (against the locked limits and testbench) and the record of run f11
passed. The 133 MHz grade passed 26 checks at the release bars, lock and
record included, and failed only the four that rest on the locked bench's
two reset runs, which stop at 7.5 ns on a race of the simulation
("Top-level testbench", section At 7.5 ns). At the release bars nothing may
be open, so the rows in ``tb/pending`` that keep them open at the working
bars do not apply, and the verdict is FAIL. This is the one failed step of
the run.

Every own check passed, on the three databases: the floorplan and scan
check, the clock check at every corner (slow ``clk``: frozen 1.635 to
2.129 ns, skew 0.494 ns; ECO 1.692 to 2.245 ns, 0.553 ns; grade 1.591 to
1.997 ns, 0.406 ns), scan shift through the nine chains, the four-state run
of the RTL and the routed netlist, the pin comparisons (frozen with release
1.0, grade with release 1.1), the ECO's change check (1,669 changes of
4,688), the kit views' check, the grade's routed check with no banned
instance, the grade's design description against its generator, the feed
points of the drop analysis, the removed cells' list, and the grade's two
reset runs with the race taken out on the RTL and both netlists. Each
bad-input target failed as it must (nine of them, and the two hand-off
ones).

The rebuilt layouts equal those of run f11: the final DEFs of the frozen,
the ECO and the grade's database are byte for byte those of the project's
build, and every figure that sign-off printed is f11's (setup 0.726, 0.444
and 0.205 ns; hold 0.104, 0.043 and 0.084 ns; power 51.7, 52.5 and
58.2 mW).

CI at the same commit, ``bash .ci/run`` in a clean clone with an empty
HOME: 17 passed, 0 failed, 809 s.
