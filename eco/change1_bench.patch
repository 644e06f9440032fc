diff --git a/model/aps_model.py b/model/aps_model.py
--- a/model/aps_model.py
+++ b/model/aps_model.py
@@ -192,12 +192,14 @@
     raise ValueError("draw not below the total")
 
 
-def select(hash_mode, hash_choice, hash_ok, fallback, sums, value):
+def select(hash_mode, hash_choice, hash_ok, fallback, sums, value, revision="A"):
     if hash_mode:
         if hash_ok:
             return hash_choice, "hash"
         return fallback, "hash_fallback"
     if sums[-1] == 0:
+        if revision == "B" and hash_ok:
+            return hash_choice, "zero_total_hash"
         return fallback, "zero_total"
     return pick_from_sums(sums, value), "draw"
 
@@ -223,9 +225,12 @@
 class SliceModel:
     """Cycle model of aps_slice at its ports."""
 
-    def __init__(self, slice_id, uplinks=32):
+    def __init__(self, slice_id, uplinks=32, revision="A"):
+        if revision not in ("A", "B"):
+            raise ValueError("revision must be A or B")
         self.slice_id = slice_id & 3
         self.uplinks = uplinks
+        self.revision = revision
         self.cycle = 0
         self.rst_q = 0
         self.stats = {}
@@ -332,6 +337,7 @@
                 lookup.fallback,
                 lookup.sums,
                 lookup.value,
+                self.revision,
             )
             self._count(lookup.reason)
 
diff --git a/model/gen_slice_vectors.py b/model/gen_slice_vectors.py
--- a/model/gen_slice_vectors.py
+++ b/model/gen_slice_vectors.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 # Slice test vector generator
 
+import argparse
 import os
 import random
 import sys
@@ -63,11 +64,13 @@
 
 
 class VectorFile:
+    revision = "A"
+    folder = CASES
 
     def __init__(self, name, slice_id, seed):
         self.name = name
         self.slice_id = slice_id
-        self.model = aps.SliceModel(slice_id, UPLINKS)
+        self.model = aps.SliceModel(slice_id, UPLINKS, self.revision)
         self.rng = random.Random(seed)
         self.lines = []
         self.tag = 0
@@ -94,7 +97,7 @@
             self.cycle(dict(held, rst_n=0))
 
     def write(self):
-        path = os.path.join(CASES, self.name)
+        path = os.path.join(self.folder, self.name)
         with open(path, "w") as handle:
             handle.write(HEADER + "\n")
             for word in self.lines:
@@ -102,7 +105,7 @@
             handle.write("%0128x\n" % END_MARKER)
         print("%s: %d cycles" % (self.name, len(self.lines)))
         stats = self.model.stats
-        keys = ("lookups", "updates", "draw", "zero_total", "hash", "hash_fallback", "seed_loads")
+        keys = ("lookups", "updates", "draw", "zero_total", "zero_total_hash", "hash", "hash_fallback", "seed_loads")
         print("  " + ", ".join("%s %d" % (key, stats.get(key, 0)) for key in keys))
         buckets = [stats.get("bucket%d" % bucket, 0) for bucket in range(8)]
         print("  bucket reads " + " ".join(str(count) for count in buckets))
@@ -192,7 +195,7 @@
         return rng.randrange(0x27, 0x40), rng.getrandbits(16)
 
     def traffic(self, cycles, desc_rate=0.85, update_rate=0.35, level_rate=0.3, config_rate=0.08,
-                lengths=None, configs=None, reserved=False):
+                lengths=None, configs=None, reserved=False, rows=None):
         rng = self.rng
         if configs is None:
             configs = self.random_config
@@ -221,7 +224,7 @@
                     update_group = rng.choice(HOT_GROUPS)
                 inputs["upd_valid"] = 1
                 inputs["upd_group"] = update_group
-                inputs["upd_row"] = self.random_row()
+                inputs["upd_row"] = self.random_row() if rows is None else rows()
                 if rng.random() < 0.4:
                     self.next_group = update_group
             elif rng.random() < 0.2:
@@ -447,12 +450,86 @@
     bench.write()
 
 
+def slice_zero_total():
+    bench = VectorFile("slice_zero_total.hex", 0, 505)
+    rng = bench.rng
+
+    # Rows of qualities below 12 weigh nothing, and some rows carry one quality of 12 or more.
+    def sparse_row():
+        qualities = [rng.randrange(12) for _ in range(aps.ROW_UPLINKS)]
+        for _ in range(rng.choice((0, 0, 1, 2))):
+            qualities[rng.randrange(aps.ROW_UPLINKS)] = rng.randrange(12, 16)
+        return aps.row_from_qualities(qualities)
+
+    def enables_and_modes():
+        roll = rng.random()
+        if roll < 0.3:
+            return rng.choice((aps.ENABLE_LO, aps.ENABLE_HI)), rng.getrandbits(16)
+        if roll < 0.45:
+            return aps.ENABLE_HI, rng.choice((0x0000, 0x0080, 0xFF00, 0xFF80, 0xFFFF))
+        if roll < 0.6:
+            return aps.ENABLE_LO, rng.choice((0x0000, 0x0001, 0x8000, 0xFF78, 0xFFFF))
+        if roll < 0.75:
+            return aps.SLICE_CONTROL, rng.choice((0, 0, 1))
+        return aps.WQ_BASE + rng.randrange(12, 16), rng.choice((0, 0, 20, 45))
+
+    # weigh only qualities 12 to 15, written during table init
+    bench.reset(8)
+    bench.idle(2)
+    weights = [(aps.WQ_BASE + quality, 0 if quality < 12 else 5 * quality - 30, "all") for quality in range(16)]
+    bench.write_sequence(weights, gap=4)
+    bench.idle(128 - 4 * len(weights), desc_valid=1, desc_data=bench.descriptor())
+
+    # mostly zero totals under changing enables and hash mode
+    print("slice_zero_total: sparse rows")
+    bench.traffic(500, update_rate=0.5, config_rate=0.1, configs=enables_and_modes, rows=sparse_row)
+
+    # every quality weight zero
+    print("slice_zero_total: every weight zero")
+    bench.write_sequence([(aps.WQ_BASE + quality, 0, "all") for quality in range(12, 16)])
+    bench.traffic(300, update_rate=0.3, config_rate=0.1, configs=enables_and_modes, rows=sparse_row)
+
+    # weights cut to zero by the queue levels, then levels released one by one
+    print("slice_zero_total: zero from queue levels")
+    bench.write_sequence([(aps.WQ_BASE + quality, 4 * quality, "all") for quality in range(16)])
+    bench.write_sequence([(aps.ENABLE_LO, 0xFFFF, "all"), (aps.ENABLE_HI, 0xFFFF, "all"), (aps.SLICE_CONTROL, 0, "all")])
+    bench.write_sequence([(aps.WL_BASE + 6, 62, "all"), (aps.WL_BASE + 7, 63, "all")])
+    bench.levels = [7] * aps.ROW_UPLINKS
+    bench.traffic(60, level_rate=0, config_rate=0)
+    for uplink in rng.sample(range(aps.ROW_UPLINKS), 8):
+        bench.levels[uplink] = rng.randrange(6)
+        bench.traffic(15, level_rate=0, config_rate=0)
+    bench.levels = [rng.choice((0, 6, 7)) for _ in range(aps.ROW_UPLINKS)]
+    bench.traffic(200, level_rate=0.05, config_rate=0.05, configs=enables_and_modes)
+    bench.idle(12)
+    bench.write()
+
+
+SCENARIOS = {
+    "slice_random.hex": slice_random,
+    "slice_fallbacks.hex": slice_fallbacks,
+    "slice_inflight.hex": slice_inflight,
+    "slice_id2.hex": slice_id2,
+    "slice_zero_total.hex": slice_zero_total,
+}
+BASE_FILES = ("slice_random.hex", "slice_fallbacks.hex", "slice_inflight.hex", "slice_id2.hex")
+
+
 def main():
-    os.makedirs(CASES, exist_ok=True)
-    slice_random()
-    slice_fallbacks()
-    slice_inflight()
-    slice_id2()
+    parser = argparse.ArgumentParser(description="Write the slice's vector files from the reference model.")
+    parser.add_argument("--revision", choices=("A", "B"), default="A", help="decision table of the base (A) or the respin (B)")
+    parser.add_argument("--out", default=CASES, help="folder for the vector files (default tests/cases)")
+    parser.add_argument("names", nargs="*", help="files to write, from %s (default: the four base files)" % ", ".join(SCENARIOS))
+    args = parser.parse_args()
+    for name in args.names:
+        if name not in SCENARIOS:
+            parser.error("no scenario writes %s" % name)
+    VectorFile.revision = args.revision
+    VectorFile.folder = args.out
+    os.makedirs(args.out, exist_ok=True)
+    print("revision %s, uplinks %d, into %s" % (args.revision, UPLINKS, args.out))
+    for name in args.names or BASE_FILES:
+        SCENARIOS[name]()
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -74,6 +74,15 @@
         self.assertEqual(aps.select(1, 9, True, 4, sums, 0), (9, "hash"))
         self.assertEqual(aps.select(1, 9, False, 4, sums, 0), (4, "hash_fallback"))
 
+    def test_zero_total_revision_b(self):
+        sums = [0] * 32
+        self.assertEqual(aps.select(0, 9, True, 4, sums, 0, "B"), (9, "zero_total_hash"))
+        self.assertEqual(aps.select(0, 9, False, 4, sums, 0, "B"), (4, "zero_total"))
+        self.assertEqual(aps.select(1, 9, True, 4, sums, 0, "B"), (9, "hash"))
+        self.assertEqual(aps.select(1, 9, False, 4, sums, 0, "B"), (4, "hash_fallback"))
+        sums = [0] * 5 + [10] * 27
+        self.assertEqual(aps.select(0, 9, True, 4, sums, 7, "B"), (5, "draw"))
+
 
 class LfsrTest(unittest.TestCase):
 
diff --git a/tb/aps_slice_tb.sv b/tb/aps_slice_tb.sv
--- a/tb/aps_slice_tb.sv
+++ b/tb/aps_slice_tb.sv
@@ -303,11 +303,11 @@
         end
     endtask
 
-    // apply hash mode in cycle t + 7
+    // apply hash mode in cycle t + 7, and take the hash uplink for a zero total as revision B does
     task automatic model_select(int slot);
         logic [4:0] hash;
         hash = 5'(int'(lookup_entropy[slot]) % uplinks);
-        if (!model_hash_mode) begin
+        if (!model_hash_mode && lookup_total[slot] != 11'd0) begin
             lookup_uplink[slot] = lookup_pick[slot];
         end else if (lookup_eligible[slot][hash]) begin
             lookup_uplink[slot] = hash;
@@ -867,7 +867,7 @@
         end
         check_batch("no uplink enabled");
 
-        phase("zero total gives the lowest eligible uplink");
+        phase("zero total gives the hash uplink, or the lowest eligible one");
         for (int q = 0; q < 16; q++) begin
             write_register(ADDR_WQ + 6'(q), 16'd0);
         end
@@ -875,7 +875,9 @@
         write_register(ADDR_ENABLE_HI, 16'hFFFF);
         idle(8);
         for (int count = 0; count < 16; count++) begin
-            send_expecting(8'(random_value()), 14'd100, random_value(), 4);
+            entropy = random_value();
+            hash = 5'(int'(entropy[15:0]) % uplinks);
+            send_expecting(8'(random_value()), 14'd100, entropy, (hash < 4) ? 4 : int'(hash));
         end
         check_batch("zero total");
         write_register(ADDR_ENABLE_LO, 16'h0000);
@@ -913,6 +915,265 @@
         drain_pipeline();
     endtask
 
+    // expected uplink for a zero total in revision B, and in hash mode
+    function automatic int hash_or_lowest(logic [31:0] entropy, logic [31:0] enable);
+        int hash;
+        hash = int'(entropy[15:0]) % uplinks;
+        if (enable[hash]) begin
+            return hash;
+        end
+        for (int i = 0; i < uplinks; i++) begin
+            if (enable[i]) begin
+                return i;
+            end
+        end
+        return 0;
+    endfunction
+
+    // send a batch of lookups whose every weight is zero, at edge entropies first
+    task automatic send_zero_total(int count, logic [31:0] enable, string what);
+        logic [31:0] edge_entropies [13] = '{32'h0000_0000, 32'h0000_0017, 32'h0000_0018, 32'h0000_001E, 32'h0000_001F,
+                                             32'h0000_002C, 32'h0000_002F, 32'h0000_003E, 32'h0000_FFFF, 32'h0001_0003,
+                                             32'hFFFF_0000, 32'h8000_0017, 32'h0000_8000};
+        logic [31:0] entropy;
+        for (int index = 0; index < count; index++) begin
+            entropy = (index < 13) ? edge_entropies[index] : random_value();
+            send_expecting(8'(random_value()), 14'(random_value()), entropy, hash_or_lowest(entropy, enable));
+        end
+        check_batch(what);
+    endtask
+
+    // test revision B's rows of the decision table for a zero total, and the rows that stay as they were
+    task automatic test_zero_total();
+        logic [7:0] groups [6] = '{8'h00, 8'h01, 8'h7F, 8'h80, 8'hFF, 8'h5A};
+        logic [31:0] above;
+        logic [31:0] enable;
+        logic [31:0] entropy;
+        logic [31:0] used;
+        logic [15:0] tags [8];
+        logic [15:0] tag;
+        logic [7:0] group;
+        int weighted;
+        int second;
+        int hash;
+        int first_tag;
+
+        reset_slice(2'd1, 40);
+        for (int b = 0; b < 8; b++) begin
+            write_register(ADDR_WF + 6'(b), 16'd0);
+        end
+
+        phase("every weight zero, hash uplink eligible");
+        for (int q = 0; q < 16; q++) begin
+            write_register(ADDR_WQ + 6'(q), 16'd0);
+        end
+        idle(4);
+        send_zero_total(80, 32'hFFFF_FFFF, "zero total, every uplink enabled");
+
+        phase("every weight zero, hash uplink disabled");
+        write_register(ADDR_ENABLE_LO, 16'hFF78);
+        idle(4);
+        send_zero_total(60, 32'hFFFF_FF78, "zero total, uplinks 0, 1, 2 and 7 disabled");
+        write_register(ADDR_ENABLE_LO, 16'h0000);
+        write_register(ADDR_ENABLE_HI, 16'h0080);
+        idle(4);
+        send_zero_total(24, 32'h0080_0000, "zero total, only uplink 23 enabled");
+
+        // The hash uplink is entropy[15:0] mod UPLINKS, so it never reaches an uplink at or above UPLINKS.
+        // Enable bits there instead, which must never make an uplink eligible.
+        phase("every weight zero, enable bits at and above UPLINKS");
+        above = (uplinks < 32) ? ~((32'd1 << uplinks) - 32'd1) : 32'd0;
+        if (above == 32'd0) begin
+            $display("note: no enable bit at or above %0d uplinks", uplinks);
+        end
+        write_register(ADDR_ENABLE_LO, above[15:0]);
+        write_register(ADDR_ENABLE_HI, above[31:16]);
+        idle(4);
+        send_zero_total(24, 32'h0000_0000, "zero total, only bits at and above UPLINKS enabled");
+        enable = above | 32'h0010_0040;
+        write_register(ADDR_ENABLE_LO, enable[15:0]);
+        write_register(ADDR_ENABLE_HI, enable[31:16]);
+        idle(4);
+        send_zero_total(40, enable & ((uplinks < 32) ? (32'd1 << uplinks) - 32'd1 : 32'hFFFF_FFFF), "zero total, uplinks 6 and 20 and the bits above UPLINKS enabled");
+
+        phase("no uplink eligible");
+        write_register(ADDR_ENABLE_LO, 16'h0000);
+        write_register(ADDR_ENABLE_HI, 16'h0000);
+        idle(4);
+        send_zero_total(24, 32'h0000_0000, "zero total, no uplink enabled");
+
+        phase("weights cut to zero by the queue levels");
+        for (int q = 0; q < 16; q++) begin
+            write_register(ADDR_WQ + 6'(q), 16'(4 * q));
+        end
+        write_register(ADDR_ENABLE_LO, 16'hFFFF);
+        write_register(ADDR_ENABLE_HI, 16'hFFFF);
+        write_register(ADDR_WL + 6'd7, 16'd63);
+        stimulus.lvl_level = {32{3'd7}};
+        idle(4);
+        put_update(8'h21, random_row());
+        step();
+        for (int count = 0; count < 24; count++) begin
+            entropy = random_value();
+            send_expecting(8'h21, 14'd64, entropy, int'(entropy[15:0]) % uplinks);
+        end
+        check_batch("zero total from queue levels");
+        stimulus.lvl_level = levels_except(13, 3'd7);
+        put_update(8'h21, ROW_RESET);
+        idle(4);
+        for (int count = 0; count < 16; count++) begin
+            send_expecting(8'h21, 14'd64, random_value(), 13);
+        end
+        check_batch("one uplink below the top level");
+        stimulus.lvl_level = '0;
+        write_register(ADDR_WL + 6'd7, 16'd28);
+        idle(4);
+
+        // Quality 0 weighs 0, so an all-zero row has a zero total and a single_row() row weighs one uplink.
+        phase("zero total in the cycle of a row update");
+        for (int index = 0; index < 6; index++) begin
+            group = groups[index];
+            weighted = (index * 7 + 5) % uplinks;
+            entropy = 32'((weighted + 3 + index) % uplinks) | (random_value() & 32'hFFFF_0000);
+            hash = int'(entropy[15:0]) % uplinks;
+
+            // weighted row replaced by an all-zero row
+            put_update(group, single_row(weighted));
+            idle(4);
+            for (int offset = -3; offset <= 3; offset++) begin
+                put_descriptor(group, 14'd64, entropy, tags[offset + 3]);
+                if (offset == 0) begin
+                    put_update(group, '0);
+                end
+                step();
+            end
+            drain_pipeline();
+            for (int offset = -3; offset <= 3; offset++) begin
+                expect_decision(tags[offset + 3], (offset < 0) ? weighted : hash, $sformatf("group %h, row to zero, lookup at update %0d", group, offset));
+            end
+
+            // all-zero row replaced by a weighted row
+            idle(2);
+            for (int offset = -3; offset <= 3; offset++) begin
+                put_descriptor(group, 14'd64, entropy, tags[offset + 3]);
+                if (offset == 0) begin
+                    put_update(group, single_row(weighted));
+                end
+                step();
+            end
+            drain_pipeline();
+            for (int offset = -3; offset <= 3; offset++) begin
+                expect_decision(tags[offset + 3], (offset < 0) ? hash : weighted, $sformatf("group %h, row from zero, lookup at update %0d", group, offset));
+            end
+        end
+
+        phase("zero row between two weighted rows, updates back to back");
+        for (int index = 0; index < 6; index++) begin
+            group = groups[index] ^ 8'h33;
+            weighted = (index * 5 + 2) % uplinks;
+            second = (index * 11 + 13) % uplinks;
+            entropy = 32'((weighted + second + 1) % uplinks);
+            hash = int'(entropy[15:0]) % uplinks;
+            put_update(group, single_row(weighted));
+            idle(3);
+            for (int offset = -1; offset <= 2; offset++) begin
+                put_descriptor(group, 14'd64, entropy, tags[offset + 1]);
+                if (offset == 0) begin
+                    put_update(group, '0);
+                end
+                if (offset == 1) begin
+                    put_update(group, single_row(second));
+                end
+                step();
+            end
+            drain_pipeline();
+            expect_decision(tags[0], weighted, "lookup before the zero row");
+            expect_decision(tags[1], hash, "lookup in the zero row's update cycle");
+            expect_decision(tags[2], second, "lookup in the next update's cycle");
+            expect_decision(tags[3], second, "lookup after both updates");
+        end
+
+        phase("base rows: draw with a nonzero total");
+        for (int index = 0; index < 24; index++) begin
+            weighted = int'(random_value() % 32'(uplinks));
+            entropy = 32'((weighted + 1 + index % (uplinks - 1)) % uplinks);
+            put_update(8'(index + 64), single_row(weighted));
+            step();
+            send_expecting(8'(index + 64), 14'd64, entropy, weighted);
+        end
+        check_batch("nonzero total, hash uplink eligible and not weighted");
+
+        phase("base rows: hash mode with nonzero and zero totals");
+        write_register(ADDR_ENABLE_LO, 16'hFF78);
+        write_register(ADDR_SLICE_CONTROL, 16'h0001);
+        put_update(8'h44, single_row(12));
+        step();
+        put_update(8'h45, '0);
+        idle(8);
+        for (int count = 0; count < 48; count++) begin
+            entropy = (count < 8) ? 32'(count) : random_value();
+            send_expecting((count % 2 == 0) ? 8'h44 : 8'h45, 14'd64, entropy, hash_or_lowest(entropy, 32'hFFFF_FF78));
+        end
+        check_batch("hash mode");
+        write_register(ADDR_SLICE_CONTROL, 16'h0000);
+        write_register(ADDR_ENABLE_LO, 16'hFFFF);
+
+        phase("base rows: random rows, every weight above zero, against the model");
+        for (int q = 0; q < 16; q++) begin
+            write_register(ADDR_WQ + 6'(q), 16'(4 * q + 3));
+        end
+        for (int count = 0; count < 400; count++) begin
+            if (count % 3 == 0) begin
+                put_update(8'(random_value() % 8), random_row());
+            end
+            if (count % 50 == 10) begin
+                put_write(ADDR_ENABLE_LO + 6'(random_value() % 2), 16'(random_value()) | 16'h0101);
+            end
+            put_descriptor(8'(random_value() % 8), 14'(random_value()), random_value(), tag);
+            step();
+        end
+        drain_pipeline();
+
+        phase("in-flight counter charged by a zero-total decision");
+        write_register(ADDR_ENABLE_LO, 16'hFFFF);
+        write_register(ADDR_ENABLE_HI, 16'hFFFF);
+        write_register(ADDR_DRAIN, 16'hFFFF);
+        idle(4);
+        write_register(ADDR_DRAIN, 16'd0);
+        write_register(ADDR_SCALE, 16'd10);
+        write_register(ADDR_WF + 6'd7, 16'd63);
+        for (int q = 0; q < 16; q++) begin
+            write_register(ADDR_WQ + 6'(q), 16'd0);
+        end
+        idle(4);
+        for (int count = 0; count < 4; count++) begin
+            send_expecting(8'(count), 14'h3FFF, 32'h0000_0009, 9);
+        end
+        check_batch("zero total charging uplink 9");
+        for (int q = 0; q < 16; q++) begin
+            write_register(ADDR_WQ + 6'(q), 16'(4 * q));
+        end
+        for (int g = 0; g < 8; g++) begin
+            put_update(8'(g), random_row() | {32{4'h1}});
+            step();
+        end
+        idle(4);
+        first_tag = next_tag;
+        for (int count = 0; count < 200; count++) begin
+            put_descriptor(8'(random_value() % 8), 14'd0, random_value(), tag);
+            step();
+        end
+        drain_pipeline();
+        used = '0;
+        for (int index = first_tag; index < first_tag + 200; index++) begin
+            used[seen_uplink[16'(index) ^ 16'h5A3C]] = 1'b1;
+        end
+        $display("after charging uplink 9: %0d distinct uplinks in 200 decisions", $countones(used));
+        if (used[9] || $countones(used) < 12) begin
+            report_error($sformatf("uplinks %h chosen after a zero-total decision charged uplink 9", used));
+        end
+    endtask
+
     // run the four slice_id values on identical traffic
     task automatic test_slice_ids();
         logic [4:0] sequence_uplinks [4][64];
@@ -1637,6 +1898,7 @@
             "inflight": test_inflight();
             "random": test_random();
             "workload": test_workload();
+            "zero_total": test_zero_total();
             default: report_error($sformatf("unknown test %s", test_name));
         endcase
 
diff --git a/tb/aps_top_tb.sv b/tb/aps_top_tb.sv
--- a/tb/aps_top_tb.sv
+++ b/tb/aps_top_tb.sv
@@ -599,8 +599,10 @@
             weight[i] = w_lo;
             total += w_lo;
         end
+        // A zero total takes the hash uplink where it is eligible, else the lowest eligible uplink.
         if (zero_possible) begin
-            allowed[lowest_eligible(eligible)] = 1'b1;
+            h = int'(e.entropy[15:0]) % UPLINKS;
+            allowed[eligible[h] ? h : lowest_eligible(eligible)] = 1'b1;
         end
         if (!allowed[uplink]) begin
             fail($sformatf("slice %0d tag %h group %0d: uplink %0d not allowed (allowed %h, enable %h)",
@@ -1719,6 +1721,17 @@
         end
     endtask
 
+    // A zero total takes each lookup's hash uplink, so many lookups of one such row spread over the weighed uplinks.
+    function automatic bit zero_total_seen(input logic [31:0] seen);
+        return (seen & ~WEIGHED) == '0 && $countones(seen) >= 8;
+    endfunction
+
+    task automatic check_zero_total(input int g, input string what);
+        if (!zero_total_seen(seen_any(g))) begin
+            fail($sformatf("%s: group %0d chose uplinks %h, expected the hash uplinks of a zero total", what, g, seen_any(g)));
+        end
+    endtask
+
     task automatic test_reports();
         logic [1:0] orders [6][3] = '{'{2'b01, 2'b10, 2'b11}, '{2'b01, 2'b11, 2'b10}, '{2'b10, 2'b01, 2'b11},
                                      '{2'b10, 2'b11, 2'b01}, '{2'b11, 2'b01, 2'b10}, '{2'b11, 2'b10, 2'b01}};
@@ -1789,11 +1802,11 @@
         for (int g = 16; g < 40 + rolled; g++) begin
             check_seen(g, 32'd1 << expect_uplink[g], "single report");
         end
-        check_seen(40, 32'h0000_0001, "two reports on one uplink in one arrival");
+        check_zero_total(40, "two reports on one uplink in one arrival");
         check_seen(41, 32'h0000_0040, "two reports on one uplink in consecutive arrivals");
         check_seen(42, 32'h0000_0280, "two uplinks in one arrival");
         check_seen(43, 32'h0000_1800, "two uplinks in consecutive arrivals");
-        check_seen(44, 32'h0000_0001, "slot 1 then slot 0 on one uplink");
+        check_zero_total(44, "slot 1 then slot 0 on one uplink");
 
         counter_read(REG_ACCEPTED, accepted);
         counter_read(REG_DROPPED, dropped);
@@ -1870,6 +1883,8 @@
         int tries;
         logic [31:0] chosen;
 
+        // Every lookup hashes to uplink 0, so that a zero total gives uplink 0 in both revisions.
+        desc_hash_zero = 1'b1;
         power_on();
         weights_only_quality15();
         rows_set(0, 255, 0, 8);
@@ -2187,8 +2202,8 @@
         for (int g = 0; g < ROWS + rolled; g++) begin
             all |= seen_any(g);
         end
-        if (all != 32'h0010_0009) begin
-            fail($sformatf("falling depths: decisions chose %h, expected 0, 3 and 20", all));
+        if (!all[3] || !all[20] || (all & ~WEIGHED) != '0) begin
+            fail($sformatf("falling depths: decisions chose %h, expected 3, 20 and the hash uplinks of zero totals", all));
         end
 
         // k = 0
@@ -2349,7 +2364,7 @@
         wait_cycles(300);
 
         // zero weights
-        note("fallbacks: all weights zero");
+        note("fallbacks: all weights zero, hash uplink or lowest eligible uplink");
         slice_write(-1, SR_CONTROL, 16'h0000);
         weights_flat(0);
         slice_write(-1, SR_ENABLE_LO, 16'hffe0);
@@ -2361,8 +2376,8 @@
         for (int g = 0; g < ROWS + rolled; g++) begin
             all |= seen_any(g);
         end
-        if (all != 32'h0000_0020) begin
-            fail($sformatf("zero weights chose %h, expected uplink 5", all));
+        if ((all & ~(32'hffff_ffe0 & WEIGHED)) != 0 || $countones(all) < 12) begin
+            fail($sformatf("zero weights chose %h, expected the hash uplinks 5 to %0d", all, UPLINKS - 1));
         end
 
         // no eligible uplink
