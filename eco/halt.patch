diff --git a/rtl/tse_score.sv b/rtl/tse_score.sv
index 450c363..9b14a88 100644
--- a/rtl/tse_score.sv
+++ b/rtl/tse_score.sv
@@ -161,8 +161,9 @@ module tse_score (
   // --------------------------------------------------------------------------
   // Clip and output register (edge 24)
   // --------------------------------------------------------------------------
-  // Both compares run side by side. The bound order was settled a cycle
-  // earlier, and crossed bounds give the high bound.
+  // Both compares run side by side. Crossed bounds halt the instrument with
+  // a score of 0. Their order was settled a cycle earlier, so the halt acts
+  // at the output register and stays off the compare paths.
   logic        below_low;
   logic        above_high;
   logic [23:0] clipped;
@@ -171,7 +172,7 @@ module tse_score (
   assign above_high = $signed(total) > $signed({{16{bound_high[23]}}, bound_high});
 
   always_comb begin
-    if (bounds_crossed | above_high) begin
+    if (above_high) begin
       clipped = bound_high;
     end else if (below_low) begin
       clipped = bound_low;
@@ -189,7 +190,7 @@ module tse_score (
       sc_valid <= total_valid;
       if (total_valid) begin
         sc_tag   <= output_tag;
-        sc_score <= clipped;
+        sc_score <= bounds_crossed ? 24'd0 : clipped;
       end
     end
   end
