f04 and f05: whole sign-off with the 256-place span queue
=========================================================

Both runs are ``make signoff`` in a clean clone outside the project's folder,
which rebuilds every stage from synthesis to GDS and then runs the sign-off
command and the project's own checks. f04 ran at commit 086c7ed, f05 at commit
a584056 with ``SIGNOFF_ARGS=--record``. Both build the RTL of commit ab542ce in
the outline of commit aa083a4, and the layouts are the same as r06 (setup
0.653 ns and hold 0.078 ns on the flow's extraction, 1,176 priced banned
cells, no global route overflow). f05 also holds the testbench's
``workload_next`` case (commits b455c26 to 87a1fbe).

f04 failed only ``record``, because ``runs/signoff.csv`` still held the
figures of the first frozen design::

   FAIL  record       8 of 16 items passed, 0 s
           fail synth_cells: 46590, recorded as 38896 (within 778)
           fail core_area_um2: 3.6215e+06, recorded as 3.0627e+06 (within 6.13e+04)
           fail power_mw: 57.476, recorded as 48.895 (within 0.978)
   SIGNOFF FAIL kangaroo_bre (not signed off): 28 passed; failed: record;
     not applicable: lock, frozen, rebuilt, levels, faults

f05 wrote the new figures, which are committed as ``runs/signoff.csv``, in
31 minutes::

   PASS  lvs          12 of 12 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1673 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kangaroo_bre: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: every step passed

The lock check is not applicable in a clone outside the project's folder. In
the project's folder ``signoff run signoff/kangaroo_bre.toml --only lock``
passes.

.. list-table::
   :header-rows: 1

   * - Figure (f05)
     - Value
     - Specification
   * - Setup slack, slow corner, func
     - 0.667 ns
     - not negative
   * - Hold slack, fast corner, shift
     - 0.061 ns
     - not negative
   * - Clock latency (mean arrival, slow) and skew, sign-off's figures
     - 1.696 ns, 0.371 ns
     - at most 2.7 ns and 0.6 ns
   * - Insertion delay and skew, slow corner, the project's clock check
     - 1.483 to 1.745 ns, 0.263 ns
     - at most 2.7 ns and 0.6 ns
   * - Power, workload run, typical corner
     - 56.6 mW (57.5 mW in f04, whose workload had two cases)
     -
   * - Static drop, fed at 640 VDD and 642 VSS points
     - 0.78 mV (0.06 %)
     - 3 %
   * - Standard cells: synthesis, sign-off's count without buffers and ties,
       after routing
     - 46,590, 43,108, 59,241 (55.7 % utilization)
     - about 31,000 planned
   * - DRC markers, router violations
     - 0, 0
     - 0
   * - Priced banned cells (final layout)
     - 1,176 (391 ``a221oi_1``, 1 ``dlygate4sd1_1``)
     - at most 1,500
   * - Coverage, mutants
     - 99.8 % of lines and branches; 27 of 30, 18 of 20
     - 90 %; 26 of 30, 14 of 20
   * - ``line_cycles``
     - 638
     - at most 640

The project's own checks passed in both runs: ``check-layout`` 9 passed
(53.0 % at the floorplan), ``check-clocks`` at all three corners,
``check-scan`` through all nine chains (eight of 1,595 or 1,596 flops on
``clk``, one of 100 on ``ring_clk``), ``check-xprop`` on the RTL and the routed
netlist, and each of the four ``-bad`` targets failed its bad input as it must.
The drop feed points that ``make power-sources`` wrote equal the committed
ones. DRC ran without the kit's extra rules, as the release bar does above
10,000 cells.

Not run here: the testbench in the simulator's four-state mode (last run at
commit 462aec1), and the equivalence check of the placed netlist outside
sign-off, which CI runs.
