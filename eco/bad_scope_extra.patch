Bad case of the revision 1 scope: an unrelated second edit in the line writer's read pipeline

--- a/rtl/kb_line_writer.sv
+++ b/rtl/kb_line_writer.sv
@@ -137,7 +137,7 @@
       stage1_tlast <= read_end;
       stage2_tlast <= stage1_tlast;
       stage1_mark <= line_mark[read_select];
-      stage2_mark <= stage1_mark;
+      stage2_mark <= stage1_mark | stage1_band_end;
       stage1_band_end <= read_end & line_last[read_select];
       stage2_band_end <= stage1_band_end;
     end
