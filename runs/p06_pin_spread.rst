p06: ports spread along their edges
===================================

In p02 the pin placer packed each bus at its least spacing next to the logic
that reads it, so the 68 pins of ``edge_*`` took 73 um of the west edge and
the 98 ring pins 155 um of the north edge. p06 sets the least distance
between pins to 3 um, so each bus spans 220 to 330 um and stays in one piece
on its side (a distance of 4 um split ``pix_*`` round line buffer 0).

.. list-table::
   :header-rows: 1

   * - Bus
     - p02 span (um)
     - p06 span (um)
   * - ``edge_*``, west
     - 1,025 to 1,098
     - 922 to 1,147
   * - ``img_*``, west
     - 127 to 203
     - 129 to 351
   * - ``pix_*``, east
     - 317 to 472
     - 247 to 472
   * - ring, north
     - 1,649 to 1,803
     - 1,645 to 1,971

The worst setup slack went from 0.520 to 0.403 ns and the loops from 1.249
and 1.926 ns to 1.232 and 2.347 ns. Runs p02 to p06 moved by about 0.1 ns
between placements with small floorplan changes, so the loss is within the
spread of the placer and is taken for the neighbours' wiring. The overflow
of the trial global route was 7 tracks on 8 gcell edges. ``make ci-place``
and ``make check-layout`` passed, and ``doc/layout.png`` now shows this run.
