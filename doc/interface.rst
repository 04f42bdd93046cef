Kangaroo-BRE interface
======================

Kangaroo-BRE takes a band's display list on the edge stream and image pixels on
the image stream, and sends contone CMYK lines on the pixel stream. You control
it and read its counters over the register ring. This page gives everything
that can be seen at the ports and registers, and what happens wherever two
requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz (8.333 ns), or 133 MHz (7.5 ns) in the 133 MHz
       speed grade
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, active low, driven from a register on ``clk`` (section
       Resets)
   * - ``edge_tvalid``, ``edge_tready``
     - in, out
     - ``clk``
     - Edge stream handshake
   * - ``edge_tdata[63:0]``
     - in
     - ``clk``
     - Edge record or command word
   * - ``edge_tuser``
     - in
     - ``clk``
     - 0 for an edge record, 1 for a command
   * - ``edge_tlast``
     - in
     - ``clk``
     - Last word of a band
   * - ``img_tvalid``, ``img_tready``
     - in, out
     - ``clk``
     - Image stream handshake
   * - ``img_tdata[63:0]``
     - in
     - ``clk``
     - One image word, two pixels (bits 31:0 the even pixel)
   * - ``img_tlast``
     - in
     - ``clk``
     - Not used by the renderer; the DMA engine may drive it as it likes
   * - ``pix_tvalid``, ``pix_tready``
     - out, in
     - ``clk``
     - Pixel stream handshake
   * - ``pix_tdata[63:0]``
     - out
     - ``clk``
     - One pixel pair (bits 31:0 the even pixel)
   * - ``pix_tuser``
     - out
     - ``clk``
     - Line mark, constant over every word of a line (see Line marks)
   * - ``pix_tlast``
     - out
     - ``clk``
     - Last word (pair 511) of each line
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - Ring reset, active low, driven from a register on ``ring_clk``
       (section Resets)
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_error``
     - in
     - ``ring_clk``
     - Frame arriving from the previous node
   * - ``ring_in_node[3:0]``, ``ring_in_addr[7:0]``, ``ring_in_data[31:0]``
     - in
     - ``ring_clk``
     - Frame arriving from the previous node
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - Frame leaving to the next node, same fields, registered
   * - ``scan_en``
     - in
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     -
     - Test mode, bypasses both reset synchronizers
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     -
     - Scan chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``. The RTL ties
       ``scan_out`` low, and the chains are stitched in the layout.

All AXI4-Stream ports follow the usual rule: a word moves in a cycle where
both ``tvalid`` and ``tready`` are 1 at the rising edge of ``clk``. The
renderer never waits for ``tready`` before raising ``pix_tvalid``, and it keeps
``pix_tvalid`` and the word stable until the word moves.

Edge stream
-----------

The host sends one band at a time. A band opens with a BAND command, may
continue with FILL and IMAGE commands, and then carries its edge records sorted
by start line and then by x. ``edge_tlast`` marks the band's last word. A BAND
command with ``edge_tlast`` at 1 is an empty band, which renders background
lines.

Edge record (``edge_tuser`` = 0)
   One record describes one edge of one fill level. x is a page coordinate, so
   you send the same records for each of the five tile columns.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
        - Format
      * - 63:42
        - ``x0``, the page x at the start line
        - signed, 14 integer and 8 fraction bits
      * - 41:24
        - ``dx``, the step in x per line
        - signed, 8 integer and 10 fraction bits
      * - 23:17
        - ``start``, the first line, counted within the band
        - unsigned, 0 to 127
      * - 16:10
        - ``count``, the number of lines
        - unsigned, 1 to 127
      * - 9:1
        - ``level``, the fill level
        - unsigned, below ``FILL_LEVELS``
      * - 0
        - ``dir``, winding direction
        - 1 adds one, 0 subtracts one

Command (``edge_tuser`` = 1)
   Bits 63:60 hold the opcode. Unused bits must be 0 and are ignored.

   .. list-table::
      :header-rows: 1

      * - Opcode
        - Name
        - Fields
      * - 1
        - BAND
        - ``[12:0]`` column left x (page pixels), ``[22:16]`` lines in the band minus 1
      * - 2
        - FILL
        - ``[56:48]`` level, ``[45:44]`` kind, ``[42]`` rule, ``[39:32]`` alpha, ``[31:0]`` color
      * - 3
        - IMAGE
        - ``[58:56]`` rectangle index, ``[55]`` enable, ``[54:46]`` level,
          ``[45:33]`` left x (page pixels), ``[32:20]`` width in pixels,
          ``[19:13]`` first line, ``[7:0]`` line count (0 to 128)

Fill kinds are 0 solid color, 1 image, 2 color with constant alpha and 3 image
with constant alpha. Kinds 0 and 1 are opaque. The rule is 0 for nonzero and 1
for even-odd. FILL entries and IMAGE rectangles stay in force across bands
until they are written again or the core is reset.

Record checks
   The intake drops a word and counts it in ``BAD_WORDS`` when any of these
   holds:

   * an edge record arrives while no band is open;
   * its ``count`` is 0, its ``level`` is not below ``FILL_LEVELS``, or its
     ``start`` is not below the band's line count;
   * its ``start`` is below the ``start`` of the band's previous accepted
     record;
   * a command has an opcode other than 1, 2 or 3, or its level is not below
     ``FILL_LEVELS``;
   * a BAND command arrives while a band is open;
   * a FILL or IMAGE command arrives after any edge record word of the band
     (accepted or dropped), or while no band is open.

   ``edge_tlast`` closes the open band even on a dropped word. Every field
   value of ``x0`` and ``dx`` is legal. Because records of a band are held to
   increasing start lines below the band's line count, the stepper never meets
   a record that starts before its current line, and every record of a band is
   used by that band.

Image stream
------------

For every line of the band (line y counted within the band), the image stream carries one word per pixel pair
for every enabled IMAGE rectangle that covers that pair, in pair order, and
within one pair in increasing level (increasing rectangle index for equal
levels). A rectangle covers pair p of line y when line y lies in
[first line, first line + line count) and either pixel of the pair, at page x
``column + 2p`` or ``column + 2p + 1``, lies in [left x, left x + width).
Bits 31:0 of the word are the even pixel and 63:32 the odd one. A pair that
no rectangle covers has no word. The renderer pops every such word as it passes
the pair, whether or not the image is visible there, so a hidden image never
shifts the stream.

Pixel stream
------------

Each line leaves as 512 words, pair 0 first, with ``pix_tlast`` on pair 511.
Lines leave in order, and the bands in the order their BAND commands arrived. A
band of N lines gives exactly N lines.

Line marks
   ``pix_tuser`` is 1 on every word of line y+1 when, during the pass of line
   y, the active list for line y+1 reached its 256-edge cap and dropped an
   edge, or an edge had to be written to it out of order. It is 0 otherwise.
   On a band's last line no edge goes to a next list, so nothing is dropped
   or marked there.

   The edges for line y+1 reach the next list through an insertion window
   that holds eight edges sorted by their x on line y+1. Once the window
   holds eight edges, each further edge makes it write the smallest of those
   eight and the new edge, and of equal ones the edge that arrived first. An
   edge that lies left of the last edge written in order goes to the side
   buffer instead. The side buffer holds eight edges, shared between the
   edges still to be merged on the current line and those set aside for the
   next. While it is full, such an edge is written out of order, and it gives
   its crossing at the position of the crossing before it on that line. The
   edges kept are the first 256 that the window writes, which are the ones
   with the lowest x on line y+1 when no edge is out of order.

Rendering
---------

Every pixel's color follows from the records alone, as described here.

Crossings
   An edge is active on band lines ``start`` to ``start + count - 1``. On line
   y its position is ``X = x0 + dx * (y - start)``, computed exactly with 10
   fraction bits. X never wraps, also where it leaves the range of ``x0``. Its crossing takes effect from tile pixel
   ``t = clamp(ceil(X - column - 0.5), 0, 1024)``, which is the first pixel
   whose center lies at or right of X. In fixed point this is
   ``t = (Xf - 1024 * column + 511) >> 10`` with an arithmetic shift, where Xf
   is X with 10 fraction bits.

Winding
   Every level has a 9-bit winding counter, zero at the start of every line.
   A crossing adds 1 (``dir`` = 1) or subtracts 1 to its level's counter,
   modulo 512. Pixel t sees every crossing whose t is at most its own. A level
   is inside at a pixel when its counter is nonzero (nonzero rule) or odd
   (even-odd rule).

Visible levels
   At each pixel, take the inside levels from the highest level downwards, at
   most four, and stop after the first opaque one. If the last level taken is
   opaque, it is the bottom layer; otherwise the bottom layer is the
   background color ``BG_COLOR``. The layers above the bottom are blended in
   order from bottom to top.

Colors
   A color fill gives its color. An image fill gives the pixel of its image
   word when an enabled rectangle of that level covers the pair, and its color
   otherwise. When two enabled rectangles name one level, the one with the
   lower index gives the pixel.

Blending
   A transparent layer with alpha a and source color s over the color d below
   gives, for each of the four 8-bit channels,
   ``d + floor((s - d) * w / 256)`` with ``w = a + (a >> 7)``, so alpha 255
   gives s and alpha 0 gives d.

A level whose FILL entry has not been written since the core reset renders an
undefined color.

Registers
---------

The renderer is node ``RING_NODE`` (parameter, default 1) on the register ring.
Addresses are word addresses. Registers 0x00 and 0x01 live in the ring clock
domain. The others live in the core and are reached through a four-phase
handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4B42_0000 + ``FILL_LEVELS``
     - Block identifier and level count
   * - 0x01
     - ``RING_STATUS``
     - RO
     - 0
     - Bit 0 the core is not ready (in reset, or within a few cycles after it), bit 1 a core access is pending, bits 31:2 read 0
   * - 0x10
     - ``BG_COLOR``
     - RW
     - 0
     - Background color, 32 bits
   * - 0x20
     - ``BAD_WORDS``
     - RO
     - 0
     - Edge stream words dropped by the record checks
   * - 0x21
     - ``OUT_OF_ORDER``
     - RO
     - 0
     - Edges written to the next list out of order
   * - 0x22
     - ``LIST_DROPS``
     - RO
     - 0
     - Edges dropped at the 256-edge cap of the next list
   * - 0x23
     - ``LINES_DONE``
     - RO
     - 0
     - Lines sent on the pixel stream
   * - 0x24
     - ``BANDS_DONE``
     - RO
     - 0
     - Bands whose last line was sent

Counters are 32 bits, wrap, and clear only with the core reset. A counter
includes an event from the second ``clk`` cycle after it. A dropped word
counts when the intake checks it, after the words ahead of it have been taken.

Ring frames
-----------

A frame is one ``ring_clk`` cycle with ``ring_in_valid`` at 1. The node
registers every frame, so a frame leaves on ``ring_out_*`` one cycle after it
arrives. A frame that is not for this node (another ``node``, or ``ack``
already 1) leaves unchanged. A request is a frame with this node's number and
``ack`` at 0. The answer is a frame with ``ack`` at 1, the request's ``write``,
``node`` and ``addr``, and ``data`` holding the read value or the written one.
An answer with ``error`` 1 carries the data of its request.

.. list-table::
   :header-rows: 1

   * - Request
     - Answer
   * - 0x00 or 0x01, read
     - In place, one cycle later, ``error`` 0
   * - 0x00 or 0x01, write; any unlisted address
     - In place, ``error`` 1, nothing changes
   * - Core register while ``RING_STATUS`` bit 0 is 1
     - In place, ``error`` 1, nothing changes
   * - Core register while another core access is pending
     - The request leaves unchanged (``ack`` 0), so the master sees it return
       unserved and sends it again later
   * - Core register otherwise
     - The request is taken and its slot leaves empty. The answer leaves in the
       first empty slot after the core has acknowledged, ``error`` 0. A write
       to a read-only core register is answered with ``error`` 1 and changes
       nothing.

A core access takes about ten ``ring_clk`` cycles. It is pending from the slot
that takes it until its answer leaves, and at most one is pending. The master
must leave empty slots, because an answer waits at the node for the first one.

Resets
------

Each domain has its own reset pin, which you drive from a register on the
domain's clock within the budget given in the integration notes (section
Resets). The pin asserts the reset at once and releases it through a
two-stage synchronizer, so the logic leaves reset on the second rising edge of
its clock after the pin rises. While a domain is in reset its ports take
nothing: ``edge_tready``, ``img_tready`` and ``pix_tvalid`` are 0 for the core,
and ``ring_out_valid`` is 0 for the ring, so frames that arrive then are lost.
Each of these four leaves its register through a gate with the reset pin, so
it falls with the pin, in step with the clock that drives the pin.
The ring node takes a frame that arrives in the first ``ring_clk`` cycle after
its logic leaves reset. ``edge_tready`` first rises on the third rising edge
of ``clk`` after ``rst_n`` rises, ``img_tready`` may rise one
cycle earlier, and the first word offered while ready is 1 moves normally.

Core reset alone
   Rendering stops at once and every band, line and word in flight is lost.
   The IMAGE rectangles reset to disabled, and the level flags, ``BG_COLOR``
   and counters return to their reset values. The fill table keeps its
   contents, but you must send every FILL entry again before the next band,
   and every IMAGE rectangle that you want enabled. The ring keeps running:
   ``RING_STATUS`` bit 0 reads 1, and core accesses are answered with
   ``error`` 1. An access that the core has acknowledged keeps its answer,
   and a core reset turns only one not yet acknowledged into ``error`` 1, as
   soon as the ring sees the reset. The ring sees the acknowledge and the
   reset through synchronizers, so an access that the core acknowledges less
   than two ``ring_clk`` cycles before ``rst_n`` falls can end either way.
   After the core leaves reset, ``RING_STATUS`` bit 0 stays 1 until the core
   has seen the request line low and the ring has seen the core ready, about
   six ``ring_clk`` cycles.

Ring reset alone
   Rendering goes on and the core's registers keep their values. A core access
   that had been taken is either applied exactly once or not at all; its answer
   is lost with the ring. No access is applied without a request, and none is
   applied twice. The ring node's copy of the core's ready state is not reset
   with the ring, so ``RING_STATUS`` bit 0 is true from the first slot that
   the node serves. If ``rst_n`` is low as well, it reads 1 and a core request
   is answered in place with ``error`` 1 from that slot on.

After either reset a read of ``BG_COLOR`` returns the value that the
compositor uses. Test mode (``test_mode`` at 1) passes both reset pins straight
to the logic.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - New-edge buffer
     - A record of the band being stepped while the buffer holds none of that
       band
     - The record passes the buffer to the stepper, delayed as a read would
       be, and the memory is idle.
   * - New-edge buffer
     - Intake write and stepper read in one cycle
     - The read goes first; the intake keeps the record in its input stage, and
       ``edge_tready`` falls once that stage is full.
   * - New-edge buffer
     - Records of the next band while a band renders
     - They wait in the buffer behind the rendering band's records and are
       read only after its last line has been stepped. The next band's column
       is kept with its BAND command and used from its first line on.
   * - New-edge buffer
     - Stepper waiting for a record that has not arrived
     - The stepper sends no crossing of line N until the buffer's head shows
       whether a record starts on line N. A late record delays the line and
       never changes its pixels.
   * - New-edge buffer
     - Intake writes when the buffer holds 256 records
     - ``edge_tready`` stays 0 until the stepper has read a record.
   * - Image FIFO
     - Intake write and compositor read
     - While the FIFO is empty a word passes through a flop stage to the
       compositor and the memory is idle. While it holds words the compositor
       reads it and a new word waits in the intake stage.
   * - Fill table and level flags
     - FILL command and compositor reads
     - A FILL or IMAGE command waits, with ``edge_tready`` at 0, until every
       band before the open one has left the compositor.
   * - Line buffers
     - Compositor write and line writer read
     - They never meet on one buffer. The compositor waits while both buffers
       are full.
   * - ``BG_COLOR``
     - Ring write and compositor use
     - The compositor samples ``BG_COLOR`` when it takes up a line, which can
       be while both line buffers are full. It takes up line y + 3 only after
       pair 507 of line y has moved on ``pix_*``, so a write answered before
       then shows from line y + 3 on.
   * - Core registers
     - Two ring requests
     - The second leaves unserved while the first is pending.

Revision 1
----------

Revision 1 is the same block with two changes to its registers. It is built
by a functional ECO on the 120 MHz kit-update database
(``kangaroo_bre_rev1``). Everything not listed here is as described above:
ports, modes, clocks, port timing, line times, ``ID``, ``BG_COLOR``, the ring
frames of every other address, and the resets.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content in revision 1
   * - 0x02
     - ``REVISION``
     - RO
     - 1
     - Bits 3:0 the revision, 1. Bits 31:4 read 0. Ring clock domain.
   * - 0x20 to 0x24
     - the five counters
     - RO, clear on write
     - 0
     - As before on a read. A write of any value returns the count and clears
       the counter.

Telling the revisions apart
   Read 0x02. Releases up to 1.3 answer with ``error`` 1, because 0x02 is
   unlisted there. Revision 1 answers with ``error`` 0 and data 1. ``ID`` reads
   0x4B42_0000 + ``FILL_LEVELS`` in both, so firmware written for release 1.3
   runs unchanged on revision 1, as long as it never writes a counter.

Reading and clearing a counter
   A write to a counter is a core access like any other. It is taken, served
   by the core in one ``clk`` cycle, and answered in the first empty slot after
   the core has acknowledged. In the cycle in which the core serves it, the
   write does two things:

   - The answer is ``error`` 0 with ``data`` holding the counter's value in
     that cycle, which is exactly what a read served in the same cycle would
     return (a carry still pending into bits 31:16 included).
   - The counter becomes 0. An event of that counter in the same cycle is
     counted after the clear, so the counter then reads 1. A carry pending into
     bits 31:16 in that cycle is dropped, since its count is in the value
     returned.

   The value returned plus the count read afterwards equals the number of
   events since the previous clear (or reset), with none lost and none counted
   twice. The data written is ignored. Reads are unchanged and never clear.

Writes that change nothing
   A write to a counter while ``RING_STATUS`` bit 0 is 1 is answered in place
   with ``error`` 1, and the counter keeps counting, exactly as any core access
   is then. A write to a counter while another core access is pending leaves
   unserved, as any core request does, and the master sends it again. A write
   to ``REVISION`` is answered in place with ``error`` 1 and changes nothing.
   A read or write of any other unlisted address is answered as before.

.. list-table:: Ring frames that differ in revision 1
   :header-rows: 1

   * - Request
     - Release 1.3
     - Revision 1
   * - 0x02, read
     - In place, ``error`` 1, ``data`` as it arrived
     - In place, one cycle later, ``error`` 0, ``data`` 1
   * - 0x02, write
     - In place, ``error`` 1
     - In place, ``error`` 1 (unchanged)
   * - 0x20 to 0x24, write, core ready
     - Taken and answered with ``error`` 1 and the data written; the counter
       keeps counting
     - Taken and answered with ``error`` 0 and the count in the served cycle;
       the counter is cleared in that cycle

.. list-table:: Requests that meet on a counter in revision 1
   :header-rows: 1

   * - Requests that can meet
     - Outcome
   * - Counter event and a clearing write served in the same ``clk`` cycle
     - The value returned leaves that event out, and the counter reads 1
       after it.
   * - Carry pending into bits 31:16 and a clearing write served in the same
       cycle
     - The value returned includes the carry, and the carry is dropped, so the
       counter reads 0, or 1 with an event in that cycle.
   * - Core reset and a clearing write in flight
     - As for any core access. Once the core has acknowledged the write, the
       answer is ``error`` 0 with the count of the served cycle, and before
       that it is ``error`` 1. The counters are 0 after the reset either way.
   * - Ring reset and a clearing write taken by the node
     - As for any core access: the clear is applied exactly once or not at
       all, and its answer is lost with the ring.
