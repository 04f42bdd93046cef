p09 and r05: the 128-place span queue and the outline frozen again
===================================================================

The span queue of commit 912f64e (128 places of one layer each, review case
R16) adds 2,420 standard cells at synthesis (41,316 against 38,896 at commit
9a5a570) and 71,400 um2 of cell area (825,235 against 753,837). In the frozen outline of 2,213.76 by
1,383.48 um the floorplan's utilization rose to 56.1 %, against the 53 %
starting utilization that the layout check holds. The outline was therefore
derived again by the same rule from the new netlist (``CORE_SIZE`` empty) and
frozen at 2,274.24 by 1,421.28 um, 53.1 % at the floorplan and 1.6:1. The
die is 2,283.84 by 1,428.84 um.

p09 placed the new netlist in the new outline with the floorplan unchanged
otherwise. Placement met timing, but the global route still overflowed by
one track after its repairs, so detailed routing did not start::

   report_place: WNS 0.722 ns, TNS 0.000 ns, hold 0.106 ns, 48832 cells, utilization 54.0 %
   global_route: after repair, overflow 1 tracks on 1 gcell edges
   violation type: Vertical congestion ... capacity:17 usage:18
     bbox = (1483.2000, 489.6000) - (1490.4000, 496.8000)

The overflowing gcell lies at the south-west corner of line buffer 0. Its 18
nets run from the rows between the line buffers to the rows north of line
buffer 0 (``u_regs.bg_color``, ``u_compositor.background``, nets of the span
queue and of compositor repair buffers). Line buffer 0 blocks Metal1 to
Metal4 from x 1,494.56 um to the core's east edge, so every such net rounds
its west end. On the placed layout 76 nets had pins both under and over line
buffer 0, against 52 at commit 9a5a570, and 382 cells of the span generator
sat in the 300 um of rows between the line buffers, which the line writer's
1,000 cells fill to about a tenth.

Two changes of the global route's capacity at the macro corners (Metal2 and
Metal3 given back over the corner keep-outs, then only over the keep-outs'
quarters off the macros) raised the overflow to 31 and 34 tracks, and were
dropped. Doubling the router's congestion iterations left it at one track.

r05 lowers line buffer 0, leaving 240 um of rows between the line buffers
(``LINE_WRITER_HEIGHT``). Fewer spare rows there draw less logic from the
north::

   report_place: global route overflow 0 tracks on 0 gcell edges
   global_route: after repair, overflow 0 tracks on 0 gcell edges
   detail_route: after hold repair round 2, both modes, setup WNS 0.559 ns, TNS 0.000 ns, hold WNS 0.082 ns
   detail_route: 0 router violations
   finish: priced banned cells 1291 (limit 1500)

``signoff run signoff/kangaroo_bre.toml --only slack,electrical`` on the
routed DEF::

   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        39 of 39 items passed, 153 s
   figures: period_ns=8.333 setup_slack_ns=0.54469 hold_slack_ns=0.074436

.. list-table::
   :header-rows: 1

   * - Figure
     - f02 (32-span queue)
     - p09 (rows 300 um)
     - r05 (rows 240 um)
   * - Standard cells at synthesis
     - 38,896
     - 41,316
     - 41,316
   * - Core (um)
     - 2,213.76 x 1,383.48
     - 2,274.24 x 1,421.28
     - 2,274.24 x 1,421.28
   * - Placed setup WNS (ns)
     - 0.750 (p08)
     - 0.722
     - 0.052 (a reset recovery path, 0.707 after the tree)
   * - Global route overflow after repair (tracks)
     - 0
     - 1
     - 0
   * - Setup and hold slack, sign-off (ns)
     - 0.614, 0.034
     - not routed
     - 0.545, 0.074
   * - Priced banned cells, routed
     - 1,082
     - not routed
     - 1,291
   * - Insertion delay and skew, slow corner (ns)
     - 1.332 to 1.636, 0.304
     - not routed
     - 1.384 to 1.743, 0.359

The placed WNS of r05 is a recovery check from the core reset synchronizer
through a chain of repair buffers to a status counter, with ideal clocks. The
tree's repair mends it (0.707 ns after the tree). The priced banned cells rose
with the hold repair after routing, which took two rounds and left 28
``dlygate4sd2_1``, 3 ``dlygate4sd3_1`` and one ``dlygate4sd1_1`` on top of 386
``a221oi_1``. No whole sign-off was run on this layout. The review of the queue change
then showed that 128 places starve the line after a queue-filling line (R18),
and r06 replaced it.
