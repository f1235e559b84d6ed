--- a/rtl/rsu.sv
+++ b/rtl/rsu.sv
@@ -143,7 +143,7 @@
     .clk              (core_clk),
     .rst_n            (input_rst_n),
     .scan_en          (scan_en),
-    .rec_valid        (rec_valid & input_open),
+    .rec_valid        (rec_valid & output_enable),
     .rec_data         (rec_data),
     .lane_skid_next   (lane_skid_next),
     .lane_empty       (lane_empty),
