r01: first clock tree and routed layout
======================================

r01 took the placement of p07 (commit dcbe973, ``FILL_LEVELS`` at 128)
through ``make gds``: clock tree, global route, detailed route, fill and the
GDS merge. Each stage took under 30 s on four threads, and the router stages
on eight.

Clock tree
----------

The tree was chosen from trials on the placed layout, timed with the
placement estimate at the slow corner. Every tree was built of buffers, with
leaf clusters of 8 and a ``sg13g2_buf_16`` root. A distance between buffers
only lengthened the tree, so the flow gives none. These trees also carried a
skew bound of 0.25 ns, an option of the router's own that the flow has since
dropped, and on the netlist of r02 the tree came out the same without it.

.. list-table::
   :header-rows: 1

   * - Distance between buffers (um)
     - Insertion delay (ns)
     - Skew (ns)
   * - none
     - 1.561 to 1.691
     - 0.130
   * - 160
     - 2.231 to 2.372
     - 0.141
   * - 300
     - 2.162 to 2.286
     - 0.124
   * - 600
     - 1.674 to 1.798
     - 0.124

The SRAM inputs keep about 3.8 ns of hold slack at the fast corner, because
the wrappers' latches launch them half a cycle late. The hold margin of the
repair after the tree therefore only guards register paths, mostly scan
hops, and its price in delay cells decided it:

.. list-table::
   :header-rows: 1

   * - Hold margin (ns)
     - Delay cells added
     - Priced changes
   * - 0.1
     - 141 ``dlygate4sd1_1``, 15 ``dlygate4sd2_1``
     - 483
   * - 0.05
     - 13 ``dlygate4sd1_1``
     - 39
   * - 0.03
     - 6 ``dlygate4sd1_1``
     - 18

The flow keeps 0.05 ns.

Routing
-------

The global route overflowed the adjusted capacity on a few gcell edges, all
within 30 um of a macro corner (the south-east corner of active list B and
the north-east corner of the fill table):

::

   global_route: before repair, overflow 36 tracks on 20 gcell edges
   global_route: after repair, overflow 26 tracks on 16 gcell edges
   Error: detail_route.tcl, 18 detail_route: the global route overflows by 26 tracks

Spreading the cells under those edges, keeping the macro corners free of
cells after the tree, lower adjustments on Metal3 and Metal5 and a global
route without timing weights each left 10 to 42 tracks. The router reports
free tracks on every such edge, so the layout was routed in detail with
``ROUTE_WITH_OVERFLOW=1`` as a trial. It routed with no violation and no
antenna violation in 12 s.

Sign-off timing
---------------

``signoff run signoff/kangaroo_bre.toml --only slack,electrical`` on this
layout gave:

::

   FAIL  electrical   18 of 19 items passed, 200 s
           fail port_buffers: 210 ports meet logic with no buffer or pad between: edge_tdata[0], ...
   PASS  slack        39 of 39 items passed, 200 s
   figures: period_ns=8.333 setup_slack_ns=0.65317 hold_slack_ns=0.009649

The worst hold was in the shift mode at the fast corner, from ``scan_in[4]``
to the first register of its chain. The functional SDC holds ``scan_in`` at
0, so the flow's hold repair never saw that path.

The flow's own extracted figures of this run are wrong. The finish stage and
the clock check extracted the wires but never read them back as SPEF, so the
timer kept no wire parasitics, and the clock check read an insertion delay of
0.94 to 1.14 ns at the slow corner, against 1.40 to 1.76 ns with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, sign-off
     - 0.653 ns
   * - Hold WNS, sign-off
     - 0.010 ns
   * - Clock tree, slow corner, extracted
     - 1.400 to 1.759 ns, skew 0.359 ns
   * - Clock tree, fast corner, extracted
     - 0.605 to 0.801 ns, skew 0.196 ns
   * - Router violations after fill
     - 0
   * - Priced banned cells
     - 1,915: 598 ``a221oi_1``, 17 ``dlygate4sd1_1``, 16 ``dlygate4sd2_1``, 1 ``dlygate4sd3_1``

Fixes that followed
-------------------

Every port that switches now gets a buffer before the tree, ``scan_in``
included. The finish stage and the clock check write the extraction as SPEF
and read it back, and the clock check fails when a loaded net has no
parasitics. Hold repair at global route added 21 delay cells for misses that
the extracted wires did not show, which led to the change recorded in r02.

Not run on this layout: DRC, LVS, the antenna and routing checks of sign-off,
power and drop, and the typical corner of the clock check with extracted
wires.
