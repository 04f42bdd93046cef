// Four-state reset testbench
`timescale 1ns/1ps

module kb_xprop_tb;

  localparam real CLK_PERIOD_NS = 8.333;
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

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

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

  // Sample on the falling edges, half a cycle after the outputs change
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(edge_tready)) note_unknown("edge_tready", 4'(edge_tready));
      if ($isunknown(img_tready)) note_unknown("img_tready", 4'(img_tready));
      if ($isunknown(pix_tvalid)) note_unknown("pix_tvalid", 4'(pix_tvalid));
      if ($isunknown(pix_tlast)) note_unknown("pix_tlast", 4'(pix_tlast));
      if ($isunknown(pix_tuser)) note_unknown("pix_tuser", 4'(pix_tuser));
      for (int chain = 0; chain < 8; chain++) begin
        if ($isunknown(scan_out[chain])) note_unknown($sformatf("scan_out[%0d]", chain), 4'(scan_out[chain]));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) note_unknown("ring_out_valid", 4'(ring_out_valid));
      if ($isunknown(ring_out_ack)) note_unknown("ring_out_ack", 4'(ring_out_ack));
      if ($isunknown(ring_out_error)) note_unknown("ring_out_error", 4'(ring_out_error));
      if ($isunknown(ring_out_write)) note_unknown("ring_out_write", 4'(ring_out_write));
      if ($isunknown(ring_out_node)) note_unknown("ring_out_node", 4'(ring_out_node));
      if ($isunknown(scan_out[8])) note_unknown("scan_out[8]", 4'(scan_out[8]));
    end
  end

  // Count the words and lines that leave, with pix_tready held at 1
  int pixel_words = 0;
  int unknown_words = 0;
  int lines_out = 0;

  always @(negedge clk) begin
    if (core_checked && pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      pixel_words++;
      if ($isunknown(pix_tdata)) begin
        unknown_words++;
      end
      if (pix_tlast === 1'b1) begin
        lines_out++;
      end
    end
  end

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
      ready = (edge_tready === 1'b1);
      @(negedge clk);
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
  task automatic ring_read(input logic [7:0] address, input string name);
    int waited;
    bit answered;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = NODE;
    ring_in_addr = address;
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = '0;
    answered = 1'b0;
    for (waited = 0; waited < RING_TIMEOUT && !answered; waited++) begin
      if (ring_out_valid === 1'b1 && ring_out_ack === 1'b1) begin
        answered = 1'b1;
        $display("kb_xprop_tb: ring read of %s answered after %0d ring cycles, error %b, data %h",
                 name, waited, ring_out_error, ring_out_data);
      end else if (ring_out_valid === 1'b1) begin
        $display("kb_xprop_tb: ring read of %s came back unserved, sending it again", name);
        ring_in_valid = 1'b1;
        ring_in_node = NODE;
        ring_in_addr = address;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_node = 4'd0;
        ring_in_addr = '0;
      end else begin
        @(negedge ring_clk);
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
    string names [$];

    $timeformat(-9, 3, " ns", 0);
    $display("kb_xprop_tb: all-X start, both resets asserted after %0.3f ns", 2 * CLK_PERIOD_NS);

    // Assert both resets and set the inputs to idle values
    #(2 * CLK_PERIOD_NS);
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
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);

    // Release each reset at a falling edge of its own clock
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        core_checked = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    $display("kb_xprop_tb: resets released at %t, idle for %0d cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk);

    // Read the identifier and the background color over the ring
    ring_read(8'h00, "ID");
    ring_read(8'h10, "BG_COLOR");

    // Send a band of two lines with one opaque level between two edges
    $display("kb_xprop_tb: sending a band of %0d lines at %t", BAND_LINES, $realtime);
    @(negedge clk);
    send_word({4'd1, 37'd0, 7'(BAND_LINES - 1), 3'd0, 13'd0}, 1'b1, 1'b0);
    send_word({4'd2, 3'd0, 9'(FILL_LEVEL), 2'd0, 2'd0, 1'b0, 1'b0, 2'd0, 8'hff, 32'h1122_3344}, 1'b1, 1'b0);
    send_word(edge_record(100, 1'b1), 1'b0, 1'b0);
    send_word(edge_record(300, 1'b0), 1'b0, 1'b1);

    // Wait for the band's lines
    waited = 0;
    while (lines_out < BAND_LINES && waited < OUTPUT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("kb_xprop_tb: %0d lines and %0d pixel words out, %0d core and %0d ring samples checked",
             lines_out, pixel_words, core_samples, ring_samples);
    $display("kb_xprop_tb: %0d pixel words with unknown bits, reported but not checked", unknown_words);

    // Report each output that was unknown
    foreach (unknown_count[name]) begin
      $display("kb_xprop_tb: %s unknown at %0d sampled edges", name, unknown_count[name]);
      names.push_back(name);
    end
    if (lines_out != BAND_LINES || pixel_words != BAND_LINES * LINE_WORDS) begin
      $display("kb_xprop_tb: expected %0d lines of %0d words", BAND_LINES, LINE_WORDS);
      $display("xprop: 0 passed, 1 failed");
      $display("XPROP FAIL");
      $fatal(1, "kb_xprop_tb: the band did not come out");
    end
    if (unknown_total != 0) begin
      $display("xprop: 0 passed, 1 failed");
      $display("XPROP FAIL");
      $fatal(1, "kb_xprop_tb: %0d unknown samples on %0d outputs", unknown_total, names.size());
    end
    $display("xprop: 1 passed, 0 failed");
    $display("XPROP PASS");
    $finish;
  end

endmodule
