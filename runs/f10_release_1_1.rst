f10: release run of release 1.1
===============================

Run f10 is ``make release FLOW_THREADS=8`` in a clean clone of commit
521d9b2 beside the project's folder, with an empty build folder. ``make
release`` runs ``make signoff SIGNOFF_ARGS=--release``, which rebuilds the
frozen database from the RTL, the kit update's views and the ECO database,
and runs both sign-off configurations at the release bars and every own
check, and then ``make handoff``. It took 79 minutes. Both
configurations gave SIGNOFF PASS at the release bars, their figures lay
within the record of run f09, every own check passed and every bad-input
target failed as it must. The hand-off views of both databases were built
and their check passed, and ``make handoff-check-bad`` in the same build
failed on each of its six damaged views.

.. code-block:: text

   SIGNOFF PASS kangaroo_bre: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kangaroo_bre_eco: 31 passed; not applicable: rebuilt, levels, faults
   pin-order-compare: all 323 pins match release 1.0 (commit d3fc02d) in edge, order, layer and place
   check_eco: changes 1079 against a budget of 4826 (8 %)
   signoff: every step passed
   check_handoff: PASS, build/handoff/frozen
   check_handoff: PASS, build/handoff/eco
   handoff-check-bad: the check failed each of the six damaged views, as it must

The rebuilt databases equal those of run f09: the final DEFs of both and
the frozen hand-off netlist are byte for byte those of the project's build,
every figure that sign-off printed is the same, and so are the ECO's two hold repairs
(``u_writer.g_buffer[1].u_buffer.rdata[9]``, deficit 0.032 ns, and
``u_image_fifo.output_word[0][51]``, deficit 0.002 ns, one ``sg13g2_buf_1``
each) and the clock check (slow ``clk`` 1.382 to 1.574 ns, skew 0.191 ns,
frozen; 1.432 to 1.633 ns, skew 0.200 ns, ECO).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Setup / hold slack (ns)
     - 0.799 / 0.040
     - 0.549 / 0.040
   * - ``bench_line_cycles``, ``bench_startup_line_cycles``,
       ``bench_startup_first_line_cycles``
     - 638, 640, 789
     - 638, 640, 789
   * - Standard cells at synthesis, cell area (um2)
     - 47,239, 1,288,211
     - 47,239, 1,290,220
   * - Power, workload (mW)
     - 52.93
     - 53.77
   * - Wire length (um)
     - 3,758,820
     - 3,764,420

At the release bars sign-off's DRC leaves out the kit's extra rules for a
block of over 10,000 cells, as the configuration's ``extra_rules = false``
does on every run. The lock check compared the project with the locked
limits and passed, and nothing was pending. Commit 521d9b2 is release 1.1.
