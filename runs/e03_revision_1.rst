Run e03: revision 1 by functional ECO
=====================================

Run e03 built revision 1 (``kangaroo_bre_rev1``) on the routed kit-update
database and signed it off with the record option. The ECO stage
(``make rev1``, ``flow/rev1.tcl`` and ``flow/rev1_finish.tcl``, 4 threads)
started from ``build/eco/final.def`` with SHA-256 ``bbdc35df...``, the ECO
database released with 1.3, and took 69 s to the routed database and 48 s to
the final one when the machine was otherwise idle. It saves a database after
each step (``1_patch``, ``2_repair``, ``3_route``, ``4_hold``, ``final``). A
second build of the stage from the same inputs gave a final DEF with the same
SHA-256 (``739cc087...``).

Patch and spares
----------------

The patch is a delta at the changed registers, with every cell of the start
locked through legalization. The stage reported::

   rev1: _37941_/A feeds both sides, its core loads follow rev1_answer_write_n_out
   rev1: rev1_clear_0_out drives 33 gates through 5 buffers
   rev1: u_ring.request_addr\[0\] keeps 8 loads, 5 behind rev1_fanout_0
   rev1: patch of 262 cells, 12 core loads of request_write moved
   spares: 13 x 8 tiles of 200 um, 87 with logic, 81 get a group
   rev1: patched, placed, setup WNS 0.360 ns, TNS 0.000 ns, hold WNS 0.043 ns
   rev1: hold round placed, 0 ends under the 0.040 ns margin, 0 cells added
   rev1: 0 cells removed, 0 cells moved
   rev1: 732 nets to route again
   rev1: 0 router violations
   rev1: 0 rule violations with fill
   rev1: 0 antenna violations

``request_write`` reached the ring side and the register block through one
inverter and one buffer of the start. Those keep their ring-side loads, and
their register-block loads follow a new inverter of the gated net. No end of
the new paths came under the 0.04 ns hold margin, so hold repair added no
buffer.

.. list-table:: Changes of revision 1 (``make check-rev1-changes``)
   :header-rows: 1

   * - Kind
     - Cells
   * - Clear gates ahead of counter data pins (160 ``nor2b_1``, 5 ``mux2_1``)
     - 165
   * - Leaving-frame gates of the 0x02 read (28 ``nor2b_1``, 4 ``mux2_1``, and
       ``nor2b_1`` on ``ring_out_error``)
     - 33
   * - Decode of the served cycle, the clears, the counter address and the
       0x02 read, the gated ``request_write`` and its inverter
     - 22
   * - Buffers of the clears and the 0x02 read (six nets of 33 loads)
     - 30
   * - Buffers that keep loaded nets within 8 loads
     - 4
   * - Revision tie cells
     - 8
   * - Hold buffers
     - 0
   * - Patch, against a budget of 600
     - 262
   * - Spare cells (81 groups of 10) and their tie cells (243)
     - 1,053
   * - Revision 1 in all, against 3,019
     - 1,315
   * - Kit update (1,108 added, 498 removed, 63 resized) and revision 1,
       against 4,688
     - 2,984
   * - Cells of the start removed, resized or moved
     - 0

Sign-off's ``frozen`` check counts 1,311 cells added and 1,074 nets
rerouted. The instance lists that it wrote for both layouts hold 1,315
standard cells more in the final one, fill aside, so four added cells are not
in its figure. Which four was not found.

Paths of the patch
------------------

Worst paths through the new nets in the final database
(``build/rev1/final_timing.rpt`` and a report of the event inputs on the same
extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``u_ring.request_addr[7]`` to the clear of ``count_low[0][0]`` (ring to
       core, one core period)
     - 5.258
     - 7.151
     - not timed
     - not timed
   * - ``u_regs.core_acknowledge`` and ``core_ready`` to the clears
     - 5.095
     - 6.923
     - 1.654
     - 0.601
   * - ``u_ring.request_addr[1]`` through the gated ``request_write`` to
       ``answer_data[29]`` (ring to core)
     - 3.190
     - 6.371
     - not timed
     - not timed
   * - Counter events through the bit 0 multiplexers
     - 5.539
     - 7.059
     - 0.786
     - 0.291
   * - ``ring_in_addr`` to ``ring_out_data`` through the 0x02 read
     - 18.814
     - 20.675
     - 1.094
     - 0.378

The worst setup path of the layout is still ``span_image`` (0.359 ns in the
stage's timer, 0.443 ns at sign-off), and the worst hold end is still in the
span queue (0.042 ns), as in the kit-update database.

Sign-off
--------

``signoff run signoff/kangaroo_bre_rev1.toml --record`` passed every check but
one::

   FAIL  lock         1 of 2 items passed, 1 s
           fail files: 1 of 467 locked files are missing or changed: tb/scan/scan_setup.py
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  frozen       7 of 7 items passed, 648 s
           note: clock_tree: frozen.except allows 81 changes
   PASS  rtl          7 of 7 items passed, 1540 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF FAIL kangaroo_bre_rev1 (not signed off): 29 passed; failed: lock

The locked scan set-up had been given a spare-pattern option in commit
ad61918. Commit b37ac13 put back its locked text, and revision 1's scan check
now runs the locked set-up on a copy of the netlist without the spare cells
(``scripts/strip_spares.py``). ``signoff lock`` then passed. The run's 18
figures went to ``runs/signoff.csv``. Revision 1's whole sign-off at the
release bars, with lock and record, is part of the release run of release 1.4.

.. list-table:: Kit-update database (run f14) and revision 1 (run e03) at sign-off
   :header-rows: 1

   * - Figure
     - Kit update
     - Revision 1
   * - Setup slack, slow (ns)
     - 0.444
     - 0.443
   * - Hold slack, fast (ns)
     - 0.043
     - 0.043
   * - Power at the typical corner (mW)
     - 52.51
     - 52.52
   * - Static IR drop (%)
     - 0.087
     - 0.086
   * - Clock mean arrival and skew (ns)
     - 1.796 and 0.544
     - 1.797 and 0.545
   * - Placed standard cells
     - 59,213
     - 60,528
   * - Cell area (um2) and utilization
     - 1,282,694 and 55.96 %
     - 1,299,136 and 56.41 %
   * - Wire length (um)
     - 3,947,554
     - 3,970,252

Own checks
----------

On the final database: ``check-spares`` (81 groups in 81 tiles, 243 tie cells
with 7 or 8 loads), ``check-layout-rev1`` (12,995 flops in nine chains and 81
spare flops outside them, no banned cell), ``check-scan-rev1`` (all nine
chains shift), ``check-clocks-rev1`` (81 spare flops without a clock, none
other), ``check-xprop-rev1`` (the released four-state bench on the patched
RTL and on the netlist), ``rev1-pin-order`` (all 323 pins as in release
1.0), ``check-rev1-changes``, ``rev1-scope`` (231 registers, as expected) and
``rev1-equivalence`` (the routed netlist proved equal to the patched RTL)
passed. Each bad case failed as it must.

Not checked in this run: DRC with the kit's extra rule decks and density, as
for the released databases, and the loops of the revision 1 layout, which
``make loops`` does not read.
