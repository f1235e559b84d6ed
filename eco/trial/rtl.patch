--- a/rtl/rsu.sv
+++ b/rtl/rsu.sv
@@ -38,6 +38,8 @@
   logic       ring_core_rst_n;
   logic       ring_domain_rst_n;
   logic       output_enable;
+  logic       ready_armed;                // output enable one edge late
+  logic       input_open;
 
   rsu_reset_sync u_core_reset_sync (
     .clk       (core_clk),
@@ -59,6 +61,16 @@
                    & ring_core_rst_n;
   end
 
+  // The record input opens one edge after the other outputs
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_sync_n)
+      ready_armed <= 1'b0;
+    else
+      ready_armed <= output_enable;
+  end
+
+  assign input_open = output_enable & ready_armed;
+
   rsu_reset_sync u_ring_reset_sync (
     .clk       (ring_clk),
     .rst_n_in  (ring_rst_n),
@@ -131,7 +143,7 @@
     .clk              (core_clk),
     .rst_n            (input_rst_n),
     .scan_en          (scan_en),
-    .rec_valid        (rec_valid & output_enable),
+    .rec_valid        (rec_valid & input_open),
     .rec_data         (rec_data),
     .lane_skid_next   (lane_skid_next),
     .lane_empty       (lane_empty),
@@ -296,7 +308,7 @@
   // PORTS
   // The enable also clears data, header and last, which stay zero while
   // pkt_valid is low even in the cycle before the drain sees its reset.
-  assign rec_ready  = rec_ready_int & output_enable;
+  assign rec_ready  = rec_ready_int & input_open;
   assign pkt_valid  = drain_valid & output_enable;
   assign pkt_data   = drain_data & {128{output_enable}};
   assign pkt_header = drain_header & {16{output_enable}};
--- a/rtl/rsu_drain.sv
+++ b/rtl/rsu_drain.sv
@@ -99,7 +99,7 @@
     if (!rst_n) begin
       claim             <= '0;
       claim_valid       <= 1'b0;
-      bank_pointer      <= '0;
+      bank_pointer      <= 3'd4;
       channel_preferred <= 1'b0;
     end else begin
       claim       <= claim_take ? (8'd1 << bank_choice) : 8'd0;
