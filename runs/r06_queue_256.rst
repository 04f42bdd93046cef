r06: the 256-place span queue in its own outline
================================================

Commit ab542ce doubles the span queue to 256 layer places (review case R18).
Synthesis gives 46,590 standard cells and 12,865 registers, against 41,316
and 10,174 with 128 places, and the core derived by the 53 % rule is 2,407.20
by 1,504.44 um. It is frozen in the flow settings of commit aa083a4.

Two things failed on the way. First, scan stitching stopped::

   Error: scan_stitch.tcl, 120 scan_stitch: first stage u_core_reset.first_stage$_DFF_PN0_ feeds 0 flops

The timing-driven global placement had put a buffer (``rebuffer14944``)
between the two stages of the core reset synchronizer. Besides breaking the
stitch, a buffer there takes resolution time from the synchronizer. The
nets between synchronizer stages are now marked do-not-touch before global
placement (7 nets), and the stitch releases them only while it connects the
scan inputs.

Second, with the floorplan unchanged (200 um of rows between the active
lists) the global route overflowed after repair::

   global_route: after repair, overflow 10 tracks on 8 gcell edges
   Horizontal capacity:20 (878.4000, 1202.4000) ...
   Vertical capacity:15 (842.4000, 1180.8000) ...

Every overflowing gcell lies at the west end of active list B (x 849.28). The
nets through them join cells above list B with cells under it, for example
the capture register of list A's read data (``u_stepper.u_list_a.rdata[12]``)
placed at y 1,062 under list B, and the side buffer's entries above it. The
stepper's cells take more room than the 200 um rows between the lists hold,
so part of it sat under list B and its nets rounded the list. With 300 um
between the lists (``STEPPER_HEIGHT``) the stepper fits and the global route
has no overflow::

   report_place: WNS 0.345 ns, TNS 0.000 ns, hold 0.102 ns, 56021 cells, utilization 54.0 %
   global_route: after repair, overflow 0 tracks on 0 gcell edges
   detail_route: after hold repair round 1, both modes, setup WNS 0.653 ns, TNS 0.000 ns, hold WNS 0.054 ns
   detail_route: 0 router violations
   finish: priced banned cells 1176 (limit 1500)

``signoff run signoff/kangaroo_bre.toml --only slack,electrical`` on the
routed DEF::

   PASS  electrical   19 of 19 items passed, 224 s
   PASS  slack        39 of 39 items passed, 226 s
   figures: period_ns=8.333 setup_slack_ns=0.66733 hold_slack_ns=0.060753

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (128 places)
     - r06 (256 places)
   * - Standard cells at synthesis
     - 41,316
     - 46,590
   * - Core (um)
     - 2,274.24 x 1,421.28
     - 2,407.20 x 1,504.44
   * - Rows between the active lists (um)
     - 200
     - 300
   * - Global route overflow after repair (tracks)
     - 0
     - 0 (10 with 200 um)
   * - Setup and hold slack, sign-off (ns)
     - 0.545, 0.074
     - 0.667, 0.061
   * - Priced banned cells, routed
     - 1,291
     - 1,176
   * - Insertion delay and skew, slow corner (ns)
     - 1.384 to 1.743, 0.359
     - 1.483 to 1.745, 0.263
   * - Cells after routing, utilization
     - 51,732, 55.7 %
     - 59,241, 55.7 %

The hold repair after routing took one round here and added one
``dlygate4sd1_1``, so the priced banned cells are almost all the 391
``a221oi_1`` (1,173 of 1,176). The whole sign-off of this layout is run f04.
