--- a/rtl/top/aps_register_file.sv
+++ b/rtl/top/aps_register_file.sv
@@ -47,11 +47,9 @@
     logic [1:0]  copy_slice;
     logic [15:0] counter_half;
     logic [11:0] threshold_register [7];
+    logic        drop_seen;
 
-    // The status-read select stays a named net for the respin's sticky flag.
-    // verilator lint_off UNUSEDSIGNAL
     (* keep *) logic status_read;
-    // verilator lint_on UNUSEDSIGNAL
 
     assign write = access && access_write;
     assign read = access && !access_write;
@@ -156,6 +154,17 @@
         );
     end
 
+    // sticky drop flag, set over a clear in the same cycle
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            drop_seen <= 1'b0;
+        end else if (dropped_reports != 2'd0) begin
+            drop_seen <= 1'b1;
+        end else if (counter_clear[1]) begin
+            drop_seen <= 1'b0;
+        end
+    end
+
     // copies of the slice registers
     assign slice_write_all = write && (access_address[7:6] == 2'b01);
     assign slice_write_one = write && (access_address[7:6] == 2'b10);
@@ -198,8 +207,9 @@
         end
     end
 
+    // STATUS bit 3 joins the read data on the status-read select
     always_ff @(posedge clk) begin
-        own_read <= own_read_data;
+        own_read <= own_read_data | {12'd0, status_read && drop_seen, 3'd0};
         copy_selected <= access_address[7:6] == 2'b01 || access_address[7:6] == 2'b10;
         copy_slice <= config_slice;
     end
