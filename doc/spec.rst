Kangaroo-BRE specification
==========================

Kangaroo-BRE is the display-list band renderer of the printer controller. It
turns the display list of one band into contone CMYK lines of 1,024 pixels at
32 bits per pixel, and sends them to the halftone engine. One pass covers one
tile column, so you send each band five times to cover an A4 page at 600 dpi
(4,961 pixels wide). The block is built for IHP SG13G2 at 120 MHz, with about
31,000 standard cells and seven SRAM macros.

The renderer works one scanline at a time, as in "Scanline-based rendering of
2D vector graphics" (section 3). Every path that crosses a line is resolved
together against a line-sized on-chip buffer, and the winding values start
again from zero on every line. Edges use the two-word record of the same paper
(section 5). The winding update is a read-modify-write of one counter per fill
level, the hazard that "Energy-Efficient Histogram Equalization on FPGA"
(section III) handles with forwarding. Here the read, add and write-back stay
in one cycle, so two crossings of one level in a row need no forwarding.

The block is one flat level, ``kangaroo_bre``, and every module name starts
with ``kb_``. The ports, record and command layouts, rendering rules,
registers, resets and the outcome of every shared resource are given in
"Kangaroo-BRE interface". The ports between the units are given in "Unit
interfaces". This page does not repeat them.

Units and data flow
-------------------

Edge records and commands arrive on the ``edge_*`` stream and image words on
the ``img_*`` stream, both from the DMA engine on the west edge. Records wait
in the new-edge buffer until their start line. For each line the stepper
merges them with the active edges and sends one crossing per edge to the span
generator. The span generator turns crossings into spans that carry their top
four visible levels, and the compositor paints the spans into a line buffer.
The line writer then streams the finished line east on ``pix_*``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - Unit
     - Modules
     - Work
     - Memories
   * - Edge intake
     - ``kb_edge_intake``
     - Checks every word of the edge stream, writes records to the new-edge
       buffer, and passes FILL and IMAGE commands to the level table and the
       compositor
     - new-edge buffer
   * - Image intake
     - ``kb_image_fifo``
     - Passes image words to the compositor, straight through while the FIFO
       is empty and from the FIFO otherwise
     - image FIFO
   * - Edge stepper and sorter
     - ``kb_edge_stepper``, ``kb_insert_window``
     - Merges the current list, the records that start on the line and the
       side buffer, sends one crossing per edge, steps each edge and inserts
       it into the next list
     - active edge lists A and B
   * - Span generator
     - ``kb_span_gen``, ``kb_level_table``, ``kb_level_priority``
     - Updates the winding counter of each crossing's level, applies the
       level's rule, finds the top four visible levels and queues spans
     - none (flops)
   * - Compositor
     - ``kb_compositor``
     - Fetches the fill of each visible level, blends bottom to top two pixels
       per cycle, and writes pixel pairs to a line buffer
     - fill table
   * - Line writer
     - ``kb_line_writer``
     - Streams a finished line buffer on ``pix_*``
     - line buffers 0 and 1
   * - Register ring node
     - ``kb_ring_node``, ``kb_regs``
     - Serves ring frames in the ``ring_clk`` domain and reaches the core
       registers through a four-phase handshake
     - none

SRAMs, clock gates and synchronizers are used only through their wrappers
(``kb_sram_256x64``, ``kb_sram_256x48``, ``kb_sram_512x64``,
``kb_clock_gate``, ``kb_sync`` and ``kb_reset_sync``).

Memories
--------

Each SRAM is single-ported, so every memory that two units use has a fixed
rule for a cycle in which both want it. The outcome seen at the ports is in
"Kangaroo-BRE interface", section Shared resources.

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 18 20

   * - Memory
     - Macro
     - Role
     - Accesses wanted per cycle
     - Conflict rule
   * - Active edge lists A and B
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two
     - Current and next list, swapped at each line
     - One read of the current list, one write of the next
     - None, because they are separate macros
   * - New-edge buffer
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Circular FIFO of records, sorted by start line and then x
     - Intake write, stepper read
     - The read wins and the intake holds the record in its input stage
   * - Image FIFO
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Circular FIFO of image words
     - Intake write, compositor read
     - While the FIFO is empty a word bypasses it through a flop stage and the
       macro is idle. While it holds words the compositor reads and the
       intake waits.
   * - Fill table
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` up to 256 levels,
       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` above
     - One entry per fill level
     - Compositor read, rare intake write
     - A FILL or IMAGE command waits until every earlier band has left the
       compositor
   * - Line buffers 0 and 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, two
     - Ping-pong, 512 pixel pairs each
     - Compositor write to one, line writer read of the other
     - None, because they never meet on one buffer. The compositor waits while
       both are full.

Line buffer writes use the bit mask, so a pair can be written with one pixel
enabled. Every other memory writes whole words.

Every SRAM read is captured in a register placed at the macro's output pins,
with no logic between a data pin and its register. The read data is therefore
valid two cycles after the request.

Records and commands
--------------------

An edge record is 64 bits in two 32-bit words and fills one SRAM word. It
holds x at the start line as a signed page coordinate (14 integer and 8
fraction bits), the step dx per line (signed, 8 integer and 10 fraction bits),
the start line and the line count (7 bits each), the fill level (9 bits) and
the direction. Because x is a page coordinate, the same records serve all five
tile columns, and the BAND command gives the column's left x. The 14 integer
bits reach 8,191, which covers the 4,961-pixel page and shapes that start off
it.

You must send an edge flatter than 128 pixels per line as one-line edges,
because dx holds at most 128 pixels. The line count is at most 127, so an edge
that spans all 128 lines of a full band is sent as two records. An active edge
list word drops the start line and keeps x with 10 fraction bits, and still
fits one 64-bit word.

A fill entry holds the fill kind (solid color, image, color with constant
alpha or image with constant alpha), the winding rule (nonzero or even-odd),
an 8-bit alpha and a 32-bit color within 48 bits. Higher levels are nearer the
viewer. The intake also writes each level's rule, opacity and image flag into
flops of the level table, because the span generator needs the flags of every
level in every cycle.

An IMAGE command gives an image rectangle (left x, width, first line and line
count) tied to a fill level, and the block holds eight such rectangles in
flops. The image stream is read by position, never by visibility. The
compositor pops every word of a rectangle that covers the pair it passes, and
drops the words of hidden images, so an image under an opaque layer never
shifts the stream.

The bit layouts of the record, the BAND, FILL and IMAGE commands and the
record checks are in "Kangaroo-BRE interface", section Edge stream.

Pipeline and cycle counts
-------------------------

Every core unit works on the rising edge of ``clk``, the SRAM input latches
aside, and every count below is in cycles of ``clk`` (8.333 ns).

Edge pass
   A line pass merges three streams sorted by x: the current active list, the
   records of the new-edge buffer that start on this line, and the side buffer
   of late edges. It takes one edge per cycle, so every edge active on the
   line costs exactly one cycle, whether it started on this line or earlier.
   Each edge gives one crossing (pixel, level, direction) to the span
   generator. Its x is then stepped, and the edge goes to the insertion window
   unless its line count is used up.

Insertion window
   The window holds eight entries and writes its smallest to the next list
   once it is full. Its compare-and-shift is a loop of one cycle. An edge that
   has moved left past an entry already written goes to the side buffer
   (eight entries, sorted by x), which the next pass merges like starting
   edges. Only when the side buffer is full is an edge written out of order,
   which is counted in ``OUT_OF_ORDER`` and marked on ``pix_tuser``. The next
   list holds at most 256 edges, and a further edge is dropped, counted in
   ``LIST_DROPS`` and marked.

End of a pass
   The pass for line N ends only when the head of the new-edge buffer starts
   after line N or the band's last record has arrived. The stepper therefore
   waits for the intake rather than miss a starting edge.

Spans
   The span generator reads the counter of the crossing's level through a
   256-way multiplexer, adds the direction and writes it back in the same
   cycle. A level is inside when its counter is odd (even-odd) or nonzero
   (nonzero), by the rule bit held beside the counter. A pipeline behind the
   counters finds the top four inside levels with a 256-bit priority encoder,
   stopping at the first opaque one, and is split over as many stages as
   timing needs. Counters are 9 bits, exact for 256 crossings of one level,
   and are cleared at the start of every line. Crossings that fall between
   the same two pixel centers update their counters but give one span, so a
   span that covers no pixel never reaches the compositor.

Span queue
   A queue of 32 spans sits between the span generator and the compositor. It
   lets the edge pass of the next line start while the compositor paints the
   current one, and it covers the pipeline latency at the change of line, so
   the compositor never idles between lines.

Compositor
   The compositor fetches one fill entry per cycle, one for an opaque span and
   one per layer for a transparent one, and writes one pixel pair per cycle. A
   pair shared by two spans is assembled and written once.

Line writer
   The line writer drains a line buffer in 512 cycles while the compositor
   fills the other one.

Worst opaque line
~~~~~~~~~~~~~~~~~

A line has 1,024 pixels, or 512 pairs, and every pair costs one cycle. With
opaque layers a span needs one fetch, and a pair in which two such spans
start costs a second cycle. A line with 256 active edges has at most 256
spans that need a fetch, because the span left of the first crossing sees
every counter at zero and shows the background. Each pair of the second kind
uses two of those fetches, so there are at most 128 of them, and the line
takes at most

.. math::

   512 + \frac{256}{2} = 640

cycles. The bound is met exactly, with no margin, when 256 one-pixel spans sit
at the left end of the line: 256 fetch cycles paint 128 pairs, and the other
384 pairs take one cycle each. With the narrow spans at the right end the
order changes (384 background pairs first, then the 256 spans at one per
cycle) and the count is the same. The edge pass of 256 cycles runs beside the
compositor through the span queue, so the compositor sets the line time.

Other layers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Cost
   * - Opaque layers, up to 256 active edges
     - At most 640 cycles per line
   * - Each transparent layer over a pair
     - One more cycle for that pair, so a pair with a bottom layer and three
       transparent layers takes 4 cycles
   * - Image words
     - One FIFO read per word popped, so a pair covered by two image
       rectangles takes two cycles
   * - Line writer
     - 512 cycles per line, beside the compositor
   * - More than 256 active edges on a line
     - One more stepper cycle per edge, and the line may pass 640 cycles

A full-width opaque image costs no extra cycles, because while the FIFO is
empty the words pass through the flop stage and the single-ported macro is
neither written nor read.

Band boundary
~~~~~~~~~~~~~

The records of a band that has no FILL or IMAGE command enter while the band
before it renders. A line takes at least 512 cycles, one per pixel pair, and
reads the new-edge buffer at most 256 times, so at least 256 cycles per line
are left for intake writes. That is enough for the up to 256 records that
start on the next band's first line, and a band boundary then adds no cycles, as long as the DMA engine keeps the edge
stream full. The throughput figure spans a boundary, so the workload run
measures this.

Cost of a fill change
~~~~~~~~~~~~~~~~~~~~~

A FILL or IMAGE command waits until the band before has left the compositor,
and nothing behind it enters meanwhile. After it, the records of the band's
first line enter at one per cycle, and the stepper reads each of them through
the same single port. With n FILL and IMAGE words, up to 256 starting records
and a latency of L cycles from a buffer read to the compositor's first fetch,
the time from the previous band's last line leaving the compositor to the new
band's first line leaving it is at most

.. math::

   n + 256 + 256 + L + 640 = n + L + 1152

cycles. This bound takes the edge pass and the painting one after the other,
so the real gap is shorter. The design review put it near 1,190 cycles for a
single FILL word. L follows from the RTL and is not yet known. FILL entries
stay in force across bands, so you need to send them only when they change,
for example once before the five passes over a band.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Domain
   * - ``clk``
     - South, middle
     - 120 MHz (8.333 ns)
     - Every unit but the ring node
   * - ``ring_clk``
     - North
     - 25 MHz (40 ns), asynchronous to ``clk``
     - Ring node and its two registers

Each domain has its own reset pin, ``rst_n`` and ``ring_rst_n``, asserted
asynchronously and released through ``kb_reset_sync``, a two-stage
synchronizer. Each reset is also brought, synchronized, into the other domain,
so that either reset returns both halves of every handshake to idle. A reset
of one domain alone therefore never creates, repeats or loses a transfer. The
held data words of the handshakes are not reset. What you see at the ports
during and after each reset is in "Kangaroo-BRE interface", section Resets.

Every path between the two domains is either a synchronized request or
acknowledge, or a held word that stays stable while it is read. The
constraints bound each such path to one ``clk`` period (8.333 ns) without
clock latency, so that a held word settles before the request or acknowledge
that announces it has passed its synchronizer. Hold is not checked between
the domains.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 120 MHz
     - 25 MHz
     - 0
     - 0
   * - ``shift``
     - 25 MHz
     - 25 MHz
     - 1
     - 1

Scan is full. Every flop is in a chain, with eight chains in the ``clk``
domain (``scan_in[7:0]`` to ``scan_out[7:0]``) and one in the ``ring_clk``
domain (``scan_in[8]`` to ``scan_out[8]``), so no chain crosses a domain. The
scan ports are declared in the RTL with the outputs tied low, and the chains
are stitched in the layout by location. The latches of the SRAM wrappers are
not in a chain. ``test_mode`` at 1 passes both reset pins straight to the
logic, so the reset pins are controlled from outside during test.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``kb_clock_gate``, with
``scan_en`` on the test enable, so every gated clock runs during shift. They
stop the clock of these groups while they are idle or not being written:

* the level table, with a gate for each level's counter and for its flags,
* the insertion window,
* each entry of the span queue,
* the compositor datapath and the image rectangles,
* the line writer datapath.

Floorplan and clocking
----------------------

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 4
     - 4 x 93,180.53 = 372,722.14
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 1
     - 70,849.89
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 2
     - 2 x 150,102.40 = 300,204.81
   * - Total
     -
     - 7
     - 743,777

Above 256 fill levels the fill table takes a 512x64 macro, which adds
79,253 um2 to the total.

Core size
~~~~~~~~~

The core is a rectangle of 1.6:1 (width to height) at 53 % starting
utilization, counted as the cells of the scan netlist and the macros over the
core area. With A_cells the cell area of the netlist with its scan flops,

.. math::

   A_{core} = \frac{743{,}777\ \mu m^2 + A_{cells}}{0.53}, \qquad
   H = \sqrt{A_{core} / 1.6}, \qquad W = 1.6\,H

.. list-table::
   :header-rows: 1

   * - Source of A_cells
     - A_cells (um2)
     - A_core (um2)
     - W x H (um)
   * - Plan estimate
     - 650,000
     - 2,629,768
     - 2,051 x 1,282
   * - First synthesis of the scan netlist
     - pending first synthesis
     - pending first synthesis
     - pending first synthesis

The row "pending first synthesis" is filled from the cell area that the first
synthesis at the chosen ``FILL_LEVELS`` reports, with the area of the scan
flops in place of the plain ones. The outline is fixed at RTL freeze and does
not change after it.

Placement
~~~~~~~~~

The SRAMs have all their pins on one long edge, on Metal2, and block Metal1 to
Metal4, so only Metal5 crosses them. They are placed unrotated, R0 with the
pins down or MX with the pins up, with the pins facing the logic that uses
them. A macro that sits on the core edge is flush with it, and macros are at
least 40 um apart, so north-south routes pass through the gaps in the macro
rows. The first floorplan is drawn below for the estimated core, to scale in
width only.

::

                                                             north: ring_* pins
     +------------------------------------------------------------------------+
     |+--------------------------+ +--------------------------+               |
     || NEB 256x64, R0           | | AEL A 256x64, R0         |   ring node   |
     |+---------pins v-----------+ +---------pins v-----------+               |
     |                                                                        |
   edge_* ->   edge intake             stepper, insertion window,             |
     |                                 side buffer, merge                     |
     |                                                                        |
     |+--------------------+       +---------pins ^-----------+               |
     || FILL 256x48, R0    |       | AEL B 256x64, MX         |               |
     |+------pins v--------+       +--------------------------+               |
     |                                                                        |
     |                                            +--------------------------+|
     |         span generator                     | LB0 512x64, R0           ||
     |         (level table)                      |                          ||
     |                                            +---------pins v-----------+|
   img_* ->    image FIFO        compositor          line writer           -> pix_*
     |                                            +---------pins ^-----------+|
     |+---------pins ^-----------+                | LB1 512x64, MX           ||
     || IMG 256x64, MX           |  clk, rst_n,   |                          ||
     |+--------------------------+  scan_*        +--------------------------+|
     +------------------------------------------------------------------------+
                         south: clock and test pins

The stepper sits between the two active edge lists, whose pins face it from
above and below, with the new-edge buffer beside them. The level table is the
densest knot of the design (every counter behind a 256-way read multiplexer
and a 256-bit priority encoder), so it sits at the center between the stepper
and the compositor, away from the macro channels. The fill table faces the
compositor from the west, the image FIFO from the south-west, and the line
writer sits between the two line buffers at the east edge. These positions are
the starting point. The placement density, the congestion map and the worst
paths may move them before RTL freeze.

Pins
~~~~

Pins lie only where no macro is flush with the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
   * - West, upper half (between NEB and FILL)
     - ``edge_*``
     - 68
   * - West, lower half (between FILL and IMG)
     - ``img_*``
     - 67
   * - East (beside the line writer)
     - ``pix_*``
     - 68
   * - North, east end (over the ring node)
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 98
   * - South, middle (between IMG and LB1)
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - 22
   * - Total
     -
     - 323

On the estimated core the north edge is free of macros for about 400 um at
its east end, so the 98 ring pins need a pitch of about 4 um there.

Power grid
~~~~~~~~~~

The grid uses the Metal1 rails of the rows, horizontal Metal5 straps, and
vertical TopMetal1 straps that are the block's supply pins. The Metal5 straps
cross every SRAM's Metal4 supply stripes (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and connect to them. TopMetal2 is left free for the chip's own
grid. The strap pitch is set from the static IR drop limit of 3 % per rail
(36 mV at the typical 1.2 V corner), with the supply fed at the points where
the chip's TopMetal2 straps cross the block's TopMetal1 straps. The pitch and
the drop figure come from the first power grid run, which has not been made.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge and is balanced to every flop,
latch and SRAM clock pin. ``ring_clk`` enters from the north and has its own
small tree in the north-east. The targets are in the timing budgets below.

SRAM input latch
~~~~~~~~~~~~~~~~

Each SRAM wrapper passes address, data, mask and enables to the macro through
an ``sg13g2_dllrq_1`` latch that is open while ``clk`` is low. The macro's
inputs then change half a cycle after the rising edge, and the macro samples
at the next rising edge what the logic presented in this cycle. The macro's
input hold, up to 1.05 ns at the slow corner, is met by design, where a
register launching on the rising edge gives only about 0.3 ns. Without the
latch, hold repair would put a delay cell on each of about 600 SRAM inputs,
and the kit update bans those cells. The wrappers also tie ``A_DLY`` to 1 and
the BIST inputs off, as the macro datasheet asks.

Timing budgets
--------------

Every figure is for the slow corner (1.08 V, 125 C) with 5 % derate early and
late on cells and nets, unless it says otherwise. Hold is checked at the fast
corner too. Port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` in the constraints).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - ``clk`` period
     - 8.333 ns, setup uncertainty 0.25 ns, hold uncertainty 0.05 ns
   * - ``ring_clk`` period
     - 40 ns in ``func``, both clocks 40 ns in ``shift``
   * - Edge stream inputs
     - 3.3 ns
   * - Image stream inputs, ``pix_tready``
     - 3.7 ns
   * - Stream outputs (``edge_tready``, ``img_tready``, ``pix_*``)
     - 4.2 ns
   * - Ring inputs and outputs
     - 18 ns each way against ``ring_clk``
   * - Drive and load at every port
     - ``sg13g2_buf_2``, 20 fF
   * - Insertion delay
     - At most 2.7 ns to every flop and SRAM clock pin, planned at 2.3 ns
   * - Skew
     - 0.6 ns over all sinks, of which up to 0.4 ns may launch SRAM clocks
       early
   * - Trial netlist
     - Placed WNS no worse than -0.42 ns (5 % of the period), with scan flops,
       clock gates, derate and uncertainty

``pix_tready`` has no budget of its own in the requirements and takes the
later input budget, 3.7 ns.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Derivation
     - Time left
   * - Register to register
     - 8.333 - 0.25
     - 8.083 ns
   * - Edge input to register
     - 8.333 - 3.3 - 0.25
     - 4.783 ns
   * - Image input or ``pix_tready`` to register
     - 8.333 - 3.7 - 0.25
     - 4.383 ns
   * - Register to stream output
     - 8.333 - 4.2 - 0.25
     - 3.883 ns
   * - Ring, each way
     - 40 - 18 - 0.25
     - 21.75 ns
   * - 256-word SRAM read to its capture register
     - 8.333 - 0.25 - 1.05 x 5.2
     - 2.623 ns
   * - 512-word SRAM read to its capture register
     - 8.333 - 0.25 - 1.05 x 6.4
     - 1.363 ns
   * - SRAM input hold, through the latch
     - 8.333 / 2 - 0.6 - 1.05 - 0.05
     - 2.467 ns
   * - Insertion delay after the kit update
     - 2.7 - 2.3 x 1.12
     - 0.124 ns

The SRAM clock-to-output at the slow corner is 5.2 ns for the 256-word macros
and 6.4 ns for the 512-word ones, and grows with the load on the output pin.
The capture register therefore sits at the macro's pins, and the read path
keeps the 1.36 ns above for the wire and the register's setup. An SRAM clock
launched up to 0.4 ns early adds to it. The hold figure leaves out the latch's
own delay, which only adds to it. On the input side the latch gives the
address and data half a cycle from the falling edge to the macro's setup,
which is estimated to leave about 2.4 ns of setup slack. Logic that reaches the
latch after the falling edge borrows from that half cycle.

The insertion delay is planned 0.4 ns under its cap so that the 12 % extra
wire capacitance of the kit update still fits. Even if the whole delay grew by
12 %, 2.3 ns would become 2.58 ns. Each port register should sit near the
mean clock arrival, because the port budgets count from it.

Two loops set the edge rate and must stay one cycle each: the insertion
window's compare-and-shift and the winding counter's read, add and write-back.
The design review estimated them at about 5.8 ns and 4 ns derated, against the
8.083 ns available. Their slack is recorded at every layout, because the
extra capacitance of the kit update hits both.

Size plan
---------

The size is set by the parameter ``FILL_LEVELS``, planned at 256 and accepted
from 128 to 320. The level table grows by about 40 cells per level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells at 256 levels
     - First synthesis
   * - Span generator with level table, rule, opacity and image flags
     - 12,500
     - pending first synthesis
   * - Compositor with image rectangles
     - 6,500
     - pending first synthesis
   * - Edge stepper, window, side buffer and merge
     - 5,000
     - pending first synthesis
   * - Edge and image intake
     - 3,000
     - pending first synthesis
   * - Line writer, ring node, registers, SRAM wrappers and input latches
     - 3,500
     - pending first synthesis
   * - Synthesis buffers
     - 3,000
     - pending first synthesis
   * - Total
     - 33,500
     - pending first synthesis

The first synthesis runs at 256 levels and counts N cells. ``FILL_LEVELS`` is
then set to the value in 128 to 320 that comes nearest to 31,000 cells,

.. math::

   FILL\_LEVELS = 256 + \frac{31{,}000 - N}{40}

and a second synthesis at that value confirms the count. With the plan's
33,500 cells this gives about 193 levels, so the 256x48 fill table stays. Above
256 levels the fill table takes the 512x64 macro. The ceiling is 62,000 cells.
The chosen value, the count and the run that made it will replace the
placeholders in this section.

Kit update and ECO
------------------

The frozen database is built from the kit as installed, with no cell held back
in advance. The foundry's late release then does two things, and both are
taken by ECO on the signed-off database:

* It bans the delay cells and the drive-1 AND-OR-INVERT cells of five or more
  inputs. In the installed kit these are ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_a221oi_1``.
* It raises wire capacitance per unit length by 12 % on Metal1 to Metal5.

A kit script derives the banned list and the scaled layer values from the
installed kit at build time, so neither is typed in by hand. The ECO keeps
the outline, the pins and the SRAM placement, and leaves the ECO database with
no banned instance. It may add, remove or resize at most 8 % of the
standard-cell instances, about 2,480 at 31,000 cells, which keeps the frozen
floorplan's review valid.

Each banned instance in a layout is priced by the changes that replace it at
the slow corner:

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Changes
   * - ``sg13g2_a221oi_1``
     - 3 (removed, ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1`` added)
   * - ``sg13g2_dlygate4sd1_1``
     - about 3
   * - ``sg13g2_dlygate4sd2_1``
     - about 4
   * - ``sg13g2_dlygate4sd3_1``
     - 5 or 6

The priced total and the slack of both one-cycle loops are recorded at every
layout from the first one. The layout check fails when the priced total passes
1,500, which leaves about 1,000 changes for the repair that the extra
capacitance needs. The ECO has its own sign-off configuration with the same
limits, a table of what stays frozen, and its own targets.

Verification
------------

A reference model computes every pixel of a band from the words sent to the
block, by the rules in "Kangaroo-BRE interface", section Rendering. The
self-checking top-level testbench is written from this specification and the
interface, independently of the RTL, and compares every pixel word and
register read with the model. Its runs are chosen by name (``+test=NAME``),
and each finding of the design review names the run that covers it, in
"Kangaroo-BRE design review".

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - Sustained traffic over two bands at the worst line, with the
       throughput figure below
   * - ``images``
     - Images by position, hidden and overlapping images, transparent layers
       over images, full-width opaque images
   * - ``rules``
     - Both winding rules under opaque and transparent layers, 256 crossings
       of one level, alpha values at the ends of their range
   * - ``column``
     - The fifth tile column, x and dx at their limits
   * - ``sorting``
     - Edges that overtake others, converging edges, starting edges
       interleaved with continuing ones
   * - ``records``
     - Malformed words before, inside and between bands, and a next list
       over its 256-edge cap
   * - ``bands``
     - Fill changes between bands, records that enter while a band renders,
       empty and short bands
   * - ``registers``
     - The registers and the ring frame cases, and ``BG_COLOR`` on background
       lines
   * - ``core_reset``, ``ring_reset``
     - Each reset alone in mid-band, after odd and even transfer counts,
       with traffic from the first cycle after it
   * - ``stalls``
     - Stream cases with random gaps on both input streams and random
       back-pressure on ``pix_tready``, chosen by the seed

One run is a sustained workload. It prints ``FIGURE line_cycles N``, the
longest interval in cycles between the last words of consecutive lines on
``pix_*``. The workload spans at least two consecutive bands, boundary
included, with 256 active edges on every line, opaque color and opaque image
layers, narrow spans at both ends of some lines, and ``pix_tready`` held at 1.
Sign-off reads the figure as ``bench_line_cycles`` and holds it to 640 at
most. The same run gives the switching activity for the power and IR drop
figures.

Beyond the sign-off command, the project's own scripts cover a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, and a layout check that holds the
placed design to this floorplan (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers) and to the priced banned-cell limit.

No result of these runs or of any synthesis or layout is recorded yet, so
this page holds no measured figure.

RTL freeze
----------

RTL freeze has not been declared. At freeze, ``FILL_LEVELS``, the core outline
and the pin order are fixed, the outline joins the specification's limits, and
coverage joins the checks run on every landing.
