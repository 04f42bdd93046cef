// Register block testbench, revision 1
`timescale 1ns/1ps

module kb_regs_tb;

  localparam real PERIOD_NS = 8.333;
  localparam logic [7:0] ADDR_BG_COLOR = 8'h10;
  localparam logic [7:0] ADDR_COUNTER [5] = '{8'h20, 8'h21, 8'h22, 8'h23, 8'h24};
  localparam string COUNTER_NAME [5] = '{"BAD_WORDS", "OUT_OF_ORDER", "LIST_DROPS", "LINES_DONE", "BANDS_DONE"};
  localparam int RANDOM_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_request = 1'b0;
  logic request_write = 1'b0;
  logic [7:0] request_addr = '0;
  logic [31:0] request_data = '0;
  logic ring_reset_seen = 1'b0;
  logic core_ready_seen = 1'b0;
  logic [4:0] events = '0;
  wire core_acknowledge;
  wire core_ready;
  wire [31:0] answer_data;
  wire answer_error;
  wire [31:0] bg_color;

  kb_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_request(ring_request),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_data(request_data),
    .ring_reset_seen(ring_reset_seen),
    .core_ready_seen(core_ready_seen),
    .core_acknowledge(core_acknowledge),
    .core_ready(core_ready),
    .answer_data(answer_data),
    .answer_error(answer_error),
    .count_bad_word(events[0]),
    .count_out_of_order(events[1]),
    .count_list_drop(events[2]),
    .count_line(events[3]),
    .count_band(events[4]),
    .bg_color(bg_color)
  );

  initial begin
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string reason);
    $display("REGS BENCH FAIL %s (at %0t ps)", reason, $time);
    $fatal(1, "register block testbench failed");
  endtask

  // Reference counts

  // The core serves an access on the rising edge at which it sees the
  // request with its acknowledge low and core_ready high; that edge ends the
  // served cycle. The reference takes the counts and the events as they were
  // before each edge, so an event of the served cycle is counted after a clear.
  logic [31:0] reference [5] = '{0, 0, 0, 0, 0};
  logic [31:0] events_sent [5] = '{0, 0, 0, 0, 0};
  logic [31:0] returned [5] = '{0, 0, 0, 0, 0};
  logic [31:0] bg_reference = '0;
  logic [31:0] expected_data = '0;
  logic expected_error = 1'b0;
  bit answer_due = 1'b0;
  int unsigned cycle = 0;
  int unsigned served_cycle = 0;
  int served_total = 0;

  always @(posedge clk) begin
    bit serve;
    int counter;
    cycle <= cycle + 1;
    serve = $sampled(rst_n) && $sampled(ring_request) && $sampled(core_ready) === 1'b1
            && $sampled(core_acknowledge) === 1'b0 && !$sampled(ring_reset_seen);
    counter = -1;
    for (int i = 0; i < 5; i++)
      if ($sampled(request_addr) == ADDR_COUNTER[i])
        counter = i;
    if (serve) begin
      served_cycle <= cycle;
      served_total <= served_total + 1;
      answer_due <= 1'b1;
      expected_error <= 1'b0;
      if (counter >= 0)
        expected_data <= reference[counter];
      else if ($sampled(request_write))
        expected_data <= $sampled(request_data);
      else
        expected_data <= bg_reference;
      if ($sampled(request_addr) == ADDR_BG_COLOR && $sampled(request_write))
        bg_reference = $sampled(request_data);
      if (counter >= 0 && $sampled(request_write))
        returned[counter] = returned[counter] + reference[counter];
    end
    for (int i = 0; i < 5; i++) begin
      if (!$sampled(rst_n))
        continue;
      if (serve && i == counter && $sampled(request_write))
        reference[i] = 32'($sampled(events[i]));
      else
        reference[i] = reference[i] + 32'($sampled(events[i]));
      events_sent[i] = events_sent[i] + 32'($sampled(events[i]));
    end
  end

  // Driving, on the falling edge

  logic [4:0] event_mask = '0;
  int event_rate = 0;
  logic [31:0] event_random = 32'h1234_5678;
  logic [4:0] event_force = '0;
  int checked = 0;
  string phase = "reset";

  function automatic string access_name(input logic write, input logic [7:0] addr);
    string name;
    name = $sformatf("%02h", addr);
    for (int i = 0; i < 5; i++)
      if (addr == ADDR_COUNTER[i])
        name = COUNTER_NAME[i];
    if (addr == ADDR_BG_COLOR)
      name = "BG_COLOR";
    return write ? {"the clear of ", name} : {"the read of ", name};
  endfunction

  // Go to the next falling edge, drive the events of the coming cycle and
  // check an answer served on the edge just passed
  task automatic tick();
    @(negedge clk);
    event_random = xorshift(event_random);
    for (int i = 0; i < 5; i++)
      events[i] = event_force[i] || (event_mask[i] && int'(event_random[6 * i +: 6]) < event_rate);
    if (answer_due) begin
      answer_due = 1'b0;
      if (core_acknowledge !== 1'b1)
        fail($sformatf("no acknowledge after the edge of cycle %0d that served the access", served_cycle));
      if (answer_error !== expected_error || answer_data !== expected_data)
        fail($sformatf("%s: %s served in cycle %0d answered error %b data %08h, expected error %b data %08h",
                       phase, access_name(request_write, request_addr), served_cycle, answer_error, answer_data,
                       expected_error, expected_data));
      checked = checked + 1;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // Present an access from the coming cycle, hold it until served and close
  // the handshake. The access is served in the coming cycle when the block is
  // idle, which the cycle-exact cases rely on.
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] answer);
    int waited = 0;
    int served;
    served = served_total;
    ring_request = 1'b1;
    request_write = write;
    request_addr = addr;
    request_data = data;
    do begin
      tick();
      waited = waited + 1;
      if (waited > 20)
        fail($sformatf("access of %02h not served in 20 cycles", addr));
    end while (served_total == served);
    answer = answer_data;
    ring_request = 1'b0;
    waited = 0;
    while (core_acknowledge !== 1'b0) begin
      tick();
      waited = waited + 1;
      if (waited > 20)
        fail("acknowledge still high 20 cycles after the request fell");
    end
  endtask

  task automatic read_expect(input int counter, input logic [31:0] value, input string what);
    logic [31:0] answer;
    access(1'b0, ADDR_COUNTER[counter], 32'hFFFF_FFFF, answer);
    if (answer !== value)
      fail($sformatf("%s reads %08h %s, expected %08h", COUNTER_NAME[counter], answer, what, value));
  endtask

  task automatic clear_expect(input int counter, input logic [31:0] value, input string what);
    logic [31:0] answer;
    access(1'b1, ADDR_COUNTER[counter], 32'hA5A5_0000 + counter, answer);
    if (answer !== value)
      fail($sformatf("clear of %s %s returned %08h, expected %08h", COUNTER_NAME[counter], what, answer, value));
  endtask

  // Send events to one counter in the coming cycles, one a cycle. An access
  // presented right after is served in the cycle of the last event.
  task automatic run_up(input int counter, input int count);
    event_force = '0;
    event_force[counter] = 1'b1;
    repeat (count) tick();
    event_force = '0;
  endtask

  // Leave the coming cycle without events
  task automatic quiet_cycle();
    event_force = '0;
    tick();
  endtask

  // The cases

  task automatic reads_unchanged();
    logic [31:0] answer;
    phase = "reads";
    $display("reads from reset, BG_COLOR, and reads that never clear");
    for (int c = 0; c < 5; c++)
      read_expect(c, 32'h0, "from reset");
    access(1'b1, ADDR_BG_COLOR, 32'h0102_0304, answer);
    access(1'b0, ADDR_BG_COLOR, 32'h0, answer);
    if (bg_color !== 32'h0102_0304)
      fail($sformatf("bg_color %08h after its write", bg_color));
    for (int c = 0; c < 5; c++) begin
      run_up(c, c + 3);
      idle(2);
      read_expect(c, c + 3, "after its events");
      read_expect(c, c + 3, "read again");
      clear_expect(c, c + 3, "after two reads");
      read_expect(c, 32'h0, "after its clear");
    end
  endtask

  // An event in the served cycle is left out of the value returned and read
  // as 1 afterwards, and an event in the cycle before is returned
  task automatic event_in_served_cycle();
    phase = "event in the served cycle";
    $display("an event in the served cycle of a clear, and in the cycle before");
    for (int c = 0; c < 5; c++) begin
      run_up(c, 5);
      clear_expect(c, 32'd4, "with an event in its served cycle");
      idle(3);
      read_expect(c, 32'd1, "after a clear with an event in its served cycle");
      run_up(c, 3);
      quiet_cycle();
      clear_expect(c, 32'd4, "with an event in the cycle before");
      idle(3);
      read_expect(c, 32'd0, "after a clear with an event in the cycle before");
      $display("  %s: 4 returned and 1 left with the event in the served cycle, 4 and 0 with it a cycle earlier",
               COUNTER_NAME[c]);
    end
  endtask

  // A clear while the low half wraps or its carry into the upper half is
  // pending, reached after 65,535 events
  task automatic carry_cases();
    phase = "carry into the upper half";
    $display("clears at the carry into the upper half");
    for (int c = 0; c < 5; c++) begin
      // Low half at ffff, the wrapping event in the served cycle
      run_up(c, 65536);
      clear_expect(c, 32'h0000_FFFF, "with the wrapping event in its served cycle");
      idle(4);
      read_expect(c, 32'd1, "after a clear with the wrapping event in its served cycle");
      clear_expect(c, 32'd1, "back to 0");

      // Carry pending in the served cycle, no event there
      run_up(c, 65536);
      quiet_cycle();
      clear_expect(c, 32'h0001_0000, "with the carry pending in its served cycle");
      idle(4);
      read_expect(c, 32'd0, "after a clear with the carry pending in its served cycle");

      // Carry pending and an event in the served cycle
      run_up(c, 65537);
      clear_expect(c, 32'h0001_0000, "with the carry pending and an event in its served cycle");
      idle(4);
      read_expect(c, 32'd1, "after a clear with the carry pending and an event in its served cycle");
      clear_expect(c, 32'd1, "back to 0");

      // Read while the carry is pending, and the count after it settles
      run_up(c, 65536);
      quiet_cycle();
      read_expect(c, 32'h0001_0000, "with the carry pending");
      read_expect(c, 32'h0001_0000, "after the carry");
      clear_expect(c, 32'h0001_0000, "after the carry");
      $display("  %s: ffff then 1, 10000 then 0, 10000 then 1, and 10000 read with the carry pending",
               COUNTER_NAME[c]);
    end
  endtask

  // Events on every cycle of all five counters around clears of each
  task automatic events_every_cycle();
    phase = "events on every cycle";
    $display("clears with events on every cycle of all five counters");
    event_mask = '1;
    event_rate = 64;
    idle(10);
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < 5; c++) begin
        clear_expect(c, reference[c], "with events on every cycle");
        idle(round);
      end
    event_mask = '0;
    idle(4);
  endtask

  // Random events and accesses, every answer against the reference
  task automatic random_accesses();
    logic [31:0] answer;
    logic [31:0] pick;
    int clears = 0;
    int reads = 0;
    int others = 0;
    int unsigned start;
    phase = "random accesses";
    $display("random events and accesses for %0d cycles", RANDOM_CYCLES);
    pick = 32'h9E37_79B9;
    event_mask = '1;
    event_rate = 32;
    start = cycle;
    while (cycle < start + RANDOM_CYCLES) begin
      pick = xorshift(pick);
      if (pick[2:0] < 3) begin
        access(1'b1, ADDR_COUNTER[pick[10:8] % 5], pick, answer);
        clears = clears + 1;
      end else if (pick[2:0] < 6) begin
        access(1'b0, ADDR_COUNTER[pick[10:8] % 5], pick, answer);
        reads = reads + 1;
      end else begin
        access(pick[3], ADDR_BG_COLOR, pick, answer);
        others = others + 1;
      end
      idle(pick[7:4] % 6);
      event_rate = pick[16] ? 64 : int'(pick[21:17]) * 2;
    end
    event_mask = '0;
    idle(4);
    $display("  %0d clears, %0d reads and %0d BG_COLOR accesses, each answer as the reference", clears, reads, others);
  endtask

  // The count read at the end plus every count returned is every event sent
  task automatic totals();
    logic [31:0] answer;
    phase = "totals";
    $display("returned and final counts against the events sent");
    for (int c = 0; c < 5; c++) begin
      access(1'b0, ADDR_COUNTER[c], 32'h0, answer);
      $display("  %s: %0d events sent, %0d returned by clears, %0d read at the end",
               COUNTER_NAME[c], events_sent[c], returned[c], answer);
      if (returned[c] + answer !== events_sent[c])
        fail($sformatf("%s: %0d returned plus %0d read is not the %0d events sent",
                       COUNTER_NAME[c], returned[c], answer, events_sent[c]));
    end
  endtask

  initial begin
    $display("kb_regs revision 1, clk period %0.3f ns", PERIOD_NS);

    // Leave reset and raise core_ready as the ring node would see it
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (core_ready !== 1'b1) begin
      tick();
      if (cycle > 20)
        fail("core_ready did not rise after the reset");
    end
    core_ready_seen = 1'b1;
    idle(2);

    reads_unchanged();
    event_in_served_cycle();
    carry_cases();
    events_every_cycle();
    random_accesses();
    totals();
    $display("REGS BENCH PASS: %0d answers checked in %0d cycles", checked, cycle);
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog: the run did not finish in 20 ms");
  end

endmodule
