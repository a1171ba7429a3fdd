deliberate test bug: ECO 1's K = 0 term dropped, so K = 0 passes the count comparison

--- a/build/eco1/src/rtl/tmd_unpacker.sv
+++ b/build/eco1/src/rtl/tmd_unpacker.sv
@@ -163,7 +163,6 @@
     assign header_good = mask_good
         && rlast >= 3'd1 && rlast <= 3'd4
         && symbol_count >= 4'd1 && symbol_count <= 4'd14
-        && bundle_count != 7'd0
         && bundle_count <= use_bundles
         && !use_bad;
 
