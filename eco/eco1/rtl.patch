--- a/rtl/scl_vfilter.sv
+++ b/rtl/scl_vfilter.sv
@@ -456,6 +456,13 @@
   end
 
   // shift and clamp
+  //
+  // Codes 0 to 3 and 1020 to 1023 are timing references on the serial link
+  // behind the renditions, so results are held within 4 .. 1019. The bounds
+  // differ from 0 and 1023 only in bits 2 to 0.
+  localparam logic signed [13:0] LOWEST  = 14'sd4;
+  localparam logic signed [13:0] HIGHEST = 14'sd1019;
+
   logic       result_valid;
   logic       result_eol;
   logic       result_chroma;
@@ -472,10 +479,10 @@
   always_ff @(posedge clk) begin
     result_eol    <= sum_eol;
     result_chroma <= sum_chroma;
-    if (sum[13]) begin
-      result <= '0;
-    end else if (sum[12:10] != 3'd0) begin
-      result <= 10'd1023;
+    if (sum < LOWEST) begin
+      result <= 10'(LOWEST);
+    end else if (sum > HIGHEST) begin
+      result <= 10'(HIGHEST);
     end else begin
       result <= sum[9:0];
     end
