r04: the netlist of 276f510, and keep-outs at the macro corners
===============================================================

r04 is the netlist of commit 276f510 (337 ``sg13g2_a221oi_1`` from
synthesis) taken through ``make gds``. Hold repair after routing now runs
in rounds: the wires of the repair move hold again, and one trial layout
below was left at 0.016 ns after the first round, under the 0.03 ns margin.
The second round took it to 0.088 ns. r04 itself met the margin in one
round.

::

   global_route: after repair, overflow 6 tracks on 5 gcell edges
   global_route: after repair, setup WNS 0.640 ns, TNS 0.000 ns, hold WNS -0.084 ns
   detail_route: after hold repair round 1, both modes, setup WNS 0.687 ns, TNS 0.000 ns, hold WNS 0.061 ns
   finish: 0 rule violations
   finish: priced banned cells 1030 (limit 1500)

``signoff run signoff/kangaroo_bre.toml --only slack,electrical`` on
``build/flow/final.def``:

::

   PASS  electrical   19 of 19 items passed, 211 s
   PASS  slack        39 of 39 items passed, 212 s
   figures: period_ns=8.333 setup_slack_ns=0.66572 hold_slack_ns=0.075219

.. list-table::
   :header-rows: 1

   * - Corner
     - After the tree, placement estimate (ns)
     - Routed, extracted (ns)
   * - slow
     - 1.594 to 1.722, skew 0.128
     - 1.462 to 1.859, skew 0.398
   * - typ
     - 1.053 to 1.151, skew 0.098
     - 0.950 to 1.226, skew 0.276
   * - fast
     - 0.735 to 0.813, skew 0.078
     - 0.652 to 0.847, skew 0.196

The priced banned cells rose to 1,030 with the netlist, which has 337
``a221oi_1`` cells (1,011 changes). The hold repair added five
``dlygate4sd1_1`` and one ``dlygate4sd2_1``. The global route still
overflowed at the south-east corner of active list B and the north-east
corner of the fill table, and was routed in detail with
``ROUTE_WITH_OVERFLOW=1``.

Keep-outs at the macro corners
------------------------------

In every run so far the overflow and the late clock branches sat at macro
corners. A trial on the netlist of r03 (3917327) ran the whole flow from a
copy of the floorplan script that adds a placement blockage of 80 by 80 um
centred on each corner of each SRAM, before the rows are cut. The
committed floorplan was not changed.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow after repair (tracks, edges)
     - Setup WNS routed (ns)
     - Hold WNS routed (ns)
     - Skew routed, slow corner (ns)
     - Priced banned cells
   * - as committed (r03)
     - 14 on 11
     - 0.723
     - 0.072
     - 0.429
     - 855
   * - soft blockages at the corners
     - 1 on 1
     - not routed
     - not routed
     - not routed
     - not routed
   * - hard blockages at the corners
     - 0
     - 0.751
     - 0.088
     - 0.243
     - 850

Slack here is the flow's own, on its extracted wires. With hard blockages
the global route had no overflow, so the gate let detailed routing start
without ``ROUTE_WITH_OVERFLOW``, and the routed layout had no violation. The
late branch of the insertion window (r03) was gone, so routing added 0.13 ns
of skew instead of 0.27 ns. Hard keep-outs at the macro corners are the fix
proposed for the floorplan. The trial layout was not given to sign-off.

Not run on r04: DRC, LVS, the antenna and routing checks of sign-off, power
and drop.
