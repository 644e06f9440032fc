diff --git a/tb/aps_top_tb.sv b/tb/aps_top_tb.sv
--- a/tb/aps_top_tb.sv
+++ b/tb/aps_top_tb.sv
@@ -1034,6 +1034,8 @@
     longint      req_taken_ring [REQUESTS];
     bit          req_in_request_slot [REQUESTS];
     longint      req_sent [REQUESTS];
+    longint      req_entry [REQUESTS];
+    longint      ring_entry_label = -1;
     longint      req_done_ring [REQUESTS];
     bit          ring_armed = 1'b0;
     int          next_id = 0;
@@ -1167,11 +1169,13 @@
                 end
             end
         end
+        ring_entry_label = lab;
         if (last_id >= 0) begin
             last_frame = request_frame(req_tab[last_id]);
             if (req_sent[last_id] < 0) begin
                 req_sent[last_id] = lab;
             end
+            req_entry[last_id] = lab;
             if (req_retries[last_id] > 2000) begin
                 fail($sformatf("request %h retried 2000 times", last_frame));
                 $display("BENCH FAIL");
@@ -1831,7 +1835,7 @@
         full_seen = 1'b0;
         for (int sample = 0; sample < 4 + rolled; sample++) begin
             reg_read(REG_STATUS, status);
-            if ((status & 16'hfffa) != 16'h0000 || !status[0]) begin
+            if ((status & 16'hfff2) != 16'h0000 || !status[0]) begin
                 fail($sformatf("STATUS %h during a flood, expected READY and not QUEUE_EMPTY", status));
             end
             full_seen = full_seen | status[2];
@@ -1842,7 +1846,7 @@
         wait_cycles(100);
         report_stream = 0;
         wait_queue_empty();
-        reg_check(REG_STATUS, 16'h0003, "STATUS after the flood");
+        reg_check(REG_STATUS, 16'h000b, "STATUS after the flood, with DROP_SEEN");
         counter_read(REG_ACCEPTED, accepted);
         counter_read(REG_DROPPED, dropped);
         counter_read(REG_MERGED, merged);
@@ -3454,6 +3458,303 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Runs: DROP_SEEN
+    // ------------------------------------------------------------------
+
+    task automatic drop_seen_check(input bit expected, input string what);
+        logic [15:0] status;
+        reg_read(REG_STATUS, status);
+        if (status[15:4] != '0) begin
+            fail($sformatf("%s: STATUS %h has reserved bits set", what, status));
+        end
+        if (status[3] != expected) begin
+            fail($sformatf("%s: DROP_SEEN reads %0d, expected %0d (STATUS %h)", what, status[3], expected, status));
+        end
+    endtask
+
+    // flood the report queue with two reports per cycle, then let it empty
+    task automatic flood(input string what);
+        logic [31:0] dropped;
+        report_group_lo = 100;
+        report_group_hi = 127;
+        report_stream = 3;
+        wait_cycles(400);
+        drop_seen_check(1'b1, {what, ", during the flood"});
+        report_stream = 0;
+        wait_queue_empty();
+        counter_read(REG_DROPPED, dropped);
+        note($sformatf("%s: %0d reports dropped", what, dropped));
+        if (dropped == 0) begin
+            fail($sformatf("%s: the flood dropped no report", what));
+        end
+    endtask
+
+    task automatic test_drop_seen();
+        logic [31:0] dropped;
+        logic [7:0] other_counters [8] = '{REG_ACCEPTED, REG_ACCEPTED + 8'd1, REG_MERGED, REG_MERGED + 8'd1,
+                                           REG_AGED, REG_AGED + 8'd1, REG_DECISIONS, REG_DECISIONS + 8'd7};
+
+        power_on();
+        note("drop_seen: clear after power-on, and reports below the queue's capacity");
+        reg_check(REG_STATUS, 16'h0003, "STATUS after power-on");
+        report_group_lo = 100;
+        report_group_hi = 127;
+        report_stream = 1;
+        report_arrival_pct = 50;
+        wait_cycles(2000);
+        report_stream = 0;
+        wait_queue_empty();
+        counter_read(REG_DROPPED, dropped);
+        if (dropped != 0) begin
+            fail($sformatf("REPORTS_DROPPED reads %0d below the queue's capacity", dropped));
+        end
+        reg_check(REG_STATUS, 16'h0003, "STATUS after reports with no drop");
+
+        note("drop_seen: a flood sets the flag, and it stays set");
+        flood("first flood");
+        reg_check(REG_STATUS, 16'h000b, "STATUS after the flood");
+        wait_cycles(3000);
+        reg_check(REG_STATUS, 16'h000b, "STATUS 3000 cycles after the flood");
+        for (int n = 0; n < 8 + rolled; n++) begin
+            reg_write(other_counters[n], 16'h0000);
+        end
+        reg_write(REG_STATUS, 16'hffff);
+        reg_check(REG_STATUS, 16'h000b, "STATUS after writes to the other counters and to STATUS");
+
+        note("drop_seen: a ring reset alone keeps the flag");
+        ring_reset(5.0 * ring_period_ns);
+        ring_first_request("drop_seen: after a ring reset");
+        reg_check(REG_STATUS, 16'h000b, "STATUS after a ring reset alone");
+
+        note("drop_seen: a write to the low half of REPORTS_DROPPED clears the flag");
+        reg_write(REG_DROPPED, 16'h5a5a);
+        reg_check(REG_STATUS, 16'h0003, "STATUS after a write to REPORTS_DROPPED[15:0]");
+        counter_read(REG_DROPPED, dropped);
+        if (dropped != 0) begin
+            fail($sformatf("REPORTS_DROPPED reads %0d after a write", dropped));
+        end
+        wait_cycles(500);
+        reg_check(REG_STATUS, 16'h0003, "STATUS 500 cycles after the clear");
+
+        note("drop_seen: a write to the high half of REPORTS_DROPPED clears the flag");
+        flood("second flood");
+        reg_check(REG_STATUS, 16'h000b, "STATUS after the second flood");
+        reg_write(REG_DROPPED + 8'd1, 16'ha5a5);
+        reg_check(REG_STATUS, 16'h0003, "STATUS after a write to REPORTS_DROPPED[31:16]");
+        counter_read(REG_DROPPED, dropped);
+        if (dropped != 0) begin
+            fail($sformatf("REPORTS_DROPPED reads %0d after a write to its high half", dropped));
+        end
+
+        note("drop_seen: the core reset clears the flag");
+        flood("third flood");
+        reg_check(REG_STATUS, 16'h000b, "STATUS after the third flood");
+        core_reset(reset_min_ns);
+        wait_ready();
+        reg_check(REG_STATUS, 16'h0003, "STATUS after the core reset");
+        reg_write(REG_STATUS, 16'hffff);
+        reg_check(REG_STATUS, 16'h0003, "STATUS after a write of ffff to it");
+    endtask
+
+    // The report queue fills while the tables initialise after a core reset, because merges wait for every slice to
+    // be ready. Each arrival at the full queue is then dropped in the one cycle in which the bench sends it.
+    int  access_delay;
+    int  counter_delay;
+    int  first_drop_after;
+
+    // first label at or after label at which a frame enters the ring node
+    function automatic longint ring_slot(input longint label);
+        longint slot;
+        slot = ring_entry_label;
+        while (slot < label) begin
+            slot += 12;
+        end
+        return slot;
+    endfunction
+
+    // reset the core until release_label, with one-slot arrivals planned in cycles first to last
+    task automatic trial_reset(input string what, input longint release_label, input longint first, input longint last);
+        note($sformatf("%s: release in cycle %0d, arrivals in cycles %0d to %0d", what, release_label, first, last));
+        rst_n = 1'b0;
+        for (longint at = first; at <= last + rolled; at++) begin
+            report_at(at, 2'b01, report_word(200, 3, 9), 32'h0);
+        end
+        wait_label(release_label, what);
+        rst_n = 1'b1;
+        config_model_reset();
+        choice_from = NEVER;
+    endtask
+
+    // wait for the queue to empty, then read the flag and the counters
+    task automatic trial_results(input string what, input longint last, output logic [15:0] status, output logic [31:0] dropped);
+        logic [31:0] accepted;
+        wait_ready();
+        if (ready_rise[0] <= last + 1) begin
+            fail($sformatf("%s: desc_ready rose in cycle %0d, before the last arrival", what, ready_rise[0]));
+        end
+        wait_queue_empty();
+        reg_read(REG_STATUS, status);
+        counter_read(REG_DROPPED, dropped);
+        counter_read(REG_ACCEPTED, accepted);
+        note($sformatf("%s: STATUS %h, %0d accepted, %0d dropped", what, status, accepted, dropped));
+        if (accepted != 64) begin
+            fail($sformatf("%s: %0d reports accepted, the queue holds 64", what, accepted));
+        end
+        if (status[15:4] != '0) begin
+            fail($sformatf("%s: STATUS %h has reserved bits set", what, status));
+        end
+    endtask
+
+    // one trial with a ring request whose frame enters the node in cycle entry
+    task automatic drop_trial(input string what, input longint release_label, input longint first, input longint last,
+                              input bit write, input logic [7:0] addr, input longint entry,
+                              output logic [15:0] data, output logic [15:0] status, output logic [31:0] dropped);
+        int id;
+        trial_reset(what, release_label, first, last);
+        wait_label(entry - 11, what);
+        ring_post(write, addr, 16'h0000, id);
+        ring_wait(id);
+        data = req_rdata[id];
+        note($sformatf("%s: request entered in cycle %0d, data %h", what, req_entry[id], data));
+        if (req_entry[id] != entry || req_retries[id] != 0) begin
+            fail($sformatf("%s: request entered in cycle %0d after %0d retries, planned for cycle %0d", what, req_entry[id], req_retries[id], entry));
+        end
+        trial_results(what, last, status, dropped);
+    endtask
+
+    task automatic test_drop_meeting();
+        longint release_label;
+        longint entry;
+        longint access;
+        longint first_drop;
+        logic [15:0] data;
+        logic [15:0] status;
+        logic [31:0] dropped;
+        string what;
+        int id;
+
+        // Lock the ring clock to 12 core cycles, so that a request reaches the core side in the same cycle of every trial.
+        ring_half_ns = 6.0 * (clk_high_ns + clk_low_ns);
+        power_on();
+        @(negedge ring_clk);
+        #0.05;
+        entry = ring_entry_label;
+        @(negedge ring_clk);
+        #0.05;
+        if (ring_entry_label != entry + 12) begin
+            fail($sformatf("ring frames enter in cycles %0d and %0d, not 12 apart", entry, ring_entry_label));
+        end
+
+        // measure the first possible drop after the reset
+        release_label = lab + 80;
+        entry = ring_slot(release_label + 80);
+        drop_trial("first drop", release_label, release_label - 5, release_label + 120, 1'b0, REG_DROPPED, entry, data, status, dropped);
+        first_drop = release_label + 120 - longint'(dropped) + 1;
+        first_drop_after = int'(first_drop - release_label);
+        counter_delay = int'(first_drop + longint'(data) - entry);
+        note($sformatf("drop_meeting: first drop %0d cycles after rst_n rose", first_drop_after));
+        if (first_drop_after < 66 || first_drop_after > 69) begin
+            fail($sformatf("first drop %0d cycles after rst_n rose, expected 64 arrivals after the core leaves reset", first_drop_after));
+        end
+        if (data == 0 || longint'(data) >= longint'(dropped)) begin
+            fail($sformatf("first drop: REPORTS_DROPPED read %0d of %0d, the read missed the drops", data, dropped));
+        end
+        if (!status[3]) begin
+            fail($sformatf("first drop: DROP_SEEN clear after %0d drops", dropped));
+        end
+
+        // The clear of a write wins over a drop in its access cycle, so the drops that the write leaves give the access cycle.
+        release_label = lab + 80;
+        entry = ring_slot(release_label + 80);
+        drop_trial("access cycle", release_label, release_label - 5, release_label + 120, 1'b1, REG_DROPPED, entry, data, status, dropped);
+        access_delay = int'(release_label + 120 - longint'(dropped) - entry);
+        note($sformatf("drop_meeting: a request is accessed %0d cycles after its frame enters, a counter read returns the count as it stands %0d cycles after", access_delay, counter_delay));
+        if (dropped == 0 || longint'(dropped) >= release_label + 121 - (release_label + first_drop_after)) begin
+            fail($sformatf("access cycle: REPORTS_DROPPED reads %0d, the write missed the drops", dropped));
+        end
+
+        // drop and REPORTS_DROPPED write in one cycle, each half
+        for (int half = 0; half < 2 + rolled; half++) begin
+            release_label = lab + 80;
+            entry = ring_slot(release_label + 80);
+            access = entry + access_delay;
+            if (half == 0) begin
+                what = "drop in the access cycle of a write to REPORTS_DROPPED[15:0]";
+            end else begin
+                what = "drop in the access cycle of a write to REPORTS_DROPPED[31:16]";
+            end
+            drop_trial(what, release_label, release_label - 5, access, 1'b1, REG_DROPPED + 8'(half), entry, data, status, dropped);
+            if (dropped != 0 || !status[3]) begin
+                fail($sformatf("drop and counter write in one cycle: REPORTS_DROPPED %0d and DROP_SEEN %0d, expected 0 and 1", dropped, status[3]));
+            end
+        end
+        release_label = lab + 80;
+        entry = ring_slot(release_label + 80);
+        access = entry + access_delay;
+        drop_trial("last drop one cycle before the write", release_label, release_label - 5, access - 1, 1'b1, REG_DROPPED, entry, data, status, dropped);
+        if (dropped != 0 || status[3]) begin
+            fail($sformatf("drop one cycle before the clear: REPORTS_DROPPED %0d and DROP_SEEN %0d, expected 0 and 0", dropped, status[3]));
+        end
+        release_label = lab + 80;
+        entry = ring_slot(release_label + 80);
+        access = entry + access_delay;
+        drop_trial("last drop one cycle after the write", release_label, release_label - 5, access + 1, 1'b1, REG_DROPPED, entry, data, status, dropped);
+        if (dropped != 1 || !status[3]) begin
+            fail($sformatf("drop one cycle after the clear: REPORTS_DROPPED %0d and DROP_SEEN %0d, expected 1 and 1", dropped, status[3]));
+        end
+
+        // one drop in, before and after the access cycle of a STATUS read
+        for (int offset = -1; offset <= 1 + rolled; offset++) begin
+            release_label = lab + 80;
+            entry = ring_slot(release_label + 80);
+            access = entry + access_delay;
+            drop_trial($sformatf("one drop %0d cycles from the access of a STATUS read", offset),
+                       release_label, access + offset - 64, access + offset, 1'b0, REG_STATUS, entry, data, status, dropped);
+            if (data[3] != (offset < 0) || data[15:4] != '0) begin
+                fail($sformatf("drop %0d cycles from the access: STATUS read %h, expected DROP_SEEN %0d", offset, data, offset < 0));
+            end
+            if (dropped != 1 || !status[3]) begin
+                fail($sformatf("drop %0d cycles from the access: a later read gave STATUS %h with %0d dropped, expected DROP_SEEN 1 and one drop", offset, status, dropped));
+            end
+        end
+
+        // After the core reset the flag reads 0, even in a read retried through the reset.
+        release_label = lab + 80;
+        fork
+            trial_reset("STATUS read posted during a core reset", release_label, release_label - 5, release_label + 120);
+            begin
+                wait_label(release_label - 15, "read during the reset");
+                ring_post(1'b0, REG_STATUS, 16'h0000, id);
+            end
+        join
+        ring_wait(id);
+        trial_results("STATUS read posted during a core reset", release_label + 120, status, dropped);
+        access = req_entry[id] + access_delay;
+        note($sformatf("drop_meeting: read retried %0d times, accessed %0d cycles after the release", req_retries[id], access - release_label));
+        if (req_rdata[id][3] || req_rdata[id][15:4] != '0 || req_retries[id] == 0) begin
+            fail($sformatf("read retried %0d times through a core reset gave STATUS %h, expected DROP_SEEN 0", req_retries[id], req_rdata[id]));
+        end
+        if (access >= release_label + first_drop_after) begin
+            fail($sformatf("the retried read's access in cycle %0d is not before the first drop in cycle %0d", access, release_label + first_drop_after));
+        end
+
+        // first possible drop after the reset in, and one cycle before, the access cycle of a STATUS read
+        for (int offset = 0; offset >= -1 - rolled; offset--) begin
+            entry = ring_slot(lab + 140);
+            access = entry + access_delay;
+            release_label = access + offset - first_drop_after;
+            drop_trial($sformatf("first drop after the reset %0d cycles from the access of a STATUS read", offset),
+                       release_label, release_label - 5, release_label + 120, 1'b0, REG_STATUS, entry, data, status, dropped);
+            if (data[3] != (offset < 0) || data[15:4] != '0) begin
+                fail($sformatf("first drop %0d cycles from the access: STATUS read %h, expected DROP_SEEN %0d", offset, data, offset < 0));
+            end
+            if (!status[3] || longint'(dropped) != release_label + 121 - (release_label + first_drop_after)) begin
+                fail($sformatf("first drop %0d cycles from the access: STATUS %h and %0d dropped later", offset, status, dropped));
+            end
+        end
+    endtask
+
+    // ------------------------------------------------------------------
     // Main sequence
     // ------------------------------------------------------------------
 
@@ -3517,6 +3818,14 @@
                 watchdog_cycles = 90000;
                 test_refresh();
             end
+            "drop_seen": begin
+                watchdog_cycles = 40000;
+                test_drop_seen();
+            end
+            "drop_meeting": begin
+                watchdog_cycles = 40000;
+                test_drop_meeting();
+            end
             default: fail($sformatf("unknown run %s", test_name));
         endcase
         wait_cycles(20);
