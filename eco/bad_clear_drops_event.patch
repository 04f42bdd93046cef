Bad case of revision 1: a clear that drops the event of its own cycle

--- a/rtl/kb_regs.sv
+++ b/rtl/kb_regs.sv
@@ -111,7 +111,7 @@
         count_high[i] <= 16'd0;
         count_carry[i] <= 1'b0;
       end else if (clear_count[i]) begin
-        count_low[i] <= {15'd0, count_event[i]};
+        count_low[i] <= 16'd0;
         count_high[i] <= 16'd0;
         count_carry[i] <= 1'b0;
       end else begin
