Kangaroo-BRE design review
==========================

The architecture plan was reviewed against the requirements before any design
work, by reviewers who had no part in writing it. They worked concrete cases
through the plan and checked their figures against the kit's Liberty and LEF
files. No flow was run for the review. Every finding below comes with the case
that fails, and the specification now carries each fix. A later change of the
architecture is reviewed the same way and added to this table.

The covering runs are runs of the top-level testbench, chosen by name
(``+test=NAME``), each named below with what it applies. "Passed" means that
the run ended in ``BENCH PASS`` in the sign-off bench check at commit e2c49a5,
where the workload gave ``line_cycles`` 639. R7 is covered by the layout
check, whose figures come from the layout runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - high
     - A line covered end to end by an opaque image needs 512 writes and 512
       reads of the single-ported image FIFO. That is 1,024 cycles, or 768
       when the FIFO starts full, against the 640 allowed.
     - While the FIFO is empty an image word bypasses the macro through a flop
       stage and the macro stays idle. While the FIFO holds words the
       compositor reads it and the intake waits.
     - ``workload`` (a full-width opaque image line in each band, with
       ``line_cycles`` held to 640 by sign-off) and ``images`` (two
       full-width opaque image lines). Passed.
   * - R2
     - high
     - A photo at level 5 over x 100 to 499 lies under an opaque glyph at
       level 9 over x 200 to 209. If only visible pixels are popped, 390 of
       the photo's 400 words leave the stream on each line, so the photo
       shifts 10 pixels a line and runs into the next band.
     - Image words are read by position. An IMAGE command gives each image's
       rectangle, the stream carries one word per covered pair for every
       rectangle, and the compositor pops them all and drops the hidden ones.
     - ``images``: the photo and glyph of the failing case, an image under
       four transparent layers, and two overlapping images at one level,
       checked pixel for pixel against the reference model. Passed.
   * - R3
     - high
     - A4 is 4,961 pixels wide, past the 4,095 that a 13-bit signed x
       reaches, so the edges of the fifth column wrap negative and the column
       renders inverted. A dx limit of 64 pixels per line is also too small
       for shallow curve segments.
     - x has 14 integer and 8 fraction bits and dx has 8 integer and 10
       fraction bits. Flatter edges are sent as one-line edges, and the
       intake checks every field.
     - ``column``: the fifth column (left x 4,096) with edges out to the
       x limit and dx at both limits, then the same records for two more
       columns. Passed.
   * - R4
     - high
     - With toggle handshakes, a ring reset after an odd number of transfers
       flips the request, and the core applies a write of reset data in
       mid-band. A core reset alone repeats the last write.
     - Four-phase handshakes return to idle in reset, and each reset,
       synchronized, also resets the other half. The held words are not
       reset. A core register access during a core reset is answered with an
       error, and a read after either reset returns what the core uses.
     - ``core_reset`` and ``ring_reset``: each reset alone in mid-band after
       an odd and an even number of core transfers, with a core access
       pending, and traffic or a ring access offered from the first cycle
       after the reset. Passed.
   * - R5
     - high
     - 128 continuing edges are interleaved with 128 edges that start on the
       next line, at x 896 to 1,023. The window must write 256 entries while
       only 128 are read, so crossings come one per two cycles and the line
       takes 768 cycles.
     - Starting edges are merged on their own start line, in a three-way
       merge of the current list, the new-edge buffer and the side buffer, so
       every active edge costs one cycle. A span queue of 32 entries covers
       the latency between lines.
     - ``workload`` (narrow spans at the right with 128 interleaved starting
       edges, in both bands) and ``sorting`` (the failing case itself). Passed.
   * - R6
     - high
     - 256 edges of a pie chart meet within one or two pixels and give 255
       spans that paint nothing. Each still costs a fetch cycle, and the line
       takes 767 cycles.
     - Crossings between the same two pixel centers update their counters but
       give one span, so a span that covers no pixel never reaches the
       compositor.
     - ``workload`` (254 edges within two pixels, in both bands) and
       ``sorting`` (256 edges converging to two pixels). Passed.
   * - R7
     - high
     - The SRAM data hold is 1.05 ns at the slow corner, against about 0.3 ns
       from a register, so hold repair puts a delay cell on each of about 600
       SRAM inputs. The kit update bans those cells, and replacing them takes
       three to five buffers each, about 2,400 of the 2,480 changes the ECO
       may make.
     - Each SRAM wrapper launches the macro's inputs half a cycle late
       through a latch that is open while ``clk`` is low. Banned cells are
       priced by their replacement, and the layout check fails above 1,500
       priced changes.
     - The layout check prices the banned cells at every layout. p07 placed
       617 ``sg13g2_a221oi_1`` cells, priced 1,851, and failed. With
       synthesis aimed at 8.0 ns, p08 placed 277 (831), and the frozen
       design's routed layout, after hold repair, prices 1,082 with twelve
       delay cells (run f02). The SRAM inputs kept about 3.8 ns of hold slack
       at the fast corner in r01, and sign-off's hold check passed in f02
       and f03.
   * - R8
     - high
     - A shallow edge with dx of -20 pixels crosses a run of edges 2 pixels
       apart, passing 10 of them a line. The window moves an edge at most 7
       places, so the edge falls further behind on each line and is 60 pixels
       out after 10 lines.
     - An edge that the window cannot place goes to a side buffer of 8
       entries sorted by x, which the next pass merges. Only an overflow of
       the side buffer is written out of order, counted, and given the
       previous crossing's position.
     - ``sorting``: an edge of dx -20 crossing 60 edges 2 pixels apart over
       six lines. Passed.
   * - R9
     - medium
     - An even-odd star at level 40 lies under an opaque fill at level 41. The
       inside test and the opaque stop need the rule and opacity bits of all
       256 levels in every cycle, but the plan kept them only in the fill
       table SRAM.
     - The rule, opacity and image flags of every level are held in flops in
       the level table, written together with the fill entry.
     - ``rules``: the even-odd star under an opaque level, both rules under
       transparent layers, and 256 crossings of one level. Passed.
   * - R10
     - medium
     - A record for line 5 that arrives after records for line 9 stalls at
       the head of the new-edge buffer, the buffer fills, and ``edge_tready``
       stays low for good. A level at or above ``FILL_LEVELS`` indexes a
       counter that does not exist.
     - The intake checks start-line order, level, line count and field ranges,
       and drops and counts a bad word in ``BAD_WORDS``. With the start order
       held, the stepper never meets a record that starts before its line.
     - ``records``: bad words before, inside and between bands, with
       ``BAD_WORDS`` and the pixels of the good records checked. Passed.
   * - R11
     - medium
     - 250 continuing and 10 starting edges wrap the next list's address and
       overwrite its four leftmost edges, which unbalances their levels for
       the rest of the band.
     - The next list is capped at 256 edges. Further edges are dropped and
       counted in ``LIST_DROPS``, and the next line is marked on
       ``pix_tuser``.
     - ``records``: 257 continuing edges and two starting ones, with
       ``LIST_DROPS``, the line mark and the pixels checked. Passed.
   * - R12
     - medium
     - Fill entries wait for the previous band to drain, and the next band's
       256 starting records then stream in behind them, leaving a gap of about
       1,190 cycles between lines.
     - Records of a band without fill entries enter while the band before it
       renders, the throughput figure spans two bands with the boundary, and
       the cost of a fill change is stated in the specification. Banking the
       fill table by band was not taken, because it changes the fill table's
       shape, which the requirements fix.
     - ``workload`` (two bands, the boundary inside ``line_cycles``) and
       ``bands`` (records that enter while the previous band renders, and a
       fill change). Passed.

The review also recomputed these parts of the plan and found them sound: the
macro area of 743,777 um2 and a core near 2,051 by 1,282 um at 53 %, the fit of
the seven SRAMs with 40 um channels, the pin counts against the edge lengths,
the SRAM clock-to-output (5.15 to 5.6 ns for 256 words and 6.4 to 6.7 ns for
512 words) with capture at the pins, both one-cycle loops (about 5.8 ns and 4
ns derated, against 8.08 ns), the 9-bit counters, the port budgets with
registered ports, an insertion delay near 2.1 to 2.3 ns, and the banned-cell
list.
