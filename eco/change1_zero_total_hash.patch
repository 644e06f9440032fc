--- a/rtl/slice/aps_slice_select.sv
+++ b/rtl/slice/aps_slice_select.sv
@@ -16,6 +16,7 @@
     logic [UPLINKS-1:0] first_below;
     logic [4:0]         drawn_uplink;
     logic               zero_total;
+    logic               hash_first;
     logic               take_hash;
     logic               take_lowest;
     logic [UPLINKS-1:0] hash_select;
@@ -40,10 +41,11 @@
         end
     end
 
-    // The respin changes only these two selects, so that a zero total takes the hash uplink.
+    // A zero total takes the hash uplink as hash mode does, with the same fallback.
     assign zero_total = prefix_sum[UPLINKS-1] == 11'd0;
-    assign take_hash = hash_mode & hash_eligible;
-    assign take_lowest = hash_mode ? !hash_eligible : zero_total;
+    assign hash_first = hash_mode | zero_total;
+    assign take_hash = hash_first & hash_eligible;
+    assign take_lowest = hash_first ? !hash_eligible : zero_total;
 
     // pick the uplink, also as a one-hot select for the in-flight counters
     always_comb begin
