Kangaroo-BRE integration notes
==============================

Kangaroo-BRE is delivered as one hard block, ``kangaroo_bre``, implemented
flat. It takes the edge and image streams from the DMA engine on its west
edge, sends pixels to the halftone engine on its east edge, and joins the
register ring on its north edge.

Four databases of the block are handed over. The frozen database is built
at 120 MHz with the kit as installed. The ECO database takes the kit update by
ECO on the frozen one and holds no banned cell. The 133 MHz grade, for a
faster printer, is built from the same RTL on the kit update's views from
synthesis on (see 133 MHz grade). These three have the same outline, pins, pin
order, clock pin and SRAM placement, so you can place the block once and take
any of them. At 120 MHz the ECO database is the one to tape out. The
320-level derivative, for a printer that stacks more fill levels, resolves
320 levels at 120 MHz in an outline of its own (see 320-level derivative).
Revision 1 is the ECO database with read-and-clear counters and a revision
register, made by a functional ECO with spare and revision cells (see
Revision 1).

These notes describe the databases of release 1.5 (commit 451eed8), which
its release run h03 built from a clean clone and signed off at the release
bars (section Databases of release 1.5).
Outline, pins, pin order, SRAM placement and power grid are those of release
1.4. What the chip must do differently is given under Resets and Port
budgets: both reset pins come from a register on their own clock, within an
input budget. Figures that name runs f11 to f15, g09, d09 to d11 or e03 were
measured on the databases of release 1.4 and earlier. They stay as those
releases' record and do not describe the databases of release 1.5, whose
figures name run h03.

The die of the 128-level databases is 2,416.80 by 1,512.00 um, around a core
of 2,407.20 by 1,504.44 um at 1.6:1, frozen with the 256-place span queue (RTL
of commit ab542ce, flow settings of commit aa083a4, run r06) and kept in every
128-level database since. It replaces the outline of the first RTL freeze (2,223.36 by
1,391.04 um), which that change outgrew. The derivation is in "Kangaroo-BRE
specification", section Floorplan and clocking.

The ports, formats, registers and reset behavior are given in "Kangaroo-BRE
interface". This page covers only what you need to place, connect, clock,
power and time the block on the chip.

Databases of release 1.5
------------------------

Run h03 (``runs/h03_release_1_5.rst``) is the release run of release 1.5,
``make release`` from a clean clone of commit 451eed8. Its figures at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Verdict at the release bars
     - Setup and hold slack
     - Clock insertion delay and skew (``make check-clocks``)
     - Power, static drop
   * - Frozen, 120 MHz
     - SIGNOFF PASS
     - 0.785 ns, 0.088 ns
     - 1.716 to 2.001 ns, 0.285 ns
     - 51.3 mW, 0.07 %
   * - ECO, 120 MHz
     - SIGNOFF PASS
     - 0.361 ns, 0.048 ns
     - 1.779 to 2.092 ns, 0.312 ns
     - 52.2 mW, 0.07 %
   * - 133 MHz grade
     - SIGNOFF PASS
     - 0.176 ns, 0.083 ns
     - 1.505 to 1.990 ns, skew 0.485 ns
     - 57.8 mW, 0.09 %
   * - 320-level derivative
     - SIGNOFF PASS
     - 0.140 ns, 0.080 ns
     - 1.740 to 2.120 ns, 0.380 ns
     - 59.9 mW, 0.09 %
   * - Revision 1
     - SIGNOFF PASS
     - 0.365 ns, 0.048 ns
     - 1.780 to 2.097 ns, 0.318 ns
     - 52.2 mW, 0.07 %

The kit update's ECO changed 1,387 cells of the frozen layout's 60,301 (924
added, 458 removed, 5 resized), and revision 1 adds 260 patch cells and
1,066 spare and tie cells in 82 groups. ``make handoff`` built the five sets
of views from these databases and ``check_handoff`` passed on each
(``build/handoff``). The reset pins are timed to the handshakes in each
set's functional SDC with the budgets of section Port budgets.

Changes from release 1.1
------------------------

Release 1.1 is commit 521d9b2. You can place release 1.2 where you placed
release 1.1 and keep its wiring. The outline, the 323 signal pins with their
order, layers and shapes, the clock pin, the supply straps and the places and
orientations of the seven SRAMs are those of release 1.1, which kept release
1.0's. In run f11 ``make pin-order-compare`` found all 323 pins of the
rebuilt frozen layout equal to release 1.0's in edge, order, layer and place,
and the pin shapes of all three abstracts, supply straps included, are those
of release 1.1's abstracts (run f10).

The function is unchanged. Each SRAM wrapper now clocks its capture registers
through a clock gate enabled by ``read_pending`` instead of holding them with a
multiplexer (commit b6abde3), which takes about 0.17 ns off every SRAM read
and lets the 133 MHz grade close. The ports, formats, registers and line
times are those of release 1.1.

The netlist shrank with the change, so the views differ from release 1.1's in
the following figures. The sections below give the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run f09)
     - Release 1.2 (run f11)
   * - Standard cells at synthesis
     - 47,239
     - 44,960
   * - Standard cells in the layout, frozen and ECO
     - 60,333 and 60,696
     - 58,603 and 59,213
   * - Scan flops
     - 12,995
     - 12,995
   * - ECO changes against a budget of 8 %
     - 1,079 of 4,826 (718 added, 355 removed, 6 resized)
     - 1,669 of 4,688 (1,108 added, 498 removed, 63 resized)
   * - Nets in each SPEF, frozen and ECO
     - 60,936 and 61,299
     - 59,203 and 59,827
   * - ``clk`` insertion delay, slow corner, frozen
     - 1.382 to 1.574 ns, with 2 ohm vias
     - 1.635 to 2.129 ns
   * - ``clk`` insertion delay, slow corner, ECO
     - 1.432 to 1.633 ns, with 2 ohm vias
     - 1.692 to 2.245 ns
   * - Median clock-to-output of the ``func`` models, slow corner, frozen
       and ECO
     - 2.004 and 2.066 ns
     - 2.287 and 2.370 ns
   * - ``clk`` minimum period of the ``func`` models, slow corner, frozen
       and ECO
     - 7.676 and 7.893 ns
     - 7.710 and 7.974 ns
   * - Power with the workload's activity, frozen and ECO
     - 52.93 and 53.77 mW
     - 51.65 and 52.51 mW

The clock tree is longer, so balance the chip's tree to the new Liberty
models. The 120 MHz databases now route the clock nets between tree cells on
Metal4 and Metal5, the layers that the tree is balanced on, and every
extraction of a routed database takes the technology LEF's via resistance of
20 ohm a cut. Release 1.1's clock figures came from an extraction with 2 ohm
vias, so the difference between the two columns is not the change of the
tree alone. The kit-update ECO now extracts as sign-off does and repairs hold
to a margin of 0.04 ns (run e02).

The abstracts differ from release 1.1's in their obstructions and in the
antenna figures of 113 signal pins in each 120 MHz set, so run the chip's
antenna check with the new abstract. Each SPEF of the 120 MHz sets has one
net without parasitics fewer (see Parasitics).

Release 1.1 changed the function from release 1.0 (commit d3fc02d) at commit
adc214a. A record passes the new-edge buffer while the buffer holds none of
its band, and the compositor completes a background span as late as a fetched
one. The start-up lines of a band take at most 640 cycles like the lines
after them, and line 0 of a band on an idle renderer at most R + 535 cycles
for R records. "Kangaroo-BRE specification", section Start-up lines, gives
these bounds and their exceptions, and "Kangaroo-BRE interface", section
Shared resources, gives the outcome of the record pass at the new-edge
buffer. In release 1.0 the worst start-up line took 1,044 cycles (run f08).

Since commit 1b792c2 the floorplan places every pin from release 1.0's pin
order table (see Pin order), so a change of the netlist no longer moves a
pin. Since commit 7c32279 every hand-off budget is resolved from the derated
arrival of the signed-off constraints' reference register, and the hand-off
check fails if any port path reads a looser slack than signed off (see
Constraints). Release 1.0's constraints took the mean arrival without the
derates and read up to 0.105 ns looser than the signed-off ones on the inputs
at the slow corner (run f06).

Pins
----

The pins sit only where no SRAM is flush with the edge, on Metal3 on the west
and east edges and on Metal4 on the north and south edges. Groups follow the
interface's port groups. Each bus keeps its bits in index order, with bit 0 at
the south end of a west or east bus and at the west end of a north bus, and
pins are at least 3 um apart. The stretches below are those of the routed
layout of run r06, which every database of run f11 keeps, in um from the
die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 20 10 15

   * - Edge
     - Group
     - Pins
     - Stretch (um)
     - Clock
     - Neighbor
   * - West
     - ``edge_tvalid``, ``edge_tready``, ``edge_tdata[63:0]``,
       ``edge_tuser``, ``edge_tlast``
     - 68
     - y 952.56 to 1,177.68
     - ``clk``
     - DMA engine
   * - West
     - ``img_tvalid``, ``img_tready``, ``img_tdata[63:0]``, ``img_tlast``
     - 67
     - y 129.36 to 347.76, and ``img_tlast`` at 619.92
     - ``clk``
     - DMA engine
   * - East
     - ``pix_tvalid``, ``pix_tready``, ``pix_tdata[63:0]``, ``pix_tuser``,
       ``pix_tlast``
     - 68
     - y 203.28 to 428.40
     - ``clk``
     - Halftone engine
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (48), ``ring_out_*`` (48)
     - 98
     - x 1,742.40 to 2,068.32
     - ``ring_clk``
     - Register ring
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - 22
     - x 1,090.56 to 1,325.76
     -
     - Clock, reset and test
   * - Total
     -
     - 323
     -
     -
     -

``clk`` sits at x 1,208.64 um, the middle of the south edge. In run r06 the
other pins were placed by wire length within their stretch. The floorplan now
places every pin at its place in the pin order table below, so a netlist
change leaves the pins where they are.

Signals and pins use Metal1 to Metal5 only. The block's supply straps use
TopMetal1, and TopMetal2 over the block is left to the chip's power grid. Do
not route chip signals over the block.

Pin order
~~~~~~~~~

The table below gives every signal pin of the frozen database in order along
its edge. West and east pins are counted from the south, and north and south
pins from the west. Positions are the centers of the pin shapes, in um from
the die's south-west corner. ``make pin-order`` wrote the table from the
routed DEF of release 1.0 (run f06). The floorplan reads it and places every
pin there, and ``make handoff`` puts the table of each database into its set
of views. In run f11 the table of each of the three sets is the same as this
one except for its first line, which names the command that wrote it. The
hand-off check compares the tables of the frozen set and the 133 MHz grade
with this one but not the ECO set's, so compare that one again after a new
ECO. The supply pins are the TopMetal1 straps given under Power.

.. include:: pin_order.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Insertion delay limit inside the block
   * - ``clk``
     - South, middle
     - 120 MHz (8.333 ns), or 133 MHz (7.5 ns) in the 133 MHz grade
     - At most 2.7 ns to every flop, latch and SRAM clock pin, with 0.6 ns
       skew
   * - ``ring_clk``
     - North
     - 25 MHz (40 ns), asynchronous to ``clk``
     - At most 2.7 ns

The insertion delay is capped so that the chip's clock tree can balance the
block with its neighbors. The delays below were measured on extracted wires,
with the technology LEF's via resistance, to every flop, latch and SRAM clock
pin, on the layouts of run f11, with ``make check-clocks CLOCK_STAGE=final``
on the frozen one and ``make check-clocks-eco`` on the ECO one. The 133 MHz
grade's are given under 133 MHz grade.

.. list-table::
   :header-rows: 1

   * - Corner
     - Database
     - ``clk`` insertion delay (ns)
     - ``clk`` skew (ns)
     - ``ring_clk`` insertion delay (ns)
   * - Slow
     - Frozen
     - 1.635 to 2.129
     - 0.494
     - 0.477 to 0.485
   * -
     - ECO
     - 1.692 to 2.245
     - 0.553
     - 0.487 to 0.496
   * - Typical
     - Frozen
     - 1.052 to 1.411
     - 0.360
     - 0.303 to 0.308
   * -
     - ECO
     - 1.090 to 1.487
     - 0.397
     - 0.309 to 0.315
   * - Fast
     - Frozen
     - 0.719 to 0.998
     - 0.279
     - 0.202 to 0.208
   * -
     - ECO
     - 0.743 to 1.050
     - 0.307
     - 0.206 to 0.212

The ECO keeps the frozen clock tree. Its delays are longer because the kit
update raises the wire capacitance, which adds up to 0.116 ns at the slow
corner. Sign-off gives a mean arrival of 1.731 ns on ``clk`` at the slow
corner and a skew of 0.486 ns over its registers on the frozen database, and
1.796 ns and 0.544 ns on the ECO database. The latest arrival, 2.245 ns
after the ECO, stays 0.455 ns under the cap, and the ECO database's skew of
0.553 ns in the table comes within 0.047 ns of its limit. Each database's
Liberty model carries its own delay, given under Hand-off views. Balance the
chip tree to the delay in the Liberty model, not to the cap.

In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low. Drive each from a register on its own clock, as you drive the stream
inputs: ``rst_n`` must settle within 1.2 ns of the rising edge of ``clk``
(1.08 ns in the 133 MHz grade) and ``ring_rst_n`` within 18 ns of the rising
edge of ``ring_clk``, counted as under Port budgets. A reset pin asserts its
domain's reset at once, and it closes that domain's handshakes
(``edge_tready``, ``img_tready`` and ``pix_tvalid``, or ``ring_out_valid``)
through one gate each, so those ports change only in step with the clock and
meet their output budgets. The reset is released inside the block through a
two-stage synchronizer on the second rising edge of the clock after the pin
rises, and the clock must run for the release. Any low pulse on a reset pin
resets its domain, so drive both pins free of glitches.

You may reset either domain alone while the other runs. The outcome of each
case, and that no port accepts a transfer while the logic behind it is in
reset, are given in "Kangaroo-BRE interface", section Resets.

With ``test_mode`` at 1 the reset pins go straight to the registers, past the
synchronizers. Keep both reset pins high while you shift the scan chains, or
the chains are cleared.

Port budgets
------------

Every budget is at the slow corner and counts from the mean clock arrival at
the block's registers. An input budget is the time after the clock edge by
which the neighbor must present data at the pin. An output budget is the time
that the block leaves to the neighbor after its output is valid. The
functional port budgets also hold in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 22 20

   * - Ports
     - Input
     - Output
     - Against
     - Left inside
   * - ``edge_*``
     - 3.3 ns
     - 4.2 ns (``edge_tready``)
     - ``clk``
     - 4.78 ns in, 3.88 ns out
   * - ``img_*``
     - 3.7 ns
     - 4.2 ns (``img_tready``)
     - ``clk``
     - 4.38 ns in, 3.88 ns out
   * - ``pix_*``
     - 3.7 ns (``pix_tready``)
     - 4.2 ns
     - ``clk``
     - 4.38 ns in, 3.88 ns out
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns
     - 18 ns
     - ``ring_clk``
     - 21.75 ns each way
   * - ``rst_n``
     - 1.2 ns
     -
     - ``clk``
     - 2.68 ns to the three stream handshakes
   * - ``ring_rst_n``
     - 18 ns
     -
     - ``ring_clk``
     - 3.75 ns to ``ring_out_valid``
   * - ``scan_in``, ``scan_out``, in scan shift
     - 10 ns
     - 10 ns
     - ``clk`` for chains 0 to 7, ``ring_clk`` for chain 8
     - 29.75 ns each way

The time left inside is the period less the budget and the 0.25 ns setup
uncertainty. The minimum delay on every port is 0 ns against the same
arrival. ``pix_tdata``, ``pix_tuser``, ``pix_tlast`` and the ``ring_out_*``
ports other than ``ring_out_valid`` come straight from registers.
``edge_tready``, ``img_tready``, ``pix_tvalid`` and ``ring_out_valid`` leave a
register through one gate with their reset pin, and ``img_tready`` also with
the core's released reset. Every port that switches has one buffer next to
its pin. In run f11 sign-off's timing check passed on both 120 MHz databases
in both modes at every corner, on extracted wires and with these budgets in
the constraints. The setup slack was 0.726 ns on the frozen database and
0.444 ns on the ECO database, and the hold slack 0.104 and 0.043 ns.

The budgets assume that every input is driven by an ``sg13g2_buf_2`` and that
every output carries 20 fF, which stand for the neighbors' drivers and
wiring. If a neighbor drives more weakly or loads a pin more, the block's
timing views no longer cover that pin.

``scan_en`` and ``test_mode`` have no budget in functional mode, where they
are held at 0.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide, which
run the full height of the core. VDD has 32 straps with centers at
x = 56.2 + 75.6 k um (k = 0 to 31), and VSS has 32 at x = 18.4 + 75.6 k um
(k = 0 to 31), in die coordinates (run r06, the same in every abstract of
run f11). One further VSS piece of TopMetal1, 130 um long at x 820.2 um,
lies in the channel between the new-edge buffer and active list A and comes
from the SRAM grid. The SRAMs' array supply joins the core supply inside the
block. The block uses Metal1 rails, and Metal5 straps over the SRAMs only,
below the TopMetal1 straps, and leaves TopMetal2 free.

Feed the block where the chip's TopMetal2 straps cross its TopMetal1 straps,
with a via stack at every crossing. The block's drop estimate feeds each
TopMetal1 strap every 75.6 um along its length, from 20 um above the die's
south edge, which stands for chip TopMetal2 straps of each net at a pitch of
75.6 um. Sign-off's drop analysis uses the same points, which
``make power-sources`` writes from the routed layout to
``signoff/kangaroo_bre_power.toml`` (640 on VDD, 642 on VSS). A sparser
chip grid leaves a larger drop inside the block than the figures below show.

The block's limit is a static IR drop of 3 % per rail, measured from its
TopMetal1 pins at the typical corner. In a hierarchy the drops of the levels
add, so the chip-level limit is shared out between the levels. The 3 % is the
block's own share, and the drop of the chip's grid up to the feed points must
fit in what the chip keeps for itself.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner, input activity 0.15
     - Estimate
     - Run
   * - Static drop, VDD
     - 11.8 mV (0.98 %)
     - r06
   * - Static drop, VSS
     - 8.6 mV (0.72 %)
     - r06

These are estimates of the router's static analysis on the placed layout, and
the SRAMs' share comes from their Liberty models alone. The estimate was not
made again on the layouts of run f11. With the workload's activity on the
routed layouts, sign-off gives the figures below, which are far lower because
the clock gates hold most registers still. The power is at the typical
corner and 120 MHz. The 133 MHz grade's figures are given under 133 MHz
grade.

.. list-table::
   :header-rows: 1

   * - Sign-off, workload activity (run f11)
     - Frozen
     - ECO
   * - Power
     - 51.65 mW
     - 52.51 mW
   * - Static drop, VDD
     - 0.841 mV (0.070 %)
     - 0.873 mV (0.073 %)
   * - Static drop, VSS
     - 0.999 mV (0.083 %)
     - 1.043 mV (0.087 %)

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 during shift. Also the test enable of every clock gate, so every
       gated clock runs during shift.
   * - ``test_mode``
     - 1 during test. Passes both reset pins straight to the registers.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chains 0 to 7, clocked by ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - Chain 8, clocked by ``ring_clk``

Scan is full and no chain crosses a clock domain. Shift runs with both clocks
at 25 MHz, ``scan_en`` and ``test_mode`` at 1, and both reset pins high. The
chains are stitched in the layout, so the RTL ties ``scan_out`` low, and only
the netlists of the layout carry the chains. Chains 0 to 7 hold 1,611 or
1,612 flops each and chain 8 holds 100, 12,995 flops in all, in the 133 MHz
grade (run g09) as in release 1.1 (run f09). The chain lengths move with the
netlist. ``make check-scan`` shifts a pattern through all nine chains of the
routed netlist. It passed on the grade's routed netlist (run g09), and run
f11 records no shift of the 120 MHz netlists.

Hand-off views
--------------

``make handoff`` builds the views of the 120 MHz databases, the frozen one
into ``build/handoff/frozen`` and the ECO one into ``build/handoff/eco``, and
reads each set back. ``make handoff-frozen`` and ``make handoff-eco`` build
one set. The same target builds the views of the 133 MHz grade and of the
320-level derivative, which are described in their own sections. The ECO database keeps the frozen one's
outline, pins and SRAM placement, so the two sets are interchangeable on the
chip. At 120 MHz the ECO database is the one to tape out, because only it is
free of the cells that the kit update bans. The sets differ in their
database and in the kit views that time and extract it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 24 20

   * - Set
     - Database
     - Cell Liberty
     - Extraction rules
     - Views
   * - Frozen
     - Run f11, kit as installed
     - The kit's
     - The kit's ``IHP_rcx_patterns.rules``
     - Built in run f11
   * - ECO
     - Run f11, kit update taken by ECO
     - The kit update's, with every banned cell marked ``dont_use``
     - The kit update's, with 1.12 times the capacitance on Metal1 to Metal5
     - Built in run f11

Both sets take the kit's SRAM Liberty. The figures below are read from the
views that ``make handoff`` built from the databases of run f11, unless they
name another run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``kangaroo_bre.gds``
     - Merged layout with the kit's cells and SRAMs
   * - ``kangaroo_bre.lef``
     - Abstract: outline, signal and supply pins, and the block's own wiring
       as merged obstructions on Metal1 to TopMetal1
   * - ``kangaroo_bre.v``
     - Netlist without supply pins, for timing and simulation
   * - ``kangaroo_bre_power.v``
     - Netlist with the ``VDD`` and ``VSS`` ports and every cell's supply
       pins, for LVS and power checks
   * - ``kangaroo_bre_MODE_CORNER.lib``
     - Timing model of mode ``func`` or ``shift`` at corner ``slow``,
       ``typ`` or ``fast``
   * - ``kangaroo_bre_CORNER.spef``
     - Parasitics of every routed net
   * - ``kangaroo_bre_MODE_CORNER.sdc``
     - Constraints of the mode, with the port budgets resolved at the corner
   * - ``pin_order.rst``
     - Pin order table

Both netlists leave out the fill cells, which hold no devices. In both sets
the corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (SRAMs ``fast_1p32V_m55C``). The two abstracts have the
same size and pin shapes. They differ in the obstructions and in the antenna
figures of ``pix_tready`` and ``test_mode``, whose nets the ECO changed.

Each timing model and each SDC is written in a session of its own, which
loads only its corner's Liberty and reads only its corner's SPEF. With
several corners loaded, the fast model would carry the slow corner's
clock-to-output and hide hold misses at the chip level.

Parasitics
~~~~~~~~~~

The kit holds two sets of extraction rules: ``IHP_rcx_patterns.rules``, which
its own flow uses, and minimum, nominal and maximum rules generated with open
tools. Sign-off extracts with ``IHP_rcx_patterns.rules`` and times the slow
and fast corners at 1.12 and 0.88 times the extracted capacitance. The
hand-off does the same, with a copy of the rules whose capacitance
``scripts/rc_rules.py`` scales by the corner's factor, so each corner's SPEF
comes from an extraction of its own. For the ECO set the kit update's rules,
with 1.12 times the capacitance on Metal1 to Metal5, are scaled alike, so its
slow SPEF carries 1.12 times 1.12 the kit's nominal capacitance on those
layers. The open-tool rules gave about three times the wire capacitance of
the kit flow's rules on this layout (0.31 against 0.10 pF on one 560 um net
of run f06), and are not used.

Sign-off's extraction gives 558.1 pF of wire capacitance at the typical
corner on the frozen database and 627.1 pF on the ECO database (run
f11). The router's extraction gave
3 % more capacitance in total than sign-off's on the same rules at the
typical corner on the databases of release 1.1 (537.0 against 520.7 pF
frozen, run f09), and this was not measured again in run f11. In the frozen
and ECO sets 13 nets have no wires and no parasitics, and each reaches only
an unused SRAM output.

Constraints
~~~~~~~~~~~

The committed constraints place each port budget at the clock arrival of one
register through a procedure of the sign-off command, which picks the register
nearest the mean arrival at every corner as a reference pin. The hand-off
constraints carry the budgets as plain numbers instead, so that you can read
them without that procedure. Each is written from a session with the routed
database, its corner's Liberty and SPEF, and propagated clocks. Every delay
takes the reference register's arrival as the signed-off timing does, through
the 5 % derates, and is rounded to 0.1 ps on the tighter side.

.. list-table::
   :header-rows: 1

   * - Delay
     - Arrival of the reference register
     - Resolved delay
   * - Input, ``-max`` (setup)
     - Late
     - Budget plus the arrival
   * - Input, ``-min`` (hold)
     - Early
     - Budget plus the arrival
   * - Output, ``-max`` (setup)
     - Early
     - Budget less the arrival
   * - Output, ``-min`` (hold)
     - Late
     - Budget less the arrival

The figures in this section come from ``make handoff`` on the databases of run
f11. For example, ``pix_tvalid`` in the frozen set's ``func`` constraints at
the slow corner has an output delay of 2.5834 ns (4.2 less 1.6167) and a
minimum of -1.8490 ns, and 2.5191 ns and -1.9146 ns in the ECO set's. Each
file names its reference registers and their arrivals in its first lines. The
arrivals are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Arrival, early to late (ns)
     - Set
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - Frozen
     - 1.6167 to 1.8490
     - 1.0440 to 1.1991
     - 0.7128 to 0.8262
   * -
     - ECO
     - 1.6810 to 1.9145
     - 1.0860 to 1.2418
     - 0.7429 to 0.8511
   * - ``ring_clk``
     - Frozen
     - 0.4399 to 0.5045
     - 0.2775 to 0.3210
     - 0.1860 to 0.2164
   * -
     - ECO
     - 0.4497 to 0.5153
     - 0.2833 to 0.3275
     - 0.1891 to 0.2201

A maximum delay that ignores clock latency also ignores the reference pin,
but not an arrival that a resolved output delay holds. Each path of such a
bound into an output therefore gets a ``set_max_delay`` of its own, less
that arrival. Here this is the path from ``rst_n`` into ``img_tready``
through a register's reset in scan shift, bounded at 6.7163 ns in the frozen
set's slow constraints (8.333 less 1.6167) and at 6.6520 ns in the ECO set's.

``make handoff`` times every port path under both constraint sets, and its
check fails if a hand-off slack is looser than the signed-off one (see Check
of the views). The table gives the hand-off slack less the signed-off slack,
smallest to largest over the paths of both modes, as the check writes it to
``build/handoff/SET/ports/comparison.txt``. A difference of -0.0000 ns is
tighter by less than 0.00005 ns.

.. list-table::
   :header-rows: 1

   * - Port paths
     - Set
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - Inputs, setup
     - Frozen
     - -0.0001 to 0.0000
     - -0.0001 to 0.0000
     - -0.0001 to 0.0000
   * -
     - ECO
     - -0.0001 to 0.0000
     - -0.0001 to 0.0000
     - -0.0001 to 0.0000
   * - Inputs, hold
     - Frozen
     - -0.0001 to -0.0000
     - -0.0001 to -0.0000
     - -0.0001 to -0.0001
   * -
     - ECO
     - -0.0001 to -0.0000
     - -0.0001 to -0.0000
     - -0.0001 to -0.0000
   * - Outputs, setup
     - Frozen
     - -0.0885 to -0.0001
     - -0.0436 to -0.0001
     - -0.0305 to -0.0001
   * -
     - ECO
     - -0.0657 to -0.0001
     - -0.0634 to -0.0001
     - -0.0439 to -0.0001
   * - Outputs, hold
     - Frozen
     - -0.0884 to -0.0332
     - -0.0436 to -0.0220
     - -0.0305 to -0.0147
   * -
     - ECO
     - -0.0657 to -0.0339
     - -0.0635 to -0.0224
     - -0.0439 to -0.0150

Inputs read the signed-off slack to within the rounding. The paths from
``rst_n`` and ``ring_rst_n`` into registers, which have no input delay, read
it exactly. Outputs read tighter, because the signed-off timing credits the
clock path that the launching register shares with the reference register
(clock reconvergence pessimism), which a plain number cannot carry. Only the
reset path into ``img_tready``, which has no launching register, comes within
0.0001 ns.

Timing models
~~~~~~~~~~~~~

Each model is one cell, ``kangaroo_bre``, with every port of the netlist. Its
clock-to-output arcs and clock tree paths include the block's clock tree,
and each arc has an early and a late timing group (the early one carries an
``sdf_cond``). The models are written from the hand-off constraints without
their ``set_driving_cell`` lines, so that no input driver is counted into an
arc, and your own drivers take its place. The setup, hold and period checks
include the block's 5 % derates, and the clock-to-output arcs and clock tree
paths do not, so you derate them as you derate other cells. In ``func``
models, ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 and have no
arcs, so take the ``shift`` models for scan shift. Exceptions given with
``-to`` or ``-through`` are left out of the models, which can make them
tighter than the block's own timing. Here these are the bounds between
``clk`` and ``ring_clk``.

The figures below are read from the ``func`` models of both sets (run f11)
at zero input slew, each the larger of its rise and fall values, with the
late clock-to-output at a 20 fF load.

.. list-table::
   :header-rows: 1

   * - ``func`` model
     - Set
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` clock tree path, early to late
     - Frozen
     - 1.474 to 2.004
     - 0.948 to 1.339
     - 0.652 to 0.954
   * -
     - ECO
     - 1.527 to 2.115
     - 0.982 to 1.409
     - 0.674 to 1.005
   * - ``clk`` minimum period
     - Frozen
     - 7.710
     - 4.911
     - 3.331
   * -
     - ECO
     - 7.974
     - 5.059
     - 3.412
   * - ``clk`` to ``pix_tvalid``
     - Frozen
     - 2.972
     - 1.933
     - 1.331
   * -
     - ECO
     - 3.106
     - 2.018
     - 1.388
   * - ``clk`` to ``edge_tready``
     - Frozen
     - 2.481
     - 1.579
     - 1.072
   * -
     - ECO
     - 2.565
     - 1.632
     - 1.104
   * - ``ring_clk`` to ``ring_out_valid``
     - Frozen
     - 0.888
     - 0.560
     - 0.380
   * -
     - ECO
     - 0.898
     - 0.566
     - 0.383
   * - ``edge_tvalid`` setup, hold
     - Frozen
     - 0.915, 1.000
     - 0.530, 0.671
     - 0.312, 0.487
   * -
     - ECO
     - 0.930, 1.051
     - 0.536, 0.705
     - 0.312, 0.510
   * - ``pix_tready`` setup, hold
     - Frozen
     - 0.775, 0.733
     - 0.387, 0.575
     - 0.182, 0.468
   * -
     - ECO
     - 0.547, 0.990
     - 0.234, 0.742
     - 0.070, 0.587
   * - ``ring_in_valid`` setup, hold
     - Frozen
     - 3.032, -0.154
     - 1.825, -0.083
     - 1.137, -0.038
   * -
     - ECO
     - 3.095, -0.160
     - 1.868, -0.086
     - 1.165, -0.040

At the slow corner the ECO set's arcs and checks at the ports differ from the
frozen set's by up to 0.257 ns (``pix_tready`` hold, while its setup is
0.228 ns shorter), and its ``clk`` minimum period is 0.264 ns longer, so time
the chip with the set of the database that you place.

The hold times at the ``clk`` inputs are positive because the clock reaches
the registers later than the data does. The input budgets' minimum of 0 ns
after the reference register's early arrival covers them at every corner in
every set.

Check of the views
~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/check_handoff.py`` on each set. It
compares the pins and directions of the abstract, of every model and of the
pin order table with the netlist's ports and the layout's pins, and the
abstract's size with the die. It parses every model, requires each one's
nominal voltage to be its corner's and the clock-to-output to fall from slow
to fast. Each SPEF must hold every netlist net that joins two pins or more,
and no other net. It reads the GDS's top cell and outline, and refuses an SDC
that still sources a file or names a reference pin. It compares the setup and
hold slack of every port path, by port and other end, under the hand-off
constraints with that under the signed-off ones, and fails on any that is
looser by more than 0.000001 ns, the rounding of the slack files. The
signed-off slack is written by the session that writes the hand-off SDC, and
the hand-off slack by a session of its own that reads the written file
(``build/handoff/SET/ports``). For the frozen set and the 133 MHz grade it
also requires the committed pin order table to equal the built one. ``make
handoff-check-bad`` damages a copy of the frozen views, among them the
``func`` fast constraints with the ``-max`` input delay of ``edge_tvalid`` set
to 0, which it times again, and the check must fail on each damage. In run f11
the check passed on all three sets of views. In run f12, the release run,
the views were built again and the check passed on all three sets, and
``make handoff-check-bad`` failed on each of its six damaged frozen views.

The check also requires every SDC to carry the values of its set's speed
grade from ``constraints/kangaroo_bre_grade.sdc``. In the ``func`` mode the
``clk`` period must be the grade's. In both modes the budget of every
``edge_*``, ``img_*`` and ``pix_*`` port, read back as its resolved ``-max``
delay less the arrival in the file's first lines, must be the grade's to
within 0.2 ps, and every ignored-latency bound must be the grade's period, or
the period less the arrival for a bound into an output. The port comparison
alone cannot catch constraints written at the wrong grade, because the
signed-off slack is timed in the same session from the same committed
constraints. ``make handoff-check-bad`` therefore also puts the frozen set's
``func`` slow constraints, written at 120 MHz, into a copy of the 133 MHz
grade's views, and the check must fail on that file alone. In run f11 every
SDC of the three sets carried its grade's period, budgets and bounds. In run
f12 the check failed on the damaged copy of the grade's views, as it must.
In run f14, the release run of release 1.3, the check passed on all four
sets, the derivative's among them (see Views of the derivative), and failed
on each damaged copy.

133 MHz grade
-------------

The 133 MHz grade is a database of its own, built from the same RTL as the 120
MHz databases of release 1.2 and signed off with ``clk`` at 7.5 ns under the
configuration ``kangaroo_bre_133``. It is laid out on the kit update's views
from synthesis on, so it holds no banned cell and takes no ECO. It keeps
release 1.1's outline, pins, pin order, clock pin and SRAM places, so you can
place it in the spot of the 120 MHz databases and keep the wiring. The
insertion-delay limits, the resets, the power feeds and the scan chains are as
described above for the 120 MHz databases.

Budgets
~~~~~~~

The port budgets keep the 120 MHz grade's share of the cycle (39.6 %, 44.4 %
and 50.4 %). They count from the clock arrival at the block's registers at
the slow corner, as described under Port budgets, with the same minimum of
0 ns, input drivers and output loads.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 22 20

   * - Ports
     - Input
     - Output
     - Against
     - Left inside
   * - ``edge_*``
     - 2.97 ns
     - 3.78 ns (``edge_tready``)
     - ``clk``
     - 4.28 ns in, 3.47 ns out
   * - ``img_*``
     - 3.33 ns
     - 3.78 ns (``img_tready``)
     - ``clk``
     - 3.92 ns in, 3.47 ns out
   * - ``pix_*``
     - 3.33 ns (``pix_tready``)
     - 3.78 ns
     - ``clk``
     - 3.92 ns in, 3.47 ns out
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns
     - 18 ns
     - ``ring_clk``
     - 21.75 ns each way
   * - ``rst_n``
     - 1.08 ns
     -
     - ``clk``
     - 2.39 ns to the three stream handshakes
   * - ``scan_in``, ``scan_out``, in scan shift
     - 10 ns
     - 10 ns
     - ``clk`` for chains 0 to 7, ``ring_clk`` for chain 8
     - 29.75 ns each way

``ring_clk`` and both clocks in scan shift stay at 40 ns. Every path between
``clk`` and ``ring_clk`` is held to 7.5 ns instead of 8.333 ns.

Sign-off
~~~~~~~~

Run f11 signed off the grade's routed layout (run g09). The setup slack is
0.205 ns in ``func`` at the slow corner, set by the read of line buffer 1
(line buffer 0 keeps 0.218 ns), and the hold slack is 0.084 ns at the fast
corner. Every check of the layout, the netlists, the constraints,
equivalence, power and IR drop passed.

At release 1.2 the verdict of the grade was SIGNOFF OPEN (run f11) and, at
the release bars, FAIL (run f12), because two runs of the testbench,
``test=core_reset,ring_reset`` and ``test=reset_sweep``, missed at 7.5 ns
through a race of the simulation: the testbench read ``edge_tready`` in the
same time step as its reset fell, before the reset had acted. The misses came
from the testbench and do not bear on the layout or its views. Release 1.2.1
mends the testbench (review case R23, ``runs/b01_bench_race.rst``), and run
f13 signed off the same layout at the release bars with SIGNOFF PASS, every
run of the testbench passing on the RTL and both netlists at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (run f11)
     - 133 MHz grade
   * - Setup slack, slow corner, hold slack, fast corner
     - 0.205 ns, 0.084 ns
   * - Standard cells at synthesis, and in the layout without fill
     - 46,541 and 60,056
   * - Nets in each SPEF
     - 60,669
   * - Power with the workload's activity, typical corner, 133 MHz
     - 58.22 mW
   * - Static drop, VDD, workload activity
     - 1.03 mV (0.086 %)
   * - Static drop, VSS, workload activity
     - 1.02 mV (0.085 %)
   * - Wire capacitance, sign-off's extraction, typical corner
     - 601.2 pF
   * - Median clock-to-output of the ``func`` models, slow corner
     - 2.217 ns
   * - ``clk`` minimum period of the ``func`` models, slow corner
     - 7.294 ns

The drop is fed at the same points as the 120 MHz databases' (see Power).

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

The grade has a clock tree of its own. In run f11 ``make check-clocks
GRADE=133 CLOCK_STAGE=final`` measured it on the routed layout of run g09,
with the technology LEF's via resistance, to every flop, latch and SRAM clock
pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay (ns)
     - ``clk`` skew (ns)
     - ``ring_clk`` insertion delay (ns)
   * - Slow
     - 1.591 to 1.997
     - 0.406
     - 0.491 to 0.496
   * - Typical
     - 1.027 to 1.327
     - 0.301
     - 0.311 to 0.315
   * - Fast
     - 0.705 to 0.933
     - 0.228
     - 0.208 to 0.212

The tree clocks the two line buffers early, so that their reads keep margin
at 7.5 ns ("Kangaroo-BRE specification", section 133 MHz speed grade). At the
slow corner their clock pins lead their capture registers by 0.193 and
0.189 ns on the routed layout, and the other SRAMs by -0.134 ns (fill table)
to 0.129 ns, all within the 0.4 ns that the timing budget allows. Every SRAM
clock pin arrives within the range above (1.621 to 1.892 ns at the slow
corner), so the early clocks need nothing from the chip's tree. Sign-off
gives a mean arrival of 1.697 ns on ``clk`` at the slow corner and a skew of
0.332 ns over its registers.

Views
~~~~~

``make handoff`` builds the grade's views into
``build/handoff/kangaroo_bre_133`` after the frozen and ECO sets, and ``make
handoff-kangaroo_bre_133`` builds that set alone. Either runs a make of the
grade (``GRADE=133``), which first brings the grade's routed database in
``build/flow_133`` and its GDS up to date. The set holds the files listed
under Hand-off views, written in the same way, with each timing model and
SDC from a session of its own corner, and the check reads it back as it
reads the other sets. The table gives what differs between the sets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Frozen and ECO sets
     - 133 MHz grade
   * - Database
     - ``build/flow/final.odb``, and the kit update taken on it by ECO in
       ``build/eco/final.odb``
     - ``build/flow_133/final.odb``, laid out on the kit update's views
   * - Cell Liberty
     - The kit's, and the kit update's for the ECO set
     - The kit update's in ``build/kit_eco``, which the grade's flow reads
   * - Extraction rules
     - The kit's, and the kit update's for the ECO set
     - The kit update's, with 1.12 times the capacitance on Metal1 to Metal5,
       scaled for each corner as in the ECO set
   * - ``clk`` period in the SDC and the models
     - 8.333 ns
     - 7.5 ns
   * - ``clk`` port budgets
     - 3.3, 3.7 and 4.2 ns
     - 2.97, 3.33 and 3.78 ns
   * - Clock nets between tree cells
     - Metal4 and Metal5
     - Any signal layer, as the router chose
   * - Nets without parasitics in the SPEF
     - 13, each reaching only an unused SRAM output
     - 15, the 13 that reach only an unused SRAM output and the outputs of
       ``clkbuf_leaf_545_clk`` and ``clkbuf_leaf_551_clk``, two clock
       buffers that drive nothing
   * - Outline, pins, pin order, clock pin, SRAM places
     - Release 1.1's
     - Release 1.1's

The abstract has the pin shapes of the 120 MHz abstracts, supply straps
included, and its own obstructions and antenna figures. The check compares
the grade's pin order table with the committed one, as it does the frozen
set's, and requires its SDC files to carry the grade's period and budgets
(see Check of the views). In run f11 it passed on the grade's set. ``make
pin-order-compare GRADE=133`` compares the pin table of the grade's routed
layout with release 1.1's, and found every pin equal in run g08, whose pins
run g09 keeps.

Constraints and models of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade has its own clock tree, netlist and parasitics, so its arrivals,
clock tree paths, clock-to-output times and checks differ from the 120 MHz
sets'. Its hand-off constraints resolve the budgets from these arrivals of
the reference registers, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Arrival, early to late (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 1.5848 to 1.8093
     - 1.0302 to 1.1876
     - 0.7089 to 0.8234
   * - ``ring_clk``
     - 0.4521 to 0.5184
     - 0.2847 to 0.3291
     - 0.1899 to 0.2209

For example, ``pix_tvalid`` in the ``func`` constraints at the slow corner
has an output delay of 2.1952 ns (3.78 less 1.5848) and a minimum of
-1.8094 ns. The path from ``rst_n`` into ``img_tready`` in scan shift is
bounded at 5.9151 ns (7.5 less 1.5848).

Timed under both constraint sets in run f11, every input path reads the
signed-off slack to within 0.0001 ns, and outputs read tighter, up to
0.0937 ns on ``pix_tdata`` at the slow corner, and never looser. The table
gives the hand-off slack less the signed-off slack over both modes, as under
Constraints.

.. list-table::
   :header-rows: 1

   * - Port paths
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - Outputs, setup
     - -0.0937 to -0.0001
     - -0.0880 to -0.0001
     - -0.0481 to -0.0001
   * - Outputs, hold
     - -0.0937 to -0.0343
     - -0.0879 to -0.0227
     - -0.0482 to -0.0151

The figures below are read from the grade's ``func`` models as under Timing
models.

.. list-table::
   :header-rows: 1

   * - ``func`` model
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` clock tree path, early to late
     - 1.432 to 1.867
     - 0.924 to 1.250
     - 0.639 to 0.888
   * - ``clk`` minimum period
     - 7.294
     - 4.476
     - 2.992
   * - ``clk`` to ``pix_tvalid``
     - 2.963
     - 1.897
     - 1.282
   * - ``clk`` to ``edge_tready``
     - 2.276
     - 1.468
     - 1.010
   * - ``ring_clk`` to ``ring_out_valid``
     - 0.873
     - 0.551
     - 0.375
   * - ``edge_tvalid`` setup, hold
     - 1.613, 0.761
     - 0.959, 0.555
     - 0.572, 0.446
   * - ``pix_tready`` setup, hold
     - 1.200, 0.559
     - 0.642, 0.463
     - 0.341, 0.397
   * - ``ring_in_valid`` setup, hold
     - 3.341, -0.143
     - 2.070, -0.079
     - 1.347, -0.037

At the slow corner the grade's setup times at ``edge_tvalid`` and
``pix_tready`` are 0.4 to 0.7 ns longer than the frozen set's, and its clock
tree paths up to 0.137 ns shorter. Time the chip with the models and SDC
files of the grade that you place, and balance the chip's tree to its
models. Each SDC file names its reference registers and their arrivals in
its first lines.

320-level derivative
--------------------

The 320-level derivative resolves 320 fill levels instead of 128 and is
signed off under the configuration ``kangaroo_bre_320``. It is released with
release 1.3, and its views are described under Views of the derivative. It
runs ``clk`` at
8.333 ns with the 120 MHz port budgets (see Port budgets) and is laid out on
the kit update's views from synthesis on, so it holds no banned cell and
takes no ECO. The ring ID reads ``32'h4B42_0140``. The resets, the scan
chains (nine, eight on ``clk`` and one on ``ring_clk``) and the
insertion-delay limits are those of the 120 MHz databases.

The derivative does not fit the 120 MHz outline. Its die is 2,616.48 by
1,636.74 um (4,282,497 um2), around a core of 2,606.88 by 1,629.18 um at
1.6:1, derived at its RTL freeze (commit 8e1a920) and fixed with the flow
settings of commit 3148a13 ("Kangaroo-BRE specification", section Core
size). The fill table is the 512x64 macro, 784.48 by 191.34 um, on the west
edge.

The table gives what the chip sees differently from the 120 MHz databases.
The ports, their formats and the register map are the same, and the ring ID
is the only register that reads differently.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 120 MHz databases
     - 320-level derivative
   * - Die
     - 2,416.80 by 1,512.00 um
     - 2,616.48 by 1,636.74 um
   * - Pins
     - Release 1.0's places
     - The same edges, order and layers, each place scaled along its edge
       (see Pins of the derivative)
   * - ``FILL_LEVELS``, ring ID
     - 128, ``32'h4B42_0080``
     - 320, ``32'h4B42_0140``
   * - Fill table
     - 256x64 macro
     - 512x64 macro, centred on the west edge
   * - Supply straps
     - TopMetal1, one of each net every 75.6 um
     - TopMetal1, one of each net every 56.7 um (see Power of the
       derivative)
   * - Power at the typical corner (sign-off)
     - 51.7 mW frozen, 52.5 mW ECO (runs f13 and f14)
     - 59.3 mW (run f14)
   * - ``clk`` clock tree path at the slow corner, early to late (``func``
       models)
     - 1.474 to 2.004 ns frozen, 1.527 to 2.115 ns ECO (run f11)
     - 1.571 to 1.902 ns (run f14)

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins are those of the 120 MHz databases on the same edges, layers and
in the same order, each place along its edge scaled by the ratio of the
derivative's edge to the 120 MHz die's (1.08262 on the north and south
edges, 1.08250 on the west and east ones). ``clk`` is at x 1,308.48 um, the
middle of the south edge. In um from the die's south-west corner:

.. list-table::
   :header-rows: 1
   :widths: 14 40 7 39

   * - Edge
     - Group
     - Pins
     - Stretch (um)
   * - West
     - ``edge_*``
     - 68
     - y 1,031.10 to 1,274.70
   * - West
     - ``img_*``
     - 67
     - y 139.86 to 376.32, and ``img_tlast`` at 671.16
   * - East
     - ``pix_*``
     - 68
     - y 220.08 to 463.68
   * - North
     - ``ring_*``
     - 98
     - x 1,886.40 to 2,239.20
   * - South
     - ``clk``, reset and test pins
     - 22
     - x 1,180.80 to 1,435.20

The table below gives every pin's place, written to
``doc/pin_order_320.rst`` by ``make pin-order-derivative`` from the routed
DEF of run d09, and ``make pin-order-compare GRADE=320`` finds all 323 pins in
release 1.0's edge, order and layer.

.. include:: pin_order_320.rst

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 straps of 2.2 um, VDD and VSS alternating
28.35 um apart, so each net has a strap every 56.7 um (75.6 um in the 120
MHz databases). Over the level table, from 150 to 1,200 um east and 150 to
700 um north of the core's corner, only every second strap of each net is
joined to the rails. Feed the straps from TopMetal2 as for the 120 MHz
databases. Sign-off's drop analysis takes the chip's TopMetal2 straps every
75.6 um from y = 20 um (``signoff/kangaroo_bre_320_power.toml``).

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the derivative's views into
``build/handoff/kangaroo_bre_320`` after the other three sets, and ``make
handoff-kangaroo_bre_320`` builds that set alone. Either runs a make of the
derivative (``GRADE=320``), which first brings its routed database in
``build/flow_320`` and its GDS up to date. The set holds the files listed
under Hand-off views, each timing model and SDC written from a session of its
own corner. It takes the kit update's cell Liberty, the kit's SRAM Liberty
(the 512x64 macro's among them) and the kit update's extraction rules,
scaled for each corner as in the ECO set, as the 133 MHz grade does.

The check reads the set back as it reads the others. It holds the set's SDC
files to the 120 MHz grade's period and budgets, since the derivative runs
at 8.333 ns with the 120 MHz port budgets, and requires the set's pin order
table to equal ``doc/pin_order_320.rst``. ``make handoff-check-bad`` also
puts the frozen set's abstract and pin order table, both drawn for the
128-level outline, into a copy of the derivative's views, and the check must
fail on those two files alone. In run f14 the check passed on the
derivative's set, and failed on the damaged copy with the abstract's size
(2,416.8 by 1,512.0 um against the die's 2,616.48 by 1,636.74 um) and the
pin table.

The figures below come from the views of run f14. The netlist has 323 ports
and 74,246 nets. The SPEF files hold 74,215 nets, and the 31 left out have one
pin each: 29 reach only an unused SRAM output, and two are the outputs of
``rebuffer289`` and ``rebuffer15802``, two inverters left by timing repair
that drive nothing. The hand-off constraints resolve the budgets from these
arrivals of the reference registers, the same in both modes:

.. list-table::
   :header-rows: 1

   * - Arrival, early to late (ns)
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 1.7030 to 1.9405
     - 1.1029 to 1.2673
     - 0.7583 to 0.8701
   * - ``ring_clk``
     - 0.4518 to 0.5184
     - 0.2857 to 0.3305
     - 0.1919 to 0.2233

For example, ``pix_tvalid`` in the ``func`` constraints at the slow corner
has an output delay of 2.4971 ns (4.2 less 1.7030, rounded on the tighter
side) and a minimum of -1.9405 ns. Timed under both
constraint sets, every input path reads the signed-off slack to within
0.0001 ns, and outputs read tighter and never looser. The table gives the
hand-off slack less the signed-off slack over both modes.

.. list-table::
   :header-rows: 1

   * - Port paths
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - Outputs, setup
     - -0.1559 to -0.0001
     - -0.0574 to -0.0001
     - -0.0477 to -0.0001
   * - Outputs, hold
     - -0.1558 to -0.0335
     - -0.0574 to -0.0221
     - -0.0477 to -0.0146

Outputs read tighter for the reason given under Constraints, the clock
reconvergence credit that a plain number cannot carry. The largest
difference, 0.156 ns at the slow corner, is on ``scan_out[5]``. The figures
below are read from the ``func`` models as under Timing models.

.. list-table::
   :header-rows: 1

   * - ``func`` model
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` clock tree path, early to late
     - 1.571 to 1.902
     - 1.015 to 1.255
     - 0.695 to 0.893
   * - ``clk`` minimum period
     - 7.646
     - 4.788
     - 3.221
   * - ``clk`` to ``pix_tvalid``
     - 2.970
     - 1.876
     - 1.254
   * - ``clk`` to ``edge_tready``
     - 2.535
     - 1.619
     - 1.102
   * - ``ring_clk`` to ``ring_out_valid``
     - 0.883
     - 0.559
     - 0.381
   * - ``edge_tvalid`` setup, hold
     - 1.011, 1.062
     - 0.578, 0.717
     - 0.332, 0.525
   * - ``pix_tready`` setup, hold
     - 0.871, 1.041
     - 0.474, 0.716
     - 0.264, 0.530
   * - ``ring_in_valid`` setup, hold
     - 2.924, -0.247
     - 1.772, -0.131
     - 1.127, -0.066

Time the chip with the derivative's own models and SDC files, and balance
the chip's tree to them, since its clock tree, netlist and parasitics are its
own.

Revision 1
----------

Revision 1 (configuration ``kangaroo_bre_rev1``) is the ECO database with two
register changes, made by a functional ECO on its routed layout: the five
counters clear on a write, and a read-only ``REVISION`` register at 0x02 reads
1 ("Kangaroo-BRE interface", section Revision 1). It keeps the ECO database's
outline, pins, pin order, SRAM placement, clock tree and the place of every
cell, so it drops into the same place on the chip. Its views are built from
the kit update's Liberty and extraction rules, like the ECO set's. The
figures below come from run e03 (``runs/e03_revision_1.rst``) and from the
views that ``make handoff-kangaroo_bre_rev1`` built from its database. Run
f15, the release run of release 1.4 (``runs/f15_release_1_4.rst``), rebuilt
the same database byte for byte, printed the same sign-off figures and
built and checked its set again (outputs at most 0.0655 ns tighter than
sign-off, inputs within 0.0001 ns).

What the chip sees change
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ECO database
     - Revision 1
   * - Read of 0x02
     - ``error`` 1
     - ``error`` 0, data 1
   * - Write to 0x20 to 0x24
     - ``error`` 1, the written data, the counter keeps counting
     - ``error`` 0, the count, the counter is cleared
   * - ``ID``
     - 0x4B42_0080
     - 0x4B42_0080
   * - Setup and hold slack at sign-off
     - 0.444 and 0.043 ns (run f14)
     - 0.443 and 0.043 ns (run e03)
   * - Power at the typical corner (sign-off)
     - 52.51 mW (run f14)
     - 52.52 mW (run e03)
   * - Clock tree, mean arrival and skew (sign-off)
     - 1.796 and 0.544 ns (run f14)
     - 1.797 and 0.545 ns (run e03)
   * - ``ring_clk`` minimum period in the ``func`` model at the slow corner
     - 3.73 ns
     - 3.90 ns
   * - Standard cells placed
     - 59,213
     - 60,528, of which 1,053 are spare and tie cells

The timing models keep every arc. The ``ring_in_*`` inputs need up to
0.28 ns more setup and up to 0.19 ns less hold at the slow corner, because
they now also feed the decode of the 0x02 read, and the ``ring_out_*`` outputs
leave up to 0.02 ns later. Against the ring's 40 ns period and its 18 ns
budgets each way this changes nothing at the top. Every other arc moves by
5 ps or less. Against sign-off, the hand-off views read the ports' slack
within 0.0001 ns on inputs and up to 0.066 ns tighter on outputs
(``ring_out_data[15]``), never looser.

The netlist has 501 more nets than the ECO set's, none removed. Thirteen nets
have no parasitics in either set, all unread SRAM read-data bits. The spare
cells' open outputs have no net, and their tie nets are extracted.

Revision cells and spare groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit of ``REVISION`` comes from a tie cell of its own in the ring node,
with a tie cell of the other value beside it. To set a bit in a later
revision, move the wire on the A1 pin of ``rev1_ring_out_data_<k>`` from one
to the other. The mask change then stays in the metal layers.

A metal-only change takes its gates from the spare group of the tile it
falls in. Each group holds two ``nand2``, two ``nor2``, two ``inv``, a
``mux2``, an ``xor2``, an ``a21oi_2`` and a scan flop with reset, with all
inputs tied low and all outputs open. To use a cell, cut its inputs from the
tie net, wire them to the nets of the fix, and route its output. A spare flop
also needs a clock leaf of the tree and, if it must be scanned, a place in a
chain, which a metal change can wire from the neighbouring chain flop. The
tie cells drive at most 8 inputs, so a fix can take inputs off a tie net
without breaking the fanout limit.

.. include:: rev1_cells.inc

