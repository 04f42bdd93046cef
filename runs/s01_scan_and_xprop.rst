s01: scan shift and four-state checks on the routed netlist
===========================================================

Two checks of the project's own now run in the simulator: a scan shift
through every chain of the routed netlist, and a four-state run from an
all-X start in which no control output may be unknown after reset. Each has a
twin target that must see it fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Passes when
   * - ``check-scan``
     - ``kb_scan_tb`` on the routed netlist
     - every ``scan_out`` returns its ``scan_in`` pattern delayed by exactly
       its chain's length
   * - ``check-scan-bad``
     - the same on a copy with one hop of chain 3 skipped
     - the run fails and names chain 3
   * - ``check-xprop``
     - ``kb_xprop_tb`` on the RTL, then on the routed netlist
     - no control output is X or Z at a sampled edge after reset, in both
   * - ``check-xprop-bad``
     - ``kb_xprop_tb`` on a copy of the RTL without the reset of
       ``pix_tlast``
     - the run fails and names ``pix_tlast``

The scan targets and ``check-xprop`` take their netlist from
``SCAN_NETLIST`` (default ``build/flow/final.v``), and the scan targets take
the chain report from ``SCAN_CHAINS`` (default
``build/flow/reports/scan_chains.txt``), so you can point them at a copy while
the flow rebuilds. Runs go to ``build/scan``.

The runs below were made from a clean export of commit 80413f4 on a copy of
the routed netlist that the flow wrote at 01:35 on 20 December 2026, from
the floorplan with the 28 corner keep-outs of commit 88667dd (sha1 of
``final.v`` dae0655361f5), with the chain report of the same run. The kit's
cell models and the SRAM models ran without their timing, from X.

Scan shift
----------

``scan_setup.py`` reads the chain report, checks that the netlist has nine
``scan_in`` and ``scan_out`` bits and that its 9,013 scan flops are the sum
of the reported lengths, and passes the lengths to the testbench. The
testbench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``ring_rst_n`` at 1
and runs both clocks in phase at 40 ns. Each chain gets 0110, a walking one
and a walking zero with runs of one to eight, and then pseudo-random bits
seeded by the chain's number, 1,215 bits in all (the longest chain plus 100).
``scan_in`` is set and ``scan_out`` sampled 10 ns before each rising edge,
over 2,330 shift cycles. A chain passes when all 1,215 bits come out exactly
its reported length later. On a mismatch the testbench searches delays within
64 cycles of the length and prints the one that fits, if any.

::

   kb_scan_tb: 9 chains, longest 1115, pattern of 1215 bits, 2330 shift cycles at 40.0 ns
   kb_scan_tb: chain 4 length 1115 pass, 1215 bits
   kb_scan_tb: chain 8 length 100 pass, 1215 bits
   scan: 9 passed, 0 failed
   SCAN PASS
   check-scan: every chain shifted, 4 s

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Result
   * - 0 to 3
     - ``clk``
     - 1,114 each
     - pass
   * - 4
     - ``clk``
     - 1,115
     - pass
   * - 5 to 7
     - ``clk``
     - 1,114 each
     - pass
   * - 8
     - ``ring_clk``
     - 100
     - pass

Every chain shifted through the clock tree, with every clock gate passing
the clock on ``scan_en``, and through the buffers and inverters that lie on
177 of the 9,013 scan hops (the port buffers of ``scan_in`` among them). No
bit was lost between flops on clock branches of different depth.

For ``check-scan-bad`` the set-up script traces chain 3 back from
``scan_out[3]`` through buffers and inverters and connects the scan input of
its middle flop to the scan input of the flop before it, which leaves the
chain:

::

   scan_setup: cut chain 3 at flop 557, \u_stepper.u_list_a.rdata[0]$_DFFE_PP_ now takes the scan input of \u_stepper.u_neb_fifo.entry[1][33]$_DFFE_PP_
   kb_scan_tb: chain 3 length 1114 FAIL, 588 of 1215 bits differ, first at bit 0 (expected 0, got 1)
   kb_scan_tb: chain 3 output matches a delay of 1113 cycles
   scan: 8 passed, 1 failed
   check-scan-bad: the check failed the cut chain 3, as it must

A probe by hand swapped the output buffers of ``scan_out[1]`` and
``scan_out[2]``, two chains of equal length. Both failed from bit 92, where
the per-chain random bits begin, and matched no delay. This probe is not a
make target.

Four-state run
--------------

``kb_xprop_tb`` leaves every input and all state unknown, asserts ``rst_n``
and ``ring_rst_n`` at 16.7 ns with the other inputs idle, ``test_mode`` and
``scan_en`` at 0 and ``pix_tready`` at 1, and releases each reset at a falling
edge of its own clock after six ring cycles. From the next falling edge of
each clock it samples that domain's control outputs at every falling edge:
``edge_tready``, ``img_tready``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
and ``scan_out[7:0]`` on ``clk``, and ``ring_out_valid``, ``ring_out_ack``,
``ring_out_error``, ``ring_out_write``, ``ring_out_node`` and ``scan_out[8]``
on ``ring_clk``. It then idles for 300 cycles, reads ``ID`` and ``BG_COLOR``
over the ring, sends a band of two lines with one opaque level between x 100
and 300, waits for both lines (1,024 words) and idles for 300 cycles more.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples (``clk``, ``ring_clk``)
     - Unknown control outputs
     - Result
   * - RTL
     - 2,207, 459
     - none
     - pass
   * - Routed netlist
     - 2,207, 459
     - ``scan_out[1]`` to ``scan_out[7]``
     - fail

::

   check-xprop: netlist
   kb_xprop_tb: 2 lines and 1024 pixel words out, 2207 core and 459 ring samples checked
   kb_xprop_tb: scan_out[1] unknown at 2207 sampled edges
   kb_xprop_tb: scan_out[4] unknown at 2207 sampled edges
   kb_xprop_tb: scan_out[5] unknown at 367 sampled edges
   kb_xprop_tb: scan_out[6] unknown at 1394 sampled edges
   kb_xprop_tb: scan_out[7] unknown at 1394 sampled edges
   check-xprop: netlist FAILED, 2 s

In the netlist each ``scan_out[k]`` is driven by the last flop of chain k,
where the RTL ties it low. Chains 1 to 7 end on data registers without a
reset (SRAM read registers of the image FIFO and line buffer 1, an image FIFO
output word, a compositor layer entry and a blend weight), so their
``scan_out`` stays unknown in the functional mode until the register is
loaded. Chains 0 and 8 end on reset registers and are known. The fix belongs
to the scan stitch, which could end every chain on a register with a reset,
or to the top, which could force ``scan_out`` low outside test mode. Neither
has been made, so ``check-xprop`` fails and stays listed as a miss.

Every other control output was known at every sample in both runs. The band
came out as two lines of 512 words in both. A debug copy of the testbench
printed 23 words near the level's edges and at the start of the first line.
The netlist gave background 0 outside the level and ``1122_3344`` inside it.
The RTL gave the same inside, but unknown pixel data in 366 words in all
(pairs 0 to 3 of the first line and pairs 150 to 511 of the second), where
the netlist gave the background. The testbench reports this
count but does not check it, because ``pix_tdata`` is not a control output.
The cause was not traced.

For ``check-xprop-bad`` the target copies the RTL and deletes the reset
assignment of ``pix_tlast`` in ``kb_line_writer``:

::

   kb_xprop_tb: pix_tlast is 000x at 258.354 ns
   kb_xprop_tb: pix_tlast unknown at 883 sampled edges
   xprop: 0 passed, 1 failed
   check-xprop-bad: the check failed RTL without the reset of pix_tlast, as it must

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time (s)
   * - ``check-scan``
     - 5
   * - ``check-scan-bad``
     - 6
   * - ``check-xprop``
     - 3
   * - ``check-xprop-bad``
     - 1

Not checked
-----------

* Capture. No cycle runs with ``scan_en`` at 0 between shifts, so the path
  from the functional logic into the chains is not exercised.
* Timing. The cells ran without delays, so these runs show the chains'
  connections and the shift function only. Shift timing is left to the
  sign-off command's ``shift`` mode, and nothing was run at speed.
* The clock gates in shift beyond passing the clock with ``scan_en`` at 1,
  and their gating in the functional mode.
* The reset pins during shift. Both stayed at 1, so a reset that scan
  controls through ``test_mode`` was not toggled.
* ``pix_tdata``, ``ring_out_addr`` and ``ring_out_data``, which are data.
  The four-state run has no back-pressure, no image words and no reset in
  mid-traffic, and it checks no pixel value.
* The gate models may be more optimistic about X than the RTL, as the pixel
  data above shows, so a known output in the netlist run is weaker evidence
  than in the RTL run.
* Only this one routed netlist was run. The checks need a routed netlist and
  are not part of continuous integration.
