p08: synthesis aimed at 8.0 ns, for the banned-cell price
=========================================================

p07 placed 617 ``sg13g2_a221oi_1`` cells, and the RTL changes of commits
7b04f69 to dfbfff0 left 566 at the flow's seed, priced 1,698 changes against
the plan's 1,500. The cell is the only drive-1 AND-OR-INVERT cell of five
inputs in the kit, and the plan builds the frozen database with no cell
withheld, so the count has to come from how the mapper builds selects and
comparators. At the 8.333 ns period it packed off-critical logic into the
five-input cell. Aimed at 8.0 ns with more weight on speed (commit 3917327,
``set_free_period -least 8.0`` and a trade-off of 10 in the synthesis
script), it builds 277, at 1,333 more cells.

::

   pass priced banned cells: 831 of 1500 (... sg13g2_a221oi_1 277)
   report_place: loop insertion_window over 488 registers, slack 2.222 ns
   report_place: loop winding_counter over 1152 registers, slack 2.898 ns
   report_place: SRAM read slack 0.750 ns, write slack 2.868 ns
   report_place: WNS 0.750 ns, TNS 0.000 ns, hold 0.096 ns, 45488 cells, utilization 53.9 %

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis aim
     - Standard cells (synthesis)
     - a221oi_1
     - Priced
     - Setup WNS (ns)
     - Window loop (ns)
     - Counter loop (ns)
   * - p07
     - 8.333 ns
     - 37,782
     - 617
     - 1,851
     - 0.769
     - 1.834
     - 2.862
   * - p08
     - 8.0 ns
     - 38,838
     - 277
     - 831
     - 0.750
     - 2.222
     - 2.898

The worst setup path of p08 is the core reset's recovery into the register
counters, through the reset's buffer tree. The count still swings by 30 to
60 with the synthesis seed, and hold repair after the clock tree will add
delay cells on top of the 831. p08 was run from commit 3917327 in a clean
clone, with four threads.
