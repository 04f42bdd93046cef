Kangaroo-BRE design review
==========================

The architecture plan was reviewed against the requirements before any design
work, by reviewers who had no part in writing it. They worked concrete cases
through the plan and checked their figures against the kit's Liberty and LEF
files. No flow was run for the review. Every finding below comes with the case
that fails, and the specification now carries each fix. A later change of the
architecture is reviewed the same way and added to this table.

The covering runs are runs of the top-level testbench, chosen by name
(``+test=NAME``), each named below with what it applies. For R1 to R12
"Passed" means that the run ended in ``BENCH PASS`` in the sign-off bench
check at commit e2c49a5, where the workload gave ``line_cycles`` 639. R7 is
covered by the layout check, whose figures come from the layout runs in
``runs/``. R13 to R17 come from a second review of the plan, by reading only,
and their runs were made on the RTL as it stood and again after the fix of
R16. R18 and R19 come from the review of that fix, which worked the new span
queue through cases and simulated them. R20 comes from the change for R19
(release 1.1) and the review round of that change. R21 and R22 come from the
review of the 133 MHz speed grade, described below the table. R23 is a fault
of the top-level testbench that the grade's sign-off at release 1.2 showed.
R24 to R28 come from the review of the 320-level derivative's plan,
described below the table, and R29 and R30 from the review of its sign-off
records. R31 to R35 come from the review of revision 1, described below the
table. R36 to R39 are faults seen at the ports after release 1.4. Their fixes
change the compositor's layer buffer and the span queue. That change had one
review round of its own, by an engineer who had not written it, which ran
four-layer spans for N of 40 to 252, 46 random layered bands with and without
back-pressure at both level counts, and the four-state run, and found R40.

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
       every active edge costs one cycle. A span queue covers the latency
       between lines (32 spans at first, 256 layer places since R16 and R18).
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
       and f03. The ECO (runs e01 and f07) replaced the 391
       ``sg13g2_a221oi_1`` and the one delay cell of the frozen layout with
       1,229 changes in all, hold repair included.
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
       fill change). Passed. ``full_band``: a band of 128 lines whose 256
       records of line 127 fill the new-edge buffer, so that the next band's
       256 records of its first line enter behind them, all but six during
       the last line's pass. Every line, the boundary included, left 512 cycles after
       the line before, within the 640 that the run requires. Passed at
       commit 0eb1b23.
   * - R13
     - high
     - Band A has 128 lines and its last record starts on line 10. Band B has
       no FILL entries, so its BAND command and records enter while A renders.
       If the stepper took the buffer's head as A's, it would drop B's records
       for lines 0 to 10 and draw B's line 11 records in A, and B's BAND
       command would change A's column and image rectangles.
     - Already handled. The intake counts each band's records in the buffer
       and the stepper reads only those of the band it renders. Columns are
       queued per band, and FILL and IMAGE commands wait until the bands
       before them have left the compositor. The specification now states
       this (section Band boundary).
     - ``next_band``: B's BAND word and a record are taken before A's last
       line leaves, B starts records on lines 0, 5 and 11 and uses A's
       rectangles. Passed at commit 711c3ac and after R16's change.
       ``full_band``: A has exactly 128 lines, with edges that start on
       lines 0 and 127 and edges over the whole band, and B (another column,
       no FILL or IMAGE) has 256 records on line 0 that wait behind A's last
       records. Every pixel matches the model. Passed at commit 0eb1b23.
   * - R14
     - high
     - The record fields add up to 64 bits only with 14 integer bits of x0.
       An edge at x0 4,000 with dx +100 passes 8,191 after 42 steps, and a
       14-bit x would wrap to -8,184 and invert the fill for the rest of its
       lines.
     - Already handled. The active list keeps x with 16 integer bits, which
       holds every reachable x (at most about 24,320 either way), so x never
       wraps. The specification states the range (section Records and
       commands), and the model checks it.
     - ``edge_range`` (columns 0 and 4, both directions and both field
       limits over 127 lines). Passed at commit 711c3ac and after R16's
       change.
   * - R15
     - high
     - The stepper waits for the intake only before a pass ends. A record that
       starts on line N at x 100 is held back by the DMA engine while the
       current list has edges at 10 and 500, so the span from 10 to 500 is
       sent without it.
     - Already handled. Every edge of a pass waits until the new-edge
       buffer's head is known to start after the line, is compared by x, or
       the band's records are finished. The specification now says so
       (section Pipeline and cycle counts).
     - ``late_records``: the edge stream stops for 2,000 cycles before such a
       record, and before a record of the next band's first line, and the
       held records must be taken after the line before started leaving.
       Passed at commit 711c3ac and after R16's change.
   * - R16
     - high
     - 50 one-pixel spans at the right end of a line after wide background,
       and 206 edges beyond the column. The 32-span queue fills while the
       compositor paints about 487 background pairs, the edge pass stalls,
       and the 206 spanless crossings that follow push the line to about 710
       cycles.
     - Fixed at commit 912f64e. The span queue holds places of one layer
       each, so a place is at least one compositor cycle, and the compositor
       takes one layer a cycle. It had 128 places, and 256 since R18. The
       specification derives the size (section Edge pass against a wide
       span). The outline was derived again for the larger netlist.
     - ``workload`` (case ``workload_narrow``): 15 such lines with the
       spanless edges on either side. On the 32-span queue (commit 711c3ac)
       13 of them took 658 to 901 cycles. With 128 and with 256 places all
       take 527 to 574.
   * - R17
     - high
     - With the foreign reset used as an asynchronous clear, a ring reset
       falling just before a ``clk`` edge can tear a 32-bit register load.
       With it sampled, a 20 ns core reset can fall between two ``ring_clk``
       edges and be missed, and a write already taken is repeated.
     - Already handled. No reset clears a flop of the other domain. The
       ring's reset enters the core as data through a synchronizer, and a
       core reset holds ``core_ready`` low until the ring has echoed it, so a
       reset of any length is seen. The specification now says so (section
       Clocks, resets and modes).
     - ``reset_sweep``: a 20 ns core reset swept in 1 ns steps over a write's
       handshake, and a ring reset swept the same way. Passed at commit
       711c3ac and after R16's change. Metastability at the crossing is left
       to sign-off's clock-domain-crossing check.
   * - R18
     - high
     - From the review of the 128-place queue. A line with wide background
       and 128 one-pixel spans at the right end fills the queue, and the next
       line has all its 256 edges outside the column, so its only span closes
       at its line end. The stepper is then only about 127 places ahead and
       still has over 380 tokens to step before that span, and the next line
       takes 656 to 885 cycles (outside edges left, right, and across a band
       boundary).
     - Fixed at commit ab542ce. The queue holds 256 places, at least 229 of
       them filled when the stepper stalls, which the two-line count in the
       specification needs (at least 193).
     - ``workload`` (case ``workload_next``, the review's lines). On the
       128-place queue the figures above; on 256 places see
       "Top-level testbench", section Runs for R13 to R18.
   * - R19
     - medium
     - From the same review. The first band after a reset starts 256 records
       on line 0, and line 1 carries the same edges. The records arrive while
       line 0 is stepped, so each costs a write and a read of the
       single-ported new-edge buffer, line 0's pass takes about twice as long,
       and line 1 follows it after 754 cycles. When line 1 also starts 256
       records of its own, a probe of the same kind took 924 cycles. On the
       RTL of release 1.0 the ``startup`` run of commit 0b0a7db holds every
       line that follows another line to 640 cycles and fails on seven lines
       of 641 to 1,026 cycles ("Top-level testbench", section Start-up
       lines).
     - Fixed at commit adc214a. While the buffer holds no record of the band
       being stepped, a record of that band passes it through a two-word
       delay line to the stepper's read-ahead queue, so records enter at the
       edge stream's one per cycle. Line 0 on an idle renderer has no line
       before it and is bounded by R + 535 = 791 cycles, and every later line
       by 640 (specification, section Start-up lines).
     - ``startup``: 13 cases of start-up lines, chains of four, band
       boundaries with a full buffer, bands whose records begin to enter as
       the pass before ends, with the stream held or not. Every later line
       took at most 640 cycles and line 0 at most 789 (``FIGURE
       startup_line_cycles``, ``FIGURE startup_first_line_cycles``, held by
       sign-off goals). Passed at commit 49188ae.
   * - R20
     - medium
     - Found by the ``startup`` run on the record pass. A line of one-pixel
       spans at the left end after a line of one-pixel spans at the right
       end (case ``startup_right_left``, line 1) took 641 cycles. The
       compositor completed a background span one cycle after taking it and
       a fetched span three cycles after, so the pairs of a line whose pairs
       end in fetched spans slipped a cycle behind a line whose pairs end in
       background spans.
     - Fixed at commit adc214a. A background span completes through the
       same two-cycle stage as a fetched span, so every pair is written five
       cycles after its last span is taken.
     - ``startup`` (case ``startup_right_left``, line 1: 640 cycles),
       ``record_pass`` (case ``pass_slip``, held to 640 cycles, which fails
       with 641 on the RTL of release 1.0) and ``workload`` (``line_cycles``
       638). Passed at commit 14f836c.
   * - R21
     - high
     - Speed grade. Line buffer 0's read (``A_DOUT[61]`` to ``rdata[61]``)
       keeps 0.799 ns at 8.333 ns in the release 1.1 frozen database (run
       f09), so it has -0.39 ns at 140 MHz (7.142 ns), the grade first
       planned. The plan's sum of 7.25 ns for the read left out the capture
       register's hold multiplexer (0.17 ns with its wire) and the derate on
       the clock branches that the macro and its registers do not share. The
       read needs about 7.57 ns, and so a lead of about 0.4 ns on the macro's
       clock, most of the 0.6 ns skew limit, for about 10 ps of slack.
     - The grade is 133 MHz (7.5 ns). Every wrapper's capture registers are
       clock-gated by ``read_pending`` in place of the multiplexer (commit
       b6abde3) and are placed at the macro's pins. The early SRAM clock, up
       to 0.4 ns, stays as margin. The specification derives the read of each
       macro shape from the kit's Liberty (7.42 ns for a line buffer, 7.59 ns
       with the multiplexer) in section 133 MHz speed grade.
     - The grade's sign-off at 7.5 ns (run f11): setup slack 0.205 ns, set
       by line buffer 1's read, and every other read above it. The SRAM-read
       class in the worst-path record ``runs/g09_closure.rst`` gives each
       macro's read and lead: the line buffers lead their capture registers
       by 0.193 and 0.189 ns routed, which the clock-tree stage planned from
       their reads; without a lead they kept 0.043 and 0.056 ns (run g02).
       The clock check's skew is 0.406 ns over every flop, latch and SRAM
       clock pin. Closed.
   * - R22
     - high
     - Speed grade. Under the kit update the fill table's read keeps 0.690 ns
       at 8.333 ns, with 59.5 fF on ``A_DOUT[33]`` because its capture
       registers are not at its pins, and the compositor's blend registers,
       the span generator's read pointer into ``span_image`` and
       ``span_empty``, and the compositor's ``span_head`` into its background
       clock gate and ``pending`` keep 0.549 to 0.685 ns (release 1.1 ECO
       database, run f09). Each fails at 7.5 ns, which takes 0.833 ns off
       every full-cycle path. The plan took its figures from the frozen
       database, said that the 256-word macros leave room, and missed the
       read pointer (0.594 ns) and ``span_head`` (0.634 ns).
     - The failing paths are taken from the ECO database, which is timed
       under the update. The fill table's capture registers are placed at its
       pins as the line buffers' are. Each listed path is fixed at its cause,
       by placement, capture and clock arrival first and by the RTL where a
       report shows that the layout cannot close it, keeping the function,
       both one-cycle loops and every line-time bound.
     - The grade's worst-path record ``runs/g09_closure.rst`` (run f11 at
       7.5 ns): fill table read 1.082 ns (7.4 fF on ``A_DOUT[33]``, capture
       registers under its pins), blend results 0.690 ns (the spread comes
       from the line buffers' write bytes; the register drives one buffer
       beside it), ``read_pointer`` into ``span_image`` and ``span_empty``
       0.702 ns, ``span_head`` into the background gate 1.068 ns and into
       ``pending`` 0.629 ns. No RTL change beyond R21's. Closed.
   * - R23
     - high
     - Testbench. The bench moved ``rst_n`` on whole nanoseconds and read
       the ports on the falling edge of ``clk`` as they were in that time
       step. At 7.5 ns every second falling edge is on a whole nanosecond, so
       the reset check read ``edge_tready`` before the design's asynchronous
       reset had cleared it. ``test=core_reset,ring_reset`` and
       ``test=reset_sweep`` stopped at 55,785 and 3,870 ns (``reset_sweep``
       at 744 ns at 8.0 ns) in both simulators, and the grade failed its
       bench, gate-level, coverage and mutant checks at release 1.2 (run
       f12). Twelve other places read a signal in a time step in which the
       bench or the design could change it, and passed only by the
       simulator's order.
     - Every process on a clock edge reads the ports, the resets and the
       variables that other processes write as ``$sampled`` values from
       before the edge's time step. The resets and the other inputs that the
       sequence drives reach the design through nonblocking assignments in
       an always block of their own, and the sequence's edge waits take the
       first edge after the current time step. A word's move is judged on the
       rising edge, where the design samples it. Both outcomes of a reset
       that meets an edge are accepted only where the interface allows both.
       No check was removed or narrowed, and the ring reset sweep now takes
       every nanosecond offset.
     - Run b01 (``runs/b01_bench_race.rst``): ``make bench-periods`` passes
       the twelve runs at 8.333, 7.5 and 8.0 ns on the RTL, ``make
       bench-periods-bad`` fails every run on RTL without the reset of
       ``edge_tready`` or of ``pix_tvalid``, and sign-off's bench, coverage
       and mutant checks pass at 8.333 and 7.5 ns. In the release run f13
       every run passed on the RTL and on both netlists of each database at
       its own period, and the grade was signed off. Closed.
   * - R24
     - high
     - Every case was generated at 128 levels, with level 511 as the only
       level out of range, and the bench read one case folder. A 320-level
       netlist with level bit 8 or fill-table address bit 8 stuck at 0
       passed all twelve runs.
     - The bench takes its case folder and level count from
       ``KB_CASE_ROOT`` and ``KB_FILL_LEVELS``, whose defaults keep the
       released runs. The model writes the derivative's cases at 320 levels
       into ``tests/cases_320``: records, FILL words and IMAGE rectangles on
       levels 128 to 319, fill-table words 256 to 319, a stack of 160 levels
       at one pixel, and level 320 dropped into ``BAD_WORDS``.
     - The derivative's twelve runs pass in sign-off's bench check on the
       RTL and in its gate-level check on the synthesized and routed
       netlists (run d10). ``make bench-320-level-bit-bad`` and ``make
       bench-320-fill-address-bad`` fail on RTL with bit 8 of the span
       generator's level or of the fill-table address tied to 0, naming the
       first wrong pixel. Closed.
   * - R25
     - medium
     - ``FILL_LEVELS`` defaulted to 128 in ``kangaroo_bre``, and the
       sign-off bench may not override parameters, so the derivative's RTL
       checks would have run the 128-level RTL against a 320-level netlist.
       The bench's ID check took any count from 128 to 320.
     - The top takes its default from ``KB_FILL_LEVELS`` (128 when it is not
       defined), which ``design_320.json`` names for the RTL and the bench and
       synthesis sets. The bench checks the ID exactly.
     - Sign-off's ``equiv`` and ``rtl`` checks prove the derivative's
       netlists against the 320-level RTL (runs d06, d09 and d10). ``make
       bench-320-id-bad`` fails all twelve runs with the 128-level top
       (``ID reads 4b420080, expected 4b420140``). At release 1.3 the
       120 and 133 MHz netlists were byte for byte release 1.2.1's.
       Closed.
   * - R26
     - medium
     - The shared sign-off settings held ``bench_fill_change_table_cycles``
       to 919 cycles, the bound for 128 levels; with a FILL word on each of
       320 levels the bound is 320 + 256 + 535 = 1,111.
     - The fill change goals sit in each configuration: 792 and 919 for the
       128-level databases (``signoff/kangaroo_bre_levels_128.toml``), 792
       and 1,111 for the derivative.
     - The derivative's ``fill_change`` run gives 790 and 1,109 cycles,
       held by its goals (run d10). Closed.
   * - R27
     - medium
     - The plan's risks left out the span generator's read of the queue's
       head into ``span_image``, which kept 0.594 ns under the update at 128
       levels and selects from 512 ways at 320.
     - The path is reported beside the two loops at every layout (``make
       report`` and ``make loops``), to be fixed at its cause if it misses.
     - Run d09: +0.807 ns placed and +0.738 ns routed at the slow corner,
       with the loops at +1.645 and +2.353 ns. No RTL change. Closed.
   * - R28
     - low
     - The derivative's ceiling of 110,000 cells lets sign-off's size check
       pass up to 165,000, while its estimate of 55,000 lies under the
       released ceiling of 62,000.
     - No change. Each product's ceiling is twice its own estimate.
     - Synthesis at 320 levels gives 54,226 cells and 16,251 registers
       (specification, section Size), 1.4 % and 1.6 % from the estimates.
       Closed.
   * - R29
     - low
     - Every worst-path record (runs f06, f09, g09, d10) gives the classes
       "insertion-window loop" and "winding-counter loop" 0 endpoints and no
       worst path, which reads as if the loops were not timed.
     - The table counts each loop's data endpoints and gives the class, start
       and slack of their worst paths beside the ``make loops`` figure of the
       same layout, read from ``loops.txt``. The generator fails when that
       file is missing, unparsed or lacks a loop, and on a timing folder with
       a report deleted.
     - Tables of runs d10 and g09 written again from their sign-off folders:
       no loop endpoint's worst path is a loop path, because each endpoint's
       worst path starts at the loop's select (``u_span.taken_level``) or
       the stepper's ``e2_entry``. ``make closure-paths-bad`` fails at 120 and
       133 MHz and at 320 levels. Closed.
   * - R30
     - low
     - The derivative's winding-counter loop keeps +2.353 ns routed (run
       d09) against +2.258 ns at 128 levels (frozen layout), although its
       select is 320-way.
     - No change. The wider select costs 0.817 ns, and the frozen path loses
       more to a counter that also drives 1,125 um of scan wire, weaker
       write-back buffers and 0.070 ns more clock skew.
     - Loop reports with input pins of both layouts, the ends and depth of
       each worst path in ``runs/d10_closure.rst``. Closed.
   * - R31
     - high
     - About 70 spare scan flops with tied clocks and in no chain: the scan
       set-up counts 12,995 + 70 flops against a chain report of 12,995 and
       fails before shifting, the layout check fails with "70 flops are in no
       chain", and sign-off's ``clock_tree`` comparison counts each added
       flop.
     - Every spare is named ``kb_spare_*``. The layout and clock checks take
       that pattern and accept exactly those flops outside the chains and
       without a clock. The scan check runs the locked set-up on a copy of
       the netlist without the spare cells. Sign-off's ``[frozen]`` table
       lists the pattern under ``except``.
     - Run e03: 81 spare flops, layout check and scan shift of all nine
       chains pass. ``check-layout-rev1-bad`` and ``check-scan-rev1-bad``
       fail on a copy with one ordinary flop out of its chain, and
       ``check-clocks-rev1-bad`` on the pattern that names no cell. Closed.
   * - R32
     - high
     - One tie cell per spare group would drive the group's 23 inputs
       against the kit's fanout limit of 8, so ``electrical`` fails at every
       group.
     - Three ``sg13g2_tielo`` per group, at most 8 loads each.
     - ``check-spares``: 243 tie cells with 7 or 8 loads, and its bad case
       fails on a tie cell given a ninth. ``electrical`` passes in
       revision 1's sign-off (run e03). Closed.
   * - R33
     - medium
     - Bits 15:12 of ``ID`` as the revision would make revision 1 read
       0x4B42_1080, which firmware written to the released interface decodes
       as 4,224 levels, and the four-state bench's exact check of ``ID``
       fails.
     - ``ID`` stays as released. The revision is a read-only ring-domain
       register at 0x02, which answered ``error`` 1 before.
     - Test patch, run ``revision``: ``REVISION`` reads 1 with ``error`` 0, a
       write is answered with ``error`` 1, ``ID`` is unchanged. The released
       four-state bench passes on revision 1's netlist
       (``check-xprop-rev1``). Closed.
   * - R34
     - medium
     - The counters have no clock gate, so there are no enables to map new
       clears onto, and copying the 165 registers' fan-in cones would
       remove and add about 800 gates against the patch's 600.
     - The patch is a delta at the changed registers: a clear gate ahead of
       each data pin, the clears' decode, the answer's select, the 0x02 read
       and buffers.
     - ``make check-rev1-changes``: 262 patch cells, no cell removed, resized
       or moved, 2,984 changes of 4,688 in both ECOs. ``equiv`` and ``rtl``
       pass in revision 1's sign-off, and the project's equivalence job
       proves the routed netlist equal to the patched RTL. Closed.
   * - R35
     - medium
     - A write that answers with its own data makes firmware read and then
       clear about 48 core cycles later, and events of ``BAD_WORDS`` or
       ``LINES_DONE`` that fall in between reach neither report.
     - A write to a counter answers with the count of the served cycle, a
       pending carry included, and clears the counter in that cycle. An
       event of that cycle counts after the clear.
     - Test patch, runs ``clear_words`` (a dropped word every cycle around
       224 clears) and ``clear_lines``, and the register block's own bench
       ``eco/kb_regs_tb.sv`` (an event in the served cycle, a clear on a
       pending carry after 65,535 events, returned plus later count equal to
       the events sent). The bad cases with the served cycle's event dropped
       and with the carry kept fail. Closed.
   * - R36
     - high
     - A pair shared by two spans of a bottom and three transparent layers
       took about 12 cycles, so a line of 126 such pairs took 1,896 cycles
       against 640 + 762. The layer buffer of 10 entries holds the pair's 8
       layers until the pair is done, and only two of the next pair's could be
       fetched meanwhile.
     - The layer buffer has 16 entries. The specification counts a
       transparent layer for each span that covers the pair.
     - Stress testbench, run ``layered_pair``: 1,394 cycles (bound 1,402),
       885 and 1,138 with one and two transparent levels (bounds 894 and
       1,148), at 128 and 320 levels. It fails on the RTL of release 1.4.
       Run h02 repeated it on the RTL of its layouts. Closed.
   * - R37
     - high
     - An opaque line after a line of one-pair spans under three transparent
       levels took up to 703 cycles. Each layer took a queue place, so a full
       queue held about 57 such spans, fewer cycles than the stepper needed
       for the rest of the line and the next one.
     - The layers below a span's top layer share places of two levels, so a
       span of four layers takes three places and a span of one layer still
       one.
     - Stress testbench, run ``layered_next``: at most 572 cycles, and 606 in
       its sweep of 0 to 3 transparent levels, at 128 and 320 levels. It
       fails on the RTL of release 1.4. The specification's estimate for
       spans of two layers stays above 640 (section Edge pass against a wide
       span), so for them the bound rests on measurement. Run h02 repeated
       it on the RTL of its layouts. Closed.
   * - R38
     - medium
     - After a ring reset with the core held in reset, ``RING_STATUS`` bit 0
       read 0 in the first two slots, and a core request in those slots was
       taken and answered later with ``error`` 1.
     - The ring's copy of ``core_ready`` is not reset with the ring.
     - Stress testbench, run ``ring_reset_core_held``, and the ring reset
       runs of the top-level testbench. It fails on the RTL of release 1.4.
       Run h02 repeated both. Closed.
   * - R39
     - medium
     - A core reset cleared ``edge_tready`` and ``pix_tvalid`` and dropped
       ``img_tready`` at any time in the ``clk`` cycle, through the reset tree
       and the registers' clear pins, which no timing check follows.
     - The reset pins are driven from a register on their clock, with an
       input budget, and close the four handshakes through one gate each, so
       sign-off times the pin-to-port paths against the output budgets.
     - The constraints' budgets, held by sign-off's port entries, ``make
       reset-ports`` on the placed layouts (its bad case fails on
       ``pix_tlast``), and sign-off's timing of the layouts of run h02, which
       passed on the five configurations. Closed.
   * - R40
     - medium
     - An opaque line after a line of one-pair spans of exactly two layers
       (an opaque and a transparent one) took 645 cycles for N of 132 (648
       on the RTL of release 1.4). The queue held about 115 such spans, and
       the crossings outside the column behind them passed the stall only as
       fast as the compositor freed places, although they take none.
     - A crossing at the pixel of the token before it, or right of the
       column, passes the stall and reserves no place, and a token in flight
       reserves three places instead of four.
     - Stress testbench, run ``layered_two``: N of 120 to 160 with the outside
       edges on either side, at most 638 cycles (N of 136). It fails on the
       RTL of release 1.4 (648). Run h02 repeated it. Closed.

The change for R19 and R20 (commit adc214a) had one review round of its
own, by an engineer who had not written it, hunting faults at limits, errors
and mode changes. It found no failing case, so it adds no row. Its directed
cases are the run ``record_pass`` (cases ``pass_*``): a held last record on
the band's last line, one-line and empty bands, a line whose records are
partly written to the buffer and partly passed, a refill after the buffer
drains, a full buffer behind a stalled stepper, every record fault while a
pass would take the word, three queued bands with a fourth BAND waiting, a
core reset and a ``BG_COLOR`` write while records pass, a drop at 256 active
edges, and the same under gaps on ``edge_*`` and ``img_*`` and back-pressure
on ``pix_*``. Every pixel and counter matched the model, and ``record_pass``
passes at commit 14f836c. Outside the committed run the round also checked
280 random multi-band cases under four stall settings, 160 random start-up
bands (line 0 at most R + 534 cycles, every later line at most 640) and 98
pairs of line patterns in the compositor. Of eleven hand mutants of the
change the runs caught ten. The one left removes the idle term from the
stepper's ``neb_room``, which only lets records of the next band be read or
passed before the stepper takes that band, so it changes the timing of
``edge_tready`` and nothing that the interface specifies. No run can show it,
and it is listed in "Top-level testbench", section Surviving mutants. The
round did not check the gate-level runs, a ring reset while records pass
beyond the ``ring_reset`` run, an out-of-order write (the model refuses a
side buffer overflow) or ``FILL_LEVELS`` other than 128.

The review also recomputed these parts of the plan and found them sound: the
macro area of 743,777 um2 and a core near 2,051 by 1,282 um at 53 %, the fit of
the seven SRAMs with 40 um channels, the pin counts against the edge lengths,
the SRAM clock-to-output (5.15 to 5.6 ns for 256 words and 6.4 to 6.7 ns for
512 words) with capture at the pins, both one-cycle loops (about 5.8 ns and 4
ns derated, against 8.08 ns), the 9-bit counters, the port budgets with
registered ports, an insertion delay near 2.1 to 2.3 ns, and the banned-cell
list.

The plan of the 133 MHz speed grade was first written for 140 MHz
(7.142 ns). It was reviewed, with the requirements and the release 1.1
records, by an engineer who had not written it, hunting faults in ordinary
operation, at limits and mode changes, and against the budgets. The review
read the records, the RTL and the kit's Liberty files and ran no flow. Its
two findings, R21 and R22, were checked against the records and the RTL, and
the plan now carries their fixes, the lower grade among them. The review
also recomputed these parts of the grade's plan and found them sound: the
slack that a full-cycle path needs at 8.333 ns to pass at 7.5 ns, both
one-cycle loops, the scaled port budgets against the ECO database's port
slacks, the SRAM input latches with their setup checked at the falling edge,
fast-corner hold with an early SRAM clock, hold repair without delay cells
(two ``sg13g2_buf_1`` in the release 1.1 ECO), the insertion delay under the
raised capacitance, utilization of 56 % after routing, IR drop at the higher
power, the cell count, the bound of the ring crossing, scan shift, and that
150 MHz is below the derated clock-to-output of a 512x64 read.

The plan of the 320-level derivative was reviewed by one reviewer who read the
requirements, the plan, the released specification, RTL and testbench and
worked the derivative through them, and each finding was checked against the
files it cites. The derivative's runs were then made as the table gives. The
plan's floorplan gave the level table a region of its own in the middle.
Holding its registers to a box there cost the ``span_image`` path 0.66 ns and
overflowed the global route by 14 tracks at the box's edges (run d02), so the
placer places the level table, and no macro channel crosses the rows it takes
(``runs/d01_derivative_floorplan.rst``).

The plan of revision 1 was reviewed by one reviewer who read the
requirements, the plan and the released specification, RTL, testbenches,
scan and layout checks and ECO scripts, and worked the change through them in
ordinary operation, at resets and mode changes, and against the budgets. Each
finding was checked against the files it cites. The review also recomputed
and found sound: 165 counter registers; the 8 % budget across both ECOs;
about 150 um2 per spare group at the routed utilization; that the ring node
already forwards 0x20 to 0x24 to the core; that the existing crossing of the
held request words covers the new paths into the counters; fast-corner hold
with buffers only; core reset, ring reset, a core that is not ready and an
access pending at a reset; the four-state run, since the clear is gated by
the served cycle, which is 0 after reset; and scan shift, which the scan
multiplexers keep apart from the clear.

Run f15, the release run of release 1.4 (``runs/f15_release_1_4.rst``),
repeated every covering check of R31 to R35 from a clean build: the layout,
scan, clock and spare checks with their bad cases, revision 1's sign-off at
the release bars with ``electrical``, ``equiv`` and ``rtl``, the change
check, the project's equivalence job, the test patch's runs, the register
block's bench and the two bad patches, with the figures of run e03.
