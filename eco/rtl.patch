Revision 1 RTL: read-and-clear counters and the REVISION register

--- a/rtl/kb_regs.sv
+++ b/rtl/kb_regs.sv
@@ -27,6 +27,8 @@
   logic        echo_low;
   logic        serve;
   logic        write_bg_color;
+  logic        counter_address;
+  logic [4:0]  clear_count;
   logic [31:0] read_value;
   logic [4:0]  count_event;
   logic [15:0] count_low [5];
@@ -36,6 +38,7 @@
 
   assign serve = core_ready & ~core_acknowledge & ring_request & ~ring_reset_seen;
   assign write_bg_color = serve & request_write & (request_addr == 8'h10);
+  assign counter_address = (request_addr >= 8'h20) & (request_addr <= 8'h24);
 
   assign read_value = ({32{request_addr == 8'h10}} & bg_color)
                     | ({32{request_addr == 8'h20}} & count_value[0])
@@ -73,10 +76,11 @@
   end
 
   // Hold the answer words for the ring
+  // A write to a counter is answered like a read, with the count it clears.
   always_ff @(posedge clk) begin
     if (serve) begin
-      answer_error <= request_write & (request_addr != 8'h10);
-      answer_data <= request_write ? request_data : read_value;
+      answer_error <= request_write & (request_addr != 8'h10) & ~counter_address;
+      answer_data <= (request_write & ~counter_address) ? request_data : read_value;
     end
   end
 
@@ -92,17 +96,24 @@
   // Count the status events
   // Each counter is split into halves, and the carry into the upper half is
   // registered so that no 32-bit carry chain sits in one cycle. A read adds a
-  // carry that is still pending, so the value read is always exact.
+  // carry that is still pending, so the value read is always exact. A clear
+  // drops a pending carry, whose count is in the value it returns, and keeps
+  // an event of its own cycle.
   assign count_event = {count_band, count_line, count_list_drop, count_out_of_order, count_bad_word};
 
   for (genvar i = 0; i < 5; i++) begin : g_count
     assign count_value[i] = {count_high[i] + {15'd0, count_carry[i]}, count_low[i]};
+    assign clear_count[i] = serve & request_write & (request_addr == 8'(8'h20 + i));
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         count_low[i] <= 16'd0;
         count_high[i] <= 16'd0;
         count_carry[i] <= 1'b0;
+      end else if (clear_count[i]) begin
+        count_low[i] <= {15'd0, count_event[i]};
+        count_high[i] <= 16'd0;
+        count_carry[i] <= 1'b0;
       end else begin
         if (count_event[i]) begin
           count_low[i] <= count_low[i] + 16'd1;
--- a/rtl/kb_ring_node.sv
+++ b/rtl/kb_ring_node.sv
@@ -36,6 +36,7 @@
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
+  localparam logic [7:0] ADDR_REVISION = 8'h02;
   localparam logic [31:0] ID_VALUE = 32'h4B42_0000 + 32'(FILL_LEVELS);
 
   logic        for_this_node;
@@ -51,15 +52,23 @@
   logic        send_answer;
   logic [31:0] local_value;
   logic [31:0] ring_status;
+  logic [3:0]  revision;
 
   // Decode the arriving frame
   assign for_this_node = ring_in_valid & ~ring_in_ack & (ring_in_node == 4'(RING_NODE));
-  assign local_address = (ring_in_addr == ADDR_ID) | (ring_in_addr == ADDR_RING_STATUS);
+  assign local_address = (ring_in_addr == ADDR_ID) | (ring_in_addr == ADDR_RING_STATUS) | (ring_in_addr == ADDR_REVISION);
   assign core_address = (ring_in_addr == 8'h10) | ((ring_in_addr >= 8'h20) & (ring_in_addr <= 8'h24));
 
   assign access_pending = access_taken | answer_ready;
   assign ring_status = {30'd0, access_pending, core_reset_seen};
-  assign local_value = (ring_in_addr == ADDR_ID) ? ID_VALUE : ring_status;
+  assign local_value = (ring_in_addr == ADDR_ID) ? ID_VALUE
+                     : (ring_in_addr == ADDR_REVISION) ? {28'd0, revision}
+                     : ring_status;
+
+  // Revision of the block
+  // In the layout each bit comes from a tie cell of its own, beside a tie cell
+  // of the other value, so that a metal-only change can set the revision.
+  assign revision = 4'd1;
 
   assign take_request = for_this_node & core_address & ~core_reset_seen & ~access_pending;
   assign send_answer = ~ring_in_valid & answer_ready;
