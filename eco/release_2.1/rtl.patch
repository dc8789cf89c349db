--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -326,7 +326,9 @@
   logic [12:0] error_set;
   logic [12:0] error_clear;
 
-  assign error_set = {merge_overflow, label_overflow, delay_overrun, timeout, short_line, skew_overflow, slip};
+  // A timeout sets its flag only while a channel is enabled, so a stopped scan reads no error.
+  assign error_set = {merge_overflow, label_overflow, delay_overrun, timeout && enable != '0, short_line, skew_overflow,
+                      slip};
 
   always_comb begin
     error_clear = '0;
@@ -397,7 +399,7 @@
     for (int w = 0; w < WORDS; w++) begin
       if (word_hit[w]) read_value |= stored[w];
     end
-    if (hit_id) read_value |= 32'h5050_4301;
+    if (hit_id) read_value |= 32'h5050_4302;
     if (hit_status) read_value |= {24'd0, records_pending, line_active, stopped, enable};
     if (hit_error) read_value |= {19'd0, error_flags};
     if (hit_overflow) read_value |= {16'd0, overflow_count};
