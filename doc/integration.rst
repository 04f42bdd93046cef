Kangaroo-BRE integration notes
==============================

Kangaroo-BRE is delivered as one hard block, ``kangaroo_bre``, implemented
flat. It takes the edge and image streams from the DMA engine on its west
edge, sends pixels to the halftone engine on its east edge, and joins the
register ring on its north edge.

Two databases of the block are handed over. The frozen database is built
with the kit as installed (run f06, rebuilt byte for byte in run f07). The
ECO database takes the kit update by ECO on the frozen one and holds no
banned cell (run e01, rebuilt alike in f07). Run f07 signed off both. Both have the same
outline, pins, pin order and SRAM placement, so you can place the block once
and take either database. The ECO database is the one to tape out.

The die is 2,416.80 by 1,512.00 um, around a core of 2,407.20 by 1,504.44 um
at 1.6:1, frozen with the 256-place span queue (RTL of commit ab542ce, flow
settings of commit aa083a4, run r06). It replaces the outline of the first
RTL freeze (2,223.36 by 1,391.04 um), which that change outgrew. The
derivation is in "Kangaroo-BRE specification", section Floorplan and
clocking.

The ports, formats, registers and reset behavior are given in "Kangaroo-BRE
interface". This page covers only what you need to place, connect, clock,
power and time the block on the chip.

Pins
----

The pins sit only where no SRAM is flush with the edge, on Metal3 on the west
and east edges and on Metal4 on the north and south edges. Groups follow the
interface's port groups. Each bus keeps its bits in index order, with bit 0 at
the south end of a west or east bus and at the west end of a north bus, and
pins are at least 3 um apart. The stretches below are those of the routed
layout of run r06, in um from the die's south-west corner.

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

``clk`` sits at x 1,208.64 um, the middle of the south edge. The other pins are
placed by wire length within their stretch, and a netlist change can move a
pin within it.

Signals and pins use Metal1 to Metal5 only. The block's supply straps use
TopMetal1, and TopMetal2 over the block is left to the chip's power grid. Do
not route chip signals over the block.

Pin order
~~~~~~~~~

The table below gives every signal pin of the frozen database (run f06) in
order along its edge. West and east pins are counted from the south, and north
and south pins from the west. Positions are the centers of the pin shapes, in
um from the die's south-west corner. ``make pin-order`` writes the table from
the routed DEF, and ``make handoff`` puts the table of each database into its
set of views. The ECO set's table (run e01) is the same as this one except for
its first line, which names the command that wrote it. The hand-off check does
not compare the ECO set's table with this one, so compare them again after a
new ECO. The supply pins are the TopMetal1 straps given under Power.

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
     - 120 MHz (8.333 ns)
     - At most 2.7 ns to every flop and SRAM clock pin, with 0.6 ns skew
   * - ``ring_clk``
     - North
     - 25 MHz (40 ns), asynchronous to ``clk``
     - At most 2.7 ns

The insertion delay is capped so that the chip's clock tree can balance the
block with its neighbors. The delays below were measured on extracted wires
to every flop and SRAM clock pin, on the frozen layout of run r06 with
``make check-clocks CLOCK_STAGE=final`` and on the ECO layout of run e01 with
``make check-clocks-eco``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Database (run)
     - ``clk`` insertion delay (ns)
     - ``clk`` skew (ns)
     - ``ring_clk`` insertion delay (ns)
   * - Slow
     - Frozen (r06)
     - 1.483 to 1.745
     - 0.263
     - 0.465 to 0.475
   * -
     - ECO (e01)
     - 1.536 to 1.831
     - 0.295
     - 0.473 to 0.483
   * - Typical
     - Frozen (r06)
     - 0.979 to 1.181
     - 0.202
     - 0.298 to 0.305
   * -
     - ECO (e01)
     - 1.015 to 1.239
     - 0.223
     - 0.303 to 0.310
   * - Fast
     - Frozen (r06)
     - 0.678 to 0.843
     - 0.165
     - 0.201 to 0.206
   * -
     - ECO (e01)
     - 0.702 to 0.886
     - 0.185
     - 0.204 to 0.209

The ECO keeps the frozen clock tree. Its delays are longer because the kit
update raises the wire capacitance, which adds up to 0.086 ns at the slow
corner. Sign-off gives a mean arrival of 1.696 ns on ``clk`` at the slow
corner and a skew of 0.371 ns over its registers on the frozen database (run
f05), and 1.763 ns and 0.410 ns on the ECO database (run e01). These delays
are well under the 2.3 ns that the plan assumed. Each database's Liberty model
carries its own delay, given under Hand-off views. Balance the chip tree to
the delay in the Liberty model, not to the cap.

In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous. Each is asserted at once when its pin falls, and is
released inside the block through a two-stage synchronizer on the second
rising edge of its own clock after the pin rises. You therefore need no timing
relation between a reset pin and its clock, but the clock must run for the
release. Any low pulse on a reset pin resets its domain, so drive both pins
free of glitches. Inside the block, the path from each reset pin to its
registers is held to 8.333 ns.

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
   * - ``scan_in``, ``scan_out``, in scan shift
     - 10 ns
     - 10 ns
     - ``clk`` for chains 0 to 7, ``ring_clk`` for chain 8
     - 29.75 ns each way

The time left inside is the period less the budget and the 0.25 ns setup
uncertainty. The minimum delay on every port is 0 ns against the same
arrival. ``edge_tready``, ``img_tready``, ``pix_*`` and ``ring_out_*`` come
straight from registers, and every port that switches has one buffer next to
its pin. In the routed trial r03 the sign-off timing check passed in both
modes at every corner, on extracted wires and with these budgets in the
constraints.

The budgets assume that every input is driven by an ``sg13g2_buf_2`` and that
every output carries 20 fF, which stand for the neighbors' drivers and
wiring. If a neighbor drives more weakly or loads a pin more, the block's
timing views no longer cover that pin.

``scan_en`` and ``test_mode`` have no budget in functional mode, where they
are held at 0. ``rst_n`` and ``ring_rst_n`` have no budget either, and are
timed only from the pin to the registers, as given under Resets.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide, which
run the full height of the core. VDD has 32 straps with centers at
x = 56.2 + 75.6 k um (k = 0 to 31), and VSS has 32 at x = 18.4 + 75.6 k um
(k = 0 to 31), in die coordinates (run r06). One further VSS
piece of TopMetal1, 130 um long at x 820.2 um, lies in the channel between
the new-edge buffer and active list A and comes from the SRAM grid. The SRAMs'
array supply joins the core supply inside the block. The block uses Metal1
rails, and Metal5 straps over the SRAMs only, below the TopMetal1 straps, and
leaves TopMetal2 free.

Feed the block where the chip's TopMetal2 straps cross its TopMetal1 straps,
with a via stack at every crossing. The block's drop estimate feeds each
TopMetal1 strap every 75.6 um along its length, from 20 um above the die's
south edge, which stands for chip TopMetal2 straps of each net at a pitch of
75.6 um. Sign-off's drop analysis uses the same points, which
``make power-sources`` writes from the routed layout to
``signoff/kangaroo_bre_power.toml`` (640 on VDD, 642 on VSS). With the
workload's activity it reads 0.78 mV, 0.06 % (run f05). A sparser chip
grid leaves a larger drop inside the block than these figures show.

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
the SRAMs' share comes from their Liberty models alone. With the workload's
activity on the routed layout, sign-off gives 56.6 mW and a drop of 0.78 mV
(0.06 %) (run f05), because the clock gates hold most registers still.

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
the netlists of the layout carry the chains. In run r06 chains 0 to 7 hold
1,595 or 1,596 flops each and chain 8 holds 100, 12,865 flops in all. The
chain lengths move with the netlist. ``make check-scan`` shifts a pattern
through all nine chains of the routed netlist (run f05).

Hand-off views
--------------

``make handoff`` builds the views of both databases, the frozen one into
``build/handoff/frozen`` and the ECO one into ``build/handoff/eco``, and reads
each set back. ``make handoff-frozen`` and ``make handoff-eco`` build one set.
The ECO database keeps the frozen one's outline, pins and SRAM placement, so
the two sets are interchangeable on the chip. The ECO database is the one to
tape out, because only it is free of the cells that the kit update bans. The
sets differ in their database and in the kit views that time and extract it.

.. list-table::
   :header-rows: 1
   :widths: 10 22 24 24 20

   * - Set
     - Database
     - Cell Liberty
     - Extraction rules
     - Views
   * - Frozen
     - Run f06, kit as installed
     - The kit's
     - The kit's ``IHP_rcx_patterns.rules``
     - Built from f06's database, and again in f07
   * - ECO
     - Run e01, kit update taken by ECO
     - The kit update's, with every banned cell marked ``dont_use``
     - The kit update's, with 1.12 times the capacitance on Metal1 to Metal5
     - Built from e01's database, and again in f07

Both sets take the kit's SRAM Liberty. ``make handoff`` in run f07's build
gave the same views as the builds from the databases of f06 and e01, byte for
byte but for the GDS files' time stamps, so the figures named by f06 and e01
below hold for f07's views. Run f07 signed off both databases in full.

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
figures of ``edge_tdata[4]`` and ``test_mode``, whose nets the ECO changed.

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
layers. The
open-tool rules gave about three times the wire capacitance of the kit flow's
rules on this layout (0.31 against 0.10 pF on one 560 um net of run f06), and
are not used.

The router's extraction gives 3 % more capacitance in total than sign-off's
on the same rules (run f06, typical corner, not measured on the ECO set). In
both sets the 13 nets that reach only an unused SRAM output have no wires and
no parasitics.

Constraints
~~~~~~~~~~~

The committed constraints place each port budget at the clock arrival of one
register through a helper of the sign-off command, which picks the register
nearest the mean arrival at every corner as a reference pin. The hand-off
constraints carry the budgets as plain numbers instead, so that you can read
them without that helper. Each is written from a session with the routed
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

The figures in this section come from ``make handoff`` at commit 7c32279, on
the frozen database of run f06 and on the ECO database that ``make eco``
rebuilt at commit f01b4f0 (see run record e01). For example, ``pix_tvalid``
in the frozen set's ``func`` constraints at the slow corner has an output
delay of 2.6984 ns (4.2 less 1.5017) and a minimum of -1.7129 ns, and 2.6422
ns and -1.7808 ns in the ECO set's. Each file names its reference registers
and their arrivals in its first lines. The arrivals are the same in both
modes.

.. list-table::
   :header-rows: 1

   * - Arrival, early to late (ns)
     - Set
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - Frozen
     - 1.5017 to 1.7128
     - 0.9531 to 1.0970
     - 0.6335 to 0.7329
   * -
     - ECO
     - 1.5578 to 1.7807
     - 0.9897 to 1.1354
     - 0.6556 to 0.7594
   * - ``ring_clk``
     - Frozen
     - 0.4338 to 0.4987
     - 0.2713 to 0.3143
     - 0.1798 to 0.2095
   * -
     - ECO
     - 0.4429 to 0.5087
     - 0.2766 to 0.3201
     - 0.1825 to 0.2125

A maximum delay that ignores clock latency also ignores the reference pin,
but not an arrival that a resolved output delay holds. Each path of such a
bound into an output therefore gets a ``set_max_delay`` of its own, less
that arrival. Here this is the path from ``rst_n`` into ``img_tready``
through a register's reset in scan shift, bounded at 6.8313 ns in the frozen
set's slow constraints (8.333 less 1.5017).

``make handoff`` times every port path under both constraint sets, and its
check fails if a hand-off slack is looser than the signed-off one (see Check
of the views). The table gives the hand-off slack less the signed-off slack,
smallest to largest over the paths of both modes, as the check writes it to
``build/handoff/SET/ports/comparison.txt``.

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
     - -0.0001 to 0.0000
     - -0.0001 to -0.0001
     - -0.0001 to 0.0000
   * -
     - ECO
     - -0.0001 to 0.0000
     - -0.0001 to 0.0000
     - -0.0001 to 0.0000
   * - Outputs, setup
     - Frozen
     - -0.1299 to -0.0001
     - -0.0790 to -0.0001
     - -0.0426 to -0.0001
   * -
     - ECO
     - -0.0974 to -0.0001
     - -0.0628 to -0.0001
     - -0.0583 to -0.0001
   * - Outputs, hold
     - Frozen
     - -0.1299 to -0.0346
     - -0.0790 to -0.0231
     - -0.0426 to -0.0156
   * -
     - ECO
     - -0.0975 to -0.0353
     - -0.0628 to -0.0236
     - -0.0583 to -0.0158

Inputs read the signed-off slack to within the rounding. The paths from
``rst_n`` and ``ring_rst_n``, which have no input delay, read it exactly.
Outputs read tighter, because the signed-off timing credits the clock path
that the launching register shares with the reference register (clock
reconvergence pessimism), which a plain number cannot carry. Only the reset
path into ``img_tready``, which has no launching register, comes within
0.0001 ns. The hand-off constraints before this rule, which took the mean
arrival without the derates, read up to 0.105 ns looser on the inputs at the
slow corner (run f06).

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

The figures below are read from the ``func`` models of both sets, with the
late clock-to-output at a 20 fF load and every check at zero slew.

.. list-table::
   :header-rows: 1

   * - ``func`` model
     - Set (run)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` clock tree path, early to late
     - Frozen (f06)
     - 1.364 to 1.690
     - 0.869 to 1.097
     - 0.580 to 0.752
   * -
     - ECO (e01)
     - 1.417 to 1.779
     - 0.900 to 1.151
     - 0.599 to 0.788
   * - ``clk`` minimum period
     - Frozen (f06)
     - 7.693
     - 4.704
     - 3.123
   * -
     - ECO (e01)
     - 7.703
     - 4.777
     - 3.191
   * - ``clk`` to ``pix_tvalid``
     - Frozen (f06)
     - 2.894
     - 1.793
     - 1.172
   * -
     - ECO (e01)
     - 3.029
     - 1.872
     - 1.221
   * - ``clk`` to ``edge_tready``
     - Frozen (f06)
     - 2.298
     - 1.440
     - 0.948
   * -
     - ECO (e01)
     - 2.380
     - 1.488
     - 0.978
   * - ``ring_clk`` to ``ring_out_valid``
     - Frozen (f06)
     - 0.866
     - 0.544
     - 0.367
   * -
     - ECO (e01)
     - 0.872
     - 0.548
     - 0.369
   * - ``edge_tvalid`` setup, hold
     - Frozen (f06)
     - 1.519, 0.590
     - 0.918, 0.391
     - 0.568, 0.282
   * -
     - ECO (e01)
     - 1.549, 0.619
     - 0.930, 0.410
     - 0.573, 0.295
   * - ``pix_tready`` setup, hold
     - Frozen (f06)
     - 0.888, 0.815
     - 0.494, 0.559
     - 0.294, 0.404
   * -
     - ECO (e01)
     - 0.939, 0.839
     - 0.511, 0.575
     - 0.294, 0.418
   * - ``ring_in_valid`` setup, hold
     - Frozen (f06)
     - 3.500, -0.177
     - 2.144, -0.102
     - 1.379, -0.054
   * -
     - ECO (e01)
     - 3.658, -0.184
     - 2.247, -0.105
     - 1.433, -0.056

At the slow corner the ECO set's arcs and checks are up to 0.158 ns longer
than the frozen set's (``ring_in_valid`` setup), so time the chip with the
set of the database that you place.

The hold times at the ``clk`` inputs are positive because the clock reaches
the registers later than the data does. The input budgets' minimum of 0 ns
after the reference register's early arrival covers them at every corner in
both sets.

Check of the views
~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``scripts/check_handoff.py`` on each set. It
compares the pins and directions of the abstract, of every model and of the
pin order table with the netlist's ports and the layout's pins, and the
abstract's size with the die. It parses every model, requires each one's
nominal voltage to be its corner's and the clock-to-output to fall from slow
to fast. Each SPEF must hold every netlist net that joins two pins or more,
and no other net. It reads the
GDS's top cell and outline, and refuses an SDC that still sources a file or
names a reference pin. It compares the setup and hold slack of every port
path, by port and other end, under the hand-off constraints with that under
the signed-off ones, and fails on any that is looser by more than 0.000001 ns,
the rounding of the slack files. The signed-off slack is written by the
session that writes the hand-off SDC, and the hand-off slack by a session of
its own that reads the written file (``build/handoff/SET/ports``). For the
frozen set it also requires the committed pin order table to equal the built
one. ``make handoff-check-bad`` damages a copy of the frozen views, among them
the ``func`` fast constraints with the ``-max`` input delay of
``edge_tvalid`` set to 0, which it times again, and the check must fail on
each damage. The check passed on both sets of views in the build of commit
7c32279 (``make handoff``), and failed on each damage.
