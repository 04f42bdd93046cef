d01 to d09: floorplan and grid of the 320-level derivative
===========================================================

These runs built the 320-level derivative (``make gds GRADE=320``) from the
netlist of commit 8e1a920 (54,226 cells) in its frozen outline, a core of
2,606.88 by 1,629.18 um, and changed one thing at a time in the floorplan
and grid. Each was judged at placement (``make report GRADE=320``) and at
the global route after repair, and detailed routing started only with no
overflow. All ran with four threads.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Floorplan and grid
     - Placed WNS (ns)
     - ``span_image`` placed (ns)
     - Overflow after repair (tracks)
     - Drop estimate VDD / VSS
   * - d01
     - fill table R0 (facing south), centred on the west edge; all stacks
     - +0.587
     - +0.657
     - 1
     - 1.19 / 1.29 %
   * - d02
     - level table's registers held to a box in the middle (958 to 1,658
       by 350 to 1,050 um); stacks on every second strap in the box
     - -0.006
     - -0.006
     - 14 (placed)
     - 1.22 / 2.83 %
   * - d03
     - the same box widened to 830 to 1,790 by 140 to 1,070 um
     - stopped at scan stitching
     -
     -
     -
   * - d04
     - fill table MX (facing north), centred on the west edge; no box; all
       stacks
     - +0.568
     - +0.764
     - 0
     - 1.45 / 1.21 %
   * - d05
     - fill table R0; level table held to the south-west pocket (4.8 to
       1,350 by 130 to 700 um), stacks on every second strap there
     - not judged
     -
     - 544
     -
   * - d06
     - d04 with the stacks on every second strap from 150 to 1,200 by 150
       to 700 um, pitch 75.6 um
     - +0.689
     - +0.783
     - 0
     - 3.32 / 2.38 %
   * - d07
     - d06 with the box cut to 300 to 900 by 300 to 600 um
     - +0.595
     - +0.815
     - 1 (placed)
     - 3.35 / 2.09 %
   * - d08
     - d06 with the TopMetal1 pitch at 56.7 um
     - +0.714
     - +0.807
     - 0
     - 1.40 / 1.40 %
   * - d09
     - d08 with the south edge's middle stretch widened to 260 um (the
       settings of commit 7f280fd)
     - +0.714
     - +0.807
     - 0
     - 1.40 / 1.40 %

Run d01 met timing at placement, but after the repairs of the global route
one gcell edge overflowed by one track, at the die's west edge beside the
fill table's lower left corner (0 to 7.2 um by 720 to 727.2 um). Eleven nets
crossed it, two clock nets among them. The fill table faced south, and the
placer put the compositor's logic and the level table together in the rows
between it and the image FIFO, so the nets to the logic north of the fill
table ran round its west end, through the 4.8 um margin.

The plan gave the level table a region of its own in the middle. Run d02
held its 4,799 named cells (its registers and the cells that keep their
names) to a 700 by 700 um box there. The span generator's read of the image
flags into ``span_image`` fell from +0.657 to -0.006 ns, and 14 gcell edges
overflowed along the box's west and south edges, where the placer pressed
the cells that could not enter. With the box widened (d03) the scan
stitching stopped, because one chain's strip then held no flop with a
working reset. The level table is therefore left to the timing-driven
placer, as in the base design.

Turning the fill table to face north (d04) drew its compositor logic into
the rows above it, and the global route no longer overflowed. Holding the
level table to the south-west pocket with fewer stacks (d05, fill table
facing south) overflowed by 544 tracks after repair and was dropped.

Runs d06 to d08 set the grid. Taking the via stacks off every second strap
over the level table's densest rows doubles the current of the stacks left,
and at a 75.6 um pitch the estimate rose to 3.32 %, over the 3 % limit. A
smaller box (d07) gave the same peak, so the drop is set by the stacks next
to a missing one, not by the box's size. At 56.7 um (d08) the stacks left in
the box are 113.4 um apart for each net, and the estimate is 1.40 % on both
rails. The estimate assumes an input activity of 0.15; sign-off's drop uses
the workload's activity.

Run d09 is the layout judged by sign-off. Its pins are those of d08, since
every pin is moved to its scaled place from release 1.0's table after the
pin placer. Routed: setup slack 0.530 ns and hold slack 0.087 ns in the
flow's own timing, no router or antenna violation.

.. code-block:: text

   global_route: after repair, overflow 0 tracks on 0 gcell edges
   global_route: after repair, setup WNS 0.790 ns, TNS 0.000 ns, hold WNS -0.088 ns
   detail_route: after hold repair round 1, both modes, setup WNS 0.530 ns, TNS 0.000 ns, hold WNS 0.087 ns
   detail_route: 0 router violations
   detail_route: 0 antenna violations

Not run: runs d02 to d05 and d07 did not reach detailed routing. Runs d04,
d05 and d07 ran in copies of the project with the one setting changed, and
their settings were not committed. Run d06 was routed and its layout passed
22 of sign-off's checks (``--only`` the layout, timing and equivalence
groups), before its grid was changed.
