Bad case of revision 1: a clear that keeps the carry pending into the upper half

--- a/rtl/kb_regs.sv
+++ b/rtl/kb_regs.sv
@@ -112,7 +112,7 @@
         count_carry[i] <= 1'b0;
       end else if (clear_count[i]) begin
         count_low[i] <= {15'd0, count_event[i]};
-        count_high[i] <= 16'd0;
+        count_high[i] <= {15'd0, count_carry[i]};
         count_carry[i] <= 1'b0;
       end else begin
         if (count_event[i]) begin
