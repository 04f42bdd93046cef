Revision 1 testbench: counters cleared by a write, REVISION at 0x02

Checks of the released bench that revision 1 reverses, each replaced:
- registers: a write to BAD_WORDS and to LINES_DONE answered with error 1
  (now a clear that returns 0 with error 0)
- registers: a read of 0x02 answered in place with error 1 (now error 0
  and data 1)
The ring master takes a counter write's answer without the written data,
because it carries the count; every other write's answer must still carry
its data.
Added runs: revision, clear_words, clear_lines, clear_traffic, clear_refused.

--- a/tb/kb_tb.sv
+++ b/tb/kb_tb.sv
@@ -41,6 +41,12 @@
   localparam logic [7:0] ADDR_LIST_DROPS = 8'h22;
   localparam logic [7:0] ADDR_LINES_DONE = 8'h23;
   localparam logic [7:0] ADDR_BANDS_DONE = 8'h24;
+  localparam logic [7:0] ADDR_REVISION = 8'h02;
+  localparam logic [31:0] REVISION_VALUE = 32'h1;
+  // Cycles of the intake's pipeline allowed around a clear, and the latest
+  // release of a held line after a clearing write's slot
+  localparam int CLEAR_SLACK = 8;
+  localparam int CLEAR_OFFSET_MAX = 64;
 
   // Run options
   string test_name;
@@ -257,6 +263,10 @@
   int image_sent = 0;
   int pixel_received = 0;
   int pixel_lines = 0;
+  bit pixel_holding = 1'b0;
+
+  // Hold on the last word of a line, set only by the sequence
+  bit pixel_hold = 1'b0;
 
   // Background change in mid-band, for cases with a second pixel file
   int switch_line = -1;
@@ -505,6 +515,11 @@
 
       pixel_random = xorshift(pixel_random);
       pixel_ready = (pixel_random % 100) < $sampled(pix_ready);
+
+      // Hold a line's last word while the sequence asks for it
+      if ($sampled(pixel_hold) && $sampled(pix_tvalid) === 1'b1 && $sampled(pix_tlast) === 1'b1)
+        pixel_ready = 1'b0;
+      pixel_holding = $sampled(pixel_hold) && $sampled(pix_tvalid) === 1'b1 && $sampled(pix_tlast) === 1'b1;
       pix_tready = pixel_ready;
       pixel_held = {$sampled(pix_tlast), $sampled(pix_tuser), $sampled(pix_tdata)};
       pixel_waiting = $sampled(pix_tvalid) === 1'b1 && !pixel_ready;
@@ -580,6 +595,10 @@
     return addr == ADDR_BG_COLOR || (addr >= ADDR_BAD_WORDS && addr <= ADDR_BANDS_DONE);
   endfunction
 
+  function automatic bit counter_register(input logic [7:0] addr);
+    return addr >= ADDR_BAD_WORDS && addr <= ADDR_BANDS_DONE;
+  endfunction
+
   // Present one frame from the next falling edge; stamp is the cycle of the edge that samples it
   task automatic ring_present(input logic write, input logic ack, input logic [3:0] node,
                               input logic [7:0] addr, input logic [31:0] data, output int unsigned stamp);
@@ -683,7 +702,8 @@
             fail($sformatf("%s answered %0d cycles after its slot", what, frame.stamp - stamp));
           if (!request.in_place && frame.stamp <= stamp)
             fail($sformatf("%s answered in its own slot", what));
-          if (request.write && !frame.error && frame.data !== request.data)
+          // A counter write returns the count, every other write its data
+          if (request.write && !frame.error && !counter_register(request.addr) && frame.data !== request.data)
             fail($sformatf("%s answered with data %08h", what, frame.data));
           done = 1'b1;
         end
@@ -1416,7 +1436,7 @@
     ring_expect_error(1'b1, ADDR_ID, 1'b1);
     ring_expect_error(1'b1, ADDR_RING_STATUS, 1'b1);
     check_id();
-    ring_expect_error(1'b0, 8'h02, 1'b1);
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
     ring_expect_error(1'b0, 8'h0F, 1'b1);
     ring_expect_error(1'b0, 8'h11, 1'b1);
     ring_expect_error(1'b1, 8'h25, 1'b1);
@@ -1438,9 +1458,9 @@
     ring_expect(ADDR_BG_COLOR, 32'h0, "BG_COLOR");
     check_counters();
 
-    $display("read-only core registers refuse writes");
-    ring_expect_error(1'b1, ADDR_BAD_WORDS, 1'b0);
-    ring_expect_error(1'b1, ADDR_LINES_DONE, 1'b0);
+    $display("counters cleared from reset return 0");
+    clear_expect(ADDR_BAD_WORDS, 32'h0);
+    clear_expect(ADDR_LINES_DONE, 32'h0);
     ring_expect(ADDR_BAD_WORDS, 32'h0, "BAD_WORDS");
     ring_expect(ADDR_LINES_DONE, 32'h0, "LINES_DONE");
 
@@ -2041,6 +2061,482 @@
     run_case("counter_carry_one");
   endtask
 
+  // Revision 1 counters
+
+  function automatic string counter_name(input logic [7:0] addr);
+    case (addr)
+      ADDR_BAD_WORDS: return "BAD_WORDS";
+      ADDR_OUT_OF_ORDER: return "OUT_OF_ORDER";
+      ADDR_LIST_DROPS: return "LIST_DROPS";
+      ADDR_LINES_DONE: return "LINES_DONE";
+      default: return "BANDS_DONE";
+    endcase
+  endfunction
+
+  // Take a returned count off the count that the counter must read
+  task automatic count_cleared(input logic [7:0] addr, input logic [31:0] count);
+    case (addr)
+      ADDR_BAD_WORDS: expected_bad = expected_bad - int'(count);
+      ADDR_OUT_OF_ORDER: expected_out_of_order = expected_out_of_order - int'(count);
+      ADDR_LIST_DROPS: expected_drops = expected_drops - int'(count);
+      ADDR_LINES_DONE: expected_lines = expected_lines - int'(count);
+      default: expected_bands = expected_bands - int'(count);
+    endcase
+  endtask
+
+  // Clear a counter with a write whose data it must ignore, and return the count
+  task automatic clear_counter(input logic [7:0] addr, output logic [31:0] count);
+    ring_request(1'b1, addr, ~{24'h0, addr}, 1'b0, ACCESS, '0, "");
+    if (ring_error)
+      fail($sformatf("the clearing write of %s was answered with error", counter_name(addr)));
+    count = ring_value;
+    count_cleared(addr, count);
+  endtask
+
+  task automatic clear_expect(input logic [7:0] addr, input logic [31:0] expected);
+    logic [31:0] count;
+    clear_counter(addr, count);
+    $display("  %s cleared at %08h", counter_name(addr), count);
+    if (count !== expected)
+      fail($sformatf("the clearing write of %s returned %08h, expected %08h", counter_name(addr), count, expected));
+  endtask
+
+  // Read each counter, clear it with no traffic and read it again at 0
+  task automatic clear_idle();
+    logic [7:0] addrs [5];
+    int values [5];
+    addrs = '{ADDR_BAD_WORDS, ADDR_OUT_OF_ORDER, ADDR_LIST_DROPS, ADDR_LINES_DONE, ADDR_BANDS_DONE};
+    values = '{expected_bad, expected_out_of_order, expected_drops, expected_lines, expected_bands};
+    $display("counters cleared with no traffic after case %s", case_name);
+    foreach (addrs[i]) begin
+      ring_expect(addrs[i], values[i], counter_name(addrs[i]));
+      clear_expect(addrs[i], values[i]);
+    end
+    check_counters();
+  endtask
+
+  // Check an answer that the node gives in the request's own slot
+  task automatic take_in_place(input logic write, input logic [7:0] addr, input logic error,
+                               input logic [31:0] data, input int unsigned stamp, input string what);
+    frame_t frame;
+    ring_take(frame, what);
+    if (!frame.ack || frame.error !== error || frame.write != write || frame.node != NODE || frame.addr != addr
+        || frame.stamp != stamp || frame.data !== data)
+      fail($sformatf("%s came back with ack %b error %b write %b addr %02h data %08h, %0d cycles after its slot; expected error %b data %08h in place",
+                     what, frame.ack, frame.error, frame.write, frame.addr, frame.data, frame.stamp - stamp, error, data));
+  endtask
+
+  // REVISION reads 1 in place whatever data arrives, and refuses writes
+  task automatic test_revision();
+    frame_t frame_other;
+    int unsigned stamp;
+    power_on();
+    check_id();
+    $display("REVISION and the ring-domain registers");
+    ring_send(1'b0, 1'b0, NODE, ADDR_REVISION, 32'hFFFF_FFFF, stamp);
+    take_in_place(1'b0, ADDR_REVISION, 1'b0, REVISION_VALUE, stamp, "the read of REVISION with data ffffffff");
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    ring_send(1'b1, 1'b0, NODE, ADDR_REVISION, 32'h0000_0002, stamp);
+    take_in_place(1'b1, ADDR_REVISION, 1'b1, 32'h0000_0002, stamp, "the write of REVISION");
+    ring_send(1'b1, 1'b0, NODE, ADDR_REVISION, 32'hFFFF_FFF0, stamp);
+    take_in_place(1'b1, ADDR_REVISION, 1'b1, 32'hFFFF_FFF0, stamp, "the write of REVISION");
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    check_id();
+    ring_send(1'b1, 1'b0, NODE, ADDR_ID, 32'h0000_0002, stamp);
+    take_in_place(1'b1, ADDR_ID, 1'b1, 32'h0000_0002, stamp, "the write of ID");
+    check_id();
+    ring_expect(ADDR_RING_STATUS, 32'h0, "RING_STATUS");
+
+    // Neighbors of 0x02 stay unlisted
+    ring_send(1'b0, 1'b0, NODE, 8'h03, 32'h0000_0303, stamp);
+    take_in_place(1'b0, 8'h03, 1'b1, 32'h0000_0303, stamp, "the read of 03");
+    ring_send(1'b1, 1'b0, NODE, 8'h03, 32'h0000_0304, stamp);
+    take_in_place(1'b1, 8'h03, 1'b1, 32'h0000_0304, stamp, "the write of 03");
+    ring_send(1'b0, 1'b0, NODE, 8'h12, 32'h0000_1212, stamp);
+    take_in_place(1'b0, 8'h12, 1'b1, 32'h0000_1212, stamp, "the read of 12");
+
+    // A frame for another node at 0x02 passes unchanged
+    ring_send(1'b0, 1'b0, 4'd2, ADDR_REVISION, 32'h0000_5A5A, stamp);
+    ring_take(frame_other, "a read of 02 for node 2");
+    if (frame_other.ack || frame_other.error || frame_other.node != 4'd2 || frame_other.stamp != stamp
+        || frame_other.data !== 32'h0000_5A5A)
+      fail("a read of 02 for node 2 did not pass unchanged one cycle later");
+    ring_quiet(10, "after the accesses of REVISION");
+    check_counters();
+  endtask
+
+  // BAD_WORDS cleared over and over while the intake drops a word in every
+  // cycle. Each count must lie between the words taken from the last answer
+  // to this request and from the last request to this answer, with some
+  // cycles of slack for the intake's pipeline.
+  task automatic test_clear_words();
+    frame_t frame;
+    int unsigned stamp;
+    int unsigned stamp_last;
+    logic [31:0] count;
+    int clears = 0;
+    int sent_before;
+    int sent_after;
+    int last_before = 0;
+    int last_after = 0;
+    int lowest;
+    int highest;
+    power_on();
+    check_id();
+    load_case("counter_carry");
+    start_case("counter_carry");
+    wait (edge_sent >= 100);
+    $display("BAD_WORDS cleared while %0d dropped words enter at one a cycle", case_bad);
+
+    while (edge_sent < case_bad - 600) begin
+      sent_before = edge_sent;
+      clear_counter(ADDR_BAD_WORDS, count);
+      sent_after = ring_edge_words;
+      lowest = sent_before - last_after - CLEAR_SLACK;
+      highest = sent_after - last_before + CLEAR_SLACK;
+      if (int'(count) < lowest || int'(count) > highest)
+        fail($sformatf("clear %0d of BAD_WORDS returned %0d, outside %0d to %0d for the words taken around it",
+                       clears, count, lowest, highest));
+      if (clears % 25 == 0)
+        $display("  clear %0d: %0d words taken at the request, %0d at the answer, %0d returned",
+                 clears, sent_before, sent_after, count);
+      last_before = sent_before;
+      last_after = sent_after;
+      clears = clears + 1;
+    end
+
+    // Hold the answer back behind 40 frames for another node
+    sent_before = edge_sent;
+    ring_present(1'b1, 1'b0, NODE, ADDR_BAD_WORDS, 32'h0000_0000, stamp);
+    for (int i = 0; i < 40; i++)
+      ring_present(1'b0, 1'b0, 4'd2, 8'(i), 32'hF000_0000 + i, stamp_last);
+    ring_idle();
+    for (int i = 0; i < 40; i++) begin
+      ring_take(frame, "a frame for node 2 in a full ring");
+      if (frame.stamp != stamp + 1 + i || frame.node != 4'd2 || frame.ack || frame.addr != 8'(i)
+          || frame.data !== 32'hF000_0000 + i)
+        fail($sformatf("frame %0d of a full ring did not pass unchanged in its own slot", i));
+    end
+    ring_take(frame, "the clearing write after a full ring");
+    if (!frame.ack || frame.error || frame.node != NODE || frame.addr != ADDR_BAD_WORDS || !frame.write
+        || frame.stamp != stamp_last + 1)
+      fail($sformatf("the clearing write after a full ring came back with ack %b error %b addr %02h, %0d cycles after the first empty slot",
+                     frame.ack, frame.error, frame.addr, frame.stamp - stamp_last - 1));
+    lowest = sent_before - last_after - CLEAR_SLACK;
+    highest = frame.edge_words - last_before + CLEAR_SLACK;
+    if (frame.edge_words >= case_bad || int'(frame.data) < lowest || int'(frame.data) > highest)
+      fail($sformatf("the clearing write after a full ring returned %0d, outside %0d to %0d, with %0d words taken",
+                     frame.data, lowest, highest, frame.edge_words));
+    $display("  clear after a full ring: %0d words taken at the answer, %0d returned", frame.edge_words, frame.data);
+    count_cleared(ADDR_BAD_WORDS, frame.data);
+    core_transfers = core_transfers + 1;
+    clears = clears + 1;
+
+    finish_case();
+    if (edge_taken_at[case_bad - 1] - edge_taken_at[0] + 1 != case_bad)
+      fail($sformatf("the %0d dropped words took %0d cycles, not one each", case_bad,
+                     edge_taken_at[case_bad - 1] - edge_taken_at[0] + 1));
+    $display("  %0d clears of BAD_WORDS over %0d dropped words in %0d cycles, %0d left to read", clears, case_bad,
+             case_bad, expected_bad);
+    check_counters();
+    clear_idle();
+  endtask
+
+  // LINES_DONE and BANDS_DONE cleared while a line's last word is held. The
+  // word is released a given number of clk cycles after the rising edge of
+  // ring_clk that samples the clearing write, from 0 up, so that the line
+  // moves before, in and after the cycle in which the core serves the write.
+  // The count returned tells which: the sweep of each counter stops once the
+  // line has been counted before the clear and then after it three times.
+  task automatic test_clear_lines();
+    frame_t frame;
+    int unsigned stamp;
+    logic [7:0] addrs [2];
+    int offset [2];
+    bit counted_before [2];
+    int after_run [2];
+    bit done [2];
+    int pass [2];
+    int first_after [2];
+    int moved [2];
+    int cleared [2];
+    int since_clear;
+    int turn;
+    int counter;
+    int lines_before = 0;
+    int bands_before = 0;
+    int band_ends;
+    bit band_end [LINES_MAX];
+    int renders = 0;
+    int first;
+    string what;
+    addrs = '{ADDR_LINES_DONE, ADDR_BANDS_DONE};
+    offset = '{0, 0};
+    counted_before = '{1'b0, 1'b0};
+    after_run = '{0, 0};
+    done = '{1'b0, 1'b0};
+    pass = '{0, 0};
+    first_after = '{-1, -1};
+    cleared = '{0, 0};
+    power_on();
+    check_id();
+    $display("LINES_DONE and BANDS_DONE cleared with each line's last word released at a swept offset");
+
+    while (!done[0] || !done[1]) begin
+      if (renders == 12)
+        fail($sformatf("the sweeps of LINES_DONE and BANDS_DONE did not see the count turn (offsets %0d and %0d)",
+                       offset[0], offset[1]));
+      load_case("pass_one_line");
+      if (case_bg !== current_bg)
+        write_bg(case_bg);
+
+      // Mark the lines that end a band
+      foreach (band_end[line])
+        band_end[line] = 1'b0;
+      first = 0;
+      for (int w = 0; w < edge_total; w++) begin
+        if (edge_mem[w][64] && edge_mem[w][63:60] == 4'd1) begin
+          first = first + int'(edge_mem[w][22:16]) + 1;
+          band_end[first - 1] = 1'b1;
+        end
+      end
+      if (first != case_lines)
+        fail($sformatf("case %s: its BAND words give %0d lines, its pixel file %0d", case_name, first, case_lines));
+
+      start_case("pass_one_line");
+      band_ends = 0;
+      for (int line = 0; line < case_lines; line++) begin
+        if (band_end[line] && !done[1])
+          counter = 1;
+        else if (!done[0])
+          counter = 0;
+        else
+          counter = -1;
+        if (counter >= 0) begin
+          pixel_hold = 1'b1;
+          wait (pixel_holding);
+          if (pixel_lines != line)
+            fail($sformatf("case %s: the held word is not the last of line %0d", case_name, line));
+          moved = '{lines_before + line, bands_before + band_ends};
+          since_clear = moved[counter] - cleared[counter];
+          what = $sformatf("the clearing write of %s with line %0d released %0d cycles after its slot",
+                           counter_name(addrs[counter]), line, offset[counter]);
+          ring_present(1'b1, 1'b0, NODE, addrs[counter], 32'hFFFF_FFFF, stamp);
+          fork
+            begin
+              wait (ring_cycle == stamp);
+              repeat (offset[counter]) wait_clk_fall();
+              pixel_hold = 1'b0;
+            end
+            begin
+              ring_idle();
+              ring_take(frame, what);
+            end
+          join
+          if (!frame.ack || frame.error || !frame.write || frame.node != NODE || frame.addr != addrs[counter]
+              || frame.stamp <= stamp)
+            fail($sformatf("%s came back with ack %b error %b addr %02h, %0d cycles after its slot",
+                           what, frame.ack, frame.error, frame.addr, frame.stamp - stamp));
+          turn = int'(frame.data) - since_clear;
+          $display("  %s line %0d, released %0d cycles after the slot: returned %0d, the line counted %s the clear",
+                   counter_name(addrs[counter]), line, offset[counter], frame.data, turn == 1 ? "before" : "after");
+          if (turn != 0 && turn != 1)
+            fail($sformatf("%s returned %0d with %0d events since the last clear and one held", what, frame.data, since_clear));
+          cleared[counter] = cleared[counter] + int'(frame.data);
+          count_cleared(addrs[counter], frame.data);
+          core_transfers = core_transfers + 1;
+          if (turn == 1) begin
+            counted_before[counter] = 1'b1;
+            after_run[counter] = 0;
+          end else if (counted_before[counter]) begin
+            if (after_run[counter] == 0)
+              first_after[counter] = offset[counter];
+            after_run[counter] = after_run[counter] + 1;
+          end
+          offset[counter] = offset[counter] + 1;
+
+          // Sweep the turn a second time, at other phases of the two clocks
+          if (after_run[counter] >= 3 && pass[counter] == 0) begin
+            pass[counter] = 1;
+            offset[counter] = first_after[counter] > 2 ? first_after[counter] - 2 : 0;
+            after_run[counter] = 0;
+            counted_before[counter] = 1'b0;
+          end else if (after_run[counter] >= 3) begin
+            done[counter] = 1'b1;
+          end
+          if (offset[counter] > CLEAR_OFFSET_MAX)
+            fail($sformatf("%s: no turn within %0d cycles", counter_name(addrs[counter]), CLEAR_OFFSET_MAX));
+        end
+        wait (pixel_lines == line + 1);
+        if (band_end[line])
+          band_ends = band_ends + 1;
+      end
+      finish_case();
+      lines_before = lines_before + case_lines;
+      bands_before = bands_before + case_bands;
+      check_counters();
+      renders = renders + 1;
+    end
+    $display("  sweeps done after %0d renders of pass_one_line, offsets up to %0d and %0d", renders,
+             offset[0] - 1, offset[1] - 1);
+    clear_idle();
+  endtask
+
+  // Clears through cases with list drops and dropped words: LIST_DROPS back
+  // to back through records, then every counter in turn through pass_faults
+  task automatic test_clear_traffic();
+    logic [7:0] addrs [5];
+    logic [31:0] count;
+    int clears;
+    int taken [5];
+    int drops_seen;
+    addrs = '{ADDR_BAD_WORDS, ADDR_OUT_OF_ORDER, ADDR_LIST_DROPS, ADDR_LINES_DONE, ADDR_BANDS_DONE};
+    power_on();
+    check_id();
+
+    load_case("records");
+    write_bg(case_bg);
+    start_case("records");
+    clears = 0;
+    drops_seen = 0;
+    while (pixel_lines < case_lines) begin
+      clear_counter(ADDR_LIST_DROPS, count);
+      if (count != 0)
+        $display("  clear %0d of LIST_DROPS returned %0d with %0d lines out", clears, count, ring_lines);
+      drops_seen = drops_seen + int'(count);
+      clears = clears + 1;
+      if (clears > 2000)
+        fail($sformatf("case %s: %0d clears and only %0d lines out", case_name, clears, pixel_lines));
+    end
+    finish_case();
+    $display("  %0d clears of LIST_DROPS through case %s took %0d of its %0d drops", clears, case_name,
+             drops_seen, case_drops);
+    check_counters();
+
+    load_case("pass_faults");
+    write_bg(case_bg);
+    start_case("pass_faults");
+    clears = 0;
+    taken = '{0, 0, 0, 0, 0};
+    while (pixel_lines < case_lines) begin
+      clear_counter(addrs[clears % 5], count);
+      taken[clears % 5] = taken[clears % 5] + int'(count);
+      clears = clears + 1;
+      if (clears > 2000)
+        fail($sformatf("case %s: %0d clears and only %0d lines out", case_name, clears, pixel_lines));
+    end
+    finish_case();
+    $display("  %0d clears of the five counters in turn through case %s took %0d, %0d, %0d, %0d and %0d",
+             clears, case_name, taken[0], taken[1], taken[2], taken[3], taken[4]);
+    check_counters();
+    clear_idle();
+  endtask
+
+  // Clearing writes that must change nothing: while the core is in reset or
+  // not yet ready, with another core access pending, and at a core reset.
+  // Then one taken by the node just before a ring reset.
+  task automatic test_clear_refused();
+    frame_t frame;
+    int unsigned stamp;
+    int unsigned stamp_write;
+    int unsigned stamp_after;
+    logic [7:0] addrs [5];
+    logic [31:0] count;
+    logic [31:0] bg;
+    int earlier;
+    addrs = '{ADDR_BAD_WORDS, ADDR_OUT_OF_ORDER, ADDR_LIST_DROPS, ADDR_LINES_DONE, ADDR_BANDS_DONE};
+    power_on();
+    check_id();
+
+    // Hold the core in reset
+    $display("clearing writes while the core is in reset");
+    wait_clk_fall();
+    #1 rst_n = 1'b0;
+    repeat (2) wait_ring_fall();
+    ring_expect(ADDR_RING_STATUS, 32'h1, "RING_STATUS");
+    foreach (addrs[i])
+      ring_expect_error(1'b1, addrs[i], 1'b1);
+    ring_expect(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    check_id();
+
+    // Leave reset with a dropped word offered in every cycle, and clear in
+    // the second ring cycle after the release
+    load_case("counter_carry");
+    streams_run = 1'b1;
+    ring_present(1'b0, 1'b0, NODE, ADDR_RING_STATUS, '0, stamp);
+    #1 rst_n = 1'b1;
+    ring_present(1'b1, 1'b0, NODE, ADDR_BAD_WORDS, 32'h0000_0020, stamp_write);
+    ring_present(1'b0, 1'b0, NODE, ADDR_RING_STATUS, '0, stamp_after);
+    ring_idle();
+    take_in_place(1'b0, ADDR_RING_STATUS, 1'b0, 32'h1, stamp, "the read of RING_STATUS before the clearing write");
+    ring_take(frame, "the clearing write while the core is not ready");
+    if (!frame.ack || frame.error !== 1'b1 || !frame.write || frame.addr != ADDR_BAD_WORDS || frame.stamp != stamp_write
+        || frame.data !== 32'h0000_0020)
+      fail($sformatf("the clearing write while the core is not ready came back with ack %b error %b data %08h, %0d cycles after its slot",
+                     frame.ack, frame.error, frame.data, frame.stamp - stamp_write));
+    if (frame.edge_words == 0)
+      fail("no word had been dropped when the clearing write was refused");
+    $display("  clearing write refused in place with %0d dropped words taken", frame.edge_words);
+    take_in_place(1'b0, ADDR_RING_STATUS, 1'b0, 32'h1, stamp_after, "the read of RING_STATUS after the clearing write");
+    expected_bad = 0;
+    expected_out_of_order = 0;
+    expected_drops = 0;
+    expected_lines = 0;
+    expected_bands = 0;
+    core_transfers = 0;
+    current_bg = '0;
+    core_ready();
+    finish_case();
+    check_counters();
+
+    // Send a clearing write right behind another core access
+    $display("a clearing write while another core access is pending");
+    load_case("counter_carry");
+    start_case("counter_carry");
+    wait (edge_sent >= 1000);
+    ring_send(1'b1, 1'b0, NODE, ADDR_BG_COLOR, current_bg, stamp);
+    ring_send(1'b1, 1'b0, NODE, ADDR_BAD_WORDS, 32'hFFFF_FFFF, stamp_write);
+    ring_take(frame, "the clearing write behind a pending access");
+    if (frame.ack || frame.error || !frame.write || frame.node != NODE || frame.addr != ADDR_BAD_WORDS
+        || frame.data !== 32'hFFFF_FFFF || frame.stamp != stamp_write)
+      fail("the clearing write behind a pending access did not come back unserved and unchanged in its own slot");
+    ring_take(frame, "the pending BG_COLOR write");
+    if (!frame.ack || frame.error || frame.addr != ADDR_BG_COLOR || frame.data !== current_bg || frame.stamp <= stamp)
+      fail("the BG_COLOR write ahead of the clearing write was not answered");
+    core_transfers = core_transfers + 1;
+    earlier = expected_bad;
+    clear_counter(ADDR_BAD_WORDS, count);
+    $display("  clearing write sent again and served, %0d returned with %0d words taken and %0d before the case",
+             count, ring_edge_words, earlier);
+    if (int'(count) <= earlier || int'(count) > earlier + ring_edge_words)
+      fail($sformatf("the clearing write sent again returned %0d with %0d words taken and %0d before the case",
+                     count, ring_edge_words, earlier));
+    finish_case();
+    check_counters();
+
+    // Reset the core with a clearing write pending and dropped words entering
+    $display("a clearing write pending at a core reset");
+    load_case("counter_carry");
+    start_case("counter_carry");
+    wait (edge_sent >= 1000);
+    core_reset_pending(1'b1, ADDR_BAD_WORDS, 32'hFFFF_FFFF, "core_reset_after");
+    finish_case();
+    check_counters();
+
+    // Reset the ring with a clearing write taken, on steady counters
+    $display("a clearing write taken at a ring reset");
+    ring_reset_pending(1'b1, ADDR_LINES_DONE, 32'hFFFF_FFFF, current_bg, bg);
+    ring_request(1'b0, ADDR_LINES_DONE, '0, 1'b0, ACCESS, '0, "");
+    if (ring_error || expected_lines == 0 || (ring_value !== expected_lines && ring_value !== 32'h0))
+      fail($sformatf("LINES_DONE reads %08h after a ring reset cut its clear, expected %08h or 0", ring_value, expected_lines));
+    $display("  LINES_DONE %08h after the ring reset: the clear was %s", ring_value,
+             ring_value === 32'h0 ? "applied" : "lost");
+    if (ring_value === 32'h0)
+      expected_lines = 0;
+    check_counters();
+    check_id();
+  endtask
+
   task automatic test_reset_sweep();
     power_on();
     check_id();
@@ -2102,6 +2598,11 @@
         "fill_change": test_fill_change();
         "counter_carry": test_counter_carry();
         "rules": test_rules();
+        "revision": test_revision();
+        "clear_words": test_clear_words();
+        "clear_lines": test_clear_lines();
+        "clear_traffic": test_clear_traffic();
+        "clear_refused": test_clear_refused();
         default: begin
           if (tests[t] == "stalls" && seed % 2 == 1)
             names = '{"workload", "records"};
