// Kangaroo-BRE band renderer

// The number of fill levels, 128 to 320 (specification, section Fill levels):
// 128 unless the design description of a derivative defines KB_FILL_LEVELS
`ifndef KB_FILL_LEVELS
`define KB_FILL_LEVELS 128
`endif

module kangaroo_bre #(
  parameter int FILL_LEVELS = `KB_FILL_LEVELS,
  parameter int RING_NODE = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_tvalid,
  output logic        edge_tready,
  input  logic [63:0] edge_tdata,
  input  logic        edge_tuser,
  input  logic        edge_tlast,

  input  logic        img_tvalid,
  output logic        img_tready,
  input  logic [63:0] img_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        img_tlast,
  // verilator lint_on UNUSEDSIGNAL

  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic [63:0] pix_tdata,
  output logic        pix_tuser,
  output logic        pix_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic        ring_in_error,
  input  logic [3:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic        ring_out_error,
  output logic [3:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  logic        core_rst_n;
  logic        ring_logic_rst_n;
  logic        ring_released;

  logic        column_push;
  logic [12:0] column_value;
  logic        column_full;

  logic        band_valid;
  logic        band_ready;
  logic [12:0] band_column;
  logic [7:0]  band_lines;

  logic [8:0]  neb_count;
  logic        neb_room;
  logic        neb_pass;
  logic        neb_band_closed;
  logic [8:0]  neb_band_records;
  logic        neb_pop;
  logic [63:0] neb_rdata;
  logic        neb_rvalid;
  logic        neb_band_next;

  logic        flag_write;
  logic [8:0]  flag_level;
  logic        flag_rule;
  logic        flag_opaque;
  logic        flag_image;

  logic        fill_write;
  logic [8:0]  fill_level;
  logic [47:0] fill_data;
  logic        rect_write;
  logic [2:0]  rect_index;
  logic        rect_enable;
  logic [8:0]  rect_level;
  logic [12:0] rect_left;
  logic [12:0] rect_width;
  logic [6:0]  rect_first;
  logic [7:0]  rect_count;

  logic        token_valid;
  logic        token_stall;
  logic        token_end;
  logic        token_placeless;
  logic [10:0] token_t;
  logic [8:0]  token_level;
  logic        token_dir;
  logic        token_last;
  logic        token_mark;

  logic        span_valid;
  logic        span_ready;
  logic [10:0] span_start;
  logic [10:0] span_stop;
  logic        span_empty;
  logic        span_final;
  logic [8:0]  span_level;
  logic        span_image;
  logic        span_eol;
  logic        span_last;
  logic        span_mark;

  logic        image_valid;
  logic        image_ready;
  logic [63:0] image_data;

  logic        lb_write;
  logic [8:0]  lb_addr;
  logic [63:0] lb_data;
  logic [63:0] lb_mask;
  logic        lb_ready;
  logic        lb_line_done;
  logic        lb_line_mark;
  logic        lb_line_last;

  logic        band_done;
  logic [31:0] bg_color;
  logic        count_bad_word;
  logic        count_out_of_order;
  logic        count_list_drop;
  logic        count_line;
  logic        count_band;

  logic        ring_request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        core_acknowledge;
  logic        core_ready;
  logic [31:0] answer_data;
  logic        answer_error;

  logic        ring_request_core;
  logic        ring_alive_core;
  logic        core_ready_seen;
  logic        core_acknowledge_ring;
  logic        core_ready_ring;

  assign scan_out = 9'd0;

  // Release each domain's reset
  kb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .released  ()
  );

  kb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_logic_rst_n),
    .released  (ring_released)
  );

  // Bring the handshake levels and the ring reset into the core
  // The ring's reset comes from its synchronizer's second stage, which
  // test_mode does not bypass, so the core never samples the reset pin.
  // The request synchronizer leaves reset at 1, so after a core reset the
  // registers wait for the request to be seen low before serving one.
  kb_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_request),
    .q     (ring_request_core)
  );

  kb_sync #(.RESET_VALUE(1'b1)) u_sync_ring_alive (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_released),
    .q     (ring_alive_core)
  );

  kb_sync #(.RESET_VALUE(1'b1)) u_sync_core_ready_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_ready_ring),
    .q     (core_ready_seen)
  );

  // Bring the handshake levels and the core reset into the ring
  // The copy of core_ready is not reset with the ring, so it is true from the
  // first slot that the node serves after a ring reset.
  kb_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (ring_clk),
    .rst_n (ring_logic_rst_n),
    .d     (core_acknowledge),
    .q     (core_acknowledge_ring)
  );

  kb_sync u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  // Edge intake
  kb_edge_intake #(.FILL_LEVELS(FILL_LEVELS)) u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rst_n_pin        (rst_n),
    .scan_en          (scan_en),
    .edge_tvalid      (edge_tvalid),
    .edge_tready      (edge_tready),
    .edge_tdata       (edge_tdata),
    .edge_tuser       (edge_tuser),
    .edge_tlast       (edge_tlast),
    .column_push      (column_push),
    .column_value     (column_value),
    .column_full      (column_full),
    .band_valid       (band_valid),
    .band_ready       (band_ready),
    .band_column      (band_column),
    .band_lines       (band_lines),
    .neb_count        (neb_count),
    .neb_band_closed  (neb_band_closed),
    .neb_band_records (neb_band_records),
    .neb_pop          (neb_pop),
    .neb_room         (neb_room),
    .neb_pass         (neb_pass),
    .neb_rdata        (neb_rdata),
    .neb_rvalid       (neb_rvalid),
    .neb_band_next    (neb_band_next),
    .flag_write       (flag_write),
    .flag_level       (flag_level),
    .flag_rule        (flag_rule),
    .flag_opaque      (flag_opaque),
    .flag_image       (flag_image),
    .fill_write       (fill_write),
    .fill_level       (fill_level),
    .fill_data        (fill_data),
    .rect_write       (rect_write),
    .rect_index       (rect_index),
    .rect_enable      (rect_enable),
    .rect_level       (rect_level),
    .rect_left        (rect_left),
    .rect_width       (rect_width),
    .rect_first       (rect_first),
    .rect_count       (rect_count),
    .band_done        (band_done),
    .count_bad_word   (count_bad_word)
  );

  // Edge stepper and insertion window
  kb_edge_stepper u_stepper (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .band_valid         (band_valid),
    .band_ready         (band_ready),
    .band_column        (band_column),
    .band_lines         (band_lines),
    .neb_count          (neb_count),
    .neb_band_closed    (neb_band_closed),
    .neb_band_records   (neb_band_records),
    .neb_pop            (neb_pop),
    .neb_room           (neb_room),
    .neb_pass           (neb_pass),
    .neb_rdata          (neb_rdata),
    .neb_rvalid         (neb_rvalid),
    .neb_band_next      (neb_band_next),
    .token_valid        (token_valid),
    .token_stall        (token_stall),
    .token_end          (token_end),
    .token_t            (token_t),
    .token_level        (token_level),
    .token_dir          (token_dir),
    .token_last         (token_last),
    .token_mark         (token_mark),
    .token_placeless    (token_placeless),
    .count_out_of_order (count_out_of_order),
    .count_list_drop    (count_list_drop)
  );

  // Span generator
  kb_span_gen #(.FILL_LEVELS(FILL_LEVELS)) u_span (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .token_valid (token_valid),
    .token_stall (token_stall),
    .token_end   (token_end),
    .token_t     (token_t),
    .token_level (token_level),
    .token_dir   (token_dir),
    .token_last  (token_last),
    .token_mark  (token_mark),
    .token_placeless (token_placeless),
    .flag_write  (flag_write),
    .flag_level  (flag_level),
    .flag_rule   (flag_rule),
    .flag_opaque (flag_opaque),
    .flag_image  (flag_image),
    .span_valid  (span_valid),
    .span_ready  (span_ready),
    .span_start  (span_start),
    .span_stop   (span_stop),
    .span_empty  (span_empty),
    .span_final  (span_final),
    .span_level  (span_level),
    .span_image  (span_image),
    .span_eol    (span_eol),
    .span_last   (span_last),
    .span_mark   (span_mark)
  );

  // Compositor
  kb_compositor #(.FILL_LEVELS(FILL_LEVELS)) u_compositor (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .span_valid   (span_valid),
    .span_ready   (span_ready),
    .span_start   (span_start),
    .span_stop    (span_stop),
    .span_empty   (span_empty),
    .span_final   (span_final),
    .span_level   (span_level),
    .span_image   (span_image),
    .span_eol     (span_eol),
    .span_last    (span_last),
    .span_mark    (span_mark),
    .fill_write   (fill_write),
    .fill_level   (fill_level),
    .fill_data    (fill_data),
    .rect_write   (rect_write),
    .rect_index   (rect_index),
    .rect_enable  (rect_enable),
    .rect_level   (rect_level),
    .rect_left    (rect_left),
    .rect_width   (rect_width),
    .rect_first   (rect_first),
    .rect_count   (rect_count),
    .column_push  (column_push),
    .column_value (column_value),
    .column_full  (column_full),
    .image_valid  (image_valid),
    .image_ready  (image_ready),
    .image_data   (image_data),
    .bg_color     (bg_color),
    .lb_write     (lb_write),
    .lb_addr      (lb_addr),
    .lb_data      (lb_data),
    .lb_mask      (lb_mask),
    .lb_ready     (lb_ready),
    .lb_line_done (lb_line_done),
    .lb_line_mark (lb_line_mark),
    .lb_line_last (lb_line_last),
    .band_done    (band_done)
  );

  // Image FIFO
  kb_image_fifo u_image_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rst_n_pin   (rst_n),
    .scan_en     (scan_en),
    .img_tvalid  (img_tvalid),
    .img_tready  (img_tready),
    .img_tdata   (img_tdata),
    .image_valid (image_valid),
    .image_ready (image_ready),
    .image_data  (image_data)
  );

  // Line writer
  kb_line_writer u_writer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_pin    (rst_n),
    .scan_en      (scan_en),
    .lb_write     (lb_write),
    .lb_addr      (lb_addr),
    .lb_data      (lb_data),
    .lb_mask      (lb_mask),
    .lb_ready     (lb_ready),
    .lb_line_done (lb_line_done),
    .lb_line_mark (lb_line_mark),
    .lb_line_last (lb_line_last),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tdata    (pix_tdata),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
    .count_line   (count_line),
    .count_band   (count_band)
  );

  // Core registers
  kb_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_request       (ring_request_core),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .ring_reset_seen    (~ring_alive_core),
    .core_ready_seen    (core_ready_seen),
    .core_acknowledge   (core_acknowledge),
    .core_ready         (core_ready),
    .answer_data        (answer_data),
    .answer_error       (answer_error),
    .count_bad_word     (count_bad_word),
    .count_out_of_order (count_out_of_order),
    .count_list_drop    (count_list_drop),
    .count_line         (count_line),
    .count_band         (count_band),
    .bg_color           (bg_color)
  );

  // Register ring node
  kb_ring_node #(
    .RING_NODE   (RING_NODE),
    .FILL_LEVELS (FILL_LEVELS)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_logic_rst_n),
    .ring_rst_n_pin   (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_error    (ring_in_error),
    .ring_in_node     (ring_in_node),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_error   (ring_out_error),
    .ring_out_node    (ring_out_node),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_data     (request_data),
    .core_acknowledge (core_acknowledge_ring),
    .core_reset_seen  (~core_ready_ring),
    .answer_data      (answer_data),
    .answer_error     (answer_error)
  );

endmodule
