p04 and p05: TopMetal1 strap pitch
==================================

The grid has Metal1 rails joined by via stacks to vertical TopMetal1 straps,
which are the block's supply pins, and Metal5 straps over the SRAMs that
cross their Metal4 supply stripes and join the TopMetal1 straps. The
specification's limit for static drop is 3 % of the supply per rail, 36 mV
at 1.2 V.

A rail of width w between two straps of its net at pitch P, feeding one row
height h of cells at a current density J, drops J h (R / w) P^2 / 8 along its
length, and each via stack carries J h P. With the kit's Metal1 sheet
resistance of 0.135 ohm the rail is 0.307 ohm/um at w = 0.44 um. The report
of p02 gave 146 mW at the typical corner with an input activity of 0.15, of
which 136 mW in the logic, which is 4.4e-8 A/um2 on average over the 2.58 mm2
outside the macros. The densest spot (131 cells of a repair buffer tree under
active list B, 1.23 mW in 80 by 40 um) reaches 3.2e-7 A/um2. There the rail
term at P = 75.6 um is only 0.3 mV, so the drop is set by the via stacks, each
of which passes about 0.1 mA through Via1 to TopVia1 (20 ohm a cut on
Via1 to Via4 in the kit's technology LEF), and it grows with P.

The estimate in ``make report`` (the router's static analysis, fed every
75.6 um along each TopMetal1 strap) was run at three pitches on the same
floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - TopMetal1 pitch (um)
     - VDD drop
     - VSS drop
     - Setup WNS (ns)
   * - p02
     - 75.6
     - 17.7 mV (1.48 %)
     - 13.2 mV (1.10 %)
     - 0.520
   * - p04
     - 151.2
     - 55.6 mV (4.63 %)
     - 46.7 mV (3.89 %)
     - 0.498
   * - p05
     - 302.4
     - 69.6 mV (5.80 %)
     - 154.0 mV (12.83 %)
     - 0.540

Doubling the pitch from 75.6 um tripled the drop and broke the limit, so the
flow keeps 2.2 um TopMetal1 straps at a 75.6 um pitch, which leaves about
half of the 3 % for the workload's own activity, which may run above 0.15 in
places. The Metal5 straps over the SRAMs are 1.6 um wide at an 18 um pitch,
so that every 39 um tall band of an SRAM's periphery stripes (``VDD!``) and
every array stripe (``VDDARRAY!``, ``VSS!``) is crossed by a strap of its net.

Metal5 straps over the standard-cell rows were tried first and dropped:
Metal5 runs parallel to the rails, and the grid generator's channel repair
then stopped with PDN-0179 wherever a Metal5 strap lay over the rows.

Not checked: the figures rest on an input activity of 0.15, not on the
workload's activity, and on placement before the clock tree, whose buffers
will add current. Sign-off's own drop analysis has not been run.
