--- a/rtl/top/aps_register_file.sv
+++ b/rtl/top/aps_register_file.sv
@@ -47,11 +47,10 @@
     logic [1:0]  copy_slice;
     logic [15:0] counter_half;
     logic [11:0] threshold_register [7];
+    logic        drop_seen;
+    logic        drop_seen_read;
 
-    // The status-read select stays a named net for the respin's sticky flag.
-    // verilator lint_off UNUSEDSIGNAL
     (* keep *) logic status_read;
-    // verilator lint_on UNUSEDSIGNAL
 
     assign write = access && access_write;
     assign read = access && !access_write;
@@ -156,6 +155,26 @@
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
+    // The read data is taken cycles after the access, so the flag is held from the access cycle.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            drop_seen_read <= 1'b0;
+        end else if (status_read) begin
+            drop_seen_read <= drop_seen;
+        end
+    end
+
     // copies of the slice registers
     assign slice_write_all = write && (access_address[7:6] == 2'b01);
     assign slice_write_one = write && (access_address[7:6] == 2'b10);
@@ -198,8 +217,9 @@
         end
     end
 
+    // STATUS bit 3 joins the read data while the address is held
     always_ff @(posedge clk) begin
-        own_read <= own_read_data;
+        own_read <= own_read_data | {12'd0, (access_address == 8'h01) && drop_seen_read, 3'd0};
         copy_selected <= access_address[7:6] == 2'b01 || access_address[7:6] == 2'b10;
         copy_slice <= config_slice;
     end
