r02: port buffers and hold repair on extracted wires
====================================================

r02 is the netlist of commit dfbfff0 (``FILL_LEVELS`` at 128, 37,512 cells,
566 ``sg13g2_a221oi_1`` from synthesis) taken through ``make gds``. It
differs from r01 in three ways:

* Every port that switches has a buffer. ``scan_in`` gets its own buffers,
  kept from the repairs, because the functional mode holds it at 0.
* Hold is repaired after detailed routing on the extracted wires, with a
  margin of 0.03 ns, in the functional and the shift mode at every corner.
  The global route repairs setup only.
* Extracted figures come from a SPEF that the flow writes and reads back.

Where hold is repaired
----------------------

Global routes read hold about 0.1 ns worse than the extracted wires of the
same layout (a worst hold of -0.126 ns at global route against -0.015 ns
after detailed routing, without hold repair in between), and hold repair at
global route spent delay cells on misses that extraction did not show. The
trials below share the clock tree and setup repair. Their priced counts
include the 544 ``a221oi_1`` cells that setup repair left in them (1,632
changes), against 530 in the final run.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Delay cells (sd1, sd2, sd3)
     - Priced banned cells
   * - at global route, margin 0.05 ns
     - 34, 28, 32
     - 2,038
   * - at global route, margin 0.02 ns
     - 26, 30, 36
     - 2,046
   * - at global route, margin 0
     - 8, 11, 30
     - 1,880
   * - after detailed routing, margin 0.03 ns, functional mode
     - 5, 12, 0
     - 1,695
   * - after detailed routing, margin 0.03 ns, both modes
     - 7, 5, 0
     - 1,631 (530 ``a221oi_1``)

The last row is the flow. Its stage lines:

::

   cts: after repair, setup WNS 0.752 ns, TNS 0.000 ns, hold WNS 0.073 ns
   global_route: after repair, overflow 15 tracks on 12 gcell edges
   global_route: after repair, setup WNS 0.466 ns, TNS 0.000 ns, hold WNS -0.073 ns
   detail_route: routed, both modes, setup WNS 0.721 ns, TNS 0.000 ns, hold WNS -0.006 ns
   detail_route: after hold repair, both modes, setup WNS 0.720 ns, TNS 0.000 ns, hold WNS 0.048 ns
   detail_route: 0 router violations
   finish: 0 rule violations
   finish: priced banned cells 1631 (limit 1500)

The stages took 22 to 36 s for the clock tree, 12 to 14 s for the global
route, 25 to 28 s for the detailed route with its hold repair, 6 to 8 s for
fill and the final views and about 10 s for the GDS merge.

Global route overflow
---------------------

The global route overflowed the adjusted capacity by 15 tracks on 12 gcell
edges after repair, each within 35 um of a macro corner: both southern
corners of active list B, the south-east corner of the fill table and the
north-west corner of line buffer 0. The layout was routed in detail with
``ROUTE_WITH_OVERFLOW=1`` and ended with no violation, as in r01. The gate
stays in the flow. Since every such edge lies at a macro corner, the cure
is likely a keep-out or a lower density there in the floorplan or placement.
Keeping the corners free of cells after the tree did not cure it (r01).

Sign-off timing
---------------

``signoff run signoff/kangaroo_bre.toml --only slack,electrical`` on
``build/flow/final.def``:

::

   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        39 of 39 items passed, 247 s
   figures: period_ns=8.333 setup_slack_ns=0.70653 hold_slack_ns=0.020506

The worst setup path is the read of line buffer 0 into its capture register
at the slow corner. The worst hold, 0.021 ns at the fast corner in both
modes, is a scan hop in the span queue
(``u_span.g_entry[20].entry[11]`` to ``u_span.g_entry[19].entry[2]``).

Clock tree
----------

``make check-clocks`` measures every flop and SRAM clock pin without
derates. The limits are 2.7 ns of insertion delay and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - Corner
     - After the tree, placement estimate (ns)
     - Routed, extracted (ns)
   * - slow
     - 1.385 to 1.518, skew 0.133
     - 1.325 to 1.581, skew 0.256
   * - typ
     - 0.899 to 0.996, skew 0.097
     - 0.854 to 1.058, skew 0.204
   * - fast
     - 0.614 to 0.685, skew 0.071
     - 0.581 to 0.748, skew 0.167

The SRAM clock pins arrive within 0.014 ns of the earliest flop, so no SRAM
clock is launched early, and the SRAM read paths meet setup without it.
``ring_clk`` reaches its 100 flops in 0.467 to 0.474 ns at the slow corner.
``make check-clocks-bad`` runs the same check with an insertion delay limit
of 1.0 ns and passes only because the check fails:

::

   FAIL clk: insertion delay 1.581 ns is over 1.000 ns
   check-clocks-bad: the check failed a tree over its limit, as it must

Open
----

The priced banned cells stay over the limit of 1,500, and 1,590 of the
1,631 changes are ``sg13g2_a221oi_1`` cells from synthesis. The clock check
extracts with the kit's nominal rules, while sign-off times the slow corner
with larger and the fast corner with smaller capacitance. The insertion
delay after routing, 1.58 ns at the slow corner, is well under the planned
2.3 ns, which the neighbours' tree must know. Not run on this layout: DRC,
LVS, the antenna and routing checks of sign-off, power and drop.
