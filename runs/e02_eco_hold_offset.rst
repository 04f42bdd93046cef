e02: hold offset between the ECO's timer and sign-off
=====================================================

Since release 1.1 the kit-update ECO (``make eco``) repaired hold to a
margin of 0.07 ns, because the layout tool's timer in ``flow/eco.tcl`` read
the worst hold at the fast corner 0.032 to 0.036 ns looser than sign-off on
the same database. This run found the cause in the parasitics that the ECO
gives its timer, mended it, and lowered the margin to 0.04 ns.

Every figure comes from a clone of commit 0762cc9 with its own build folder:
``make finish FLOW_THREADS=4 ROUTE_THREADS=4``, then ``make eco`` (run
e02-before), and ``signoff run signoff/kangaroo_bre_eco.toml --only slack`` on
its database. After the fix, ``make eco`` ran again on the same frozen
database (run e02-after), followed by the same slack check.

Before the fix
--------------

The ECO's timer read a final hold WNS of 0.076 ns and sign-off 0.0396 ns.
Sign-off's two worst hold paths are both at the fast corner in the shift
mode:

.. code-block:: text

   signoff (e02-before): figures: period_ns=8.333 setup_slack_ns=0.54869 hold_slack_ns=0.039611
   scan_in[7] -> u_writer.g_buffer[1].u_buffer.rdata[32]$_DFFE_PP_/SCD                 0.0396 slack (MET)
   u_intake.fill_data[39]$_DFFE_PP0P_ -> u_compositor.g_fill_small.u_fill_table.g_data[39].u_latch   0.0436 slack (MET)

The ECO's session holds three corners in two modes (six scenes). It extracts
once with the updated rules, writes one SPEF and reads it without
``-corner``, so every scene gets the same nominal parasitics. Sign-off loads
one corner of one mode per session, extracts with the cut layers set to the
technology LEF's via resistance, and scales the capacitance of the nominal
rules by 1.12 at the slow corner and 0.88 at the fast one (``*C_UNIT`` in its
``parasitics/CORNER.spef``). Both read the same SDC, so both have the 0.95
and 1.05 derates, propagated clocks and reconvergence credit.

The e02-before database was timed again in scratch sessions of the layout
tool, each built as ``flow/eco.tcl`` builds its own and changed in one
respect at a time. The scratch script was not committed. Slacks are in ns,
at the fast corner in the shift mode.

.. list-table::
   :header-rows: 1

   * - Probe
     - Session and parasitics
     - Worst hold
     - ``fill_data[39]``
     - ``scan_in[7]``
   * - sign-off
     - one corner, its own extraction
     - 0.0396
     - 0.0436
     - 0.0396
   * - P1
     - as ``flow/eco.tcl``: six scenes, one nominal SPEF
     - 0.0757
     - 0.0757
     - 0.0787
   * - P2
     - P1 with the fast corner alone
     - 0.0757
     - 0.0757
     - 0.0792
   * - P3
     - P1 with capacitance scaled per corner, read for both modes
     - 0.0746
     - 0.0782
     - 0.0746
   * - P4
     - P3 read with ``-corner fast`` only, not for ``shift_fast``
     - 0.0299
     - 0.1132
     - 0.0473
   * - P5
     - P1 with the LEF's via resistance
     - 0.0362
     - 0.0416
     - 0.0428
   * - P6
     - P5 with capacitance scaled per corner, read for both modes (the fix)
     - 0.0401
     - 0.0456
     - 0.0401
   * - P7
     - P6 with the fast corner alone
     - 0.0411
     - 0.0456
     - 0.0411
   * - P8
     - six scenes, sign-off's own SPEF for each corner and mode
     - 0.0381
     - 0.0438
     - 0.0381

P8 shows that the timer's set-up agrees with sign-off once it has sign-off's
parasitics: every scene's worst hold was within 0.0015 ns of sign-off's. Loading several corners moves the worst
hold by 0.001 ns at most (P2, P7), through the register that sets the port
budgets. The offset is therefore the parasitics.

Cause
-----

The main cause is the via resistance. The flow's wire values
(``scripts/wire_rc.py``, from the kit's flow configuration) give each via
2 ohm, a tenth of the technology LEF's 20 ohm per cut, and ``set_layer_rc``
writes that value into the database's technology. The frozen database keeps
it, and the ECO's extraction takes the via resistance from there. On the
clock tree, whose nets change layer at every branch, most of the resistance
was lost. The ``clk`` net, for one, had 40 ohm in the ECO's extraction
against 130 ohm in sign-off's. The unshared branches of the launch and
capture clocks then read shorter, the 5 % derates act on less delay, and
hold reads looser (P1 to P5: 0.034 to 0.040 ns).

The corner capacitance adds a few picoseconds of either sign (P1 to P3, P5
to P6). A third fault waits for anyone who adds it: ``read_spef -corner
fast`` reaches only the scene named ``fast``, and ``shift_fast`` is then
timed on pin loads alone (P4), which reads the fill-table path 0.07 ns too
loose.

The arcs of sign-off's second path side by side (fast corner, shift mode,
e02-before database):

.. list-table::
   :header-rows: 1

   * - Arc (ns)
     - Sign-off
     - ECO's timer, before (P1)
     - ECO's timer, fixed (P6)
   * - ``clkbuf_2_0_0_clk``, launch (early)
     - 0.1334
     - 0.1161
     - 0.1335
   * - ``clkbuf_7_30__f_clk``, launch only
     - 0.1006
     - 0.0847
     - 0.1006
   * - ``clkbuf_7_29__f_clk``, capture only (late)
     - 0.1714
     - 0.1337
     - 0.1706
   * - Wire into the latch's ``GATE_N``
     - 0.0165
     - 0.0095
     - 0.0165
   * - Launch clock at ``CLK``
     - 0.6619
     - 0.6115
     - 0.6633
   * - Clock to ``Q`` and wire
     - 0.1413
     - 0.1443
     - 0.1424
   * - Data arrival
     - 0.8032
     - 0.7557
     - 0.8057
   * - Capture clock at ``GATE_N``
     - 0.8267
     - 0.7415
     - 0.8275
   * - Uncertainty
     - 0.0500
     - 0.0500
     - 0.0500
   * - Reconvergence credit
     - 0.0734
     - 0.0666
     - 0.0736
   * - Library hold time
     - -0.0436
     - -0.0448
     - -0.0438
   * - Slack
     - 0.0436
     - 0.0757
     - 0.0456

Fix
---

``flow/eco.tcl`` now reads the via resistance of the updated technology LEF
(the one that sign-off reads), sets the cut layers to it before each
extraction and puts the flow's values back after it. It writes a copy of the
extraction for each corner with the capacitance scaled by 1.12, 1.0 or 0.88,
and reads it for that corner and for the corner's shift scene. The saved ECO
database keeps the flow's via values, so nothing downstream changes.

``ECO_HOLD_MARGIN`` went from 0.07 to 0.04 ns. The 0.03 ns for detailed
routing stays. The rest covers what is left of the offset: over the fast
corner's ends below 0.06 ns, the fixed timer read 0.0035 ns looser on
average and 0.008 ns at most than the same timer with sign-off's SPEF (P6
against P8, 35 ends in the functional and 37 in the shift mode). On the old
set-up the same ends read 0.029 to 0.055 ns looser.

After the fix
-------------

.. code-block:: text

   eco: frozen layout, updated kit, setup WNS 0.455 ns, TNS 0.000 ns, hold WNS 0.004 ns
   eco: hold end round=placed mode=shift corner=fast pin=u_writer.g_buffer[1].u_buffer.rdata[9]$_DFFE_PP_/SCD slack=0.0039 deficit=0.0361 after=0.0556 added=0.0517 cells=hold19568:sg13g2_buf_2
   eco: hold round placed, 1 new cells on no end under the margin (hold19569)
   eco: final, setup WNS 0.426 ns, TNS 0.000 ns, hold WNS 0.045 ns
   signoff (e02-after): figures: period_ns=8.333 setup_slack_ns=0.5512 hold_slack_ns=0.043093

The repair put two hold buffers in. One ``sg13g2_buf_2`` is on the only
end under the margin, ``rdata[9]`` behind ``scan_in[6]``. One ``sg13g2_buf_1``
is on ``scan_in[7]`` into ``rdata[32]``, sign-off's worst end before. The
script read that end just above the margin, so it lists the cell as one on
no end under the margin. Sign-off's
worst hold is now the fill-table path, 0.0431 ns in both modes, against
0.045 ns in the ECO's timer.

.. list-table::
   :header-rows: 1

   * - Figure
     - e02-before
     - e02-after
   * - ``ECO_HOLD_MARGIN`` (ns)
     - 0.07
     - 0.04
   * - ECO's timer, frozen layout under the update, hold WNS (ns)
     - 0.038
     - 0.004
   * - Hold buffers
     - 2 ``buf_1``
     - 1 ``buf_2``, 1 ``buf_1``
   * - ECO's timer, final hold WNS (ns)
     - 0.076
     - 0.045
   * - Sign-off hold slack (ns)
     - 0.0396
     - 0.0431
   * - ECO's timer minus sign-off, worst hold (ns)
     - 0.036
     - 0.002
   * - ECO's timer, final setup WNS (ns)
     - 0.626
     - 0.426
   * - Sign-off setup slack (ns)
     - 0.549
     - 0.551
   * - ECO changes (budget 4,826)
     - 1,079
     - 1,081

What is still open
------------------

Setup at the slow corner now reads 0.125 ns worse in the ECO's timer than at
sign-off, where it read 0.077 ns better before. With sign-off's SPEF the
timer reads 0.550 ns, so the difference is the extraction itself: on the
data nets of the worst path (the compositor's ``weight_reg[3]`` into
``pixel_reg[7]``) the layout tool's extraction gives 1 to 3 % more
capacitance than sign-off's, and the path is 7.2 ns long. This is on the
safe side for the ECO's setup repair, which acts only below zero, but its
loop figures (1.864 and 1.933 ns) are pessimistic by a like share.

The frozen flow extracts the same way (``read_extracted`` in
``flow/figures.tcl``), so its timer after routing has the same via
resistance and one capacitance for every corner. It was left as it is,
because the frozen scripts must rebuild the frozen database unchanged. Its
offset was not measured here.

Only sign-off's slack check ran on both databases. The whole sign-off, the
``record`` check against ``runs/signoff.csv``, the clock check and the scan
and four-state simulations were not run on the e02-after database. ``make
check-eco`` passed (721 added, 355 removed, 5 resized, none moved), and the
same check gave 718, 355 and 6 on the e02-before database. The
residual offset rests on one database and the ends below 0.06 ns. The new
read of the via resistance was seen to fail on a copy of the LEF without
Via2's resistance (``eco: no resistance for Via2``). The guard on the SPEF's
capacitance unit was not given a bad file.
