Runs g01 to g09: the 133 MHz grade's trials
============================================

The 133 MHz grade (specification, section 133 MHz speed grade) was built
with ``make GRADE=133`` from the RTL of commit b6abde3, in which each SRAM
wrapper's capture registers are clock-gated by ``read_pending`` instead of
held by a multiplexer (R21). Synthesis reads the kit update's Liberty and
technology LEF, withholds the four banned cells and aims at 7.2 ns; every
layout stage reads the update's Liberty, layer RC and extraction rules. The
floorplan is release 1.1's: same core, pins from ``doc/pin_order.rst``, same
macro places. Each trial changed one thing, judged at placement or global
route; g02, g03 and g08 were routed. Figures of the flow are its own timer's
(slow corner, functional mode, the flow's extraction after routing); sign-off
figures come from ``signoff run signoff/kangaroo_bre_133.toml --only
slack,electrical`` on a copy of the trial's layout.

Synthesis: 46,541 standard cells (3,331 buffers, 12,995 registers, 639
latches, 550 clock gates), no banned cell.

g01: first pass
---------------

Placed with scan flops and clock gates, ideal clocks, 5 % derates and
0.25 ns uncertainty (``make report GRADE=133``): setup WNS -0.192 ns, TNS
-0.806 ns, within the 5 % floor of -0.375 ns. The seven worst paths ran from
``u_compositor.blend_first[0]`` into one pixel's ``pixel_reg``: the register
drove 185 fF at 1.16 ns slew through four buffers placed apart. Before the
tree's repair the background clock gate's enable missed by 1.510 ns, the
gate's clock pin being the root of its subtree (R22); the repair after the
tree closed both (+0.036 ns).

Global route: 3 tracks of overflow on 3 gcell edges, setup WNS -0.019 ns.
The fill table's capture registers lay 18 to 388 um from its ``A_DOUT``
pins (median 139 um), the new-edge buffer's up to 279 um. Synthesis had put
a buffer between each fill-table pin and its register, so the pin drove a
long wire to the buffer (R22's 59.5 fF in release 1.1).

g02: capture registers at the SRAM pins
---------------------------------------

Detailed placement now moves each capture register, and any buffer between
it and the pin, to just outside the macro under its ``A_DOUT`` pin before
legalization (471 cells). The fill table's registers then lay 10 to 58 um
from their pins, the new-edge buffer's at most 146 um.

Global route: 1 track over on 1 gcell edge, setup WNS +0.007 ns. Routed with
ROUTE_WITH_OVERFLOW=1: setup +0.068 ns, hold +0.084 ns after repair, no
router violation. Sign-off: setup 0.043 ns, hold 0.051 ns, electrical limits
met. The five worst paths were line buffer reads (0.043 to 0.058 ns); the
span generator's ``read_pointer`` into ``span_image`` had 0.077 ns.

g03: the SRAM clocks' lead
--------------------------

The clock-tree stage now plans each SRAM's lead (``flow/sram_lead.tcl``):
with the tree as built, it reads the macro's read slack and its input
latches' slack and gives the read what brings it to 0.3 ns, within the
0.4 ns budget and the latches' own margin, by clocking the macro from a
buffer of its own on a net higher up its branch. At the placement estimate
after the tree:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read slack (ns)
     - Input slack (ns)
     - Lead from the tree (ns)
     - Lead planned (ns)
   * - Line buffer 0
     - 0.059
     - 2.638
     - 0.053
     - 0.241 more, from ``clknet_5_14_0_clk``
   * - Line buffer 1
     - 0.024
     - 2.558
     - 0.025
     - 0.276 more, from ``clknet_5_14_0_clk``
   * - Fill table
     - 1.112
     - 2.647
     - 0.033
     - none
   * - New-edge buffer
     - 1.189
     - 2.448
     - 0.076
     - none
   * - Active list A
     - 1.303
     - 2.683
     - 0.030
     - none
   * - Active list B
     - 1.374
     - 2.657
     - 0.095
     - none
   * - Image FIFO
     - 1.417
     - 2.582
     - 0.095
     - none

After the tree's repair setup was +0.211 ns; global route +0.185 ns with 1
track over on 1 edge; routed +0.225 ns, hold +0.073 ns after repair, no
router violation. Sign-off: setup 0.205 ns, hold 0.046 ns, electrical limits
met. The line buffer reads went from 0.043 to 0.205 ns.

g04 to g07: the one track of overflow
-------------------------------------

Every routed trial kept one track over on one horizontal gcell edge at
x = 237.6 to 244.8 um, y = 331 to 374 um, in the level table. That column is
a TopMetal1 strap (13.6 + 3 x 75.6 um), whose via stacks reach the rails at
every row and take Metal2 to Metal5 tracks; the nets there are level-table
counters and the roots of its gated clock subtrees. Before the global
route's repair the overflow was 0 (g03) or 1 (g02).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair
     - Setup WNS at global route (ns)
   * - g04
     - one site of padding each side of the level table's 1,919 registers
     - 10 tracks on 11 edges
     - -0.101
   * - g05
     - Metal3 keeps 55 % of its tracks instead of half
     - 1 track on 1 edge
     - +0.188
   * - g06
     - a 50 % density cap in a 7.2 um band under each of the 65 straps
     - 13 tracks on 11 edges
     - +0.155
   * - g07
     - 100 rounds of overflow removal instead of 50 with early end
     - 1 track on 1 edge
     - +0.185

None removed it, g04 and g06 made it worse, and each was taken back. The
detailed router ended it with no violation in g02 and g03. The grade's
detailed routing therefore starts from at most one track of overflow
(ROUTE_OVERFLOW_LIMIT in ``flow/settings.tcl``); the 120 MHz databases keep
a limit of none. This is listed in the README as a weakness.

g08: the grade as committed
---------------------------

Commit 0118285 (settings as in g03, the overflow limit added): the same
layout as g03, figure for figure. Placement gate: placed setup WNS -0.216 ns
against the floor of -0.375 ns. Loops on the routed layout at the slow
corner (``make loops GRADE=133``, capacitance x 1.12): insertion window
1.552 ns, winding counter 1.805 ns. Clock check on the routed layout, slow
corner: insertion delay 1.464 to 1.801 ns, skew 0.338 ns over 12,895 flops,
639 latches and 7 SRAM clock pins; the line buffers lead their capture
registers by 0.204 and 0.199 ns, the other SRAMs by -0.069 (fill table) to
0.130 ns. Every pin equals release 1.1's (``make pin-order-compare
GRADE=133``); no banned instance on the routed layout
(``make check-layout-routed GRADE=133``, whose bad case failed as it must).

g09: extraction as sign-off's
-----------------------------

Commit 459c34f makes the flow's extraction after routing take the
technology LEF's via resistance and each corner's capacitance factor, as the
ECO's does since run e02, so that hold repair after routing sees what
sign-off sees. The layout is g08's up to the global route. Routed: setup
+0.206 ns, hold +0.086 ns after repair (one round), no router violation.
Sign-off's slack check on a copy of the layout: setup 0.205 ns, hold
0.084 ns, electrical limits met, so the flow's timer now reads setup and hold
within 0.002 ns of sign-off's on this layout (in g03 it read hold 0.027 ns
looser). Own checks on the routed layout: every chain shifts
(``make check-scan GRADE=133``), the four-state run passes on the RTL and the
routed netlist (``make check-xprop GRADE=133``), the clock check passes at
every corner, no banned instance. The grade's sign-off and its worst-path
record are in ``runs/g09_closure.rst``.
