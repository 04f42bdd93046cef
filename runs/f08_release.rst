f08: release run of both databases
==================================

Run f08 is ``make release FLOW_THREADS=8`` in a clean clone of commit d3fc02d
beside the project's folder, with an empty build folder. ``make release``
runs ``make signoff SIGNOFF_ARGS=--release``, which rebuilds the frozen
database from the RTL, the kit update's views and the ECO database, and runs
both sign-off configurations at the release bars and every own check, and
then ``make handoff``. It took 72 minutes. Both configurations gave SIGNOFF
PASS at the release bars, their figures lay within the record of run f07,
every own check passed and every bad-input target failed as it must. The
hand-off views of both databases were built and their check passed, and
``make handoff-check-bad`` in the same build failed on each of its five
damaged views.

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: every step passed
   check_handoff: PASS, build/handoff/frozen
   check_handoff: PASS, build/handoff/eco
   handoff-check-bad: the check failed each of the five damaged views, as it must

At the release bars sign-off's DRC leaves out the kit's extra rules for a
block of over 10,000 cells, as the configuration's ``extra_rules = false``
does on every run. The lock check compared the project with the locked
limits and passed, and nothing was pending. Commit d3fc02d is release 1.0.
