--- a/rtl/rsu_drain.sv
+++ b/rtl/rsu_drain.sv
@@ -99,7 +99,7 @@
     if (!rst_n) begin
       claim             <= '0;
       claim_valid       <= 1'b0;
-      bank_pointer      <= 3'd4;
+      bank_pointer      <= '0;
       channel_preferred <= 1'b0;
     end else begin
       claim       <= claim_take ? (8'd1 << bank_choice) : 8'd0;
