f06: paths that set the slack
=============================

Run f06 is ``make signoff`` in a clean clone of commit cb63d3e. It builds the
RTL of commit ab542ce in the outline of commit aa083a4, as f05 did, and its
routed database is byte for byte the ``final.odb`` in ``build/flow``. Its
timing check gave the figures of f05: setup slack 0.667 ns (func, slow corner)
and hold slack 0.061 ns (shift, fast corner). This record reads that check's
reports, one folder for each mode and corner, and times the two one-cycle
loops on the same routed database. Only the timing reports of f06 were read
for the tables. The whole run gave SIGNOFF PASS (29 passed; N/A lock, frozen,
rebuilt, levels and faults), and every own check passed and failed on its bad
input.

Worst path
----------

The slack of the design is set by the read of line buffer 0, a 512x64 macro,
into its capture register. From ``setup.rpt`` of func at the slow corner::

   Startpoint: u_writer.g_buffer[0].u_buffer.u_macro
   Endpoint: u_writer.g_buffer[0].u_buffer.rdata[0]$_DFFE_PP_
                       0.0510    0.0004    1.8034 ^ u_writer.g_buffer[0].u_buffer.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1   13.4582    0.0821    6.7881    8.5915 ^ u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    3.0115    0.0432    0.0666    8.6581 v _042717_/Y (sg13g2_nand2b_2)
        1    3.2303    0.0515    0.0536    8.7117 ^ _042719_/Y (sg13g2_nand2_1)
                       0.0576    0.0066    9.8988 ^ u_writer.g_buffer[0].u_buffer.rdata[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
                                -0.2500    9.6488   clock uncertainty
                                 0.0519    9.7007   clock reconvergence pessimism
                                -0.3215    9.3792   library setup time
                                           0.6673   slack (MET)

The specification plans 1.363 ns for this read (8.333 - 0.25 - 1.05 x 6.4).
The routed path spends it as follows: the macro's clock-to-output is 6.788 ns
derated, 0.068 ns over the plan at its 13.5 fF load, the macro's clock arrives
0.237 ns after the capture register's (0.186 ns after the reconvergence
credit), the register's enable multiplexer (``nand2b`` and ``nand2``) takes
0.120 ns, and the scan flop's setup 0.322 ns.

Tables
------

The tables are the output of ``make closure-paths
SIGNOFF_TIMING=/var/cache/kangaroo_bre/f06_build/signoff/kangaroo_bre/timing``
(``scripts/closure_paths.py``), copied unchanged. The classes and the rules
that give them are stated in the script. Setup counts every late check
(setup, latch setup, output setup and recovery), hold every early one.

A loop row with 0 endpoints does not mean that the loop went untimed. The
report keeps the worst path into each endpoint, and no window entry or counter
had a loop path as its worst, so every loop path keeps at least the slack of
the worst path into those registers (1.277 and 1.416 ns, after the tables).
The loops' own figures come from ``make loops`` in the section on the
one-cycle loops below: 1.701 ns for the insertion window and 2.275 ns for the
winding counter.

.. list-table:: Worst slack of each mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - fast_1p32V_m40C
     - 2.771
     - 0.070
   * - func
     - slow_1p08V_125C
     - 0.667
     - 0.305
   * - shift
     - fast_1p32V_m40C
     - 2.972
     - 0.061
   * - shift
     - slow_1p08V_125C
     - 1.173
     - 0.278

.. list-table:: Worst 5 setup paths, func, slow corner, one per endpoint
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Check
     - Start point
     - End point
   * - 0.667
     - SRAM read
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[0]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[0]$_DFFE_PP_/D``
   * - 0.678
     - SRAM read
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[4]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[4]$_DFFE_PP_/D``
   * - 0.684
     - SRAM read
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[19]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[19]$_DFFE_PP_/D``
   * - 0.684
     - SRAM read
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[6]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[6]$_DFFE_PP_/D``
   * - 0.687
     - SRAM read
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[5]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[5]$_DFFE_PP_/D``

.. list-table:: Worst setup path of each class, func, slow corner
   :header-rows: 1

   * - Class
     - Endpoints
     - Slack (ns)
     - Check
     - Start point
     - End point
   * - SRAM read
     - 419
     - 0.667
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[0]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[0]$_DFFE_PP_/D``
   * - insertion-window loop
     - 0
     - none
     - 
     - 
     - 
   * - winding-counter loop
     - 0
     - none
     - 
     - 
     - 
   * - port
     - 557
     - 1.456
     - output setup
     - ``u_core_reset.second_stage$_DFF_PN0_/Q``
     - ``img_tready``
   * - crossing bound
     - 109
     - 4.469
     - setup
     - ``u_ring.request_addr[0]$_DFFE_PP_/Q``
     - ``u_regs.bg_color[10]$_DFFE_PP0P_/D``
   * - clock gate
     - 543
     - 1.501
     - setup
     - ``u_compositor.span_head[0]$_DFF_PP0_/Q``
     - ``u_compositor.u_background_gate.u_gate/GATE``
   * - other register path
     - 29517
     - 0.949
     - latch setup
     - ``u_stepper.current_is_b$_DFFE_PP0P_/Q``
     - ``u_stepper.u_list_a.g_addr[6].u_latch/D``

.. list-table:: Worst hold path of each mode, fast corner
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Check
     - Start point
     - End point
   * - func
     - 0.070
     - hold
     - ``u_stepper.u_window.write_entry[34]$_DFFE_PP_/Q``
     - ``u_stepper.u_list_b.g_data[34].u_latch/D``
   * - shift
     - 0.061
     - hold
     - ``scan_in[2]``
     - ``u_image_fifo.u_memory.rdata[62]$_DFFE_PP_/SCD``

.. list-table:: Worst setup path of each port group, slow corner
   :header-rows: 1

   * - Ports
     - Mode
     - Budget (ns)
     - Slack (ns)
     - Start point
     - End point
   * - ``edge_*``
     - func
     - input 3.300 (clk)
     - 1.819
     - ``edge_tvalid``
     - ``u_intake.stage_word[0][29]$_DFFE_PP_/D``
   * - ``img_*``
     - func
     - output 4.200 (clk)
     - 1.456
     - ``u_core_reset.second_stage$_DFF_PN0_/Q``
     - ``img_tready``
   * - ``pix_*``
     - func
     - input 3.700 (clk)
     - 2.003
     - ``pix_tready``
     - ``u_writer.skid_count[1]$_DFF_PP0_/D``
   * - ``ring_*``
     - func
     - input 18.000 (ring_clk)
     - 18.054
     - ``ring_in_valid``
     - ``u_ring.ring_out_data[25]$_DFF_PP0_/D``
   * - ``scan_*``
     - func
     - output 4.200 (clk)
     - 2.206
     - ``u_span.u_level_priority.result_payload[7]$_DFF_PP0_/Q``
     - ``scan_out[3]``
   * - ``scan_*``
     - shift
     - output 10.000 (ring_clk)
     - 27.844
     - ``u_ring.ring_out_data[28]$_DFF_PP0_/Q``
     - ``scan_out[8]``

.. list-table:: Least margin to the electrical limits, slow corner
   :header-rows: 1

   * - Mode
     - Slew (ns)
     - Capacitance (fF)
     - Fanout
   * - func
     - 0.298 met at ``u_stepper.u_list_b.u_macro/A_ADDR[1]``
     - 22.65 met at ``u_stepper.u_list_b.u_macro/A_DOUT[18]``
     - 0 met at ``_034171_/Y``
   * - shift
     - 0.298 met at ``u_stepper.u_list_b.u_macro/A_ADDR[1]``
     - 22.65 met at ``u_stepper.u_list_b.u_macro/A_DOUT[18]``
     - 0 met at ``_034171_/Y``

The five worst endpoints are bits of line buffer 0, and the 419 SRAM read
endpoints come before every other class. The loop classes are empty because
the timing report keeps the worst path of each endpoint, and no endpoint of a
loop has a loop path as its worst. The worst path into a window entry starts
at the incoming edge's register (``u_stepper.e2_entry[35]``, 1.277 ns at
``entry[3][31]``), and the worst into a counter at the level select
(``u_span.taken_level[2]``, 1.416 ns at ``g_level[20].count[3]``). The worst
other register path is the address latch of active list A, which opens at the
falling edge, so that path has half a cycle. The crossing bound meets the
8.333 ns limit by 4.469 ns, and every port group meets its budget with at
least 1.456 ns (``img_tready``, driven from the core reset synchronizer).

One-cycle loops on the routed layout
------------------------------------

``make loops`` (``flow/report_loops.tcl``) reads ``build/flow/final.odb``
with the slow corner's Liberty alone, extracts it with the kit's rules, scales
the capacitance by 1.12 as sign-off's slow corner does, and times the func
constraints with propagated clocks from each loop's registers to its
registers (4 threads, 12 s). ``make loops
LOOP_SPEF=/var/cache/kangaroo_bre/f06_build/signoff/kangaroo_bre/parasitics/slow_1p08V_125C.spef`` reads sign-off's
own slow SPEF instead::

   report_loops: extracted with IHP_rcx_patterns.rules, capacitance x 1.12
   report_loops: worst setup slack 0.640 ns over the design
   report_loops: loop insertion_window over 488 registers, slack 1.701 ns, u_stepper.u_window.entry[2][36]$_DFFE_PP_/Q to u_stepper.u_window.entry[3][31]$_DFFE_PP_/D
   report_loops: loop winding_counter over 1152 registers, slack 2.275 ns, u_span.u_level_table.g_level[109].count[1]$_DFF_PP0_/Q to u_span.u_level_table.g_level[20].count[3]$_DFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Loop slack (ns)
     - r06, placed, ideal clocks
     - f06 layout, own extraction
     - f06 layout, sign-off's SPEF
   * - Insertion window (488 registers)
     - 2.003
     - 1.701
     - 1.788
   * - Winding counter (1,152 registers)
     - 3.168
     - 2.275
     - 2.302
   * - Whole design, for comparison (sign-off: 0.667)
     - 0.345
     - 0.640
     - 0.629

Both loops hold more than 1.7 ns on the routed layout, and they lose 0.30 ns
and 0.89 ns against the placement's estimate. Two things take it. First, the
clock tree: the loop registers launch at 1.757 ns and 1.756 ns and capture at
1.520 ns and 1.464 ns. Second, the fan-out that repair buffered after
placement. In the window the shift decision of ``_045423_`` reaches the 488
entry registers through seven buffers (5.195 to 7.321 ns), and in the level
table the new count reaches the counters of all 128 levels through two
inverters and six buffers (4.801 to 6.989 ns)::

        8    0.038    0.504    0.469    5.195 ^ _045423_/Y (sg13g2_nor2_1)
        ...
        6    0.033    0.121    0.277    7.321 ^ rebuffer18763/X (sg13g2_buf_2)
        1    0.007    0.067    0.172    7.731 ^ _048015_/X (sg13g2_a21o_1)
                      0.067    0.000    7.731 ^ u_stepper.u_window.entry[3][31]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                        1.701   slack (MET)

The loop session uses the place-and-route tool's own timer, not sign-off's.
On sign-off's own SPEF it finds 0.629 ns for the whole design, where sign-off
found 0.667 ns, so its figures read up to about 40 ps low. The two extractions
differ by 87 ps on the window loop and 27 ps on the counter loop.

What limits the clock
---------------------

The clock is limited by the read of the two 512-word line buffers. Line buffer
1 follows line buffer 0 at 0.751 ns, and the reads of the five 256-word macros
keep 1.43 ns or more. With every other path as it is, 0.667 ns of slack puts
the slow corner's limit for this path near 7.67 ns (130 MHz). The macro's
clock-to-output alone is 81 % of the period, while the pixel stream behind the
capture register keeps at least 2.0 ns (``pix_tready`` into the skid counter)
and 2.41 ns at its outputs. For a faster speed grade, the first change would
be to launch the line buffers' clock pins early instead of late. The
specification allows up to 0.4 ns of early SRAM clock, and the 0.237 ns that
the macro now trails its capture register would then become a gain, up to
about 0.64 ns in all. The macros' inputs pass through the wrappers' latches
and keep at least 2.87 ns of setup slack in the same session, so they can give
that time. Capturing the read without the enable multiplexer would add 0.12
ns. Both together move the limit to the next paths, the incoming edge into the
insertion window (1.277 ns) and the compositor's span head (1.326 ns), which
is about 140 MHz. Past that, the 512-word macros would have to become two
256-word macros each (5.2 ns instead of 6.4 ns clock-to-output), and the
window's shift decision would need copies near its entries in place of the
seven buffers. These gains are estimates from the reports and were not run.

Not checked
-----------

* The other checks and the verdict of f06. At the time of writing the run had
  finished its timing check and was still running.
* The loops are not timed by sign-off. Their figures come from the
  place-and-route tool's timer, in func at the slow corner only, and their
  hold was not reported.
* The macro input slack of 2.87 ns and the address driver below come from a
  one-time query in the same kind of session, which is not committed.
* runs.csv has no row for f06, whose verdict is not known here.

One weak spot showed up. Bit 6 of active list A's address reaches its latch
(``u_stepper.u_list_a.g_addr[6].u_latch``) from an ``sg13g2_o21ai_1``
(``_034805_``) 181 um away, with 120 fF of load, a slew of 1.8 ns and a delay
of 1.557 ns. That path has only half a cycle and keeps 0.949 ns in sign-off's
report, the least of any path into an SRAM latch. At a faster clock it would
begin to borrow from the latch.
