// Kangaroo-BRE top-level testbench
`timescale 1ns/1ps

module kb_tb;

  localparam int EDGE_WORDS_MAX = 8192;
  localparam int IMAGE_WORDS_MAX = 16384;
  localparam int PIXEL_WORDS_MAX = 131072;
  localparam int LINE_PAIRS = 512;
  localparam int LINES_MAX = PIXEL_WORDS_MAX / LINE_PAIRS;
  localparam logic [3:0] NODE = 4'd1;
  localparam int STALL_LIMIT = 10000;
  localparam int RING_TIMEOUT = 400;
  // Case folder and level count of the design under test. A derivative
  // names both in its design description, and the defaults are those of the
  // 128-level design.
`ifdef KB_CASE_ROOT
  localparam string CASE_ROOT = `KB_CASE_ROOT;
`else
  localparam string CASE_ROOT = "tests/cases/";
`endif
`ifdef KB_FILL_LEVELS
  localparam int FILL_LEVELS = `KB_FILL_LEVELS;
`else
  localparam int FILL_LEVELS = 128;
`endif
  localparam logic [31:0] ID_VALUE = 32'h4B42_0000 + FILL_LEVELS;
  localparam int LINE_CYCLES_MAX = 640;
  // Line 0 of a band on an idle renderer: one cycle per record, the pairs
  // after the last crossing, and the pipeline
  localparam int FIRST_LINE_CYCLES_MAX = 256 + 535;
  localparam int STALL_EDGE_GAP = 20;
  localparam int STALL_IMAGE_GAP = 20;
  localparam int STALL_PIX_READY = 70;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BG_COLOR = 8'h10;
  localparam logic [7:0] ADDR_BAD_WORDS = 8'h20;
  localparam logic [7:0] ADDR_OUT_OF_ORDER = 8'h21;
  localparam logic [7:0] ADDR_LIST_DROPS = 8'h22;
  localparam logic [7:0] ADDR_LINES_DONE = 8'h23;
  localparam logic [7:0] ADDR_BANDS_DONE = 8'h24;

  // Run options
  string test_name;
  int seed;
  real period_ns = clock_period();
  int edge_gap;
  int image_gap;
  int pix_ready;
  int plain_edge_gap;
  int plain_image_gap;
  int plain_pix_ready;
  int stall_edge_gap;
  int stall_image_gap;
  int stall_pix_ready;
  int first_line_bound;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic edge_tvalid;
  wire edge_tready;
  logic [63:0] edge_tdata;
  logic edge_tuser;
  logic edge_tlast;
  logic img_tvalid;
  wire img_tready;
  logic [63:0] img_tdata;
  logic img_tlast;
  wire pix_tvalid;
  logic pix_tready;
  wire [63:0] pix_tdata;
  wire pix_tuser;
  wire pix_tlast;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic ring_in_error;
  logic [3:0] ring_in_node;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire ring_out_error;
  wire [3:0] ring_out_node;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  // Inputs that the sequence drives

  // The sequence drives these at any instant, on a clock edge too. Each
  // reaches the design through a nonblocking assignment in this process, so
  // that a change acts after every register clocked in the same time step,
  // whatever order the simulator runs the processes in. Verilator runs a
  // nonblocking assignment in an initial block or its tasks as a blocking
  // one, so the sequence itself cannot give that order.
  logic rst_n_pin;
  logic ring_rst_n_pin;
  logic ring_in_valid_pin;
  logic ring_in_write_pin;
  logic ring_in_ack_pin;
  logic ring_in_error_pin;
  logic [3:0] ring_in_node_pin;
  logic [7:0] ring_in_addr_pin;
  logic [31:0] ring_in_data_pin;
  logic scan_en_pin;
  logic test_mode_pin;
  logic [8:0] scan_in_pin;

  always @(rst_n, ring_rst_n, ring_in_valid, ring_in_write, ring_in_ack, ring_in_error, ring_in_node,
           ring_in_addr, ring_in_data, scan_en, test_mode, scan_in) begin
    rst_n_pin <= rst_n;
    ring_rst_n_pin <= ring_rst_n;
    ring_in_valid_pin <= ring_in_valid;
    ring_in_write_pin <= ring_in_write;
    ring_in_ack_pin <= ring_in_ack;
    ring_in_error_pin <= ring_in_error;
    ring_in_node_pin <= ring_in_node;
    ring_in_addr_pin <= ring_in_addr;
    ring_in_data_pin <= ring_in_data;
    scan_en_pin <= scan_en;
    test_mode_pin <= test_mode;
    scan_in_pin <= scan_in;
  end

  kangaroo_bre dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .edge_tvalid(edge_tvalid),
    .edge_tready(edge_tready),
    .edge_tdata(edge_tdata),
    .edge_tuser(edge_tuser),
    .edge_tlast(edge_tlast),
    .img_tvalid(img_tvalid),
    .img_tready(img_tready),
    .img_tdata(img_tdata),
    .img_tlast(img_tlast),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_pin),
    .ring_in_valid(ring_in_valid_pin),
    .ring_in_write(ring_in_write_pin),
    .ring_in_ack(ring_in_ack_pin),
    .ring_in_error(ring_in_error_pin),
    .ring_in_node(ring_in_node_pin),
    .ring_in_addr(ring_in_addr_pin),
    .ring_in_data(ring_in_data_pin),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_error(ring_out_error),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en_pin),
    .test_mode(test_mode_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out)
  );

  // Failure and pseudo-random patterns

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, at %0t ps)", reason, test_name, $time);
    $fatal(1, "testbench check failed");
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Clocks and cycle counts

  int unsigned clk_cycle = 0;
  int unsigned ring_cycle = 0;
  logic rst_at_edge = 1'b0;

  // Read the period before any process starts, so that every one sees it
  function automatic real clock_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    return period;
  endfunction

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3;
    forever #20 ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Case memories

  logic [65:0] edge_mem [0:EDGE_WORDS_MAX-1];
  logic [63:0] image_mem [0:IMAGE_WORDS_MAX-1];
  logic [64:0] pixel_mem [0:PIXEL_WORDS_MAX-1];
  logic [64:0] pixel_next_mem [0:PIXEL_WORDS_MAX-1];
  logic [31:0] info_mem [0:31];

  string case_name = "";
  int case_lines = 0;
  logic [31:0] case_bg = '0;
  int case_bad = 0;
  int case_out_of_order = 0;
  int case_drops = 0;
  int case_bands = 0;
  int case_next_lines = 0;
  logic [31:0] case_bg_next = '0;

  // Order of edge words against pixel lines, -1 where a case sets none
  int case_hold_word = -1;
  int case_hold_cycles = 0;
  int case_late_word = -1;
  int case_late_line = 0;
  int case_early_first = -1;
  int case_early_last = -1;
  int case_early_line = 0;

  int expected_bad = 0;
  int expected_out_of_order = 0;
  int expected_drops = 0;
  int expected_lines = 0;
  int expected_bands = 0;

  // Stream control, written only by the sequence below
  int edge_total = 0;
  int image_total = 0;
  int pixel_total = 0;
  bit streams_run = 1'b0;
  int load_id = 0;
  bit checks_armed = 1'b0;
  bit ring_reset_check = 1'b0;

  // Stream progress, written only by the drivers and the monitor
  int edge_sent = 0;
  int image_sent = 0;
  int pixel_received = 0;
  int pixel_lines = 0;

  // Background change in mid-band, for cases with a second pixel file
  int switch_line = -1;
  int switch_due = 1 << 30;
  bit line_old_fits = 1'b0;
  bit line_next_fits = 1'b0;

  // Sampling

  // Every process that runs on a clock edge reads the ports, the resets and
  // the variables that other processes write as $sampled values, as they were
  // before the edge's time step (what a clocking block with an input skew of
  // #1step gives, without moving the process to the observed region). A reset
  // or a drive in the same time step, by the sequence or by the design's
  // asynchronous reset that it sets off, is seen on the next edge, whatever
  // order the simulator runs the processes in.

  // Wait for the first edge after the current time step. A process that
  // resumes from a delay or from the other clock at the instant of an edge
  // would otherwise take that edge or the next by the simulator's order.
  task automatic wait_clk_fall();
    realtime start;
    start = $realtime;
    do @(negedge clk); while ($realtime == start);
  endtask

  task automatic wait_clk_rise();
    realtime start;
    start = $realtime;
    do @(posedge clk); while ($realtime == start);
  endtask

  task automatic wait_ring_fall();
    realtime start;
    start = $realtime;
    do @(negedge ring_clk); while ($realtime == start);
  endtask

  task automatic wait_ring_rise();
    realtime start;
    start = $realtime;
    do @(posedge ring_clk); while ($realtime == start);
  endtask

  // Handshakes at the rising edge

  // The drivers and the monitor commit each move on the next falling edge,
  // where they also drive the inputs for the next rising edge.
  bit edge_move = 1'b0;
  bit image_move = 1'b0;
  bit pixel_move = 1'b0;
  logic [65:0] pixel_word = '0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    rst_at_edge <= $sampled(rst_n);
    edge_move <= $sampled(edge_tvalid) === 1'b1 && $sampled(edge_tready) === 1'b1 && $sampled(rst_n) === 1'b1;
    image_move <= $sampled(img_tvalid) === 1'b1 && $sampled(img_tready) === 1'b1 && $sampled(rst_n) === 1'b1;
    pixel_move <= $sampled(pix_tvalid) === 1'b1 && $sampled(pix_tready) === 1'b1 && $sampled(rst_n) === 1'b1;
    pixel_word <= {$sampled(pix_tlast), $sampled(pix_tuser), $sampled(pix_tdata)};
  end

  // Edge stream driver

  // Every stream and ring port is registered on the rising edge, so the
  // drivers set the stream inputs on the falling edge, where no register of
  // the design samples them.

  bit edge_offered = 1'b0;
  int edge_load = 0;
  logic [31:0] edge_random = 32'h1;
  bit edge_held = 1'b0;
  int edge_hold_left = 0;
  int unsigned edge_taken_at [EDGE_WORDS_MAX];

  initial begin
    edge_tvalid = 1'b0;
    edge_tdata = '0;
    edge_tuser = 1'b0;
    edge_tlast = 1'b0;
    forever begin
      @(negedge clk);
      if (edge_load != $sampled(load_id)) begin
        edge_load = $sampled(load_id);
        edge_sent = 0;
        edge_offered = 1'b0;
        edge_held = 1'b0;
        edge_hold_left = 0;
      end else if (edge_move) begin
        edge_taken_at[edge_sent] = clk_cycle;
        edge_sent = edge_sent + 1;
        edge_offered = 1'b0;
      end
      edge_random = xorshift(edge_random);
      if (!$sampled(streams_run)) begin
        edge_offered = 1'b0;
      end else if (!edge_offered && edge_sent < edge_total) begin
        // Pause once before the case's held word
        if (edge_sent == case_hold_word && !edge_held) begin
          edge_held = 1'b1;
          edge_hold_left = case_hold_cycles;
          $display("  edge stream paused for %0d cycles before word %0d", case_hold_cycles, edge_sent);
        end
        if (edge_hold_left > 0) begin
          edge_hold_left = edge_hold_left - 1;
        end else if ((edge_random % 100) >= $sampled(edge_gap)) begin
          {edge_tlast, edge_tuser, edge_tdata} = edge_mem[edge_sent];
          edge_offered = 1'b1;
        end
      end
      edge_tvalid = edge_offered;
    end
  end

  // Image stream driver

  bit image_offered = 1'b0;
  int image_load = 0;
  logic [31:0] image_random = 32'h2;

  initial begin
    img_tvalid = 1'b0;
    img_tdata = '0;
    img_tlast = 1'b0;
    forever begin
      @(negedge clk);
      if (image_load != $sampled(load_id)) begin
        image_load = $sampled(load_id);
        image_sent = 0;
        image_offered = 1'b0;
      end else if (image_move) begin
        image_sent = image_sent + 1;
        image_offered = 1'b0;
      end
      image_random = xorshift(image_random);
      if (!$sampled(streams_run)) begin
        image_offered = 1'b0;
      end else if (!image_offered && image_sent < image_total && (image_random % 100) >= $sampled(image_gap)) begin
        img_tdata = image_mem[image_sent];
        img_tlast = image_random[20];
        image_offered = 1'b1;
      end
      img_tvalid = image_offered;
    end
  end

  // Pixel stream monitor

  int pixel_load = 0;
  bit pixel_ready = 1'b0;
  bit pixel_waiting = 1'b0;
  logic [65:0] pixel_held = '0;
  logic [31:0] pixel_random = 32'h3;
  int unsigned line_end_cycle = 0;
  int unsigned line_interval_max = 0;
  int unsigned line_first_at [LINES_MAX];
  int unsigned line_last_at [LINES_MAX];

  task automatic check_pixel(input logic [65:0] word);
    logic [64:0] expected;
    int line;
    int pair;
    if (pixel_received >= pixel_total)
      fail($sformatf("extra pixel word after %0d lines of case %s", pixel_lines, case_name));
    expected = pixel_mem[pixel_received];
    line = pixel_received / LINE_PAIRS;
    pair = pixel_received % LINE_PAIRS;
    if (case_next_lines == 0) begin
      if (word[63:0] !== expected[63:0])
        fail($sformatf("case %s line %0d pair %0d: pix_tdata %016h, expected %016h",
                       case_name, line, pair, word[63:0], expected[63:0]));
    end else begin
      // Hold each line wholly to one background, and never go back to the old one
      if (pair == 0) begin
        line_old_fits = switch_line < 0 && line < $sampled(switch_due);
        line_next_fits = 1'b1;
      end
      line_old_fits = line_old_fits && word[63:0] === expected[63:0];
      line_next_fits = line_next_fits && word[63:0] === pixel_next_mem[pixel_received][63:0];
      if (!line_old_fits && !line_next_fits)
        fail($sformatf("case %s line %0d pair %0d: pix_tdata %016h, expected %016h on the old background or %016h on the new one (first line on the new one %0d, due by %0d)",
                       case_name, line, pair, word[63:0], expected[63:0], pixel_next_mem[pixel_received][63:0],
                       switch_line, $sampled(switch_due)));
      if (pair == LINE_PAIRS - 1 && !line_old_fits && switch_line < 0) begin
        switch_line = line;
        $display("  line %0d of case %s is the first on the new background", line, case_name);
      end
    end
    if (word[64] !== expected[64])
      fail($sformatf("case %s line %0d pair %0d: pix_tuser %b, expected %b",
                     case_name, line, pair, word[64], expected[64]));
    if (word[65] !== (pair == LINE_PAIRS - 1))
      fail($sformatf("case %s line %0d pair %0d: pix_tlast %b", case_name, line, pair, word[65]));
  endtask

  initial begin
    pix_tready = 1'b0;
    forever begin
      @(negedge clk);
      if (pixel_load != $sampled(load_id)) begin
        pixel_load = $sampled(load_id);
        pixel_received = 0;
        pixel_lines = 0;
        pixel_waiting = 1'b0;
        line_end_cycle = 0;
        line_interval_max = 0;
        switch_line = -1;
        switch_due = 1 << 30;
      end else if (pixel_move) begin
        // Commit the word that moved on the last rising edge
        check_pixel(pixel_word);
        if (pixel_received % LINE_PAIRS == 0)
          line_first_at[pixel_lines] = clk_cycle;
        pixel_received = pixel_received + 1;
        if (pixel_word[65]) begin
          line_last_at[pixel_lines] = clk_cycle;
          if (pixel_lines > 0) begin
            $display("  line %0d of case %s out, %0d cycles after the line before",
                     pixel_lines, case_name, clk_cycle - line_end_cycle);
            if (clk_cycle - line_end_cycle > line_interval_max)
              line_interval_max = clk_cycle - line_end_cycle;
          end
          line_end_cycle = clk_cycle;
          pixel_lines = pixel_lines + 1;
        end
      end

      // Hold a refused word stable until it moves
      if (pixel_waiting && rst_at_edge && $sampled(rst_n) === 1'b1) begin
        if ($sampled(pix_tvalid) !== 1'b1)
          fail("pix_tvalid fell before its word moved");
        if ({$sampled(pix_tlast), $sampled(pix_tuser), $sampled(pix_tdata)} !== pixel_held)
          fail("pixel word changed before it moved");
      end

      if ($sampled(checks_armed) && $sampled(rst_n) === 1'b0 && $sampled(pix_tvalid) !== 1'b0)
        fail("pix_tvalid is not 0 during the core reset");
      if ($sampled(checks_armed) && $sampled(rst_n) === 1'b1) begin
        if ($isunknown($sampled(pix_tvalid)))
          fail("pix_tvalid is unknown after reset");
        if ($isunknown($sampled(edge_tready)))
          fail("edge_tready is unknown after reset");
        if ($isunknown($sampled(img_tready)))
          fail("img_tready is unknown after reset");
      end

      pixel_random = xorshift(pixel_random);
      pixel_ready = (pixel_random % 100) < $sampled(pix_ready);
      pix_tready = pixel_ready;
      pixel_held = {$sampled(pix_tlast), $sampled(pix_tuser), $sampled(pix_tdata)};
      pixel_waiting = $sampled(pix_tvalid) === 1'b1 && !pixel_ready;
    end
  end

  // Ports refuse transfers during the core reset

  always @(negedge clk) begin
    if ($sampled(checks_armed) && $sampled(rst_n) === 1'b0) begin
      if ($sampled(edge_tready) !== 1'b0)
        fail("edge_tready is not 0 during the core reset");
      if ($sampled(img_tready) !== 1'b0)
        fail("img_tready is not 0 during the core reset");
    end
  end

  // Ring frames leaving the node

  typedef struct {
    logic write;
    logic ack;
    logic error;
    logic [3:0] node;
    logic [7:0] addr;
    logic [31:0] data;
    int unsigned stamp;
    int lines;
    int edge_words;
  } frame_t;

  frame_t ring_received[$];
  int unsigned ring_frames_seen = 0;

  // Each frame also keeps the pixel lines out and the edge words taken when it
  // arrived, for checks that count from an answer.
  initial begin
    frame_t frame;
    forever begin
      @(negedge ring_clk);
      if ($sampled(checks_armed) && $sampled(ring_rst_n) === 1'b1 && $isunknown($sampled(ring_out_valid)))
        fail("ring_out_valid is unknown after reset");
      if ($sampled(ring_reset_check) && $sampled(ring_rst_n) === 1'b0 && $sampled(ring_out_valid) !== 1'b0)
        fail("ring_out_valid is not 0 during the ring reset");
      if ($sampled(ring_out_valid) === 1'b1) begin
        frame.write = $sampled(ring_out_write);
        frame.ack = $sampled(ring_out_ack);
        frame.error = $sampled(ring_out_error);
        frame.node = $sampled(ring_out_node);
        frame.addr = $sampled(ring_out_addr);
        frame.data = $sampled(ring_out_data);
        frame.stamp = ring_cycle;
        frame.lines = $sampled(pixel_lines);
        frame.edge_words = $sampled(edge_sent);
        ring_received.push_back(frame);
        ring_frames_seen = ring_frames_seen + 1;
      end
    end
  end

  // Ring master

  int core_transfers = 0;
  logic [31:0] current_bg = '0;

  function automatic string access_name(input logic write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit core_register(input logic [7:0] addr);
    return addr == ADDR_BG_COLOR || (addr >= ADDR_BAD_WORDS && addr <= ADDR_BANDS_DONE);
  endfunction

  // Present one frame from the next falling edge; stamp is the cycle of the edge that samples it
  task automatic ring_present(input logic write, input logic ack, input logic [3:0] node,
                              input logic [7:0] addr, input logic [31:0] data, output int unsigned stamp);
    wait_ring_fall();
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = ack;
    ring_in_error = 1'b0;
    ring_in_node = node;
    ring_in_addr = addr;
    ring_in_data = data;
    stamp = ring_cycle + 1;
  endtask

  task automatic ring_idle();
    wait_ring_fall();
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_send(input logic write, input logic ack, input logic [3:0] node,
                           input logic [7:0] addr, input logic [31:0] data, output int unsigned stamp);
    ring_present(write, ack, node, addr, data, stamp);
    ring_idle();
  endtask

  // Wait on the monitor's count rather than on the falling edge, because the
  // monitor takes a frame on that same edge
  task automatic ring_take(output frame_t frame, input string what);
    int unsigned deadline;
    int unsigned seen;
    deadline = ring_cycle + RING_TIMEOUT;
    while (ring_received.size() == 0) begin
      seen = ring_frames_seen;
      wait (ring_frames_seen != seen || ring_cycle > deadline);
      if (ring_received.size() == 0 && ring_cycle > deadline)
        fail($sformatf("no ring frame came back for %s", what));
    end
    frame = ring_received.pop_front();
  endtask

  // Look after the last falling edge's frame has been taken
  task automatic ring_quiet(input int cycles, input string what);
    repeat (cycles) wait_ring_fall();
    wait_ring_rise();
    if (ring_received.size() != 0)
      fail($sformatf("unexpected ring frame (node %0d addr %02h ack %b) %s",
                     ring_received[0].node, ring_received[0].addr, ring_received[0].ack, what));
  endtask

  // Keep one copy of the access loop in a server process, because each inlined
  // call of it would add to the build time of the compiled simulation.
  typedef enum {ACCESS, EXPECT_VALUE, EXPECT_ERROR} check_t;

  typedef struct {
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
    bit in_place;
    check_t check;
    logic [31:0] expected;
    string name;
  } request_t;

  request_t ring_requests[$];
  int ring_posted = 0;
  int ring_served = 0;
  logic [31:0] ring_value = '0;
  logic ring_error = 1'b0;
  int ring_lines = 0;
  int ring_edge_words = 0;

  initial begin
    request_t request;
    frame_t frame;
    int unsigned stamp;
    int resends;
    string what;
    bit done;
    forever begin
      wait (ring_requests.size() != 0);
      request = ring_requests.pop_front();
      what = $sformatf("%s of %02h", access_name(request.write), request.addr);
      resends = 0;
      done = 1'b0;
      while (!done) begin
        ring_send(request.write, 1'b0, NODE, request.addr, request.data, stamp);
        ring_take(frame, what);
        if (!frame.ack && frame.node == NODE && frame.addr == request.addr && frame.write == request.write) begin
          if (request.in_place || frame.stamp != stamp || frame.data !== request.data || frame.error)
            fail($sformatf("%s came back changed or late while unserved", what));
          resends = resends + 1;
          if (resends > 20)
            fail($sformatf("%s stays unserved", what));
          repeat (3) wait_ring_fall();
        end else begin
          if (!frame.ack || frame.node != NODE || frame.addr != request.addr || frame.write != request.write)
            fail($sformatf("unexpected frame (node %0d addr %02h ack %b write %b) while waiting for %s",
                           frame.node, frame.addr, frame.ack, frame.write, what));
          if (request.in_place && frame.stamp != stamp)
            fail($sformatf("%s answered %0d cycles after its slot", what, frame.stamp - stamp));
          if (!request.in_place && frame.stamp <= stamp)
            fail($sformatf("%s answered in its own slot", what));
          if (request.write && !frame.error && frame.data !== request.data)
            fail($sformatf("%s answered with data %08h", what, frame.data));
          done = 1'b1;
        end
      end

      case (request.check)
        EXPECT_VALUE: begin
          $display("  %s %08h", request.name, frame.data);
          if (frame.error)
            fail($sformatf("%s answered with error", what));
          if (frame.data !== request.expected)
            fail($sformatf("%s reads %08h, expected %08h", request.name, frame.data, request.expected));
        end
        EXPECT_ERROR: begin
          if (frame.error !== 1'b1)
            fail($sformatf("%s answered without error", what));
        end
        default: ;
      endcase
      if (core_register(request.addr) && !frame.error)
        core_transfers = core_transfers + 1;
      ring_value = frame.data;
      ring_error = frame.error;
      ring_lines = frame.lines;
      ring_edge_words = frame.edge_words;
      ring_served = ring_served + 1;
    end
  end

  task automatic ring_request(input logic write, input logic [7:0] addr, input logic [31:0] data,
                              input bit in_place, input check_t check, input logic [31:0] expected,
                              input string name);
    request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.in_place = in_place;
    request.check = check;
    request.expected = expected;
    request.name = name;
    ring_requests.push_back(request);
    ring_posted = ring_posted + 1;
    wait (ring_served == ring_posted);
  endtask

  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] expected, input string name);
    ring_request(1'b0, addr, '0, !core_register(addr), EXPECT_VALUE, expected, name);
  endtask

  task automatic ring_expect_error(input logic write, input logic [7:0] addr, input bit in_place);
    ring_request(write, addr, {24'h0BAD_00, addr}, in_place, EXPECT_ERROR, '0, "");
  endtask

  task automatic write_bg(input logic [31:0] color);
    ring_request(1'b1, ADDR_BG_COLOR, color, 1'b0, ACCESS, '0, "");
    if (ring_error)
      fail("write of BG_COLOR answered with error");
    current_bg = color;
    ring_expect(ADDR_BG_COLOR, color, "BG_COLOR");
  endtask

  task automatic check_id();
    logic [31:0] id;
    ring_request(1'b0, ADDR_ID, '0, 1'b1, ACCESS, '0, "");
    id = ring_value;
    $display("  ID %08h (FILL_LEVELS %0d)", id, id[15:0]);
    if (ring_error || id !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h for %0d fill levels", id, ID_VALUE, FILL_LEVELS));
  endtask

  task automatic check_counters();
    logic [7:0] addrs [7];
    logic [31:0] values [7];
    string names [7];
    addrs = '{ADDR_BAD_WORDS, ADDR_OUT_OF_ORDER, ADDR_LIST_DROPS, ADDR_LINES_DONE, ADDR_BANDS_DONE,
              ADDR_BG_COLOR, ADDR_RING_STATUS};
    values = '{expected_bad, expected_out_of_order, expected_drops, expected_lines, expected_bands,
               current_bg, 32'h0};
    names = '{"BAD_WORDS", "OUT_OF_ORDER", "LIST_DROPS", "LINES_DONE", "BANDS_DONE", "BG_COLOR", "RING_STATUS"};
    $display("counters after case %s", case_name);
    for (int i = 0; i < 7; i++)
      ring_expect(addrs[i], values[i], names[i]);
  endtask

  // Case steps, served by one process for the same reason
  typedef enum {CASE_LOAD, CASE_START, CASE_WAIT, CASE_FINISH} case_command_t;

  case_command_t case_command;
  string case_argument = "";
  int case_wanted_lines = 0;
  int case_posted = 0;
  int case_served = 0;

  initial begin
    string folder;
    int idle;
    int seen;
    int wanted;
    forever begin
      wait (case_posted != case_served);

      // Load the case files and hand the new totals to the drivers, on a rising
      // edge, where no driver reads them
      if (case_command == CASE_LOAD || case_command == CASE_START) begin
        streams_run = 1'b0;
        wait_clk_rise();
        folder = {CASE_ROOT, case_argument, "/"};
        $readmemh({folder, "edge.hex"}, edge_mem);
        $readmemh({folder, "image.hex"}, image_mem);
        $readmemh({folder, "pixel.hex"}, pixel_mem);
        $readmemh({folder, "info.hex"}, info_mem);
        case_name = case_argument;
        case_lines = info_mem[2];
        case_bad = info_mem[3];
        case_out_of_order = info_mem[4];
        case_drops = info_mem[5];
        case_bands = info_mem[7];
        case_bg = info_mem[8];
        case_next_lines = info_mem[10];
        case_bg_next = info_mem[11];
        case_hold_word = info_mem[12];
        case_hold_cycles = info_mem[13];
        case_late_word = info_mem[14];
        case_late_line = info_mem[15];
        case_early_first = info_mem[16];
        case_early_last = info_mem[17];
        case_early_line = info_mem[18];
        if (case_next_lines != 0 && case_next_lines != case_lines)
          fail($sformatf("case %s has %0d lines on the next background", case_name, case_next_lines));
        if (case_next_lines != 0)
          $readmemh({folder, "pixel_next.hex"}, pixel_next_mem);
        if (info_mem[0] == 0 || info_mem[0] > EDGE_WORDS_MAX || info_mem[1] > IMAGE_WORDS_MAX
            || case_lines * LINE_PAIRS > PIXEL_WORDS_MAX || info_mem[6] != case_lines
            || $isunknown(info_mem[18]) || case_hold_word >= int'(info_mem[0])
            || case_late_word >= int'(info_mem[0]) || case_early_last >= int'(info_mem[0])
            || case_early_first > case_early_last || case_late_line >= case_lines
            || case_early_line >= case_lines)
          fail($sformatf("case %s does not fit the testbench", case_name));
        edge_total = info_mem[0];
        image_total = info_mem[1];
        pixel_total = case_lines * LINE_PAIRS;
        load_id = load_id + 1;
        wait (edge_load == load_id && image_load == load_id && pixel_load == load_id);
        $display("case %s: %0d edge words, %0d image words, %0d lines, background %08h",
                 case_name, edge_total, image_total, case_lines, case_bg);
      end

      // Start the streams on the background that BG_COLOR holds
      if (case_command == CASE_START) begin
        if (case_bg !== current_bg)
          fail($sformatf("case %s renders on %08h but BG_COLOR holds %08h", case_name, case_bg, current_bg));
        streams_run = 1'b1;
      end

      // Wait for lines, failing when the pixel stream stops moving
      if (case_command == CASE_WAIT || case_command == CASE_FINISH) begin
        wanted = case_command == CASE_WAIT ? case_wanted_lines : case_lines;
        idle = 0;
        wait_clk_fall();
        seen = $sampled(pixel_received);
        while ($sampled(pixel_lines) < wanted) begin
          wait_clk_fall();
          if ($sampled(pixel_received) != seen) begin
            seen = $sampled(pixel_received);
            idle = 0;
          end else begin
            idle = idle + 1;
            if (idle > STALL_LIMIT)
              fail($sformatf("case %s stalls after %0d lines and %0d words (%0d of %0d edge words, %0d of %0d image words taken)",
                             case_name, pixel_lines, pixel_received % LINE_PAIRS,
                             edge_sent, edge_total, image_sent, image_total));
          end
        end
      end

      // Check that every input word was taken and no output word follows
      if (case_command == CASE_FINISH) begin
        repeat (200) wait_clk_fall();
        if ($sampled(edge_sent) != edge_total)
          fail($sformatf("case %s: %0d of %0d edge words taken", case_name, $sampled(edge_sent), edge_total));
        if ($sampled(image_sent) != image_total)
          fail($sformatf("case %s: %0d of %0d image words taken", case_name, $sampled(image_sent), image_total));
        if ($sampled(pixel_received) != pixel_total)
          fail($sformatf("case %s: %0d of %0d pixel words seen", case_name, $sampled(pixel_received), pixel_total));
        check_word_order();
        streams_run = 1'b0;
        expected_bad = expected_bad + case_bad;
        expected_out_of_order = expected_out_of_order + case_out_of_order;
        expected_drops = expected_drops + case_drops;
        expected_lines = expected_lines + case_lines;
        expected_bands = expected_bands + case_bands;
        $display("case %s: %0d lines exact", case_name, pixel_lines);
      end

      case_served = case_served + 1;
    end
  end

  // Lines completely out on pix_* by a given cycle
  function automatic int lines_out_by(input int unsigned cycle);
    int count = 0;
    for (int line = 0; line < case_lines; line++)
      if (line_last_at[line] <= cycle)
        count = count + 1;
    return count;
  endfunction

  // Check that the case's words were taken in the intended order against its lines
  task automatic check_word_order();
    int words[2];
    if (case_early_last >= 0) begin
      words = '{case_early_first, case_early_last};
      foreach (words[i]) begin
        $display("  edge word %0d taken at cycle %0d, with %0d lines out; line %0d left at cycle %0d",
                 words[i], edge_taken_at[words[i]], lines_out_by(edge_taken_at[words[i]]),
                 case_early_line, line_last_at[case_early_line]);
        if (edge_taken_at[words[i]] >= line_last_at[case_early_line])
          fail($sformatf("case %s: edge word %0d was taken at cycle %0d, not before line %0d had left (cycle %0d)",
                         case_name, words[i], edge_taken_at[words[i]], case_early_line,
                         line_last_at[case_early_line]));
      end
    end
    if (case_late_word >= 0) begin
      $display("  edge word %0d taken at cycle %0d, with %0d lines out; line %0d started leaving at cycle %0d",
               case_late_word, edge_taken_at[case_late_word], lines_out_by(edge_taken_at[case_late_word]),
               case_late_line, line_first_at[case_late_line]);
      if (edge_taken_at[case_late_word] <= line_first_at[case_late_line])
        fail($sformatf("case %s: edge word %0d was taken at cycle %0d, before line %0d started leaving (cycle %0d)",
                       case_name, case_late_word, edge_taken_at[case_late_word], case_late_line,
                       line_first_at[case_late_line]));
    end
  endtask

  task automatic case_step(input case_command_t command, input string name, input int lines);
    case_command = command;
    case_argument = name;
    case_wanted_lines = lines;
    case_posted = case_posted + 1;
    wait (case_served == case_posted);
  endtask

  task automatic load_case(input string name);
    case_step(CASE_LOAD, name, 0);
  endtask

  task automatic start_case(input string name);
    case_step(CASE_START, name, 0);
  endtask

  task automatic wait_lines(input int lines);
    case_step(CASE_WAIT, "", lines);
  endtask

  task automatic finish_case();
    case_step(CASE_FINISH, "", 0);
  endtask

  task automatic render_case(input string name);
    load_case(name);
    start_case(name);
    finish_case();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    if (case_bg !== current_bg)
      write_bg(case_bg);
    start_case(name);
    finish_case();
    check_counters();
  endtask

  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    repeat (4) wait_ring_fall();
    #1 ring_rst_n = 1'b1;
    repeat (4) wait_clk_fall();
    #1 rst_n = 1'b1;
    repeat (4) wait_ring_fall();
    checks_armed = 1'b1;
    ring_reset_check = 1'b1;
    current_bg = '0;
    core_transfers = 0;
    expected_bad = 0;
    expected_out_of_order = 0;
    expected_drops = 0;
    expected_lines = 0;
    expected_bands = 0;
    $display("power-on reset done");
  endtask

  // Check the cycle in which the input streams become ready after the core reset
  task automatic check_ready_rise();
    logic [2:0] edge_ready;
    logic [2:0] image_ready;
    for (int i = 0; i < 3; i++) begin
      wait_clk_fall();
      edge_ready[i] = $sampled(edge_tready);
      image_ready[i] = $sampled(img_tready);
    end
    if (edge_ready !== 3'b100)
      fail($sformatf("edge_tready after the first three edges out of reset is %b, expected 100 (third edge first)",
                     {edge_ready[0], edge_ready[1], edge_ready[2]}));
    if (image_ready[0] !== 1'b0 || image_ready[2] !== 1'b1)
      fail($sformatf("img_tready after the first three edges out of reset is %b",
                     {image_ready[0], image_ready[1], image_ready[2]}));
  endtask

  // Wait until the ring sees the core out of reset
  task automatic core_ready();
    int polls = 0;
    do begin
      polls = polls + 1;
      if (polls > 20)
        fail("RING_STATUS still shows the core in reset 20 reads after the release");
      ring_request(1'b0, ADDR_RING_STATUS, '0, 1'b1, ACCESS, '0, "");
    end while (ring_value[0] !== 1'b0);
    $display("  RING_STATUS %08h after %0d reads", ring_value, polls);
  endtask

  // Reset the core just after the node has taken a request, with a band in flight
  task automatic core_reset_pending(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                    input string next_case);
    frame_t frame;
    int unsigned stamp;
    $display("core reset after %0d lines of case %s, %0d core transfers, %s of %02h pending",
             pixel_lines, case_name, core_transfers, access_name(write), addr);
    // Assert the reset 2 ns after the sampling edge, before the request can cross to the core
    ring_present(write, 1'b0, NODE, addr, data, stamp);
    wait_ring_rise();
    #2 rst_n = 1'b0;
    streams_run = 1'b0;
    ring_idle();

    ring_take(frame, "the pending access");
    if (!frame.ack || frame.node != NODE || frame.addr != addr || frame.write != write)
      fail("unexpected frame while the core access was pending");
    if (frame.stamp <= stamp)
      fail("the access was answered in its own slot instead of being taken");
    if (frame.error !== 1'b1)
      fail("the access pending at the core reset was answered without error");

    ring_expect(ADDR_RING_STATUS, 32'h1, "RING_STATUS");
    ring_expect_error(1'b0, ADDR_LINES_DONE, 1'b1);
    ring_expect_error(1'b1, ADDR_BG_COLOR, 1'b1);

    // Offer the next case from the first cycle after the reset
    load_case(next_case);
    streams_run = 1'b1;
    repeat (6) wait_clk_fall();
    #1 rst_n = 1'b1;
    check_ready_rise();
    expected_bad = 0;
    expected_out_of_order = 0;
    expected_drops = 0;
    expected_lines = 0;
    expected_bands = 0;
    core_transfers = 0;
    current_bg = '0;
    $display("core reset released");
    core_ready();
    ring_expect(ADDR_BG_COLOR, 32'h0, "BG_COLOR");
    if (case_bg !== 32'h0)
      fail("the case after a core reset must render on the reset background");
  endtask

  // Reset the ring just after the node has taken a request, with a band in flight
  task automatic ring_reset_pending(input logic write, input logic [7:0] addr, input logic [31:0] data,
                                    input logic [31:0] bg_before, output logic [31:0] bg_after);
    frame_t frame;
    int unsigned stamp;
    int unsigned ignored;
    int unsigned first_stamp;
    $display("ring reset after %0d lines of case %s, %0d core transfers, %s of %02h pending",
             pixel_lines, case_name, core_transfers, access_name(write), addr);
    ring_send(write, 1'b0, NODE, addr, data, stamp);
    wait (ring_cycle == stamp + 1);
    #3 ring_rst_n = 1'b0;

    // Frames during the reset are lost
    ring_send(1'b0, 1'b0, NODE, ADDR_ID, '0, ignored);
    ring_send(1'b0, 1'b0, 4'd2, ADDR_ID, '0, ignored);
    wait_ring_fall();
    #1 ring_rst_n = 1'b1;

    // The frame sampled on the second edge is lost, the one on the third is served
    wait_ring_fall();
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_node = NODE;
    ring_in_addr = ADDR_RING_STATUS;
    ring_in_data = '0;
    wait_ring_fall();
    ring_in_addr = ADDR_BG_COLOR;
    first_stamp = ring_cycle + 1;
    wait_ring_fall();
    ring_in_valid = 1'b0;
    core_transfers = 0;

    ring_take(frame, "the first access after the ring reset");
    if (!frame.ack || frame.node != NODE || frame.addr != ADDR_BG_COLOR || frame.write)
      fail($sformatf("frame (node %0d addr %02h ack %b) came back after the ring reset instead of the first access",
                     frame.node, frame.addr, frame.ack));
    if (frame.error)
      fail("the first access after the ring reset was answered with error");
    if (frame.stamp <= first_stamp)
      fail("the first access after the ring reset was answered in its own slot");
    core_transfers = 1;
    bg_after = frame.data;
    $display("  BG_COLOR %08h after the ring reset", bg_after);
    if (bg_after !== bg_before && !(write && addr == ADDR_BG_COLOR && bg_after === data))
      fail($sformatf("BG_COLOR reads %08h after the ring reset", bg_after));
    ring_quiet(30, "after the ring reset");
  endtask

  // Pulse the core reset for two cycles just after the node has taken a write.
  // The ring must still see the reset and refuse the write, and the core must
  // not apply it once it is out of reset.
  task automatic short_core_reset();
    frame_t frame;
    int unsigned stamp;
    $display("core reset for two cycles, %0d core transfers, write of %02h pending", core_transfers, ADDR_BG_COLOR);
    ring_present(1'b1, 1'b0, NODE, ADDR_BG_COLOR, 32'h5A5A_5A5A, stamp);
    wait_ring_rise();
    #2 rst_n = 1'b0;
    fork
      begin
        repeat (2) wait_clk_fall();
        #1 rst_n = 1'b1;
        check_ready_rise();
      end
      ring_idle();
    join

    ring_take(frame, "the write pending at the short core reset");
    if (!frame.ack || frame.node != NODE || frame.addr != ADDR_BG_COLOR || !frame.write)
      fail("unexpected frame while the write was pending at the short core reset");
    if (frame.error !== 1'b1)
      fail("the write pending at a two-cycle core reset was answered without error");
    expected_bad = 0;
    expected_out_of_order = 0;
    expected_drops = 0;
    expected_lines = 0;
    expected_bands = 0;
    core_transfers = 0;
    current_bg = '0;
    core_ready();
    check_counters();
  endtask

  // Reset both domains at once, with a band in flight and a BG_COLOR write taken.
  // In test mode the pins reach the logic directly, so each domain leaves reset
  // as its pin rises instead of two edges later.
  task automatic both_resets(input bit test, input string next_case);
    frame_t frame;
    int unsigned stamp;
    int unsigned first_stamp;
    $display("both resets after %0d lines of case %s, test_mode %0d, %0d core transfers, write of %02h pending",
             pixel_lines, case_name, test, core_transfers, ADDR_BG_COLOR);
    test_mode = test;
    ring_present(1'b1, 1'b0, NODE, ADDR_BG_COLOR, 32'hB0B0_0001, stamp);
    wait_ring_rise();
    #2 rst_n = 1'b0;
    ring_rst_n = 1'b0;
    streams_run = 1'b0;
    ring_idle();

    // Open the clock gates through their test enable while both domains are held
    repeat (2) wait_clk_fall();
    scan_en = 1'b1;
    scan_in = '1;
    repeat (4) wait_clk_fall();
    scan_en = 1'b0;
    scan_in = '0;

    // Offer the next case from the first cycle after the reset
    load_case(next_case);
    streams_run = 1'b1;
    fork
      begin
        if (test) begin
          // Release just after a rising edge. In test mode img_tready follows
          // the pin at once, and edge_tready must rise on the next edge.
          wait_clk_rise();
          #1 rst_n = 1'b1;
          wait_clk_fall();
          if ($sampled(edge_tready) !== 1'b0)
            fail("in test mode edge_tready rose before the first edge out of reset");
          wait_clk_fall();
          if ($sampled(edge_tready) !== 1'b1 || $sampled(img_tready) !== 1'b1)
            fail($sformatf("in test mode edge_tready %b and img_tready %b after the first edge out of reset",
                           $sampled(edge_tready), $sampled(img_tready)));
        end else begin
          wait_clk_fall();
          #1 rst_n = 1'b1;
          check_ready_rise();
        end
      end
      begin
        // Present frames from the edge on which the pin rises; only the first
        // one after the ring logic leaves reset may be answered.
        wait_ring_fall();
        #1 ring_rst_n = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_ack = 1'b0;
        ring_in_node = NODE;
        ring_in_data = '0;
        ring_in_addr = test ? ADDR_ID : ADDR_RING_STATUS;
        if (!test) begin
          repeat (2) wait_ring_fall();
          ring_in_addr = ADDR_ID;
        end
        first_stamp = ring_cycle + 1;
        wait_ring_fall();
        ring_in_valid = 1'b0;
      end
    join

    ring_take(frame, "the first access after both resets");
    if (!frame.ack || frame.error || frame.node != NODE || frame.addr != ADDR_ID || frame.write
        || frame.data !== ID_VALUE || frame.stamp != first_stamp)
      fail($sformatf("frame (addr %02h ack %b error %b data %08h, %0d cycles after its slot) after both resets",
                     frame.addr, frame.ack, frame.error, frame.data, frame.stamp - first_stamp));
    ring_quiet(30, "after both resets");
    test_mode = 1'b0;

    expected_bad = 0;
    expected_out_of_order = 0;
    expected_drops = 0;
    expected_lines = 0;
    expected_bands = 0;
    core_transfers = 0;
    current_bg = '0;
    $display("both resets released");
    core_ready();
    ring_expect(ADDR_BG_COLOR, 32'h0, "BG_COLOR");
    if (case_bg !== 32'h0)
      fail("the case after both resets must render on the reset background");
  endtask

  // Read BG_COLOR once more where needed to reach the wanted parity of core transfers
  task automatic transfer_parity(input int parity);
    if (core_transfers % 2 != parity)
      ring_expect(ADDR_BG_COLOR, current_bg, "BG_COLOR");
    $display("%0d core transfers since the last reset", core_transfers);
  endtask

  // Runs

  task automatic test_streams(input string names[$]);
    power_on();
    check_id();
    foreach (names[i]) run_case(names[i]);
  endtask

  // The narrow-span lines and the lines after a full span queue follow in
  // cases of their own, so that the stalls run can take the workload's first
  // case alone
  task automatic test_workload();
    int unsigned longest;
    power_on();
    check_id();
    load_case("workload");
    write_bg(case_bg);
    start_case("workload");
    finish_case();
    longest = line_interval_max;
    check_counters();
    load_case("workload_narrow");
    start_case("workload_narrow");
    finish_case();
    if (line_interval_max > longest)
      longest = line_interval_max;
    check_counters();
    load_case("workload_next");
    start_case("workload_next");
    finish_case();
    if (line_interval_max > longest)
      longest = line_interval_max;
    $display("FIGURE line_cycles %0d", longest);
    check_counters();
  endtask

  // A band of 128 lines and the band after it, every line within 640 cycles
  task automatic test_full_band();
    power_on();
    check_id();
    load_case("full_band");
    write_bg(case_bg);
    start_case("full_band");
    finish_case();
    $display("  longest line of case full_band: %0d cycles after the line before", line_interval_max);
    if (line_interval_max > LINE_CYCLES_MAX)
      fail($sformatf("case full_band: a line took %0d cycles, more than %0d", line_interval_max, LINE_CYCLES_MAX));
    check_counters();
  endtask

  // Start-up cases: bands on an idle renderer whose first lines start 256
  // records each, and bands whose first line follows the last line of the band
  // before while its records still enter the new-edge buffer. Line 0 of a case
  // reaches an idle renderer and is counted from its first record to its
  // first pixel word, because the line writer sends a line only once it is
  // complete. Every later line, across band boundaries too, is counted between
  // last words and held to 640 cycles. Lines over their bound are all listed
  // before the run fails. Under gaps or back-pressure four of the cases run
  // and no line is held.
  task automatic test_startup();
    string names[$];
    int unsigned worst = 0;
    int unsigned worst_first = 0;
    int unsigned cycles;
    int first_record;
    int band_last;
    int seventh;
    int over = 0;
    bit held;
    string note;
    held = edge_gap == 0 && image_gap == 0 && pix_ready == 100;
    note = "";
    if (!held)
      note = ", not held";
    if (held)
      names = '{"startup_narrow", "startup_converge", "startup_right_left", "startup_spread",
                "startup_chain_left", "startup_chain_right", "startup_chain_spread",
                "startup_boundary_left", "startup_boundary_right", "startup_follow_left",
                "startup_follow_right", "startup_withheld_left", "startup_withheld_right"};
    else
      names = '{"startup_chain_spread", "startup_chain_right", "startup_boundary_left", "startup_withheld_left"};
    power_on();
    check_id();
    if (held)
      $display("line 0 of each case held to %0d cycles, every later line to %0d", first_line_bound, LINE_CYCLES_MAX);
    else
      $display("lines not held to their bounds: edge gaps %0d%%, image gaps %0d%%, pix_tready %0d%%",
               edge_gap, image_gap, pix_ready);
    foreach (names[i]) begin
      load_case(names[i]);
      if (case_bg !== current_bg)
        write_bg(case_bg);

      // Find the case's first record
      first_record = -1;
      for (int word = edge_total - 1; word >= 0; word--)
        if (!edge_mem[word][64])
          first_record = word;
      if (first_record < 0)
        fail($sformatf("case %s has no edge record", case_name));
      start_case(names[i]);
      finish_case();

      // Show when each later band's words entered against the lines out
      for (int word = 1; word < edge_total; word++) begin
        if (!edge_mem[word][64] || edge_mem[word][63:60] != 4'd1)
          continue;
        band_last = word;
        while (!edge_mem[band_last][65] && band_last + 1 < edge_total)
          band_last = band_last + 1;
        seventh = word + 7 < band_last ? word + 7 : band_last;
        $display("  case %s: BAND word %0d taken at cycle %0d, word %0d at %0d, the band's last word at %0d, with %0d, %0d and %0d lines out",
                 case_name, word, edge_taken_at[word], seventh, edge_taken_at[seventh], edge_taken_at[band_last],
                 lines_out_by(edge_taken_at[word]), lines_out_by(edge_taken_at[seventh]),
                 lines_out_by(edge_taken_at[band_last]));
      end

      // Hold line 0 to the first line's bound and every later line to 640 cycles
      for (int line = 0; line < case_lines; line++) begin
        if (line == 0)
          cycles = line_first_at[0] - edge_taken_at[first_record];
        else
          cycles = line_last_at[line] - line_last_at[line - 1];
        if (line == 0)
          $display("  case %s line 0 takes %0d cycles from its first record (cycle %0d) to its first word%s",
                   case_name, cycles, edge_taken_at[first_record], note);
        else
          $display("  case %s line %0d takes %0d cycles after the line before, to its last word at cycle %0d%s",
                   case_name, line, cycles, line_last_at[line], note);
        if (!held)
          continue;
        if (line == 0 && cycles > worst_first)
          worst_first = cycles;
        if (line > 0 && cycles > worst)
          worst = cycles;
        if (line == 0 && cycles > first_line_bound) begin
          $display("BENCH FAIL case %s: line 0 took %0d cycles, more than the first line's %0d",
                   case_name, cycles, first_line_bound);
          over = over + 1;
        end
        if (line > 0 && cycles > LINE_CYCLES_MAX) begin
          $display("BENCH FAIL case %s: line %0d took %0d cycles after the line before, more than %0d",
                   case_name, line, cycles, LINE_CYCLES_MAX);
          over = over + 1;
        end
      end
      check_counters();
    end
    if (!held) begin
      $display("start-up lines under stalls: every pixel checked, no line held to a bound");
      return;
    end
    $display("FIGURE startup_first_line_cycles %0d", worst_first);
    $display("FIGURE startup_line_cycles %0d", worst);
    if (over > 0)
      fail($sformatf("%0d start-up lines over their bounds", over));
  endtask

  task automatic test_registers();
    frame_t frame;
    int unsigned stamp;
    int unsigned stamp_second;
    int unsigned stamp_status;
    power_on();
    check_id();
    ring_expect(ADDR_RING_STATUS, 32'h0, "RING_STATUS");
    $display("ring-domain and unlisted addresses");
    ring_expect_error(1'b1, ADDR_ID, 1'b1);
    ring_expect_error(1'b1, ADDR_RING_STATUS, 1'b1);
    check_id();
    ring_expect_error(1'b0, 8'h02, 1'b1);
    ring_expect_error(1'b0, 8'h0F, 1'b1);
    ring_expect_error(1'b0, 8'h11, 1'b1);
    ring_expect_error(1'b1, 8'h25, 1'b1);
    ring_expect_error(1'b0, 8'hFF, 1'b1);

    $display("frames for other nodes and answers pass unchanged");
    ring_send(1'b1, 1'b0, 4'd2, ADDR_BG_COLOR, 32'h1234_5678, stamp);
    ring_take(frame, "a frame for node 2");
    if (frame.stamp != stamp || frame.node != 4'd2 || frame.ack || !frame.write
        || frame.addr != ADDR_BG_COLOR || frame.data !== 32'h1234_5678 || frame.error)
      fail("a frame for node 2 did not pass unchanged one cycle later");
    ring_send(1'b0, 1'b1, NODE, ADDR_LINES_DONE, 32'hCAFE_0001, stamp);
    ring_take(frame, "an answer frame");
    if (frame.stamp != stamp || frame.node != NODE || !frame.ack || frame.write
        || frame.addr != ADDR_LINES_DONE || frame.data !== 32'hCAFE_0001 || frame.error)
      fail("a frame with ack 1 did not pass unchanged one cycle later");

    $display("core registers from reset");
    ring_expect(ADDR_BG_COLOR, 32'h0, "BG_COLOR");
    check_counters();

    $display("read-only core registers refuse writes");
    ring_expect_error(1'b1, ADDR_BAD_WORDS, 1'b0);
    ring_expect_error(1'b1, ADDR_LINES_DONE, 1'b0);
    ring_expect(ADDR_BAD_WORDS, 32'h0, "BAD_WORDS");
    ring_expect(ADDR_LINES_DONE, 32'h0, "LINES_DONE");

    $display("a second core request while one is pending comes back unserved");
    ring_send(1'b1, 1'b0, NODE, ADDR_BG_COLOR, 32'h0000_5EED, stamp);
    ring_send(1'b0, 1'b0, NODE, ADDR_BANDS_DONE, '0, stamp_second);
    ring_send(1'b0, 1'b0, NODE, ADDR_RING_STATUS, '0, stamp_status);
    ring_take(frame, "the second core request");
    if (frame.ack || frame.addr != ADDR_BANDS_DONE || frame.stamp != stamp_second)
      fail("the second core request did not come back unserved in its own slot");
    ring_take(frame, "RING_STATUS");
    if (!frame.ack || frame.addr != ADDR_RING_STATUS || frame.stamp != stamp_status || frame.data[1] !== 1'b1)
      fail("RING_STATUS does not show the pending core access");
    ring_take(frame, "the first core request");
    if (!frame.ack || frame.error || frame.addr != ADDR_BG_COLOR || frame.data !== 32'h0000_5EED)
      fail("the first core request was not answered");
    current_bg = 32'h0000_5EED;
    ring_expect(ADDR_BANDS_DONE, 32'h0, "BANDS_DONE");
    ring_expect(ADDR_BG_COLOR, 32'h0000_5EED, "BG_COLOR");

    $display("an answer waits for the first empty slot");
    ring_present(1'b0, 1'b0, NODE, ADDR_BG_COLOR, '0, stamp);
    for (int i = 0; i < 40; i++)
      ring_present(1'b0, 1'b0, 4'd2, 8'(i), 32'hF000_0000 + i, stamp_second);
    ring_idle();
    for (int i = 0; i < 40; i++) begin
      ring_take(frame, "a frame for node 2 in a full ring");
      if (frame.stamp != stamp + 1 + i || frame.node != 4'd2 || frame.ack || frame.addr != 8'(i)
          || frame.data !== 32'hF000_0000 + i)
        fail($sformatf("frame %0d of a full ring did not pass unchanged in its own slot", i));
    end
    ring_take(frame, "the answer after a full ring");
    if (!frame.ack || frame.error || frame.node != NODE || frame.addr != ADDR_BG_COLOR
        || frame.data !== 32'h0000_5EED || frame.stamp != stamp_second + 1)
      fail($sformatf("the answer after a full ring came %0d cycles after the first empty slot",
                     frame.stamp - stamp_second - 1));
    core_transfers = core_transfers + 1;

    $display("a BG_COLOR write while a band renders");
    load_case("registers_switch");
    write_bg(case_bg);
    start_case("registers_switch");
    wait_lines(2);
    ring_request(1'b1, ADDR_BG_COLOR, case_bg_next, 1'b0, ACCESS, '0, "");
    if (ring_error)
      fail("write of BG_COLOR in mid-band answered with error");
    // The compositor may already have started the line after the two that the
    // line buffers hold, so the third line after the one leaving must change.
    switch_due = ring_lines + 3;
    current_bg = case_bg_next;
    $display("  BG_COLOR write answered during line %0d, the new background due by line %0d", ring_lines, switch_due);
    finish_case();
    if (switch_line < 0)
      fail("no line of the case rendered on the new background");
    check_counters();

    $display("background lines follow BG_COLOR");
    run_case("registers_v");
    run_case("registers_w");
  endtask

  task automatic test_core_reset();
    power_on();
    check_id();
    load_case("core_reset_a");
    write_bg(case_bg);
    transfer_parity(1);
    start_case("core_reset_a");
    wait_lines(2);
    core_reset_pending(1'b1, ADDR_BG_COLOR, 32'hDEAD_0001, "core_reset_after");
    finish_case();
    check_counters();
    write_bg(32'h0000_0BAD);
    short_core_reset();

    load_case("core_reset_b");
    write_bg(case_bg);
    transfer_parity(0);
    start_case("core_reset_b");
    wait_lines(3);
    core_reset_pending(1'b0, ADDR_LINES_DONE, '0, "core_reset_after");
    finish_case();
    check_counters();
    check_id();

    load_case("core_reset_a");
    write_bg(case_bg);
    start_case("core_reset_a");
    wait_lines(2);
    both_resets(1'b0, "core_reset_after");
    finish_case();
    check_counters();

    load_case("core_reset_b");
    write_bg(case_bg);
    start_case("core_reset_b");
    wait_lines(1);
    both_resets(1'b1, "core_reset_after");
    finish_case();
    check_counters();
    check_id();
  endtask

  task automatic test_ring_reset();
    logic [31:0] bg;
    power_on();
    check_id();
    load_case("ring_reset_after_a");
    write_bg(case_bg);
    transfer_parity(1);
    start_case("ring_reset_cover");
    wait_lines(2);
    ring_reset_pending(1'b1, ADDR_BG_COLOR, 32'h000E000E, current_bg, bg);
    finish_case();
    current_bg = bg;
    check_counters();
    if (bg === 32'h000A000A)
      start_case("ring_reset_after_a");
    else
      start_case("ring_reset_after_n");
    finish_case();
    check_counters();
    check_id();

    load_case("ring_reset_mid");
    write_bg(case_bg);
    transfer_parity(0);
    start_case("ring_reset_mid");
    wait_lines(2);
    ring_reset_pending(1'b0, ADDR_LINES_DONE, '0, current_bg, bg);
    finish_case();
    check_counters();
    check_id();
  endtask

  // Rules and every level. Above 128 levels, two cases follow in which each
  // level is opaque over transparent levels below it, with every line held
  // to 640 cycles, because a level that fails to cut the levels below it only
  // adds layers and cycles.
  task automatic test_rules();
    string names[2];
    test_streams('{"rules", "levels"});
    if (FILL_LEVELS <= 128)
      return;
    names = '{"level_cuts_even", "level_cuts_odd"};
    foreach (names[i]) begin
      load_case(names[i]);
      if (case_bg !== current_bg)
        write_bg(case_bg);
      start_case(names[i]);
      finish_case();
      $display("  longest line of case %s: %0d cycles after the line before", names[i], line_interval_max);
      if (line_interval_max > LINE_CYCLES_MAX)
        fail($sformatf("case %s: a line took %0d cycles, more than %0d", names[i], line_interval_max, LINE_CYCLES_MAX));
      check_counters();
    end
  endtask

  // Records that pass the new-edge buffer: the band's last record held on its
  // last line, one-line bands, a band whose line 0 is partly buffered and
  // partly passed, a refill after the buffer drains, a full buffer, every
  // record check, three bands queued, and the compositor's pace after lines
  // that end in background spans. Then a core reset and a BG_COLOR write
  // while records pass, and two of the cases again under stalls.
  task automatic test_record_pass();
    string names[$];
    int gaps[3];
    power_on();
    check_id();
    names = '{"pass_last_line", "pass_one_line", "pass_buffered", "pass_refill", "pass_three", "pass_faults"};
    foreach (names[i]) run_case(names[i]);

    // Hold every line of the slip case to the bound
    load_case("pass_slip");
    write_bg(case_bg);
    start_case("pass_slip");
    finish_case();
    $display("  longest line of case pass_slip: %0d cycles after the line before", line_interval_max);
    if (line_interval_max > LINE_CYCLES_MAX)
      fail($sformatf("case pass_slip: a line took %0d cycles, more than %0d", line_interval_max, LINE_CYCLES_MAX));
    check_counters();

    // Reset the core while line 0's records pass
    load_case("pass_reset");
    write_bg(case_bg);
    start_case("pass_reset");
    wait (edge_sent >= 150);
    core_reset_pending(1'b1, ADDR_BG_COLOR, 32'hDEAD_0002, "pass_full");
    finish_case();
    check_counters();

    // Change the background while line 0's records pass
    load_case("pass_background");
    write_bg(case_bg);
    start_case("pass_background");
    wait (edge_sent >= 40);
    ring_request(1'b1, ADDR_BG_COLOR, case_bg_next, 1'b0, ACCESS, '0, "");
    if (ring_error)
      fail("write of BG_COLOR while records pass answered with error");
    switch_due = ring_lines + 3;
    current_bg = case_bg_next;
    $display("  BG_COLOR write answered at edge word %0d during line %0d, the new background due by line %0d",
             ring_edge_words, ring_lines, switch_due);
    finish_case();
    if (switch_line < 0)
      fail("no line of case pass_background rendered on the new background");
    check_counters();

    // Repeat with gaps on both input streams and pix_tready at 60%
    gaps = '{edge_gap, image_gap, pix_ready};
    edge_gap = 30;
    image_gap = 30;
    pix_ready = 60;
    $display("record pass cases again with edge gaps %0d%%, image gaps %0d%%, pix_tready %0d%%", edge_gap, image_gap, pix_ready);
    names = '{"pass_buffered", "pass_faults"};
    foreach (names[i]) run_case(names[i]);
    edge_gap = gaps[0];
    image_gap = gaps[1];
    pix_ready = gaps[2];
  endtask

  // Check the answer to a BG_COLOR write that a reset may have cut short. A
  // core reset pulse can fall on the rising edge of clk on which the core
  // acknowledges the write, which hardware resolves either way, and the
  // interface allows either answer: error, or the written data.
  task automatic check_cut_answer(input frame_t frame, input int unsigned stamp, input logic [31:0] value,
                                  input string what);
    if (!frame.ack || frame.node != NODE || frame.addr != ADDR_BG_COLOR || !frame.write)
      fail($sformatf("frame (node %0d addr %02h ack %b write %b) came back for %s",
                     frame.node, frame.addr, frame.ack, frame.write, what));
    if (frame.stamp <= stamp)
      fail($sformatf("%s was answered in its own slot", what));
    if (!frame.error && frame.data !== value)
      fail($sformatf("%s answered without error but with data %08h", what, frame.data));
  endtask

  // Read BG_COLOR once the core takes accesses again after a core reset
  task automatic read_bg_after_core_reset(output logic [31:0] value, input string what);
    frame_t frame;
    int unsigned stamp;
    int tries = 0;
    forever begin
      ring_send(1'b0, 1'b0, NODE, ADDR_BG_COLOR, '0, stamp);
      ring_take(frame, what);
      if (!frame.ack || frame.node != NODE || frame.addr != ADDR_BG_COLOR || frame.write)
        fail($sformatf("frame (node %0d addr %02h ack %b write %b) came back for %s",
                       frame.node, frame.addr, frame.ack, frame.write, what));
      if (!frame.error)
        break;
      tries = tries + 1;
      if (tries > 30)
        fail($sformatf("core accesses are still refused 30 reads after %s", what));
    end
    value = frame.data;
  endtask

  // Sweep a 20 ns core reset pulse, between two ring_clk rising edges, over
  // every nanosecond of a BG_COLOR write's handshake, up to the ring cycle
  // after its answer leaves
  task automatic core_pulse_sweep();
    frame_t frame;
    int unsigned stamp;
    int unsigned span;
    int pulses = 0;
    int errors = 0;
    logic [31:0] value;
    logic [31:0] read;
    string what;

    // Measure one write without a reset
    ring_present(1'b1, 1'b0, NODE, ADDR_BG_COLOR, 32'hC0DE_0000, stamp);
    ring_idle();
    ring_take(frame, "the reference write");
    check_cut_answer(frame, stamp, 32'hC0DE_0000, "the reference write");
    if (frame.error)
      fail("the reference write was answered with error");
    span = frame.stamp - stamp;
    $display("core reset pulses: a BG_COLOR write takes %0d ring cycles from its slot to its answer", span);

    for (int offset = 1; offset < 40 * span + 20; offset++) begin
      if (offset % 40 == 0 || offset % 40 >= 20)
        continue;
      value = 32'hC0DE_0000 | offset;
      what = $sformatf("the write of %08h with a core reset pulse %0d ns after its slot", value, offset);
      ring_present(1'b1, 1'b0, NODE, ADDR_BG_COLOR, value, stamp);
      wait_ring_rise();
      fork
        begin
          #(offset);
          rst_n = 1'b0;
          #20;
          rst_n = 1'b1;
        end
        ring_idle();
      join
      ring_take(frame, what);
      check_cut_answer(frame, stamp, value, what);
      if (frame.error)
        errors = errors + 1;
      read_bg_after_core_reset(read, what);
      if (read !== 32'h0)
        fail($sformatf("BG_COLOR reads %08h after %s, expected 0", read, what));
      pulses = pulses + 1;
    end
    $display("  %0d pulses by %0t, %0d writes answered with error and %0d without; BG_COLOR read 0 after each",
             pulses, $time, errors, pulses - errors);
    core_transfers = 0;
    current_bg = '0;
    expected_bad = 0;
    expected_out_of_order = 0;
    expected_drops = 0;
    expected_lines = 0;
    expected_bands = 0;
    run_case("sweep_zero");
  endtask

  // Write the complement of BG_COLOR with ring_rst_n falling offset ns after
  // the write's slot, then read BG_COLOR back
  task automatic ring_reset_write(input int offset, output bit applied);
    frame_t frame;
    int unsigned stamp;
    int unsigned read_stamp;
    bit answered;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string what;

    old_value = current_bg;
    new_value = ~current_bg;
    what = $sformatf("the write of %08h over %08h with ring_rst_n falling %0d ns after its slot",
                     new_value, old_value, offset);
    ring_present(1'b1, 1'b0, NODE, ADDR_BG_COLOR, new_value, stamp);
    wait_ring_rise();
    fork
      begin
        #(offset);
        ring_rst_n = 1'b0;
      end
      ring_idle();
    join
    wait_ring_fall();
    #1 ring_rst_n = 1'b1;

    // Take the answer if it left before the reset
    answered = 1'b0;
    while (ring_received.size() != 0) begin
      frame = ring_received.pop_front();
      if (answered || frame.error)
        fail($sformatf("unexpected frame (addr %02h ack %b error %b) around %s",
                       frame.addr, frame.ack, frame.error, what));
      check_cut_answer(frame, stamp, new_value, what);
      answered = 1'b1;
    end

    // Read from the first cycle in which the ring node takes frames again
    wait_ring_fall();
    ring_send(1'b0, 1'b0, NODE, ADDR_BG_COLOR, '0, read_stamp);
    ring_take(frame, $sformatf("the read of BG_COLOR after %s", what));
    if (!frame.ack || frame.error || frame.node != NODE || frame.addr != ADDR_BG_COLOR || frame.write)
      fail($sformatf("the read of BG_COLOR after %s came back with ack %b error %b addr %02h",
                     what, frame.ack, frame.error, frame.addr));
    if (frame.data !== old_value && frame.data !== new_value)
      fail($sformatf("BG_COLOR reads %08h after %s", frame.data, what));
    if (answered && frame.data !== new_value)
      fail($sformatf("BG_COLOR reads %08h after %s, whose answer had come", frame.data, what));
    applied = frame.data === new_value;
    current_bg = frame.data;
  endtask

  function automatic string outcome(input bit applied);
    if (applied)
      return "applied";
    return "lost";
  endfunction

  // Render a band on the background that BG_COLOR reads
  task automatic render_background();
    if (current_bg === 32'h5A5A_5A5A)
      render_case("sweep_5a");
    else
      render_case("sweep_a5");
  endtask

  // Sweep the fall of ring_rst_n over every nanosecond of a BG_COLOR write's
  // handshake, up to the ring cycle after its answer leaves, writing the
  // complement of the value held each time. Then sweep again from 1 ns before
  // the first offset where the outcome turned to 1 ns after the last, and
  // render a band after every reset there, because that is where the core
  // loads the register.
  task automatic ring_reset_sweep();
    frame_t frame;
    int unsigned stamp;
    int unsigned span;
    int resets = 0;
    int applied = 0;
    int bands = 0;
    bit was_applied;
    bit last_applied;
    int turns[$];

    write_bg(32'h5A5A_5A5A);
    ring_present(1'b1, 1'b0, NODE, ADDR_BG_COLOR, 32'hA5A5_A5A5, stamp);
    ring_idle();
    ring_take(frame, "the reference write");
    check_cut_answer(frame, stamp, 32'hA5A5_A5A5, "the reference write");
    if (frame.error)
      fail("the reference write was answered with error");
    span = frame.stamp - stamp;
    current_bg = 32'hA5A5_A5A5;
    $display("ring resets from %0t: a BG_COLOR write takes %0d ring cycles from its slot to its answer", $time, span);

    // Offsets on a rising edge of ring_clk let the reset meet the node's
    // registers in one time step, which hardware resolves either way. The
    // interface allows the write to be applied once or not at all there, as at
    // every offset, and ring_reset_write accepts both.
    for (int offset = 1; offset < 40 * (span + 1); offset++) begin
      ring_reset_write(offset, was_applied);
      if (offset > 1 && was_applied != last_applied) begin
        $display("  ring_rst_n %0d ns after the slot: the write is %s, %s at %0d ns",
                 offset, outcome(was_applied), outcome(last_applied), offset - 1);
        turns.push_back(offset);
      end
      last_applied = was_applied;
      applied = applied + was_applied;
      resets = resets + 1;
    end
    $display("  %0d ring resets by %0t, the write applied after %0d of them", resets, $time, applied);
    render_background();
    bands = bands + 1;

    if (turns.size() != 0) begin
      for (int offset = turns[0] - 1; offset <= turns[$] + 1; offset++) begin
        if (offset < 1 || offset >= 40 * (span + 1))
          continue;
        ring_reset_write(offset, was_applied);
        $display("  ring_rst_n %0d ns after the slot: the write is %s", offset, outcome(was_applied));
        render_background();
        bands = bands + 1;
      end
    end
    $display("  %0d background bands rendered after ring resets by %0t", bands, $time);
    check_counters();
  endtask

  // Check that the commands after a BAND word are FILL words, one for each level
  task automatic check_fill_levels(input int first);
    bit written [512];
    int level;
    int count = 0;
    for (int w = first + 1; w < edge_total && edge_mem[w][64]; w++) begin
      level = int'(edge_mem[w][56:48]);
      if (edge_mem[w][63:60] != 4'd2 || level >= FILL_LEVELS || written[level])
        fail($sformatf("case %s: word %0d is not a FILL word of a new level below %0d", case_name, w, FILL_LEVELS));
      written[level] = 1'b1;
      count = count + 1;
    end
    if (count != FILL_LEVELS)
      fail($sformatf("case %s writes %0d of the %0d levels", case_name, count, FILL_LEVELS));
    $display("  case %s: band at word %0d writes a FILL word for each of the %0d levels", case_name, first, FILL_LEVELS);
  endtask

  // Fill change. Band B carries FILL words and follows band A, so they wait
  // in the intake until A has left the compositor, and B's line 0 is held to
  // n + R + 535 cycles from then to its first pixel word (n FILL and IMAGE
  // words, R records starting on line 0). The count starts 4 cycles before
  // A's last line starts leaving, because the line writer sends a line once
  // it is complete and, with pix_tready at 1 and nothing ahead of it, its
  // first word leaves 4 cycles after the last pair is written. A line that
  // waits behind the one before leaves instead one cycle after that line's
  // last word, and the start would then be late and could hide a miss. The
  // run therefore fails unless A's last line is the case's first line or
  // leaves at least two cycles after the line before it.
  task automatic test_fill_change();
    string names[2];
    string figures[2];
    string misses;
    int base;
    int lines;
    int band;
    int band_word[$];
    int band_first_line[$];
    int band_commands[$];
    int band_records[$];
    int line;
    int previous;
    int bound;
    int unsigned left_at;
    int unsigned cycles;
    names = '{"fill_change_one", "fill_change_table"};
    figures = '{"fill_change_one_cycles", "fill_change_table_cycles"};
    if (!$value$plusargs("fill_change_base=%d", base))
      base = 535;
    if (edge_gap != 0 || image_gap != 0 || pix_ready != 100)
      fail($sformatf("fill_change counts exactly only with full streams and pix_tready at 1, not %0d%%, %0d%% and %0d%%",
                     edge_gap, image_gap, pix_ready));
    misses = "";
    power_on();
    check_id();
    $display("line 0 of a band with FILL words held to n + R + %0d cycles after the band before left the compositor", base);
    foreach (names[i]) begin
      load_case(names[i]);
      if (case_bg !== current_bg)
        write_bg(case_bg);

      // Count each band's lines, FILL and IMAGE words, and records starting on its line 0
      band_word.delete();
      band_first_line.delete();
      band_commands.delete();
      band_records.delete();
      lines = 0;
      for (int w = 0; w < edge_total; w++) begin
        if (edge_mem[w][64] && edge_mem[w][63:60] == 4'd1) begin
          band_word.push_back(w);
          band_first_line.push_back(lines);
          band_commands.push_back(0);
          band_records.push_back(0);
          lines = lines + int'(edge_mem[w][22:16]) + 1;
        end else if (band_first_line.size() == 0) begin
          continue;
        end else if (edge_mem[w][64] && edge_mem[w][63:60] inside {4'd2, 4'd3}) begin
          band_commands[$] = band_commands[$] + 1;
        end else if (!edge_mem[w][64] && edge_mem[w][23:17] == 7'd0) begin
          band_records[$] = band_records[$] + 1;
        end
      end

      // Measure the last band with FILL or IMAGE words that follows another band
      band = -1;
      foreach (band_commands[b])
        if (b > 0 && band_commands[b] > 0)
          band = b;
      if (band < 0)
        fail($sformatf("case %s has no band with FILL or IMAGE words after another band", case_name));
      if (lines != case_lines)
        fail($sformatf("case %s: its BAND words give %0d lines, its pixel file %0d", case_name, lines, case_lines));
      line = band_first_line[band];
      previous = line - 1;
      bound = band_commands[band] + band_records[band] + base;

      // Hold the table case to one FILL word for each level of the design
      if (band_records[band] != 256 || band_commands[band] != (i == 0 ? 1 : FILL_LEVELS))
        fail($sformatf("case %s has %0d FILL and IMAGE words and %0d records on line 0, not %0d and 256 for %0d levels",
                       case_name, band_commands[band], band_records[band], i == 0 ? 1 : FILL_LEVELS, FILL_LEVELS));
      if (i == 1)
        check_fill_levels(band_word[band]);

      start_case(names[i]);
      finish_case();

      // Place the instant at which the band before left the compositor
      if (previous > 0 && line_first_at[previous] - line_last_at[previous - 1] < 2)
        fail($sformatf("case %s: line %0d started leaving %0d cycle after the line before, so the line writer may have held it and its completion is unknown",
                       case_name, previous, line_first_at[previous] - line_last_at[previous - 1]));
      left_at = line_first_at[previous] - 4;
      cycles = line_first_at[line] - left_at;
      $display("  case %s: band %0d with %0d FILL and IMAGE words and %0d records on line 0; the band before left the compositor at cycle %0d, 4 cycles before its last line (line %0d) started leaving",
               case_name, band, band_commands[band], band_records[band], left_at, previous);
      $display("  case %s: line %0d, the band's line 0, started leaving at cycle %0d, %0d cycles later, bound %0d",
               case_name, line, line_first_at[line], cycles, bound);
      $display("FIGURE %s %0d", figures[i], cycles);
      if (cycles > bound) begin
        $display("  case %s: %s %0d is over the bound of %0d + %0d + %0d = %0d",
                 case_name, figures[i], cycles, band_commands[band], band_records[band], base, bound);
        misses = {misses, $sformatf("%scase %s: %s %0d, more than the bound %0d", misses == "" ? "" : "; ",
                                    case_name, figures[i], cycles, bound)};
      end
      check_counters();
    end
    if (misses != "")
      fail(misses);
  endtask

  // BAD_WORDS through the carry into its upper half. Every word of the cases
  // but their empty band is dropped, and the counter is read at 65,535, where
  // the low half is full and the upper one still 0, then at 65,536 and 65,537.
  task automatic test_counter_carry();
    int loads;
    power_on();
    check_id();

    // Load the bulk case while it fits below 65,535
    load_case("counter_carry");
    loads = 65535 / case_bad;
    for (int load = 0; load < loads; load++) begin
      if (load > 0)
        load_case("counter_carry");
      start_case("counter_carry");
      finish_case();
      $display("  load %0d of %0d: %0d edge words taken in %0d cycles, BAD_WORDS due at %0d", load + 1, loads,
               edge_total, edge_taken_at[edge_total - 1] - edge_taken_at[0] + 1, expected_bad);
    end

    // Fill the low half, then cross into the upper half and count once more
    run_case("counter_carry_rest");
    if (expected_bad != 65535)
      fail($sformatf("BAD_WORDS was read at %0d, not at 65535 with the low half full", expected_bad));
    run_case("counter_carry_one");
    run_case("counter_carry_one");
  endtask

  task automatic test_reset_sweep();
    power_on();
    check_id();
    core_pulse_sweep();
    ring_reset_sweep();
    check_id();
  endtask

  // Sequence

  initial begin
    string names[$];
    string tests[$];
    int start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("edge_gap=%d", plain_edge_gap)) plain_edge_gap = 0;
    if (!$value$plusargs("image_gap=%d", plain_image_gap)) plain_image_gap = 0;
    if (!$value$plusargs("pix_ready=%d", plain_pix_ready)) plain_pix_ready = 100;
    if (!$value$plusargs("edge_gap=%d", stall_edge_gap)) stall_edge_gap = STALL_EDGE_GAP;
    if (!$value$plusargs("image_gap=%d", stall_image_gap)) stall_image_gap = STALL_IMAGE_GAP;
    if (!$value$plusargs("pix_ready=%d", stall_pix_ready)) stall_pix_ready = STALL_PIX_READY;
    if (!$value$plusargs("first_line_bound=%d", first_line_bound)) first_line_bound = FIRST_LINE_CYCLES_MAX;
    edge_random = 32'h9E37_79B9 ^ seed;
    image_random = 32'h85EB_CA6B ^ (seed << 8);
    pixel_random = 32'hC2B2_AE35 ^ (seed << 16);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Run each test of a comma-separated list, each from its own power-on reset
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[t]) begin
      // Stall the streams in the runs that are for it
      if (tests[t] inside {"stalls", "startup_stalls"}) begin
        edge_gap = stall_edge_gap;
        image_gap = stall_image_gap;
        pix_ready = stall_pix_ready;
      end else begin
        edge_gap = plain_edge_gap;
        image_gap = plain_image_gap;
        pix_ready = plain_pix_ready;
      end
      $display("test %s, edge gaps %0d%%, image gaps %0d%%, pix_tready %0d%%", tests[t], edge_gap, image_gap, pix_ready);
      case (tests[t])
        "workload": test_workload();
        "registers": test_registers();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "record_pass": test_record_pass();
        "reset_sweep": test_reset_sweep();
        "full_band": test_full_band();
        "startup": test_startup();
        "startup_stalls": test_startup();
        "fill_change": test_fill_change();
        "counter_carry": test_counter_carry();
        "rules": test_rules();
        default: begin
          if (tests[t] == "stalls" && seed % 2 == 1)
            names = '{"workload", "records"};
          else if (tests[t] == "stalls")
            names = '{"images"};
          else if (tests[t] == "late_records")
            names = '{"late_line", "late_band"};
          else if (tests[t] inside {"images", "column", "sorting", "records", "bands", "next_band", "edge_range"})
            names = '{tests[t]};
          else
            fail($sformatf("unknown test %s", tests[t]));
          test_streams(names);
        end
      endcase
      // Wait longer than a line for a late extra word
      repeat (700) wait_clk_fall();
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog

  initial begin
    #1500us;
    fail("watchdog: the run did not finish in 1.5 ms");
  end

endmodule
