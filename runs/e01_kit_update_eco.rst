e01: kit-update ECO on the frozen routed layout
===============================================

Run e01 is ``make eco`` on the frozen routed database of run f06 (a whole
sign-off from a clean clone of commit cb63d3e, SIGNOFF PASS), with the kit
update's views from ``make kit-eco``, at commit 1c5d0bf with eight threads.
The ECO stage took 94 s. Its sign-off is a partial run of
``signoff/kangaroo_bre_eco.toml`` (``--only
frozen,slack,electrical,corners,parasitics,clocks,goals,structure``), in which
every check passed but ``goals``, which failed only because a partial run
measures no ``bench_line_cycles`` and no ``die_area_um2``. The whole sign-off
of both databases is the next run.

Starting point
--------------

Before any edit, ``make eco-before`` timed the frozen layout under the
updated kit. Sign-off's slack, electrical and corner checks ran with the ECO's
corners (``-D layout=build/flow``), which extract with 1.12 times the
capacitance of Metal1 to Metal5 and take the updated Liberty. The project's
clock check ran with the same views. Every check passed, so the raised
capacitance alone breaks no limit of this layout. The kit update's price is
0.049 ns of setup slack and 0.036 ns of hold slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - f06 (kit as installed)
     - Frozen layout, updated kit
     - ECO layout, updated kit
   * - Setup slack, func, slow / typ / fast (ns)
     - 0.667 / n.r. / n.r.
     - 0.618 / 1.925 / 2.657
     - 0.603 / 1.884 / 2.633
   * - Setup slack, shift, slow / typ / fast (ns)
     - n.r.
     - 1.032 / 2.236 / 2.919
     - 1.040 / 2.239 / 2.920
   * - Hold slack, func, slow / typ / fast (ns)
     - n.r.
     - 0.271 / 0.131 / 0.037
     - 0.278 / 0.143 / 0.043
   * - Hold slack, shift, slow / typ / fast (ns)
     - 0.061 (fast)
     - 0.230 / 0.107 / 0.025
     - 0.278 / 0.143 / 0.043
   * - Insertion-window loop, slow (ns)
     - 1.701
     - 1.701
     - 1.733
   * - Winding-counter loop, slow (ns)
     - 2.275
     - 2.275
     - 2.271
   * - ``clk`` insertion delay and skew, slow (ns)
     - 1.483 to 1.745, 0.263
     - 1.536 to 1.830, 0.294
     - 1.536 to 1.831, 0.295
   * - ``clk`` insertion delay and skew, typical (ns)
     - 0.979 to 1.181, 0.202
     - 1.015 to 1.238, 0.223
     - 1.015 to 1.239, 0.223
   * - ``clk`` insertion delay and skew, fast (ns)
     - 0.678 to 0.843, 0.165
     - 0.702 to 0.886, 0.184
     - 0.702 to 0.886, 0.185
   * - Sign-off mean ``clk`` arrival and skew, slow (ns)
     - 1.696, 0.371
     - n.r.
     - 1.763, 0.410
   * - Slew, capacitance and fanout misses
     - 0
     - 0
     - 0
   * - Banned instances
     - 391 ``a221oi_1``, 1 ``dlygate4sd1_1``
     - 391 ``a221oi_1``, 1 ``dlygate4sd1_1``
     - 0
   * - Standard cells, fill left out
     - 59,241
     - 59,241
     - 59,686

n.r. means not recorded for that run. Slacks are sign-off's (slack check).
The loop slacks are those of ``flow/eco.tcl``'s own timer on the routed
layout at the slow corner with all three corners loaded and the nominal rules
scaled by 1.12 (the f06 column is ``make loops`` on the kit's rules times
1.12, see ``f06_closure.rst``). The insertion delays are the project's clock
check (``make check-clocks``, ``make eco-before-clocks``, ``make
check-clocks-eco``), at every flop and SRAM clock pin on extracted wires, with
the derates taken off.

What the ECO changed
--------------------

.. code-block:: text

   eco: replaced 391 sg13g2_a221oi_1 by sg13g2_a22oi_1 and sg13g2_nor2b_1
   eco: swapped 1 delay cells for sg13g2_buf_1
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 1 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 47 hold buffers.
   eco: 391 cells removed, 0 cells moved
   eco: 838 new or resized cells, 2301 nets to route again
   eco: routed, setup WNS 0.644 ns, TNS 0.000 ns, hold WNS 0.083 ns
   eco: 0 router violations
   eco: 0 rule violations with fill
   eco: 0 antenna violations

After the swaps, hold repair found one endpoint under its 0.03 ns margin in
both modes at the three corners, and put in 47 buffers (the log does not name
the endpoint). Slew repair buffered one net with seven buffers and resized
one driver. Setup needed no repair. Sign-off and the change check count it
alike:

.. code-block:: text

   check_eco: frozen standard cells 59241, ECO 59686
   check_eco: added 836, removed 391, resized 2, moved 0 (0 of them not resized)
   check_eco: changes 1229 against a budget of 4739 (8 %)
   check_eco: 7 SRAMs, unchanged
   check_eco: 325 pins, unchanged
   check_eco: netlist sg13g2_a221oi_1 0 instances
   check_eco: PASS

   PASS  frozen       7 of 7 items passed, 173 s
           note: placement: frozen.except allows 391 changes

Sign-off's figures were ``cells_added`` 836, ``cells_removed`` 391,
``cells_resized`` 2, ``cells_moved`` 0 and ``nets_rerouted`` 2,492. The 1,229
changes are 2.1 % of the frozen layout's standard cells, against the
specification's 8 %, and within the plan's price of 1,176 for the banned
cells plus the repairs. The own checks on the ECO database (layout, clocks,
scan shift through all nine chains, four-state run on the netlist, and the
change check and its bad input) passed.

Hold repair
-----------

The 47 hold buffers above served one end. The ECO script now names each end
that hold repair takes on, with its mode, corner, slack before the repair,
deficit against the margin, slack after it and the new cells on its paths,
and it writes the same as a table to ``build/eco/hold_repair.txt``. Read that
way, the one end under the 0.03 ns margin lies in shift mode at the fast
corner alone, not in both modes at the three corners as said above. It is the
scan input of a span register, whose path from ``scan_in[4]`` lost its delay
cell to the swap above:

.. code-block:: text

   round     mode  corner  before deficit   after   added   final cells  endpoint
   placed    shift fast    0.0061  0.0239  0.0427  0.0366  0.0397     1  u_span.g_bank[3].g_place[43].place[14]$_DFF_P_/SCD

   round      ends new_cells resized off_the_ends
   placed        1         1       0            0

Left to itself, the repair first mends the ends that miss the margin and then
goes on padding ends that already meet it, up to about 0.08 ns. A trial of
the same report on the old call, outside the flow, put three of the 47
buffers on the end's paths, which took it to 0.114 ns (0.108 ns added for a
deficit of 0.024 ns), and 44 on paths that met the margin. Neither the other
corners and modes, nor the margin, nor the slew repair, nor a clash with
setup caused them. The repair now runs with ``-hold_missed_only``, so it
stops once every end meets the margin, and one buffer (0.037 ns) covers the
deficit. The rounds after routing take the same repair and now also run when
hold is under the margin rather than under 0. This run's routed hold read
0.031 ns, so no such round ran.

The rerun is ``make eco`` at commit f01b4f0 in a clone, on the frozen database
of run f06 (the same DEF as in f07's build) with four threads. It took 58 s,
the ECO stage 46 s. Its own checks (``check-eco``, ``check-eco-bad``,
``check-layout-eco``, ``check-clocks-eco``) passed. Sign-off ran with
``--only frozen,slack,electrical,corners,clocks`` on the result, and every
check passed (SIGNOFF PARTIAL, 752 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - e01
     - Rerun at f01b4f0
   * - Hold buffers, and those on the end's paths
     - 47, 3
     - 1, 1
   * - End's hold slack, placed (ns)
     - 0.0061 to 0.1140
     - 0.0061 to 0.0427
   * - Cells added, removed, resized, moved
     - 836, 391, 2, 0
     - 790, 391, 2, 0
   * - Changes against the budget of 4,739
     - 1,229
     - 1,183
   * - Standard cells, fill left out
     - 59,686
     - 59,640
   * - ECO's own timer, final setup and hold WNS (ns)
     - 0.644, 0.083
     - 0.644, 0.031
   * - Setup slack, func, slow (ns)
     - 0.603
     - 0.605
   * - Hold slack, func and shift, fast (ns)
     - 0.043, 0.043
     - 0.036, 0.028
   * - Nets routed again
     - 2,492
     - 2,389
   * - ``clk`` insertion delay and skew, slow (ns)
     - 1.536 to 1.831, 0.295
     - 1.536 to 1.831, 0.295

The setup and hold slacks and the nets routed again are sign-off's figures,
and the insertion delay is the project's clock check. Hold at the fast
corner now stands near where the frozen layout stood under the updated kit
(0.025 ns in shift mode), since the ECO no longer adds hold that no end
needs. Sign-off reads 0.028 ns in shift mode, under the ECO's margin of
0.03 ns, because its extraction is not the ECO's own. Not run on the rerun:
the whole sign-off (DRC, LVS, equivalence, testbench on the netlist),
``check-scan-eco``, ``check-xprop-eco`` and ``make eco-except``.

What failed on the way
----------------------

* The first trial read the layout tool's database in plain OpenROAD, whose
  ``set_dont_use`` stops with "no network has been linked" before a design is
  loaded. The ECO runs in the same tool as the flow's stages.
* A first trial with the kit's own extraction rules in place of the scaled
  ones (before the kit script wrote them) made the same edits, with 28 hold
  buffers instead of 47.
* The ECO cannot keep sign-off's ``logic`` item of the frozen table, because
  an ``a221oi_1`` that becomes two cells is not a resize. The frozen table
  keeps the ports, clock tree, placement, pins, pin order and outline, and
  sign-off's equivalence check proves the ECO netlist equal to the RTL.

Not checked in this run: the ECO database's DRC, LVS, routing, drop and the
testbench on its netlist, which the whole sign-off runs.
