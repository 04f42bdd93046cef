Kangaroo-BRE integration notes
==============================

Kangaroo-BRE is delivered as one hard block, ``kangaroo_bre``, implemented
flat. It takes the edge and image streams from the DMA engine on its west
edge, sends pixels to the halftone engine on its east edge, and joins the
register ring on its north edge. Its outline, pins and SRAM placement are fixed
at RTL freeze and stay the same through the ECO for the kit update, so you can
place the block once and take either database. The core is a 1.6:1 rectangle,
estimated at 2,051 by 1,282 um until the first synthesis gives its size, as
derived in "Kangaroo-BRE specification", section Floorplan and clocking.

The ports, formats, registers and reset behavior are given in "Kangaroo-BRE
interface". This page covers only what you need to place, connect, clock,
power and time the block on the chip.

Pins
----

The pins sit only where no SRAM is flush with the edge. Groups follow the
interface's port groups. The exact order of the pins within each group comes
with the pin order file that the flow writes, which is not yet produced.

.. list-table::
   :header-rows: 1
   :widths: 22 42 10 12 14

   * - Edge
     - Group
     - Pins
     - Clock
     - Neighbor
   * - West, upper half
     - ``edge_tvalid``, ``edge_tready``, ``edge_tdata[63:0]``,
       ``edge_tuser``, ``edge_tlast``
     - 68
     - ``clk``
     - DMA engine
   * - West, lower half
     - ``img_tvalid``, ``img_tready``, ``img_tdata[63:0]``, ``img_tlast``
     - 67
     - ``clk``
     - DMA engine
   * - East
     - ``pix_tvalid``, ``pix_tready``, ``pix_tdata[63:0]``, ``pix_tuser``,
       ``pix_tlast``
     - 68
     - ``clk``
     - Halftone engine
   * - North, east end
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (48), ``ring_out_*`` (48)
     - 98
     - ``ring_clk``
     - Register ring
   * - South, middle
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - 22
     -
     - Clock, reset and test
   * - Total
     -
     - 323
     -
     -

Signals and pins use Metal1 to Metal5 only. The block's supply straps use
TopMetal1, and TopMetal2 over the block is left to the chip's power grid. Do
not route chip signals over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Insertion delay inside the block
   * - ``clk``
     - South, middle
     - 120 MHz (8.333 ns)
     - At most 2.7 ns to every flop and SRAM clock pin, planned at 2.3 ns,
       with 0.6 ns skew
   * - ``ring_clk``
     - North, east end
     - 25 MHz (40 ns), asynchronous to ``clk``
     - At most 2.7 ns

The insertion delay is capped so that the chip's clock tree can balance the
block with its neighbors. The measured delay of each database will be given in
its Liberty model, from the first routed run, which has not been made. Drive
each clock pin as the block's budgets assume (see Port budgets), and balance
the chip tree to the delay in the Liberty model, not to the cap.

In scan shift both clocks run at 25 MHz.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and asynchronous. Each is asserted at once when its pin falls, and is
released inside the block through a two-stage synchronizer on the second
rising edge of its own clock after the pin rises. You therefore need no timing
relation between a reset pin and its clock, but the clock must run for the
release. Any low pulse on a reset pin resets its domain, so drive both pins
free of glitches.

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
arrival. The block drives ``edge_tready``, ``img_tready``, ``pix_*`` and
``ring_out_*`` straight from registers.

The budgets assume that every input is driven by an ``sg13g2_buf_2`` and that
every output carries 20 fF, which stand for the neighbors' drivers and
wiring. If a neighbor drives more weakly or loads a pin more, the block's
timing views no longer cover that pin.

``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` have no budget in
functional mode. ``scan_en`` and ``test_mode`` are held at 0 there.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, one supply and its
ground. The SRAMs' array supply joins the core supply inside the block. The
block uses Metal1 rails and horizontal Metal5 straps below them, and leaves
TopMetal2 free, so that the chip's TopMetal2 straps can cross it. Feed the
block where the chip's TopMetal2 straps cross its TopMetal1 straps, with a via
stack at every crossing. The block's grid is designed for feeds at those
points.

The block's limit is a static IR drop of 3 % per rail, measured from its
TopMetal1 pins at the typical corner. In a hierarchy the drops of the levels
add, so the chip-level limit is shared out between the levels. The 3 % is the
block's own share, and the drop of the chip's grid up to the feed points must
fit in what the chip keeps for itself. The block's power and drop figures will
come from its first power grid run with the workload activity, which has not
been made.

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
the netlists of the frozen and ECO databases carry the chains. Chain lengths
will be listed here from the first layout with scan, which has not been made.

Hand-off views
--------------

Both the frozen database and the ECO database are handed over, each with the
views below and the pin order file. The ECO database keeps the frozen one's
outline, pins and SRAM placement, so the two are interchangeable on the chip.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout with the SRAM macros merged
   * - LEF
     - Outline, pins and obstructions
   * - Liberty
     - Timing model at the slow, typical and fast corners
   * - Netlist
     - Verilog netlist with the scan chains
   * - SPEF
     - Extracted parasitics of the block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The make targets that build these views are not written yet. The ECO
database is the one to tape out, because only it is free of the cells that
the kit update bans.
