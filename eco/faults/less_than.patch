deliberate test bug: ECO 1's count comparison made less-than, so a table of exactly K bundles is refused

--- a/build/eco1/src/rtl/tmd_unpacker.sv
+++ b/build/eco1/src/rtl/tmd_unpacker.sv
@@ -164,7 +164,7 @@
         && rlast >= 3'd1 && rlast <= 3'd4
         && symbol_count >= 4'd1 && symbol_count <= 4'd14
         && bundle_count != 7'd0
-        && bundle_count <= use_bundles
+        && bundle_count < use_bundles
         && !use_bad;
 
     // Beats outside a slot are dropped, and a header waits for its table. The
