Run h01: RTL mended for layered spans, the ring status and the reset ports
==========================================================================

Run h01 is the work between release 1.4 and the layouts of the mended RTL.
Four faults had been seen at the ports of the released RTL, at 128 and 320
levels and on revision 1 alike (R36 to R39 in "Kangaroo-BRE design review").
The RTL was changed and tried against the stress testbench
(``tb/kb_stress_tb.sv``) and the locked top-level testbench, synthesized and
placed, reviewed once, changed again for the review's finding (R40), and
then laid out for all five configurations in the project's own build folder
(``make gds`` for the three grades, ``make eco``, ``make rev1``, four threads).
The release run that followed from a clean clone is run h02.

Line times
----------

The compositor's layer buffer held 10 layers. A pair shared by two spans of
four layers keeps 8 of them until it is written, so the next pair's fetch
stopped after two layers and such a pair took about 12 cycles. The span
queue took one place a layer, so a full queue of 229 places held about 57
spans of four layers, and the opaque line after them waited for the stepper.
The first trial grew the queue to 512 places and the buffer to 16 entries.
Both met their bounds, but synthesis grew from 44,960 to 57,802 cells and
from 962,853 to 1,331,923 um2, which would have put the starting utilization
near 59 % in the frozen outline. The second trial kept 256 places and packed
the layers below a span's top layer two to a place, with the stop stored
without its bit 10. It synthesized to 47,127 cells and 1,008,451 um2, and the
floorplan's utilization was 53.7 % against 53 % and a tolerance of 1 %.

The review of that change found R40: one-pair spans of exactly two layers
still took two places each, and the opaque line after N = 132 of them took
645 cycles. The crossings outside the column behind them passed the stall
only as places freed. They now pass the stall, since they never close a span,
and a token in flight reserves three places instead of four.

.. list-table:: Worst line, cycles, 128 levels at 8.333 ns (stress testbench)
   :header-rows: 1

   * - Case
     - Release 1.4
     - 16 entries, packed places (095c120)
     - Crossings pass the stall (e901ff0)
     - Bound
   * - ``layered_pair``, three transparent levels
     - 1,896
     - 1,394
     - 1,394
     - 1,402
   * - ``layered_next``, three transparent levels
     - 702
     - 584
     - 572
     - 640
   * - ``layered_next`` sweep, N 150 to 250
     - 630
     - 628
     - 606
     - 640
   * - ``layered_two``, N 120 to 160
     - 648
     - 645
     - 638
     - 640

Ring status and reset ports
---------------------------

``RING_STATUS`` bit 0 read 0 in the first two slots after a ring reset with
the core held in reset, because the ring's copy of ``core_ready`` left the
ring reset at 1. The copy is no longer reset with the ring.

A core reset cleared ``edge_tready`` and ``pix_tvalid`` through the reset
tree and the registers' clear pins, which no timing check follows. The first
trial asserted the reset on a clock edge. The locked testbench then failed
``next_band,full_band`` and ``reset_sweep``: it holds the handshakes at 0 from
the first falling edge of ``clk`` after ``rst_n`` falls. The mend instead
drives each reset pin from a register on its clock, with an input budget,
and closes the handshakes through one gate with the pin. With a budget of
1.5 ns the placed 133 MHz grade left 0.255 ns on ``rst_n`` to
``edge_tready``, a wire of about 2.5 mm, so the budget became 1.2 ns
(1.08 ns at 133 MHz). ``make reset-ports`` on the last placements of h01
(wires estimated from placement) gave these setup slacks:

.. list-table::
   :header-rows: 1

   * - Path
     - 120 MHz
     - 133 MHz
     - 320 levels
   * - ``rst_n`` to ``edge_tready``
     - 0.298 ns
     - 0.425 ns
     - 0.650 ns
   * - ``rst_n`` to ``img_tready``
     - 0.450 ns
     - 0.563 ns
     - 0.845 ns
   * - ``rst_n`` to ``pix_tvalid``
     - 1.381 ns
     - 1.199 ns
     - 1.121 ns
   * - ``ring_rst_n`` to ``ring_out_valid``
     - 3.530 ns
     - 3.528 ns
     - 3.526 ns

The first routed layouts showed two shift-mode paths that the new budgets
broke: ``ring_rst_n`` to ``ring_out_valid`` under the old unclocked bound of
8.333 ns against the 18 ns output budget (-10.1 ns), and, once the pin had
its 18 ns budget in shift too, ``ring_rst_n`` through the test-mode bypass
into the core's synchronizer ``u_sync_ring_alive`` (-11.1 ns). The core now
samples the ring's reset from the synchronizer's second stage, which test
mode does not bypass.

Layouts
-------

The global route left one track of overflow on the frozen grade, five on the
derivative and 17, then 11, on the 133 MHz grade in placements of the
intermediate RTL, always among the level priority's first-stage registers.
The router ended every one of them with no violation, so detailed routing may
now start from up to 12 tracks on every grade (first five, and 11 on the
133 MHz grade, until the derivative's placement after the synthesis change
below left six). The frozen grade and the derivative had none in the
placements of the table below.

.. list-table:: Layouts of commit ce7b9b8 (flow's own timing, slow corner, both modes)
   :header-rows: 1

   * - Layout
     - Setup WNS
     - Hold WNS
     - Overflow
     - Router violations
   * - Frozen, 120 MHz
     - 0.616 ns
     - 0.056 ns
     - 0
     - 0
   * - ECO (kit update)
     - 0.173 ns
     - 0.040 ns
     -
     - 0
   * - 133 MHz grade
     - 0.056 ns
     - 0.055 ns
     - 11
     - 0
   * - 320-level derivative
     - 0.539 ns
     - 0.055 ns
     - 0
     - 0
   * - Revision 1
     - 0.164 ns
     - 0.040 ns
     -
     - 0

The kit update's ECO changed 682 cells of the frozen layout's 60,694 (455
added, 220 removed, 7 resized), against 1,669 in release 1.4, because the
frozen layout of this RTL holds fewer banned cells. Revision 1's patch took
260 cells. A partial sign-off of the frozen layout (crossings, electrical,
slack, clocks, constrained, exceptions, sdc) passed with setup slack 0.790 ns
and hold slack 0.088 ns after the reset pins' budgets were added to the
sign-off configuration as port entries.

Synthesis and the derivative's utilization
------------------------------------------

A first clean-clone ``make signoff SIGNOFF_ARGS=--record`` at commit ce7b9b8
gave SIGNOFF PASS for the frozen database (29 checks passed), the ECO
database (30) and the 133 MHz grade (29), and was stopped in the
derivative's sign-off: CI at commit 7734365 had failed the derivative's
floorplan check at 54.3 % against 53 % and its 1 % tolerance. Trial
syntheses at 320 levels located the growth in the synthesis buffers, not in
the RTL's storage:

.. list-table::
   :header-rows: 1

   * - Synthesis at 320 levels
     - Buffers
     - Cell area (um2)
   * - RTL and constraints of release 1.4
     - 1,686
     - 1,186,399
   * - Present RTL, constraints of release 1.4
     - 1,863
     - 1,209,243
   * - RTL of release 1.4, present constraints
     - 4,573
     - 1,221,568
   * - Present RTL and constraints
     - 4,488
     - 1,242,725
   * - The same, ``rst_n`` bounded as before
     - 4,489
     - 1,243,481
   * - The same, the ring reset pin untimed in synthesis
     - 1,774
     - 1,209,678

Undoing the stepper's pass through the stall, the layer buffer's growth or the
queue's packing each left the buffers above 4,300. The ring reset pin's input
budget against ``ring_clk`` alone drove them, without a path of its own in
the synthesis report, so synthesis now leaves that pin untimed, and the
layout and sign-off time it. The derivative's floorplan then came to 53.5 %.

The 133 MHz grade built from that netlist missed setup by 0.088 ns at the
slow corner, from ``u_span.read_pointer[5]`` to ``u_span.span_image``, whose
path now passed the choice between the head's first level and the waiting
second level before the image flag's lookup (launch clock 1.960 ns, capture
1.595 ns). The waiting level now takes its image flag with it, looked up when
the place is read, so the head's path again has one lookup and a choice after
it. Every layout was then built again, and these are run h02's.

Not done in h01: a whole sign-off of the layouts that are released, which is
run h02's.
