f11: rebuild of the 120 MHz databases and sign-off of all three for release 1.2
===============================================================================

Run f11 rebuilt the 120 MHz frozen database from the RTL of commit b6abde3,
in which every SRAM wrapper's capture registers are clock-gated by
``read_pending`` in place of a hold multiplexer (review case R21), reran the
kit-update ECO on it, and signed off all three configurations in the
project's folder with ``signoff run ... --record``, one at a time:
``kangaroo_bre_133`` (the 133 MHz grade, layout of run g09), then
``kangaroo_bre`` and ``kangaroo_bre_eco``. The scripts are those of commit
d2d542c. The layouts keep release 1.1's outline, pins, pin order, clock pin
and macro places.

Flow changes since release 1.1
------------------------------

Each change applies to both grades unless it says otherwise.

* Detailed placement puts each SRAM's capture registers, and any buffer
  between them and the pin, under its ``A_DOUT`` pins (R22; run g02).
* The clock-tree stage plans each SRAM's lead from its read slack
  (``flow/sram_lead.tcl``; run g03). On the 120 MHz grade every read keeps
  more than 0.3 ns, so it plans none.
* Every session that extracts a routed database takes the technology LEF's
  via resistance (20 ohm a cut, where the flow's wire values leave 2 ohm),
  and the flow's and the clock check's extractions give each corner its own
  capacitance factor (1.12 slow, 0.88 fast) as sign-off does (runs e02, g09).
* On the 120 MHz grade the clock nets between tree cells are routed on
  Metal4 and Metal5, the layers the tree is balanced on. Extracted with the
  LEF's vias and left to any layer, the trunk to the line writer came
  0.27 ns later than the tree's estimate, and the clock check read 0.573 ns
  of skew on the frozen layout and 0.635 ns after the ECO, over the 0.6 ns
  limit; with the rule, 0.494 and 0.553 ns. The 133 MHz grade keeps the
  router's choice, because the rule left its global route 3 tracks over
  (run g10, not kept), and its skew is 0.406 ns without it.
* After detailed routing the flow repairs slew, capacitance and fanout once
  more where the extracted wires miss a limit. A first sign-off of the
  frozen layout without this round failed on three pins of the fill table
  (``A_DIN[4]`` 0.78 ns of slew against 0.595 ns), whose driving buffer
  stood across the macro from its pin; the flow's extraction saw the same
  three misses, and the round ended them. The 133 MHz grade had none, so its
  layout did not change.
* The ECO repairs hold to 0.04 ns (run e02).

Layout
------

Figures of the flow are its own timer's after extraction; sign-off's are in
the next section.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, release 1.1 (f09)
     - Frozen (f11)
     - ECO (f11)
   * - Standard cells at synthesis
     - 47,239
     - 44,960
     - 
   * - Standard cells routed, fill left out
     - 60,333
     - 58,603
     - 59,213
   * - Setup, slow corner (flow's timer)
     - 
     - +0.623 ns
     - +0.360 ns (the ECO's timer)
   * - Hold, fast corner (flow's timer)
     - 
     - +0.087 ns
     - +0.043 ns
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Insertion delay and skew, slow corner, every flop, latch and SRAM
       clock pin (``make check-clocks``, ``make check-clocks-eco``)
     - 1.382 to 1.574 ns, 0.191 ns (flow's vias, flops and SRAMs only)
     - 1.635 to 2.129 ns, 0.494 ns
     - 1.692 to 2.245 ns, 0.553 ns
   * - Loops at the slow corner (``make loops``): insertion window, winding
       counter
     - +2.000 ns, +2.177 ns
     - +1.793 ns, +2.258 ns
     - 
   * - Banned instances
     - 355 ``a221oi_1``, 2 ``dlygate4sd1_1``
     - 498 ``a221oi_1``, 62 delay cells from hold repair (6, 15 and 41 of
       ``dlygate4sd1_1`` to ``sd3_1``), priced 1,818 against the plan's 1,500
     - 0

The ECO changed 1,669 instances: 1,108 added, 498 removed, 63 resized and
none moved, against the budget of 4,688 (8 % of 58,603), with no banned
instance left (``make check-eco``). Every pin equals release 1.0's (``make
pin-order-compare``).

The release 1.1 clock figures in the table came from an extraction with the
flow's 2 ohm vias, so they are not comparable with f11's.

Sign-off
--------

The three runs, one at a time, with ``--record``, which wrote each
configuration's figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN kangaroo_bre_133 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kangaroo_bre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kangaroo_bre_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Frozen
     - ECO
     - 133 MHz grade
   * - Setup slack, slow corner
     - 0.726 ns at 8.333 ns
     - 0.444 ns at 8.333 ns
     - 0.205 ns at 7.5 ns
   * - Hold slack, fast corner
     - 0.104 ns
     - 0.043 ns
     - 0.084 ns
   * - Power, workload activity
     - 51.7 mW
     - 52.5 mW
     - 58.2 mW
   * - Static IR drop
     - 0.08 % (1.00 mV)
     - 0.09 % (1.04 mV)
     - 0.09 % (1.03 mV)
   * - Clock skew, sign-off's measure
     - 0.486 ns
     - 0.544 ns
     - 0.332 ns
   * - Coverage, mutants
     - 99.8 % and 99.8 %; 27 of 30 and 18 of 20
     - same RTL
     - not measured at 7.5 ns
   * - DRC, LVS
     - clean
     - clean
     - clean

The first sign-off of the frozen layout, before the electrical repair after
routing, failed only its electrical check (three slew misses, above); it was
stopped, the flow mended, and the frozen and ECO databases rebuilt and signed
off again. The 133 MHz grade's layout did not change with that repair (its
final DEF is byte for byte the same), so its run stands. The grade's open
checks are the locked bench's two reset runs at 7.5 ns (``tb/pending``,
"Top-level testbench", section At 7.5 ns).
