b02: races of the four-state testbench
======================================

The four-state testbench ``tb/scan/kb_xprop_tb.sv`` starts the renderer with
every input and register unknown, holds both resets, releases each at a
falling edge of its own clock and then checks on every falling edge that no
control output is unknown, while a band of two lines passes. Run b01
(``runs/b01_bench_race.rst``) found three races in it by reading, between
the bench's own processes, and listed them in ``tb/pending`` as
``kb_xprop_tb:races`` because the file was locked then. This run shows them,
one more of the same kind, and the testbench that replaces them (commits
45498b4, f03bc13 and 052c8eb).

Races
-----

Each race is a read and a write of one bench variable by two processes in one
time step, with nothing in the language to order them.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Variable
     - Written by
     - Read by
   * - ``core_checked``
     - the sequence, one falling edge of ``clk`` after the release of
       ``rst_n`` (258.354 ns)
     - the checks of ``clk``'s outputs and the pixel monitor, on that edge
   * - ``ring_checked``
     - the sequence, one falling edge of ``ring_clk`` after the release of
       ``ring_rst_n`` (323.1 ns)
     - the checks of ``ring_clk``'s outputs, on that edge
   * - ``lines_out``
     - the pixel monitor, on the falling edge after the last word of a line
     - the sequence's wait loop, on the same edge
   * - ``core_samples``, ``unknown_count`` and the other counts
     - the checks, on every falling edge
     - the sequence's final report and verdict, on the last idle edge

The fourth was not in b01's list. Its effect is that an unknown output on
the last idle edge fails the run in one order and is missed in the other.

To show them, the testbench was copied (not kept) with lines that print the
first checked edge of each domain, the edge on which line 2 leaves, the
edge on which the wait loop ends, the instant of the report and the last
checked edge. The copy was run in three process orders that the language
allows: as written, with the sequence's ``initial`` block moved ahead of the
checks in the file, and with each ``always @(negedge ...)`` written as the
equivalent ``initial forever @(negedge ...)``. The runs were made on the RTL
in the simulator and in Verilator, and the first and third orders also in
the simulator on the final netlist of the 120 MHz database. The first two
orders gave the same lines in both simulators, and the third moved every
site on the RTL and on the netlist:

.. code-block:: text

   order as written, 8.333 ns
   probe: first core sample at 258.354 ns
   probe: first ring sample at 323.100 ns
   probe: wait loop ended at 16167.960 ns after 1556 edges
   probe: report at 18668.160 ns, last core sample at 18659.826 ns
   kb_xprop_tb: 2 lines and 1024 pixel words out, 2209 core and 459 ring samples checked

   order initial forever, 8.333 ns
   probe: first core sample at 266.688 ns
   probe: first ring sample at 363.100 ns
   probe: wait loop ended at 16159.626 ns after 1555 edges
   probe: report at 18659.826 ns, last core sample at 18659.826 ns
   kb_xprop_tb: 2 lines and 1024 pixel words out, 2208 core and 458 ring samples checked

Line 2 leaves at 16159.626 ns in both. The same shift of one edge at each
site was seen at 7.5 ns, where the period was set in a copy of the old
testbench. Every run passed, because the design's outputs do not change on
falling edges and were known on the edges in question, so no verdict was
found to depend on the order. An unknown output on the first edge after a
release, or on the last idle edge, would have been missed in one of the
orders.

The sequence also waits for an edge of one clock from an edge of the other
(the fork that releases the resets, and each ring read). At 8.333 and 7.5 ns
no edge of ``clk`` meets one of ``ring_clk`` during the run (the first meet
at 8.333 ns is at 80,423.1 ns, and at 7.5 ns there is none). At 9.724 ns
``clk`` and ``ring_clk`` fall together at 243.1 ns, where the fork starts.
There the old testbench took the next edge of ``clk`` in every order tried,
so this site was not shown to race.

Fix
---

Commit 45498b4 applies the sampling rules of the top-level testbench:

* The checks, the pixel monitor, the wait loop, the edge stream driver and
  the ring reader read the design's outputs and the other processes'
  variables as ``$sampled`` values, as they were before the edge's time
  step. A write in that step is seen on the next edge in every order.
* The sequence sets ``core_checked`` and ``ring_checked`` in the time step
  that releases the reset, one edge earlier than before, so the first
  checked edge is still the first falling edge after the release (258.354 ns
  and 323.1 ns at 8.333 ns), the one that the old testbench checked in the
  order of both simulators.
* After the idle cycles the sequence clears both flags and reads the counts
  one falling edge later. By then every check of the last checked edge has
  run, and no check runs on the edge of the report, so the last idle edge is
  now always checked.
* Every edge wait goes through ``wait_clk_fall`` or ``wait_ring_fall``,
  which take the first edge after the current time step, as in the top-level
  testbench.
* The period of ``clk`` comes from ``+period_ns`` (8.333 ns when absent).
  ``make check-xprop XPROP_PERIOD_NS=7.5`` passes it to the RTL and netlist
  runs, and ``check-xprop-bad`` takes the same variable (commit 052c8eb).

The inputs are still driven with blocking assignments. After the reset is
asserted, each changes only on a falling edge of its own domain's clock
(``rst_n`` and the edge stream on ``clk``, ``ring_rst_n`` and ``ring_in_*``
on ``ring_clk``), and ``pix_tready``, ``test_mode``, ``scan_en`` and
``scan_in`` never change again. No register of the design samples a pin of
the other domain, so none samples an input in the time step in which it
changes. The reset is asserted at twice the period, on a falling edge of
``clk`` at 7.5 ns, while every register is still unknown.

No check was removed or narrowed. Every edge that the old testbench checked
in the order of both simulators is checked, and the last idle edge is
checked as well, which gives one core sample more (2,210 against 2,209 at
8.333 ns).

Level count
-----------

The old testbench read the ``ID`` register but checked only that the read
was answered. Commit f03bc13 checks that it answers without error and reads
0x4B42_0000 plus ``KB_FILL_LEVELS``, which the testbench takes from the same
define as the RTL (128 when undefined). The band uses fill level 3, which is
valid at every level count, so nothing else in the testbench depends on it.
The check was seen to fail once, with the testbench built for 320 levels
against the 128-level final netlist:

.. code-block:: text

   kb_xprop_tb: ID reads 4b420080 with error 0, expected 4b420140 for 320 fill levels
   XPROP FAIL

Runs
----

All runs used the simulator in four states with the kit's cell and SRAM
models and no cell timing, or Verilator 5.046 with the same files
(two-state, registers started at random values). The netlists are copies of
those in the main build folder: the final netlists of the 120 MHz database,
the 133 MHz grade and the kit-update ECO, and the synthesis netlist of the
320-level derivative, which has no final netlist there yet.

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - Run
     - Period
     - Result
   * - ``make check-xprop``, RTL and 120 MHz final netlist
     - 8.333 ns
     - both pass, 2,210 core and 459 ring samples
   * - ``make check-xprop XPROP_PERIOD_NS=7.5``, the same
     - 7.5 ns
     - both pass, 2,217 core and 414 ring samples
   * - ``make check-xprop`` with the 133 MHz grade's final netlist
     - 7.5 ns
     - RTL and netlist pass
   * - ``make check-xprop`` with the ECO's final netlist
     - 8.333 and 7.5 ns
     - RTL and netlist pass
   * - ``make check-xprop GRADE=320`` with the derivative's synthesis
       netlist
     - 8.333 and 7.5 ns
     - RTL and netlist pass, ``ID`` reads 4b420140
   * - ``make check-xprop-bad``, and with ``GRADE=320``
     - 8.333 ns
     - fails as it must, ``pix_tlast`` unknown at 885 sampled edges
   * - ``make check-xprop-bad XPROP_PERIOD_NS=7.5``
     - 7.5 ns
     - fails as it must, ``pix_tlast`` unknown at 892 sampled edges
   * - The testbench in Verilator at 128 and 320 levels
     - 8.333 and 7.5 ns
     - all four pass with the simulator's sample counts
   * - Probe copies in three process orders, simulator and Verilator on the
       RTL, simulator on the 120 MHz final netlist
     - 8.333, 7.5 and 9.724 ns
     - the same lines in every order (first checked edges, end of the wait
       loop, last checked edge)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At 8.333 ns
     - Before (commit 8e1a920)
     - After (commit f03bc13)
   * - First checked edge of ``clk``
     - 258.354 ns or 266.688 ns by order
     - 258.354 ns
   * - First checked edge of ``ring_clk``
     - 323.1 ns or 363.1 ns by order
     - 323.1 ns
   * - End of the wait loop
     - 16,159.626 ns or 16,167.96 ns by order
     - 16,167.96 ns
   * - Last checked edge
     - 18,659.826 ns, with the report on it or one edge later by order
     - 18,668.16 ns, report at 18,676.494 ns
   * - Core and ring samples
     - 2,209 and 459, or 2,208 and 458
     - 2,210 and 459
   * - ``ID``
     - printed, not checked
     - 4b420080 checked against ``KB_FILL_LEVELS``
   * - ``check-xprop-bad``
     - fails, 885 unknown samples of ``pix_tlast``
     - fails, 885 unknown samples of ``pix_tlast``

Not run, and weaknesses
-----------------------

* Verilator is two-state, so ``$isunknown`` never fires there. Its runs show
  the order and the counts, not the unknown checks, and ``check-xprop-bad``
  was run only in the simulator.
* The derivative has no final netlist yet (``build/flow_320``), so
  ``make check-xprop GRADE=320`` ran on its synthesis netlist, which has no
  scan chains, and ``check-xprop-eco`` was not run through its own target
  (which needs the ECO database), only through ``check-xprop`` with the
  ECO's netlist.
* 8.0 ns and other periods were not run, apart from 9.724 ns with the probe.
* The race of a wait from one clock's edge for the other clock's edge was not
  shown in any order tried. The wait tasks settle it by construction.
* At 320 levels the testbench uses level 3 alone. Levels 128 to 319 are left
  to the top-level testbench's own cases.
