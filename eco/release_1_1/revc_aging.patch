diff -ruN a/rtl/top/aps_master_table.sv b/rtl/top/aps_master_table.sv
--- a/rtl/top/aps_master_table.sv	2026-12-25 17:09:32.671984137 +0000
+++ b/rtl/top/aps_master_table.sv	2026-12-25 17:25:07.418469230 +0000
@@ -42,6 +42,12 @@
     logic         read_hit_one_ahead;
     logic         read_hit_two_ahead;
     logic         read_hit_three_ahead;
+    logic         read_word_hit_one_ahead;
+    logic         read_word_hit_two_ahead;
+    logic         read_word_hit_three_ahead;
+    logic         word_hit_one_ahead;
+    logic         word_hit_two_ahead;
+    logic         word_hit_three_ahead;
 
     logic         modify_valid;
     logic         modify_age;
@@ -49,17 +55,26 @@
     logic [4:0]   modify_uplink;
     logic [3:0]   modify_quality;
     logic         modify_hit_one_ahead;
+    logic         modify_word_hit_one_ahead;
     logic [127:0] modify_row;
     logic [127:0] modify_source;
     logic [127:0] modified_row;
+    logic [63:0]  modify_word;
+    logic [63:0]  modify_word_source;
+    logic [31:0]  modify_refreshed;
+    logic [63:0]  modified_word;
 
     logic         write_valid;
     logic [7:0]   write_group;
     logic [127:0] write_row;
+    logic [63:0]  write_word;
 
     logic [127:0] written_row;
+    logic [63:0]  written_word;
 
     logic [63:0]  read_data [4];
+    logic [63:0]  refreshed_read_data;
+    logic         refreshed_write;
     logic [127:0] macro_row;
     logic         init_active;
     logic         read_clock;
@@ -112,17 +127,30 @@
     // Read stage
     // Forwarding is decided at issue against the operations one, two and three ahead.
     // The one ahead forwards at the modify stage, the other two into the read row.
+    // Rows g and g + 128 share a refreshed word, so words forward on the 7-bit address.
+    // A row hit is its word hit ANDed with bit 7 equality, so that the path from the ager's
+    // slot select into these registers, one of the top's longest, gains a single AND2.
+    assign word_hit_one_ahead = issue_valid && read_valid && (read_group[6:0] == issue_group[6:0]);
+    assign word_hit_two_ahead = issue_valid && modify_valid && (modify_group[6:0] == issue_group[6:0]);
+    assign word_hit_three_ahead = issue_valid && write_valid && (write_group[6:0] == issue_group[6:0]);
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             read_valid <= 1'b0;
             read_hit_one_ahead <= 1'b0;
             read_hit_two_ahead <= 1'b0;
             read_hit_three_ahead <= 1'b0;
+            read_word_hit_one_ahead <= 1'b0;
+            read_word_hit_two_ahead <= 1'b0;
+            read_word_hit_three_ahead <= 1'b0;
         end else begin
             read_valid <= issue_valid;
-            read_hit_one_ahead <= issue_valid && read_valid && (read_group == issue_group);
-            read_hit_two_ahead <= issue_valid && modify_valid && (modify_group == issue_group);
-            read_hit_three_ahead <= issue_valid && write_valid && (write_group == issue_group);
+            read_hit_one_ahead <= word_hit_one_ahead && (read_group[7] == issue_group[7]);
+            read_hit_two_ahead <= word_hit_two_ahead && (modify_group[7] == issue_group[7]);
+            read_hit_three_ahead <= word_hit_three_ahead && (write_group[7] == issue_group[7]);
+            read_word_hit_one_ahead <= word_hit_one_ahead;
+            read_word_hit_two_ahead <= word_hit_two_ahead;
+            read_word_hit_three_ahead <= word_hit_three_ahead;
         end
     end
 
@@ -156,7 +184,20 @@
         end
     end
 
-    // gate the row registers by stage
+    // keep one refreshed bit per entry, row g in word g[6:0], half g[7]
+    assign refreshed_write = init_active || write_valid;
+
+    aps_sram_128x64 u_refreshed (
+        .clk           (clk),
+        .read_enable   (issue_valid),
+        .read_address  (issue_group[6:0]),
+        .read_data     (refreshed_read_data),
+        .write_enable  (refreshed_write),
+        .write_address (init_active ? init_count[6:0] : write_group[6:0]),
+        .write_data    (init_active ? 64'd0 : write_word)
+    );
+
+    // gate the row and word registers by stage
     aps_clock_gate u_read_gate (
         .clk         (clk),
         .enable      (!rst_n || read_valid),
@@ -192,13 +233,26 @@
         end
     end
 
+    // Like the row, a word written at this read's own edge reads as X, so the written copy replaces it.
+    always_ff @(posedge read_clock) begin
+        if (read_word_hit_two_ahead) begin
+            modify_word <= write_word;
+        end else if (read_word_hit_three_ahead) begin
+            modify_word <= written_word;
+        end else begin
+            modify_word <= refreshed_read_data;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             modify_valid <= 1'b0;
             modify_hit_one_ahead <= 1'b0;
+            modify_word_hit_one_ahead <= 1'b0;
         end else begin
             modify_valid <= read_valid;
             modify_hit_one_ahead <= read_hit_one_ahead;
+            modify_word_hit_one_ahead <= read_word_hit_one_ahead;
         end
     end
 
@@ -209,17 +263,26 @@
         modify_quality <= read_quality;
     end
 
-    // lower every quality, or replace one
+    // take the row and word one ahead
     assign modify_source = modify_hit_one_ahead ? write_row : modify_row;
+    assign modify_word_source = modify_word_hit_one_ahead ? write_word : modify_word;
 
+    // pick the row's refreshed half
+    assign modify_refreshed = modify_group[7] ? modify_word_source[63:32] : modify_word_source[31:0];
+
+    // lower the qualities not refreshed, or replace one
     for (genvar uplink = 0; uplink < 32; uplink++) begin : g_uplink
         logic [3:0] quality;
+        logic [3:0] lowered;
+        logic       kept;
 
         assign quality = modify_source[4 * uplink +: 4];
+        assign lowered = (quality == 4'd0) ? 4'd0 : quality - 4'd1;
+        assign kept = modify_refreshed[uplink];
 
         always_comb begin
             if (modify_age) begin
-                modified_row[4 * uplink +: 4] = (quality == 4'd0) ? 4'd0 : quality - 4'd1;
+                modified_row[4 * uplink +: 4] = kept ? quality : lowered;
             end else if (modify_uplink == 5'(uplink)) begin
                 modified_row[4 * uplink +: 4] = modify_quality;
             end else begin
@@ -228,6 +291,29 @@
         end
     end
 
+    // clear the row's half on a visit, or set the merged bit
+    for (genvar half = 0; half < 2; half++) begin : g_refreshed_half
+        for (genvar uplink = 0; uplink < 32; uplink++) begin : g_refreshed_bit
+            logic refreshed;
+            logic own_row;
+
+            assign refreshed = modify_word_source[32 * half + uplink];
+            assign own_row = (modify_group[7] == 1'(half));
+
+            always_comb begin
+                if (!own_row) begin
+                    modified_word[32 * half + uplink] = refreshed;
+                end else if (modify_age) begin
+                    modified_word[32 * half + uplink] = 1'b0;
+                end else if (modify_uplink == 5'(uplink)) begin
+                    modified_word[32 * half + uplink] = 1'b1;
+                end else begin
+                    modified_word[32 * half + uplink] = refreshed;
+                end
+            end
+        end
+    end
+
     // Write stage, also the broadcast
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -243,11 +329,13 @@
 
     always_ff @(posedge modify_clock) begin
         write_row <= modified_row;
+        write_word <= modified_word;
     end
 
-    // keep the row written at the last edge
+    // keep the row and word written at the last edge
     always_ff @(posedge write_clock) begin
         written_row <= write_row;
+        written_word <= write_word;
     end
 
     assign upd_valid = write_valid;
diff -ruN a/model/aps_model.py b/model/aps_model.py
--- a/model/aps_model.py	2026-12-25 17:09:32.672539861 +0000
+++ b/model/aps_model.py	2026-12-25 17:16:31.130304002 +0000
@@ -9,6 +9,7 @@
 DECISION_LATENCY = 9
 COUNTER_MAX = (1 << 20) - 1
 BUCKET_MAX = 7
+REVISIONS = ("A", "B", "C")
 
 LFSR_MASK = 0xFFFF_FFFF
 LFSR_RESET_VALUE = 0xACE1_5EED
@@ -198,7 +199,7 @@
             return hash_choice, "hash"
         return fallback, "hash_fallback"
     if sums[-1] == 0:
-        if revision == "B" and hash_ok:
+        if revision in ("B", "C") and hash_ok:
             return hash_choice, "zero_total_hash"
         return fallback, "zero_total"
     return pick_from_sums(sums, value), "draw"
@@ -226,8 +227,8 @@
     """Cycle model of aps_slice at its ports."""
 
     def __init__(self, slice_id, uplinks=32, revision="A"):
-        if revision not in ("A", "B"):
-            raise ValueError("revision must be A or B")
+        if revision not in REVISIONS:
+            raise ValueError("revision must be A, B or C")
         self.slice_id = slice_id & 3
         self.uplinks = uplinks
         self.revision = revision
@@ -392,28 +393,41 @@
     return word & 0xFF, (word >> 8) & 0x1F, (word >> 16) & 0xF
 
 
-def aged_row(row):
-    qualities = [max(0, row_quality(row, uplink) - 1) for uplink in range(ROW_UPLINKS)]
+def aged_row(row, kept=0):
+    qualities = []
+    for uplink in range(ROW_UPLINKS):
+        quality = row_quality(row, uplink)
+        if not (kept >> uplink) & 1:
+            quality = max(0, quality - 1)
+        qualities.append(quality)
     return row_from_qualities(qualities)
 
 
 class TableModel:
     """Master table with operations applied in start order."""
 
-    def __init__(self):
+    def __init__(self, revision="A"):
+        if revision not in REVISIONS:
+            raise ValueError("revision must be A, B or C")
+        self.revision = revision
         self.reset()
 
     def reset(self):
         self.rows = [reset_row()] * GROUPS
+        self.refreshed = [0] * GROUPS
 
     def merge(self, group, uplink, quality):
         row = row_with_quality(self.rows[group], uplink, quality)
         self.rows[group] = row
+        self.refreshed[group] |= 1 << uplink
         return group, row
 
     def age(self, group):
-        row = aged_row(self.rows[group])
+        # Revisions A and B lower every entry, C only those not merged since the row's last visit.
+        kept = self.refreshed[group] if self.revision == "C" else 0
+        row = aged_row(self.rows[group], kept)
         self.rows[group] = row
+        self.refreshed[group] = 0
         return group, row
 
     def merge_arrival(self, valid, data):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 17:09:32.672613500 +0000
+++ b/model/test_model.py	2026-12-25 17:16:42.025497010 +0000
@@ -198,6 +198,94 @@
         self.assertEqual(aps.row_quality(broadcasts[0][1], 3), 11)
         self.assertEqual(aps.row_quality(broadcasts[1][1], 3), 2)
 
+    def test_unknown_revision(self):
+        with self.assertRaises(ValueError):
+            aps.TableModel("D")
+
+
+class ExactAgingTest(unittest.TestCase):
+
+    def test_revisions_a_and_b_lower_every_entry(self):
+        for revision in ("A", "B"):
+            table = aps.TableModel(revision)
+            table.merge(5, 7, 15)
+            group, row = table.age(5)
+            self.assertEqual(aps.row_quality(row, 7), 14, revision)
+            self.assertEqual(aps.row_quality(row, 6), 7, revision)
+
+    def test_merged_entry_kept_once(self):
+        table = aps.TableModel("C")
+        table.merge(5, 7, 15)
+        group, row = table.age(5)
+        self.assertEqual(aps.row_quality(row, 7), 15)
+        self.assertEqual(aps.row_quality(row, 6), 7)
+        self.assertEqual(table.refreshed[5], 0)
+        group, row = table.age(5)
+        self.assertEqual(aps.row_quality(row, 7), 14)
+        self.assertEqual(aps.row_quality(row, 6), 6)
+
+    def test_merge_after_visit_kept_at_next(self):
+        table = aps.TableModel("C")
+        table.age(2)
+        table.merge(2, 31, 9)
+        group, row = table.age(2)
+        self.assertEqual(aps.row_quality(row, 31), 9)
+        self.assertEqual(aps.row_quality(row, 0), 6)
+
+    def test_rows_sharing_a_word(self):
+        table = aps.TableModel("C")
+        table.merge(133, 7, 15)
+        group, row = table.age(5)
+        self.assertEqual(aps.row_quality(row, 7), 7)
+        group, row = table.age(133)
+        self.assertEqual(aps.row_quality(row, 7), 15)
+
+    def test_bits_clear_at_reset(self):
+        table = aps.TableModel("C")
+        table.merge(9, 3, 12)
+        table.reset()
+        self.assertEqual(table.refreshed, [0] * aps.GROUPS)
+        group, row = table.age(9)
+        self.assertEqual(row, aps.reset_row(7))
+
+    def test_many_merges_before_a_visit(self):
+        table = aps.TableModel("C")
+        for uplink in range(0, aps.ROW_UPLINKS, 2):
+            table.merge(200, uplink, 4)
+        table.merge(200, 0, 0)
+        group, row = table.age(200)
+        for uplink in range(aps.ROW_UPLINKS):
+            expected = (0 if uplink == 0 else 4) if uplink % 2 == 0 else 7
+            self.assertEqual(aps.row_quality(row, uplink), expected, uplink)
+
+    def test_slice_takes_revision_b_rule(self):
+        sums = [0] * 32
+        self.assertEqual(aps.select(0, 9, True, 4, sums, 0, "C"), (9, "zero_total_hash"))
+        self.assertEqual(aps.SliceModel(0, revision="C").revision, "C")
+
+    # Report quality 1 every 2,048 cycles, one cycle ahead of every second ager visit,
+    # with an epoch of 4,096 cycles, and count the cycles at which the slices read 0.
+    def cycles_at_zero(self, revision, epochs=8):
+        table = aps.TableModel(revision)
+        at_zero = 0
+        for cycle in range(4096 * epochs):
+            if cycle % 2048 == 2046:
+                table.merge(20, 5, 1)
+            if cycle % 4096 == 4095:
+                table.age(20)
+            if aps.row_quality(table.rows[20], 5) == 0:
+                at_zero += 1
+        return at_zero
+
+    def test_entry_reported_twice_an_epoch(self):
+        for revision in ("A", "B", "C"):
+            at_zero = self.cycles_at_zero(revision)
+            print("revision %s: quality 0 in %d of %d cycles" % (revision, at_zero, 8 * 4096))
+            if revision == "C":
+                self.assertEqual(at_zero, 0)
+            else:
+                self.assertGreater(at_zero, 7 * 2047)
+
 
 class RingFrameTest(unittest.TestCase):
 
