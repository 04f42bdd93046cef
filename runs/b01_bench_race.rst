b01: testbench races on clock edges
===================================

Release 1.2 left the 133 MHz grade at SIGNOFF FAIL on its bench, gate-level,
coverage and mutant checks (run f12), all on two runs of the testbench that
stopped at 7.5 ns. This run shows that the stop was a race of the
testbench, lists every place in it where a check or a drive read a signal in
the time step in which the bench, or logic that its drive sets off, could
change that signal, and records the testbench that replaces it (commits
d693ba5 and f9425fd).

Release 1.2's testbench
-----------------------

The testbench of commit 062866a (the release's ``tb/kb_tb.sv``) ran on the
RTL with every entry of ``design.json`` at ``+period_ns=7.5`` and
``+period_ns=8.0``, in the simulator's four-state mode with the kit's cell
and SRAM models, and in Verilator built by sign-off's bench check
(``signoff run signoff/kangaroo_bre.toml --only bench``), whose binary was
run again by hand with each period. At 8.0 ns every edge of ``clk`` falls on
a whole nanosecond (rising edges at 4 + 8k ns, falling edges at 8k ns), and
at 7.5 ns every second falling edge does.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Period
     - Simulator
     - Result
   * - 8.333 ns
     - both
     - all twelve pass
   * - 7.5 ns
     - both
     - ``test=core_reset,ring_reset`` stops at 55,785 ns and
       ``test=reset_sweep`` at 3,870 ns, the other ten pass
   * - 8.0 ns
     - both
     - ``test=reset_sweep`` stops at 744 ns, the other eleven pass

Both simulators stopped at the same instants, with the same line:

.. code-block:: text

   core reset after 3 lines of case core_reset_b, 8 core transfers, read of 23 pending
   BENCH FAIL edge_tready is not 0 during the core reset (test core_reset,ring_reset, at 55785000 ps)
   core reset pulses: a BG_COLOR write takes 5 ring cycles from its slot to its answer
   BENCH FAIL edge_tready is not 0 during the core reset (test reset_sweep, at 3870000 ps)
   BENCH FAIL edge_tready is not 0 during the core reset (test reset_sweep, at 744000 ps)

Each instant is a falling edge of ``clk`` on which the sequence drops
``rst_n``: 55,785 ns is 2 ns after a rising edge of ``ring_clk`` (the
reset of ``core_reset_pending``), and 3,870 ns and 744 ns are 7 ns and 1 ns
after one (the first pulses of the core reset sweep that meet a falling
edge).
The check ``always @(negedge clk)`` reads ``rst_n`` and ``edge_tready`` in
that time step. ``rst_n`` is already 0 there, but the design clears
``edge_tready`` only through ``kb_reset_sync`` and the intake's asynchronous
reset, later in the same time step, and the language leaves the order of the
check and those processes open. Both simulators happened to run the check
first. The release's notes said that at 8.333 ns no falling edge falls on a
whole nanosecond. That is not so: both simulators round the half period to
4.167 ns (sign-off reports 8.334 ns applied), so every 500th falling edge,
every 4,167 ns, falls on one. None of the resets of these runs met one.

To count the races, a copy of the testbench (not kept) printed, in the
postponed region, every change of ``rst_n`` and ``ring_rst_n`` that shared
a time step with an edge, and took ``+nofatal`` so that a failed check did
not stop the run. In the simulator it gave:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reset edges on an edge of ``clk``, after time 0
     - 8.333 ns
     - 7.5 ns
     - 8.0 ns
   * - ``rst_n`` falls on a falling edge
     - none
     - 3 (core_reset), 5 (sweep)
     - 18 (sweep)
   * - ``rst_n`` rises on a falling edge
     - none
     - 6 (sweep)
     - 12 (sweep)
   * - ``rst_n`` falls or rises on a rising edge
     - none
     - none (no rising edge is on a whole nanosecond)
     - 12 and 18 (sweep)
   * - ``ring_rst_n`` falls on an edge of ``clk``
     - none
     - 16
     - 61
   * - Misfires of the reset checks
     - none
     - ``edge_tready`` 3 and 5, ``img_tready`` 2 and 5, ``pix_tvalid`` 1
       (119,625 ns)
     - ``edge_tready`` 18, ``img_tready`` 18

Every fall of ``rst_n`` on a falling edge misfired the ``edge_tready`` check.
``img_tready`` misfired where it was 1 before the reset, and ``pix_tvalid``
once, in ``core_reset_pending`` with a word waiting; its check passed on the
other falls only because no word was waiting.

Race sites
----------

The table lists every place in the release's testbench where a check or a
drive read a signal in a time step in which the bench, or logic that its
drive sets off, could change it. Line numbers are those of commit 062866a.
"Seen" gives the periods at which the instants met in the runs above; the
other sites meet at every period, because both processes run on the same
edge by design. "After" is the testbench of commit d693ba5.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 14 26

   * - Line, block
     - Reads
     - Can change in the same time step
     - Seen
     - After
   * - 413, ``always @(negedge clk)``, ports refuse transfers in reset
     - ``rst_n``, ``edge_tready``, ``img_tready``
     - ``rst_n`` from the sequence, the ports from the design's asynchronous
       reset that it sets off
     - 7.5, 8.0 (misfired)
     - read as ``$sampled`` values, so a reset on the edge is checked
       on the next falling edge
   * - 390 to 400, pixel monitor: hold check, ``pix_tvalid`` in reset,
       unknown outputs
     - ``rst_n``, ``pix_tvalid``, ``pix_t*``, ``edge_tready``, ``img_tready``
     - the same
     - 7.5 (misfired once), 8.0 (passed by order)
     - sampled; the unknown check now names the port
   * - 159, ``always @(posedge clk)``: ``rst_at_edge <= rst_n``
     - ``rst_n``
     - ``rst_n`` on a rising edge
     - 8.0 (no words in flight, so no effect)
     - sampled on the rising edge
   * - 226 to 259, 273 to 294, stream drivers: a word moves
     - ``edge_tready``, ``img_tready`` on the falling edge, taken as the
       value at the next rising edge
     - the ports from an asynchronous reset, and ``img_tready`` at any time
       in test mode, where it follows the pin
     - the test-mode release was put 1 ns after a rising edge to avoid it
     - valid, ready and ``rst_n`` sampled on the rising edge, where the design
       samples them
   * - 226, 273, 357, drivers and monitor: ``load_id``, ``streams_run``,
       gap settings
     - bench variables
     - the case server and the sequence, which write them on the same
       falling edge (every load and start), or on a reset instant
       (``core_reset_pending`` at 7.5 ns)
     - every period
     - sampled; the server loads a case on a rising edge, where no
       driver reads the case memories
   * - 333, ``check_pixel``: ``switch_due``
     - bench variable
     - the sequence, after a ring answer, whose edge can share a time step
       with a falling edge of ``clk`` (8.333 ns: every 83.34 us)
     - not met in these runs
     - sampled
   * - 1372, 1500, mid-band ``BG_COLOR`` checks: ``switch_due = pixel_lines + 3``
     - ``pixel_lines``
     - the monitor, on a falling edge of ``clk`` that shares the answer's
       time step
     - not met in these runs
     - the answer frame keeps ``pixel_lines`` as sampled on its edge
   * - 665 to 760, case server: waits for lines, idle count, totals of words
       taken
     - ``pixel_lines``, ``pixel_received``, ``edge_sent``, ``image_sent``
     - the monitor and the drivers, on the same falling edge
     - every period
     - sampled
   * - 437 to 455, ring monitor: ``ring_out_valid`` in the ring reset,
       unknown after reset
     - ``ring_rst_n``, ``ring_out_valid``, ``checks_armed``,
       ``ring_reset_check``
     - ``ring_rst_n`` on a falling edge of ``ring_clk``; the flags, which
       ``power_on`` sets on a falling edge of ``ring_clk``
     - flags at every period; the sweep left out the reset instants on
       ``ring_clk`` edges to avoid the rest
     - sampled; the sweep now takes every offset
   * - 498, 509, ``ring_take``, ``ring_quiet``
     - the frame queue
     - the ring monitor, on the same falling edge of ``ring_clk``
     - every period (both simulators took the frame on that edge)
     - ``ring_take`` waits on the monitor's count, ``ring_quiet`` looks
       after the next rising edge
   * - 838 to 1100, 1583, 1630, sequence: ``@(negedge clk)`` and the like
       after a delay or after the other clock
     - ``clk``, ``ring_clk``
     - the clock itself, when the resuming instant is an edge (the ring
       sweep at offsets on ``ring_clk`` edges, ``clk`` against ``ring_clk``
       at 8.333 ns)
     - not met in these runs but for the sweep offsets left out
     - ``wait_clk_fall`` and the like take the first edge after the time
       step
   * - 838 to 1100, 1583, 1630, sequence: ``rst_n``, ``ring_rst_n``,
       ``test_mode`` driven with blocking assignments
     - (the design reads them)
     - the design's registers of a clock edge in the same time step: its
       recovery and removal
     - 8.0 (``rst_n`` on rising edges, ``ring_rst_n`` released on rising
       edges of ``clk`` in test mode)
     - driven through nonblocking assignments in an ``always`` block, so
       they act after the edge's registers
   * - 145, 151, time 0
     - ``clk``, ``ring_clk`` from X to 0, ``period_ns``
     - the drivers' first falling edge against the seeds that the sequence
       writes at time 0; the sequence's print of the period against the
       clock process that reads it
     - every period
     - both clocks start at 0 in their declarations; the period is read in
       a declaration

Fix
---

Commit d693ba5 reads the ports, the resets and every variable that another
process writes as they were before the edge's time step, first through three
clocking blocks with ``default input #1step`` (``fall_cb``, ``rise_cb`` and
``ring_cb``), and from commit f9425fd as ``$sampled`` values in processes on
the plain edges, which give the same values: all 36 logs of the simulator are
byte for byte the same, and Verilator prints the same lines. The clocking
blocks' events resume their processes after the design's updates and cost
Verilator about a quarter of its speed. A process on an edge sees every value
from before the edge's time step, so whatever changes in that step is seen on
the next edge. A word moves when valid, ready and ``rst_n`` are 1 as sampled
on the rising edge, which is what the design's registers sample. The resets,
``test_mode``, ``scan_en``, ``scan_in`` and ``ring_in_*`` reach the design
through nonblocking assignments in an ``always`` block, because Verilator runs
a nonblocking assignment of an initial block or its tasks as a blocking one; a
reset in the time step of a clock edge then acts after the edge's registers,
in either simulator. Where the design still meets a reset and an edge in one
time step, the bench accepts both outcomes only where the interface allows
them: a core reset pulse on the rising edge that acknowledges a ``BG_COLOR``
write (an error answer or the written data), and ``ring_rst_n`` on a rising
edge of ``ring_clk`` (the write applied once or not at all). ``power_on`` no
longer moves ``rst_n`` 1 ns off the falling edge, and the ring reset sweep
takes the 11 offsets on ``ring_clk`` edges that it left out, 239 resets in
all. No check was removed or narrowed.

The same count on the new testbench, in the simulator, met the resets on
edges of ``clk`` as often as before, and more: at 7.5 ns ``rst_n`` fell on a
falling edge 4 times in ``test=core_reset,ring_reset`` (the fourth is
``power_on`` of the second test) and 5 times in the sweep, and the new sweep
offsets put ``ring_rst_n`` on 6 falling and 5 rising edges of ``ring_clk``.
Every run passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Runs on the RTL
     - Release 1.2 (commit 062866a)
     - Commits d693ba5 and f9425fd
   * - Simulator, 8.333 ns
     - 12 of 12 pass
     - 12 of 12 pass
   * - Simulator, 7.5 ns
     - 10 of 12 pass
     - 12 of 12 pass
   * - Simulator, 8.0 ns
     - 11 of 12 pass
     - 12 of 12 pass
   * - Sign-off's bench check, 8.333 ns (Verilator)
     - PASS, 16 of 16 items, runs 86 s in all
     - PASS, 16 of 16 items, runs 98 s in all (d693ba5) and 80 s (f9425fd)
   * - Sign-off's bench check of the grade, 7.5 ns (Verilator)
     - 10 of 12 runs pass (run f11)
     - PASS, 16 of 16 items, runs 86 s in all (f9425fd, with the grade's
       bench, coverage and mutant rows taken out of ``tb/pending``)
   * - Verilator, 8.0 ns, by hand
     - 11 of 12 pass
     - 12 of 12 pass
   * - Figures
     - ``line_cycles`` 638, ``startup_first_line_cycles`` 789,
       ``startup_line_cycles`` 640
     - the same at all three periods
   * - Coverage, 8.333 ns
     - 99.82 % of lines, 99.77 % of branches (run f11)
     - PASS, the same (1,120 of 1,122 lines, 438 of 439 branches; f9425fd)
   * - Coverage, 7.5 ns
     - not measured (the runs stopped at the race)
     - PASS, the same (d693ba5 and f9425fd)
   * - Mutants, 8.333 ns
     - 27 of 30, 18 of 20 (run f11)
     - PASS, 27 of 30 and 18 of 20, the five survivors listed in
       ``tb/README.rst`` (f9425fd)
   * - Mutants, 7.5 ns
     - not measured
     - PASS, the same (d693ba5 and f9425fd)
   * - Core reset sweep, 8.333 ns
     - 114 pulses, 38 writes answered with error
     - the same
   * - Ring reset sweep, 8.333 ns
     - 228 resets, write applied after 185, turning at 43 to 48 ns
     - 239 resets, applied after 196, turning at 41 to 46 ns

The ring sweep's outcome turns with the phase of ``clk`` at each reset, and
the added resets move every later one in time, so the turning offsets moved.
Cycle numbers printed by the order checks moved by one or two cycles,
because the sequence now loads a case on a rising edge; every interval is
the same. ``make bench-periods`` ran the 36 runs, three at a time with four
threads each, in 81 s (commits 84a2654 and f9425fd), and ``make
bench-periods-bad`` failed
every run on RTL without the reset of ``edge_tready`` ("edge_tready is not 0
during the core reset", at all three periods, both runs) and without the
reset of ``pix_tvalid`` ("pix_tvalid is unknown after reset": in four states
that register never leaves X, so the unknown check fires before any core
reset). The ``pix_tvalid`` reset check itself was seen to fail on that copy in
Verilator, whose registers start at random values: with
``+verilator+seed+3`` ``test=core_reset,ring_reset`` stopped on "pix_tvalid is
not 0 during the core reset" at 131,627, 119,633 and 126,752 ns at 8.333, 7.5
and 8.0 ns. Seeds 1 and 2 start the register at 1, and the run stops at
200 ns on an extra pixel word instead.

The scan and four-state benches
-------------------------------

The locked benches in ``tb/scan`` were read for the same class of race, not
run with a probe. ``kb_scan_tb.sv`` has none. ``kb_xprop_tb.sv`` has three,
all between its own processes:

* Line 276 sets ``core_checked`` at 258.354 ns, a falling edge of ``clk`` on
  which the checks of line 124 also run.
* Line 282 sets ``ring_checked`` at 323.1 ns, a falling edge of
  ``ring_clk``, against the checks of line 138.
* The wait loop of lines 302 and 303 reads ``lines_out`` on the falling edge
  on which line 162 increments it.

The simulator's order decides whether the first sample after each arming is
taken and on which edge the loop ends. The design's outputs do not change on
falling edges, so no verdict was found to depend on it. The file is locked,
so the races stay, listed in ``tb/pending`` as ``kb_xprop_tb:races``.

Not checked, and weaknesses
---------------------------

* The gate-level runs of either grade were not made with the new testbench.
* Run by the clocking blocks' events (commit d693ba5), Verilator took about
  a quarter longer, because those events resume the bench after the
  design's updates and so add a round of evaluation per edge. Commit f9425fd
  reads the same values with ``$sampled`` on the plain edges, and its runs
  are as fast as release 1.2's (80 s against 86 s in sign-off's bench check).
* The count above covers only the edges of ``rst_n`` and ``ring_rst_n``. The
  other sites were found by reading the code, and their "seen" column is
  reasoned from the instants, not counted.
* The ``pix_tvalid`` reset check fails on its bad copy only in Verilator,
  and only where the register starts at 0. ``make bench-periods-bad`` runs in
  four states and sees the unknown check fail instead.
* The testbench still cannot show metastability or setup at the crossings,
  and the design's own recovery and removal at a shared instant is resolved
  one way in a simulation without delays.
