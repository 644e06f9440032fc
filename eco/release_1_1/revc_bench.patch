--- a/tb/aps_top_tb.sv
+++ b/tb/aps_top_tb.sv
@@ -301,6 +301,35 @@
         q_hi[g][i] = 4'(hi);
     endfunction
 
+    // refreshed bits, exact only where a run follows every operation on the row
+    bit          refreshed_m [ROWS][LINKS];
+
+    // initialise the table: every quality 8, every refreshed bit 0
+    function automatic void table_model_init();
+        rows_set(0, 255, 8, 8);
+        for (int g = 0; g < ROWS + rolled; g++) begin
+            for (int i = 0; i < LINKS + rolled; i++) begin
+                refreshed_m[g][i] = 1'b0;
+            end
+        end
+    endfunction
+
+    function automatic void merge_model(input int g, input int u, input int q);
+        quality_set(g, u, q, q);
+        refreshed_m[g][u] = 1'b1;
+    endfunction
+
+    // lower what no merge refreshed since the last visit, keep the rest, clear the row's bits
+    function automatic void visit_model(input int g);
+        for (int i = 0; i < LINKS + rolled; i++) begin
+            if (!refreshed_m[g][i]) begin
+                q_lo[g][i] = (q_lo[g][i] > 4'd0) ? q_lo[g][i] - 4'd1 : 4'd0;
+                q_hi[g][i] = (q_hi[g][i] > 4'd0) ? q_hi[g][i] - 4'd1 : 4'd0;
+            end
+            refreshed_m[g][i] = 1'b0;
+        end
+    endfunction
+
     function automatic logic [2:0] level_of(input int average);
         int count;
         count = 0;
@@ -622,6 +651,8 @@
     bit          desc_hash_zero = 1'b0;
     bit          desc_by_index = 1'b0;
     int          desc_index_map [16];
+    int          desc_list [$];
+    int          desc_list_next = 0;
     logic [15:0] next_tag [SLICES];
     lookup_t     current [SLICES];
     bit          current_valid [SLICES];
@@ -641,6 +672,13 @@
     longint      same_pairs [SLICES][SLICES];
     longint      reports_on_ready = -1;
     longint      cut_label = NEVER;
+    int          streak_group = -1;
+    int          streak_uplink = 0;
+    longint      streak_break = -1;
+    int          count_group = -1;
+    int          count_uplink = 0;
+    longint      count_hits = 0;
+    longint      count_misses = 0;
 
     function automatic lookup_t new_lookup(input int s, input lookup_t shared);
         lookup_t e;
@@ -651,6 +689,10 @@
             if (desc_by_index) begin
                 e.group = 8'(desc_index_map[e.group % 16]);
             end
+            if (desc_list.size() > 0) begin
+                e.group = 8'(desc_list[desc_list_next % desc_list.size()]);
+                desc_list_next++;
+            end
             e.length = 14'($urandom_range(desc_len_hi, desc_len_lo));
             e.entropy = desc_hash_zero ? 32'($urandom_range(65535 / UPLINKS, 0) * UPLINKS) : $urandom;
         end
@@ -696,6 +738,18 @@
                     judge(s, e, uplink);
                     seen_uplinks[s][e.group][uplink] = 1'b1;
                 end
+
+                // watched group: last lookup off the expected uplink, and the count of judged ones
+                if (!flushing[s] && int'(e.group) == streak_group && uplink != streak_uplink && e.accepted > streak_break) begin
+                    streak_break = e.accepted;
+                end
+                if (!flushing[s] && e.accepted >= choice_from && int'(e.group) == count_group) begin
+                    if (uplink == count_uplink) begin
+                        count_hits++;
+                    end else begin
+                        count_misses++;
+                    end
+                end
                 if (watch_uplink[s] >= 0 && watch_label[s] < 0 && uplink == watch_uplink[s] && !flushing[s]) begin
                     watch_label[s] = e.accepted;
                 end
@@ -1275,6 +1329,7 @@
         #(length_ns);
         rst_n = 1'b1;
         config_model_reset();
+        table_model_init();
         choice_from = NEVER;
     endtask
 
@@ -1293,7 +1348,7 @@
 
     task automatic power_on();
         config_model_reset();
-        rows_set(0, 255, 8, 8);
+        table_model_init();
         for (int s = 0; s < SLICES + rolled; s++) begin
             next_tag[s] = 16'(s * 16'h1000);
             first_accept[s] = -1;
@@ -1501,6 +1556,11 @@
             reg_check(unlisted[n], 16'h0000, "unlisted address");
         end
 
+        // Addresses 0xC0 to 0xFF share their low six bits with the slice registers, which must keep their values.
+        reg_check(REG_ALL + 8'h00, slice_reg_m[2][0], "WQ[0] after writes to 0xC0 to 0xFF");
+        reg_check(REG_ALL + 8'h15, slice_reg_m[2]['h15], "WL[5] after writes to 0xC0 to 0xFF");
+        reg_check(REG_ONE + 8'h15, slice_reg_m[2]['h15], "WL[5] after writes to 0xC0 to 0xFF");
+
         // counters clear on a write to either half
         reg_write(REG_CONTROL, 16'h0000);
         wait_cycles(200);
@@ -1822,9 +1882,8 @@
         longint report_delay;
         longint age_label;
         longint next_epoch;
-        logic [31:0] seen15 [10];
-        logic [31:0] seen14 [10];
         int outcome [10];
+        int outcome_next [10];
         int tries;
         logic [31:0] chosen;
 
@@ -1851,24 +1910,34 @@
             report_at(start + 8 * n, 2'b11, report_word(20, 10, 15), report_word(20, 20, 15));
         end
         wait_cycles(60);
+
+        // The first visit after a report keeps its entry, so uplink 5 holds 15 for a whole epoch and 10 and 20 never fall.
+        quality_set(20, 5, 15, 15);
+        quality_set(20, 10, 15, 15);
+        quality_set(20, 20, 15, 15);
+        for (int part = 0; part < 2 + rolled; part++) begin
+            seen_clear();
+            wait_cycles((part == 0) ? 3500 : 500);
+            chosen = seen_any(20);
+            note($sformatf("aging: group 20 chose %h up to cycle %0d of the first epoch after the report", chosen, lab - start));
+            if (chosen != 32'h0010_0420) begin
+                fail($sformatf("group 20 chose %h in the first epoch after the report, expected uplinks 5, 10 and 20", chosen));
+            end
+        end
+
+        // the second visit lowers uplink 5, which no report refreshed since the first
         quality_set(20, 5, 14, 15);
-        quality_set(20, 10, 14, 15);
-        quality_set(20, 20, 14, 15);
-        seen_clear();
-        wait_cycles(4096);
-        chosen = seen_any(20);
-        note($sformatf("aging: group 20 chose %h during the first epoch", chosen));
-        if (!chosen[10] || !chosen[20]) begin
-            fail($sformatf("group 20 chose %h before aging, expected uplinks 10 and 20", chosen));
+        while (lab < start + 8220) begin
+            wait_cycles(50);
         end
-        quality_set(20, 5, 0, 14);
+        quality_set(20, 5, 13, 14);
         choice_from = lab + 1;
         seen_clear();
         wait_cycles(800);
         chosen = seen_any(20);
-        note($sformatf("aging: group 20 chose %h after one epoch", chosen));
-        if (!chosen[10] || !chosen[20]) begin
-            fail($sformatf("group 20 chose %h after one epoch, expected 10 and 20", chosen));
+        note($sformatf("aging: group 20 chose %h two epochs after the report", chosen));
+        if (chosen != 32'h0010_0400) begin
+            fail($sformatf("group 20 chose %h two epochs after the report, expected 10 and 20", chosen));
         end
         traffic_off();
 
@@ -1936,7 +2005,7 @@
         end
         note($sformatf("aging: a report reaches the lookups %0d cycles after the port", report_delay));
 
-        // the cycle at which the ager writes row 40
+        // The report refreshes uplink 1 of row 40, so the first visit keeps 15 and the second lowers it.
         desc_group_lo[3] = 40;
         desc_group_hi[3] = 40;
         desc_on[3] = 1'b1;
@@ -1952,7 +2021,7 @@
                 watch_uplink[3] = -1;
                 continue;
             end
-            for (int n = 0; n < 90 && watch_label[3] < 0 + rolled; n++) begin
+            for (int n = 0; n < 180 && watch_label[3] < 0 + rolled; n++) begin
                 wait_cycles(50);
             end
             age_label = watch_label[3];
@@ -1976,8 +2045,45 @@
         end
         reg_write(REG_CONTROL, 16'h0000);
 
-        // read back the quality of uplink 1 in each row
+        // every report refreshed its entry, before or after the visit, so the visit kept 15
+        uplink1_read(outcome);
+        for (int k = 1; k <= 9 + rolled; k++) begin
+            note($sformatf("aging: report %0d cycles from the ager on row %0d, quality %0d after the visit", k - 5, 40 + k, outcome[k]));
+            if (outcome[k] != 15) begin
+                fail($sformatf("row %0d: report %0d cycles from the visit left %0d, a refreshed entry must keep 15", 40 + k, k - 5, outcome[k]));
+            end
+        end
+
+        // one more epoch lowers only the entries whose report came before the visit
+        note("aging: AGE_ENABLE set again for one epoch");
+        while (lab < next_epoch + 16 * (257 - 40) + 100) begin
+            wait_cycles(50);
+        end
+        aging_one_epoch(256, "aging: epoch after AGE_ENABLE was set again");
+        uplink1_read(outcome_next);
+        for (int k = 1; k <= 9 + rolled; k++) begin
+            note($sformatf("aging: report %0d cycles from the ager on row %0d, quality %0d one epoch later", k - 5, 40 + k, outcome_next[k]));
+            if (outcome_next[k] < 0) begin
+                fail($sformatf("row %0d: report and aging %0d cycles apart left no quality 14 or 15 one epoch later", 40 + k, k - 5));
+            end else if (k - 5 <= -2 && outcome_next[k] != 14) begin
+                fail($sformatf("row %0d: report %0d cycles ahead of the visit was not lowered at the next visit", 40 + k, 5 - k));
+            end else if (k - 5 >= 1 && outcome_next[k] != 15) begin
+                fail($sformatf("row %0d: report %0d cycles after the visit started was lowered at the next visit", 40 + k, k - 5));
+            end
+            if (k > 1 && outcome_next[k] == 14 && outcome_next[k - 1] == 15) begin
+                fail("aging and report order is not monotonic in time");
+            end
+        end
+    endtask
+
+    // read the quality of uplink 1 in rows 41 to 49, which must be 14 or 15
+    task automatic uplink1_read(output int outcome [10]);
+        logic [31:0] seen15 [10];
+        logic [31:0] seen14 [10];
+        slice_write(-1, SR_WQ + 14, 16'd0);
+        slice_write(-1, SR_WQ + 15, 16'd63);
         traffic(41, 49);
+        settle();
         seen_clear();
         wait_cycles(500);
         for (int k = 1; k <= 9 + rolled; k++) begin
@@ -1993,17 +2099,44 @@
             seen14[k] = seen_any(40 + k);
             outcome[k] = (seen15[k] == 32'h2 && seen14[k] == 32'h1) ? 15 :
                          (seen15[k] == 32'h1 && seen14[k] == 32'h2) ? 14 : -1;
-            note($sformatf("aging: report %0d cycles from the ager on row %0d leaves quality %0d", k - 5, 40 + k, outcome[k]));
             if (outcome[k] < 0) begin
-                fail($sformatf("row %0d: report and aging %0d cycles apart gave decisions %h and %h", 40 + k, k - 5, seen15[k], seen14[k]));
-            end else if (k - 5 <= -2 && outcome[k] != 14) begin
-                fail($sformatf("row %0d: report %0d cycles ahead of aging must end at 14", 40 + k, 5 - k));
-            end else if (k - 5 >= 1 && outcome[k] != 15) begin
-                fail($sformatf("row %0d: report %0d cycles after aging must end at 15", 40 + k, k - 5));
+                fail($sformatf("row %0d: uplink 1 gave decisions %h with weight on 15 and %h with weight on 14", 40 + k, seen15[k], seen14[k]));
             end
-            if (k > 1 && outcome[k] == 14 && outcome[k - 1] == 15) begin
-                fail("aging and report order is not monotonic in time");
+        end
+    endtask
+
+    // Set AGE_ENABLE until the first visit of a new epoch is counted, then clear it so that only that epoch runs.
+    // A new epoch need not start as soon as AGE_ENABLE is set, so a short pulse can miss it.
+    task automatic aging_one_epoch(input int count, input string what);
+        logic [15:0] data;
+        reg_write(REG_AGED + 8'd1, 16'h0);
+        reg_write(REG_CONTROL, 16'h0001);
+        data = '0;
+        for (int n = 0; n < 80 && data == 0 + rolled; n++) begin
+            reg_read(REG_AGED, data);
+        end
+        reg_write(REG_CONTROL, 16'h0000);
+        if (data == 0) begin
+            fail($sformatf("%s: no visit counted with AGE_ENABLE set", what));
+        end
+        aged_wait(count, what);
+    endtask
+
+    // wait until ROWS_AGED reaches the count, then check that it stays there
+    task automatic aged_wait(input int count, input string what);
+        logic [31:0] value;
+        for (int n = 0; n < 40 + rolled; n++) begin
+            counter_read(REG_AGED, value);
+            if (value >= count) begin
+                break;
             end
+            wait_cycles(300);
+        end
+        wait_cycles(200);
+        counter_read(REG_AGED, value);
+        note($sformatf("%s: ROWS_AGED %0d", what, value));
+        if (value != count) begin
+            fail($sformatf("%s: ROWS_AGED reads %0d, expected one epoch of %0d visits", what, value, count));
         end
     endtask
 
@@ -3130,6 +3263,497 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Runs: R1 and the refreshed bits
+    // ------------------------------------------------------------------
+
+    localparam int EPOCH = 4096;
+    localparam int REFERENCE_ROW = 200;
+    localparam int R1_UPLINK = 5;
+    localparam int FILL_ARRIVALS = 84;
+    localparam int EVENT_VISIT = 0;
+    localparam int EVENT_MERGE = 1;
+
+    typedef struct {
+        longint label;
+        int     kind;
+        int     row;
+        int     uplink;
+        int     quality;
+    } table_event_t;
+
+    typedef struct {
+        longint port;
+        int     row;
+        int     uplink;
+        int     quality;
+    } planned_report_t;
+
+    table_event_t    table_events [$];
+    planned_report_t planned [$];
+    longint          report_to_lookup = -1;
+    string           row_case [ROWS];
+
+    // weight 63 on the qualities in the mask and 0 on the others, writing only what changes
+    task automatic weights_on_levels(input logic [15:0] levels);
+        for (int q = 0; q < 16 + rolled; q++) begin
+            if (wq_m[0][q] != (levels[q] ? 6'd63 : 6'd0)) begin
+                slice_write(-1, SR_WQ + q, levels[q] ? 16'd63 : 16'd0);
+            end
+        end
+    endtask
+
+    // uplinks that lookups of row g can choose when only the qualities in the mask weigh
+    function automatic logic [31:0] model_choices(input int g, input logic [15:0] levels, output bit exact);
+        logic [31:0] eligible;
+        logic [31:0] choices;
+        eligible = enable_m[0] & WEIGHED;
+        choices = '0;
+        exact = 1'b1;
+        for (int i = 0; i < LINKS + rolled; i++) begin
+            if (eligible[i]) begin
+                if (q_lo[g][i] != q_hi[g][i]) begin
+                    exact = 1'b0;
+                end else if (levels[q_lo[g][i]]) begin
+                    choices[i] = 1'b1;
+                end
+            end
+        end
+        if (choices != '0) begin
+            return choices;
+        end
+
+        // a zero total takes the hash uplink, 0 for every lookup here
+        return eligible[0] ? 32'd1 : (32'd1 << lowest_eligible(eligible));
+    endfunction
+
+    // look up the rows in turn on all slices, each often enough to see every uplink that weighs
+    task automatic table_sample(input logic [15:0] levels, input int rows [$], input int least);
+        int most;
+        int per_row;
+        bit exact;
+        most = least;
+        foreach (rows[n]) begin
+            most = ($countones(model_choices(rows[n], levels, exact)) > most) ? $countones(model_choices(rows[n], levels, exact)) : most;
+        end
+        per_row = (most <= 1) ? 8 : 16 * most + 16;
+        weights_on_levels(levels);
+        desc_list = rows;
+        desc_list_next = 0;
+        for (int s = 0; s < SLICES + rolled; s++) begin
+            desc_on[s] = 1'b1;
+        end
+        settle();
+        seen_clear();
+        wait_cycles(rows.size() * per_row / SLICES + 20);
+        traffic_off();
+        desc_list.delete();
+    endtask
+
+    task automatic table_compare(input logic [15:0] levels, input int rows [$], input string what);
+        logic [31:0] expected;
+        int wrong;
+        bit exact;
+        wrong = 0;
+        foreach (rows[n]) begin
+            expected = model_choices(rows[n], levels, exact);
+            if (!exact) begin
+                fail($sformatf("%s: the model of row %0d is not exact", what, rows[n]));
+            end else if (seen_any(rows[n]) != expected) begin
+                fail($sformatf("%s: row %0d (%s) chose %h with weight on qualities %h, the model gives %h",
+                               what, rows[n], row_case[rows[n]], seen_any(rows[n]), levels, expected));
+                wrong++;
+            end
+        end
+        note($sformatf("%s: %0d rows read with weight on qualities %h, %0d differ from the model", what, rows.size(), levels, wrong));
+    endtask
+
+    task automatic table_check(input logic [15:0] levels, input int rows [$], input string what);
+        table_sample(levels, rows, 1);
+        table_compare(levels, rows, what);
+    endtask
+
+    // keep the events in the order in which lookups see them, a visit before a merge seen in the same cycle
+    function automatic void event_add(input longint label, input int kind, input int row, input int uplink, input int quality);
+        table_event_t event_new;
+        int pos;
+        event_new.label = label;
+        event_new.kind = kind;
+        event_new.row = row;
+        event_new.uplink = uplink;
+        event_new.quality = quality;
+        pos = table_events.size();
+        while (pos > 0 && (table_events[pos - 1].label > label || (table_events[pos - 1].label == label && table_events[pos - 1].kind > kind))) begin
+            pos--;
+        end
+        table_events.insert(pos, event_new);
+    endfunction
+
+    function automatic void events_apply();
+        table_event_t next;
+        while (table_events.size() > 0) begin
+            next = table_events.pop_front();
+            if (next.kind == EVENT_VISIT) begin
+                visit_model(next.row);
+            end else begin
+                merge_model(next.row, next.uplink, next.quality);
+            end
+        end
+    endfunction
+
+    // visits of epoch n, counted from the epoch in which the reference row's visit was seen at label reference
+    function automatic void epoch_visits(input longint reference, input int n);
+        for (int g = 0; g < ROWS + rolled; g++) begin
+            event_add(reference + 16 * (g - REFERENCE_ROW) + EPOCH * n, EVENT_VISIT, g, 0, 0);
+        end
+    endfunction
+
+    function automatic longint visit_label(input longint reference, input int g, input int n);
+        return reference + 16 * (g - REFERENCE_ROW) + EPOCH * n;
+    endfunction
+
+    // a one-slot report at the port in cycle port, seen by lookups report_to_lookup cycles later
+    function automatic void report_plan(input longint port, input int row, input int uplink, input int quality);
+        planned_report_t report;
+        int pos;
+        report.port = port;
+        report.row = row;
+        report.uplink = uplink;
+        report.quality = quality;
+        pos = planned.size();
+        while (pos > 0 && planned[pos - 1].port > port) begin
+            pos--;
+        end
+        if (pos > 0 && planned[pos - 1].port == port) begin
+            fail($sformatf("two reports planned at the port in cycle %0d", port));
+        end
+        planned.insert(pos, report);
+        event_add(port + report_to_lookup, EVENT_MERGE, row, uplink, quality);
+    endfunction
+
+    task automatic planned_send();
+        planned_report_t report;
+        while (planned.size() > 0) begin
+            report = planned.pop_front();
+            if (report.port <= lab) begin
+                fail($sformatf("report planned for cycle %0d, already cycle %0d", report.port, lab));
+            end
+            report_at(report.port, 2'b01, report_word(report.row, report.uplink, report.quality), $urandom);
+        end
+    endtask
+
+    // Find the visit of row g as the label of the first lookup that sees it. Every quality of the row must equal
+    // level with no refreshed bit, and only that level weighs, so the row falls to a zero total at the visit.
+    task automatic visit_find(input int g, input int level, output longint label);
+        longint start;
+        rows_set(g, g, level - 1, level);
+        streak_group = g;
+        streak_uplink = lowest_eligible(enable_m[0] & WEIGHED);
+        start = lab;
+        streak_break = lab;
+        traffic(g, g);
+        choice_from = lab + 1;
+        while (lab - LATENCY - streak_break < 200 && lab - start < EPOCH + 400) begin
+            wait_cycles(10);
+        end
+        label = streak_break + 1;
+        streak_group = -1;
+        traffic_off();
+        if (lab - LATENCY - streak_break < 200) begin
+            fail($sformatf("row %0d: no visit seen in %0d cycles", g, lab - start));
+            label = -1;
+        end else if (label < start + 20) begin
+            fail($sformatf("row %0d read a zero total from the start of the watch in cycle %0d", g, start));
+            label = -1;
+        end else begin
+            note($sformatf("visit of row %0d seen by lookups from cycle %0d", g, label));
+            rows_set(g, g, level - 1, level - 1);
+        end
+    endtask
+
+    // R1: uplink 5 of group 200 reported with quality 1 every 2,048 cycles, with an epoch of 4,096 cycles
+    task automatic test_r1();
+        longint first_visit;
+        longint report_port;
+        real share;
+
+        desc_hash_zero = 1'b1;
+        power_on();
+        note("r1: uplink 0 disabled and weight on quality 8 only, watching the first visit of row 200");
+        slice_write(-1, SR_ENABLE_LO, 16'hfffe);
+        weights_on_levels(16'h0100);
+        visit_find(REFERENCE_ROW, 8, first_visit);
+        if (first_visit < 0) begin
+            return;
+        end
+
+        // first report 200 cycles before the row's next visit, then every 2,048 cycles
+        note("r1: weight on quality 1 only, uplink 5 of group 200 reported with quality 1 every 2048 cycles");
+        weights_on_levels(16'h0002);
+        rows_set(REFERENCE_ROW, REFERENCE_ROW, 2, 7);
+        report_port = first_visit + EPOCH - 200;
+        for (int n = 0; n < 8 + rolled; n++) begin
+            report_at(report_port + 2048 * n, 2'b01, report_word(REFERENCE_ROW, R1_UPLINK, 1), $urandom);
+        end
+        traffic(REFERENCE_ROW, REFERENCE_ROW);
+        wait_label(report_port + 40, "r1: first report");
+        quality_set(REFERENCE_ROW, R1_UPLINK, 1, 1);
+        choice_from = lab + 1;
+        count_group = REFERENCE_ROW;
+        count_uplink = R1_UPLINK;
+        count_hits = 0;
+        count_misses = 0;
+
+        // five visits of the row, each of which must keep quality 1
+        for (int n = 1; n <= 5 + rolled; n++) begin
+            wait_label(first_visit + EPOCH * n + 100, "r1: next visit");
+            note($sformatf("r1: visit %0d of row 200 passed, quality 0 read in %0d of %0d lookups so far", n, count_misses, count_hits + count_misses));
+        end
+        traffic_off();
+        count_group = -1;
+        share = 100.0 * real'(count_misses) / real'(count_hits + count_misses + 1);
+        note($sformatf("r1: group %0d uplink %0d read quality 0 in %0d of %0d lookups (%0.1f%%)",
+                       REFERENCE_ROW, R1_UPLINK, count_misses, count_hits + count_misses, share));
+        if (count_misses != 0) begin
+            fail($sformatf("R1: the slices read quality 0 for uplink %0d of group %0d in %0d of %0d lookups (%0.1f%%), expected never",
+                           R1_UPLINK, REFERENCE_ROW, count_misses, count_hits + count_misses, share));
+        end
+        if (count_hits + count_misses < 40000) begin
+            fail($sformatf("r1: only %0d lookups of group %0d were judged", count_hits + count_misses, REFERENCE_ROW));
+        end
+    endtask
+
+    // fill arrival j: two entries of one of rows 232 to 252
+    function automatic int fill_row(input int j);
+        return 232 + j / 4;
+    endfunction
+
+    function automatic int fill_uplink(input int j, input int slot);
+        return 2 + 2 * (j % 4) + slot;
+    endfunction
+
+    task automatic test_refresh();
+        int offsets [11] = '{-3, -2, -1, 0, 1, 2, 3, -3, -2, 2, 3};
+        int bases [3] = '{1, 21, 41};
+        longint measure [3];
+        longint reference;
+        longint release_label;
+        longint v;
+        int visited, merged, word, d;
+        int filler;
+        int first, accepted_count;
+        bit accepted [FILL_ARRIVALS];
+        bit slot_seen [2];
+        int tracked [$];
+        int fill_rows [$];
+        int all_rows [$];
+        logic [31:0] value;
+
+        // R1 first, on a table that power-on initialised
+        test_r1();
+
+        // report to lookup, three rows at three phases so that one misses the ager slot
+        note("refresh: delay from a report to the lookups");
+        weights_on_levels(16'h8000);
+        rows_set(60, 62, 0, 8);
+        for (int s = 0; s < 3 + rolled; s++) begin
+            desc_group_lo[s] = 60 + s;
+            desc_group_hi[s] = 60 + s;
+            desc_on[s] = 1'b1;
+            watch_uplink[s] = 2;
+            watch_label[s] = -1;
+        end
+        wait_cycles(20);
+        for (int s = 0; s < 3 + rolled; s++) begin
+            measure[s] = lab + 10 + 5 * s;
+            report_at(measure[s], 2'b01, report_word(60 + s, 2, 15), 32'h0);
+        end
+        wait_cycles(150);
+        report_to_lookup = NEVER;
+        for (int s = 0; s < 3 + rolled; s++) begin
+            if (watch_label[s] < 0) begin
+                fail($sformatf("report on group %0d never reached slice %0d", 60 + s, s));
+            end else if (watch_label[s] - measure[s] < report_to_lookup) begin
+                report_to_lookup = watch_label[s] - measure[s];
+            end
+            watch_uplink[s] = -1;
+        end
+        traffic_off();
+        note($sformatf("refresh: a report reaches the lookups %0d cycles after the port", report_to_lookup));
+
+        // core reset mid-epoch while the queue is full and merges and visits are in the pipeline
+        note("refresh: core reset mid-epoch under two reports per cycle");
+        rows_set(0, 255, 0, 15);
+        report_group_lo = 0;
+        report_group_hi = 255;
+        report_stream = 3;
+        traffic(REFERENCE_ROW, REFERENCE_ROW);
+        wait_cycles(300 + $urandom_range(1500, 0));
+        @(negedge clk);
+        #0.1;
+        report_stream = 0;
+        rst_n = 1'b0;
+        for (int s = 0; s < SLICES + rolled; s++) begin
+            first_accept[s] = -1;
+        end
+        choice_from = NEVER;
+        release_label = lab + 64;
+
+        // Arrivals in every cycle from 3 before the release on: those in reset are ignored, the first 64
+        // after it fill the queue, and the rest are dropped, because merges wait for the slices' initialisation.
+        for (int j = 0; j < FILL_ARRIVALS + rolled; j++) begin
+            report_at(release_label - 3 + j, 2'b11, report_word(fill_row(j), fill_uplink(j, 0), 15), report_word(fill_row(j), fill_uplink(j, 1), 15));
+        end
+        wait_label(release_label, "refresh: release");
+        rst_n = 1'b1;
+        note($sformatf("refresh: rst_n rose in cycle %0d, arrivals in cycles %0d to %0d", release_label, release_label - 3, release_label - 4 + FILL_ARRIVALS));
+        config_model_reset();
+        table_model_init();
+        slice_write(-1, SR_ENABLE_LO, 16'hfffe);
+        weights_on_levels(16'h0100);
+        wait_ready();
+        check_first_accept("refresh: core reset");
+        note($sformatf("refresh: desc_ready rose %0d cycles after rst_n", ready_rise[0] - release_label));
+
+        // first epoch after the reset: every row falls from 8 to 7
+        visit_find(REFERENCE_ROW, 8, reference);
+        if (reference < 0) begin
+            return;
+        end
+        epoch_visits(reference, 0);
+        epoch_visits(reference, 1);
+
+        // Each case has its own word. A report 300 cycles ahead refreshes uplink 2 of the visited row, and a report on
+        // uplink 3 meets the visit d operations away. Packed cases fill the cycles between them with merges elsewhere.
+        note("refresh: merges 1 to 3 operations before and after visits in epoch 1, on one row and on rows g and g + 128");
+        filler = 80;
+        for (int kind = 0; kind < 3 + rolled; kind++) begin
+            for (int c = 0; c < 11 + rolled; c++) begin
+                word = bases[kind] + c;
+                visited = (kind == 2) ? word + 128 : word;
+                merged = (kind == 1) ? word + 128 : word;
+                d = offsets[c];
+                v = visit_label(reference, visited, 1);
+                row_case[visited] = $sformatf("merge on row %0d %0d cycles from the visit of row %0d, %0s", merged, d, visited, (c >= 7) ? "packed" : "gapped");
+                row_case[merged] = row_case[visited];
+                report_plan(v - report_to_lookup - 300, visited, 2, 15);
+                report_plan(v - report_to_lookup + d, merged, 3, 15);
+                if (c >= 7) begin
+                    for (int f = d + ((d < 0) ? 1 : -1); f != 0; f += (d < 0) ? 1 : -1) begin
+                        row_case[filler] = "filler merge";
+                        report_plan(v - report_to_lookup + f, filler, 4, 15);
+                        filler++;
+                    end
+                end
+            end
+        end
+        planned_send();
+
+        // Clear AGE_ENABLE after the last case's visit. The ager finishes epoch 1, fill rows included, and stops.
+        wait_label(visit_label(reference, 185, 1), "refresh: AGE_ENABLE cleared");
+        note("refresh: AGE_ENABLE cleared late in epoch 1");
+        reg_write(REG_CONTROL, 16'h0000);
+        if (lab > visit_label(reference, 240, 1)) begin
+            fail($sformatf("refresh: AGE_ENABLE cleared only in cycle %0d, too close to the end of epoch 1", lab));
+        end
+        wait_label(visit_label(reference, 255, 1) + 100, "refresh: end of epoch 1");
+        reg_write(REG_AGED, 16'h0000);
+
+        // Fill rows first: the accepted arrivals were refreshed before their visit in epoch 0, so they now read 14.
+        note("refresh: arrivals around the reset, read with weight on quality 14");
+        for (int g = 232; g <= 252 + rolled; g++) begin
+            fill_rows.push_back(g);
+            row_case[g] = "arrivals around the core reset";
+        end
+        rows_set(232, 252, 0, 15);
+        table_sample(16'h4000, fill_rows, 8);
+        first = -1;
+        accepted_count = 0;
+        for (int j = 0; j < FILL_ARRIVALS + rolled; j++) begin
+            slot_seen[0] = seen_any(fill_row(j))[fill_uplink(j, 0)];
+            slot_seen[1] = seen_any(fill_row(j))[fill_uplink(j, 1)];
+            accepted[j] = slot_seen[0] && slot_seen[1];
+            if (slot_seen[0] != slot_seen[1]) begin
+                fail($sformatf("refresh: arrival in cycle %0d merged one slot of two", release_label - 3 + j));
+            end
+            if (accepted[j] && first < 0) begin
+                first = j;
+            end
+            accepted_count += int'(accepted[j]);
+        end
+        note($sformatf("refresh: %0d arrivals accepted from cycle %0d, %0d cycles after rst_n rose", accepted_count, release_label - 3 + first, first - 3));
+        if (accepted_count != 64) begin
+            fail($sformatf("refresh: %0d arrivals kept their refreshed bits, the queue holds 64", accepted_count));
+        end
+        if (first - 3 < 2 || first - 3 > 3) begin
+            fail($sformatf("refresh: first arrival accepted %0d cycles after rst_n rose, expected the first cycle out of reset, 2 or 3", first - 3));
+        end
+        for (int j = 0; j < FILL_ARRIVALS + rolled; j++) begin
+            if (accepted[j] != (first >= 0 && j >= first && j < first + 64)) begin
+                fail($sformatf("refresh: arrival in cycle %0d %s", release_label - 3 + j, accepted[j] ? "accepted after the queue was full" : "lost below the queue's capacity"));
+            end
+            if (accepted[j]) begin
+                event_add(ready_rise[0] + 100, EVENT_MERGE, fill_row(j), fill_uplink(j, 0), 15);
+                event_add(ready_rise[0] + 100, EVENT_MERGE, fill_row(j), fill_uplink(j, 1), 15);
+            end
+        end
+        rows_set(232, 252, 8, 8);
+        events_apply();
+        table_compare(16'h4000, fill_rows, "refresh: fill rows after epoch 1");
+
+        // every case row at 15 and at 14 after epoch 1
+        for (int kind = 0; kind < 3 + rolled; kind++) begin
+            for (int c = 0; c < 11 + rolled; c++) begin
+                tracked.push_back(bases[kind] + c);
+                if (kind > 0) begin
+                    tracked.push_back(bases[kind] + c + 128);
+                end
+            end
+        end
+        for (int g = 80; g < filler + rolled; g++) begin
+            tracked.push_back(g);
+        end
+        for (int g = 100; g < 104 + rolled; g++) begin
+            tracked.push_back(g);
+            row_case[g] = "merge while AGE_ENABLE is 0";
+        end
+        for (int g = 0; g < ROWS + rolled; g++) begin
+            all_rows.push_back(g);
+        end
+        table_check(16'h8000, tracked, "refresh: after epoch 1, quality 15");
+        table_check(16'h4000, tracked, "refresh: after epoch 1, quality 14");
+        table_check(16'h0180, all_rows, "refresh: after epoch 1, qualities 7 and 8");
+        counter_read(REG_AGED, value);
+        if (value != 0) begin
+            fail($sformatf("refresh: ROWS_AGED counted %0d visits with AGE_ENABLE 0 after the epoch ended", value));
+        end
+
+        // merges while aging is stopped, on new entries and on entries that the last visit cleared
+        note("refresh: merges while AGE_ENABLE is 0");
+        for (int g = 100; g < 104 + rolled; g++) begin
+            report_at(lab + 10 + 2 * (g - 100), 2'b01, report_word(g, 5, 15), 32'h0);
+            merge_model(g, 5, 15);
+        end
+        report_at(lab + 20, 2'b11, report_word(1, 2, 15), report_word(21 + 128, 3, 12));
+        merge_model(1, 2, 15);
+        merge_model(21 + 128, 3, 12);
+        report_at(lab + 22, 2'b01, report_word(41, 3, 11), 32'h0);
+        merge_model(41, 3, 11);
+        wait_cycles(60);
+
+        // one epoch with AGE_ENABLE set again, which keeps every entry merged since its row's last visit
+        note("refresh: AGE_ENABLE set again for one epoch");
+        aging_one_epoch(256, "refresh: epoch after AGE_ENABLE was set again");
+        for (int g = 0; g < ROWS + rolled; g++) begin
+            visit_model(g);
+        end
+        table_check(16'h8000, tracked, "refresh: after the next epoch, quality 15");
+        table_check(16'h4000, tracked, "refresh: after the next epoch, quality 14");
+        table_check(16'h1800, tracked, "refresh: after the next epoch, qualities 11 and 12");
+        table_check(16'h2000, fill_rows, "refresh: fill rows after the next epoch, quality 13");
+        table_check(16'h01c0, all_rows, "refresh: after the next epoch, qualities 6 to 8");
+    endtask
+
+    // ------------------------------------------------------------------
     // Main sequence
     // ------------------------------------------------------------------
 
@@ -3162,7 +3786,7 @@
                 test_reports();
             end
             "aging": begin
-                watchdog_cycles = 60000;
+                watchdog_cycles = 100000;
                 test_aging();
             end
             "levels": begin
@@ -3193,6 +3817,14 @@
                 watchdog_cycles = 40000;
                 test_drop_meeting();
             end
+            "r1": begin
+                watchdog_cycles = 40000;
+                test_r1();
+            end
+            "refresh": begin
+                watchdog_cycles = 90000;
+                test_refresh();
+            end
             default: fail($sformatf("unknown run %s", test_name));
         endcase
         wait_cycles(20);
