f09: paths that set the slack in release 1.1
============================================

This record reads the timing reports of the two whole sign-off runs of run
f09 (``runs/f09_release_1_1_rebuild.rst``), one folder for each mode and
corner, and times the one-cycle loops on the same routed databases. The
frozen database's reports come from its whole run. The ECO database's come
from ``signoff run signoff/kangaroo_bre_eco.toml --only
bench,power,constrained,exceptions,slack --record``, made after the ECO's
hold margin was raised to 0.07 ns (commit 80cf140). Only these timing
reports were read for the tables.

Worst paths
-----------

In the frozen database the slack is still set by the read of line buffer 0
into its capture register, as in release 1.0 (run f06), now 0.132 ns better.
From ``setup.rpt`` of func at the slow corner::

   Startpoint: u_writer.g_buffer[0].u_buffer.u_macro
   Endpoint: u_writer.g_buffer[0].u_buffer.rdata[61]$_DFFE_PP_
                       0.0510    0.0004    1.6197 ^ u_writer.g_buffer[0].u_buffer.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    8.7225    0.0717    6.7764    8.3960 ^ u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[61] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0645    0.0049    9.8292 ^ u_writer.g_buffer[0].u_buffer.rdata[61]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.5792   clock uncertainty
                                 0.1013    9.6805   clock reconvergence pessimism
                                -0.3195    9.3610   library setup time
                                           0.7987   slack (MET)

The macro's clock now arrives 0.123 ns after the capture register's (0.022 ns
after the reconvergence credit), against 0.237 ns in run f06, and that
accounts for most of the gain.

In the ECO database the worst setup path is a blend register of the
compositor, whose output drives 99.9 fF with a slew of 0.635 ns under the
raised capacitance::

   Startpoint: u_compositor.g_pixel[1].weight_reg[3]$_DFF_P_
   Endpoint: u_compositor.g_pixel[1].pixel_reg[7]$_DFF_P_
        4   99.8871    0.6350    0.7850    2.5213 ^ u_compositor.g_pixel[1].weight_reg[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                           0.5487   slack (MET)

The ECO's setup repair left it alone because its slack is positive. The new
path of the record pass, from the stepper's ``neb_room`` through the
intake's ``neb_pass`` to its input stage, is not among the worst of any class
in either database.

Loops
-----

.. list-table::
   :header-rows: 1

   * - Loop
     - Frozen (``make loops``)
     - ECO (the ECO's timer)
     - Release 1.0 frozen (run f06)
   * - Insertion window, over 488 registers
     - +2.000 ns
     - +2.029 ns
     - +1.701 ns
   * - Winding counter, over 1,152 registers
     - +2.177 ns
     - +2.172 ns
     - +2.275 ns

``make loops`` extracts the frozen routed database with the kit's rules and
1.12 times their capacitance, as sign-off's slow corner does, and times the
loops at the slow corner. The ECO's timer extracts the ECO database with the
kit update's rules.

Tables, frozen database
-----------------------

In both class tables below, a loop row with 0 endpoints means that no window
entry or counter had a loop path as its worst. Sign-off's report keeps only
the worst path into each endpoint, so the loops were timed, but a path from
outside them was worse at every one of their endpoints. The loops' own
figures are in the section Loops above: ``make loops`` on the frozen database
(2.000 and 2.177 ns) and the ECO's timer on the ECO database (2.029 and
2.172 ns).

The tables are the output of ``make closure-paths
SIGNOFF_TIMING=/var/cache/kangaroo_bre/sig_pre/timing``
(``scripts/closure_paths.py``), copied unchanged.

.. list-table:: Worst slack of each mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - fast_1p32V_m40C
     - 2.766
     - 0.059
   * - func
     - slow_1p08V_125C
     - 0.799
     - 0.323
   * - shift
     - fast_1p32V_m40C
     - 2.909
     - 0.040
   * - shift
     - slow_1p08V_125C
     - 0.975
     - 0.287

.. list-table:: Worst 5 setup paths, func, slow corner, one per endpoint
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Check
     - Start point
     - End point
   * - 0.799
     - SRAM read
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[61]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[61]$_DFFE_PP_/D``
   * - 0.808
     - SRAM read
     - setup
     - ``u_writer.g_buffer[1].u_buffer.u_macro/A_DOUT[63]``
     - ``u_writer.g_buffer[1].u_buffer.rdata[63]$_DFFE_PP_/D``
   * - 0.814
     - SRAM read
     - setup
     - ``u_writer.g_buffer[1].u_buffer.u_macro/A_DOUT[62]``
     - ``u_writer.g_buffer[1].u_buffer.rdata[62]$_DFFE_PP_/D``
   * - 0.819
     - SRAM read
     - setup
     - ``u_writer.g_buffer[1].u_buffer.u_macro/A_DOUT[61]``
     - ``u_writer.g_buffer[1].u_buffer.rdata[61]$_DFFE_PP_/D``
   * - 0.820
     - SRAM read
     - setup
     - ``u_writer.g_buffer[1].u_buffer.u_macro/A_DOUT[60]``
     - ``u_writer.g_buffer[1].u_buffer.rdata[60]$_DFFE_PP_/D``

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
     - 0.799
     - setup
     - ``u_writer.g_buffer[0].u_buffer.u_macro/A_DOUT[61]``
     - ``u_writer.g_buffer[0].u_buffer.rdata[61]$_DFFE_PP_/D``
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
     - 560
     - 1.168
     - output setup
     - ``u_core_reset.second_stage$_DFF_PN0_/Q``
     - ``img_tready``
   * - crossing bound
     - 109
     - 4.612
     - setup
     - ``u_ring.request_addr[4]$_DFFE_PP_/Q``
     - ``u_regs.answer_data[19]$_DFFE_PP_/D``
   * - clock gate
     - 543
     - 1.076
     - setup
     - ``u_compositor.span_head[0]$_DFF_PP0_/Q``
     - ``u_compositor.u_background_gate.u_gate/GATE``
   * - other register path
     - 29776
     - 1.045
     - latch setup
     - ``u_intake.slot_records[0][4]$_DFFE_PP0P_/Q``
     - ``u_intake.u_neb.u_latch_men/D``

.. list-table:: Worst hold path of each mode, fast corner
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Check
     - Start point
     - End point
   * - func
     - 0.059
     - hold
     - ``u_intake.fill_data[39]$_DFFE_PP0P_/Q``
     - ``u_compositor.g_fill_small.u_fill_table.g_data[39].u_latch/D``
   * - shift
     - 0.040
     - hold
     - ``scan_in[6]``
     - ``u_writer.g_buffer[1].u_buffer.rdata[9]$_DFFE_PP_/SCD``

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
     - 2.382
     - ``edge_tvalid``
     - ``u_intake.stage_word[0][2]$_DFFE_PP_/D``
   * - ``img_*``
     - func
     - output 4.200 (clk)
     - 1.168
     - ``u_core_reset.second_stage$_DFF_PN0_/Q``
     - ``img_tready``
   * - ``pix_*``
     - func
     - input 3.700 (clk)
     - 1.896
     - ``pix_tready``
     - ``u_writer.pix_tdata[51]$_DFFE_PP_/D``
   * - ``ring_*``
     - func
     - input 18.000 (ring_clk)
     - 18.433
     - ``ring_in_node[1]``
     - ``u_ring.ring_out_data[17]$_DFF_PP0_/D``
   * - ``scan_*``
     - func
     - output 4.200 (clk)
     - 2.445
     - ``u_regs.core_acknowledge$_DFFE_PP0P_/Q``
     - ``scan_out[7]``
   * - ``scan_*``
     - shift
     - output 10.000 (clk)
     - 28.311
     - ``u_regs.core_acknowledge$_DFFE_PP0P_/Q``
     - ``scan_out[7]``

.. list-table:: Least margin to the electrical limits, slow corner
   :header-rows: 1

   * - Mode
     - Slew (ns)
     - Capacitance (fF)
     - Fanout
   * - func
     - 0.267 met at ``u_intake.u_neb.u_macro/A_DIN[39]``
     - 11.32 met at ``u_compositor.g_fill_small.u_fill_table.u_macro/A_DOUT[33]``
     - 0 met at ``_034697_/Y``
   * - shift
     - 0.267 met at ``u_intake.u_neb.u_macro/A_DIN[39]``
     - 11.32 met at ``u_compositor.g_fill_small.u_fill_table.u_macro/A_DOUT[33]``
     - 0 met at ``_034697_/Y``


Tables, ECO database
--------------------

The tables are the output of ``make closure-paths
SIGNOFF_TIMING=/var/cache/kangaroo_bre/rec_eco/timing
CLOSURE_DIR=build/closure_eco``, copied unchanged.

.. list-table:: Worst slack of each mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - fast_1p32V_m40C
     - 2.708
     - 0.044
   * - func
     - slow_1p08V_125C
     - 0.549
     - 0.274
   * - shift
     - fast_1p32V_m40C
     - 2.889
     - 0.040
   * - shift
     - slow_1p08V_125C
     - 0.936
     - 0.275

.. list-table:: Worst 5 setup paths, func, slow corner, one per endpoint
   :header-rows: 1

   * - Slack (ns)
     - Class
     - Check
     - Start point
     - End point
   * - 0.549
     - other register path
     - setup
     - ``u_compositor.g_pixel[1].weight_reg[3]$_DFF_P_/Q``
     - ``u_compositor.g_pixel[1].pixel_reg[7]$_DFF_P_/D``
   * - 0.594
     - other register path
     - setup
     - ``u_span.read_pointer[5]$_DFFE_PP0P_/Q``
     - ``u_span.span_image$_DFFE_PP0P_/D``
   * - 0.634
     - clock gate
     - setup
     - ``u_compositor.span_head[1]$_DFF_PP0_/Q``
     - ``u_compositor.u_background_gate.u_gate/GATE``
   * - 0.634
     - other register path
     - setup
     - ``u_compositor.span_head[1]$_DFF_PP0_/Q``
     - ``u_compositor.pending[4]$_DFFE_PP0P_/D``
   * - 0.685
     - other register path
     - setup
     - ``u_span.read_pointer[7]$_DFFE_PP0P_/Q``
     - ``u_span.span_empty$_DFFE_PP0P_/D``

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
     - 0.690
     - setup
     - ``u_compositor.g_fill_small.u_fill_table.u_macro/A_DOUT[5]``
     - ``u_compositor.g_fill_small.u_fill_table.rdata[5]$_DFFE_PP_/D``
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
     - 1.118
     - output setup
     - ``u_core_reset.second_stage$_DFF_PN0_/Q``
     - ``img_tready``
   * - crossing bound
     - 109
     - 4.378
     - setup
     - ``u_ring.request_addr[4]$_DFFE_PP_/Q``
     - ``u_regs.answer_data[19]$_DFFE_PP_/D``
   * - clock gate
     - 543
     - 0.634
     - setup
     - ``u_compositor.span_head[1]$_DFF_PP0_/Q``
     - ``u_compositor.u_background_gate.u_gate/GATE``
   * - other register path
     - 29779
     - 0.549
     - setup
     - ``u_compositor.g_pixel[1].weight_reg[3]$_DFF_P_/Q``
     - ``u_compositor.g_pixel[1].pixel_reg[7]$_DFF_P_/D``

.. list-table:: Worst hold path of each mode, fast corner
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Check
     - Start point
     - End point
   * - func
     - 0.044
     - hold
     - ``u_intake.fill_data[39]$_DFFE_PP0P_/Q``
     - ``u_compositor.g_fill_small.u_fill_table.g_data[39].u_latch/D``
   * - shift
     - 0.040
     - hold
     - ``scan_in[7]``
     - ``u_writer.g_buffer[1].u_buffer.rdata[32]$_DFFE_PP_/SCD``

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
     - 2.183
     - ``edge_tvalid``
     - ``u_intake.stage_word[0][2]$_DFFE_PP_/D``
   * - ``img_*``
     - func
     - output 4.200 (clk)
     - 1.118
     - ``u_core_reset.second_stage$_DFF_PN0_/Q``
     - ``img_tready``
   * - ``pix_*``
     - func
     - input 3.700 (clk)
     - 1.693
     - ``pix_tready``
     - ``u_writer.pix_tdata[51]$_DFFE_PP_/D``
   * - ``ring_*``
     - func
     - input 18.000 (ring_clk)
     - 18.149
     - ``ring_in_ack``
     - ``u_ring.ring_out_data[25]$_DFF_PP0_/D``
   * - ``scan_*``
     - func
     - output 4.200 (clk)
     - 2.363
     - ``u_regs.core_acknowledge$_DFFE_PP0P_/Q``
     - ``scan_out[7]``
   * - ``scan_*``
     - shift
     - output 10.000 (clk)
     - 28.229
     - ``u_regs.core_acknowledge$_DFFE_PP0P_/Q``
     - ``scan_out[7]``

.. list-table:: Least margin to the electrical limits, slow corner
   :header-rows: 1

   * - Mode
     - Slew (ns)
     - Capacitance (fF)
     - Fanout
   * - func
     - 0.234 met at ``u_intake.u_neb.u_macro/A_DIN[39]``
     - 4.50 met at ``u_compositor.g_fill_small.u_fill_table.u_macro/A_DOUT[33]``
     - 0 met at ``_034697_/Y``
   * - shift
     - 0.234 met at ``u_intake.u_neb.u_macro/A_DIN[39]``
     - 4.50 met at ``u_compositor.g_fill_small.u_fill_table.u_macro/A_DOUT[33]``
     - 0 met at ``_034697_/Y``

