Unit interfaces
===============

The top ``kangaroo_bre`` only wires the units below together, with the reset
synchronizers. Every unit is in the ``clk`` domain except the ring node. Every
unit takes ``clk``, ``rst_n`` (the synchronized core reset, active low) and
``scan_en`` (for its clock gates). Signals named ``*_valid``/``*_ready`` follow
the AXI4-Stream rule. A ``*_stall`` signal is registered by the receiver and again
by the sender, so the sender stops issuing from the second cycle after the
receiver's decision. The receiver keeps room for everything the sender issues
up to then.

SRAM wrappers
-------------

``kb_sram_256x64``, ``kb_sram_256x48`` and ``kb_sram_512x64`` (the last with
``wmask``) share one interface. The wrapper passes its inputs to the macro
through ``sg13g2_dllrq_1`` latches open while ``clk`` is low, so the macro
samples in the next rising edge what the logic presented in this cycle, and
captures ``A_DOUT`` in registers at the macro's pins. The capture registers
are clocked through a ``kb_clock_gate`` enabled by ``read_pending`` (a read in
the cycle before), so the word reaches them with no hold multiplexer. The
wrappers have no reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``clk``
     - Core clock
   * - ``scan_en``
     - Test enable of the capture registers' clock gate
   * - ``req``
     - Access in this cycle
   * - ``write``
     - 1 write, 0 read
   * - ``addr``, ``wdata``, ``wmask``
     - Address, data, and per-bit write enable (512x64 only)
   * - ``rdata``
     - Registered. In cycle n+2 it holds the word read by a read request in
       cycle n, and keeps it until the next read completes.

The fill table uses ``kb_sram_256x48`` while ``FILL_LEVELS`` is at most 256
and ``kb_sram_512x64`` (mask all ones, upper 16 bits unused) above.

Units and their ports
---------------------

``kb_edge_intake`` (edge stream, record checks, new-edge buffer)
   Holds the new-edge buffer macro and its pointers.

   * Edge stream: ``edge_tvalid``, ``edge_tready`` (registered), ``edge_tdata``,
     ``edge_tuser``, ``edge_tlast``.
   * To the compositor: ``column_push``, ``column_value`` (see below).
   * To the stepper, band queue: ``band_valid``, ``band_ready``,
     ``band_column[12:0]``, ``band_lines[7:0]`` (1 to 128). A band enters the
     queue when its BAND command is accepted.
   * To the stepper, new-edge buffer reads: ``neb_count[8:0]`` (records
     stored), ``neb_band_closed`` (the band at the buffer's head has all its
     records in the buffer; records of the next band are never read before the
     current one closes), ``neb_band_records[8:0]`` (records of the head band
     still in the buffer), ``neb_pop`` (read the head record; only while
     ``neb_band_records`` is nonzero), ``neb_room`` (the stepper is in a band
     and its read-ahead queue has room), ``neb_pass`` (the intake passes the
     record at its input stage straight to the stepper; only while
     ``neb_room`` is 1, ``neb_band_records`` is zero and the record belongs to
     the head band), ``neb_rdata[63:0]`` and ``neb_rvalid`` (two cycles after
     the pop or the pass), ``neb_band_next`` (pulse: the stepper has
     finished the head band, which then leaves the band queue). The intake
     holds a BAND command while its band queue (two entries) is full.
   * To the level table: ``flag_write``, ``flag_level[8:0]``, ``flag_rule``,
     ``flag_opaque``, ``flag_image``.
   * To the compositor: ``fill_write``, ``fill_level[8:0]``,
     ``fill_data[47:0]`` (kind 47:46, rule 45, alpha 39:32, color 31:0);
     ``rect_write``, ``rect_index[2:0]``, ``rect_enable``, ``rect_level[8:0]``,
     ``rect_left[12:0]``, ``rect_width[12:0]``, ``rect_first[6:0]``,
     ``rect_count[7:0]``.
   * From the compositor: ``band_done`` pulses once when a band's last line
     has left the compositor. The intake counts bands it opened minus bands done, and holds a
     FILL or IMAGE command until that count is at most one (the open band
     itself).
   * To the registers: ``count_bad_word`` pulse.

``kb_edge_stepper`` with ``kb_insert_window``
   Holds active edge lists A and B. For each line of the head band it merges
   the current list, the new-edge buffer's records that start on this line
   and the side buffer, one edge per cycle, and sends a crossing for each.

   * Output token stream to the span generator: ``token_valid``,
     ``token_stall`` (from the span generator), ``token_end`` (0 crossing, 1
     line end), and for a crossing ``token_t[10:0]`` (0 to 1024),
     ``token_level[8:0]``, ``token_dir``; for a line end ``token_last``
     (last line of the band) and ``token_mark`` (the line's mark for
     ``pix_tuser``). Every line of a band, empty ones too, ends with exactly
     one line end token.
   * To the registers: ``count_out_of_order``, ``count_list_drop`` pulses.

``kb_span_gen`` with ``kb_level_table`` and ``kb_level_priority``
   Holds the winding counters, the level flags, the priority pipeline and the
   span queue (256 places, one per layer).

   * Token input as above; ``token_stall`` rises while the queue could not
     take the tokens already in flight.
   * Level flag writes from the intake.
   * Span output to the compositor, one layer at a time, bottom layer first:
     ``span_valid``, ``span_ready`` (takes the layer shown), ``span_start[10:0]``,
     ``span_stop[10:0]`` (exclusive, start < stop, both within 0 to 1024),
     ``span_empty`` (a span without layers, shown once), ``span_final`` (the
     span's top layer, or its only place), ``span_level[8:0]`` and
     ``span_image`` (the level's image flag) of the layer shown, and
     ``span_eol`` (the line's last span, whose stop is 1024) with
     ``span_last`` (the band's last line) and ``span_mark``. Start, stop and
     the line flags are the same on every layer of a span. Spans of a line
     come in increasing x and cover 0 to 1024 exactly, background spans
     included, so every line has at least one span.

``kb_compositor``
   Holds the fill table and the eight IMAGE rectangles.

   * Span input as above; fill and rectangle writes from the intake.
   * Band columns from the intake: ``column_push``, ``column_value[12:0]``
     when a BAND command is accepted, into a four-entry FIFO that the
     compositor pops after the band's last line; ``column_full`` (registered)
     back to the intake, which holds a BAND command while it is 1. The
     compositor counts lines within the band itself.
   * Image words from the image FIFO: ``image_valid``, ``image_ready``,
     ``image_data[63:0]``.
   * ``bg_color[31:0]`` from the registers, sampled at each line start.
   * To the line writer: ``lb_write``, ``lb_addr[8:0]``, ``lb_data[63:0]``,
     ``lb_mask[63:0]``, ``lb_ready`` (a buffer is free to write; registered),
     ``lb_line_done`` with ``lb_line_mark``, ``lb_line_last`` (the band's last
     line) on the cycle of or after the line's last write.
   * ``band_done`` pulse to the intake.

``kb_image_fifo``
   Holds the image FIFO macro. ``img_tvalid``, ``img_tready`` (registered),
   ``img_tdata`` in; ``image_valid``, ``image_ready``, ``image_data`` out, in
   order, with the fall-through stage while the macro holds nothing.
   ``scan_en`` goes to the wrapper's capture gate.

``kb_line_writer``
   Holds line buffers 0 and 1. Takes the compositor's writes into the free
   buffer, and streams a finished buffer on ``pix_tvalid``, ``pix_tready``,
   ``pix_tdata``, ``pix_tuser``, ``pix_tlast`` (all registered). Pulses
   ``count_line`` for each line and ``count_band`` for each band's last line
   when its last word moves.

``kb_regs`` (core domain)
   Core half of the register handshake: the five counters, ``BG_COLOR``, and the acknowledge side of the four-phase
   handshake with its held answer word. Inputs ``ring_request`` (from a
   ``kb_sync``), ``request_write``, ``request_addr[7:0]``,
   ``request_data[31:0]`` (held words from the ring domain) and
   ``ring_reset_seen`` (the ring reset, synchronized). Outputs
   ``core_acknowledge``, ``answer_data[31:0]``, ``answer_error`` (held words),
   and ``core_ready``, which rises after a core reset only once the ring has
   shown (``core_ready_seen``, synchronized back) that it saw it low and the
   request is low. The ring node takes ``~core_ready`` (synchronized) as the
   core's reset.

``kb_ring_node`` (``ring_clk`` domain)
   Ring frames in and out, ``ID`` and ``RING_STATUS``, and the request side of
   the handshake. Inputs ``core_acknowledge`` (through a ``kb_sync``) and
   ``core_reset_seen`` (the core reset, synchronized).

``kb_sync``, ``kb_reset_sync``, ``kb_clock_gate``
   ``kb_sync`` is a two-flop synchronizer with a reset. ``kb_reset_sync``
   asserts asynchronously, releases after two edges, and passes the pin
   straight through while ``test_mode`` is 1. ``kb_clock_gate`` wraps
   ``sg13g2_slgcp_1`` (``GATE`` the enable, ``SCE`` tied to ``scan_en``).

Sub-modules
-----------

These modules sit inside one unit and have no port of the block.

.. list-table::
   :header-rows: 1

   * - Module
     - Inside
     - Job
   * - ``kb_insert_window``
     - ``kb_edge_stepper``
     - The eight sorted entries of the insertion window, with the write of the
       smallest to the next list and the hand-over to the side buffer
   * - ``kb_side_buffer``
     - ``kb_edge_stepper``
     - Eight entries sorted by x, each tagged with the parity of the line it
       belongs to, so one buffer serves the line being merged and the next
   * - ``kb_prefetch_fifo``
     - ``kb_edge_stepper``
     - Four-entry read-ahead queue that hides the two-cycle SRAM read of the
       current list and of the new-edge buffer
   * - ``kb_level_table``
     - ``kb_span_gen``
     - Winding counters, level flags and inside bits
   * - ``kb_level_priority``, ``kb_top_bits``
     - ``kb_span_gen``
     - The pipelined search for the top four visible levels, in groups of 16
   * - ``kb_image_rects``
     - ``kb_compositor``
     - The eight IMAGE rectangles, their coverage of each pair and the order in
       which their words are popped
   * - ``kb_blend_pixel``
     - ``kb_compositor``
     - One pixel's four channels of the blend
