Kangaroo-BRE documents
======================

Kangaroo-BRE is the display-list band renderer of the printer controller, on
IHP SG13G2 at 120 MHz. Its documents are these:

.. list-table::
   :header-rows: 1

   * - Title
     - Content
   * - Kangaroo-BRE specification
     - The design, its cycle counts, clock gating, floorplan, power grid,
       timing budgets and measured timing, size and the choice of
       ``FILL_LEVELS``, ECO plan, and verification with its results
   * - Kangaroo-BRE interface
     - Ports, formats, rendering rules, registers, resets and shared resources
   * - Unit interfaces
     - Ports between the units
   * - Kangaroo-BRE design review
     - Findings of the plan's review, their fixes and the runs that cover them
   * - Kangaroo-BRE integration notes
     - Outline, pins, clocks, resets, budgets, power feeds, scan and hand-off
       views for chip integration
