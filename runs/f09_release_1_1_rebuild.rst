f09: rebuild of both databases for release 1.1
==============================================

Run f09 rebuilt the frozen database from the RTL of commit adc214a in the
project's folder (``make finish``, then ``make eco``), with the flow of
commit 1b792c2, which places every pin from the released pin table. Release
1.0 left review case R19 open, and the ``startup`` run of commit 0b0a7db
showed it: on the RTL of release 1.0, seven lines that follow another line
took 641 to 1,026 cycles against 640 ("Top-level testbench", section
Start-up lines). Commit adc214a lets a record pass the new-edge buffer while
the buffer holds none of its band, and completes the compositor's background
spans as late as its fetched ones (R20).

Outline, pins and macros
------------------------

The pin placer follows the netlist, so the first rebuild moved
``edge_tdata[0]`` by 80 um. The floorplan now reads ``doc/pin_order.rst`` and
places every pin there. In the rebuilt final DEF all 323 signal pins equal
release 1.0's in layer, shape and place, the die is the same
(2,416.80 by 1,512.00 um) and the seven macros keep their places and
orientations. ``make pin-order-compare`` compares the rebuilt pin table with
that of commit d3fc02d and passes, and its bad case fails on a table with one
pin moved a row.

Layout
------

The flow took 3 minutes 17 seconds at 4 threads, and the ECO 46 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f07)
     - Frozen (f09)
     - ECO (f09)
   * - Standard cells at synthesis
     - 46,590
     - 47,239
     - same netlist
   * - Standard cells routed
     - 59,241
     - 60,333
     - 60,696
   * - Setup / hold slack in sign-off (ns)
     - 0.667 / 0.061, ECO 0.603 / 0.043
     - 0.799 / 0.040
     - 0.549 / 0.040
   * - Loops, slow corner, extracted (ns)
     - 1.701 and 2.275
     - 2.000 and 2.177 (``make loops``)
     - 2.029 and 2.172 (the ECO's timer)
   * - Insertion delay, skew, slow (ns)
     - 1.483 to 1.745, 0.263
     - 1.382 to 1.574, 0.191
     - 1.432 to 1.633, 0.200
   * - Banned instances, priced
     - 391 ``a221oi_1`` and 1 delay cell
     - 355 ``a221oi_1`` and 2 delay cells, priced 1,071
     - 0
   * - ECO changes (budget 8 %)
     - 1,229 of 4,739
     -
     - 1,079 of 4,826 (718 added, 355 removed, 6 resized, none moved)

The worst setup paths are still line buffer reads (0.799 ns, from
``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[61]``), as in release 1.0. The
new path from the stepper's ``neb_room`` through the intake's ``neb_pass`` to
its input stage is not among the worst of any class. The worst input path is
``edge_tvalid`` into the intake's stage at 2.382 ns of slack. The tables are
in ``build/closure/closure_paths.rst`` (``make closure-paths`` on the timing
folder of the sign-off run below).

Sign-off
--------

Both configurations were run whole in the project's folder on these layouts.
Every check passed but ``record``, whose figures the change moved:

.. code-block:: text

   SIGNOFF FAIL kangaroo_bre (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
     fail bench_startup_line_cycles: 640, recorded as 1044 (within 20.9)
     fail power_mw: 52.93, recorded as 56.646 (within 1.13)
   SIGNOFF FAIL kangaroo_bre_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The ECO run read a hold slack of 0.003 ns (shift mode, fast corner,
``scan_in[6]`` into ``u_writer.g_buffer[1].u_buffer.rdata[9]``), which the
ECO's own timer read as 0.039 ns. Two causes were found. The ECO read its
constraints before extraction, so the register that sets the port budgets was
picked on unextracted wires, and its timer reads hold at the fast corner
0.032 to 0.036 ns looser than sign-off on other paths too (``fill_data[39]``
into the fill table's latch: 0.076 against 0.044 ns). Commit 80cf140 reads
the constraints again after extraction and repairs hold to 0.07 ns, the
margin of detailed routing plus that offset. It adds two buffers, on
``rdata[9]`` (deficit 0.032 ns, 0.044 ns added) and on
``u_image_fifo.output_word[0][51]`` (deficit 0.002 ns, 0.036 ns added), and
sign-off's hold on the ECO database reads 0.040 ns (``--only slack``).

Every figure of ``runs/signoff.csv`` was then recorded again with
``--record``, in partial runs of the checks that give them (bench, power,
constrained and exceptions, then size, placement and routing, and slack, for
each configuration), and the release run of both databases followed from a
clean clone.

Not checked here: the gate-level runs were part of both whole runs and
passed, but the four-state simulator runs (``make check-xprop``) and the scan
shift run were left to the release run. Reading the hand-off netlists showed
one buffer that drives nothing (``rebuffer623`` on ``net623``, in both
databases), left by the placer's repair. It costs one cell and no check
fails on it, and it was left in place.

The paths that set the slack and the loops of both databases are in
``runs/f09_closure.rst``.
