f02 and f03: whole sign-off of the frozen design
================================================

f02 ran ``signoff run signoff/kangaroo_bre.toml`` in a clean clone at commit
73d39e9 (the RTL of commit 462aec1, the outline frozen at commit 687bc8c), on
the layout that ``make gds power-sources`` built there with four threads for
placement and four for the router. Its global route had no overflow after
repair, so no override was needed. The run took 24 minutes with twelve cores.

::

   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL kangaroo_bre (not signed off): 28 passed; failed: record;
     not applicable: lock, frozen, rebuilt, levels, faults

The lock is not applicable in a clone outside the project's folder, where the
locked limits are not beside it. The only failure was ``record``, because the
project had no ``runs/signoff.csv`` yet. f03 ran the same sign-off on the same
layout with ``--record`` at commit 126c9dc, which wrote that file, in 25
minutes:

::

   PASS  rtl          7 of 7 items passed, 1222 s
   PASS  lvs          12 of 12 items passed, 1380 s
   PASS  drc          3 of 3 items passed, 1488 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kangaroo_bre: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of f03 equals f02's. Because both ran in a clone outside the
project's folder, the lock check had no locked files beside it. In the
project's folder ``signoff run signoff/kangaroo_bre.toml --only lock`` passed
(2 of 2 items) on the same configuration.

.. list-table::
   :header-rows: 1

   * - Figure (f02)
     - Value
     - Specification
   * - Setup slack, slow corner, func
     - 0.614 ns
     - not negative
   * - Hold slack, fast corner, shift
     - 0.034 ns
     - not negative
   * - Clock latency (mean arrival, slow) and skew, sign-off's figures
     - 1.548 ns, 0.433 ns
     - at most 2.7 ns and 0.6 ns
   * - Insertion delay and skew, slow corner, the project's clock check
     - 1.332 to 1.636 ns, 0.304 ns
     - at most 2.7 ns and 0.6 ns
   * - Power, workload run, typical corner
     - 48.9 mW
     -
   * - Static drop, fed at 551 VDD and 572 VSS points
     - 0.86 mV (0.07 %)
     - 3 %
   * - Placed cells, utilization
     - 47,815, 55.4 %
     - about 31,000 planned
   * - DRC markers, router violations
     - 0, 0
     - 0
   * - Priced banned cells (final layout)
     - 1,082 (346 ``a221oi_1``, 6 ``dlygate4sd1_1``, 5 ``sd2_1``, 1 ``sd3_1``)
     - at most 1,500
   * - ``line_cycles``
     - 639
     - at most 640

The project's own checks on the same layout: ``check-layout`` 9 passed,
``check-clocks`` passed at all three corners, ``check-scan`` shifted all nine
chains (eight of 1,114 or 1,115 flops on ``clk``, one of 100 on
``ring_clk``), ``check-xprop`` found no unknown control output on the RTL or
the routed netlist, and each of the four ``-bad`` targets failed its bad
input as it must. ``check-scan-bad`` first stopped on a hop through a hold
repair's delay cell, which commit 7241ba7 mended.

The drop is far below the flow's own estimate (1.4 % at an input activity of
0.15), because sign-off takes the activity of the workload run, whose clock
gates hold most registers still. DRC ran without the kit's extra rules, as
the release bar does above 10,000 cells. The global route of the earlier
layouts in the same floorplan had 3 to 4 tracks of overflow at the south-east
corner of active list B and were routed with ``ROUTE_WITH_OVERFLOW``. This
one had none, so ``make gds`` and ``make signoff`` keep the overflow gate.

``make signoff`` was then run in a fresh clone of commit 240f259. It rebuilt
every stage from synthesis to GDS with the same figures (no overflow, setup
0.749 ns and hold 0.081 ns on the flow's extraction, 1,082 priced banned
cells), and in 29 minutes gave:

::

   SIGNOFF PASS kangaroo_bre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: every step passed

The ``record`` check passed there against ``runs/signoff.csv``, the drop feed
points it wrote equal the committed ones, and the project's own checks and
their bad inputs all behaved as above.
