// Scan shift testbench
`timescale 1ns/1ps

module kb_scan_tb;

  localparam int CHAINS = 9;
  localparam int LENGTH_MAX = 4096;
  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_BEFORE_EDGE_NS = 10.0;
  localparam int PATTERN_MARGIN = 100;
  localparam int SEARCH_RANGE = 64;
  localparam int PROGRESS_EVERY = 500;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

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

  // Hold both resets off and test mode on, so the pins reach every flop
  kangaroo_bre dut (
    .clk(clk),
    .rst_n(1'b1),
    .edge_tvalid(1'b0),
    .edge_tready(edge_tready),
    .edge_tdata(64'd0),
    .edge_tuser(1'b0),
    .edge_tlast(1'b0),
    .img_tvalid(1'b0),
    .img_tready(img_tready),
    .img_tdata(64'd0),
    .img_tlast(1'b0),
    .pix_tvalid(pix_tvalid),
    .pix_tready(1'b0),
    .pix_tdata(pix_tdata),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_ack(1'b0),
    .ring_in_error(1'b0),
    .ring_in_node(4'd0),
    .ring_in_addr(8'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_error(ring_out_error),
    .ring_out_node(ring_out_node),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift rate
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit pattern [CHAINS][2 * LENGTH_MAX];
  logic observed [CHAINS][2 * LENGTH_MAX];
  int pattern_length;
  int cycles;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // Build 0110, a walking one, a walking zero, then pseudo-random bits
  // Each chain gets its own random bits, so that two chains crossed over
  // cannot pass, and a random tail has no period that a wrong length could
  // match.
  task automatic build_pattern(input int chain);
    int position;
    logic [31:0] state;
    position = 0;
    for (int index = 0; index < 2 * LENGTH_MAX; index++) begin
      pattern[chain][index] = 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
      pattern[chain][position++] = (index == 1 || index == 2);
    end
    for (int polarity = 1; polarity >= 0; polarity--) begin
      for (int run = 1; run <= 8; run++) begin
        pattern[chain][position++] = polarity[0];
        for (int index = 0; index < run; index++) begin
          pattern[chain][position++] = !polarity[0];
        end
      end
    end
    state = 32'h6b43_a9b5 ^ (chain * 32'h9e37_79b9);
    while (position < pattern_length) begin
      state = xorshift(state);
      pattern[chain][position++] = state[0];
    end
  endtask

  // Find the delay at which scan_out matches, near the expected length
  function automatic int matching_delay(input int chain);
    int first;
    int last;
    first = (length[chain] > SEARCH_RANGE) ? length[chain] - SEARCH_RANGE : 1;
    last = length[chain] + SEARCH_RANGE;
    for (int delay = first; delay <= last; delay++) begin
      bit same;
      same = 1'b1;
      for (int index = 0; index < pattern_length && index + delay < cycles; index++) begin
        if (observed[chain][index + delay] !== pattern[chain][index]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int chains;
    int longest;
    int passed;
    int failed;

    // Read the chain lengths
    if (!$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "kb_scan_tb: +chains is missing");
    end
    if (chains != CHAINS) begin
      $fatal(1, "kb_scan_tb: the report lists %0d chains, the ports have %0d", chains, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "kb_scan_tb: +chain%0d_length is missing", chain);
      end
      if (length[chain] < 1 || length[chain] > LENGTH_MAX) begin
        $fatal(1, "kb_scan_tb: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_length = longest + PATTERN_MARGIN;
    cycles = pattern_length + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain);
    end
    $display("kb_scan_tb: %0d chains, longest %0d, pattern of %0d bits, %0d shift cycles at %0.1f ns",
             CHAINS, longest, pattern_length, cycles, PERIOD_NS);

    // Shift, sampling scan_out and then setting scan_in ahead of each edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS - INPUT_BEFORE_EDGE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < pattern_length) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % PROGRESS_EVERY == 0) begin
        $display("kb_scan_tb: shift cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each chain's output with its input delayed by its length
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      errors = 0;
      first_error = -1;
      for (int index = 0; index < pattern_length; index++) begin
        if (observed[chain][index + length[chain]] !== pattern[chain][index]) begin
          if (first_error < 0) begin
            first_error = index;
          end
          errors++;
        end
      end
      if (errors == 0) begin
        passed++;
        $display("kb_scan_tb: chain %0d length %0d pass, %0d bits", chain, length[chain], pattern_length);
      end else begin
        int delay;
        failed++;
        delay = matching_delay(chain);
        $display("kb_scan_tb: chain %0d length %0d FAIL, %0d of %0d bits differ, first at bit %0d (expected %b, got %b)",
                 chain, length[chain], errors, pattern_length, first_error, pattern[chain][first_error],
                 observed[chain][first_error + length[chain]]);
        if (delay < 0) begin
          $display("kb_scan_tb: chain %0d output matches no delay within %0d cycles of its length",
                   chain, SEARCH_RANGE);
        end else begin
          $display("kb_scan_tb: chain %0d output matches a delay of %0d cycles", chain, delay);
        end
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "kb_scan_tb: %0d chains failed", failed);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
