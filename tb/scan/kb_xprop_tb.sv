// Four-state reset testbench
`timescale 1ns/1ps

`ifndef KB_FILL_LEVELS
`define KB_FILL_LEVELS 128
`endif

module kb_xprop_tb;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 3.1;
  localparam int RESET_RING_CYCLES = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int BAND_LINES = 2;
  localparam int LINE_WORDS = 512;
  localparam int OUTPUT_TIMEOUT = 20000;
  localparam int RING_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 10;
  localparam logic [3:0] NODE = 4'd1;
  localparam logic [7:0] FILL_LEVEL = 8'd3;
  localparam int FILL_LEVELS = `KB_FILL_LEVELS;
  localparam logic [31:0] EXPECTED_ID = 32'h4B42_0000 + 32'(FILL_LEVELS);

  // Read the period before any process starts, so that every one sees it
  function automatic real clock_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    return period;
  endfunction

  real clk_period_ns = clock_period();

  // Every input starts unknown and the design holds no reset value
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic edge_tvalid;
  logic [63:0] edge_tdata;
  logic edge_tuser;
  logic edge_tlast;
  logic img_tvalid;
  logic [63:0] img_tdata;
  logic img_tlast;
  logic pix_tready;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic ring_in_error;
  logic [3:0] ring_in_node;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;

  wire edge_tready;
  wire img_tready;
  wire pix_tvalid;
  wire [63:0] pix_tdata;
  wire pix_tuser;
  wire pix_tlast;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire ring_out_error;
  wire [3:0] ring_out_node;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [8:0] scan_out;

  kangaroo_bre dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_error(ring_in_error),
    .ring_in_node(ring_in_node),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_error(ring_out_error),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(clk_period_ns / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Unknown control outputs, counted per output once its domain leaves reset
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_total = 0;
  int unknown_count [string];

  function automatic void note_unknown(input string name, input logic [3:0] value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    unknown_total++;
    if (unknown_total <= REPORT_LIMIT) begin
      $display("kb_xprop_tb: %s is %b at %t", name, value, $realtime);
    end
  endfunction

  // Every process on an edge reads the outputs, and the flags and counts that
  // another process writes, as $sampled values from before the edge's time
  // step. A write in that step is then seen on the next edge, whatever order
  // the simulator runs the processes in.

  // Sample on the falling edges, half a cycle after the outputs change
  always @(negedge clk) begin
    logic [8:0] scan_seen;
    scan_seen = $sampled(scan_out);
    if ($sampled(core_checked)) begin
      core_samples++;
      if ($isunknown($sampled(edge_tready))) note_unknown("edge_tready", 4'($sampled(edge_tready)));
      if ($isunknown($sampled(img_tready))) note_unknown("img_tready", 4'($sampled(img_tready)));
      if ($isunknown($sampled(pix_tvalid))) note_unknown("pix_tvalid", 4'($sampled(pix_tvalid)));
      if ($isunknown($sampled(pix_tlast))) note_unknown("pix_tlast", 4'($sampled(pix_tlast)));
      if ($isunknown($sampled(pix_tuser))) note_unknown("pix_tuser", 4'($sampled(pix_tuser)));
      for (int chain = 0; chain < 8; chain++) begin
        if ($isunknown(scan_seen[chain])) note_unknown($sformatf("scan_out[%0d]", chain), 4'(scan_seen[chain]));
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($sampled(ring_checked)) begin
      ring_samples++;
      if ($isunknown($sampled(ring_out_valid))) note_unknown("ring_out_valid", 4'($sampled(ring_out_valid)));
      if ($isunknown($sampled(ring_out_ack))) note_unknown("ring_out_ack", 4'($sampled(ring_out_ack)));
      if ($isunknown($sampled(ring_out_error))) note_unknown("ring_out_error", 4'($sampled(ring_out_error)));
      if ($isunknown($sampled(ring_out_write))) note_unknown("ring_out_write", 4'($sampled(ring_out_write)));
      if ($isunknown($sampled(ring_out_node))) note_unknown("ring_out_node", 4'($sampled(ring_out_node)));
      if ($isunknown($sampled(scan_out[8]))) note_unknown("scan_out[8]", 4'($sampled(scan_out[8])));
    end
  end

  // Count the words and lines that leave, with pix_tready held at 1
  int pixel_words = 0;
  int unknown_words = 0;
  int lines_out = 0;

  always @(negedge clk) begin
    if ($sampled(core_checked) && $sampled(pix_tvalid) === 1'b1 && $sampled(pix_tready) === 1'b1) begin
      pixel_words++;
      if ($isunknown($sampled(pix_tdata))) begin
        unknown_words++;
      end
      if ($sampled(pix_tlast) === 1'b1) begin
        lines_out++;
      end
    end
  end

  // Wait for the first edge after the current time step. A process that
  // resumes on an edge of the other clock, or from a delay, at the instant of
  // an edge would otherwise take that edge or the next by the simulator's order.
  task automatic wait_clk_fall();
    realtime start;
    start = $realtime;
    do @(negedge clk); while ($realtime == start);
  endtask

  task automatic wait_ring_fall();
    realtime start;
    start = $realtime;
    do @(negedge ring_clk); while ($realtime == start);
  endtask

  // Offer one edge stream word from a falling edge until it moves
  // The ready seen at a falling edge is the value that the next rising edge
  // samples, because the renderer registers it.
  task automatic send_word(input logic [63:0] word, input logic user, input logic last);
    bit ready;
    edge_tdata = word;
    edge_tuser = user;
    edge_tlast = last;
    edge_tvalid = 1'b1;
    do begin
      ready = ($sampled(edge_tready) === 1'b1);
      wait_clk_fall();
    end while (!ready);
    edge_tvalid = 1'b0;
    edge_tdata = '0;
    edge_tuser = 1'b0;
    edge_tlast = 1'b0;
  endtask

  function automatic logic [63:0] edge_record(input int x, input logic direction);
    logic [63:0] word;
    word = '0;
    word[63:42] = 22'(x << 8);
    word[23:17] = 7'd0;
    word[16:10] = 7'(BAND_LINES);
    word[9:1] = 9'(FILL_LEVEL);
    word[0] = direction;
    return word;
  endfunction

  // Read one register over the ring and wait for the answer
  task automatic ring_read(input logic [7:0] address, input string name, output logic error,
                           output logic [31:0] data);
    int waited;
    bit answered;
    error = 1'bx;
    data = 'x;
    wait_ring_fall();
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = NODE;
    ring_in_addr = address;
    ring_in_data = '0;
    wait_ring_fall();
    ring_in_valid = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = '0;
    answered = 1'b0;
    for (waited = 0; waited < RING_TIMEOUT && !answered; waited++) begin
      if ($sampled(ring_out_valid) === 1'b1 && $sampled(ring_out_ack) === 1'b1) begin
        answered = 1'b1;
        error = $sampled(ring_out_error);
        data = $sampled(ring_out_data);
        $display("kb_xprop_tb: ring read of %s answered after %0d ring cycles, error %b, data %h",
                 name, waited, error, data);
      end else if ($sampled(ring_out_valid) === 1'b1) begin
        $display("kb_xprop_tb: ring read of %s came back unserved, sending it again", name);
        ring_in_valid = 1'b1;
        ring_in_node = NODE;
        ring_in_addr = address;
        wait_ring_fall();
        ring_in_valid = 1'b0;
        ring_in_node = 4'd0;
        ring_in_addr = '0;
      end else begin
        wait_ring_fall();
      end
    end
    if (!answered) begin
      $display("kb_xprop_tb: no answer to the ring read of %s within %0d ring cycles", name, RING_TIMEOUT);
      $display("XPROP FAIL");
      $fatal(1, "kb_xprop_tb: ring timeout");
    end
  endtask

  initial begin
    int waited;
    int failed;
    string names [$];
    logic id_error;
    logic [31:0] id;
    logic bg_error;
    logic [31:0] bg_color;

    $timeformat(-9, 3, " ns", 0);
    $display("kb_xprop_tb: clk period %0.3f ns, %0d fill levels, all-X start, both resets asserted after %0.3f ns",
             clk_period_ns, FILL_LEVELS, 2 * clk_period_ns);

    // Assert both resets and set the inputs to idle values
    #(2 * clk_period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    edge_tvalid = 1'b0;
    edge_tdata = '0;
    edge_tuser = 1'b0;
    edge_tlast = 1'b0;
    img_tvalid = 1'b0;
    img_tdata = '0;
    img_tlast = 1'b0;
    pix_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (RESET_RING_CYCLES) wait_ring_fall();

    // Release each reset at a falling edge of its own clock and arm its
    // checks in the same time step. The checks read the flag as sampled, so
    // each domain is first checked on the next falling edge of its clock.
    fork
      begin
        wait_clk_fall();
        rst_n = 1'b1;
        core_checked = 1'b1;
        wait_clk_fall();
      end
      begin
        wait_ring_fall();
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
        wait_ring_fall();
      end
    join
    $display("kb_xprop_tb: resets released, both domains checked from %t, idle for %0d cycles",
             $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) wait_clk_fall();

    // Read the identifier and the background color over the ring
    ring_read(8'h00, "ID", id_error, id);
    ring_read(8'h10, "BG_COLOR", bg_error, bg_color);

    // Send a band of two lines with one opaque level between two edges
    $display("kb_xprop_tb: sending a band of %0d lines at %t", BAND_LINES, $realtime);
    wait_clk_fall();
    send_word({4'd1, 37'd0, 7'(BAND_LINES - 1), 3'd0, 13'd0}, 1'b1, 1'b0);
    send_word({4'd2, 3'd0, 9'(FILL_LEVEL), 2'd0, 2'd0, 1'b0, 1'b0, 2'd0, 8'hff, 32'h1122_3344}, 1'b1, 1'b0);
    send_word(edge_record(100, 1'b1), 1'b0, 1'b0);
    send_word(edge_record(300, 1'b0), 1'b0, 1'b1);

    // Wait for the band's lines
    waited = 0;
    while ($sampled(lines_out) < BAND_LINES && waited < OUTPUT_TIMEOUT) begin
      wait_clk_fall();
      waited++;
    end
    $display("kb_xprop_tb: %0d lines out after %0d cycles, idle for %0d cycles", $sampled(lines_out), waited,
             IDLE_CYCLES);
    repeat (IDLE_CYCLES) wait_clk_fall();

    // Disarm the checks and read the counts one edge later, once every check
    // of the last checked edge has run
    core_checked = 1'b0;
    ring_checked = 1'b0;
    wait_clk_fall();
    $display("kb_xprop_tb: %0d lines and %0d pixel words out, %0d core and %0d ring samples checked",
             lines_out, pixel_words, core_samples, ring_samples);
    $display("kb_xprop_tb: %0d pixel words with unknown bits, reported but not checked", unknown_words);

    // Report each output that was unknown
    foreach (unknown_count[name]) begin
      $display("kb_xprop_tb: %s unknown at %0d sampled edges", name, unknown_count[name]);
      names.push_back(name);
    end

    // Judge the identifier, the band and the unknown samples
    failed = 0;
    if (id_error !== 1'b0 || id !== EXPECTED_ID) begin
      $display("kb_xprop_tb: ID reads %h with error %b, expected %h for %0d fill levels", id, id_error,
               EXPECTED_ID, FILL_LEVELS);
      failed++;
    end
    if (lines_out != BAND_LINES || pixel_words != BAND_LINES * LINE_WORDS) begin
      $display("kb_xprop_tb: expected %0d lines of %0d words", BAND_LINES, LINE_WORDS);
      failed++;
    end
    if (unknown_total != 0) begin
      $display("kb_xprop_tb: %0d unknown samples on %0d outputs", unknown_total, names.size());
      failed++;
    end
    if (failed != 0) begin
      $display("xprop: 0 passed, 1 failed");
      $display("XPROP FAIL");
      $fatal(1, "kb_xprop_tb: %0d of 3 checks failed", failed);
    end
    $display("xprop: 1 passed, 0 failed");
    $display("XPROP PASS");
    $finish;
  end

endmodule
