// Kangaroo-BRE stress testbench
`timescale 1ns/1ps

module kb_stress_tb;

  localparam int EDGE_WORDS_MAX = 8192;
  localparam int IMAGE_WORDS_MAX = 8192;
  localparam int LINE_PAIRS = 512;
  localparam int LINE_PIXELS = 1024;
  localparam int LINES_MAX = 16;
  localparam int PIXEL_WORDS_MAX = LINES_MAX * LINE_PAIRS;
  localparam int CROSSINGS_MAX = 512;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [3:0] OTHER_NODE = 4'd2;
`ifdef KB_FILL_LEVELS
  localparam int FILL_LEVELS = `KB_FILL_LEVELS;
`else
  localparam int FILL_LEVELS = 128;
`endif
  localparam int COLUMN = 1024;
  localparam int STALL_LIMIT = 20000;
  localparam int RUN_CYCLES_MAX = 200000;
  localparam int RING_TIMEOUT = 400;

  // Line time of 256 active edges on opaque layers (specification, section
  // Worst opaque line)
  localparam int LINE_CYCLES_MAX = 640;
  // Pairs of layered_pair in which two layered spans meet, and pairs after
  // them that one layered span covers
  localparam int SHARED_PAIRS = 126;
  localparam int END_PAIRS = 2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
  localparam logic [7:0] ADDR_BG_COLOR = 8'h10;

  // Run options
  string test_name;
  string run_name = "";
  real period_ns = clock_period();

  // Input budgets of the reset pins after the rising edge of their clocks,
  // 14.4 % of the period for rst_n (1.2 ns at 8.333 ns, 1.08 ns at 7.5 ns)
  // and 18 ns for ring_rst_n (integration notes, sections Resets and Port
  // budgets)
  real core_budget_ns = 0.144 * period_ns;
  real ring_budget_ns = 18.0;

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
  logic [8:0] scan_out;

  // Resets and ring inputs reach the design through nonblocking assignments,
  // so that a change in the time step of a clock edge acts after every
  // register of that edge in both simulators. Verilator runs a nonblocking
  // assignment in an initial block as a blocking one.
  logic rst_n_pin;
  logic ring_rst_n_pin;
  logic ring_in_valid_pin;
  logic ring_in_write_pin;
  logic ring_in_ack_pin;
  logic ring_in_error_pin;
  logic [3:0] ring_in_node_pin;
  logic [7:0] ring_in_addr_pin;
  logic [31:0] ring_in_data_pin;

  always @(rst_n, ring_rst_n, ring_in_valid, ring_in_write, ring_in_ack, ring_in_error, ring_in_node,
           ring_in_addr, ring_in_data) begin
    rst_n_pin <= rst_n;
    ring_rst_n_pin <= ring_rst_n;
    ring_in_valid_pin <= ring_in_valid;
    ring_in_write_pin <= ring_in_write;
    ring_in_ack_pin <= ring_in_ack;
    ring_in_error_pin <= ring_in_error;
    ring_in_node_pin <= ring_in_node;
    ring_in_addr_pin <= ring_in_addr;
    ring_in_data_pin <= ring_in_data;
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  // Failures

  // A miss is printed and counted, and the run goes on, so that one run can
  // show every check that fails. A failure that leaves the run nothing to
  // check ends it at once.
  int misses = 0;

  task automatic fail(input string reason);
    $display("STRESS BENCH FAIL %s: %s (at %0.3f ns)", run_name, reason, $realtime);
    $fatal(1, "stress testbench check failed");
  endtask

  task automatic miss(input string reason);
    $display("STRESS BENCH FAIL %s: %s (at %0.3f ns)", run_name, reason, $realtime);
    misses = misses + 1;
  endtask

  // Clocks and cycle counts

  int unsigned clk_cycle = 0;
  int unsigned ring_cycle = 0;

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

  // Take the first edge after the current time step, so that a process that
  // resumes on an edge waits for the next one in every simulator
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

  // Every process on an edge reads ports and shared variables as $sampled
  // values, as they were before the edge's time step. A word moves where
  // tvalid and tready are 1 at the rising edge, as the design sees them.
  bit edge_move = 1'b0;
  bit image_move = 1'b0;
  bit pixel_move = 1'b0;
  logic [65:0] pixel_word = '0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    edge_move <= $sampled(edge_tvalid) === 1'b1 && $sampled(edge_tready) === 1'b1;
    image_move <= $sampled(img_tvalid) === 1'b1 && $sampled(img_tready) === 1'b1;
    pixel_move <= $sampled(pix_tvalid) === 1'b1 && $sampled(pix_tready) === 1'b1;
    pixel_word <= {$sampled(pix_tlast), $sampled(pix_tuser), $sampled(pix_tdata)};
  end

  // Stream memories and control

  logic [65:0] edge_mem [EDGE_WORDS_MAX];
  logic [63:0] image_mem [IMAGE_WORDS_MAX];
  logic [63:0] pixel_mem [PIXEL_WORDS_MAX];
  int edge_total = 0;
  int image_total = 0;
  int pixel_total = 0;
  int load_id = 0;
  bit streams_run = 1'b0;

  // Edge stream driver

  // The drivers commit a move on the falling edge after it and set the
  // inputs for the next rising edge there, with no gaps.
  int edge_load = 0;
  int edge_sent = 0;
  bit edge_offered = 1'b0;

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
      end else if (edge_move) begin
        edge_sent = edge_sent + 1;
        edge_offered = 1'b0;
      end
      if (!$sampled(streams_run)) begin
        edge_offered = 1'b0;
      end else if (!edge_offered && edge_sent < edge_total) begin
        {edge_tlast, edge_tuser, edge_tdata} = edge_mem[edge_sent];
        edge_offered = 1'b1;
      end
      edge_tvalid = edge_offered;
    end
  end

  // Image stream driver

  int image_load = 0;
  int image_sent = 0;
  bit image_offered = 1'b0;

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
      if (!$sampled(streams_run)) begin
        image_offered = 1'b0;
      end else if (!image_offered && image_sent < image_total) begin
        img_tdata = image_mem[image_sent];
        img_tlast = image_sent % LINE_PAIRS == LINE_PAIRS - 1;
        image_offered = 1'b1;
      end
      img_tvalid = image_offered;
    end
  end

  // Pixel stream monitor

  int pixel_load = 0;
  int pixel_received = 0;
  int pixel_lines = 0;
  int pixel_wrong = 0;
  int unsigned line_last_at [LINES_MAX];

  task automatic check_pixel(input logic [65:0] word);
    int line;
    int pair;
    logic [63:0] expected;
    if (pixel_received >= pixel_total) begin
      pixel_wrong = pixel_wrong + 1;
      if (pixel_wrong == 1)
        miss($sformatf("a pixel word came after the band's %0d lines", pixel_total / LINE_PAIRS));
      return;
    end
    line = pixel_received / LINE_PAIRS;
    pair = pixel_received % LINE_PAIRS;
    expected = pixel_mem[pixel_received];
    if (word[63:0] !== expected || word[64] !== 1'b0 || word[65] !== (pair == LINE_PAIRS - 1)) begin
      pixel_wrong = pixel_wrong + 1;
      if (pixel_wrong == 1)
        miss($sformatf("line %0d pair %0d: pix_tdata %016h pix_tuser %b pix_tlast %b, expected %016h, 0, %b",
                       line, pair, word[63:0], word[64], word[65], expected, pair == LINE_PAIRS - 1));
    end
  endtask

  initial begin
    pix_tready = 1'b1;
    forever begin
      @(negedge clk);
      if (pixel_load != $sampled(load_id)) begin
        pixel_load = $sampled(load_id);
        pixel_received = 0;
        pixel_lines = 0;
        pixel_wrong = 0;
      end else if (pixel_move) begin
        check_pixel(pixel_word);
        pixel_received = pixel_received + 1;
        if (pixel_word[65]) begin
          if (pixel_lines < LINES_MAX)
            line_last_at[pixel_lines] = clk_cycle;
          pixel_lines = pixel_lines + 1;
        end
      end
    end
  end

  // Handshakes change only inside the reset pin's budget after a clock edge

  // The registers change at a rising edge, and the reset pin, driven within
  // its budget after that edge, closes the handshakes through a gate. In this
  // zero-delay simulation every change therefore falls in the window from a
  // rising edge to the edge plus the pin's budget. The design's registers
  // update after this block in the edge's time step, so the edge's time is
  // already recorded.
  bit core_watch = 1'b0;
  bit ring_watch = 1'b0;
  realtime clk_rise_time = -1.0;
  realtime ring_rise_time = -1.0;
  int core_step_misses = 0;
  int ring_step_misses = 0;
  int core_gated = 0;
  int ring_gated = 0;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge ring_clk) ring_rise_time = $realtime;

  task automatic check_step(input bit watched, input string name, input realtime rise_time, input string clock,
                            input real budget, inout int step_misses, inout int gated);
    if (!watched)
      return;
    if ($realtime >= rise_time && $realtime - rise_time <= budget + 0.0001) begin
      if ($realtime > rise_time)
        gated = gated + 1;
      return;
    end
    step_misses = step_misses + 1;
    if (step_misses <= 24)
      miss($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of %s, outside its %0.3f ns window",
                     name, $realtime, $realtime - rise_time, clock, budget));
  endtask

  always @(edge_tready)
    check_step(core_watch, "edge_tready", clk_rise_time, "clk", core_budget_ns, core_step_misses, core_gated);
  always @(img_tready)
    check_step(core_watch, "img_tready", clk_rise_time, "clk", core_budget_ns, core_step_misses, core_gated);
  always @(pix_tvalid)
    check_step(core_watch, "pix_tvalid", clk_rise_time, "clk", core_budget_ns, core_step_misses, core_gated);
  always @(ring_out_valid)
    check_step(ring_watch, "ring_out_valid", ring_rise_time, "ring_clk", ring_budget_ns, ring_step_misses,
               ring_gated);

  // Ports held in reset

  // While one of these is set, every falling edge checks that the domain's
  // handshakes are 0.
  bit core_held = 1'b0;
  bit ring_held = 1'b0;
  int core_held_misses = 0;
  int ring_held_misses = 0;

  always @(negedge clk) begin
    if ($sampled(core_held)
        && ($sampled(edge_tready) !== 1'b0 || $sampled(img_tready) !== 1'b0 || $sampled(pix_tvalid) !== 1'b0)) begin
      core_held_misses = core_held_misses + 1;
      if (core_held_misses <= 12)
        miss($sformatf("edge_tready %b img_tready %b pix_tvalid %b while the core must be in reset",
                       $sampled(edge_tready), $sampled(img_tready), $sampled(pix_tvalid)));
    end
  end

  always @(negedge ring_clk) begin
    if ($sampled(ring_held) && $sampled(ring_out_valid) !== 1'b0) begin
      ring_held_misses = ring_held_misses + 1;
      if (ring_held_misses <= 12)
        miss($sformatf("ring_out_valid %b while the ring must be in reset", $sampled(ring_out_valid)));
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
  } frame_t;

  frame_t ring_frames[$];
  int unsigned ring_frames_seen = 0;

  // The stamp of a frame is the ring cycle of the rising edge that registered
  // it, so a frame answered in place carries the stamp of its own slot.
  initial begin
    frame_t frame;
    forever begin
      @(negedge ring_clk);
      if ($sampled(ring_out_valid) === 1'b1) begin
        frame.write = $sampled(ring_out_write);
        frame.ack = $sampled(ring_out_ack);
        frame.error = $sampled(ring_out_error);
        frame.node = $sampled(ring_out_node);
        frame.addr = $sampled(ring_out_addr);
        frame.data = $sampled(ring_out_data);
        frame.stamp = ring_cycle;
        ring_frames.push_back(frame);
        ring_frames_seen = ring_frames_seen + 1;
      end
    end
  end

  // Ring master

  // Present one frame from the next falling edge; stamp is the ring cycle of
  // the rising edge that samples it
  task automatic ring_present(input logic write, input logic [3:0] node, input logic [7:0] addr,
                              input logic [31:0] data, output int unsigned stamp);
    wait_ring_fall();
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = node;
    ring_in_addr = addr;
    ring_in_data = data;
    stamp = ring_cycle + 1;
  endtask

  task automatic ring_idle();
    wait_ring_fall();
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_take(output frame_t frame, input string what);
    int unsigned deadline;
    int unsigned seen;
    deadline = ring_cycle + RING_TIMEOUT;
    while (ring_frames.size() == 0) begin
      seen = ring_frames_seen;
      wait (ring_frames_seen != seen || ring_cycle > deadline);
      if (ring_frames.size() == 0 && ring_cycle > deadline)
        fail($sformatf("no ring frame came back for %s within %0d ring cycles", what, RING_TIMEOUT));
    end
    frame = ring_frames.pop_front();
  endtask

  function automatic int frame_at(input int unsigned stamp);
    foreach (ring_frames[i])
      if (ring_frames[i].stamp == stamp)
        return i;
    return -1;
  endfunction

  function automatic bit answers(input frame_t frame, input logic write, input logic [7:0] addr);
    return frame.ack === 1'b1 && frame.node == NODE && frame.addr == addr && frame.write === write;
  endfunction

  // Send a request until it is served, resending it when it returns unserved
  task automatic ring_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                             input bit in_place, output frame_t answer);
    frame_t frame;
    int unsigned stamp;
    string what;
    what = $sformatf("%s of %02h", write ? "write" : "read", addr);
    for (int attempt = 0; attempt <= 20; attempt++) begin
      ring_present(write, NODE, addr, data, stamp);
      ring_idle();
      ring_take(frame, what);
      if (!frame.ack && frame.node == NODE && frame.addr == addr && frame.write == write) begin
        repeat (3) wait_ring_fall();
        continue;
      end
      if (!answers(frame, write, addr))
        fail($sformatf("frame (node %0d addr %02h ack %b write %b) came back for %s",
                       frame.node, frame.addr, frame.ack, frame.write, what));
      if (in_place && frame.stamp != stamp)
        miss($sformatf("%s answered %0d ring cycles after its slot, not in place", what, frame.stamp - stamp));
      if (!in_place && frame.stamp <= stamp)
        miss($sformatf("%s answered in its own slot, not taken", what));
      answer = frame;
      return;
    end
    fail($sformatf("%s stays unserved after 20 attempts", what));
  endtask

  // Poll RING_STATUS until bit 0 shows the core ready
  task automatic wait_core_ready(input string after);
    frame_t frame;
    for (int poll = 1; poll <= 20; poll++) begin
      ring_access(1'b0, ADDR_RING_STATUS, '0, 1'b1, frame);
      if (frame.data[0] === 1'b0) begin
        $display("  RING_STATUS %08h after %0d reads %s", frame.data, poll, after);
        return;
      end
    end
    fail($sformatf("RING_STATUS still shows the core not ready 20 reads %s", after));
  endtask

  task automatic write_bg(input logic [31:0] color);
    frame_t frame;
    ring_access(1'b1, ADDR_BG_COLOR, color, 1'b0, frame);
    if (frame.error)
      miss("the write of BG_COLOR was answered with error");
    ring_access(1'b0, ADDR_BG_COLOR, '0, 1'b0, frame);
    if (frame.error || frame.data !== color)
      miss($sformatf("BG_COLOR reads %08h error %b after a write of %08h", frame.data, frame.error, color));
  endtask

  // Ring traffic for another node in every slot
  bit ring_traffic = 1'b0;
  bit ring_traffic_driven = 1'b0;

  initial begin
    forever begin
      wait_ring_fall();
      if ($sampled(ring_traffic)) begin
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_ack = 1'b0;
        ring_in_error = 1'b0;
        ring_in_node = OTHER_NODE;
        ring_in_addr = 8'h33;
        ring_in_data = ring_cycle + 1;
        ring_traffic_driven = 1'b1;
      end else if (ring_traffic_driven) begin
        ring_in_valid = 1'b0;
        ring_traffic_driven = 1'b0;
      end
    end
  end

  task automatic stop_ring_traffic();
    ring_traffic = 1'b0;
    repeat (4) wait_ring_fall();
    ring_frames.delete();
  endtask

  // Band words

  typedef struct {
    int x;
    int start;
    int count;
    int level;
    bit dir;
  } record_t;

  record_t records[$];
  int band_lines = 0;
  logic [1:0] fill_kind [FILL_LEVELS];
  bit fill_rule [FILL_LEVELS];
  logic [7:0] fill_alpha [FILL_LEVELS];
  logic [31:0] fill_color [FILL_LEVELS];
  logic [31:0] background = '0;

  task automatic put_word(input bit user, input logic [63:0] data);
    if (edge_total >= EDGE_WORDS_MAX)
      fail("the band does not fit the edge memory");
    edge_mem[edge_total] = {1'b0, user, data};
    edge_total = edge_total + 1;
  endtask

  task automatic put_band(input int lines);
    logic [63:0] word;
    edge_total = 0;
    records.delete();
    band_lines = lines;
    word = '0;
    word[63:60] = 4'd1;
    word[22:16] = 7'(lines - 1);
    word[12:0] = 13'(COLUMN);
    put_word(1'b1, word);
  endtask

  task automatic put_fill(input int level, input logic [1:0] kind, input logic [7:0] alpha, input logic [31:0] color);
    logic [63:0] word;
    fill_kind[level] = kind;
    fill_rule[level] = 1'b1;
    fill_alpha[level] = alpha;
    fill_color[level] = color;
    word = '0;
    word[63:60] = 4'd2;
    word[56:48] = 9'(level);
    word[45:44] = kind;
    word[42] = 1'b1;
    word[39:32] = alpha;
    word[31:0] = color;
    put_word(1'b1, word);
  endtask

  // Write every level, even-odd: levels 0 to 9 solid color, the others color
  // with a constant alpha of 1 to 254, and image_level an opaque image
  task automatic put_fill_table(input int image_level);
    logic [31:0] color;
    for (int level = 0; level < FILL_LEVELS; level++) begin
      color = {8'(level * 41 + 19), 8'(level * 73 + 5), 8'(level * 29 + 101), 8'(level * 11 + 60)};
      if (level == image_level)
        put_fill(level, 2'd1, 8'd0, color);
      else if (level < 10)
        put_fill(level, 2'd0, 8'd0, color);
      else
        put_fill(level, 2'd2, 8'(1 + (level * 53) % 254), color);
    end
  endtask

  task automatic put_image(input int level, input int lines);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd3;
    word[58:56] = 3'd0;
    word[55] = 1'b1;
    word[54:46] = 9'(level);
    word[45:33] = 13'(COLUMN);
    word[32:20] = 13'(LINE_PIXELS);
    word[19:13] = 7'd0;
    word[7:0] = 8'(lines);
    put_word(1'b1, word);
  endtask

  // Records have whole-pixel x and dx 0
  task automatic put_record(input int x, input int start, input int count, input int level, input bit dir);
    logic [63:0] word;
    record_t record;
    word = '0;
    word[63:42] = 22'(x * 256);
    word[23:17] = 7'(start);
    word[16:10] = 7'(count);
    word[9:1] = 9'(level);
    word[0] = dir;
    put_word(1'b0, word);
    record.x = x;
    record.start = start;
    record.count = count;
    record.level = level;
    record.dir = dir;
    records.push_back(record);
  endtask

  task automatic close_band();
    edge_mem[edge_total - 1][65] = 1'b1;
  endtask

  // Reference pixels

  logic [8:0] model_counter [FILL_LEVELS];
  bit model_inside [FILL_LEVELS];

  function automatic logic [31:0] blend(input logic [31:0] below, input logic [31:0] source, input logic [7:0] alpha);
    int weight;
    int low;
    int high;
    logic [31:0] result;
    weight = alpha + (alpha >> 7);
    for (int channel = 0; channel < 4; channel++) begin
      low = below[8 * channel +: 8];
      high = source[8 * channel +: 8];
      result[8 * channel +: 8] = 8'(low + (((high - low) * weight) >>> 8));
    end
    return result;
  endfunction

  // Take the inside levels from the top, at most four, down to the first
  // opaque one, and blend them over it or over the background
  function automatic logic [31:0] model_color();
    int taken [4];
    int layers;
    bit opaque;
    logic [31:0] color;
    layers = 0;
    opaque = 1'b0;
    for (int level = FILL_LEVELS - 1; level >= 0; level--) begin
      if (layers == 4 || opaque)
        break;
      if (model_inside[level]) begin
        taken[layers] = level;
        layers = layers + 1;
        opaque = fill_kind[level] < 2;
      end
    end
    color = background;
    if (opaque) begin
      layers = layers - 1;
      color = fill_color[taken[layers]];
    end
    for (int layer = layers - 1; layer >= 0; layer--)
      color = blend(color, fill_color[taken[layer]], fill_alpha[taken[layer]]);
    return color;
  endfunction

  task automatic model_line(input int line);
    int cross_pixel [CROSSINGS_MAX];
    int cross_level [CROSSINGS_MAX];
    bit cross_dir [CROSSINGS_MAX];
    int crossings;
    int place;
    int pixel;
    int next;
    int span_end;
    logic [31:0] color;
    logic [8:0] count;

    // Gather the line's crossings in pixel order
    crossings = 0;
    foreach (records[r]) begin
      if (line < records[r].start || line >= records[r].start + records[r].count)
        continue;
      if (crossings == CROSSINGS_MAX)
        fail("a line of the band has too many crossings for the reference");
      pixel = records[r].x - COLUMN;
      if (pixel < 0)
        pixel = 0;
      if (pixel > LINE_PIXELS)
        pixel = LINE_PIXELS;
      place = crossings;
      while (place > 0 && cross_pixel[place - 1] > pixel) begin
        cross_pixel[place] = cross_pixel[place - 1];
        cross_level[place] = cross_level[place - 1];
        cross_dir[place] = cross_dir[place - 1];
        place = place - 1;
      end
      cross_pixel[place] = pixel;
      cross_level[place] = records[r].level;
      cross_dir[place] = records[r].dir;
      crossings = crossings + 1;
    end

    // Paint span by span
    for (int level = 0; level < FILL_LEVELS; level++) begin
      model_counter[level] = '0;
      model_inside[level] = 1'b0;
    end
    next = 0;
    pixel = 0;
    while (pixel < LINE_PIXELS) begin
      while (next < crossings && cross_pixel[next] <= pixel) begin
        count = model_counter[cross_level[next]] + (cross_dir[next] ? 9'd1 : 9'h1FF);
        model_counter[cross_level[next]] = count;
        model_inside[cross_level[next]] = fill_rule[cross_level[next]] ? count[0] : count != 0;
        next = next + 1;
      end
      span_end = next < crossings ? cross_pixel[next] : LINE_PIXELS;
      color = model_color();
      for (int column_pixel = pixel; column_pixel < span_end; column_pixel++)
        pixel_mem[line * LINE_PAIRS + column_pixel / 2][32 * (column_pixel % 2) +: 32] = color;
      pixel = span_end;
    end
  endtask

  task automatic model_band();
    for (int line = 0; line < band_lines; line++)
      model_line(line);
  endtask

  // Band steps

  // Hand the new totals to the drivers on a rising edge, where none reads them
  task automatic start_band();
    streams_run = 1'b0;
    wait_clk_rise();
    pixel_total = band_lines * LINE_PAIRS;
    load_id = load_id + 1;
    wait (edge_load == load_id && image_load == load_id && pixel_load == load_id);
    streams_run = 1'b1;
  endtask

  task automatic wait_lines(input int lines, input string what);
    int idle;
    int seen;
    idle = 0;
    wait_clk_fall();
    seen = $sampled(pixel_received);
    while ($sampled(pixel_lines) < lines) begin
      wait_clk_fall();
      if ($sampled(pixel_received) != seen) begin
        seen = $sampled(pixel_received);
        idle = 0;
      end else begin
        idle = idle + 1;
        if (idle > STALL_LIMIT)
          fail($sformatf("%s stalls after %0d lines and %0d words (%0d of %0d edge words, %0d of %0d image words taken)",
                         what, pixel_lines, pixel_received % LINE_PAIRS, edge_sent, edge_total, image_sent,
                         image_total));
      end
    end
  endtask

  // Wait for every line, then check that every input word was taken and
  // every pixel word was right
  task automatic finish_band(input string what);
    wait_lines(band_lines, what);
    repeat (200) wait_clk_fall();
    if ($sampled(edge_sent) != edge_total)
      miss($sformatf("%s: %0d of %0d edge words taken", what, $sampled(edge_sent), edge_total));
    if ($sampled(image_sent) != image_total)
      miss($sformatf("%s: %0d of %0d image words taken", what, $sampled(image_sent), image_total));
    if ($sampled(pixel_received) != pixel_total)
      miss($sformatf("%s: %0d of %0d pixel words seen", what, $sampled(pixel_received), pixel_total));
    if (pixel_wrong != 0)
      miss($sformatf("%s: %0d pixel words differ from the reference", what, pixel_wrong));
    $display("  %s: %0d lines out, %0d pixel words differ", what, pixel_lines, pixel_wrong);
  endtask

  // Resets

  task automatic drive_idle_ring();
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // Hold both domains in reset, with the streams cleared
  task automatic hold_both();
    core_watch = 1'b0;
    ring_watch = 1'b0;
    core_held = 1'b0;
    ring_held = 1'b0;
    ring_traffic = 1'b0;
    streams_run = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    drive_idle_ring();
    edge_total = 0;
    image_total = 0;
    band_lines = 0;
    background = '0;
    start_band();
    streams_run = 1'b0;
    repeat (4) wait_ring_fall();
    ring_frames.delete();
  endtask

  // Raise ring_rst_n 1 ns after a falling edge of ring_clk. The logic leaves
  // reset on the second rising edge after, and the frame sampled on the third
  // is the first that the node serves (interface, section Resets). Return on
  // the falling edge before that slot.
  task automatic ring_release();
    wait_ring_fall();
    #1 ring_rst_n = 1'b1;
    wait_ring_fall();
  endtask

  task automatic power_on();
    hold_both();
    ring_release();
    repeat (4) wait_clk_fall();
    #1 rst_n = 1'b1;
    repeat (4) wait_ring_fall();
    wait_core_ready("after power-on");
    ring_frames.delete();
  endtask

  // Move to offset ns after the next rising edge
  task automatic to_clk_phase(input real offset);
    wait_clk_rise();
    #(offset);
  endtask

  task automatic to_ring_phase(input real offset);
    wait_ring_rise();
    #(offset);
  endtask

  // Layered spans against the line time

  // Lines 1 to 3 repeat line 0 and are timed from the last word of the line
  // before to their own. The bound adds one cycle to the 640 of a line for
  // each transparent layer of each span over a pair (specification, section
  // Other layers): two spans on every shared pair and one on each end pair.
  task automatic layered_pair_case(input int transparent, input string label, output int worst, output int bound);
    int cycles;
    power_on();
    $display("%s: column %0d, level 1 opaque from pixel 0, levels 100 to %0d from pixel 768, level 3 in every second pixel from 768 to 1,019",
             label, COLUMN, 99 + transparent);
    put_band(4);
    put_fill_table(-1);
    put_record(COLUMN - 5, 0, 4, 1, 1'b1);
    for (int level = 100; level < 100 + transparent; level++)
      put_record(COLUMN + 768, 0, 4, level, 1'b1);
    for (int k = 0; k < 252; k++)
      put_record(COLUMN + 768 + k, 0, 4, 3, 1'b1);
    close_band();
    image_total = 0;
    model_band();
    start_band();
    finish_band(label);

    bound = LINE_CYCLES_MAX + transparent * (2 * SHARED_PAIRS + END_PAIRS);
    worst = 0;
    for (int line = 1; line < band_lines; line++) begin
      cycles = line_last_at[line] - line_last_at[line - 1];
      $display("  %s: line %0d took %0d cycles after the line before (bound %0d)", label, line, cycles, bound);
      if (cycles > worst)
        worst = cycles;
      if (cycles > bound)
        miss($sformatf("%s: line %0d took %0d cycles after the line before, more than %0d",
                       label, line, cycles, bound));
    end
  endtask

  task automatic test_layered_pair();
    int worst [3];
    int bound [3];
    layered_pair_case(3, "three transparent levels", worst[0], bound[0]);
    layered_pair_case(1, "one transparent level", worst[1], bound[1]);
    layered_pair_case(2, "two transparent levels", worst[2], bound[2]);
    $display("FIGURE layered_pair_cycles %0d", worst[0]);
    $display("FIGURE layered_pair_one_cycles %0d", worst[1]);
    $display("FIGURE layered_pair_two_cycles %0d", worst[2]);
  endtask

  // Each even line ends in n one-pair spans under the transparent levels,
  // with its other edges right of the column. Each odd line has 256 edges
  // outside the column, so its only span covers the line, and it must follow
  // the even line within 640 cycles (specification, sections Worst opaque
  // line and Start-up lines).
  int narrow [6];

  task automatic layered_next_case(input int transparent, input string label, output int worst);
    int first;
    int others;
    int cycles;
    power_on();
    background = 32'h2040_6080;
    write_bg(background);
    $display("%s: column %0d, one-pair spans n = %0d, %0d, %0d, %0d, %0d, %0d on the even lines", label, COLUMN,
             narrow[0], narrow[1], narrow[2], narrow[3], narrow[4], narrow[5]);
    put_band(12);
    put_fill_table(-1);
    for (int line = 0; line < 12; line++) begin
      if (line % 2 == 0) begin
        first = LINE_PIXELS - 2 * narrow[line / 2];
        for (int level = 100; level < 100 + transparent; level++)
          put_record(COLUMN + first, line, 1, level, 1'b1);
        for (int k = 0; k < narrow[line / 2]; k++)
          put_record(COLUMN + first + 2 * k, line, 1, k % 2 == 0 ? 1 : 2, 1'b1);
        others = 256 - transparent - narrow[line / 2];
        for (int k = 0; k < others; k++)
          put_record(COLUMN + 1100 + k, line, 1, 5, 1'b1);
      end else begin
        for (int k = 0; k < 256; k++)
          put_record(line % 4 == 1 ? COLUMN - 400 + k : COLUMN + 1030 + k, line, 1, 5 + k % 3, 1'b1);
      end
    end
    close_band();
    image_total = 0;
    model_band();
    start_band();
    finish_band(label);

    worst = 0;
    for (int line = 1; line < band_lines; line++) begin
      cycles = line_last_at[line] - line_last_at[line - 1];
      if (line % 2 == 0) begin
        $display("  %s: line %0d (n = %0d) took %0d cycles after the line before, not held", label, line,
                 narrow[line / 2], cycles);
        continue;
      end
      $display("  %s: line %0d, edges %s of the column, took %0d cycles after line %0d (n = %0d)", label, line,
               line % 4 == 1 ? "left" : "right", cycles, line - 1, narrow[line / 2]);
      if (cycles > worst)
        worst = cycles;
      if (cycles > LINE_CYCLES_MAX)
        miss($sformatf("%s: line %0d took %0d cycles after line %0d (n = %0d), more than %0d",
                       label, line, cycles, line - 1, narrow[line / 2], LINE_CYCLES_MAX));
    end
  endtask

  // The sweep's wider runs of one-pair spans, under 0 to 3 transparent
  // levels, hold the odd lines to the same 640 cycles
  task automatic test_layered_next();
    int worst [2];
    int sweep [4];
    int sweep_worst;
    string names [4];
    narrow = '{76, 100, 124, 128, 90, 110};
    layered_next_case(3, "three transparent levels", worst[0]);
    layered_next_case(2, "two transparent levels", worst[1]);

    narrow = '{150, 170, 190, 210, 230, 250};
    names = '{"no transparent level", "one transparent level", "two transparent levels",
              "three transparent levels"};
    sweep_worst = 0;
    for (int transparent = 0; transparent < 4; transparent++) begin
      layered_next_case(transparent, {"sweep, ", names[transparent]}, sweep[transparent]);
      if (sweep[transparent] > sweep_worst)
        sweep_worst = sweep[transparent];
    end
    $display("  sweep worst odd line with 0, 1, 2 and 3 transparent levels: %0d, %0d, %0d and %0d cycles",
             sweep[0], sweep[1], sweep[2], sweep[3]);
    $display("FIGURE layered_next_cycles %0d", worst[0]);
    $display("FIGURE layered_next_two_cycles %0d", worst[1]);
    $display("FIGURE layered_next_sweep_cycles %0d", sweep_worst);
  endtask

  // Each even line ends in N one-pair spans of two layers: level 100 over
  // level 1, both from pixel 1,024 - 2N, with level 0 cutting the spans
  // under them. Its other records lie right of the column. Each odd line has
  // 256 records outside the column and must follow the even line within 640
  // cycles (specification, sections Start-up lines and Edge pass against a
  // wide span).
  localparam int TWO_FIRST = 120;
  localparam int TWO_LAST = 160;
  localparam int TWO_PAIRS = LINES_MAX / 2;

  int two_worst = 0;
  int two_worst_n = 0;
  int two_side_worst [2] = '{0, 0};

  task automatic layered_two_band(input int band, input int bands, input int spans [$], input bit left [$]);
    int first;
    int cycles;
    string label;
    label = $sformatf("band %0d of %0d", band, bands);
    power_on();
    background = 32'h2040_6080;
    write_bg(background);
    $display("%s: column %0d, N = %0d to %0d on the even lines", label, COLUMN, spans[0], spans[spans.size() - 1]);
    put_band(2 * spans.size());
    put_fill_table(-1);
    foreach (spans[p]) begin
      first = LINE_PIXELS - 2 * spans[p];
      put_record(COLUMN + first, 2 * p, 1, 1, 1'b1);
      put_record(COLUMN + first, 2 * p, 1, 100, 1'b1);
      for (int j = 1; j < spans[p]; j++)
        put_record(COLUMN + first + 2 * j, 2 * p, 1, 0, 1'b1);
      for (int k = 0; k < 256 - (spans[p] + 1); k++)
        put_record(COLUMN + 1100 + k, 2 * p, 1, 5, 1'b1);
      for (int k = 0; k < 256; k++)
        put_record(left[p] ? COLUMN - 400 + k : COLUMN + 1030 + k, 2 * p + 1, 1, 5 + k % 3, 1'b1);
    end
    close_band();
    image_total = 0;
    model_band();
    start_band();
    finish_band(label);

    // Time the odd lines
    for (int line = 1; line < band_lines; line++) begin
      cycles = line_last_at[line] - line_last_at[line - 1];
      if (line % 2 == 0) begin
        $display("  %s: line %0d (N = %0d) took %0d cycles after the line before, not held", label, line,
                 spans[line / 2], cycles);
        continue;
      end
      $display("  %s: line %0d, edges %s of the column, took %0d cycles after line %0d (N = %0d)", label, line,
               left[line / 2] ? "left" : "right", cycles, line - 1, spans[line / 2]);
      if (cycles > two_worst) begin
        two_worst = cycles;
        two_worst_n = spans[line / 2];
      end
      if (cycles > two_side_worst[left[line / 2]])
        two_side_worst[left[line / 2]] = cycles;
      if (cycles > LINE_CYCLES_MAX)
        miss($sformatf("%s: line %0d took %0d cycles after line %0d (N = %0d), more than %0d",
                       label, line, cycles, line - 1, spans[line / 2], LINE_CYCLES_MAX));
    end
  endtask

  // Sweep N twice, with the odd line's edges on the other side the second
  // time, eight line pairs to a band
  task automatic test_layered_two();
    int spans [$];
    bit left [$];
    int all_spans [$];
    bit all_left [$];
    int bands;
    for (int pass = 0; pass < 2; pass++)
      for (int n = TWO_FIRST; n <= TWO_LAST; n++) begin
        all_spans.push_back(n);
        all_left.push_back((n - TWO_FIRST + pass) % 2 == 0);
      end
    bands = (all_spans.size() + TWO_PAIRS - 1) / TWO_PAIRS;
    for (int band = 0; band < bands; band++) begin
      spans.delete();
      left.delete();
      for (int p = band * TWO_PAIRS; p < all_spans.size() && p < (band + 1) * TWO_PAIRS; p++) begin
        spans.push_back(all_spans[p]);
        left.push_back(all_left[p]);
      end
      layered_two_band(band + 1, bands, spans, left);
    end
    $display("  worst odd line with its edges left and right of the column: %0d and %0d cycles", two_side_worst[1],
             two_side_worst[0]);
    $display("FIGURE layered_two_cycles %0d", two_worst);
    $display("FIGURE layered_two_n %0d", two_worst_n);
  endtask

  // Image band for the reset runs

  // An opaque image over the whole column is the top level on every line,
  // so every pixel is its image word. 160 records a line of lower levels
  // keep the edge stream moving, and the image stream carries 512 words a
  // line.
  localparam int IMAGE_LEVEL = 50;
  localparam int RESET_BAND_LINES = 8;
  int image_tag = 0;

  task automatic build_image_band();
    put_band(RESET_BAND_LINES);
    put_fill_table(IMAGE_LEVEL);
    put_image(IMAGE_LEVEL, RESET_BAND_LINES);
    for (int line = 0; line < RESET_BAND_LINES; line++) begin
      put_record(COLUMN - 8, line, 1, IMAGE_LEVEL, 1'b1);
      for (int k = 0; k < 160; k++)
        put_record(COLUMN + 6 * k + line % 5, line, 1, 10 + k % 30, 1'b1);
    end
    close_band();
  endtask

  // Give the image words a new tag, so that a word left from before a reset
  // shows as a wrong pixel
  task automatic tag_image_words();
    logic [31:0] even;
    logic [31:0] odd;
    image_tag = image_tag + 1;
    image_total = RESET_BAND_LINES * LINE_PAIRS;
    for (int word = 0; word < image_total; word++) begin
      even = {8'h5C ^ 8'(image_tag), 8'(word / LINE_PAIRS), 16'(word % LINE_PAIRS)};
      odd = {8'hA3 ^ 8'(image_tag), 8'(word / LINE_PAIRS), 16'(word % LINE_PAIRS) ^ 16'h8000};
      image_mem[word] = {odd, even};
      pixel_mem[word] = {odd, even};
    end
  endtask

  // Ring reset with the core held

  task automatic test_ring_reset_core_held();
    frame_t frame;
    int unsigned stamps [10];
    int unsigned stamp;
    int index;
    string shown;

    // RING_STATUS in the first ten served slots, core in reset
    hold_both();
    $display("ring_rst_n rises while rst_n stays low; RING_STATUS read in the first ten slots that the node serves");
    ring_release();
    for (int slot = 0; slot < 10; slot++)
      ring_present(1'b0, NODE, ADDR_RING_STATUS, '0, stamps[slot]);
    ring_idle();
    repeat (3) wait_ring_fall();
    shown = "";
    for (int slot = 0; slot < 10; slot++) begin
      index = frame_at(stamps[slot]);
      if (index < 0) begin
        miss($sformatf("no frame left in the slot of RING_STATUS read %0d after the ring reset", slot + 1));
        shown = {shown, " -"};
        continue;
      end
      frame = ring_frames[index];
      shown = {shown, $sformatf(" %0d", frame.data[0])};
      if (!answers(frame, 1'b0, ADDR_RING_STATUS) || frame.error !== 1'b0)
        miss($sformatf("RING_STATUS read %0d after the ring reset came back with ack %b error %b addr %02h",
                       slot + 1, frame.ack, frame.error, frame.addr));
      else if (frame.data[0] !== 1'b1)
        miss($sformatf("RING_STATUS read %0d after the ring reset reads %08h, bit 0 is 0 while rst_n is low",
                       slot + 1, frame.data));
      else if (frame.data[31:1] !== '0)
        miss($sformatf("RING_STATUS read %0d after the ring reset reads %08h, with no access pending",
                       slot + 1, frame.data));
    end
    $display("  RING_STATUS bit 0 in slots 1 to 10:%s", shown);
    ring_frames.delete();

    // BG_COLOR read in the first served slot, then a write in the second,
    // each after a ring reset of its own
    for (int slot = 1; slot <= 2; slot++) begin
      wait_ring_fall();
      #1 ring_rst_n = 1'b0;
      repeat (3) wait_ring_fall();
      ring_release();
      if (slot == 2)
        ring_idle();
      ring_present(slot == 2, NODE, ADDR_BG_COLOR, 32'hDEAD_BEEF, stamp);
      ring_idle();
      repeat (3) wait_ring_fall();
      index = frame_at(stamp);
      if (index >= 0 && answers(ring_frames[index], slot == 2, ADDR_BG_COLOR) && ring_frames[index].error === 1'b1) begin
        $display("  BG_COLOR %s in served slot %0d answered in place with error 1", slot == 2 ? "write" : "read", slot);
        if (ring_frames[index].data !== 32'hDEAD_BEEF)
          miss($sformatf("the error answer to the BG_COLOR %s carries data %08h, not its request's",
                         slot == 2 ? "write" : "read", ring_frames[index].data));
      end else begin
        miss($sformatf("the BG_COLOR %s in served slot %0d after the ring reset, core in reset, was not answered in place with error 1",
                       slot == 2 ? "write" : "read", slot));
        // Show when the taken request comes back, if it does
        for (int wait_cycle = 0; wait_cycle < 100; wait_cycle++) begin
          wait_ring_fall();
          index = -1;
          foreach (ring_frames[i])
            if (ring_frames[i].stamp > stamp && answers(ring_frames[i], slot == 2, ADDR_BG_COLOR))
              index = i;
          if (index >= 0)
            break;
        end
        if (index >= 0)
          $display("  the request came back %0d ring cycles after its slot, error %b",
                   ring_frames[index].stamp - stamp, ring_frames[index].error);
        else
          $display("  the request did not come back within 100 ring cycles");
      end
      ring_frames.delete();
    end

    // Release the core; the refused write must have changed nothing
    wait_clk_fall();
    #1 rst_n = 1'b1;
    wait_core_ready("after the core reset");
    ring_access(1'b0, ADDR_BG_COLOR, '0, 1'b0, frame);
    $display("  BG_COLOR %08h after the core reset", frame.data);
    if (frame.error || frame.data !== 32'h0)
      miss($sformatf("BG_COLOR reads %08h error %b after the refused requests, expected 0", frame.data, frame.error));

    // Ring reset alone with a band in flight
    background = 32'h1234_5678;
    write_bg(background);
    build_image_band();
    tag_image_words();
    start_band();
    wait_lines(2, "the band before the ring reset");
    $display("ring reset alone after %0d lines; RING_STATUS read in the first ten slots that the node serves",
             pixel_lines);
    wait_ring_fall();
    #1 ring_rst_n = 1'b0;
    repeat (3) wait_ring_fall();
    ring_release();
    for (int slot = 0; slot < 10; slot++)
      ring_present(1'b0, NODE, ADDR_RING_STATUS, '0, stamps[slot]);
    ring_idle();
    repeat (3) wait_ring_fall();
    shown = "";
    for (int slot = 0; slot < 10; slot++) begin
      index = frame_at(stamps[slot]);
      if (index < 0) begin
        miss($sformatf("no frame left in the slot of RING_STATUS read %0d after the ring reset alone", slot + 1));
        shown = {shown, " -"};
        continue;
      end
      frame = ring_frames[index];
      shown = {shown, $sformatf(" %0d", frame.data[0])};
      if (!answers(frame, 1'b0, ADDR_RING_STATUS) || frame.error !== 1'b0)
        miss($sformatf("RING_STATUS read %0d after the ring reset alone came back with ack %b error %b addr %02h",
                       slot + 1, frame.ack, frame.error, frame.addr));
      // Bit 0 may show the core not ready until the ring has seen it ready,
      // which takes two ring slots after the reset
      else if (slot >= 3 && frame.data[0] !== 1'b0)
        miss($sformatf("RING_STATUS read %0d after the ring reset alone reads %08h, the core is running",
                       slot + 1, frame.data));
      else if (frame.data[31:1] !== '0)
        miss($sformatf("RING_STATUS read %0d after the ring reset alone reads %08h, with no access pending",
                       slot + 1, frame.data));
    end
    $display("  RING_STATUS bit 0 in slots 1 to 10:%s", shown);
    ring_frames.delete();
    ring_access(1'b0, ADDR_BG_COLOR, '0, 1'b0, frame);
    $display("  BG_COLOR %08h error %b after the ring reset alone", frame.data, frame.error);
    if (frame.error || frame.data !== background)
      miss($sformatf("BG_COLOR reads %08h error %b after the ring reset alone, expected %08h",
                     frame.data, frame.error, background));
    finish_band("the band across the ring reset");
  endtask

  // Reset phases

  // Wait on falling edges for an instant with a band in flight at which an
  // edge, an image and a pixel word moved on the last rising edge
  task automatic wait_traffic(input int lines);
    int tries;
    wait_lines(lines, "the band before the reset");
    for (tries = 0; tries < 5000; tries++) begin
      if (edge_move && image_move && pixel_move)
        break;
      wait_clk_fall();
    end
    $display("  %0d lines out, edge %0d, image %0d and pixel %0d moved on the last rising edge",
             pixel_lines, edge_move, image_move, pixel_move);
  endtask

  // Drop rst_n fall_offset ns after a rising edge and raise it hold falling
  // edges later rise_offset ns after one. The handshakes fall with the pin
  // and stay 0 until it rises. After the rise edge_tready first rises on the
  // third rising edge, img_tready on the second at the earliest, and the word
  // offered since before the release moves on the fourth (interface, section
  // Resets).
  task automatic core_reset_phase(input real fall_offset, input real rise_offset, input int hold);
    wait_traffic(2);
    to_clk_phase(fall_offset);
    rst_n = 1'b0;
    $display("  rst_n falls at %0.3f ns, %0.3f ns after a rising edge of clk", $realtime, fall_offset);

    // Check just after the fall, still inside the budget's window
    #0.01;
    core_held = 1'b1;
    if (edge_tready !== 1'b0 || img_tready !== 1'b0 || pix_tvalid !== 1'b0)
      miss($sformatf("edge_tready %b img_tready %b pix_tvalid %b 0.01 ns after rst_n fell",
                     edge_tready, img_tready, pix_tvalid));

    // Offer the next band from before the release. A pixel word that moved
    // on the edge before the fall is checked on the falling edge after it,
    // so the reference changes two falling edges later.
    repeat (2) wait_clk_fall();
    tag_image_words();
    start_band();
    repeat (hold) wait_clk_fall();
    to_clk_phase(rise_offset);
    core_held = 1'b0;
    rst_n = 1'b1;
    $display("  rst_n rises at %0.3f ns, %0.3f ns after a rising edge of clk", $realtime, rise_offset);

    wait_clk_rise();
    wait_clk_fall();
    if ($sampled(edge_tready) !== 1'b0 || $sampled(img_tready) !== 1'b0 || $sampled(pix_tvalid) !== 1'b0)
      miss($sformatf("edge_tready %b img_tready %b pix_tvalid %b after the first rising edge after rst_n rose",
                     $sampled(edge_tready), $sampled(img_tready), $sampled(pix_tvalid)));
    wait_clk_rise();
    wait_clk_fall();
    if ($sampled(edge_tready) !== 1'b0 || $sampled(pix_tvalid) !== 1'b0)
      miss($sformatf("edge_tready %b pix_tvalid %b after the second rising edge after rst_n rose",
                     $sampled(edge_tready), $sampled(pix_tvalid)));
    wait_clk_rise();
    wait_clk_fall();
    if ($sampled(edge_tready) !== 1'b1)
      miss($sformatf("edge_tready %b after the third rising edge after rst_n rose", $sampled(edge_tready)));

    // The word offered since before the release moves on the next edge
    wait_clk_rise();
    wait_clk_fall();
    if (!edge_move)
      miss("the edge word offered since before the release did not move on the fourth rising edge after it");
  endtask

  // Drop ring_rst_n fall_offset ns after a rising edge of ring_clk with a
  // frame for another node in every slot, and raise it hold falling edges
  // later rise_offset ns after one. ring_out_valid falls with the pin, the
  // frames of the first two slots after the rise are lost, and the third
  // passes.
  task automatic ring_reset_phase(input real fall_offset, input real rise_offset, input int hold);
    wait_ring_fall();
    to_ring_phase(fall_offset);
    ring_rst_n = 1'b0;
    $display("  ring_rst_n falls at %0.3f ns, %0.3f ns after a rising edge of ring_clk", $realtime, fall_offset);
    #0.01;
    ring_held = 1'b1;
    if (ring_out_valid !== 1'b0)
      miss($sformatf("ring_out_valid %b 0.01 ns after ring_rst_n fell", ring_out_valid));
    repeat (hold) wait_ring_fall();
    to_ring_phase(rise_offset);
    ring_held = 1'b0;
    ring_rst_n = 1'b1;
    $display("  ring_rst_n rises at %0.3f ns, %0.3f ns after a rising edge of ring_clk", $realtime, rise_offset);
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      wait_ring_rise();
      wait_ring_fall();
      if ($sampled(ring_out_valid) !== 1'b0)
        miss($sformatf("ring_out_valid %b after rising edge %0d after ring_rst_n rose", $sampled(ring_out_valid),
                       edge_count));
    end
    wait_ring_rise();
    wait_ring_fall();
    if ($sampled(ring_out_valid) !== 1'b1 || $sampled(ring_out_node) != OTHER_NODE
        || $sampled(ring_out_data) !== ring_cycle)
      miss($sformatf("the frame of the third slot after ring_rst_n rose did not pass (valid %b node %0d data %08h, slot %0d)",
                     $sampled(ring_out_valid), $sampled(ring_out_node), $sampled(ring_out_data), ring_cycle));
  endtask

  // Offsets after a rising edge: 0.1 ns, half the budget and the budget
  // less 0.05 ns, each fall paired with the two other rise offsets
  task automatic test_reset_phase();
    real fall_offsets [6];
    real rise_offsets [6];
    real ring_fall_offsets [6];
    real ring_rise_offsets [6];
    frame_t frame;
    fall_offsets = '{0.1, core_budget_ns / 2.0, core_budget_ns - 0.05, 0.1, core_budget_ns / 2.0,
                     core_budget_ns - 0.05};
    rise_offsets = '{core_budget_ns / 2.0, core_budget_ns - 0.05, 0.1, core_budget_ns - 0.05, 0.1,
                     core_budget_ns / 2.0};
    ring_fall_offsets = '{0.1, ring_budget_ns / 2.0, ring_budget_ns - 0.05, 0.1, ring_budget_ns / 2.0,
                          ring_budget_ns - 0.05};
    ring_rise_offsets = '{ring_budget_ns / 2.0, ring_budget_ns - 0.05, 0.1, ring_budget_ns - 0.05, 0.1,
                          ring_budget_ns / 2.0};
    $display("rst_n budget %0.3f ns after clk, ring_rst_n budget %0.3f ns after ring_clk", core_budget_ns,
             ring_budget_ns);

    power_on();
    core_watch = 1'b1;
    ring_watch = 1'b1;
    build_image_band();
    tag_image_words();
    start_band();
    for (int i = 0; i < 6; i++) begin
      $display("core reset %0d of 6", i + 1);
      core_reset_phase(fall_offsets[i], rise_offsets[i], 6 + i);
    end
    finish_band("the band after the last core reset");
    wait_core_ready("after the core resets");

    tag_image_words();
    start_band();
    wait_lines(1, "the band across the ring resets");
    ring_traffic = 1'b1;
    repeat (4) wait_ring_fall();
    for (int i = 0; i < 6; i++) begin
      $display("ring reset %0d of 6, %0d lines out", i + 1, pixel_lines);
      ring_reset_phase(ring_fall_offsets[i], ring_rise_offsets[i], 3 + i);
    end
    stop_ring_traffic();
    $display("  %0d handshake changes of the core and %0d of the ring came after a rising edge, inside the budget",
             core_gated, ring_gated);
    wait_core_ready("after the ring resets");
    ring_access(1'b0, ADDR_ID, '0, 1'b1, frame);
    if (frame.error || frame.data !== 32'h4B42_0000 + FILL_LEVELS)
      miss($sformatf("ID reads %08h error %b after the ring resets", frame.data, frame.error));
    finish_band("the band across the ring resets");
  endtask

  // Sequence

  int unsigned run_start_cycle = 0;
  bit run_active = 1'b0;

  initial begin
    string tests[$];
    int start;
    realtime run_start;
    int run_misses;
    if (!$value$plusargs("test=%s", test_name)) test_name = "layered_pair";
    $display("stress tests %s, clk period %0.3f ns, %0d fill levels", test_name, period_ns, FILL_LEVELS);

    // Run each test of a comma-separated list, each from its own power-on reset
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (tests[t]) begin
      run_name = tests[t];
      run_misses = misses;
      run_start = $realtime;
      run_start_cycle = clk_cycle;
      run_active = 1'b1;
      $display("test %s", run_name);
      case (run_name)
        "layered_pair": test_layered_pair();
        "layered_next": test_layered_next();
        "layered_two": test_layered_two();
        "ring_reset_core_held": test_ring_reset_core_held();
        "reset_phase": test_reset_phase();
        default: fail($sformatf("unknown test %s", run_name));
      endcase
      repeat (700) wait_clk_fall();
      run_active = 1'b0;
      $display("test %s done, %0d checks missed, %0.1f us simulated", run_name, misses - run_misses,
               ($realtime - run_start) / 1000.0);
    end
    if (misses != 0) begin
      $display("STRESS BENCH FAIL %0d checks missed in %s", misses, test_name);
      $fatal(1, "stress testbench checks missed");
    end
    $display("STRESS BENCH PASS");
    $finish;
  end

  // Watchdog

  initial begin
    forever begin
      wait_clk_fall();
      if (run_active && clk_cycle - run_start_cycle > RUN_CYCLES_MAX)
        fail($sformatf("time-out: the run did not end within %0d cycles", RUN_CYCLES_MAX));
    end
  end

endmodule
