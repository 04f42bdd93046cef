r03: global route without timing weights, on the 8.0 ns netlist
================================================================

r03 is the netlist of commit 3917327, which synthesis aims at 8.0 ns
(38,845 cells, 277 ``sg13g2_a221oi_1``), taken through ``make gds`` with the
global route run without timing weights. The core grew to 2,213.76 by
1,383.48 um.

Global route
------------

On both netlists tried, the global route without timing weights left less
overflow over the adjusted capacity, and setup after detailed routing was
no worse:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Timing weights
     - Overflow after repair (tracks, edges)
     - Setup WNS at global route (ns)
     - Setup WNS routed, flow's extraction (ns)
   * - dfbfff0 (r02)
     - on
     - 15 on 12
     - 0.466
     - 0.720
   * - dfbfff0
     - off
     - 2 on 2
     - 0.504
     - 0.731
   * - 3917327 (r03)
     - on
     - 24 on 17
     - 0.670
     - not routed
   * - 3917327
     - off
     - 14 on 11
     - 0.046
     - 0.723

The flow now routes without timing weights. The overflow of r03 lies at
both eastern corners of active list B and at the north-east corner of the
fill table, where routes between the stepper and the east of the block
appear to turn round the list. The layout was routed in detail with
``ROUTE_WITH_OVERFLOW=1`` and ended with no violation. The gate stays, and
the overflow is left to the floorplan.

::

   global_route: after repair, overflow 14 tracks on 11 gcell edges
   global_route: after repair, setup WNS 0.046 ns, TNS 0.000 ns, hold WNS -0.106 ns
   detail_route: after hold repair, both modes, setup WNS 0.723 ns, TNS 0.000 ns, hold WNS 0.061 ns
   finish: 0 rule violations
   finish: priced banned cells 855 (limit 1500)

The stages took 23 s for the clock tree, 10 s for the global route, 40 s for
the detailed route and 7 s for fill and the final views.

Sign-off timing
---------------

``signoff run signoff/kangaroo_bre.toml --only slack,electrical`` on
``build/flow/final.def``:

::

   PASS  electrical   19 of 19 items passed, 219 s
   PASS  slack        39 of 39 items passed, 219 s
   figures: period_ns=8.333 setup_slack_ns=0.74514 hold_slack_ns=0.061851

The worst setup path is again the read of line buffer 0 at the slow corner.
The worst hold, 0.062 ns at the fast corner, ends on an input latch of the
fill table's wrapper.

Clock tree and banned cells
---------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - After the tree, placement estimate (ns)
     - Routed, extracted (ns)
   * - slow
     - 1.429 to 1.593, skew 0.164
     - 1.335 to 1.764, skew 0.429
   * - typ
     - 0.927 to 1.046, skew 0.119
     - 0.864 to 1.148, skew 0.283
   * - fast
     - 0.630 to 0.726, skew 0.096
     - 0.590 to 0.779, skew 0.190

Routing more than doubled the skew at the slow corner. Most flops arrive
between 1.40 and 1.50 ns, while the insertion window's registers behind its
clock gate (``u_stepper.u_window``) arrive at 1.73 to 1.76 ns, so 0.17 ns of
the 0.6 ns limit is left. The SRAM clock pins arrive from 0.031 ns after the
earliest flop, so none is launched early.

The priced banned cells are 855, under the limit of 1,500: 279
``sg13g2_a221oi_1`` cells (837 changes) and 6 ``sg13g2_dlygate4sd1_1`` from
the hold repair after routing (18 changes).

Not run on this layout: DRC, LVS, the antenna and routing checks of
sign-off, power and drop. The clock check's figures rest on the kit's
nominal extraction rules.
