Kangaroo-BRE specification
==========================

Kangaroo-BRE is the display-list band renderer of the printer controller. It
turns the display list of one band into contone CMYK lines of 1,024 pixels at
32 bits per pixel, and sends them to the halftone engine. One pass covers one
tile column, so you send each band five times to cover an A4 page at 600 dpi
(4,961 pixels wide). The block is built for IHP SG13G2 at 120 MHz with seven
SRAM macros, and in a second speed grade at 133 MHz (section 133 MHz speed
grade). The requirements plan about 31,000 standard cells, and the block
synthesizes to 44,960 at its smallest accepted size (see Size).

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
     - ``kb_edge_stepper``, ``kb_insert_window``, ``kb_side_buffer``,
       ``kb_prefetch_fifo``
     - Merges the current list, the records that start on the line and the
       side buffer, sends one crossing per edge, steps each edge and inserts
       it into the next list
     - active edge lists A and B
   * - Span generator
     - ``kb_span_gen``, ``kb_level_table``, ``kb_level_priority``,
       ``kb_top_bits``
     - Updates the winding counter of each crossing's level, applies the
       level's rule, finds the top four visible levels and queues spans
     - none (flops)
   * - Compositor
     - ``kb_compositor``, ``kb_image_rects``, ``kb_blend_pixel``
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
     - While the buffer holds no record of the band being stepped, a record of
       that band passes it through a two-word delay line and the macro is
       idle. Otherwise the read wins and the intake holds the record in its
       input stage.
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

On later lines an edge can leave that range. From x0 = 8,191.996 with dx =
127.999, after 126 steps it lies at about 24,320, and the mirror case reaches
-24,320. The active list therefore keeps x with 16 integer bits (-32,768 to
32,767.999), so x stays exact on every line of a band and never wraps. The
crossing pixel is clamped to the column only when it is computed, and an
edge that has left the page simply stays beyond the column's end.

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
   The current list and the new-edge buffer are each read ahead into a queue
   of four entries, which hides the two-cycle SRAM read. Each edge gives one
   crossing (pixel, level, direction) to the span generator. Its x is then
   stepped, and the edge goes to the insertion window unless its line count
   is used up.

Insertion window
   The window holds eight entries sorted by x. Once it is full, each further
   edge makes it write one edge to the next list, and an edge that has moved
   left past an edge already written goes to the side buffer, which the next
   pass merges like starting edges. "Kangaroo-BRE interface", section Line
   marks, gives which edge is written. The compare-and-shift is a loop of one
   cycle. The next list holds at most 256 edges, and a further edge is
   dropped, counted in ``LIST_DROPS`` and marked on ``pix_tuser``.

Side buffer
   One buffer of eight entries serves two lines at once. It holds the late
   edges that the current pass is still merging and the late edges that the
   window sets aside for the next line, and each entry is tagged with the
   parity of its line. Entries of the line being merged stay at the bottom in
   x order and are the only ones the merge sees. Entries for the next line
   sort behind them by x, and become visible when the parity turns at the
   line change. An edge is written out of order only when all eight places
   are taken, counting both lines. Such an edge is counted in
   ``OUT_OF_ORDER`` and marked on ``pix_tuser``.

Starting edges
   Every edge of the pass waits for the new-edge buffer, not only the pass's
   end. An edge is sent only when the buffer's head record is known, either
   starting after line N, or starting on line N (it then takes part in the
   comparison by x), or when the band's last record has arrived and been
   read. A record that the DMA engine holds back therefore delays the line
   but never changes it, and the pass for line N ends only under the same
   condition.

   A record of the band being stepped passes the new-edge buffer while the
   buffer holds none of that band's records and the stepper's read-ahead
   queue has room. It is delayed two cycles, as a read would be, so the
   queue receives the records in stream order. Records of a later band, and
   every record that arrives while the buffer holds some of its band, are
   written and read as before, and once the stepper has read the last of
   them the records pass again. While the read-ahead queue holds records of a
   later line, the records behind them are written to the buffer and read
   back, because reads win the port, so the stepper still takes one edge per
   cycle and only the intake waits. In the ``startup_right_left`` case 156
   of the 512 records went through the buffer this way.

Spans
   The span generator reads the counter of the crossing's level through a
   multiplexer of ``FILL_LEVELS`` ways, adds the direction and writes it back
   in the same cycle. A level is inside when its counter is odd (even-odd) or
   nonzero (nonzero), by the rule bit held beside the counter. The inside bit
   is kept in a flop, written with the counter from its new value. A pipeline
   of four register stages behind the counters finds the top four inside levels,
   stopping at the first opaque one. It cuts the levels into groups of 16,
   picks the four highest live groups and then the highest levels within
   them. Counters are 9 bits, exact for 256 crossings of one level, and are
   cleared at the start of every line. Crossings that fall between
   the same two pixel centers update their counters but give one span, so a
   span that covers no pixel never reaches the compositor.

Span queue
   A queue of 256 places and the register that presents its head sit between
   the span generator and the compositor. A span's top layer takes one place,
   which also holds the span's stop and marks, and the layers below it share
   places of two levels each, bottom layer first. A span of no layer
   (background) or one layer therefore takes one place, a span of two or
   three layers two places, and a span of four layers three, so every place
   stands for at least one compositor cycle. The second level of a shared
   place repeats the first when the span has no layer for it, which never
   happens within a span. The stop is stored without its bit 10, which is set
   exactly when the other ten bits are 0. A place is 21 bits at 128 levels
   and 23 at 320. The places are spread over four banks, and the up to three
   places of a span are written in one cycle, one to each bank. The queue lets the edge pass run
   ahead of the compositor while it paints a wide span, and it covers the
   pipeline latency at the change of line. The section "Edge pass against a
   wide span" below derives its size.

   The span generator counts the places held and reserves three places, as
   many as a span of four layers takes, for every token in flight, because a
   token's layer count is known only when its span is written. It stalls the
   stepper when fewer than six places are free. Three take the token that
   arrives in the cycle of the decision and three the token that the stepper
   sends in the cycle it sees the stall, because the stall is registered.
   A token whose crossing lies at the pixel of the token before it, or right
   of the column, never closes a span. The stepper marks it, sends it through
   a stall, and it reserves no place.

Compositor
   The compositor fetches one fill entry per cycle, one for an opaque span and
   one per layer for a transparent one, and writes one pixel pair per cycle. A
   pair shared by two spans is assembled and written once. The fetched layers
   wait in a buffer of 16 entries until the last pair of their span is
   written. A pair shared by two spans of four layers holds 8 of them, and the
   next such pair's 8 layers are fetched while it is blended, so the fetch
   never waits for the blend. A background span
   takes an input cycle but no fetch, and it completes through the same
   two-cycle stage as a fetched span, so every pair is written a fixed five
   cycles after its last span is taken. With a shorter path for background
   spans, a line of fetched spans after a line that ends in background spans
   took 641 cycles (case ``startup_right_left``, line 1).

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

The workload run of the testbench measured a worst line of 638 cycles at
commits 912f64e and ab542ce, two cycles inside the bound, on the first line of its first
case's second band. Lines 2 and 7 of that case (128 continuing and 128
starting edges at x 896 to 1,023 after a line of 256 one-pixel spans at the
right end) took 639 cycles with the 32-span queue and take 573 now. The other
lines take 512 to 637 cycles.

Edge pass against a wide span
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound of 640 cycles holds only while the compositor sets the pace. When
it paints a wide span, the edge pass runs ahead until the span queue is full
and then stalls. From then on the stepper is only as far ahead as the queued
places, each at least one compositor cycle. Crossings beyond either end of the
column, and crossings between the same two pixel centers, give no place. They
pass a stall, but they still take the stepper a cycle each, so when the
stepper meets a long run of them behind a full queue the compositor finishes
the queued places and then waits.

The longest such run spans two lines. Take a line L with wide background and
then N one-pixel spans at the right end, with its other 256 - N edges right of
the column, followed by a line L + 1 whose 256 edges all lie outside the
column, so that its only span closes with its line end. Let Q be the places
queued when the stepper stalls in L, with N at least Q. When the background
ends, the compositor has about N + 1 cycles of work left in L, while the
stepper still has (N - Q) + (256 - N) + 1 tokens of L and 257 tokens of
L + 1 before L + 1's first place. L + 1 then follows L after about

.. math::

   512 + (514 - Q) - (N + 1) = 1025 - Q - N \le 1025 - 2\,Q

cycles, which stays within 640 only for Q of at least 193. With the outside
edges left of the column the count is 769 - Q, and the line L itself takes
at most about 769 - 1.5 Q. Up to five tokens are in flight between the
stepper's token register and the queue, and each holds three places, so a
full queue of 256 places still holds at least 256 + 1 - 6 - 5 x 3 = 236
places when the stepper stalls. The estimate then gives at most 553 cycles
plus the pipeline latency of about 12 cycles.

Spans with layers change the count through the places that a span takes.
With N one-pair spans of k layers each, p places a span (1, 2, 2 and 3 for k
of 1 to 4) and S = Q / p spans queued at the stall, the compositor has N k
cycles left in L when the background ends, and the stepper 514 - S tokens.
L + 1 then follows L after about

.. math::

   512 + (514 - S) - N\,k \le 1026 - S\,(1 + k)

cycles, which is 554, 672, 554 and 633 cycles for k of 1 to 4 with Q of 236.
For two layers a span the estimate does not show the bound. It takes N as
small as S, where the layered tokens all fit in the queue before the
background ends and the outside tokens behind them then pass the stall
during the background, and it leaves out the compositor's span buffer, which
takes up to five spans ahead of the one it paints. For these spans the bound
rests on measurement. The ``layered_next`` run of the stress testbench
("Top-level testbench", section Stress testbench) sweeps N from 76 to 250
with 0 to 3 transparent layers over an opaque one, with the outside edges
left and right of the column, at both level counts, and its worst line after
a line of layered spans took 606 cycles. Its ``layered_two`` run sweeps
one-pair spans of exactly two layers (an opaque one and a transparent one
over it) with N of 120 to 160, where the queue stops holding the whole line,
and its worst line took 638 cycles (N of 136).

A queue of 128 places (commit 912f64e) held at least 101 places when it
stalled. It met the first line of such a pair, and the review of that change
found the second: lines that followed one-pixel spans filling the queue took
656 to 885 cycles (R18 in "Kangaroo-BRE design review"). The second case of
the workload run (``workload_narrow``) has 15 lines of the first kind. With
the 32-span queue (commit 711c3ac) 13 of them took 658 to 901 cycles, and
with 128 and 256 places they take 527 to 574.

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
     - One more cycle for that pair, counted for each span that covers the
       pair, so a pair with a bottom layer and three transparent layers takes
       4 cycles, and a pair of two spans of a bottom and three transparent
       layers each takes 8 cycles
   * - Image words
     - One FIFO read per word popped, so a pair covered by two image
       rectangles takes two cycles
   * - Line writer
     - 512 cycles per line, beside the compositor
   * - More than 256 active edges on a line
     - One more stepper cycle per edge, and the line may pass 640 cycles

These costs add to the 640 cycles of a line. A full-width opaque image costs
no extra cycles, because while the FIFO is empty the words pass through the
flop stage and the single-ported macro is neither written nor read.

Band boundary
~~~~~~~~~~~~~

The records of a band that has no FILL or IMAGE command enter while the band
before it renders. They never reach the band that renders. The intake counts
the records of each band in the new-edge buffer (up to three bands), and the
stepper reads only the records of the band that it renders. It takes the next
band, with the column of its BAND command, only after the last line of the
current one. The compositor takes each band's column from a queue of four, and
FILL and IMAGE commands wait until every band before them has left the
compositor, so a band without them renders with the fills and rectangles of
the band before. A line takes at least 512 cycles, one per pixel pair, and
reads the new-edge buffer at most 256 times, so at least 256 cycles per line
are left for intake writes. That is enough for the up to 256 records that
start on the next band's first line, and a band boundary then adds no cycles,
as long as the DMA engine keeps the edge stream full. The throughput figure spans a boundary, so the workload run
measures this.

Cost of a fill change
~~~~~~~~~~~~~~~~~~~~~

A FILL or IMAGE command waits until the band before has left the compositor,
and nothing behind it enters meanwhile. The band's records then reach a
renderer that has nothing else in flight, so its line 0 is paced like the
first line on an idle renderer (section Start-up lines). With n FILL and
IMAGE words and R records starting on line 0, the first pixel word of line 0
leaves at most

.. math::

   n + R + 535 \le n + 791

cycles after the band before has left the compositor. Every word takes its
cycle at the intake, so n counts every FILL and IMAGE word of the band,
dropped ones included, and every other word that the intake drops ahead of
the last record of line 0. The design review put
the gap near 1,190 cycles for a single FILL word, when each record still
crossed the new-edge buffer twice. FILL entries stay in force across bands,
so you need to send them only when they change, for example once before the
five passes over a band. This is the one case in which a line that follows
another line is not held to 640 cycles.

The ``fill_change`` run of the testbench measures the bound at the ports for
R = 256 with one FILL word (n = 1, bound 792 cycles) and with a FILL word for
each of the 128 levels (n = 128, bound 919 cycles). It gave 790 and 917 cycles
(sign-off's bench check at commit 38ab837). How the bench places the instant
at which the band before left the compositor is given in "Top-level
testbench", section Fill change. IMAGE words and transparent layers on line 0
are not measured.

Start-up lines
~~~~~~~~~~~~~~

An idle renderer has sent every line of the bands before on ``pix_*``.
When a band reaches an idle renderer, the stepper takes it as soon as its
BAND command is in and starts the pass of line 0 with the new-edge buffer
empty. The records of the band's first lines then enter while those lines are
stepped, and these lines are the band's start-up lines. Each such record
passes the new-edge buffer (section Starting edges), so the stepper takes the
records at one per cycle, the rate at which the DMA engine offers them (a
record is one 64-bit word of the edge stream). A pass with A edges of the
current list and R records that arrive during it therefore takes at most
A + R cycles of merging, and it ends 5 cycles after its last edge is taken,
because the first record of the next line must reach the head of the
read-ahead queue.

Line 0 of a band that reaches an idle renderer has no line before it, so its
time is a latency. It is counted from the cycle in which its first record is
taken to the cycle in which its first pixel word leaves, because the line
writer sends a line only once it is complete. The counts below were read from
the RTL and traced in the ``startup`` run:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - Last record of line 0 taken after the first
     - R - 1
   * - Pass end after the last record is taken
     - 5
   * - Line end at the compositor's input (3 in the stepper, 7 in the span
       generator)
     - 10
   * - First pair written after its span is taken
     - 5
   * - Pairs left when the last crossing lies at the left end, with one more
       fetch for a pair in which two spans start
     - 512
   * - First pixel word after the line is complete
     - 4

Line 0 therefore takes at most

.. math::

   (R - 1) + 5 + 10 + 5 + 512 + 4 = R + 535 \le 791

cycles for R of up to 256 records on opaque layers. Each transparent layer
adds a cycle per pair here too.

Every later line follows another line and is held to 640 cycles, counted from
the last pixel word of the line before, as in the workload. The compositor
sets that pace as long as each crossing reaches it before it is needed, and
the records' rate gives that margin. Let P(N) be the cycle in which the pass
of line N ends. The stepper begins the next pass within 3 cycles, takes at
most 256 edges at one per cycle and ends the pass at most 8 cycles after its
last edge, so P(N + 1) is at most P(N) + 267. The first crossing of line N
reaches the compositor at least 14 cycles after P(N - 1), and the compositor
then paints line N for at least 512 cycles. It therefore completes line N no
earlier than

.. math::

   P(N - 1) + 14 + 512 \ge P(N) - 267 + 526 = P(N) + 259

The last crossing of line N + 1 reaches the compositor 10 cycles after
P(N + 1), by P(N) + 277. When the compositor takes up line N + 1 at the
completion of line N, at most 18 cycles of crossings are still to come, and
after the last of them at most 5 + 513 cycles of work remain. The line thus
takes the compositor's own count of at most 640 cycles (section Worst opaque
line), with at least 100 cycles to spare on the records.
The same holds at a band boundary. When the records of the next band begin to
arrive only as the last pass of the band before ends, the stepper takes the
next band 3 cycles after that pass, and the band before still holds its
last line's 512 cycles of painting. When the stepper is held by a full span
queue instead, the compositor has at least 229 queued places of work and
the margin is larger (section Edge pass against a wide span).

Two exceptions remain. Line 0 after an idle renderer has no line before it
and takes R + 535 cycles as above, and the first line of a band with FILL or
IMAGE commands waits for the band before (section Cost of a fill change).
When the DMA engine leaves gaps in the edge stream or the line writer is held
on ``pix_*``, the streams set the pace and no line time is promised.

The ``startup`` run of the testbench holds every line that follows another
line to 640 cycles and line 0 of each band on an idle renderer to 791. Its
figures are in "Top-level testbench", sections Start-up lines and With the
record pass.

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

Each domain has its own reset pin, ``rst_n`` and ``ring_rst_n``, driven from
a register on the domain's clock. It asserts the reset at once and releases it
through ``kb_reset_sync``, a two-stage synchronizer, and it closes the
domain's port handshakes through one gate each, so that they change in a
path that is timed from the pin's input budget to the outputs' budgets.
The ring side's copy of ``core_ready`` is not reset with the ring, so the
ring node knows the core's state from its first slot after a ring reset. Each reset is also brought, synchronized, into the other domain,
so that either reset returns both halves of every handshake to idle. A reset
of one domain alone therefore never creates, repeats or loses a transfer. The
held data words of the handshakes are not reset. What you see at the ports
during and after each reset is in "Kangaroo-BRE interface", section Resets.

A short core reset needs one more step. After the core leaves reset,
``core_ready`` rises only once the ring node has echoed it back low
(``core_ready_seen``, synchronized), and then only in a later cycle in which
the request is low. The extra cycle covers the two synchronizers resolving a
cycle apart. The ring node answers with an error every core access that it
holds without an acknowledge while it sees ``core_ready`` low, so a request
that the ring refused during the reset is never served after it.

A reset never reaches a flop of the other domain as an asynchronous clear.
The ring's reset enters the core only as data through ``kb_sync``, and the
core's reset reaches the ring only through ``core_ready`` and its synchronizer.
A reset in one domain therefore cannot change a register load that is under
way in the other, and a reset of any length is seen on the other side. The
ring logic stays in reset for at least two ``ring_clk`` cycles (80 ns), which
the core samples about nine times, and a core reset holds ``core_ready`` low
until the ring has echoed it.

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
logic, so the reset pins are controlled from outside during test. The
placement of run r06 stitched 12,865 flops into eight chains of 1,595 or
1,596 flops on ``clk`` and one of 100 flops on ``ring_clk``. Each
synchronizer's first stage is stitched just before its second stage, so no
chain ends on a first stage.

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` cells behind ``kb_clock_gate``, with
``scan_en`` on the test enable, so every gated clock runs during shift. Most
of them clock one register word that is written only now and then. A gate per
word replaces the hold multiplexer that every bit of the word would otherwise
need. For the winding counters this took the span generator from 25,541 to
15,594 cells at 256 levels in a trial synthesis (commit 1f2037f), and it keeps
a multiplexer out of the counter's one-cycle loop.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Register group
     - Gates
     - Clock enabled when
   * - Winding counter and inside bit of each level
     - ``FILL_LEVELS``
     - A crossing of that level arrives, or the line ends and every counter
       is cleared
   * - Rule, opacity and image flags of each level
     - ``FILL_LEVELS``
     - A FILL command writes that level
   * - Each place of the span queue
     - 256
     - A layer is written to that place
   * - Compositor layer entries, span entries, operand and pixel registers
       and background color
     - 21
     - The entry is written, or the pixel datapath advances
   * - Image rectangles
     - 8
     - An IMAGE command writes that rectangle
   * - Insertion window
     - 1
     - The stepper is not idle
   * - Line writer output datapath
     - 1
     - A word is on its way to ``pix_*``
   * - Capture registers of each SRAM wrapper
     - 7
     - The cycle after a read (``read_pending``)

At 128 levels this gives 550 gates, which is the count of the synthesis of
commit 4ccafae (RTL of commit b6abde3), and it would give 806 at 256 levels.
The seven gates of the SRAM wrappers came with commit b6abde3, which gives
each wrapper one gate for its capture registers in place of a hold
multiplexer on every captured bit. This takes the multiplexer off every SRAM
read path, which the 133 MHz grade needs (section SRAM reads), and the logic
of 419 multiplexers out of the netlist (section Cells by unit). The synthesis
of commit adc214a held 543 gates, all but these seven.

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
core area. With A_cells the cell area of the netlist, each flop counted at the
area of its scan twin,

.. math::

   A_{core} = \frac{743{,}777\ \mu m^2 + A_{cells}}{0.53}, \qquad
   H = \sqrt{A_{core} / 1.6}, \qquad W = 1.6\,H

The floorplan rounds H to whole rows (3.78 um) and W to whole sites
(0.48 um).

.. list-table::
   :header-rows: 1

   * - Source of A_cells
     - A_cells (um2)
     - W x H (um)
     - Utilization
   * - Plan estimate
     - 650,000
     - 2,051 x 1,282
     - 53 %
   * - First synthesis, 256 levels (commit 2fc7b03, run p01)
     - 1,013,633
     - 2,304.48 x 1,440.18
     - 53 %
   * - Synthesis at 128 levels aimed at 8.0 ns (commit 3917327, runs p08
       and r03)
     - 882,983
     - 2,213.76 x 1,383.48
     - 53.1 %
   * - The same with the 128-place span queue (commit 912f64e, run r05)
     - 973,190
     - 2,274.24 x 1,421.28
     - 53.1 %
   * - The same with the 256-place span queue (commit ab542ce, run r06)
     - 1,174,673
     - 2,407.20 x 1,504.44
     - 53.0 %

The core is 2,407.20 by 1,504.44 um (3,621,488 um2, 398 rows), and the die
is 2,416.80 by 1,512.00 um with margins of 4.8 um east and west and 3.78 um
north and south. After placement, with the repair buffers, the utilization is
54.0 % (run r06). The outline is fixed in the flow settings. It was first
frozen at the RTL freeze, at 2,213.76 by 1,383.48 um, and frozen again when
the span queue of review cases R16 and R18 added 7,694 cells (section RTL
freeze).

The 320-level derivative has an outline of its own, derived by the same rule
from its scan netlist (RTL of commit 8e1a920 at 320 levels on the kit
update's views). Its macros take 823,030 um2, because the fill table's 512x64
macro adds 79,253 um2 to the 743,777 um2 of the table above, and its 54,226
cells take 1,422,687 um2 with each of the 16,251 flops at the area of its
scan twin:

.. math::

   A_{core} = \frac{823{,}030 + 1{,}422{,}687}{0.53} = 4{,}237{,}201\ \mu m^2,
   \qquad H = \sqrt{A_{core} / 1.6} = 1{,}627.34\ \mu m

H rounds to 431 rows, 1,629.18 um, and W = 1.6 H = 2,606.69 um rounds to
5,431 sites, 2,606.88 um. The core is 2,606.88 by 1,629.18 um
(4,247,077 um2, 52.9 % starting utilization), and with the same margins the
die is 2,616.48 by 1,636.74 um, 4,282,497 um2. The outline is fixed in the
flow settings (``CORE_SIZE`` for ``KB_GRADE`` 320) since commit 3148a13.

Placement
~~~~~~~~~

The SRAMs have all their pins on one long edge, on Metal2, and block Metal1 to
Metal4, so only Metal5 crosses them. They are placed unrotated, R0 with the
pins down or MX with the pins up, with the pins facing the logic that uses
them. A macro that sits on the core edge is flush with it. The floorplan
script finds each macro by its master and instance name and places it from
the data flow:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left corner (um)
     - Placed
   * - New-edge buffer
     - R0
     - 4.80, 1,389.44
     - North-west corner
   * - Active edge list A
     - R0
     - 849.28, 1,389.44
     - North edge, 60 um east of the new-edge buffer
   * - Active edge list B
     - MX
     - 849.28, 970.66
     - Under list A, with 300 um of rows for the stepper between them
   * - Fill table
     - R0
     - 4.80, 637.22
     - West edge, top at the core's middle
   * - Image FIFO
     - MX
     - 4.80, 3.78
     - South-west corner
   * - Line buffer 1
     - MX
     - 1,627.52, 3.78
     - South-east corner
   * - Line buffer 0
     - R0
     - 1,627.52, 435.12
     - East edge, 240 um of rows for the line writer above line buffer 1

The positions are those of the floorplan of run r06. Macros are at least
40 um apart, and every macro carries a halo of 10 um east and west and 4 um
north and south. The 60 um channel between the new-edge buffer and list A
carries a soft blockage, which keeps logic out of it and leaves it to routes
and buffers. Line buffer 0 first sat one channel under list B, and the global
route then overflowed by 1,073 tracks in that channel. It then sat a fixed
300 um above line buffer 1, which leaves open rows under list B (run p01).
With the larger span queue those 300 um drew logic whose nets rounded line
buffer 0's west end, and the global route overflowed there by one track (run
p09). It now sits 240 um above line buffer 1 (run r05). With the 256-place
queue the stepper, in 200 um of rows between the active lists, spilled under
list B, whose west end then overflowed the global route by 10 tracks. The
lists are now 300 um apart (run r06).
The drawing shows the floorplan, to scale in width only, and the picture
under it the placement of run r06.

::

                                                               north: ring_* pins
          +------------------------------------------------------oooooooooooo--------+
          |+------------------------+  +------------------------+                    |
          || NEB 256x64, R0         |  | AEL A 256x64, R0       |                    |
          |+---------pins v---------+  +---------pins v---------+                    |
          |                              stepper, insertion window,                  |
          |                              side buffer and merge                       |
          |                            +---------pins ^---------+                    |
          |                            | AEL B 256x64, MX       |                    |
   edge_* >                            +------------------------+                    |
          >                                                                          |
          |                                               +-------------------------+|
          |+------------------+                           | LB0 512x64, R0          ||
          || FILL 256x48, R0  |                           |                         ||
          |+------pins v------+                           +----------pins v---------+|
          |                                                     line writer          > pix_*
   img_*  >                                               +----------pins ^---------+>
          >                                               |                         ||
          |+---------pins ^---------+                     | LB1 512x64, MX          ||
          || IMG 256x64, MX         |                     |                         ||
          |+------------------------+                     +-------------------------+|
          +--------------------------------oooocoooo---------------------------------+
                                       south: clk (c), reset and test pins

.. image:: layout.png
   :alt: Placement of run r06

The stepper sits between the two active edge lists, whose pins face it from
above and below, with the new-edge buffer beside them. The line writer sits
between the two line buffers at the east edge, whose pins face it. The fill
table faces the compositor from the west and the image FIFO from the
south-west. The other logic, the level table among it, is placed by the
timing-driven placer and not fixed by the floorplan.

Pins
~~~~

Pins lie only where no macro is flush with the edge. Each bus keeps its bits
in index order, and the pins of each group are at least 3 um apart, so that
each bus spreads over a few hundred microns of its edge for the neighbors'
wiring. The stretches below are those of the routed layout of run r06, in um
from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layer
     - Stretch (um)
   * - West, between the fill table and the new-edge buffer
     - ``edge_*``
     - 68
     - Metal3
     - y 952.56 to 1,177.68
   * - West, between the image FIFO and the fill table
     - ``img_*``
     - 67
     - Metal3
     - y 129.36 to 347.76, and ``img_tlast`` at 619.92
   * - East, between the line buffers
     - ``pix_*``
     - 68
     - Metal3
     - y 203.28 to 428.40
   * - North, east of list A
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 98
     - Metal4
     - x 1,742.40 to 2,068.32
   * - South, middle
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - 22
     - Metal4
     - x 1,090.56 to 1,325.76, with ``clk`` at x 1,208.64
   * - Total
     -
     - 323
     -
     -

``clk`` is placed at the middle of the south edge. The other pins are placed
by wire length within their stretch, so a pin can move within it when the
netlist changes.

Power grid
~~~~~~~~~~

The grid has three layers:

* Metal1 rails of 0.44 um along the rows.
* Vertical TopMetal1 straps of 2.2 um, which are the block's supply pins. Each
  net has a strap every 75.6 um, and VDD and VSS alternate 37.8 um apart. Via
  stacks join the rails to every strap.
* Horizontal Metal5 straps of 1.6 um at an 18 um pitch, only over the SRAMs.
  They cross every 39 um band of an SRAM's periphery supply (``VDD!``) and
  every array stripe (``VDDARRAY!``, ``VSS!``) on Metal4, and join the
  TopMetal1 straps above.

TopMetal2 is left free for the chip's own grid. Metal5 carries no strap over
the standard-cell rows. It runs parallel to the rails, and the grid
generator's channel repair stopped wherever a Metal5 strap lay over the rows,
so over the logic Metal5 is left to signals.

The strap pitch is set from the static IR drop limit of 3 % per rail (36 mV
at the typical 1.2 V corner), with the supply fed where the chip's TopMetal2
straps cross the block's TopMetal1 straps, taken as every 75.6 um along each
strap. A rail of width w between two straps of its net at pitch P, feeding a
row of height h at a current density J, drops

.. math::

   \Delta V_{rail} = \frac{J\,h\,R_{sheet}\,P^2}{8\,w}

along its length, and each via stack carries J h P. With the kit's Metal1
sheet resistance of 0.135 ohm the rail is 0.307 ohm/um. The densest spot of
the first placements (3.2e-7 A/um2, under list B) gives only 0.3 mV of rail
drop at P = 75.6 um, so the drop is set by the via stacks, about 0.1 mA each
through Via1 to TopVia1, and grows with P. The router's static analysis, at
an input activity of 0.15 on the 256-level netlist, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - TopMetal1 pitch (um)
     - VDD drop
     - VSS drop
   * - p02
     - 75.6
     - 1.48 %
     - 1.10 %
   * - p04
     - 151.2
     - 4.63 %
     - 3.89 %
   * - p05
     - 302.4
     - 5.80 %
     - 12.83 %

Doubling the pitch from 75.6 um tripled the drop and broke the limit, so the
flow keeps 75.6 um, which leaves about half of the 3 % for places where the
workload's activity runs above 0.15. On the current netlist the same estimate
gives 1.41 % on VDD and 1.35 % on VSS (run p08). These figures rest on an
input activity of 0.15, not on the workload's activity, and on placement
before the clock tree. Sign-off's drop analysis, with the workload's activity
and the same feed points, gives 0.07 % on the routed layout (run f02).

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge and is balanced to every flop,
latch and SRAM clock pin. ``ring_clk`` enters from the north and has its own
small tree. Both trees are built of buffers, with leaf clusters of eight and an
``sg13g2_buf_16`` root. The first routed layout of the current netlist (run
r03, a trial with the kit's nominal extraction rules) gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay, routed (ns)
     - Skew (ns)
   * - Slow
     - 1.335 to 1.764
     - 0.429
   * - Typical
     - 0.864 to 1.148
     - 0.283
   * - Fast
     - 0.590 to 0.779
     - 0.190

Routing more than doubled the skew at the slow corner. Most flops arrive
between 1.40 and 1.50 ns, while the insertion window's registers behind its
clock gate arrive at 1.73 to 1.76 ns, which leaves 0.17 ns of the 0.6 ns skew
limit. The SRAM clock pins arrive from 0.031 ns after the earliest flop, so no
SRAM clock is launched early. ``ring_clk`` reached its 100 flops in 0.467 to
0.474 ns at the slow corner in run r02, the routed trial of the netlist before
(commit dfbfff0).

Sign-off holds every flop and latch clock pin to 150 ps of slew at the
typical corner, far below the Liberty's limits that the flow's repairs hold.
The tree builder can leave a leaf net with its sinks in two groups far
apart, which the placement estimate does not show. After the electrical
repair on the routed wires, detailed routing therefore measures every such
pin at the typical corner and, on a net with a pin over 135 ps, gives the
sinks beyond the largest gap of at least 40 um from the driver an
``sg13g2_buf_8`` of their own at their centroid, then routes and extracts
again, for up to two rounds (``flow/clock_slew.tcl``). In run h03 this split
one leaf net in the 133 MHz grade and one in the derivative and none in the
frozen layout; the worst clock pins at sign-off were 135.09 and 133.56 ps.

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
the BIST inputs off, as the macro datasheet asks. In the first routed trial
(run r01) the SRAM inputs kept about 3.8 ns of hold slack at the fast corner.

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
   * - Ring inputs (``ring_rst_n`` among them) and outputs
     - 18 ns each way against ``ring_clk``
   * - ``rst_n``
     - 1.2 ns against ``clk``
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

Measured timing
~~~~~~~~~~~~~~~

The figures below are of two netlists. Run p08 is the placement of commit
3917327, timed with ideal clocks and wires estimated from placement, and run
r03 its first routed trial, with the sign-off timing check on extracted wires
in both modes at every corner. Run r06 is the same for commit ab542ce, whose
span queue holds 256 layer places, in the outline frozen for it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Item
     - Target
     - Commit 3917327
     - Commit ab542ce
   * - Setup WNS, placed
     - -0.42 ns or better
     - 0.750 ns (p08)
     - 0.345 ns (r06)
   * - Insertion window loop, slack
     - Positive
     - 2.222 ns (p08)
     - 2.003 ns (r06)
   * - Winding counter loop, slack
     - Positive
     - 2.898 ns (p08)
     - 3.168 ns (r06)
   * - SRAM read, slack
     - Positive
     - 0.750 ns (p08)
     - 0.771 ns (r06)
   * - Setup WNS, routed, sign-off check
     - Positive
     - 0.745 ns (r03)
     - 0.667 ns (r06)
   * - Hold WNS, routed, sign-off check
     - Positive
     - 0.062 ns (r03)
     - 0.061 ns (r06)
   * - Insertion delay, ``clk``, slow corner
     - 2.7 ns at most
     - 1.764 ns (r03)
     - 1.745 ns (r06)
   * - Skew, ``clk``, slow corner
     - 0.6 ns at most
     - 0.429 ns (r03)
     - 0.263 ns (r06)

On the routed and extracted layout of run f06 (the same netlist and
outline), the insertion-window loop keeps 1.701 ns and the winding-counter
loop 2.275 ns at the slow corner (``make loops``, "f06 closure" in
``runs/``), and the read of line buffer 0 sets the sign-off slack of 0.667 ns.
The loop and SRAM read slacks of r06 are those of its placement, with ideal
clocks, and its placed WNS is the core reset's recovery into the status
counters, which the tree's repair mends. The insertion delay and skew of r06
come from ``make check-clocks`` on the routed layout, those of r03 from
sign-off.

The worst setup path of p08 is the core reset's recovery into the register
counters, through the reset's buffer tree. In r03 the worst setup path is the
read of line buffer 0 at the slow corner, and the worst hold ends on an input
latch of the fill table's wrapper. The insertion delay of r03 leaves
2.7 - 1.12 x 1.764 = 0.724 ns for the kit update, more than planned. DRC, LVS,
the antenna and routing checks of sign-off, and power and drop were not run on
r03.

133 MHz speed grade
-------------------

A second speed grade runs ``clk`` at 133 MHz (7.5 ns) for faster printers.
It is built from the same RTL as the 120 MHz grade and keeps release 1.1's
outline, pins, pin order, clock pin and macro places, so the chip can place
either grade in the same spot. The grade is a new implementation made after
the kit update, so it takes the update's views from the start (section Kit
update). Synthesis and every repair of the flow leave out the banned cells,
and the flow's wire estimates and sign-off's extraction carry 1.12 times the
capacitance of Metal1 to Metal5. No ECO follows, and the grade's database must
hold no banned instance. Synthesis aims at 7.2 ns.

You build the grade with ``make GRADE=133``, which writes ``build/synth_133``
and ``build/flow_133``. The constraints of both modes take the period of
``clk`` and the budgets of its ports from
``constraints/kangaroo_bre_grade.sdc``, which holds one entry per grade and
takes the grade named by ``KB_GRADE`` (120 when it is not set). Sign-off reads
``signoff/kangaroo_bre_133.toml``, which includes the grade's locked limits and
names ``design_133.json``, the design description with ``clk`` at 7.5 ns that
``make grade-design`` writes from ``design.json``. ``make signoff`` and
``make release`` sign off the grade after the two databases of the 120 MHz
grade.

Budgets
~~~~~~~

Clocks, modes, resets and scan are those of section Clocks, resets and modes,
with ``clk`` at 7.5 ns in ``func``. Every figure is for the slow corner with
5 % derate early and late, and hold is checked at the fast corner too.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - ``clk`` period
     - 7.5 ns, setup uncertainty 0.25 ns, hold uncertainty 0.05 ns
   * - ``ring_clk`` period
     - 40 ns in ``func``, both clocks 40 ns in ``shift``, as in the 120 MHz
       grade
   * - Edge stream inputs
     - 2.97 ns
   * - Image stream inputs, ``pix_tready``
     - 3.33 ns
   * - Every ``clk`` output (``edge_tready``, ``img_tready``, ``pix_*``, and
       ``scan_out[7:0]`` in ``func``)
     - 3.78 ns
   * - Ring inputs (``ring_rst_n`` among them) and outputs
     - 18 ns each way against ``ring_clk``
   * - Scan ports in ``shift``
     - 10 ns each way. The stream ports keep the budgets above.
   * - Crossings between ``clk`` and ``ring_clk``
     - One ``clk`` period (7.5 ns), without clock latency
   * - ``rst_n``
     - 1.08 ns against ``clk``
   * - Insertion delay
     - At most 2.7 ns to every flop, latch and SRAM clock pin
   * - Skew
     - 0.6 ns over every flop, latch and SRAM clock pin, of which up to
       0.4 ns may launch an SRAM clock ahead of its capture registers
   * - Kit
     - The update's views: the banned cells ``dont_use`` in synthesis and in
       every repair, 1.12 times the capacitance of Metal1 to Metal5 in the
       flow's wire estimates and in sign-off's extraction, and no banned
       instance
   * - Outline, pins, macros
     - Release 1.1's outline (die 2,416.80 by 1,512.00 um), pins, pin order,
       clock pin and macro places
   * - Line time
     - 640 cycles (4.8 us), for the workload and the start-up lines
   * - Static IR drop
     - 3 % per rail
   * - Size
     - At most 62,000 standard cells

The port budgets keep the 120 MHz grade's share of the cycle, so the
neighbours' own budgets shrink with the clock: 3.3, 3.7 and 4.2 ns of
8.333 ns are 39.6, 44.4 and 50.4 %, which is 2.97, 3.33 and 3.78 ns of
7.5 ns. Drive and load at every port and the count from the mean clock
arrival are those of section Timing budgets. The grade's power and static
drop are in the grade's record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Derivation
     - Time left
   * - Register to register
     - 7.5 - 0.25
     - 7.25 ns
   * - Edge input to register
     - 7.5 - 2.97 - 0.25
     - 4.28 ns
   * - Image input or ``pix_tready`` to register
     - 7.5 - 3.33 - 0.25
     - 3.92 ns
   * - Register to ``clk`` output
     - 7.5 - 3.78 - 0.25
     - 3.47 ns
   * - SRAM input hold, through the latch
     - 7.5 / 2 - 0.6 - 1.05 - 0.05
     - 2.05 ns

SRAM reads
~~~~~~~~~~

The SRAM reads set the grade. Each wrapper's capture registers are clocked
through a ``kb_clock_gate`` that ``read_pending`` enables in the cycle after a
read, so the word goes from ``A_DOUT`` straight to the registers' ``D`` pins.
Until commit b6abde3 the registers took it through a hold multiplexer
(``if (read_pending) rdata <= macro_dout``), and the function is the same.
The layout places each capture register just outside the macro under its
output pin.

The read of each macro shape is derived below from the kit's slow-corner
Liberty files (1.08 V, 125 C). It is an estimate until the grade's layout
gives the figures. ``A_CLK`` to ``A_DOUT`` is read at the table point of
0.0616 ns clock slew and 10 fF load, near what line buffer 0 saw in run f09
(0.051 ns and 8.7 fF). The rising output is the slower one in every shape.
Interpolated at run f09's slew and load, the 512x64 table gives 6.454 ns,
which is 6.776 ns derated, the macro delay in that run's report. The setup of
the capture register (``sg13g2_sdfrbpq_1``) is read at the macro's output
slew (0.082 ns) and a clock slew of 0.065 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (ns)
     - 512x64, line buffers
     - 256x64, edge lists, new-edge buffer, image FIFO
     - 256x48, fill table
   * - ``A_CLK`` to ``A_DOUT``, rising, Liberty
     - 6.461
     - 5.204
     - 5.312
   * - The same with 5 % late derate
     - 6.784
     - 5.464
     - 5.577
   * - Wire to a register under the pin, estimated
     - 0.01
     - 0.01
     - 0.01
   * - Setup of ``sg13g2_sdfrbpq_1``
     - 0.331
     - 0.331
     - 0.331
   * - Setup uncertainty
     - 0.25
     - 0.25
     - 0.25
   * - Derate on the clock branches that the macro and its registers do not
       share
     - 0.05
     - 0.05
     - 0.05
   * - Read, registers clock-gated
     - 7.42
     - 6.10
     - 6.22
   * - Read through the hold multiplexer
     - 7.59
     - 6.27
     - 6.38
   * - Slack at 7.5 ns with no clock lead, clock-gated
     - 0.08
     - 1.40
     - 1.28

The hold multiplexer (``sg13g2_mux2_1``, ``A1`` to ``X`` rising at 0.082 ns
input slew and 4 fF) adds 0.167 ns, 0.176 ns derated. Its faster output slew
lowers the register's setup to 0.320 ns, so the read through it is 0.165 ns
longer. These sums differ a little from the architecture plan's 7.57 and
7.45 ns for a line buffer. The plan took 0.17 ns for the multiplexer and its
wire together, which is what run f09 measured from ``A_DOUT[61]`` to the
register's ``D`` pin (0.166 ns), and kept about 0.05 ns of wire without the
multiplexer. The Liberty gives the multiplexer alone 0.176 ns, and a register
under the pin keeps about 0.01 ns of wire.

The derate term assumes about 0.5 ns of clock branch on each side that the
macro and its capture registers do not share, as on line buffer 0 in run f09.
The capture gate sits on the registers' branch only, so it can lengthen that
part, and every further 0.1 ns of unshared branch costs 0.01 ns.

If the macro's clock arrives a time L ahead of its capture registers' clock,
the read gets L more. By the Liberty figures the line buffers close at 7.5 ns
with no lead, so the early SRAM clock, up to the 0.4 ns of the skew budget,
stays as margin for wire and clock branches longer than estimated. The clock
check (``make check-clocks``) gives each macro's lead on its capture
registers. The leads and the read slacks of the grade's layout are in the
grade's record in ``runs/``.

A lead is not free on the input side. The SRAM input latches are open while
``clk`` is low and pass address, data, mask and enables to the macro, which
takes them at the next rising edge. The paths from the latches into the
macro are therefore checked from the falling edge, over half a cycle (3.75 ns
at this grade). A lead L comes off that half cycle, because it moves the
macro's rising edge earlier and leaves the latches' falling edge where it is.
The latch's ``GATE_N`` to ``Q`` (0.394 ns at
10 fF, 0.413 ns derated), the macro's largest input setup (``A_MEN``,
0.470 ns) and the uncertainty take 1.13 ns of it. Logic that reaches a latch
after the falling edge borrows from the same half cycle.

Choice of 133 MHz
~~~~~~~~~~~~~~~~~

At 140 MHz (7.142 ns) a line buffer's read needs a lead of 0.28 ns with the
registers clock-gated, and 0.45 ns through the hold multiplexer, which is
more than the 0.4 ns the budget allows. With the registers clock-gated a
lead of 0.3 ns leaves about 0.02 ns of slack. The design review put the need
at 0.3 to 0.4 ns of lead for about 10 ps ("Kangaroo-BRE design review", case
R21). Added to the 0.19 to 0.20 ns of skew that the release 1.1 trees have
without a lead (run f10), a lead of 0.3 to 0.4 ns spends 0.5 to 0.6 ns of the
0.6 ns skew limit. At 133 MHz the
read closes with the capture change alone and keeps the lead as margin.

At 150 MHz (6.667 ns) the 512x64 macro's derated clock-to-output alone,
6.784 ns at the read point above and 6.737 ns at the table's smallest slew
and load, is longer than the cycle. Even a 0.4 ns lead leaves the read
0.36 ns short. The read would need two cycles, but the line writer reads its
line buffer in every cycle while it sends a line, so the macro's output
changes after every edge and cannot be given two.

Paths that the shorter cycle breaks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 ECO database is the one timed under the kit update, so it
shows what 7.5 ns costs. Every full-cycle path with less than 0.833 ns of
slack at 8.333 ns fails at 7.5 ns. In run f09 these are:

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Path
     - Slack at 8.333 ns
     - Database
   * - Compositor's blend registers (one register drives 99.9 fF at 0.635 ns
       slew through a fanout of four)
     - 0.549 ns
     - ECO
   * - Span generator's read pointer into ``span_image`` and ``span_empty``
     - 0.594 and 0.685 ns
     - ECO
   * - Compositor's ``span_head`` into its background clock gate and
       ``pending``
     - 0.634 ns
     - ECO
   * - Fill table read (59.5 fF on one ``A_DOUT`` pin, capture registers
       away from the pins)
     - 0.690 ns
     - ECO
   * - Line buffer reads
     - 0.799 ns
     - Frozen

At their pins the 256-word reads keep over 1.2 ns at 7.5 ns (table above), so
the fill table's read loses its time between the macro and its capture
registers, and it is closed as the line buffers' are. Each path is fixed at
its cause: placement, capture and clock arrival first, and then the RTL where
a report shows that the layout cannot close it. An RTL change keeps the
function, both one-cycle loops and every line-time bound, and the testbench
and its cases stay as they are. Each path's slack at 7.5 ns and the change
that closed it are in the grade's record in ``runs/`` ("Kangaroo-BRE design
review", case R22).

Results of the grade
~~~~~~~~~~~~~~~~~~~~

Run f13, the release run of release 1.2.1, signed off the grade's routed
layout (the layout of runs g09 and f11, rebuilt byte for byte) with
``signoff/kangaroo_bre_133.toml`` at the release bars: SIGNOFF PASS, 30
checks passed. At release 1.2 (runs f11 and f12) the testbench's two reset
runs missed at 7.5 ns (below), and every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run f13 (layout of run g09)
   * - Setup slack, slow corner, ``func``
     - 0.205 ns, set by line buffer 1's read; line buffer 0 0.218 ns, every
       other SRAM read over 1.0 ns
   * - Hold slack, fast corner
     - 0.084 ns, repaired by buffers alone
   * - One-cycle loops, routed, slow corner
     - insertion window +1.544 ns, winding counter +1.799 ns
   * - Insertion delay and skew, every flop, latch and SRAM clock pin, slow
       corner (``make check-clocks GRADE=133``)
     - 1.591 to 1.997 ns, skew 0.406 ns
   * - SRAM clock lead, routed, slow corner
     - line buffers 0.193 and 0.189 ns (planned 0.241 and 0.276 ns on top of
       the tree's 0.053 and 0.025 ns); fill table -0.134 ns; the others 0.079
       to 0.129 ns, none planned
   * - Power, workload activity
     - 58.2 mW at 133 MHz
   * - Static IR drop
     - 0.09 % (1.03 mV)
   * - Standard cells
     - 46,541 at synthesis, 60,056 placed
   * - Banned instances
     - none
   * - Outline, pins, macros
     - release 1.1's (``make pin-order-compare GRADE=133``)

The read of each macro reads as derived above. Without a lead the line
buffers kept 0.043 and 0.056 ns (run g02), within 0.04 ns of the
derivation's +0.08 ns, and the planned lead raised them to 0.205 and
0.218 ns, as margin.

In runs f11 and f12 the testbench of release 1.2 dropped ``rst_n`` on whole
nanoseconds. At 7.5 ns every second falling edge of ``clk`` also falls on
one, and where the two met, its reset checks at that edge sampled
``edge_tready`` in the same time step as the reset fell, before the reset had
acted. ``test=core_reset,ring_reset`` and ``test=reset_sweep`` stopped there
on the RTL and on both netlists, and the other ten runs passed. Since
release 1.2.1 the testbench reads the ports and resets as they were before
each clock edge and drives the resets after the clock's registers (review
case R23, ``runs/b01_bench_race.rst``). In run f13 all twelve runs passed at
7.5 ns on the RTL and on both netlists, with coverage of 100 % of lines and
branches and 27 of 30 and 19 of 20 mutants caught.

320-level derivative
--------------------

A derivative for denser pages resolves 320 fill levels, the top of the
accepted range. It is built from the same RTL with ``FILL_LEVELS`` at 320,
so every level index is 9 bits wide and the fill table takes the 512x64
macro (``g_fill_large`` in ``kb_compositor``), of which 320 words are used
and bits 63:48 are written as zero. It runs ``clk`` at 8.333 ns with the
120 MHz grade's port budgets, and like the 133 MHz grade it is a new
implementation on the kit update's views from synthesis on, holding no
banned instance. It has an outline of its own, because the level table grows
2.5 times and the fill table's macro changes. It is released with release
1.3 (run f14).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - 320-level derivative
   * - ``FILL_LEVELS``
     - 320, from ``KB_FILL_LEVELS``; the ring ID reads ``32'h4B42_0140``
   * - Fill table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, words 0 to 319
   * - Clocks and budgets
     - those of the 120 MHz grade (section Timing budgets)
   * - Kit
     - the update's views (section Kit update), aimed at 8.0 ns
   * - Outline
     - die 2,616.48 by 1,636.74 um, core 2,606.88 by 1,629.18 um (section
       Core size)
   * - Size
     - 54,226 standard cells and 16,251 registers at synthesis (section Size)
   * - Line time
     - 640 cycles for every line that follows another; a fill change within
       n + R + 535 cycles, 1,111 for a FILL word on each of the 320 levels

You build the derivative with ``make GRADE=320``, which writes
``build/synth_320`` and ``build/flow_320``. Synthesis, the simulator and the
equivalence reference get ``KB_FILL_LEVELS=320``. Sign-off reads
``signoff/kangaroo_bre_320.toml``, which includes the derivative's locked
limits and names ``design_320.json``. ``make grade-design`` writes that
description from ``design.json`` with the define for the RTL and the
testbench and the derivative's own case folder, ``tests/cases_320``, which
the model writes at 320 levels (``tb/README.rst``).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep the base design's data flow. The fill table is as wide as
the new-edge buffer and 73 um taller than the 256x48 macro, so the west
column was planned again: the fill table is centred on the middle of the
west edge and faces north (MX), where the compositor's logic then sits.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left corner (um)
   * - New-edge buffer
     - R0
     - 4.80, 1,514.18
   * - Active edge list A
     - R0
     - 849.28, 1,514.18
   * - Active edge list B
     - MX
     - 849.28, 1,095.40
   * - Fill table
     - MX
     - 4.80, 722.70
   * - Image FIFO
     - MX
     - 4.80, 3.78
   * - Line buffer 1
     - MX
     - 1,827.20, 3.78
   * - Line buffer 0
     - R0
     - 1,827.20, 475.12

Line buffer 0 sits 280 um above line buffer 1, 40 um higher than in the base
design, because the ``pix_*`` pins spread over the longer east edge reach
464 um up it. The level table is placed by the timing-driven placer, as in
the base design. It takes the rows between the image FIFO and the fill table
and east of them to the core's middle (x up to about 1,350 um, y from 150 to
1,050 um), and no macro channel crosses it. Run d02 held its registers to a
box in the middle of the core, and the span generator's read of its image
flags lost 0.66 ns while the box's edges overflowed the global route by 14
tracks. With the fill table facing south, its compositor logic took the same
rows, and the nets between the two rounded the fill table's west end, where
the global route overflowed by one track (run d01). The trials are in
``runs/d01_derivative_floorplan.rst``.

The pins keep the edges and order of release 1.0's table
(``doc/pin_order.rst``). The floorplan scales each pin's place along its
edge by the ratio of the derivative's edge to the released one (1.08262 on
the north and south edges, 1.08250 on the west and east ones) onto its
track, and stops if a pin lands beside a macro. ``clk`` stays at the middle
of the south edge. ``make pin-order-compare GRADE=320`` compares edge, order
and layer with release 1.0's table, and ``doc/pin_order_320.rst`` lists the
derivative's places.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's cells draw about the same current per area as the base
design's, so the drop is again set by the via stacks from the rails to the
TopMetal1 straps (section Power grid). The 133 MHz grade's one track of
global-route overflow sat beside such a stack in the level table, so the
derivative keeps the stacks off half the straps over the level table's
densest rows (the box from 150 to 1,200 um east and 150 to 700 um north).
The flow's estimate at an input activity of 0.15 gave:

.. list-table::
   :header-rows: 1

   * - Run
     - TopMetal1 pitch (um)
     - Stacks in the box
     - VDD drop
     - VSS drop
   * - d04
     - 75.6
     - every strap
     - 1.45 %
     - 1.21 %
   * - d06
     - 75.6
     - every second strap
     - 3.32 %
     - 2.38 %
   * - d08
     - 56.7
     - every second strap
     - 1.40 %
     - 1.40 %

With every second stack gone the stacks left carry twice the current, and
at 75.6 um the estimate passed the 3 % limit. At 56.7 um, three quarters of
the base pitch, the stacks in the box are 113.4 um apart for each net, and
the estimate is back at the base design's 1.4 %, half the limit. Feed points
stay every 75.6 um along each strap.

Paths that grow with the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The winding counter's read, add and write-back goes through a 320-way
multiplexer, and the span generator's read of the queue's head into
``span_image`` selects the image flag of a 9-bit level (review case R27).
The flow reports both loops and this path at placement (``make report
GRADE=320``) and on the routed layout (``make loops GRADE=320``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Insertion window (ns)
     - Winding counter (ns)
     - ``span_image`` (ns)
   * - Run d09, placed, ideal clocks
     - +1.904
     - +2.339
     - +0.807
   * - Run d09, routed and extracted, slow corner
     - +1.645
     - +2.353
     - +0.738

None needed a change. ``span_image`` keeps more than at 128 levels under the
update (0.594 ns), because the level table and the span queue sit beside
each other.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Run d10 signed off the derivative's routed layout (run d09) with
``signoff/kangaroo_bre_320.toml`` and wrote its figures into
``runs/signoff.csv``: SIGNOFF PASS, 29 checks passed. Run d11 judged the same
layout at the release bars, with the outline's goals added: SIGNOFF PASS, 30
checks passed, every figure equal to the record (``runs/d10_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run d10 (layout of run d09)
   * - Setup slack, slow corner
     - 0.780 ns in ``func``, set by an input latch of active list B; 0.538 ns
       in ``shift``
   * - Hold slack, fast corner
     - 0.085 ns
   * - Insertion delay and skew, every flop, latch and SRAM clock pin, slow
       corner (``make check-clocks GRADE=320``)
     - 1.743 to 2.036 ns, skew 0.293 ns
   * - Line time, first line, fill change
     - 638 and 640 cycles; 789 cycles; 790 and 1,109 cycles
   * - Power, workload activity
     - 59.3 mW at 120 MHz
   * - Static IR drop
     - 0.09 % (1.05 mV)
   * - Standard cells
     - 54,226 at synthesis, 73,602 routed
   * - Banned instances
     - none
   * - DRC, LVS, antennas
     - 0 markers, LVS clean, 0 antenna and router violations
   * - Coverage and mutants
     - 100 % of lines (1,122) and branches (441); 28 of 30 and 20 of 20

Size
----

The size is set by the parameter ``FILL_LEVELS``, planned at 256 and accepted
from 128 to 320. The plan counted the cells at the first synthesis and then
set ``FILL_LEVELS`` to the accepted value that comes nearest to the
requirements' estimate of about 31,000 cells. The fill table takes the 512x64
macro above 256 levels. Cell counts below are standard cells (the seven macros
left out) from synthesis with the slow Liberty.

The design stays off the estimate with ``FILL_LEVELS`` at 128, the bottom of
its accepted range, so the planned size is the measured one: 46,029 standard
cells and 13,252 registers in the synthesis of commit 896f597, with nothing
cut or padded to meet the estimate. Section Cells by unit gives the planned size of each unit. The
ceiling on the planned size is 62,000 cells, twice the estimate, because
synthesis settings alone can move a count by half. This ceiling is the
``cells`` figure of the locked limits, and the size check of sign-off fails
above 1.5 times it (93,000 cells), so that figure states the specification's
ceiling and not a second planned size.

.. list-table::
   :header-rows: 1

   * - RTL of commit
     - ``FILL_LEVELS``
     - Synthesis aim
     - Standard cells
     - Registers
   * - 2fc7b03, the first synthesis (run p01)
     - 256
     - 8.333 ns
     - 43,856
     - 10,780
   * - 2901c53
     - 256
     - 8.333 ns
     - 42,833
     - 10,975
   * - 2901c53 (run p07)
     - 128
     - 8.333 ns
     - 37,782
     - 9,167
   * - 3917327 (runs p08 and r03)
     - 128
     - 8.0 ns
     - 38,838
     - 9,013
   * - 9a5a570, the first RTL freeze with commit 462aec1
     - 128
     - 8.0 ns
     - 38,896
     - 9,013
   * - 912f64e, 128-place span queue (runs p09 and r05)
     - 128
     - 8.0 ns
     - 41,316
     - 10,174
   * - ab542ce, 256-place span queue (run r06)
     - 128
     - 8.0 ns
     - 46,590
     - 12,865
   * - adc214a, records that pass the new-edge buffer (release 1.1, runs f09
       and f10)
     - 128
     - 8.0 ns
     - 47,239
     - 12,995
   * - b6abde3, capture registers clock-gated (synthesized at commit 4ccafae)
     - 128
     - 8.0 ns
     - 44,960
     - 12,995
   * - b6abde3, 133 MHz grade on the kit update's views (synthesized at
       commit 4ccafae)
     - 128
     - 7.2 ns
     - 46,541
     - 12,995
   * - 8e1a920, 320-level derivative on the kit update's views (RTL of
       commit b6abde3 with ``KB_FILL_LEVELS`` = 320)
     - 320
     - 8.0 ns
     - 54,226
     - 16,251
   * - 896f597, layer buffer of 16 entries and shared queue places (runs
       h01 and h02)
     - 128
     - 8.0 ns
     - 46,029
     - 13,252
   * - 896f597, 133 MHz grade on the kit update's views
     - 128
     - 7.2 ns
     - 47,761
     - 13,252
   * - 896f597, 320-level derivative on the kit update's views
     - 320
     - 8.0 ns
     - 55,994
     - 16,510

Run p01 gives the first count as 43,863 cells, which includes the macros.
Run p07 was built from commit dcbe973, which carries the RTL of 2901c53. The
133 MHz grade synthesizes from the same RTL as the 120 MHz one. Its shorter
aim and the withheld banned cells together cost 1,581 cells, 1,972 more
buffers (3,331 against 1,359) and 391 fewer other cells.

The 320-level derivative (section 320-level derivative) synthesizes from the
same RTL with ``KB_FILL_LEVELS`` set to 320, on the update's views and aimed
at 8.0 ns. Its 54,226 cells and 16,251 registers lie 1.4 % and 1.6 % from
the plan's estimates of about 55,000 and 16,000, so the planned size is kept.
Its cell ceiling is 110,000, twice the estimate. The 192 more levels cost
9,266 cells over the 120 MHz grade, 48.3 cells per level against the 39.5 of
section Choice of FILL_LEVELS, because every level index grows from 7 to 9
bits in the span queue and the compositor as well (section Cells by unit).

Choice of FILL_LEVELS
~~~~~~~~~~~~~~~~~~~~~

The same RTL (commit 2901c53) at 256 and at 128 levels gives the cost of one
fill level and the part of the design that does not depend on it:

.. math::

   \frac{42{,}833 - 37{,}782}{256 - 128} \approx 39.5\ \text{cells per level},
   \qquad 37{,}782 - 128 \times 39.5 \approx 32{,}726\ \text{cells}

The part that does not scale with the levels is already above 31,000 cells,
so no value of ``FILL_LEVELS`` reaches 31,000. The plan's formula gives the
same answer from the first count:

.. math::

   FILL\_LEVELS = 256 + \frac{31{,}000 - 43{,}856}{40} \approx -65

which lies below the accepted range. ``FILL_LEVELS`` is therefore set to 128,
the lowest accepted value and the nearest to 31,000 cells (commit 2901c53).
The fill table keeps the 256x48 macro. At 128 levels the block had 38,838
cells, about 25 % more than the requirements plan, and with the span queue of
256 places (commit ab542ce) it has 46,590, about 50 % more. The record pass
of the new-edge buffer (commit adc214a) brought it to 47,239, and the
clock-gated capture registers (commit b6abde3) to 44,960, about 45 % more.
The layer buffer of 16 entries and the shared queue places (commit 896f597)
bring it to 46,029, about 48 % more.

Cells by unit
~~~~~~~~~~~~~

The planned size of each unit is its count in the synthesis of record (commit
4ccafae, RTL of commit b6abde3, 128 levels). The flat netlist keeps instance
names only for its registers, latches and clock gates, so the units were
counted in a second synthesis of the same RTL, with the same script and
constraints, that keeps every module border but still optimizes across them
(``make size-units``). A unit's row holds every cell of its modules but the
buffers, including the latches and clock gates of its SRAM wrappers. The last
column is the change from commit adc214a, whose RTL synthesized with the
scripts of commit 4ccafae gives the 47,239 cells and the unit counts of
release 1.1 again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 13 13

   * - Unit
     - Modules
     - Standard cells
     - Registers
     - Change from adc214a
   * - Edge stepper and sorter
     - ``kb_edge_stepper``, ``kb_insert_window``, ``kb_side_buffer``,
       ``kb_prefetch_fifo``, wrappers of active lists A and B
     - 10,551
     - 1,985
     - +42
   * - Span queue
     - ``kb_span_gen`` without the level table
     - 11,577
     - 5,470
     - +272
   * - Level table
     - ``kb_level_table``, ``kb_level_priority``, ``kb_top_bits``
     - 5,375
     - 2,046
     - +137
   * - Compositor
     - ``kb_compositor``, ``kb_image_rects``, ``kb_blend_pixel``, wrapper of
       the fill table
     - 8,204
     - 1,632
     - -175
   * - Edge and image intake
     - ``kb_edge_intake``, ``kb_image_fifo``, wrappers of the new-edge buffer
       and the image FIFO
     - 3,876
     - 1,086
     - -167
   * - Line writer and ring node
     - ``kb_line_writer``, ``kb_ring_node``, ``kb_regs``, wrappers of the
       line buffers
     - 2,904
     - 762
     - -403
   * - Synchronizers
     - ``kb_sync``, ``kb_reset_sync``
     - 15
     - 14
     - 0
   * - Top level
     - ``kangaroo_bre``
     - 1,099
     - 0
     - +88
   * - Synthesis buffers
     - every module
     - 1,359
     - 0
     - -2,074
   * - Total
     -
     - 44,960
     - 12,995
     - -2,279

The two netlists hold the same number of every cell type but one. Keeping the
borders adds 834 buffers (``sg13g2_buf_4``), 2,193 against the flat netlist's
1,359, so the second synthesis counts 45,794 cells. The table takes the units
from the second synthesis and the buffers from the flat one, so it adds up to
the flat count, as the script reports. The top level has no logic in the RTL.
Its 1,099 cells are logic that synthesis moved out of the modules while it
optimized across their borders, and they belong to no single unit.

Commit b6abde3 removed the hold multiplexers in front of the 419 capture bits
of the seven wrappers and put the seven clock gates of section Clock gating in
their place. Each wrapper captures 64 bits, but synthesis keeps only the 61
that the stepper reads from each active list and the 41 that the compositor
reads from the fill table. In the second synthesis the wrappers fell from
2,222 to 1,257 cells other than buffers, about 2.3 cells for each captured
bit, and from 354 to 214 buffers. Most of the drop is buffering outside the
wrappers. The flat netlist holds 2,074 fewer buffers and 1,026 more inverters,
and the second synthesis has fewer buffers in every unit. The span queue and
the level table, whose RTL did not change, grew by 409 cells because synthesis
mapped them differently. At commit adc214a the units counted one inverter more
than the flat netlist, so the changes add up to -2,280.

The span queue is the largest unit, and most of its 5,470 registers hold its
256 layer places. The first plan, at 256 levels and without the span queue,
gave the stepper 5,000 cells and the compositor 6,500, which they exceed by
about two times and 1.3 times.

The 320-level derivative was counted the same way (``make size-units
GRADE=320 SIZE_UNITS_DIR=build/size_units_320``, RTL of commit 8e1a920). Its
second synthesis counts three inverters more than its flat netlist, so its
units add up to 54,229 against the flat 54,226.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Standard cells
     - Registers
     - Change from 128 levels
     - Registers added
   * - Edge stepper and sorter
     - 10,770
     - 1,985
     - +219
     - 0
   * - Span queue
     - 13,033
     - 5,983
     - +1,456
     - +513
   * - Level table
     - 12,321
     - 4,770
     - +6,946
     - +2,724
   * - Compositor
     - 8,479
     - 1,648
     - +275
     - +16
   * - Edge and image intake
     - 3,901
     - 1,089
     - +25
     - +3
   * - Line writer and ring node
     - 2,943
     - 762
     - +39
     - 0
   * - Synchronizers
     - 15
     - 14
     - 0
     - 0
   * - Top level
     - 1,081
     - 0
     - -18
     - 0
   * - Synthesis buffers
     - 1,686
     - 0
     - +327
     - 0
   * - Total
     - 54,229
     - 16,251
     - +9,269
     - +3,256

The level table grows 2.3 times, with nine counter bits and the flags of each
of its 320 levels (2,880 of its 4,770 registers are winding counters). The
span queue grows by two level bits in each of its 256 places, and the intake
and compositor by the wider level fields of their records and layers.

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
standard-cell instances, which keeps the frozen floorplan's review valid. That
is 4,688 changes at the 58,603 standard cells of the frozen layout rebuilt
for release 1.2 (run f11; about 3,600 at the 44,960 cells of its synthesis),
against 2,480 at the planned 31,000. Release 1.1's layout had 60,333 cells
and a budget of 4,826, release 1.0's 59,241 cells and 4,739.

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
1,500. The plan set that limit to leave about 1,000 changes for the repair
that the extra capacitance needs, and it stays at 1,500 although the larger
block allows more changes. The ECO has its own sign-off configuration with the
same limits, a table of what stays frozen, and its own targets
(``signoff/kangaroo_bre_eco.toml``).

Kit update
~~~~~~~~~~

``make kit-eco`` runs ``scripts/kit_update.py``, which derives the views of
the kit update from the installed kit at build time and writes them to
``build/kit_eco/``. No kit file or copy of one is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File in ``build/kit_eco/``
     - Change against the kit
   * - Banned list
     - ``banned_cells.txt``
     - Derived from the Liberty
   * - Liberty at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
     - ``sg13g2_stdcell_CORNER.lib``
     - ``dont_use : true`` in the group of each banned cell
   * - Technology LEF
     - ``sg13g2_tech.lef``
     - ``CPERSQDIST`` and ``EDGECAPACITANCE`` of Metal1 to Metal5
   * - Layer RC of the flow's estimates
     - ``wire_rc.tcl``
     - Capacitance of Metal1 to Metal5
   * - Extraction rules of sign-off, for every corner
     - ``IHP_rcx_patterns.rules``
     - Coupling and fringe capacitance of Metal1 to Metal5 wires

Every capacitance change is a factor of exactly 1.12, and TopMetal1 and
TopMetal2 keep the kit's values. The ECO's flow reads these files in place
of the kit's, and its sign-off configuration names the Liberty and the rules
file in each corner's entry and the LEF copy first in its platform LEF list.

A delay cell is a cell with one input whose output function is that input,
and whose delay at the smallest slew and load is more than twice that of the
fastest such cell. An AND-OR-INVERT cell is one whose function is the
inverse of a sum of products, at least one of them of two or more inputs,
with every input used once. It is banned at drive 1 (the kit's ``_1``
suffix) with five or more inputs. The script derives the list at all three
corners and stops when they disagree. On the installed kit it bans exactly
the four cells named above:

.. list-table::
   :header-rows: 1

   * - Cell
     - Reason, at the slow corner
   * - ``sg13g2_dlygate4sd1_1``
     - Buffer function, 2.56 times the delay of ``sg13g2_buf_1`` (0.0763 ns)
   * - ``sg13g2_dlygate4sd2_1``
     - Buffer function, 3.61 times
   * - ``sg13g2_dlygate4sd3_1``
     - Buffer function, 7.26 times
   * - ``sg13g2_a221oi_1``
     - ``!((A1*A2)+(B1*B2)+C1)``, five inputs, drive 1

The real buffers stay between 1.00 and 1.31 times, and the smallest margin of
a delay cell is that of ``sg13g2_dlygate4sd1_1`` at the fast corner (2.32
times). ``sg13g2_a22oi_1`` (four inputs) and ``sg13g2_a21oi_1`` and ``_2``
(three inputs) stay usable.

Sign-off extracts the parasitics once, with the kit's
``IHP_rcx_patterns.rules`` for every corner, and makes the maximum and
minimum corners by scaling all capacitance by 1.12 and 0.88. One scaled rules
file therefore serves all three corners, and the ECO's slow corner sees 1.12
times 1.12 the kit's nominal wire capacitance. In the rules, each wire layer
has tables over, under, between and diagonal to other layers, and each row
holds a spacing, the coupling capacitance to the neighbor wire, the fringe
capacitance to the other layer and a resistance per micron. The script
scales the coupling and fringe columns in every table of a Metal1 to Metal5
wire, its coupling to TopMetal1 and TopMetal2 wires included. It keeps the
spacing and resistance columns, the resistance-only tables and every table of
a TopMetal1 or TopMetal2 wire, its rows over Metal1 to Metal5 included,
because a table gives the capacitance of its own layer's wire. TopMetal1
holds only the supply grid in this block, so that split moves no signal net.
Extracted with the kit's rules and the scaled ones, the sign-off database of
run f06 kept every resistance, and each of its 59,854 nets came out at 1.1200
times the capacitance (within 1e-5). A sign-off run of the parasitics alone
with the ECO's corners read the scaled file and still applied 1.12 and 0.88.

The script then reads every file back and compares it with the kit. It fails
unless each banned cell is ``dont_use`` at every corner, each Metal1 to
Metal5 value has changed by 1.12 (within 1e-7) in the LEF, the layer RC and
the rules, and every other value and line is the kit's. ``make kit-eco`` also
reads the views in OpenROAD and in the layout tool, which list the banned
cells under ``get_lib_cells -filter dont_use==1`` at every corner, reads each
Liberty with Yosys ``read_liberty -lib``, and synthesizes a five-input
AND-OR-INVERT case (``tests/cases/kit_aoi.v``). With the kit's Liberty that
case maps to ``sg13g2_a221oi_1``, and with the ECO's to ``sg13g2_a22oi_1``
and ``sg13g2_nor2b_1``. ``make kit-check-bad`` damages one value in each view
of a copy and must fail, naming each fault. Both run in CI.

Note that the kit's layer RC sets Metal1 to 1e-10 pF/um and gives no value
for TopMetal1 and TopMetal2, so the flow's estimates leave Metal1 capacitance
out before and after the update, and take the top layers from the LEF.

ECO
~~~

``make eco`` runs ``flow/eco.tcl`` on the frozen routed database that
``make`` builds from the frozen RTL and scripts, which stay as they are, and
writes ``build/eco/``. It reads the kit update's Liberty, layer RC and
extraction rules, and keeps the kit's exclusions and the banned cells out of
every repair. The steps are:

#. Extract with the raised capacitance and time the frozen layout in both
   modes, which gives the starting point. Read the constraints again, so
   that the register which sets the port budgets is picked on the extracted
   clock tree. The extraction takes each via's resistance from the updated
   technology LEF, as sign-off does, and not the tenth of it that the flow's
   wire values leave in the database. Each corner and its shift scene read
   their own copy of it, with 1.12 times the capacitance at the slow corner
   and 0.88 times at the fast one, which are sign-off's maximum and minimum
   wire capacitance.
#. Take the fill out and open the global routes for incremental changes.
#. Replace each ``sg13g2_a221oi_1`` by an ``sg13g2_a22oi_1`` and an
   ``sg13g2_nor2b_1``, placed at the removed cell's origin. The AND-OR part
   goes to the ``a22oi_1``, and the ``nor2b_1`` takes ``C1`` on ``A`` and the
   ``a22oi_1``'s output on its inverted input ``B_N``, so that
   ``Y = !C1 & !((A1 & A2) | (B1 & B2))``. The kit has no larger drive of the
   five-input cell, so no one-cell swap exists.
#. Swap each delay cell for ``sg13g2_buf_1``, which has the same pins and
   fits in its place. Hold repair then makes up the delay that the path lost.
#. Repair slew, capacitance and fanout, then setup, then hold to a margin of
   0.04 ns in both modes at every corner, at the ends that miss it only,
   with pin swaps, gate cloning and buffer removal left out, so that the
   logic keeps its form. The margin is the 0.03 ns of detailed routing and
   0.01 ns for the ECO's timer, which reads hold at the fast corner up to
   0.008 ns looser than sign-off's parasitics give (run e02). Each repaired end is written with its deficit,
   the delay added and the new cells on its paths to
   ``build/eco/hold_repair.txt``.
#. Lock every unchanged cell and legalize only the new and resized ones, so
   no start cell moves.
#. Drop the wires of every net whose pins changed, and route those nets
   again, globally and in detail.
#. Check antennas (up to three repair rounds), extract, and repeat the timing
   repair if setup or hold is negative (up to two rounds).
#. Fill, join the supplies, check the rules, extract and write the database,
   the DEF, the netlist without fill, and the GDS.

The change budget is 8 % of the frozen layout's 58,603 standard-cell
instances, fill left out, so 4,688 instances may be added, removed or
resized. Each ``sg13g2_a221oi_1`` costs three changes, and the frozen layout
of run f11 holds 498 of them and 62 delay cells from hold repair (6, 15 and
41 of ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``). Release 1.1's frozen
layout (run f09) had 60,333 cells, 355 ``sg13g2_a221oi_1`` and two delay
cells; release 1.0's (run f06) 59,241 cells, 391 and one.
``scripts/check_eco.py`` (``make check-eco``) compares the frozen and the
ECO's DEF and netlist. It fails when the changes pass the budget, when a
cell that kept its master moved, when an SRAM, a pin or the die changed, or
when the netlist holds a banned instance. ``make check-eco-bad`` gives it the
frozen layout in place of the ECO's and must fail on its banned instances.

The ECO's sign-off configuration includes the same locked limits and the
entries that both databases share (``signoff/kangaroo_bre_common.toml``),
names the updated Liberty and rules in each corner and the updated LEF first.
Its frozen table starts from the frozen routed DEF and keeps the ports, the
clock tree, every cell's place, the pins, their order and the outline. The
removed ``sg13g2_a221oi_1`` instances are its only exceptions, listed from the
frozen layout by ``scripts/eco_except.py`` (``make eco-except``) in
``signoff/kangaroo_bre_eco_removed.toml``. The goals hold ``cells_added``,
``cells_removed`` and ``cells_resized`` each to the budget (the check above
holds their sum), ``cells_moved`` to 0, and the mean clock arrival and skew to
2.7 and 0.6 ns. Sign-off also proves the ECO netlist equal to the RTL and runs
the testbench on it.

Synthesis aim
~~~~~~~~~~~~~

Synthesis aims at 8.0 ns, not at the 8.333 ns period, with more weight on
speed. The reason is the price of the banned cells. ``sg13g2_a221oi_1`` is the
only drive-1 AND-OR-INVERT cell of five inputs in the kit, and no cell is
withheld from the frozen database, so its count depends on how synthesis maps
selects and comparators. At the 8.333 ns period it packed logic off the
critical paths into this cell. Aimed at 8.0 ns it builds half as many, at
1,333 more cells (38,838 against 37,505 for the same RTL, commit 3917327).

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis aim
     - Standard cells
     - ``a221oi_1``
     - Delay cells
     - Priced
   * - p07, placed (commit dcbe973)
     - 8.333 ns
     - 37,782
     - 617
     - 0
     - 1,851
   * - p08, placed (commit 3917327)
     - 8.0 ns
     - 38,838
     - 277
     - 0
     - 831
   * - r03, routed (commit 3917327)
     - 8.0 ns
     - 38,838
     - 279
     - 6 ``dlygate4sd1_1``
     - 855

Between p07 and p08, commits 7b04f69 to dfbfff0 also reshaped the selects that
synthesis packed into the cell, which brought the count at 8.333 ns to 566.
The count still moves by 30 to 60 with the synthesis seed, and the delay cells
of r03 come from the hold repair after routing.

Revision 1
----------

Revision 1 (``kangaroo_bre_rev1``) is the 120 MHz kit-update database with
two register changes, made by a functional ECO. The five counters clear on a
write, which answers with the count, and a read-only ``REVISION`` register at
0x02 reads 1. "Kangaroo-BRE interface", section Revision 1, gives what the
ports and registers show. The released RTL, testbench and scripts stay as
they are. The RTL and test changes are the patches ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to copies in ``build/rev1``. Revision 1
is released with release 1.4 (run f15); run e03 built and first signed it
off.

Logic of the change
~~~~~~~~~~~~~~~~~~~

In the register block a write to 0x20 + i, in the cycle in which it is
served, sets the counter's lower half to the event of that cycle, its upper
half to 0 and its pending carry to 0. The answer's select takes the read
value for a counter write, and its error is 0. In the ring node 0x02 joins
the local addresses, and its value is the revision in bits 3:0. Nothing else
changes. The scope job (``make rev1-scope``) compares the released and the
patched synthesis, made with the same views and settings, register by
register, and finds exactly 231 registers whose next state differs.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why the next state differs
   * - ``u_regs.count_low``, ``count_high``, ``count_carry``
     - 165
     - The clear
   * - ``u_regs.answer_data``, ``answer_error``
     - 33
     - A counter write answers with the count and error 0
   * - ``u_ring.ring_out_data``, ``ring_out_error``
     - 33
     - A read of 0x02 answers with error 0 and the revision, where it
       answered with error 1 and the arriving data

The patch on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Copying the fan-in cones of the changed registers from the new synthesis
would remove and add about 800 gates, because the counters are plain enabled
registers. The ECO (``flow/rev1.tcl``) is instead a delta at the changed
registers, with every other cell of the start held in place:

- a gate ahead of each counter register's data pin, ``sg13g2_nor2b_1``
  (next state and not clear) or, on bit 0 of each lower half,
  ``sg13g2_mux2_1`` that takes the event;
- the served cycle and the five clears decoded from the register block's
  handshake registers and the held request words, with each clear split over
  five ``sg13g2_buf_2``, since it reaches 33 gates against the kit's fanout
  limit of 8;
- ``request_write`` as the register block sees it, gated with "not a counter
  address", so that the answer's error and select and the ``BG_COLOR`` write
  take their revision 1 functions from it. The ring side and the scan chain
  keep the register's own net;
- the read of 0x02 decoded from the ring inputs, ahead of the 33 leaving-frame
  registers, with the revision bits from tie cells;
- a buffer on every net that the patch would push over 8 loads.

The timing exceptions do not change. The new paths from the held request
words into the counters are ring-to-core paths, which the constraints bound
to one core period and exclude from hold, like the existing ones into the
answer words (constraints, crossings between clk and ring_clk). The crossing
itself is unchanged, because the clear is gated by the synchronized request.

Revision cells and spares
~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision bit k is driven by ``u_ring.revision_bit<k>_hi`` or
``_lo``, whichever gives its value, and the tie cell of the other value sits
beside it with its output open. A later revision moves the bit's wire from
one to the other in the metal layers.

Spare groups stand in the free sites, one in each 200 by 200 um tile of the
core whose logic cells cover at least 800 um2 (2 % of the tile). The six
tiles below that hold a row or two of cells along a macro or in the core's
last, 7.2 um wide column, where a change would find a group in the next tile.
Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an
``sg13g2_a21oi_2`` and a scan flop with reset, ``sg13g2_sdfrbpq_1``. Its 23
inputs are tied low by three ``sg13g2_tielo``, at most 8 loads each. The
outputs are open, and the flop's clock is tied and in no chain. Every spare
is named ``kb_spare_<column>_<row>_<kind>``.

Change budget
~~~~~~~~~~~~~

The requirements allow 8 % of the frozen layout's standard-cell instances to
be added, removed or resized, so that the frozen floorplan's review stays
valid. The budget is counted across both ECOs.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Derivation
   * - Frozen layout
     - 58,603 instances
     - Standard cells, fill left out
   * - All ECOs
     - 4,688
     - 8 % of 58,603
   * - Kit update
     - 1,669 (spent)
     - 1,108 added, 498 removed, 63 resized
   * - Revision 1
     - 3,019
     - 4,688 less 1,669, held by sign-off's goals on cells added, removed
       and resized
   * - Revision 1 patch, hold buffers included
     - 600
     - About 200 cells of delta and buffers, with room for hold repair
   * - Cells moved
     - 0
     - The start's placement is held

``scripts/check_eco.py`` holds the sum, the patch's 600 and the unmoved cells
(``make check-rev1-changes``), and fails on a copy with one cell moved by a
site and on one whose spares are counted as patch
(``make check-rev1-changes-bad``).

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
     - Sustained traffic over two bands at the worst line, then lines of
       one-pixel spans after wide background with edges beyond the column,
       with the throughput figure below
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
   * - ``next_band``
     - A band without FILL or IMAGE commands whose records and BAND command
       enter while the band before renders
   * - ``edge_range``
     - Edges whose x leaves the range of the record's x0 field
   * - ``late_records``
     - The edge stream held back before a record that starts on the line
       being stepped
   * - ``reset_sweep``
     - Short core reset pulses and ring resets swept in 1 ns steps over a
       register write's handshake

One run is a sustained workload. It prints ``FIGURE line_cycles N``, the
longest interval in cycles between the last words of consecutive lines on
``pix_*``. The workload spans at least two consecutive bands, boundary
included, with 256 active edges on every line, opaque color and opaque image
layers, narrow spans at both ends of some lines, and ``pix_tready`` held at 1.
Sign-off reads the figure as ``bench_line_cycles`` and holds it to 640 at
most. The same run gives the switching activity for the power and IR drop
figures.

Beyond the sign-off command, the project's own scripts are to cover a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, and a layout check that holds the
placed design to this floorplan (utilization, keep-outs, pin sides, macro
orientation, chains, routing layers) and to the priced banned-cell limit.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Check
     - Result
     - Where
   * - Whole sign-off of the five configurations of release 1.5 at the
       release bars, built from a clean clone
     - SIGNOFF PASS for all five: the frozen database (setup slack 0.785 ns,
       hold slack 0.088 ns), the ECO database (0.361 and 0.048 ns), the
       133 MHz grade (0.176 and 0.083 ns), the 320-level derivative (0.140
       and 0.080 ns) and revision 1 (0.365 and 0.048 ns). The worst clock
       pin at the typical corner is 135.09 ps in the grade and 133.56 ps in
       the derivative (at most 150 ps). DRC and LVS clean on all five
     - Run h03
   * - Stress testbench: line times with transparent layers, the line after
       layered spans, ``RING_STATUS`` after a ring reset, the reset pins'
       phases, at 8.333, 7.5 and 8.0 ns on the 128-level, 320-level and
       revision 1 RTL
     - Pass: 1,394 cycles for a line of 126 pairs of two four-layer spans
       (bound 1,402), at most 572, 606 and 638 cycles for the line after a
       line of layered spans (bound 640). The RTL of release 1.4 fails
       (1,896, 702 and 648)
     - ``make bench-stress``, ``make bench-stress-bad``, run h02
   * - Reset pins to the port handshakes on the placed layouts
     - Timed and met at all three grades; the check fails on ``pix_tlast``,
       which has no timed path
     - ``make reset-ports``, ``make reset-ports-bad``, run h02
   * - Whole sign-off of the five configurations of release 1.4 at the
       release bars, built from a clean clone
     - SIGNOFF PASS for all five: the four released databases with the
       figures of the row below, and revision 1 with 31 checks passed, setup
       slack 0.443 ns, hold slack 0.043 ns, static drop 0.09 %, DRC and LVS
       clean. The four released final DEFs are byte for byte those of run
       f14 and revision 1's that of run e03
     - Run f15
   * - Revision 1: the scope of the patch, its change count, the spare
       groups, the layout, scan, clock, four-state and pin checks, the
       equivalence of the routed netlist with the patched RTL
     - Pass: 231 registers changed; 262 patch cells, 1,053 spare and tie
       cells, 2,984 of 4,688 changes with the kit update's, none moved; 81
       groups. Each bad case fails
     - Runs e03 and f15
   * - Revision 1's runs and the register block's bench on the patched RTL;
       coverage and mutants of the patched RTL
     - Pass at 8.333, 7.5 and 8.0 ns; the released RTL and the two bad
       patches fail. 100 % of lines (1,128) and branches (442); 27 of 30 and
       19 of 20 mutants
     - Run f15
   * - Whole sign-off of the four databases of release 1.3 at the release
       bars, built from a clean clone
     - SIGNOFF PASS for all four. Frozen: setup slack 0.726 ns, hold slack
       0.104 ns, static drop 0.08 %. ECO: setup slack 0.444 ns, hold slack
       0.043 ns, static drop 0.09 %. 133 MHz grade: setup slack 0.205 ns at
       7.5 ns, hold slack 0.084 ns, static drop 0.09 %. 320-level
       derivative: setup slack 0.538 ns, hold slack 0.085 ns, static drop
       0.09 %. DRC and LVS clean on all four. The 128-level layouts are byte
       for byte those of release 1.2 and the derivative's that of run d09
     - Run f14; run f13 for release 1.2.1
   * - ECO changes and banned cells
     - 1,108 added, 498 removed, 63 resized (1,669 of the 4,688 allowed), none
       moved, no banned instance
     - Run f13
   * - Testbench, all twelve entries, in sign-off's bench check, on the RTL
       and, from four start states, on the synthesized and routed netlists
     - Pass at 8.333 ns for both 120 MHz databases and at 7.5 ns for the
       grade. ``bench_line_cycles`` 638, ``bench_startup_line_cycles`` 640,
       ``bench_startup_first_line_cycles`` 789,
       ``bench_fill_change_one_cycles`` 790 and
       ``bench_fill_change_table_cycles`` 917 at both periods. At release 1.2
       the grade's two reset runs stopped at 7.5 ns on a race of the
       testbench (review case R23)
     - Run f13; run f12 for release 1.2
   * - The bench entries in the simulator's four-state mode, with the kit's
       cell and SRAM models and no cell timing
     - All twelve pass on the RTL at 8.333, 7.5 and 8.0 ns (``make
       bench-periods``), and fail on RTL without the reset of
       ``edge_tready`` or of ``pix_tvalid`` (``make bench-periods-bad``)
     - Run f13
   * - Coverage
     - 100 % of lines (1,122) and of branches (439), at 8.333 and 7.5 ns
     - Run f13
   * - Mutants
     - 27 of 30 caught over all modules, 19 of 20 in control logic, at
       8.333 and 7.5 ns; the carry of ``BAD_WORDS``, which survived until
       release 1.2, is caught by ``counter_carry``
     - Run f13
   * - Layout check, clock check, scan shift through all nine chains,
       four-state run of the RTL and the routed netlist, on the three
       databases; the ECO's change check and the kit views' check; the
       grade's routed layout check and pin comparison with release 1.1
     - Pass, each seen to fail on its bad input
     - Run f13
   * - Equivalence of the placed netlist with the RTL, from reset, with the
       RTL's x kept a value of its own
     - Proved for both grades, and its planted difference caught
     - ``bash .ci/run`` at commit 6fb1919
   * - Whole sign-off of the 320-level derivative, and the same at the
       release bars
     - SIGNOFF PASS, 29 and 30 checks: setup slack 0.538 ns (``shift``) and
       0.780 ns (``func``), hold slack 0.085 ns, static drop 0.09 %, DRC and
       LVS clean, no banned instance
     - Runs d10, d11 and f14
   * - The derivative's twelve entries on its RTL and, from four start
       states, on its synthesized and routed netlists, with the cases of
       ``tests/cases_320``
     - Pass at 8.333 ns: ``bench_line_cycles`` 638,
       ``bench_startup_line_cycles`` 640, ``bench_startup_first_line_cycles``
       789, ``bench_fill_change_one_cycles`` 790 and
       ``bench_fill_change_table_cycles`` 1,109. Coverage 100 % of lines
       (1,122) and branches (441); mutants 28 of 30 and 20 of 20
     - Run d10
   * - The derivative's bad cases: bit 8 of the span generator's level or of
       the fill-table address tied to 0, the 128-level top under the
       320-level testbench, the fill change bound lowered by five cycles
     - Each fails as it must, naming the wrong pixel, the ID or the bound
     - ``make bench-320-level-bit-bad``, ``bench-320-fill-address-bad``,
       ``bench-320-id-bad``, ``bench-fill-change-bad GRADE=320``
   * - The derivative's hand-off views, read back, and a copy with the
       frozen set's abstract and pin table
     - Pass; the damaged copy fails on the abstract's size and the pin table
     - ``make handoff``, ``make handoff-check-bad``, run f14
   * - Equivalence of the derivative's placed netlist with the 320-level RTL,
       from reset, with the RTL's x kept a value of its own
     - Proved in 46 s
     - ``make equivalence GRADE=320`` on run f14's build; CI from commit
       a774e9e

The surviving mutants and the cases that no run covers are listed in
"Top-level testbench", sections Results and Not covered.

RTL freeze
----------

RTL freeze was first declared at commit 687bc8c. ``FILL_LEVELS`` is 128, and
the core was frozen at 2,213.76 by 1,383.48 um (``CORE_SIZE`` in the flow
settings), which the netlist of that commit gives at 53.1 % starting
utilization and 1.6:1. From then on an RTL change needs a reason from a
report, a review or a failing test, and coverage is checked on every landing.

Three changes followed. Commit 462aec1 resets the compositor's layer
entries, for a failing four-state run. Commit 912f64e replaces the 32-span
queue with 128 layer places, for review case R16, and commit ab542ce doubles
them to 256 for R18. Together they add 7,694 cells (46,590 against 38,896).
The first outline would then start near 63 %, so the outline was derived
again by the same rule and frozen with the flow settings of commit aa083a4: a
core of 2,407.20 by 1,504.44 um at 53.0 % and 1.6:1, and a die of 2,416.80 by
1,512.00 um, 3.654 mm2. Release 1.0 (commit d3fc02d) was built from that
RTL and outline.

Release 1.1 takes one more change, for review case R19 and the failing
``startup`` run of commit 0b0a7db. Commit adc214a lets a record pass the
new-edge buffer while the buffer holds none of its band, and gives the
compositor's background spans the latency of fetched ones. It adds 649 cells
(47,239). The outline, the pins and their order, the clock pin and the
macros' places stay as released: the floorplan places every pin from the
released pin table (``doc/pin_order.rst``), and ``make pin-order-compare``
compares the rebuilt layout's table with that of commit d3fc02d. The ECO of
release 1.1 starts from the frozen database rebuilt from this RTL.

The 133 MHz grade brings one more change, for review case R21. Commit b6abde3
clock-gates the capture registers of every SRAM wrapper by ``read_pending``
in place of their hold multiplexers, and keeps the function. It removes 2,279
cells (44,960, section Cells by unit). Both grades are built from this RTL, so
the 120 MHz frozen database is rebuilt from it in the same outline, and the
kit-update ECO runs again on that database.

The 320-level derivative's RTL freeze is commit 8e1a920. Its only RTL change
lets the top take the default of ``FILL_LEVELS`` from the define
``KB_FILL_LEVELS`` (128 when it is not defined), so that the derivative's
design description can set 320 for synthesis, the testbench and every
sign-off check of the RTL. At release 1.3 the 120 and 133 MHz grades'
synthesized netlists were byte for byte those of release 1.2.1 (commit
6fb1919 synthesized beside the sources and compared), so the three released
databases needed no rebuild then. The flow scripts that the
derivative changed rebuild the frozen database and the 133 MHz grade byte
for byte as released (final DEFs of commit 3ec57c7 equal to run f13's). The derivative's outline was
derived from the netlist of commit 8e1a920 and fixed with the flow settings
of commit 3148a13 (section Core size). From then on the rules of the RTL
freeze hold for the derivative as for the base design.
