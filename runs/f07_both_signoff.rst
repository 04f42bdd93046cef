f07: whole sign-off of the frozen and the ECO database
======================================================

Run f07 is ``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit d9865b0 beside the project's folder, so the lock check had
the locked files to compare. It built the frozen database from the RTL,
ran its sign-off and own checks, built the kit update's views and the ECO
database from the frozen one, and ran the ECO's sign-off and own checks. It
took 65 minutes. Both configurations gave SIGNOFF PASS, every own check
passed, and every bad-input target failed as it must. The figures of both
were written to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS kangaroo_bre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 551 s
           note: placement: frozen.except allows 391 changes
   check_eco: added 836, removed 391, resized 2, moved 0 (0 of them not resized)
   check_eco: changes 1229 against a budget of 4739 (8 %)
   check_eco: netlist sg13g2_a221oi_1 0 instances
   signoff: every step passed

The frozen layout came out byte for byte as in f06, and the ECO's DEF as in
e01, so the records of those runs hold for f07's databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``kangaroo_bre``)
     - ECO (``kangaroo_bre_eco``)
   * - Setup slack, worst mode and corner
     - 0.667 ns
     - 0.603 ns
   * - Hold slack, worst mode and corner
     - 0.061 ns
     - 0.043 ns
   * - Mean ``clk`` arrival and skew, slow corner
     - 1.696 ns, 0.371 ns
     - 1.763 ns, 0.410 ns
   * - Static drop, worse rail
     - 0.78 mV (0.06 %)
     - 0.80 mV (0.07 %)
   * - Power, workload
     - 56.6 mW
     - 57.6 mW
   * - Cell area, fill left out
     - 1,272,462 um2
     - 1,275,057 um2
   * - Die area (goal 3,654,000 to 3,654,400 um2)
     - 3,654,202 um2
     - 3,654,202 um2
   * - ``line_cycles``, ``startup_line_cycles``
     - 638, 1,044
     - 638, 1,044
   * - Changes against the frozen layout
     -
     - 836 added, 391 removed, 2 resized, 0 moved, 2,492 nets rerouted

Nothing failed in this run. The ECO's static drop and power rest on the
same workload activity as the frozen database's, taken on its own netlist.
