// Top-level testbench
`timescale 1ns/1ps

module aps_top_tb;

    localparam int SLICES = 4;
    localparam int LINKS = 32;
    localparam int UPLINKS = 24;
    localparam logic [31:0] WEIGHED = (32'd1 << UPLINKS) - 32'd1;
    localparam int ROWS = 256;
    localparam int LATENCY = 9;
    localparam int LATENCY_LIMIT = 12;
    localparam int COUNTER_MAX = (1 << 20) - 1;
    localparam int CANDIDATES = 128;
    localparam int REQUESTS = 8192;
    localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

    // register addresses
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_STATUS = 8'h01;
    localparam logic [7:0] REG_CONTROL = 8'h02;
    localparam logic [7:0] REG_AGE_EPOCH = 8'h03;
    localparam logic [7:0] REG_SMOOTH_K = 8'h04;
    localparam logic [7:0] REG_CFG_SLICE = 8'h05;
    localparam logic [7:0] REG_THRESH = 8'h08;
    localparam logic [7:0] REG_ACCEPTED = 8'h10;
    localparam logic [7:0] REG_DROPPED = 8'h12;
    localparam logic [7:0] REG_MERGED = 8'h14;
    localparam logic [7:0] REG_AGED = 8'h16;
    localparam logic [7:0] REG_DECISIONS = 8'h18;
    localparam logic [7:0] REG_ALL = 8'h40;
    localparam logic [7:0] REG_ONE = 8'h80;

    // slice register offsets
    localparam int SR_WQ = 'h00;
    localparam int SR_WL = 'h10;
    localparam int SR_WF = 'h18;
    localparam int SR_DRAIN = 'h20;
    localparam int SR_SCALE = 'h21;
    localparam int SR_ENABLE_LO = 'h22;
    localparam int SR_ENABLE_HI = 'h23;
    localparam int SR_CONTROL = 'h24;
    localparam int SR_SEED_LO = 'h25;
    localparam int SR_SEED_HI = 'h26;

    // ports
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         ring_in_valid = 1'b0;
    logic [31:0]  ring_in_data = '0;
    logic         ring_out_valid;
    logic [31:0]  ring_out_data;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [20:0]  scan_in = '0;
    logic [20:0]  scan_out;
    logic [1:0]   rpt_valid = '0;
    logic [63:0]  rpt_data = '0;
    logic         tm_depth_valid = 1'b0;
    logic [383:0] tm_depth = '0;
    logic [3:0]   desc_valid = '0;
    logic [95:0]  desc_data [SLICES];
    logic [3:0]   desc_ready;
    logic [3:0]   dec_valid;
    logic [15:0]  dec_tag [SLICES];
    logic [4:0]   dec_uplink [SLICES];

    aps_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .rpt_valid      (rpt_valid),
        .rpt_data       (rpt_data),
        .tm_depth_valid (tm_depth_valid),
        .tm_depth       (tm_depth),
        .s0_desc_valid  (desc_valid[0]),
        .s0_desc_data   (desc_data[0]),
        .s0_desc_ready  (desc_ready[0]),
        .s0_dec_valid   (dec_valid[0]),
        .s0_dec_tag     (dec_tag[0]),
        .s0_dec_uplink  (dec_uplink[0]),
        .s1_desc_valid  (desc_valid[1]),
        .s1_desc_data   (desc_data[1]),
        .s1_desc_ready  (desc_ready[1]),
        .s1_dec_valid   (dec_valid[1]),
        .s1_dec_tag     (dec_tag[1]),
        .s1_dec_uplink  (dec_uplink[1]),
        .s2_desc_valid  (desc_valid[2]),
        .s2_desc_data   (desc_data[2]),
        .s2_desc_ready  (desc_ready[2]),
        .s2_dec_valid   (dec_valid[2]),
        .s2_dec_tag     (dec_tag[2]),
        .s2_dec_uplink  (dec_uplink[2]),
        .s3_desc_valid  (desc_valid[3]),
        .s3_desc_data   (desc_data[3]),
        .s3_desc_ready  (desc_ready[3]),
        .s3_dec_valid   (dec_valid[3]),
        .s3_dec_tag     (dec_tag[3]),
        .s3_dec_uplink  (dec_uplink[3])
    );

    // ------------------------------------------------------------------
    // Run control and error count
    // ------------------------------------------------------------------

    // Loop bounds add this variable zero, so that Verilator keeps the loops rolled and the bench compiles in seconds.
    int rolled = 0;

    string test_name = "workload";
    int errors = 0;
    int error_prints = 30;
    longint watchdog_cycles = 200000;
    longint lab = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= error_prints) begin
            $display("[%0d] ERROR %s", lab, message);
        end
    endfunction

    function automatic void note(input string message);
        $display("[%0d] %s", lab, message);
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    real clk_period_ns = 0.833;
    real ring_period_ns = 10.0;
    real clk_high_ns;
    real clk_low_ns;
    real ring_half_ns;

    initial begin
        int period_ps;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("errors=%d", error_prints));
        void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        period_ps = int'(clk_period_ns * 1000.0);
        clk_high_ns = real'(period_ps / 2) / 1000.0;
        clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
        ring_half_ns = ring_period_ns / 2.0;
    end

    initial begin
        #1.0;
        forever begin
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
            #(clk_low_ns);
        end
    end

    // The ring clock starts at an unrelated phase, because the two clocks are asynchronous.
    initial begin
        #3.3;
        forever begin
            ring_clk = 1'b1;
            #(ring_half_ns);
            ring_clk = 1'b0;
            #(ring_half_ns);
        end
    end

    // ------------------------------------------------------------------
    // Models of the configuration, the tables and the levels
    // ------------------------------------------------------------------

    logic [5:0]  wq_m [SLICES][16];
    logic [5:0]  wl_m [SLICES][8];
    logic [5:0]  wf_m [SLICES][8];
    int          drain_lo [SLICES];
    int          drain_hi [SLICES];
    int          scale_lo [SLICES];
    int          scale_hi [SLICES];
    logic [31:0] enable_m [SLICES];
    logic        hash_m [SLICES];
    logic [15:0] seed_lo_m [SLICES];
    logic [15:0] seed_hi_m [SLICES];
    logic [15:0] slice_reg_m [SLICES][64];
    logic [1:0]  cfg_slice_m = 2'd0;
    logic [11:0] thresh_m [7];
    int          smooth_k_m = 2;

    // decisions of lookups accepted before this cycle are not judged
    longint choice_from = NEVER;

    logic [3:0]  q_lo [ROWS][LINKS];
    logic [3:0]  q_hi [ROWS][LINKS];

    int          avg_m [LINKS];
    logic [11:0] depth_m [LINKS];
    logic [2:0]  level_hist [64][LINKS];

    int          count_lo [SLICES][LINKS];
    int          count_hi [SLICES][LINKS];
    logic [2:0]  bucket_lo_hist [SLICES][16][LINKS];
    logic [2:0]  bucket_hi_hist [SLICES][16][LINKS];

    function automatic logic [15:0] slice_reg_mask(input int a);
        if (a < 'h20) begin
            return 16'h003f;
        end
        case (a)
            SR_DRAIN, SR_ENABLE_LO, SR_ENABLE_HI, SR_SEED_LO, SR_SEED_HI: return 16'hffff;
            SR_SCALE: return 16'h000f;
            SR_CONTROL: return 16'h0001;
            default: return 16'h0000;
        endcase
    endfunction

    function automatic logic [15:0] slice_reg_reset(input int a);
        if (a < 'h10) begin
            return 16'(4 * a);
        end
        if (a < 'h18) begin
            return 16'(4 * (a - 'h10));
        end
        if (a < 'h20) begin
            return 16'(4 * (a - 'h18));
        end
        case (a)
            SR_DRAIN: return 16'h0040;
            SR_SCALE: return 16'h000a;
            SR_ENABLE_LO, SR_ENABLE_HI: return 16'hffff;
            SR_SEED_LO: return 16'h5eed;
            SR_SEED_HI: return 16'hace1;
            default: return 16'h0000;
        endcase
    endfunction

    // apply a slice register value to the models
    function automatic void slice_model_set(input int s, input int a, input logic [15:0] value);
        logic [15:0] v;
        v = value & slice_reg_mask(a);
        slice_reg_m[s][a] = v;
        if (a < 'h10) begin
            wq_m[s][a] = v[5:0];
        end else if (a < 'h18) begin
            wl_m[s][a - 'h10] = v[5:0];
        end else if (a < 'h20) begin
            wf_m[s][a - 'h18] = v[5:0];
        end
        case (a)
            SR_DRAIN: begin
                drain_lo[s] = v;
                drain_hi[s] = v;
            end
            SR_SCALE: begin
                scale_lo[s] = v;
                scale_hi[s] = v;
            end
            SR_ENABLE_LO: enable_m[s][15:0] = v;
            SR_ENABLE_HI: enable_m[s][31:16] = v;
            SR_CONTROL: hash_m[s] = v[0];
            SR_SEED_LO: seed_lo_m[s] = v;
            SR_SEED_HI: seed_hi_m[s] = v;
            default: ;
        endcase
    endfunction

    function automatic void config_model_reset();
        for (int s = 0; s < SLICES + rolled; s++) begin
            for (int a = 0; a < 64 + rolled; a++) begin
                slice_model_set(s, a, slice_reg_reset(a));
            end
        end
        for (int j = 0; j < 7 + rolled; j++) begin
            thresh_m[j] = 12'(512 * (j + 1));
        end
        smooth_k_m = 2;
        cfg_slice_m = 2'd0;
    endfunction

    function automatic void rows_set(input int first, input int last, input int lo, input int hi);
        for (int g = first; g <= last + rolled; g++) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                q_lo[g][i] = 4'(lo);
                q_hi[g][i] = 4'(hi);
            end
        end
    endfunction

    function automatic void quality_set(input int g, input int i, input int lo, input int hi);
        q_lo[g][i] = 4'(lo);
        q_hi[g][i] = 4'(hi);
    endfunction

    // refreshed bits, exact only where a run follows every operation on the row
    bit          refreshed_m [ROWS][LINKS];

    // initialise the table: every quality 8, every refreshed bit 0
    function automatic void table_model_init();
        rows_set(0, 255, 8, 8);
        for (int g = 0; g < ROWS + rolled; g++) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                refreshed_m[g][i] = 1'b0;
            end
        end
    endfunction

    function automatic void merge_model(input int g, input int u, input int q);
        quality_set(g, u, q, q);
        refreshed_m[g][u] = 1'b1;
    endfunction

    // lower what no merge refreshed since the last visit, keep the rest, clear the row's bits
    function automatic void visit_model(input int g);
        for (int i = 0; i < LINKS + rolled; i++) begin
            if (!refreshed_m[g][i]) begin
                q_lo[g][i] = (q_lo[g][i] > 4'd0) ? q_lo[g][i] - 4'd1 : 4'd0;
                q_hi[g][i] = (q_hi[g][i] > 4'd0) ? q_hi[g][i] - 4'd1 : 4'd0;
            end
            refreshed_m[g][i] = 1'b0;
        end
    endfunction

    function automatic logic [2:0] level_of(input int average);
        int count;
        count = 0;
        for (int j = 0; j < 7 + rolled; j++) begin
            if ((average >> 4) >= int'(thresh_m[j])) begin
                count++;
            end
        end
        return 3'(count);
    endfunction

    function automatic void levels_record(input longint label);
        for (int i = 0; i < LINKS + rolled; i++) begin
            level_hist[label % 64][i] = level_of(avg_m[i]);
        end
    endfunction

    function automatic void smoother_step(input longint label);
        int k;
        int diff;
        k = (smooth_k_m > 4) ? 4 : smooth_k_m;
        for (int i = 0; i < LINKS + rolled; i++) begin
            diff = 16 * int'(depth_m[i]) - avg_m[i];
            avg_m[i] = avg_m[i] + (diff >>> k);
        end
        levels_record(label);
    endfunction

    // ------------------------------------------------------------------
    // LFSR model and draw tracking
    // ------------------------------------------------------------------

    function automatic logic [31:0] lfsr_step(input logic [31:0] state, input int steps);
        logic [31:0] s;
        s = state;
        for (int n = 0; n < steps + rolled; n++) begin
            s = {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]};
        end
        return s;
    endfunction

    function automatic logic [31:0] lfsr_mix(input logic [31:0] value, input int id);
        logic [31:0] key;
        logic [31:0] mixed;
        case (id)
            0: key = 32'h0000_0000;
            1: key = 32'h9e37_79b9;
            2: key = 32'h3c6e_f372;
            default: key = 32'hdaa6_6d2b;
        endcase
        mixed = value ^ key;
        return (mixed == 32'd0) ? 32'd1 : mixed;
    endfunction

    // Each candidate is one possible cycle at which a known state was loaded.
    int          track_count [SLICES];
    bit          track_alive [SLICES][CANDIDATES];
    logic [31:0] track_state [SLICES][CANDIDATES];
    longint      track_start [SLICES][CANDIDATES];
    logic [31:0] track_load [SLICES];
    logic [15:0] track_hist [SLICES][CANDIDATES][16];
    longint      track_base [SLICES];
    int          track_checked [SLICES];

    function automatic void track_advance(input longint label);
        for (int s = 0; s < SLICES + rolled; s++) begin
            for (int k = 0; k < track_count[s] + rolled; k++) begin
                if (track_alive[s][k]) begin
                    if (label == track_start[s][k]) begin
                        track_state[s][k] = track_load[s];
                    end else begin
                        track_state[s][k] = lfsr_step(track_state[s][k], 16);
                    end
                    track_hist[s][k][label % 16] = track_state[s][k][15:0];
                end
            end
        end
    endfunction

    // start tracking from the reset state, loaded in one of the cycles around ready_label - 128
    function automatic void track_from_reset(input int s, input longint ready_label);
        logic [31:0] reset_state;
        reset_state = lfsr_mix(32'hace1_5eed, s);
        track_count[s] = 121;
        track_base[s] = ready_label - 128;
        track_checked[s] = 0;
        for (int k = 0; k < 121 + rolled; k++) begin
            track_alive[s][k] = 1'b1;
            track_start[s][k] = ready_label - 128 + (k - 60);
            track_state[s][k] = lfsr_step(reset_state, 16 * int'(ready_label - track_start[s][k]));
            track_hist[s][k][ready_label % 16] = track_state[s][k][15:0];
        end
    endfunction

    // split the surviving sequence into candidates for a seed load in cycles first + 1 to first + width
    function automatic void track_seed(input int s, input longint first, input int width, input logic [31:0] load);
        int keep;
        logic [31:0] state;
        logic [15:0] hist [16];
        keep = -1;
        for (int k = 0; k < track_count[s] + rolled; k++) begin
            if (track_alive[s][k] && keep < 0) begin
                keep = k;
            end
        end
        if (keep < 0) begin
            track_count[s] = 0;
            return;
        end
        state = track_state[s][keep];
        hist = track_hist[s][keep];
        track_count[s] = width;
        track_base[s] = first;
        track_load[s] = load;
        track_checked[s] = 0;
        for (int k = 0; k < width + rolled; k++) begin
            track_alive[s][k] = 1'b1;
            track_state[s][k] = state;
            track_hist[s][k] = hist;
            track_start[s][k] = first + 1 + k;
        end
    endfunction

    function automatic int track_alive_count(input int s);
        int n;
        n = 0;
        for (int k = 0; k < track_count[s] + rolled; k++) begin
            n += int'(track_alive[s][k]);
        end
        return n;
    endfunction

    function automatic longint track_first_start(input int s);
        for (int k = 0; k < track_count[s] + rolled; k++) begin
            if (track_alive[s][k]) begin
                return track_start[s][k];
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------
    // Decision judge
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [15:0] tag;
        logic [7:0]  group;
        logic [13:0] length;
        logic [31:0] entropy;
        longint      accepted;
    } lookup_t;

    lookup_t     pending [SLICES][$];
    longint      decisions_seen [SLICES];
    longint      decisions_total = 0;
    int          latency_max = 0;
    logic [31:0] seen_uplinks [SLICES][ROWS];
    longint      judged = 0;
    longint      predicted = 0;

    function automatic int lowest_eligible(input logic [31:0] enable);
        for (int i = 0; i < LINKS + rolled; i++) begin
            if (enable[i]) begin
                return i;
            end
        end
        return 0;
    endfunction

    function automatic int pick(input int weight [LINKS], input int total, input logic [15:0] lfsr);
        int draw;
        int sum;
        draw = int'((longint'(lfsr) * longint'(total)) >>> 16);
        sum = 0;
        for (int i = 0; i < LINKS + rolled; i++) begin
            sum += weight[i];
            if (draw < sum) begin
                return i;
            end
        end
        return -1;
    endfunction

    // judge one decision against every choice that the models allow
    function automatic void judge(input int s, input lookup_t e, input int uplink);
        logic [31:0] allowed;
        logic [31:0] eligible;
        int expect_uplink;
        int weight [LINKS];
        int wq_lo, wq_hi, wl_lo, wl_hi, wf_lo, wf_hi;
        int w_lo, w_hi;
        int total;
        bit exact;
        bit zero_possible;
        int lvl_lo, lvl_hi;
        int b_lo, b_hi;
        int h;
        longint t;
        t = e.accepted;
        expect_uplink = -1;
        allowed = '0;
        judged++;

        eligible = enable_m[s] & WEIGHED;

        // hash mode
        if (hash_m[s]) begin
            h = int'(e.entropy[15:0]) % UPLINKS;
            expect_uplink = eligible[h] ? h : lowest_eligible(eligible);
            if (uplink != expect_uplink) begin
                fail($sformatf("slice %0d tag %h: hash mode gave uplink %0d, expected %0d (entropy %h, enable %h)",
                               s, e.tag, uplink, expect_uplink, e.entropy[15:0], enable_m[s]));
            end
            return;
        end

        // weight ranges
        exact = 1'b1;
        zero_possible = 1'b1;
        total = 0;
        for (int i = 0; i < LINKS + rolled; i++) begin
            weight[i] = 0;
            if (!eligible[i]) begin
                continue;
            end
            wq_lo = 64;
            wq_hi = 0;
            for (int q = int'(q_lo[e.group][i]); q <= int'(q_hi[e.group][i]) + rolled; q++) begin
                wq_lo = (int'(wq_m[s][q]) < wq_lo) ? int'(wq_m[s][q]) : wq_lo;
                wq_hi = (int'(wq_m[s][q]) > wq_hi) ? int'(wq_m[s][q]) : wq_hi;
            end
            // The lookup weighs the levels at the slice port in cycle t + 2, which come from the depths sampled in cycle t - 2.
            lvl_lo = int'(level_hist[(t - 2) % 64][i]);
            lvl_hi = lvl_lo;
            wl_lo = 64;
            wl_hi = 0;
            for (int l = lvl_lo; l <= lvl_hi + rolled; l++) begin
                wl_lo = (int'(wl_m[s][l]) < wl_lo) ? int'(wl_m[s][l]) : wl_lo;
                wl_hi = (int'(wl_m[s][l]) > wl_hi) ? int'(wl_m[s][l]) : wl_hi;
            end
            b_lo = 7;
            b_hi = 0;
            for (longint c = t + 2; c <= t + 2 + rolled; c++) begin
                b_lo = (int'(bucket_lo_hist[s][c % 16][i]) < b_lo) ? int'(bucket_lo_hist[s][c % 16][i]) : b_lo;
                b_hi = (int'(bucket_hi_hist[s][c % 16][i]) > b_hi) ? int'(bucket_hi_hist[s][c % 16][i]) : b_hi;
            end
            wf_lo = 64;
            wf_hi = 0;
            for (int b = b_lo; b <= b_hi + rolled; b++) begin
                wf_lo = (int'(wf_m[s][b]) < wf_lo) ? int'(wf_m[s][b]) : wf_lo;
                wf_hi = (int'(wf_m[s][b]) > wf_hi) ? int'(wf_m[s][b]) : wf_hi;
            end
            w_lo = wq_lo - wl_hi - wf_hi;
            w_lo = (w_lo < 0) ? 0 : w_lo;
            w_hi = wq_hi - wl_lo - wf_lo;
            w_hi = (w_hi < 0) ? 0 : w_hi;
            if (w_hi > 0) begin
                allowed[i] = 1'b1;
            end
            if (w_lo > 0) begin
                zero_possible = 1'b0;
            end
            if (w_lo != w_hi) begin
                exact = 1'b0;
            end
            weight[i] = w_lo;
            total += w_lo;
        end
        if (zero_possible) begin
            allowed[lowest_eligible(eligible)] = 1'b1;
        end
        if (!allowed[uplink]) begin
            fail($sformatf("slice %0d tag %h group %0d: uplink %0d not allowed (allowed %h, enable %h)",
                           s, e.tag, e.group, uplink, allowed, enable_m[s]));
            return;
        end
        if (!exact) begin
            return;
        end

        // exact weights: zero total, or the LFSR's draw
        if (total == 0) begin
            predicted++;
            return;
        end
        if (track_count[s] == 0) begin
            return;
        end
        for (int k = 0; k < track_count[s] + rolled; k++) begin
            if (track_alive[s][k]) begin
                if (pick(weight, total, track_hist[s][k][(t + 5) % 16]) != uplink) begin
                    track_alive[s][k] = 1'b0;
                end
            end
        end
        track_checked[s]++;
        predicted++;
        if (track_alive_count(s) == 0) begin
            fail($sformatf("slice %0d tag %h: uplink %0d does not follow the LFSR draw (total %0d)",
                           s, e.tag, uplink, total));
            track_count[s] = 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Descriptor drivers and decision monitors
    // ------------------------------------------------------------------

    bit          desc_on [SLICES];
    int          desc_idle_pct = 0;
    int          desc_group_lo [SLICES];
    int          desc_group_hi [SLICES];
    int          desc_len_lo = 0;
    int          desc_len_hi = 16383;
    bit          desc_same = 1'b0;
    bit          desc_hash_zero = 1'b0;
    bit          desc_by_index = 1'b0;
    int          desc_index_map [16];
    int          desc_list [$];
    int          desc_list_next = 0;
    logic [15:0] next_tag [SLICES];
    lookup_t     current [SLICES];
    bit          current_valid [SLICES];
    bit          armed = 1'b0;
    bit          flushing [SLICES];
    bit          ready_seen [SLICES];
    longint      ready_rise [SLICES];
    longint      first_accept [SLICES];
    int          rst_low = 0;
    int          core_up = 0;
    bit          track_on_reset = 1'b0;
    int          watch_uplink [SLICES] = '{-1, -1, -1, -1};
    longint      watch_label [SLICES];
    int          last_uplink [SLICES];
    longint      last_label [SLICES];
    longint      same_cycles = 0;
    longint      same_pairs [SLICES][SLICES];
    longint      reports_on_ready = -1;
    longint      cut_label = NEVER;
    int          streak_group = -1;
    int          streak_uplink = 0;
    longint      streak_break = -1;
    int          count_group = -1;
    int          count_uplink = 0;
    longint      count_hits = 0;
    longint      count_misses = 0;

    function automatic lookup_t new_lookup(input int s, input lookup_t shared);
        lookup_t e;
        if (desc_same) begin
            e = shared;
        end else begin
            e.group = 8'($urandom_range(desc_group_hi[s], desc_group_lo[s]));
            if (desc_by_index) begin
                e.group = 8'(desc_index_map[e.group % 16]);
            end
            if (desc_list.size() > 0) begin
                e.group = 8'(desc_list[desc_list_next % desc_list.size()]);
                desc_list_next++;
            end
            e.length = 14'($urandom_range(desc_len_hi, desc_len_lo));
            e.entropy = desc_hash_zero ? 32'($urandom_range(65535 / UPLINKS, 0) * UPLINKS) : $urandom;
        end
        e.tag = next_tag[s];
        next_tag[s] = next_tag[s] + 16'd1;
        e.accepted = -1;
        return e;
    endfunction

    function automatic void slice_cycle(input int s, input lookup_t shared);
        lookup_t e;
        int uplink;
        int add;

        // check the decision at the port
        if (armed && dec_valid[s]) begin
            if (pending[s].size() == 0) begin
                if (!flushing[s]) begin
                    fail($sformatf("slice %0d: decision (tag %h) without an accepted descriptor", s, dec_tag[s]));
                end
                uplink = -1;
            end else begin
                // lookups cut off by a core reset give no decision
                while (flushing[s] && pending[s].size() > 1 && pending[s][0].tag != dec_tag[s]) begin
                    if (pending[s][0].accepted + LATENCY <= cut_label) begin
                        fail($sformatf("slice %0d tag %h: no decision in cycle %0d, before the reset reached the slice", s, pending[s][0].tag, pending[s][0].accepted + LATENCY));
                    end
                    void'(pending[s].pop_front());
                end
                e = pending[s].pop_front();
                uplink = int'(dec_uplink[s]);
                if (dec_tag[s] != e.tag) begin
                    fail($sformatf("slice %0d: decision tag %h, expected %h", s, dec_tag[s], e.tag));
                end else if (lab - e.accepted != LATENCY) begin
                    fail($sformatf("slice %0d tag %h: latency %0d cycles, expected %0d", s, e.tag, lab - e.accepted, LATENCY));
                end
                if (int'(lab - e.accepted) > latency_max) begin
                    latency_max = int'(lab - e.accepted);
                end
                decisions_seen[s]++;
                decisions_total++;
                if (!flushing[s] && e.accepted >= choice_from) begin
                    judge(s, e, uplink);
                    seen_uplinks[s][e.group][uplink] = 1'b1;
                end

                // watched group: last lookup off the expected uplink, and the count of judged ones
                if (!flushing[s] && int'(e.group) == streak_group && uplink != streak_uplink && e.accepted > streak_break) begin
                    streak_break = e.accepted;
                end
                if (!flushing[s] && e.accepted >= choice_from && int'(e.group) == count_group) begin
                    if (uplink == count_uplink) begin
                        count_hits++;
                    end else begin
                        count_misses++;
                    end
                end
                if (watch_uplink[s] >= 0 && watch_label[s] < 0 && uplink == watch_uplink[s] && !flushing[s]) begin
                    watch_label[s] = e.accepted;
                end
                last_uplink[s] = uplink;
                last_label[s] = lab;
            end
        end
        if (armed && !flushing[s] && pending[s].size() > 0) begin
            if (lab - pending[s][0].accepted > LATENCY_LIMIT) begin
                fail($sformatf("slice %0d tag %h: no decision %0d cycles after acceptance", s, pending[s][0].tag, LATENCY_LIMIT));
                void'(pending[s].pop_front());
            end
        end

        // a core reset at a known phase stops the slice in an exact cycle
        if (lab > cut_label && lab <= cut_label + 40) begin
            if (dec_valid[s]) begin
                fail($sformatf("slice %0d: decision in cycle %0d, the slice is in reset from cycle %0d", s, lab, cut_label + 1));
            end
            if (desc_ready[s]) begin
                fail($sformatf("slice %0d: desc_ready high in cycle %0d, the slice is in reset from cycle %0d", s, lab, cut_label + 1));
            end
        end
        if (lab == cut_label + 1 && pending[s].size() > 0 && pending[s][0].accepted + LATENCY <= cut_label) begin
            fail($sformatf("slice %0d tag %h: no decision in cycle %0d, before the reset reached the slice", s, pending[s][0].tag, pending[s][0].accepted + LATENCY));
        end

        // in-flight counter model
        for (int i = 0; i < LINKS + rolled; i++) begin
            add = 0;
            if (armed && dec_valid[s] && int'(dec_uplink[s]) == i) begin
                add = (uplink >= 0) ? int'(e.length) : -1;
            end
            if (add < 0) begin
                count_lo[s][i] = 0;
                count_hi[s][i] = COUNTER_MAX;
            end else begin
                count_lo[s][i] = count_lo[s][i] - drain_hi[s];
                count_lo[s][i] = (count_lo[s][i] < 0) ? 0 : count_lo[s][i];
                count_lo[s][i] = count_lo[s][i] + add;
                count_lo[s][i] = (count_lo[s][i] > COUNTER_MAX) ? COUNTER_MAX : count_lo[s][i];
                count_hi[s][i] = count_hi[s][i] - drain_lo[s];
                count_hi[s][i] = (count_hi[s][i] < 0) ? 0 : count_hi[s][i];
                count_hi[s][i] = count_hi[s][i] + add;
                count_hi[s][i] = (count_hi[s][i] > COUNTER_MAX) ? COUNTER_MAX : count_hi[s][i];
            end
            bucket_lo_hist[s][lab % 16][i] = 3'(((count_lo[s][i] >> scale_hi[s]) > 7) ? 7 : (count_lo[s][i] >> scale_hi[s]));
            bucket_hi_hist[s][lab % 16][i] = 3'(((count_hi[s][i] >> scale_lo[s]) > 7) ? 7 : (count_hi[s][i] >> scale_lo[s]));
        end

        // reset and ready
        if (rst_low >= 8) begin
            if (desc_ready[s]) begin
                fail($sformatf("slice %0d: desc_ready high %0d cycles into a core reset", s, rst_low));
            end
            if (armed && dec_valid[s]) begin
                fail($sformatf("slice %0d: dec_valid high %0d cycles into a core reset", s, rst_low));
            end
        end
        if (desc_ready[s] && !ready_seen[s] && rst_n && core_up > 0) begin
            ready_seen[s] = 1'b1;
            ready_rise[s] = lab;
            flushing[s] = 1'b0;
            pending[s].delete();
            for (int i = 0; i < LINKS + rolled; i++) begin
                count_lo[s][i] = 0;
                count_hi[s][i] = 0;
            end
            if (track_on_reset) begin
                track_from_reset(s, lab);
            end
        end
        if (!desc_ready[s] && ready_seen[s] && rst_n && core_up > 12) begin
            fail($sformatf("slice %0d: desc_ready fell outside a reset", s));
        end

        // drive the next descriptor
        if (!current_valid[s] && desc_on[s] && ($urandom_range(99, 0) >= desc_idle_pct)) begin
            current[s] = new_lookup(s, shared);
            current_valid[s] = 1'b1;
        end
        if (!desc_on[s] && current_valid[s] && !desc_ready[s]) begin
            current_valid[s] = 1'b0;
        end
        desc_valid[s] = current_valid[s];
        desc_data[s] = {26'd0, current[s].entropy, current[s].length, current[s].group, current[s].tag};
        if (current_valid[s] && desc_ready[s]) begin
            current[s].accepted = lab;
            if (armed) begin
                pending[s].push_back(current[s]);
            end
            if (first_accept[s] < 0 && rst_n) begin
                first_accept[s] = lab;
            end
            current_valid[s] = 1'b0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Report driver
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [1:0]  valid;
        logic [63:0] data;
        longint      at;
    } arrival_t;

    arrival_t    report_q [$];
    int          report_stream = 0;
    int          report_arrival_pct = 50;
    int          report_group_lo = 0;
    int          report_group_hi = 255;
    longint      reports_sent = 0;
    longint      arrivals_sent = 0;

    function automatic logic [31:0] report_word(input int g, input int u, input int q);
        logic [31:0] w;
        w = $urandom;
        w[7:0] = 8'(g);
        w[12:8] = 5'(u);
        w[19:16] = 4'(q);
        return w;
    endfunction

    function automatic void report_cycle();
        arrival_t a;
        rpt_valid = 2'b00;
        rpt_data = {$urandom, $urandom};
        if (report_q.size() > 0 && report_q[0].at == -2) begin
            if (desc_ready == 4'hf && rst_n && core_up > 0) begin
                a = report_q.pop_front();
                rpt_valid = a.valid;
                rpt_data = a.data;
                reports_on_ready = lab;
            end
        end else if (report_q.size() > 0 && report_q[0].at <= lab) begin
            a = report_q.pop_front();
            rpt_valid = a.valid;
            rpt_data = a.data;
        end else if (report_stream == 1 && $urandom_range(99, 0) < report_arrival_pct) begin
            rpt_valid = 2'($urandom_range(3, 1));
        end else if (report_stream == 2) begin
            rpt_valid = 2'b01;
        end else if (report_stream == 3) begin
            rpt_valid = 2'b11;
        end
        if (report_stream != 0 && rpt_valid != 2'b00 && report_q.size() == 0) begin
            rpt_data[31:0] = report_word($urandom_range(report_group_hi, report_group_lo), $urandom_range(31, 0), $urandom_range(15, 0));
            rpt_data[63:32] = report_word($urandom_range(report_group_hi, report_group_lo), $urandom_range(31, 0), $urandom_range(15, 0));
        end
        if (rpt_valid != 2'b00) begin
            arrivals_sent++;
            reports_sent += longint'(rpt_valid[0]) + longint'(rpt_valid[1]);
        end
    endfunction

    task automatic report_at(input longint at, input logic [1:0] valid, input logic [31:0] slot0, input logic [31:0] slot1);
        arrival_t a;
        a.valid = valid;
        a.data = {slot1, slot0};
        a.at = at;
        report_q.push_back(a);
    endtask

    task automatic report_one(input int g, input int u, input int q);
        report_at(0, 2'b01, report_word(g, u, q), $urandom);
    endtask

    // ------------------------------------------------------------------
    // Queue depth driver
    // ------------------------------------------------------------------

    int          depth_mode = 0;
    int          depth_valid_pct = 100;
    int          depth_center = 2048;

    function automatic void depth_cycle();
        int step;
        int value;
        tm_depth_valid = 1'b0;
        if (depth_mode == 2) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                step = $urandom_range(64, 0) - 32;
                value = int'(depth_m[i]) + step;
                value = (value < 0) ? 0 : value;
                value = (value > 4095) ? 4095 : value;
                depth_m[i] = 12'(value);
            end
        end
        if (depth_mode == 3) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                step = $urandom_range(16, 0) - 8;
                value = int'(depth_m[i]) + step;
                value = (value < depth_center - 160) ? depth_center - 160 : value;
                value = (value > depth_center + 160) ? depth_center + 160 : value;
                value = (value < 0) ? 0 : value;
                value = (value > 4095) ? 4095 : value;
                depth_m[i] = 12'(value);
            end
        end
        for (int i = 0; i < LINKS + rolled; i++) begin
            tm_depth[12 * i +: 12] = depth_m[i];
        end
        if (depth_mode != 0 && core_up > 8 && $urandom_range(99, 0) < depth_valid_pct) begin
            tm_depth_valid = 1'b1;
        end
        if (tm_depth_valid) begin
            smoother_step(lab);
        end else begin
            levels_record(lab);
        end
    endfunction

    // ------------------------------------------------------------------
    // Core-clock cycle
    // ------------------------------------------------------------------

    always @(negedge clk) begin
        lookup_t shared;
        lab = lab + 1;
        if (!rst_n) begin
            rst_low++;
            core_up = 0;
            for (int i = 0; i < LINKS + rolled; i++) begin
                avg_m[i] = 0;
            end
        end else begin
            rst_low = 0;
            core_up++;
        end
        if (rst_low == 8 || (rst_low == 1 && armed)) begin
            armed = 1'b1;
            for (int s = 0; s < SLICES + rolled; s++) begin
                flushing[s] = 1'b1;
                ready_seen[s] = 1'b0;
            end
        end
        shared.group = 8'($urandom_range(desc_group_hi[0], desc_group_lo[0]));
        shared.length = 14'($urandom_range(desc_len_hi, desc_len_lo));
        shared.entropy = $urandom;
        shared.tag = '0;
        shared.accepted = -1;
        track_advance(lab);
        for (int s = 0; s < SLICES + rolled; s++) begin
            slice_cycle(s, shared);
        end
        if (desc_same && last_label[0] == lab && last_label[1] == lab && last_label[2] == lab && last_label[3] == lab) begin
            same_cycles++;
            for (int a = 0; a < SLICES + rolled; a++) begin
                for (int b = 0; b < SLICES + rolled; b++) begin
                    same_pairs[a][b] += longint'(last_uplink[a] == last_uplink[b]);
                end
            end
        end
        report_cycle();
        depth_cycle();
        if (lab >= watchdog_cycles) begin
            fail($sformatf("watchdog: run still going after %0d cycles", lab));
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------

    typedef struct packed {
        logic        write;
        logic [7:0]  addr;
        logic [15:0] data;
    } ring_req_t;

    ring_req_t   req_tab [REQUESTS];
    bit          req_done [REQUESTS];
    bit          req_lost [REQUESTS];
    int          req_retries [REQUESTS];
    int          req_cut [REQUESTS];
    logic [15:0] req_rdata [REQUESTS];
    longint      req_taken [REQUESTS];
    longint      req_taken_ring [REQUESTS];
    bit          req_in_request_slot [REQUESTS];
    longint      req_sent [REQUESTS];
    longint      req_done_ring [REQUESTS];
    bit          ring_armed = 1'b0;
    int          next_id = 0;
    int          send_q [$];
    int          read_q [$];
    logic [31:0] foreign_q [$];
    int          last_id = -1;
    logic [31:0] last_frame = '0;
    logic [31:0] last_expect = '0;
    longint      ring_lab = 0;
    int          ring_rst_low = 0;
    bit          ring_hold = 1'b0;
    bit          ring_lost_ok = 1'b0;
    int          ring_read_timeout = 40;
    int          ring_errors_before = 0;
    bit          ring_feed = 1'b0;
    longint      ring_fall = NEVER;
    longint      ring_rise = NEVER;

    function automatic logic [31:0] request_frame(input ring_req_t r);
        return {1'b0, r.write, 1'b0, 5'd0, r.addr, r.write ? r.data : 16'h0000};
    endfunction

    always @(negedge ring_clk) begin
        logic        out_valid;
        logic [31:0] out_frame;
        int          resend;
        int          id;
        bit          feed_lost;
        ring_lab++;
        out_valid = ring_out_valid;
        out_frame = ring_out_data;
        resend = -1;
        if (!ring_rst_n) begin
            ring_rst_low++;
        end else begin
            ring_rst_low = 0;
        end
        // A frame is lost from its second ring cycle after the reset falls to its second after the reset rises, both through the synchronizer.
        feed_lost = (ring_lab - 1 >= ring_fall + 2) && (ring_lab - 1 <= ring_rise + 1);
        if (ring_rst_low >= 3 && !(ring_feed && last_id == -2 && !feed_lost)) begin
            ring_armed = 1'b1;
            if (out_valid) begin
                fail("ring_out_valid high during a ring reset");
            end
            out_valid = 1'b0;
        end
        if (!ring_armed) begin
            out_valid = 1'b0;
        end

        // the slot that returns
        if (last_id >= 0) begin
            if (out_valid && !out_frame[31] && out_frame[29]) begin
                if (out_frame != (request_frame(req_tab[last_id]) | 32'h2000_0000)) begin
                    fail($sformatf("retried frame %h does not match the request %h", out_frame, request_frame(req_tab[last_id])));
                end
                req_retries[last_id]++;
                resend = last_id;
            end else begin
                if (out_valid && !out_frame[31]) begin
                    fail($sformatf("request %h came back as %h", last_frame, out_frame));
                end
                req_taken[last_id] = lab;
                req_taken_ring[last_id] = ring_lab;
                if (req_tab[last_id].write) begin
                    req_done[last_id] = 1'b1;
                    req_done_ring[last_id] = ring_lab;
                end else begin
                    read_q.push_back(last_id);
                end
            end
        end else if (last_id == -2 && ring_feed && feed_lost) begin
            if (out_valid) begin
                fail($sformatf("frame %h at the port in ring cycle %0d left as %h, the node was in reset from %0d to %0d",
                               last_frame, ring_lab - 1, out_frame, ring_fall + 2, ring_rise + 1));
            end
        end else if (last_id == -2) begin
            if (!out_valid || out_frame != last_expect) begin
                fail($sformatf("frame %h for another station left as %h (valid %b), expected %h", last_frame, out_frame, out_valid, last_expect));
            end
        end else if (out_valid && !out_frame[31]) begin
            fail($sformatf("frame %h left the node in an empty slot", out_frame));
        end
        if (out_valid && out_frame[31] && last_id != -2) begin
            if (read_q.size() == 0) begin
                fail($sformatf("response %h without a read in flight", out_frame));
            end else begin
                id = read_q.pop_front();
                if (out_frame[30] || out_frame[28:24] != 5'd0 || out_frame[23:16] != req_tab[id].addr) begin
                    fail($sformatf("response %h does not match the read of %h", out_frame, req_tab[id].addr));
                end
                if (out_frame[29]) begin
                    req_cut[id]++;
                    send_q.push_front(id);
                end else begin
                    req_rdata[id] = out_frame[15:0];
                    req_in_request_slot[id] = (last_id >= 0);
                    req_done[id] = 1'b1;
                    req_done_ring[id] = ring_lab;
                end
            end
        end

        // reads that never return
        if (read_q.size() > 0) begin
            if (ring_lab - req_taken_ring[read_q[0]] > ring_read_timeout) begin
                id = read_q.pop_front();
                if (!ring_lost_ok) begin
                    fail($sformatf("read of %h got no response in %0d ring cycles", req_tab[id].addr, ring_read_timeout));
                end
                req_lost[id] = 1'b1;
                req_done[id] = 1'b1;
            end
        end

        // the frame that enters
        last_id = -1;
        last_frame = '0;
        if (!ring_hold && ring_rst_n) begin
            if (resend >= 0) begin
                last_id = resend;
            end else if (send_q.size() > 0) begin
                last_id = send_q.pop_front();
            end else if (foreign_q.size() > 0) begin
                last_id = -2;
                last_frame = foreign_q.pop_front();
                last_expect = last_frame;
                if (!last_frame[31] && !last_frame[29]) begin
                    last_expect[28:24] = last_frame[28:24] - 5'd1;
                end
            end
        end
        if (last_id >= 0) begin
            last_frame = request_frame(req_tab[last_id]);
            if (req_sent[last_id] < 0) begin
                req_sent[last_id] = lab;
            end
            if (req_retries[last_id] > 2000) begin
                fail($sformatf("request %h retried 2000 times", last_frame));
                $display("BENCH FAIL");
                $finish;
            end
        end
        if (last_id == -1 && ring_feed) begin
            last_id = -2;
            last_frame = {3'b000, 5'($urandom_range(31, 1)), 8'($urandom), 16'($urandom)};
            last_expect = last_frame;
            last_expect[28:24] = last_frame[28:24] - 5'd1;
        end
        ring_in_valid = (last_id != -1);
        ring_in_data = (last_id != -1) ? last_frame : 32'($urandom);
    end

    // ------------------------------------------------------------------
    // Ring access tasks
    // ------------------------------------------------------------------

    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic ring_post(input bit write, input logic [7:0] addr, input logic [15:0] data, output int id);
        id = next_id;
        next_id = (next_id + 1) % REQUESTS;
        req_tab[id] = '{write: write, addr: addr, data: data};
        req_done[id] = 1'b0;
        req_lost[id] = 1'b0;
        req_retries[id] = 0;
        req_cut[id] = 0;
        req_rdata[id] = 'x;
        req_taken[id] = -1;
        req_in_request_slot[id] = 1'b0;
        req_sent[id] = -1;
        send_q.push_back(id);
    endtask

    task automatic ring_wait(input int id);
        while (!req_done[id]) begin
            @(posedge clk);
        end
    endtask

    task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
        int id;
        ring_post(1'b1, addr, data, id);
        ring_wait(id);
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
        int id;
        ring_post(1'b0, addr, data, id);
        ring_wait(id);
        data = req_rdata[id];
    endtask

    task automatic reg_check(input logic [7:0] addr, input logic [15:0] expected, input string name);
        logic [15:0] data;
        reg_read(addr, data);
        if (data !== expected) begin
            fail($sformatf("%s (0x%h) read %h, expected %h", name, addr, data, expected));
        end
    endtask

    task automatic counter_read(input logic [7:0] addr, output logic [31:0] value);
        logic [15:0] high, low, again;
        reg_read(addr + 8'd1, high);
        reg_read(addr, low);
        reg_read(addr + 8'd1, again);
        if (again != high) begin
            reg_read(addr, low);
        end
        value = {again, low};
    endtask

    // The counters see a new DRAIN or SCALE in a cycle that the ring does not fix, so the model spans both values until settle().
    function automatic void slice_model_write(input int s, input int a, input logic [15:0] value);
        int drain_before_lo, drain_before_hi;
        int scale_before_lo, scale_before_hi;
        drain_before_lo = drain_lo[s];
        drain_before_hi = drain_hi[s];
        scale_before_lo = scale_lo[s];
        scale_before_hi = scale_hi[s];
        slice_model_set(s, a, value);
        drain_lo[s] = (drain_before_lo < drain_lo[s]) ? drain_before_lo : drain_lo[s];
        drain_hi[s] = (drain_before_hi > drain_hi[s]) ? drain_before_hi : drain_hi[s];
        scale_lo[s] = (scale_before_lo < scale_lo[s]) ? scale_before_lo : scale_lo[s];
        scale_hi[s] = (scale_before_hi > scale_hi[s]) ? scale_before_hi : scale_hi[s];
    endfunction

    // write a slice register of one slice, or of all when s is negative
    task automatic slice_write(input int s, input int a, input logic [15:0] value);
        choice_from = NEVER;
        if (s < 0) begin
            reg_write(REG_ALL + 8'(a), value);
            for (int n = 0; n < SLICES + rolled; n++) begin
                slice_model_write(n, a, value);
            end
        end else begin
            if (cfg_slice_m != 2'(s)) begin
                reg_write(REG_CFG_SLICE, 16'(s));
                cfg_slice_m = 2'(s);
            end
            reg_write(REG_ONE + 8'(a), value);
            slice_model_write(s, a, value);
        end
    endtask

    // let every write land and every lookup in flight leave before judging again
    task automatic settle();
        wait_cycles(40);
        for (int s = 0; s < SLICES + rolled; s++) begin
            drain_lo[s] = int'(slice_reg_m[s][SR_DRAIN]);
            drain_hi[s] = drain_lo[s];
            scale_lo[s] = int'(slice_reg_m[s][SR_SCALE]);
            scale_hi[s] = scale_lo[s];
        end
        choice_from = lab + 1;
    endtask

    task automatic weights_only_quality15();
        for (int q = 0; q < 16 + rolled; q++) begin
            slice_write(-1, SR_WQ + q, (q == 15) ? 16'd63 : 16'd0);
        end
        for (int j = 1; j < 8 + rolled; j++) begin
            slice_write(-1, SR_WL + j, 16'd0);
            slice_write(-1, SR_WF + j, 16'd0);
        end
    endtask

    task automatic weights_flat(input int wq);
        for (int q = 0; q < 16 + rolled; q++) begin
            slice_write(-1, SR_WQ + q, 16'(wq));
        end
        for (int j = 1; j < 8 + rolled; j++) begin
            slice_write(-1, SR_WF + j, 16'd0);
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    real reset_min_ns;

    task automatic core_reset(input real length_ns);
        note($sformatf("core reset for %0.1f ns", length_ns));
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        config_model_reset();
        table_model_init();
        choice_from = NEVER;
    endtask

    task automatic wait_ready();
        int guard;
        guard = 0;
        while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3])) begin
            @(posedge clk);
            guard++;
            if (guard > 2000) begin
                fail("desc_ready did not rise after reset");
                break;
            end
        end
    endtask

    task automatic power_on();
        config_model_reset();
        table_model_init();
        for (int s = 0; s < SLICES + rolled; s++) begin
            next_tag[s] = 16'(s * 16'h1000);
            first_accept[s] = -1;
            flushing[s] = 1'b1;
            decisions_seen[s] = 0;
            for (int g = 0; g < ROWS + rolled; g++) begin
                seen_uplinks[s][g] = '0;
            end
        end
        for (int i = 0; i < LINKS + rolled; i++) begin
            depth_m[i] = '0;
            avg_m[i] = 0;
        end
        for (int n = 0; n < 64 + rolled; n++) begin
            levels_record(n);
        end
        reports_sent = 0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        wait_cycles(4);
        #(reset_min_ns);
        ring_rst_n = 1'b1;
        wait_cycles(3);
        rst_n = 1'b1;
        wait_ready();
        note($sformatf("out of reset, desc_ready rose in cycle %0d", ready_rise[0]));
    endtask

    function automatic void seen_clear();
        for (int s = 0; s < SLICES + rolled; s++) begin
            for (int g = 0; g < ROWS + rolled; g++) begin
                seen_uplinks[s][g] = '0;
            end
        end
    endfunction

    function automatic logic [31:0] seen_any(input int g);
        logic [31:0] all;
        all = '0;
        for (int s = 0; s < SLICES + rolled; s++) begin
            all |= seen_uplinks[s][g];
        end
        return all;
    endfunction

    task automatic traffic(input int first, input int last);
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_group_lo[s] = first;
            desc_group_hi[s] = last;
            desc_on[s] = 1'b1;
        end
    endtask

    task automatic traffic_off();
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_on[s] = 1'b0;
        end
        wait_cycles(LATENCY_LIMIT + 4);
    endtask

    task automatic wait_queue_empty();
        logic [15:0] status;
        for (int n = 0; n < 50 + rolled; n++) begin
            reg_read(REG_STATUS, status);
            if (status[1]) begin
                return;
            end
        end
        fail("report queue did not empty");
    endtask

    // ------------------------------------------------------------------
    // Run: sustained workload
    // ------------------------------------------------------------------

    task automatic test_workload();
        longint window_start, window_end;
        longint count_start, count_end;
        logic [31:0] value;
        logic [15:0] aged;
        int id;
        real rate;

        power_on();
        note("workload: four descriptors per cycle, reports and queue depths flowing");
        rows_set(0, 255, 0, 15);
        depth_mode = 2;
        depth_valid_pct = 90;
        report_stream = 1;
        report_arrival_pct = 50;
        desc_len_lo = 64;
        desc_len_hi = 16383;
        traffic(0, 255);
        choice_from = lab + 1;
        wait_cycles(300);

        // measure the steady window
        window_start = lab;
        count_start = decisions_total;
        for (int n = 0; n < 6 + rolled; n++) begin
            wait_cycles(500);
            note($sformatf("workload: %0d decisions so far", decisions_total));
        end
        window_end = lab;
        count_end = decisions_total;
        rate = real'(count_end - count_start) / real'(window_end - window_start);

        // drain and compare the counters
        report_stream = 0;
        depth_mode = 0;
        traffic_off();
        wait_queue_empty();
        wait_cycles(50);
        for (int s = 0; s < SLICES + rolled; s++) begin
            counter_read(REG_DECISIONS + 8'(2 * s), value);
            if (longint'(value) != decisions_seen[s]) begin
                fail($sformatf("DECISIONS[%0d] reads %0d, the ports gave %0d", s, value, decisions_seen[s]));
            end
        end
        counter_read(REG_ACCEPTED, value);
        if (longint'(value) != reports_sent) begin
            fail($sformatf("REPORTS_ACCEPTED reads %0d, %0d were sent", value, reports_sent));
        end
        counter_read(REG_MERGED, value);
        if (longint'(value) != reports_sent) begin
            fail($sformatf("REPORTS_MERGED reads %0d, %0d were sent", value, reports_sent));
        end
        counter_read(REG_DROPPED, value);
        if (value != 0) begin
            fail($sformatf("REPORTS_DROPPED reads %0d below the queue's capacity", value));
        end
        ring_post(1'b0, REG_AGED, 16'h0, id);
        ring_wait(id);
        aged = req_rdata[id];
        if (int'(aged) < int'((req_taken[id] - ready_rise[0]) / 16) - 4 || int'(aged) > int'((req_taken[id] - ready_rise[0]) / 16) + 2) begin
            fail($sformatf("ROWS_AGED reads %0d about %0d cycles after start-up", aged, req_taken[id] - ready_rise[0]));
        end
        reg_check(REG_STATUS, 16'h0003, "STATUS after the workload");

        note($sformatf("workload: %0d decisions in %0d cycles, %0d reports merged", count_end - count_start, window_end - window_start, reports_sent));
        if (rate != 4.0) begin
            fail($sformatf("throughput %0.3f decisions per cycle, expected 4", rate));
        end
        if (latency_max > LATENCY_LIMIT) begin
            fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
        end
        $display("FIGURE decisions_per_cycle %0.3f", rate);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE cycles %0d", lab);
    endtask

    // ------------------------------------------------------------------
    // Run: register ring
    // ------------------------------------------------------------------

    task automatic test_ring();
        logic [15:0] data;
        logic [15:0] value;
        logic [7:0] unlisted [12] = '{8'h06, 8'h07, 8'h0f, 8'h20, 8'h30, 8'h3f, 8'h67, 8'h7f, 8'hb0, 8'hc0, 8'hd5, 8'hff};
        int id_first, id_second;
        int ids [16];
        logic [15:0] expect_data [16];
        int in_slot;

        power_on();

        // identity and status
        note("ring: ID, STATUS and top registers");
        reg_check(REG_ID, 16'ha957, "ID");
        reg_write(REG_ID, 16'h1234);
        reg_check(REG_ID, 16'ha957, "ID after a write");
        reg_check(REG_STATUS, 16'h0003, "STATUS");
        reg_write(REG_STATUS, 16'hffff);
        reg_check(REG_STATUS, 16'h0003, "STATUS after a write");

        // top registers
        reg_check(REG_CONTROL, 16'h0001, "CONTROL");
        reg_write(REG_CONTROL, 16'hfffe);
        reg_check(REG_CONTROL, 16'h0000, "CONTROL");
        reg_write(REG_CONTROL, 16'hffff);
        reg_check(REG_CONTROL, 16'h0001, "CONTROL");
        reg_check(REG_AGE_EPOCH, 16'h0100, "AGE_EPOCH");
        reg_write(REG_AGE_EPOCH, 16'h5a3c);
        reg_check(REG_AGE_EPOCH, 16'h5a3c, "AGE_EPOCH");
        reg_write(REG_AGE_EPOCH, 16'h0100);
        reg_check(REG_SMOOTH_K, 16'h0002, "SMOOTH_K");
        reg_write(REG_SMOOTH_K, 16'hfffd);
        reg_check(REG_SMOOTH_K, 16'h0005, "SMOOTH_K");
        reg_write(REG_SMOOTH_K, 16'h0002);
        reg_check(REG_CFG_SLICE, 16'h0000, "CFG_SLICE");
        reg_write(REG_CFG_SLICE, 16'hfffe);
        reg_check(REG_CFG_SLICE, 16'h0002, "CFG_SLICE");
        cfg_slice_m = 2'd2;
        for (int j = 0; j < 7 + rolled; j++) begin
            reg_check(REG_THRESH + 8'(j), 16'(512 * (j + 1)), $sformatf("THRESH[%0d]", j));
            value = 16'($urandom);
            reg_write(REG_THRESH + 8'(j), value);
            reg_check(REG_THRESH + 8'(j), value & 16'h0fff, $sformatf("THRESH[%0d]", j));
        end

        // unlisted addresses
        note("ring: unlisted addresses");
        for (int n = 0; n < 12 + rolled; n++) begin
            reg_write(unlisted[n], 16'hffff);
            reg_check(unlisted[n], 16'h0000, "unlisted address");
        end

        // Addresses 0xC0 to 0xFF share their low six bits with the slice registers, which must keep their values.
        reg_check(REG_ALL + 8'h00, slice_reg_m[2][0], "WQ[0] after writes to 0xC0 to 0xFF");
        reg_check(REG_ALL + 8'h15, slice_reg_m[2]['h15], "WL[5] after writes to 0xC0 to 0xFF");
        reg_check(REG_ONE + 8'h15, slice_reg_m[2]['h15], "WL[5] after writes to 0xC0 to 0xFF");

        // counters clear on a write to either half
        reg_write(REG_CONTROL, 16'h0000);
        wait_cycles(200);
        reg_read(REG_AGED, data);
        if (data == 0) begin
            fail("ROWS_AGED still 0 after start-up");
        end
        reg_write(REG_AGED + 8'd1, 16'h0000);
        reg_read(REG_AGED, data);
        if (data > 16) begin
            fail($sformatf("ROWS_AGED reads %0d after a clear", data));
        end
        reg_write(REG_CONTROL, 16'h0001);

        // slice registers of all slices
        note("ring: slice registers through 0x40 and 0x80");
        for (int a = 0; a < 39 + rolled; a++) begin
            value = 16'($urandom);
            slice_write(-1, a, value);
        end
        for (int a = 0; a < 39 + rolled; a++) begin
            reg_check(REG_ALL + 8'(a), slice_reg_m[2][a], $sformatf("slice 2 register %h through 0x40", a));
        end
        for (int s = 0; s < SLICES + rolled; s++) begin
            reg_write(REG_CFG_SLICE, 16'(s));
            cfg_slice_m = 2'(s);
            for (int a = 'h1e; a < 'h27 + rolled; a++) begin
                reg_check(REG_ONE + 8'(a), slice_reg_m[s][a], $sformatf("slice %0d register %h through 0x80", s, a));
            end
            reg_check(REG_ONE + 8'h27, 16'h0000, "unused slice register");
            reg_check(REG_ALL + 8'h3f, 16'h0000, "unused slice register");
        end

        // one slice at a time
        for (int s = 0; s < SLICES + rolled; s++) begin
            slice_write(s, SR_DRAIN, 16'h1000 + 16'(s));
            slice_write(s, SR_ENABLE_LO, 16'h000f << (4 * s));
            slice_write(s, SR_ENABLE_HI, 16'h8000 >> s);
            slice_write(s, SR_WQ + 3, 16'(s + 1));
            slice_write(s, SR_SEED_LO, 16'h4000 + 16'(s));
        end
        slice_write(-1, SR_CONTROL, 16'h0000);
        for (int s = 0; s < SLICES + rolled; s++) begin
            reg_write(REG_CFG_SLICE, 16'(s));
            cfg_slice_m = 2'(s);
            reg_check(REG_ALL + 8'(SR_DRAIN), 16'h1000 + 16'(s), "DRAIN through 0x40");
            reg_check(REG_ONE + 8'(SR_ENABLE_LO), 16'h000f << (4 * s), "ENABLE_LO through 0x80");
            reg_check(REG_ONE + 8'(SR_ENABLE_HI), 16'h8000 >> s, "ENABLE_HI through 0x80");
            reg_check(REG_ALL + 8'(SR_WQ + 3), 16'(s + 1), "WQ[3] through 0x40");
            reg_check(REG_ONE + 8'(SR_SEED_LO), 16'h4000 + 16'(s), "SEED_LO through 0x80");
        end

        // each slice decides only among its own enabled uplinks
        note("ring: per-slice enables seen in decisions");
        rows_set(0, 255, 0, 15);
        traffic(0, 255);
        settle();
        seen_clear();
        wait_cycles(400);
        traffic_off();
        for (int s = 0; s < SLICES + rolled; s++) begin
            logic [31:0] all;
            all = '0;
            for (int g = 0; g < ROWS + rolled; g++) begin
                all |= seen_uplinks[s][g];
            end
            if ((all & ~enable_m[s]) != 0 || all == 0) begin
                fail($sformatf("slice %0d chose uplinks %h with enable %h", s, all, enable_m[s]));
            end
        end

        // back-to-back requests
        note("ring: back-to-back requests");
        ring_post(1'b1, REG_THRESH + 8'd1, 16'h0123, id_first);
        ring_post(1'b0, REG_THRESH + 8'd1, 16'h0000, id_second);
        ring_wait(id_first);
        ring_wait(id_second);
        if (req_retries[id_second] == 0) begin
            fail("a request right behind another was not retried");
        end
        if (req_rdata[id_second] != 16'h0123) begin
            fail($sformatf("read after a retried request gave %h, expected 0123", req_rdata[id_second]));
        end

        // read data leaves in the first empty slot
        ring_post(1'b0, REG_ID, 16'h0000, id_first);
        ring_wait(id_first);
        if (req_in_request_slot[id_first] || req_done_ring[id_first] - req_taken_ring[id_first] > 12) begin
            fail($sformatf("read data left %0d ring cycles after the request was taken", req_done_ring[id_first] - req_taken_ring[id_first]));
        end

        // a ring with no empty slot
        note("ring: every slot a request for this block");
        for (int n = 0; n < 16 + rolled; n++) begin
            if (n % 4 == 0) begin
                expect_data[n] = 16'ha957;
                ring_post(1'b0, REG_ID, 16'h0000, ids[n]);
            end else if (n % 4 == 1) begin
                expect_data[n] = 16'($urandom) & 16'h0fff;
                ring_post(1'b1, REG_THRESH + 8'(2 + n / 4), expect_data[n], ids[n]);
            end else begin
                expect_data[n] = expect_data[n - (n % 4) + 1];
                ring_post(1'b0, REG_THRESH + 8'(2 + n / 4), 16'h0000, ids[n]);
            end
        end
        for (int n = 0; n < 16 + rolled; n++) begin
            ring_wait(ids[n]);
        end
        in_slot = 0;
        for (int n = 0; n < 16 + rolled; n++) begin
            if (!req_tab[ids[n]].write) begin
                if (req_rdata[ids[n]] != expect_data[n]) begin
                    fail($sformatf("full ring: read %0d of %h gave %h, expected %h", n, req_tab[ids[n]].addr, req_rdata[ids[n]], expect_data[n]));
                end
                in_slot += int'(req_in_request_slot[ids[n]]);
            end
        end
        if (in_slot < 11) begin
            fail($sformatf("full ring: only %0d of 12 responses left in the slot of a taken request", in_slot));
        end

        // frames for other stations pass
        note("ring: frames for other stations");
        reg_write(REG_THRESH, 16'h0456);
        foreign_q.push_back({1'b0, 1'b1, 1'b0, 5'd3, REG_THRESH, 16'h0777});
        foreign_q.push_back({1'b0, 1'b1, 1'b0, 5'd1, REG_THRESH, 16'h0778});
        foreign_q.push_back({1'b1, 1'b0, 1'b0, 5'd0, REG_ID, 16'hbeef});
        foreign_q.push_back({1'b0, 1'b1, 1'b1, 5'd0, REG_THRESH, 16'h0779});
        foreign_q.push_back({1'b1, 1'b0, 1'b1, 5'd2, REG_STATUS, 16'h1111});
        foreign_q.push_back({1'b0, 1'b0, 1'b0, 5'd31, REG_ID, 16'h0000});
        wait_cycles(120);
        reg_check(REG_THRESH, 16'h0456, "THRESH[0] after frames for other stations");
    endtask

    // ------------------------------------------------------------------
    // Run: reports and the report queue
    // ------------------------------------------------------------------

    task automatic age_first_epoch();
        logic [31:0] value;
        reg_write(REG_CONTROL, 16'h0000);
        for (int n = 0; n < 40 + rolled; n++) begin
            counter_read(REG_AGED, value);
            if (value == 256) begin
                break;
            end
            wait_cycles(300);
        end
        if (value != 256) begin
            fail($sformatf("ROWS_AGED reads %0d after the first epoch", value));
        end
        wait_cycles(200);
        counter_read(REG_AGED, value);
        if (value != 256) begin
            fail($sformatf("ROWS_AGED reads %0d with AGE_ENABLE 0", value));
        end
    endtask

    task automatic check_seen(input int g, input logic [31:0] expected, input string what);
        if (seen_any(g) != expected) begin
            fail($sformatf("%s: group %0d chose uplinks %h, expected %h", what, g, seen_any(g), expected));
        end
    endtask

    task automatic test_reports();
        logic [1:0] orders [6][3] = '{'{2'b01, 2'b10, 2'b11}, '{2'b01, 2'b11, 2'b10}, '{2'b10, 2'b01, 2'b11},
                                     '{2'b10, 2'b11, 2'b01}, '{2'b11, 2'b01, 2'b10}, '{2'b11, 2'b10, 2'b01}};
        int row;
        int up0, up1;
        int expect_uplink [ROWS];
        logic [31:0] accepted, dropped, merged;
        logic [15:0] status;
        logic        full_seen;
        longint sent_before;

        power_on();
        note("reports: aging stopped after the first epoch, weights on quality 15 only");
        age_first_epoch();
        weights_only_quality15();
        rows_set(0, 255, 7, 7);
        traffic(16, 44);
        settle();

        // every order of slot patterns, back to back
        note("reports: rpt_valid 01, 10 and 11 in every order");
        choice_from = NEVER;
        row = 16;
        for (int o = 0; o < 6 + rolled; o++) begin
            for (int n = 0; n < 3 + rolled; n++) begin
                up0 = $urandom_range(UPLINKS - 1, 1);
                up1 = $urandom_range(UPLINKS - 1, 1);
                if (orders[o][n] == 2'b11) begin
                    report_at(0, 2'b11, report_word(row, up0, 15), report_word(row + 1, up1, 15));
                    expect_uplink[row] = up0;
                    expect_uplink[row + 1] = up1;
                    row += 2;
                end else if (orders[o][n] == 2'b01) begin
                    report_at(0, 2'b01, report_word(row, up0, 15), report_word(row, up1, 15));
                    expect_uplink[row] = up0;
                    row += 1;
                end else begin
                    report_at(0, 2'b10, report_word(row, up1, 15), report_word(row, up0, 15));
                    expect_uplink[row] = up0;
                    row += 1;
                end
            end
        end

        // reports on one row, back to back and in one arrival
        report_at(0, 2'b11, report_word(40, 5, 15), report_word(40, 5, 2));
        report_at(0, 2'b01, report_word(41, 6, 2), 32'h0);
        report_at(0, 2'b01, report_word(41, 6, 15), 32'h0);
        report_at(0, 2'b11, report_word(42, 7, 15), report_word(42, 9, 15));
        report_at(0, 2'b01, report_word(43, 11, 15), 32'h0);
        report_at(0, 2'b10, 32'h0, report_word(43, 12, 15));
        report_at(0, 2'b10, 32'h0, report_word(44, 13, 15));
        report_at(0, 2'b01, report_word(44, 13, 0), 32'h0);
        wait_cycles(60);
        for (int g = 16; g < 40 + rolled; g++) begin
            quality_set(g, expect_uplink[g], 15, 15);
        end
        quality_set(40, 5, 2, 2);
        quality_set(41, 6, 15, 15);
        quality_set(42, 7, 15, 15);
        quality_set(42, 9, 15, 15);
        quality_set(43, 11, 15, 15);
        quality_set(43, 12, 15, 15);
        quality_set(44, 13, 0, 0);
        settle();
        seen_clear();
        wait_cycles(700);
        for (int g = 16; g < 40 + rolled; g++) begin
            check_seen(g, 32'd1 << expect_uplink[g], "single report");
        end
        check_seen(40, 32'h0000_0001, "two reports on one uplink in one arrival");
        check_seen(41, 32'h0000_0040, "two reports on one uplink in consecutive arrivals");
        check_seen(42, 32'h0000_0280, "two uplinks in one arrival");
        check_seen(43, 32'h0000_1800, "two uplinks in consecutive arrivals");
        check_seen(44, 32'h0000_0001, "slot 1 then slot 0 on one uplink");

        counter_read(REG_ACCEPTED, accepted);
        counter_read(REG_DROPPED, dropped);
        counter_read(REG_MERGED, merged);
        if (longint'(accepted) != reports_sent || dropped != 0 || merged != accepted) begin
            fail($sformatf("counters: accepted %0d, dropped %0d, merged %0d, sent %0d", accepted, dropped, merged, reports_sent));
        end

        // a full queue
        note("reports: flood until the queue is full");
        reg_write(REG_ACCEPTED + 8'd1, 16'h0);
        reg_write(REG_DROPPED, 16'h0);
        reg_write(REG_MERGED + 8'd1, 16'h0);
        sent_before = reports_sent;
        rows_set(100, 127, 0, 15);
        report_group_lo = 100;
        report_group_hi = 127;
        report_stream = 3;
        wait_cycles(400);

        // QUEUE_FULL drops for a cycle whenever a merge frees an entry, so sample it a few times
        full_seen = 1'b0;
        for (int sample = 0; sample < 4 + rolled; sample++) begin
            reg_read(REG_STATUS, status);
            if ((status & 16'hfffa) != 16'h0000 || !status[0]) begin
                fail($sformatf("STATUS %h during a flood, expected READY and not QUEUE_EMPTY", status));
            end
            full_seen = full_seen | status[2];
        end
        if (!full_seen) begin
            fail("STATUS never showed QUEUE_FULL during a flood");
        end
        wait_cycles(100);
        report_stream = 0;
        wait_queue_empty();
        reg_check(REG_STATUS, 16'h0003, "STATUS after the flood");
        counter_read(REG_ACCEPTED, accepted);
        counter_read(REG_DROPPED, dropped);
        counter_read(REG_MERGED, merged);
        note($sformatf("reports: %0d sent, %0d accepted, %0d dropped, %0d merged", reports_sent - sent_before, accepted, dropped, merged));
        if (longint'(accepted) + longint'(dropped) != reports_sent - sent_before) begin
            fail($sformatf("accepted %0d + dropped %0d differs from %0d sent", accepted, dropped, reports_sent - sent_before));
        end
        if (dropped == 0 || dropped[0] != 1'b0) begin
            fail($sformatf("dropped %0d: arrivals of two reports must drop whole", dropped));
        end
        if (merged != accepted) begin
            fail($sformatf("merged %0d differs from accepted %0d", merged, accepted));
        end

        // rows outside the flood kept their state
        seen_clear();
        wait_cycles(300);
        check_seen(42, 32'h0000_0280, "after the flood");
        traffic_off();
    endtask

    // ------------------------------------------------------------------
    // Run: aging
    // ------------------------------------------------------------------

    task automatic test_aging();
        longint start;
        logic [15:0] aged;
        longint sent_before;
        logic [31:0] accepted, dropped, merged;
        int id_clear, id_read;
        longint measure [3];
        longint report_delay;
        longint age_label;
        longint next_epoch;
        int outcome [10];
        int outcome_next [10];
        int tries;
        logic [31:0] chosen;

        power_on();
        weights_only_quality15();
        rows_set(0, 255, 0, 8);
        settle();

        // a silent uplink in a live row
        note("aging: uplink 5 of group 20 goes silent while 10 and 20 keep reporting");
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_group_lo[s] = 20;
            desc_group_hi[s] = 20;
            desc_on[s] = 1'b1;
        end
        quality_set(20, 5, 0, 15);
        quality_set(20, 10, 0, 15);
        quality_set(20, 20, 0, 15);
        start = lab + 4;
        report_at(start, 2'b11, report_word(20, 5, 15), report_word(20, 10, 15));
        for (int n = 1; n < 640 + rolled; n++) begin
            report_at(start + 8 * n, 2'b11, report_word(20, 10, 15), report_word(20, 20, 15));
        end
        wait_cycles(60);

        // The first visit after a report keeps its entry, so uplink 5 holds 15 for a whole epoch and 10 and 20 never fall.
        quality_set(20, 5, 15, 15);
        quality_set(20, 10, 15, 15);
        quality_set(20, 20, 15, 15);
        for (int part = 0; part < 2 + rolled; part++) begin
            seen_clear();
            wait_cycles((part == 0) ? 3500 : 500);
            chosen = seen_any(20);
            note($sformatf("aging: group 20 chose %h up to cycle %0d of the first epoch after the report", chosen, lab - start));
            if (chosen != 32'h0010_0420) begin
                fail($sformatf("group 20 chose %h in the first epoch after the report, expected uplinks 5, 10 and 20", chosen));
            end
        end

        // the second visit lowers uplink 5, which no report refreshed since the first
        quality_set(20, 5, 14, 15);
        while (lab < start + 8220) begin
            wait_cycles(50);
        end
        quality_set(20, 5, 13, 14);
        choice_from = lab + 1;
        seen_clear();
        wait_cycles(800);
        chosen = seen_any(20);
        note($sformatf("aging: group 20 chose %h two epochs after the report", chosen));
        if (chosen != 32'h0010_0400) begin
            fail($sformatf("group 20 chose %h two epochs after the report, expected 10 and 20", chosen));
        end
        traffic_off();

        // rows aged under sustained reports
        while (report_q.size() > 0) begin
            wait_cycles(10);
        end
        wait_queue_empty();
        rows_set(128, 255, 0, 15);
        report_group_lo = 128;
        report_group_hi = 255;
        reg_write(REG_ACCEPTED + 8'd1, 16'h0);
        reg_write(REG_DROPPED + 8'd1, 16'h0);
        reg_write(REG_MERGED + 8'd1, 16'h0);
        sent_before = reports_sent;
        for (int rate = 1; rate <= 2 + rolled; rate++) begin
            note($sformatf("aging: ROWS_AGED under %0d reports per cycle", rate));
            report_stream = (rate == 1) ? 2 : 3;
            wait_cycles(200);
            ring_post(1'b1, REG_AGED, 16'h0, id_clear);
            ring_wait(id_clear);
            wait_cycles(4096);
            ring_post(1'b0, REG_AGED, 16'h0, id_read);
            ring_wait(id_read);
            aged = req_rdata[id_read];
            note($sformatf("aging: %0d rows aged in %0d cycles", aged, req_taken[id_read] - req_taken[id_clear]));
            if (int'(aged) < int'((req_taken[id_read] - req_taken[id_clear]) / 16) - 3 ||
                int'(aged) > int'((req_taken[id_read] - req_taken[id_clear]) / 16) + 3) begin
                fail($sformatf("ROWS_AGED %0d in %0d cycles at %0d reports per cycle", aged, req_taken[id_read] - req_taken[id_clear], rate));
            end
        end
        report_stream = 0;
        wait_queue_empty();
        counter_read(REG_ACCEPTED, accepted);
        counter_read(REG_DROPPED, dropped);
        counter_read(REG_MERGED, merged);
        if (longint'(accepted) + longint'(dropped) != reports_sent - sent_before || merged != accepted || dropped == 0) begin
            fail($sformatf("sustained reports: %0d sent, %0d accepted, %0d dropped, %0d merged", reports_sent - sent_before, accepted, dropped, merged));
        end

        // delay from a report to the slices, three rows at three phases
        note("aging: report and ager on one row in consecutive cycles");
        rows_set(40, 62, 0, 15);
        for (int s = 0; s < 3 + rolled; s++) begin
            desc_group_lo[s] = 60 + s;
            desc_group_hi[s] = 60 + s;
            desc_on[s] = 1'b1;
            watch_uplink[s] = 1;
            watch_label[s] = -1;
        end
        wait_cycles(20);
        for (int s = 0; s < 3 + rolled; s++) begin
            measure[s] = lab + 10 + 5 * s;
            report_at(measure[s], 2'b01, report_word(60 + s, 1, 15), 32'h0);
        end
        wait_cycles(150);
        report_delay = NEVER;
        for (int s = 0; s < 3 + rolled; s++) begin
            if (watch_label[s] < 0) begin
                fail($sformatf("report on group %0d never reached slice %0d", 60 + s, s));
            end else if (watch_label[s] - measure[s] < report_delay) begin
                report_delay = watch_label[s] - measure[s];
            end
            watch_uplink[s] = -1;
        end
        note($sformatf("aging: a report reaches the lookups %0d cycles after the port", report_delay));

        // The report refreshes uplink 1 of row 40, so the first visit keeps 15 and the second lowers it.
        desc_group_lo[3] = 40;
        desc_group_hi[3] = 40;
        desc_on[3] = 1'b1;
        age_label = -1;
        for (tries = 0; tries < 3 && age_label < 0; tries++) begin
            report_one(40, 1, 15);
            wait_cycles(80);
            seen_uplinks[3][40] = '0;
            watch_uplink[3] = 0;
            watch_label[3] = -1;
            wait_cycles(20);
            if (seen_uplinks[3][40] != 32'h2) begin
                watch_uplink[3] = -1;
                continue;
            end
            for (int n = 0; n < 180 && watch_label[3] < 0 + rolled; n++) begin
                wait_cycles(50);
            end
            age_label = watch_label[3];
            watch_uplink[3] = -1;
        end
        if (age_label < 0) begin
            fail("the ager's write of row 40 was not seen");
            return;
        end
        // An AGE_EPOCH above 256 leaves idle slots at the end of the epoch, so the next visit moves by 16 cycles per unit.
        reg_write(REG_AGE_EPOCH, 16'h0101);
        next_epoch = age_label + 16 * 257;
        note($sformatf("aging: row 40 aged at cycle %0d, next at %0d with AGE_EPOCH 257", age_label, next_epoch));

        // reports from 4 cycles before to 4 cycles after the ager on rows 41 to 49
        for (int k = 1; k <= 9 + rolled; k++) begin
            report_at(next_epoch + 16 * k - report_delay + (k - 5), 2'b01, report_word(40 + k, 1, 15), 32'h0);
        end
        while (lab < next_epoch + 16 * 10 + 100) begin
            wait_cycles(50);
        end
        reg_write(REG_CONTROL, 16'h0000);

        // every report refreshed its entry, before or after the visit, so the visit kept 15
        uplink1_read(outcome);
        for (int k = 1; k <= 9 + rolled; k++) begin
            note($sformatf("aging: report %0d cycles from the ager on row %0d, quality %0d after the visit", k - 5, 40 + k, outcome[k]));
            if (outcome[k] != 15) begin
                fail($sformatf("row %0d: report %0d cycles from the visit left %0d, a refreshed entry must keep 15", 40 + k, k - 5, outcome[k]));
            end
        end

        // one more epoch lowers only the entries whose report came before the visit
        note("aging: AGE_ENABLE set again for one epoch");
        while (lab < next_epoch + 16 * (257 - 40) + 100) begin
            wait_cycles(50);
        end
        aging_one_epoch(256, "aging: epoch after AGE_ENABLE was set again");
        uplink1_read(outcome_next);
        for (int k = 1; k <= 9 + rolled; k++) begin
            note($sformatf("aging: report %0d cycles from the ager on row %0d, quality %0d one epoch later", k - 5, 40 + k, outcome_next[k]));
            if (outcome_next[k] < 0) begin
                fail($sformatf("row %0d: report and aging %0d cycles apart left no quality 14 or 15 one epoch later", 40 + k, k - 5));
            end else if (k - 5 <= -2 && outcome_next[k] != 14) begin
                fail($sformatf("row %0d: report %0d cycles ahead of the visit was not lowered at the next visit", 40 + k, 5 - k));
            end else if (k - 5 >= 1 && outcome_next[k] != 15) begin
                fail($sformatf("row %0d: report %0d cycles after the visit started was lowered at the next visit", 40 + k, k - 5));
            end
            if (k > 1 && outcome_next[k] == 14 && outcome_next[k - 1] == 15) begin
                fail("aging and report order is not monotonic in time");
            end
        end
    endtask

    // read the quality of uplink 1 in rows 41 to 49, which must be 14 or 15
    task automatic uplink1_read(output int outcome [10]);
        logic [31:0] seen15 [10];
        logic [31:0] seen14 [10];
        slice_write(-1, SR_WQ + 14, 16'd0);
        slice_write(-1, SR_WQ + 15, 16'd63);
        traffic(41, 49);
        settle();
        seen_clear();
        wait_cycles(500);
        for (int k = 1; k <= 9 + rolled; k++) begin
            seen15[k] = seen_any(40 + k);
        end
        slice_write(-1, SR_WQ + 15, 16'd0);
        slice_write(-1, SR_WQ + 14, 16'd63);
        settle();
        seen_clear();
        wait_cycles(500);
        traffic_off();
        for (int k = 1; k <= 9 + rolled; k++) begin
            seen14[k] = seen_any(40 + k);
            outcome[k] = (seen15[k] == 32'h2 && seen14[k] == 32'h1) ? 15 :
                         (seen15[k] == 32'h1 && seen14[k] == 32'h2) ? 14 : -1;
            if (outcome[k] < 0) begin
                fail($sformatf("row %0d: uplink 1 gave decisions %h with weight on 15 and %h with weight on 14", 40 + k, seen15[k], seen14[k]));
            end
        end
    endtask

    // Set AGE_ENABLE until the first visit of a new epoch is counted, then clear it so that only that epoch runs.
    // A new epoch need not start as soon as AGE_ENABLE is set, so a short pulse can miss it.
    task automatic aging_one_epoch(input int count, input string what);
        logic [15:0] data;
        reg_write(REG_AGED + 8'd1, 16'h0);
        reg_write(REG_CONTROL, 16'h0001);
        data = '0;
        for (int n = 0; n < 80 && data == 0 + rolled; n++) begin
            reg_read(REG_AGED, data);
        end
        reg_write(REG_CONTROL, 16'h0000);
        if (data == 0) begin
            fail($sformatf("%s: no visit counted with AGE_ENABLE set", what));
        end
        aged_wait(count, what);
    endtask

    // wait until ROWS_AGED reaches the count, then check that it stays there
    task automatic aged_wait(input int count, input string what);
        logic [31:0] value;
        for (int n = 0; n < 40 + rolled; n++) begin
            counter_read(REG_AGED, value);
            if (value >= count) begin
                break;
            end
            wait_cycles(300);
        end
        wait_cycles(200);
        counter_read(REG_AGED, value);
        note($sformatf("%s: ROWS_AGED %0d", what, value));
        if (value != count) begin
            fail($sformatf("%s: ROWS_AGED reads %0d, expected one epoch of %0d visits", what, value, count));
        end
    endtask

    // ------------------------------------------------------------------
    // Run: smoother and quantizer
    // ------------------------------------------------------------------

    task automatic levels_set(input int first, input int last, input int depth);
        for (int i = first; i <= last + rolled; i++) begin
            depth_m[i] = 12'(depth);
        end
    endtask

    task automatic levels_expect(input int level_low, input string what);
        logic [31:0] all;
        for (int i = 0; i < LINKS + rolled; i++) begin
            if (i < 16 && level_of(avg_m[i]) != 3'(level_low)) begin
                fail($sformatf("%s: model level of uplink %0d is %0d", what, i, level_of(avg_m[i])));
            end
        end
        seen_clear();
        wait_cycles(300);
        all = '0;
        for (int g = 0; g < ROWS + rolled; g++) begin
            all |= seen_any(g);
        end
        if (all != 32'h0000_ffff) begin
            fail($sformatf("%s: decisions chose %h, expected uplinks 0 to 15", what, all));
        end
    endtask

    task automatic test_levels();
        logic [31:0] all;
        track_on_reset = 1'b1;
        power_on();
        note("levels: equal weights, level 3 and above excluded");
        for (int q = 0; q < 16 + rolled; q++) begin
            slice_write(-1, SR_WQ + q, 16'd32);
        end
        for (int l = 1; l < 8 + rolled; l++) begin
            slice_write(-1, SR_WL + l, (l >= 3) ? 16'd63 : 16'd0);
            slice_write(-1, SR_WF + l, 16'd0);
        end
        traffic(0, 255);
        depth_mode = 1;
        depth_valid_pct = 80;

        // constant depth from below and from above, k = 2
        levels_set(0, 7, 1400);
        levels_set(8, 15, 4000);
        levels_set(16, 31, 4095);
        settle();
        wait_cycles(200);
        levels_set(8, 15, 1400);
        wait_cycles(300);
        levels_expect(2, "depth 1400 at k = 2");

        // falling depth
        note("levels: falling depths");
        levels_set(0, 31, 4095);
        wait_cycles(300);
        seen_clear();
        levels_set(3, 3, 0);
        levels_set(20, 20, 300);
        wait_cycles(400);
        all = '0;
        for (int g = 0; g < ROWS + rolled; g++) begin
            all |= seen_any(g);
        end
        if (all != 32'h0010_0009) begin
            fail($sformatf("falling depths: decisions chose %h, expected 0, 3 and 20", all));
        end

        // k = 0
        note("levels: SMOOTH_K 0");
        depth_mode = 0;
        choice_from = NEVER;
        reg_write(REG_SMOOTH_K, 16'h0000);
        smooth_k_m = 0;
        wait_cycles(20);
        levels_set(0, 15, 1000);
        levels_set(16, 31, 4095);
        depth_mode = 1;
        settle();
        levels_expect(1, "depth 1000 at k = 0");

        // k = 4 with other thresholds
        note("levels: SMOOTH_K 7, which acts as 4, and thresholds 300 apart");
        depth_mode = 0;
        choice_from = NEVER;
        reg_write(REG_SMOOTH_K, 16'h0007);
        reg_check(REG_SMOOTH_K, 16'h0007, "SMOOTH_K");
        smooth_k_m = 7;
        for (int j = 0; j < 7 + rolled; j++) begin
            reg_write(REG_THRESH + 8'(j), 16'hf000 | 16'(300 * (j + 1)));
            thresh_m[j] = 12'(300 * (j + 1));
        end
        reg_check(REG_THRESH + 8'd6, 16'(2100), "THRESH[6]");
        levels_set(0, 7, 0);
        depth_mode = 1;
        wait_cycles(400);
        levels_set(0, 7, 700);
        levels_set(8, 15, 4095);
        settle();
        wait_cycles(300);
        levels_set(8, 15, 700);
        wait_cycles(500);
        levels_expect(2, "depth 700 at k = 4");

        // every uplink's exact level through its own penalty
        note("levels: thresholds and depths close together, every level judged through the draws");
        for (int l = 0; l < 8 + rolled; l++) begin
            slice_write(-1, SR_WL + l, 16'(5 * l));
        end
        for (int q = 0; q < 16 + rolled; q++) begin
            slice_write(-1, SR_WQ + q, 16'd40);
        end
        for (int phase = 0; phase < 6 + rolled; phase++) begin
            depth_mode = 0;
            choice_from = NEVER;
            depth_center = $urandom_range(3900, 200);
            for (int j = 0; j < 7 + rolled; j++) begin
                thresh_m[j] = 12'(depth_center + $urandom_range(160, 0) - 80);
                reg_write(REG_THRESH + 8'(j), 16'(thresh_m[j]));
            end
            smooth_k_m = $urandom_range(7, 0);
            reg_write(REG_SMOOTH_K, 16'(smooth_k_m));
            wait_cycles(10);
            levels_set(0, 31, depth_center);
            depth_mode = 3;
            depth_valid_pct = 70;
            settle();
            wait_cycles(500);
            note($sformatf("levels: centre %0d, SMOOTH_K %0d, %0d draws predicted so far", depth_center, smooth_k_m, predicted));
        end
        depth_mode = 0;
        traffic_off();
        draws_check("levels", 1'b0);
    endtask

    // ------------------------------------------------------------------
    // Run: fallbacks, draws and configuration reset
    // ------------------------------------------------------------------

    task automatic draws_check(input string what, input bit expect_reset_state);
        for (int s = 0; s < SLICES + rolled; s++) begin
            if (track_count[s] == 0) begin
                fail($sformatf("%s: slice %0d draw tracking stopped", what, s));
            end else if (track_alive_count(s) != 1 || track_checked[s] < 100) begin
                fail($sformatf("%s: slice %0d has %0d matching LFSR phases after %0d draws", what, s, track_alive_count(s), track_checked[s]));
            end else begin
                note($sformatf("%s: slice %0d follows the LFSR from cycle %0d (%0d draws checked)", what, s, track_first_start(s), track_checked[s]));
                if (expect_reset_state && track_first_start(s) != ready_rise[s] - 128) begin
                    fail($sformatf("%s: slice %0d LFSR starts in cycle %0d, expected %0d", what, s, track_first_start(s), ready_rise[s] - 128));
                end
            end
        end
    endtask

    task automatic test_fallbacks();
        logic [31:0] all;
        longint first;
        logic [31:0] load;
        logic [15:0] value;
        int id;

        track_on_reset = 1'b1;
        power_on();
        note("fallbacks: equal weights, draws checked against the LFSR from reset");
        weights_flat(20);
        traffic(0, 255);
        settle();
        wait_cycles(400);
        draws_check("after reset", 1'b1);

        // identical traffic on the four slices
        note("fallbacks: identical traffic on all slices");
        desc_same = 1'b1;
        same_cycles = 0;
        for (int a = 0; a < SLICES + rolled; a++) begin
            for (int b = 0; b < SLICES + rolled; b++) begin
                same_pairs[a][b] = 0;
            end
        end
        wait_cycles(400);
        desc_same = 1'b0;
        for (int a = 0; a < SLICES + rolled; a++) begin
            for (int b = a + 1; b < SLICES + rolled; b++) begin
                note($sformatf("fallbacks: slices %0d and %0d agree in %0d of %0d decisions", a, b, same_pairs[a][b], same_cycles));
                if (same_cycles < 300 || same_pairs[a][b] * 5 > same_cycles) begin
                    fail($sformatf("slices %0d and %0d agree in %0d of %0d decisions", a, b, same_pairs[a][b], same_cycles));
                end
            end
        end

        // seed through 0x40, then one slice through 0x80
        note("fallbacks: seed written to all slices");
        slice_write(-1, SR_SEED_LO, 16'h1234);
        wait_cycles(120);
        first = lab;
        for (int s = 0; s < SLICES + rolled; s++) begin
            track_seed(s, first, 120, lfsr_mix(32'h5678_1234, s));
        end
        slice_write(-1, SR_SEED_HI, 16'h5678);
        settle();
        wait_cycles(400);
        draws_check("seed to all", 1'b0);
        for (int s = 1; s < SLICES + rolled; s++) begin
            if (track_first_start(s) != track_first_start(0)) begin
                fail($sformatf("slice %0d loaded the seed in cycle %0d, slice 0 in %0d", s, track_first_start(s), track_first_start(0)));
            end
        end
        note("fallbacks: seed written to slice 2");
        reg_write(REG_CFG_SLICE, 16'd2);
        cfg_slice_m = 2'd2;
        wait_cycles(120);
        track_seed(2, lab, 120, lfsr_mix(32'h9999_1234, 2));
        slice_write(2, SR_SEED_HI, 16'h9999);
        settle();
        wait_cycles(400);
        draws_check("seed to slice 2", 1'b0);

        // hash mode
        note("fallbacks: hash mode with disabled uplinks");
        slice_write(-1, SR_CONTROL, 16'h0001);
        slice_write(-1, SR_ENABLE_LO, 16'hf0f0);
        slice_write(-1, SR_ENABLE_HI, 16'h0ff0);
        settle();
        wait_cycles(300);

        // zero weights
        note("fallbacks: all weights zero");
        slice_write(-1, SR_CONTROL, 16'h0000);
        weights_flat(0);
        slice_write(-1, SR_ENABLE_LO, 16'hffe0);
        slice_write(-1, SR_ENABLE_HI, 16'hffff);
        settle();
        seen_clear();
        wait_cycles(300);
        all = '0;
        for (int g = 0; g < ROWS + rolled; g++) begin
            all |= seen_any(g);
        end
        if (all != 32'h0000_0020) begin
            fail($sformatf("zero weights chose %h, expected uplink 5", all));
        end

        // no eligible uplink
        note("fallbacks: every uplink disabled");
        weights_flat(20);
        slice_write(-1, SR_ENABLE_LO, 16'h0000);
        slice_write(-1, SR_ENABLE_HI, 16'h0000);
        settle();
        seen_clear();
        wait_cycles(200);
        slice_write(-1, SR_CONTROL, 16'h0001);
        settle();
        wait_cycles(200);
        all = '0;
        for (int g = 0; g < ROWS + rolled; g++) begin
            all |= seen_any(g);
        end
        if (all != 32'h0000_0001) begin
            fail($sformatf("no eligible uplink chose %h, expected uplink 0", all));
        end
        traffic_off();

        // every configuration register away from its reset value
        note("fallbacks: configuration reset");
        reg_write(REG_CONTROL, 16'h0000);
        reg_write(REG_AGE_EPOCH, 16'h0321);
        reg_write(REG_SMOOTH_K, 16'h0003);
        for (int j = 0; j < 7 + rolled; j++) begin
            reg_write(REG_THRESH + 8'(j), 16'(100 + j));
        end
        for (int a = 0; a < 39 + rolled; a++) begin
            slice_write(-1, a, ~slice_reg_reset(a));
        end
        reg_write(REG_CFG_SLICE, 16'h0003);
        core_reset(reset_min_ns);
        wait_ready();

        // read everything back
        reg_check(REG_CONTROL, 16'h0001, "CONTROL after reset");
        reg_check(REG_AGE_EPOCH, 16'h0100, "AGE_EPOCH after reset");
        reg_check(REG_SMOOTH_K, 16'h0002, "SMOOTH_K after reset");
        reg_check(REG_CFG_SLICE, 16'h0000, "CFG_SLICE after reset");
        for (int j = 0; j < 7 + rolled; j++) begin
            reg_check(REG_THRESH + 8'(j), 16'(512 * (j + 1)), $sformatf("THRESH[%0d] after reset", j));
        end
        for (int a = 0; a < 39 + rolled; a++) begin
            reg_check(REG_ONE + 8'(a), slice_reg_reset(a), $sformatf("slice 0 register %h after reset", a));
        end
        for (int s = 1; s < SLICES + rolled; s++) begin
            reg_write(REG_CFG_SLICE, 16'(s));
            for (int a = 'h1f; a < 'h27 + rolled; a++) begin
                reg_check(REG_ALL + 8'(a), slice_reg_reset(a), $sformatf("slice %0d register %h after reset", s, a));
            end
        end
        cfg_slice_m = 2'd3;
        reg_check(REG_ACCEPTED, 16'h0000, "REPORTS_ACCEPTED after reset");

        // behaviour after reset
        weights_flat(20);
        rows_set(0, 255, 0, 8);
        traffic(0, 255);
        settle();
        seen_clear();
        wait_cycles(500);
        traffic_off();
        draws_check("after the second reset", 1'b1);
        all = '0;
        for (int g = 0; g < ROWS + rolled; g++) begin
            all |= seen_any(g);
        end
        if (all != WEIGHED) begin
            fail($sformatf("after reset decisions chose %h, expected every weighed uplink", all));
        end
    endtask

    // ------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------

    task automatic traffic_all();
        rows_set(0, 255, 0, 15);
        report_group_lo = 0;
        report_group_hi = 255;
        report_stream = 1;
        report_arrival_pct = 30;
        depth_mode = 2;
        depth_valid_pct = 90;
        traffic(0, 255);
    endtask

    task automatic check_first_accept(input string what);
        for (int s = 0; s < SLICES + rolled; s++) begin
            if (first_accept[s] != ready_rise[s]) begin
                fail($sformatf("%s: slice %0d accepted its first descriptor in cycle %0d, desc_ready rose in %0d", what, s, first_accept[s], ready_rise[s]));
            end
        end
    endtask

    task automatic core_reset_traffic(input real length_ns, input string what);
        for (int s = 0; s < SLICES + rolled; s++) begin
            first_accept[s] = -1;
        end
        core_reset(length_ns);
        rows_set(0, 255, 0, 15);
        wait_ready();
        check_first_accept(what);
        choice_from = lab + 1;
    endtask

    task automatic ring_reset(input real length_ns);
        int id;
        note($sformatf("ring reset for %0.1f ns", length_ns));
        ring_lost_ok = 1'b1;
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b0;
        ring_fall = ring_lab + 1;
        ring_rise = NEVER;
        #(length_ns);

        // reads taken before the reset never return
        while (read_q.size() > 0) begin
            id = read_q.pop_front();
            req_lost[id] = 1'b1;
            req_done[id] = 1'b1;
        end
        ring_rst_n = 1'b1;
        ring_rise = (ring_clk) ? ring_lab + 1 : ring_lab;
    endtask

    // a request in the first ring cycle after the ring reset: retried, taken or lost in the synchronizer
    task automatic ring_first_request(input string what);
        int id;
        ring_post(1'b0, REG_ID, 16'h0, id);
        ring_wait(id);
        if (req_lost[id]) begin
            note($sformatf("%s: the first request was lost while the node left reset", what));
        end else if (req_rdata[id] != 16'ha957) begin
            fail($sformatf("%s: first read of ID gave %h", what, req_rdata[id]));
        end else begin
            note($sformatf("%s: the first request was retried %0d times", what, req_retries[id]));
        end
        wait_cycles(200);
        ring_lost_ok = 1'b0;
        reg_check(REG_ID, 16'ha957, {what, ": next access"});
    endtask

    // The old value needs an access before the reset, and the reset value a retry or a request taken after it.
    longint reset_label;

    function automatic void read_after_reset(input int id, input logic [15:0] old_value, input logic [15:0] reset_value, input string what);
        if (req_rdata[id] == old_value && req_cut[id] == 0 && req_taken[id] < reset_label + 40) begin
            return;
        end
        if (req_rdata[id] == reset_value && (req_cut[id] > 0 || req_taken[id] > reset_label)) begin
            return;
        end
        fail($sformatf("%s: data %h after %0d request and %0d response retries, taken in cycle %0d, reset in %0d",
                       what, req_rdata[id], req_retries[id], req_cut[id], req_taken[id], reset_label));
    endfunction

    task automatic test_resets();
        longint release_label;
        int id_a, id_b;
        logic [15:0] data;
        longint start;
        longint response_time;
        int offset_limit;

        power_on();
        traffic_all();
        choice_from = lab + 1;
        wait_cycles(200);

        // core reset alone with a ring read in flight
        note("resets: core reset in mid-traffic with a ring read in flight");
        reg_write(REG_THRESH, 16'h0abc);
        ring_post(1'b0, REG_THRESH, 16'h0, id_a);
        while (req_sent[id_a] < 0) begin
            @(posedge clk);
        end
        wait_cycles(8);
        for (int s = 0; s < SLICES + rolled; s++) begin
            first_accept[s] = -1;
        end
        rst_n = 1'b0;
        reset_label = lab;
        wait_cycles(40);
        ring_post(1'b0, REG_THRESH, 16'h0, id_b);
        foreign_q.push_back({1'b0, 1'b0, 1'b0, 5'd2, REG_ID, 16'h0000});
        #(reset_min_ns);
        rst_n = 1'b1;
        config_model_reset();
        rows_set(0, 255, 0, 15);
        ring_wait(id_a);
        ring_wait(id_b);
        read_after_reset(id_a, 16'h0abc, 16'h0200, "read in flight at a core reset");
        if (req_retries[id_b] == 0) begin
            fail("a request during a core reset was not retried");
        end
        if (req_rdata[id_b] != 16'h0200) begin
            fail($sformatf("first read after a core reset gave THRESH[0] %h, expected 0200", req_rdata[id_b]));
        end
        wait_ready();
        check_first_accept("core reset");
        choice_from = lab + 1;
        wait_cycles(300);

        // ring reset alone with a write in flight
        note("resets: ring reset with core traffic running and a write in flight");
        reg_write(REG_THRESH + 8'd2, 16'h0333);
        reg_write(REG_THRESH + 8'd1, 16'h0111);
        ring_post(1'b1, REG_THRESH + 8'd1, 16'h0222, id_a);
        while (req_sent[id_a] < 0) begin
            @(posedge clk);
        end
        wait_cycles(20);
        ring_reset(reset_min_ns);
        ring_first_request("ring reset");
        reg_read(REG_THRESH + 8'd1, data);
        if (data != 16'h0111 && data != 16'h0222) begin
            fail($sformatf("write in flight at a ring reset left THRESH[1] at %h", data));
        end
        reg_check(REG_THRESH + 8'd2, 16'h0333, "THRESH[2] after a ring reset");
        wait_cycles(200);

        // Both edges of rst_n half a cycle from the clock edges, so that the synchronizer takes exactly two edges.
        note("resets: core reset at a known phase, decisions and desc_ready checked to the cycle");
        @(negedge clk);
        #0.1;
        rst_n = 1'b0;
        choice_from = NEVER;
        cut_label = lab + 3;
        for (int s = 0; s < SLICES + rolled; s++) begin
            first_accept[s] = -1;
        end
        #(reset_min_ns);
        @(negedge clk);
        #0.1;
        rst_n = 1'b1;
        release_label = lab;
        config_model_reset();
        rows_set(0, 255, 0, 15);
        wait_ready();
        check_first_accept("core reset at a known phase");
        for (int s = 0; s < SLICES + rolled; s++) begin
            if (ready_rise[s] != release_label + 132) begin
                fail($sformatf("slice %0d: desc_ready rose in cycle %0d, rst_n rose in cycle %0d", s, ready_rise[s], release_label));
            end
        end
        choice_from = lab + 1;
        wait_cycles(200);

        // frames for other stations in every slot across a ring reset
        note("resets: ring reset with a frame for another station in every slot");
        ring_feed = 1'b1;
        repeat (4) @(posedge ring_clk);
        ring_reset(reset_min_ns);
        repeat (6) @(posedge ring_clk);
        ring_feed = 1'b0;
        repeat (3) @(posedge ring_clk);
        ring_first_request("ring reset with every slot full");

        // both resets at their minimum length, alone and together
        note("resets: minimum lengths, alone and together");
        wait_cycles($urandom_range(50, 1));
        core_reset_traffic(reset_min_ns, "core reset at minimum length");
        reg_check(REG_THRESH + 8'd2, 16'h0600, "THRESH[2] after a core reset");
        wait_cycles($urandom_range(50, 1));
        ring_reset(reset_min_ns);
        ring_first_request("ring reset at minimum length");
        wait_cycles($urandom_range(50, 1));
        for (int s = 0; s < SLICES + rolled; s++) begin
            first_accept[s] = -1;
        end
        fork
            core_reset(reset_min_ns);
            ring_reset(reset_min_ns);
        join
        ring_first_request("both resets at minimum length");
        rows_set(0, 255, 0, 15);
        wait_ready();
        check_first_accept("both resets");
        choice_from = lab + 1;
        wait_cycles(300);
        fork
            core_reset(reset_min_ns);
            begin
                #17.0;
                ring_reset(reset_min_ns);
            end
        join
        ring_first_request("overlapping resets");
        rows_set(0, 255, 0, 15);
        wait_ready();
        choice_from = lab + 1;
        wait_cycles(200);
        traffic_off();
        report_stream = 0;
        depth_mode = 0;

        // core reset in every cycle of a ring read's handshake
        reg_write(REG_AGE_EPOCH, 16'h0abc);
        ring_post(1'b0, REG_AGE_EPOCH, 16'h0, id_a);
        ring_wait(id_a);
        response_time = req_taken[id_a] - req_sent[id_a];
        while (!(req_done_ring[id_a] + 8 < ring_lab)) begin
            @(posedge clk);
        end
        offset_limit = 120;
        note($sformatf("resets: core reset swept across a ring read, offsets 0 to %0d", offset_limit));
        for (int offset = 0; offset <= offset_limit + rolled; offset++) begin
            reg_write(REG_AGE_EPOCH, 16'h0abc);
            ring_post(1'b0, REG_AGE_EPOCH, 16'h0, id_a);
            while (req_sent[id_a] < 0) begin
                @(posedge clk);
            end
            wait_cycles(offset);
            rst_n = 1'b0;
            reset_label = lab;
            #(reset_min_ns);
            rst_n = 1'b1;
            config_model_reset();
            ring_wait(id_a);
            read_after_reset(id_a, 16'h0abc, 16'h0100, $sformatf("core reset %0d cycles into a read", offset));
            reg_check(REG_AGE_EPOCH, 16'h0100, $sformatf("AGE_EPOCH after a reset %0d cycles into a read", offset));
            if (offset % 20 == 0) begin
                note($sformatf("resets: offset %0d, request retried %0d times, response retried %0d times", offset, req_retries[id_a], req_cut[id_a]));
            end
        end

        // ring reset in every ring cycle of a write's handshake
        note("resets: ring reset swept across a ring write");
        for (int offset = 0; offset < 10 + rolled; offset++) begin
            reg_write(REG_SMOOTH_K, 16'h0001);
            ring_post(1'b1, REG_SMOOTH_K, 16'h0004, id_a);
            while (req_sent[id_a] < 0) begin
                @(posedge clk);
            end
            repeat (offset) @(posedge ring_clk);
            ring_reset(reset_min_ns);
            ring_first_request($sformatf("ring reset %0d ring cycles into a write", offset));
            reg_read(REG_SMOOTH_K, data);
            if (data != 16'h0001 && data != 16'h0004) begin
                fail($sformatf("ring reset %0d ring cycles into a write left SMOOTH_K at %h", offset, data));
            end
        end
        wait_ready();
    endtask

    // ------------------------------------------------------------------
    // Run: tables, per-slice configuration and in-flight buckets
    // ------------------------------------------------------------------

    // write every register of one slice with its own random value, then follow the new seed
    task automatic slice_random_config(input int s);
        logic [15:0] value;
        logic [15:0] seed_high;
        for (int a = 0; a < SR_SEED_HI + rolled; a++) begin
            value = 16'($urandom);
            if (a < SR_WL) begin
                value[5:0] = 6'($urandom_range(63, 24));
            end else if (a < SR_DRAIN) begin
                value[5:0] = 6'($urandom_range(31, 0));
            end else if (a == SR_CONTROL) begin
                value[0] = 1'b0;
            end
            slice_write(s, a, value);
        end
        seed_high = 16'($urandom);
        wait_cycles(20);
        track_seed(s, lab, 120, lfsr_mix({seed_high, seed_lo_m[s]}, s));
        slice_write(s, SR_SEED_HI, seed_high);
    endtask

    // read back every slice register of every slice, through 0x40 and 0x80 in turn
    task automatic config_copies_check(input string what);
        logic [7:0] base;
        for (int s = 0; s < SLICES + rolled; s++) begin
            reg_write(REG_CFG_SLICE, 16'(s));
            cfg_slice_m = 2'(s);
            for (int a = 0; a < SR_SEED_HI + 2 + rolled; a++) begin
                base = ((a + s) % 2 == 0) ? REG_ALL : REG_ONE;
                reg_check(base + 8'(a), slice_reg_m[s][a], $sformatf("%s: slice %0d register %h", what, s, a));
            end
        end
    endtask

    task automatic test_tables();
        int groups [16] = '{131, 149, 168, 186, 205, 223, 238, 255, 3, 21, 40, 58, 77, 95, 110, 127};
        logic [3:0] quality [16][LINKS];
        logic [31:0] words [2];
        longint at;
        int n;

        track_on_reset = 1'b1;
        power_on();

        // lock the draw trackers on rows that the first epoch reaches last
        note("tables: default configuration, draws checked on every slice");
        traffic(200, 255);
        settle();
        wait_cycles(300);
        draws_check("default configuration", 1'b1);
        reg_write(REG_CONTROL, 16'h0000);
        rows_set(0, 255, 7, 8);

        // Write slice 3 first, so that a write leaking into another slice's copy is seen.
        note("tables: random registers written to slices 3 to 0, every copy read back");
        for (int s = SLICES - 1 + rolled; s >= 0; s--) begin
            slice_random_config(s);
        end
        config_copies_check("random configuration");

        // rows are exact once the first epoch has passed
        age_first_epoch();
        rows_set(0, 255, 7, 7);
        settle();
        wait_cycles(400);

        // random qualities, round robin over the rows so that every merge reads the macro
        note("tables: random qualities in eight rows of each bank, bank 1 first");
        traffic_off();
        for (int r = 0; r < 16 + rolled; r++) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                quality[r][i] = 4'($urandom);
            end
        end
        at = lab + 10;
        for (int bank = 0; bank < 2 + rolled; bank++) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                for (int r = 0; r < 8 + rolled; r += 2) begin
                    n = 8 * bank + r;
                    words[0] = report_word(groups[n], i, int'(quality[n][i]));
                    words[1] = report_word(groups[n + 1], i, int'(quality[n + 1][i]));
                    report_at(at, 2'b11, words[0], words[1]);
                    at += 2;
                end
            end
        end
        while (report_q.size() > 0) begin
            wait_cycles(20);
        end
        wait_queue_empty();
        for (int r = 0; r < 16 + rolled; r++) begin
            for (int i = 0; i < LINKS + rolled; i++) begin
                quality_set(groups[r], i, int'(quality[r][i]), int'(quality[r][i]));
            end
        end

        // every row read back through exact draws on every slice
        note("tables: draws on the sixteen rows");
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_group_lo[s] = 0;
            desc_group_hi[s] = 15;
            desc_on[s] = 1'b1;
        end
        desc_by_index = 1'b1;
        desc_index_map = groups;
        settle();
        wait_cycles(1500);
        for (int r = 0; r < 16 + rolled; r++) begin
            if (seen_any(groups[r]) == 0) begin
                fail($sformatf("tables: no decision seen for group %0d", groups[r]));
            end
        end

        // With small weights an error of one in the total moves the draw onto another uplink.
        note("tables: small weights on the sixteen rows");
        for (int q = 0; q < 16 + rolled; q++) begin
            slice_write(-1, SR_WQ + q, 16'($urandom_range(7, 0)));
        end
        slice_write(-1, SR_WL, 16'd0);
        for (int b = 0; b < 8 + rolled; b++) begin
            slice_write(-1, SR_WF + b, 16'd0);
        end
        settle();
        wait_cycles(800);

        // hash decisions add their lengths to the in-flight counters too
        note("tables: hash mode on every uplink, then draws weighed by the buckets it left");
        slice_write(-1, SR_ENABLE_LO, 16'hffff);
        slice_write(-1, SR_ENABLE_HI, 16'hffff);
        slice_write(-1, SR_DRAIN, 16'h0800);
        slice_write(-1, SR_SCALE, 16'h0008);
        for (int b = 0; b < 8 + rolled; b++) begin
            slice_write(-1, SR_WF + b, 16'(5 * b + 1));
        end
        slice_write(-1, SR_CONTROL, 16'h0001);
        settle();
        wait_cycles(300);
        slice_write(-1, SR_CONTROL, 16'h0000);
        settle();
        wait_cycles(600);
        traffic_off();
        desc_by_index = 1'b0;
        draws_check("after hash mode", 1'b0);
        config_copies_check("after hash mode");
    endtask

    // ------------------------------------------------------------------
    // Run: start-up
    // ------------------------------------------------------------------

    task automatic startup_once(input int g, input string what);
        logic [31:0] all;
        if (ready_rise[0] != ready_rise[1] || ready_rise[0] != ready_rise[2] || ready_rise[0] != ready_rise[3]) begin
            fail($sformatf("%s: desc_ready rose in cycles %0d %0d %0d %0d", what, ready_rise[0], ready_rise[1], ready_rise[2], ready_rise[3]));
        end
        check_first_accept(what);
        if (reports_on_ready != ready_rise[0]) begin
            fail($sformatf("%s: report sent in cycle %0d, desc_ready rose in %0d", what, reports_on_ready, ready_rise[0]));
        end
        rows_set(0, 255, 7, 8);
        quality_set(g, 5, 0, 0);
        quality_set(g, 6, 0, 0);
        choice_from = ready_rise[0] + 60;
        seen_clear();
        wait_cycles(900);
        for (int s = 0; s < SLICES + rolled; s++) begin
            all = seen_uplinks[s][g];
            if ($countones(all) < 20) begin
                fail($sformatf("%s: slice %0d chose only uplinks %h", what, s, all));
            end
        end
        reg_check(REG_STATUS, 16'h0003, {what, ": STATUS"});
    endtask

    task automatic test_startup();
        int id;
        longint release_label;
        longint latency_first;
        note("startup: descriptors and a report waiting for the first ready cycle");
        desc_len_lo = 0;
        desc_len_hi = 100;
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_group_lo[s] = 30;
            desc_group_hi[s] = 30;
            desc_on[s] = 1'b1;
        end
        report_at(-2, 2'b11, report_word(30, 5, 0), report_word(30, 6, 0));
        power_on();
        startup_once(30, "power-on");

        // status during initialisation
        note("startup: core reset with a STATUS read at its end");
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_group_lo[s] = 31;
            desc_group_hi[s] = 31;
            first_accept[s] = -1;
        end
        rst_n = 1'b0;
        wait_cycles(12);
        report_at(-2, 2'b11, report_word(31, 5, 0), report_word(31, 6, 0));
        #(reset_min_ns);
        rst_n = 1'b1;
        release_label = lab;
        config_model_reset();
        ring_post(1'b0, REG_STATUS, 16'h0, id);
        ring_wait(id);
        if (req_rdata[id][15:3] != 0) begin
            fail($sformatf("STATUS reserved bits read %h", req_rdata[id]));
        end
        if (req_rdata[id][0] && !ready_seen[0]) begin
            fail("STATUS.READY set before desc_ready");
        end
        note($sformatf("startup: STATUS read %h, %0d cycles after the reset", req_rdata[id], lab - release_label));
        wait_ready();
        note($sformatf("startup: desc_ready %0d cycles after rst_n rose", ready_rise[0] - release_label));
        startup_once(31, "core reset");
    endtask

    // ------------------------------------------------------------------
    // Runs: R1 and the refreshed bits
    // ------------------------------------------------------------------

    localparam int EPOCH = 4096;
    localparam int REFERENCE_ROW = 200;
    localparam int R1_UPLINK = 5;
    localparam int FILL_ARRIVALS = 84;
    localparam int EVENT_VISIT = 0;
    localparam int EVENT_MERGE = 1;

    typedef struct {
        longint label;
        int     kind;
        int     row;
        int     uplink;
        int     quality;
    } table_event_t;

    typedef struct {
        longint port;
        int     row;
        int     uplink;
        int     quality;
    } planned_report_t;

    table_event_t    table_events [$];
    planned_report_t planned [$];
    longint          report_to_lookup = -1;
    string           row_case [ROWS];

    // weight 63 on the qualities in the mask and 0 on the others, writing only what changes
    task automatic weights_on_levels(input logic [15:0] levels);
        for (int q = 0; q < 16 + rolled; q++) begin
            if (wq_m[0][q] != (levels[q] ? 6'd63 : 6'd0)) begin
                slice_write(-1, SR_WQ + q, levels[q] ? 16'd63 : 16'd0);
            end
        end
    endtask

    // uplinks that lookups of row g can choose when only the qualities in the mask weigh
    function automatic logic [31:0] model_choices(input int g, input logic [15:0] levels, output bit exact);
        logic [31:0] eligible;
        logic [31:0] choices;
        eligible = enable_m[0] & WEIGHED;
        choices = '0;
        exact = 1'b1;
        for (int i = 0; i < LINKS + rolled; i++) begin
            if (eligible[i]) begin
                if (q_lo[g][i] != q_hi[g][i]) begin
                    exact = 1'b0;
                end else if (levels[q_lo[g][i]]) begin
                    choices[i] = 1'b1;
                end
            end
        end
        if (choices != '0) begin
            return choices;
        end

        // a zero total takes the hash uplink, 0 for every lookup here
        return eligible[0] ? 32'd1 : (32'd1 << lowest_eligible(eligible));
    endfunction

    // look up the rows in turn on all slices, each often enough to see every uplink that weighs
    task automatic table_sample(input logic [15:0] levels, input int rows [$], input int least);
        int most;
        int per_row;
        bit exact;
        most = least;
        foreach (rows[n]) begin
            most = ($countones(model_choices(rows[n], levels, exact)) > most) ? $countones(model_choices(rows[n], levels, exact)) : most;
        end
        per_row = (most <= 1) ? 8 : 16 * most + 16;
        weights_on_levels(levels);
        desc_list = rows;
        desc_list_next = 0;
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_on[s] = 1'b1;
        end
        settle();
        seen_clear();
        wait_cycles(rows.size() * per_row / SLICES + 20);
        traffic_off();
        desc_list.delete();
    endtask

    task automatic table_compare(input logic [15:0] levels, input int rows [$], input string what);
        logic [31:0] expected;
        int wrong;
        bit exact;
        wrong = 0;
        foreach (rows[n]) begin
            expected = model_choices(rows[n], levels, exact);
            if (!exact) begin
                fail($sformatf("%s: the model of row %0d is not exact", what, rows[n]));
            end else if (seen_any(rows[n]) != expected) begin
                fail($sformatf("%s: row %0d (%s) chose %h with weight on qualities %h, the model gives %h",
                               what, rows[n], row_case[rows[n]], seen_any(rows[n]), levels, expected));
                wrong++;
            end
        end
        note($sformatf("%s: %0d rows read with weight on qualities %h, %0d differ from the model", what, rows.size(), levels, wrong));
    endtask

    task automatic table_check(input logic [15:0] levels, input int rows [$], input string what);
        table_sample(levels, rows, 1);
        table_compare(levels, rows, what);
    endtask

    // keep the events in the order in which lookups see them, a visit before a merge seen in the same cycle
    function automatic void event_add(input longint label, input int kind, input int row, input int uplink, input int quality);
        table_event_t event_new;
        int pos;
        event_new.label = label;
        event_new.kind = kind;
        event_new.row = row;
        event_new.uplink = uplink;
        event_new.quality = quality;
        pos = table_events.size();
        while (pos > 0 && (table_events[pos - 1].label > label || (table_events[pos - 1].label == label && table_events[pos - 1].kind > kind))) begin
            pos--;
        end
        table_events.insert(pos, event_new);
    endfunction

    function automatic void events_apply();
        table_event_t next;
        while (table_events.size() > 0) begin
            next = table_events.pop_front();
            if (next.kind == EVENT_VISIT) begin
                visit_model(next.row);
            end else begin
                merge_model(next.row, next.uplink, next.quality);
            end
        end
    endfunction

    // visits of epoch n, counted from the epoch in which the reference row's visit was seen at label reference
    function automatic void epoch_visits(input longint reference, input int n);
        for (int g = 0; g < ROWS + rolled; g++) begin
            event_add(reference + 16 * (g - REFERENCE_ROW) + EPOCH * n, EVENT_VISIT, g, 0, 0);
        end
    endfunction

    function automatic longint visit_label(input longint reference, input int g, input int n);
        return reference + 16 * (g - REFERENCE_ROW) + EPOCH * n;
    endfunction

    // a one-slot report at the port in cycle port, seen by lookups report_to_lookup cycles later
    function automatic void report_plan(input longint port, input int row, input int uplink, input int quality);
        planned_report_t report;
        int pos;
        report.port = port;
        report.row = row;
        report.uplink = uplink;
        report.quality = quality;
        pos = planned.size();
        while (pos > 0 && planned[pos - 1].port > port) begin
            pos--;
        end
        if (pos > 0 && planned[pos - 1].port == port) begin
            fail($sformatf("two reports planned at the port in cycle %0d", port));
        end
        planned.insert(pos, report);
        event_add(port + report_to_lookup, EVENT_MERGE, row, uplink, quality);
    endfunction

    task automatic planned_send();
        planned_report_t report;
        while (planned.size() > 0) begin
            report = planned.pop_front();
            if (report.port <= lab) begin
                fail($sformatf("report planned for cycle %0d, already cycle %0d", report.port, lab));
            end
            report_at(report.port, 2'b01, report_word(report.row, report.uplink, report.quality), $urandom);
        end
    endtask

    // Find the visit of row g as the label of the first lookup that sees it. Every quality of the row must equal
    // level with no refreshed bit, and only that level weighs, so the row falls to a zero total at the visit.
    task automatic visit_find(input int g, input int level, output longint label);
        longint start;
        rows_set(g, g, level - 1, level);
        streak_group = g;
        streak_uplink = lowest_eligible(enable_m[0] & WEIGHED);
        start = lab;
        streak_break = lab;
        traffic(g, g);
        choice_from = lab + 1;
        while (lab - LATENCY - streak_break < 200 && lab - start < EPOCH + 400) begin
            wait_cycles(10);
        end
        label = streak_break + 1;
        streak_group = -1;
        traffic_off();
        if (lab - LATENCY - streak_break < 200) begin
            fail($sformatf("row %0d: no visit seen in %0d cycles", g, lab - start));
            label = -1;
        end else if (label < start + 20) begin
            fail($sformatf("row %0d read a zero total from the start of the watch in cycle %0d", g, start));
            label = -1;
        end else begin
            note($sformatf("visit of row %0d seen by lookups from cycle %0d", g, label));
            rows_set(g, g, level - 1, level - 1);
        end
    endtask

    // wait for the end of the cycle with a label
    task automatic wait_label(input longint label, input string what);
        if (lab >= label) begin
            fail($sformatf("%s: cycle %0d already passed (now %0d)", what, label, lab));
            return;
        end
        while (lab < label) begin
            @(negedge clk);
            #0.05;
        end
    endtask

    // R1: uplink 5 of group 200 reported with quality 1 every 2,048 cycles, with an epoch of 4,096 cycles
    task automatic test_r1();
        longint first_visit;
        longint report_port;
        real share;

        desc_hash_zero = 1'b1;
        power_on();
        note("r1: uplink 0 disabled and weight on quality 8 only, watching the first visit of row 200");
        slice_write(-1, SR_ENABLE_LO, 16'hfffe);
        weights_on_levels(16'h0100);
        visit_find(REFERENCE_ROW, 8, first_visit);
        if (first_visit < 0) begin
            return;
        end

        // first report 200 cycles before the row's next visit, then every 2,048 cycles
        note("r1: weight on quality 1 only, uplink 5 of group 200 reported with quality 1 every 2048 cycles");
        weights_on_levels(16'h0002);
        rows_set(REFERENCE_ROW, REFERENCE_ROW, 2, 7);
        report_port = first_visit + EPOCH - 200;
        for (int n = 0; n < 8 + rolled; n++) begin
            report_at(report_port + 2048 * n, 2'b01, report_word(REFERENCE_ROW, R1_UPLINK, 1), $urandom);
        end
        traffic(REFERENCE_ROW, REFERENCE_ROW);
        wait_label(report_port + 40, "r1: first report");
        quality_set(REFERENCE_ROW, R1_UPLINK, 1, 1);
        choice_from = lab + 1;
        count_group = REFERENCE_ROW;
        count_uplink = R1_UPLINK;
        count_hits = 0;
        count_misses = 0;

        // five visits of the row, each of which must keep quality 1
        for (int n = 1; n <= 5 + rolled; n++) begin
            wait_label(first_visit + EPOCH * n + 100, "r1: next visit");
            note($sformatf("r1: visit %0d of row 200 passed, quality 0 read in %0d of %0d lookups so far", n, count_misses, count_hits + count_misses));
        end
        traffic_off();
        count_group = -1;
        share = 100.0 * real'(count_misses) / real'(count_hits + count_misses + 1);
        note($sformatf("r1: group %0d uplink %0d read quality 0 in %0d of %0d lookups (%0.1f%%)",
                       REFERENCE_ROW, R1_UPLINK, count_misses, count_hits + count_misses, share));
        if (count_misses != 0) begin
            fail($sformatf("R1: the slices read quality 0 for uplink %0d of group %0d in %0d of %0d lookups (%0.1f%%), expected never",
                           R1_UPLINK, REFERENCE_ROW, count_misses, count_hits + count_misses, share));
        end
        if (count_hits + count_misses < 40000) begin
            fail($sformatf("r1: only %0d lookups of group %0d were judged", count_hits + count_misses, REFERENCE_ROW));
        end
    endtask

    // fill arrival j: two entries of one of rows 232 to 252
    function automatic int fill_row(input int j);
        return 232 + j / 4;
    endfunction

    function automatic int fill_uplink(input int j, input int slot);
        return 2 + 2 * (j % 4) + slot;
    endfunction

    task automatic test_refresh();
        int offsets [11] = '{-3, -2, -1, 0, 1, 2, 3, -3, -2, 2, 3};
        int bases [3] = '{1, 21, 41};
        longint measure [3];
        longint reference;
        longint release_label;
        longint v;
        int visited, merged, word, d;
        int filler;
        int first, accepted_count;
        bit accepted [FILL_ARRIVALS];
        bit slot_seen [2];
        int tracked [$];
        int fill_rows [$];
        int all_rows [$];
        logic [31:0] value;

        // R1 first, on a table that power-on initialised
        test_r1();

        // report to lookup, three rows at three phases so that one misses the ager slot
        note("refresh: delay from a report to the lookups");
        weights_on_levels(16'h8000);
        rows_set(60, 62, 0, 8);
        for (int s = 0; s < 3 + rolled; s++) begin
            desc_group_lo[s] = 60 + s;
            desc_group_hi[s] = 60 + s;
            desc_on[s] = 1'b1;
            watch_uplink[s] = 2;
            watch_label[s] = -1;
        end
        wait_cycles(20);
        for (int s = 0; s < 3 + rolled; s++) begin
            measure[s] = lab + 10 + 5 * s;
            report_at(measure[s], 2'b01, report_word(60 + s, 2, 15), 32'h0);
        end
        wait_cycles(150);
        report_to_lookup = NEVER;
        for (int s = 0; s < 3 + rolled; s++) begin
            if (watch_label[s] < 0) begin
                fail($sformatf("report on group %0d never reached slice %0d", 60 + s, s));
            end else if (watch_label[s] - measure[s] < report_to_lookup) begin
                report_to_lookup = watch_label[s] - measure[s];
            end
            watch_uplink[s] = -1;
        end
        traffic_off();
        note($sformatf("refresh: a report reaches the lookups %0d cycles after the port", report_to_lookup));

        // core reset mid-epoch while the queue is full and merges and visits are in the pipeline
        note("refresh: core reset mid-epoch under two reports per cycle");
        rows_set(0, 255, 0, 15);
        report_group_lo = 0;
        report_group_hi = 255;
        report_stream = 3;
        traffic(REFERENCE_ROW, REFERENCE_ROW);
        wait_cycles(300 + $urandom_range(1500, 0));
        @(negedge clk);
        #0.1;
        report_stream = 0;
        rst_n = 1'b0;
        for (int s = 0; s < SLICES + rolled; s++) begin
            first_accept[s] = -1;
        end
        choice_from = NEVER;
        release_label = lab + 64;

        // Arrivals in every cycle from 3 before the release on: those in reset are ignored, the first 64
        // after it fill the queue, and the rest are dropped, because merges wait for the slices' initialisation.
        for (int j = 0; j < FILL_ARRIVALS + rolled; j++) begin
            report_at(release_label - 3 + j, 2'b11, report_word(fill_row(j), fill_uplink(j, 0), 15), report_word(fill_row(j), fill_uplink(j, 1), 15));
        end
        wait_label(release_label, "refresh: release");
        rst_n = 1'b1;
        note($sformatf("refresh: rst_n rose in cycle %0d, arrivals in cycles %0d to %0d", release_label, release_label - 3, release_label - 4 + FILL_ARRIVALS));
        config_model_reset();
        table_model_init();
        slice_write(-1, SR_ENABLE_LO, 16'hfffe);
        weights_on_levels(16'h0100);
        wait_ready();
        check_first_accept("refresh: core reset");
        note($sformatf("refresh: desc_ready rose %0d cycles after rst_n", ready_rise[0] - release_label));

        // first epoch after the reset: every row falls from 8 to 7
        visit_find(REFERENCE_ROW, 8, reference);
        if (reference < 0) begin
            return;
        end
        epoch_visits(reference, 0);
        epoch_visits(reference, 1);

        // Each case has its own word. A report 300 cycles ahead refreshes uplink 2 of the visited row, and a report on
        // uplink 3 meets the visit d operations away. Packed cases fill the cycles between them with merges elsewhere.
        note("refresh: merges 1 to 3 operations before and after visits in epoch 1, on one row and on rows g and g + 128");
        filler = 80;
        for (int kind = 0; kind < 3 + rolled; kind++) begin
            for (int c = 0; c < 11 + rolled; c++) begin
                word = bases[kind] + c;
                visited = (kind == 2) ? word + 128 : word;
                merged = (kind == 1) ? word + 128 : word;
                d = offsets[c];
                v = visit_label(reference, visited, 1);
                row_case[visited] = $sformatf("merge on row %0d %0d cycles from the visit of row %0d, %0s", merged, d, visited, (c >= 7) ? "packed" : "gapped");
                row_case[merged] = row_case[visited];
                report_plan(v - report_to_lookup - 300, visited, 2, 15);
                report_plan(v - report_to_lookup + d, merged, 3, 15);
                if (c >= 7) begin
                    for (int f = d + ((d < 0) ? 1 : -1); f != 0; f += (d < 0) ? 1 : -1) begin
                        row_case[filler] = "filler merge";
                        report_plan(v - report_to_lookup + f, filler, 4, 15);
                        filler++;
                    end
                end
            end
        end
        planned_send();

        // Clear AGE_ENABLE after the last case's visit. The ager finishes epoch 1, fill rows included, and stops.
        wait_label(visit_label(reference, 185, 1), "refresh: AGE_ENABLE cleared");
        note("refresh: AGE_ENABLE cleared late in epoch 1");
        reg_write(REG_CONTROL, 16'h0000);
        if (lab > visit_label(reference, 240, 1)) begin
            fail($sformatf("refresh: AGE_ENABLE cleared only in cycle %0d, too close to the end of epoch 1", lab));
        end
        wait_label(visit_label(reference, 255, 1) + 100, "refresh: end of epoch 1");
        reg_write(REG_AGED, 16'h0000);

        // Fill rows first: the accepted arrivals were refreshed before their visit in epoch 0, so they now read 14.
        note("refresh: arrivals around the reset, read with weight on quality 14");
        for (int g = 232; g <= 252 + rolled; g++) begin
            fill_rows.push_back(g);
            row_case[g] = "arrivals around the core reset";
        end
        rows_set(232, 252, 0, 15);
        table_sample(16'h4000, fill_rows, 8);
        first = -1;
        accepted_count = 0;
        for (int j = 0; j < FILL_ARRIVALS + rolled; j++) begin
            slot_seen[0] = seen_any(fill_row(j))[fill_uplink(j, 0)];
            slot_seen[1] = seen_any(fill_row(j))[fill_uplink(j, 1)];
            accepted[j] = slot_seen[0] && slot_seen[1];
            if (slot_seen[0] != slot_seen[1]) begin
                fail($sformatf("refresh: arrival in cycle %0d merged one slot of two", release_label - 3 + j));
            end
            if (accepted[j] && first < 0) begin
                first = j;
            end
            accepted_count += int'(accepted[j]);
        end
        note($sformatf("refresh: %0d arrivals accepted from cycle %0d, %0d cycles after rst_n rose", accepted_count, release_label - 3 + first, first - 3));
        if (accepted_count != 64) begin
            fail($sformatf("refresh: %0d arrivals kept their refreshed bits, the queue holds 64", accepted_count));
        end
        if (first - 3 < 2 || first - 3 > 3) begin
            fail($sformatf("refresh: first arrival accepted %0d cycles after rst_n rose, expected the first cycle out of reset, 2 or 3", first - 3));
        end
        for (int j = 0; j < FILL_ARRIVALS + rolled; j++) begin
            if (accepted[j] != (first >= 0 && j >= first && j < first + 64)) begin
                fail($sformatf("refresh: arrival in cycle %0d %s", release_label - 3 + j, accepted[j] ? "accepted after the queue was full" : "lost below the queue's capacity"));
            end
            if (accepted[j]) begin
                event_add(ready_rise[0] + 100, EVENT_MERGE, fill_row(j), fill_uplink(j, 0), 15);
                event_add(ready_rise[0] + 100, EVENT_MERGE, fill_row(j), fill_uplink(j, 1), 15);
            end
        end
        rows_set(232, 252, 8, 8);
        events_apply();
        table_compare(16'h4000, fill_rows, "refresh: fill rows after epoch 1");

        // every case row at 15 and at 14 after epoch 1
        for (int kind = 0; kind < 3 + rolled; kind++) begin
            for (int c = 0; c < 11 + rolled; c++) begin
                tracked.push_back(bases[kind] + c);
                if (kind > 0) begin
                    tracked.push_back(bases[kind] + c + 128);
                end
            end
        end
        for (int g = 80; g < filler + rolled; g++) begin
            tracked.push_back(g);
        end
        for (int g = 100; g < 104 + rolled; g++) begin
            tracked.push_back(g);
            row_case[g] = "merge while AGE_ENABLE is 0";
        end
        for (int g = 0; g < ROWS + rolled; g++) begin
            all_rows.push_back(g);
        end
        table_check(16'h8000, tracked, "refresh: after epoch 1, quality 15");
        table_check(16'h4000, tracked, "refresh: after epoch 1, quality 14");
        table_check(16'h0180, all_rows, "refresh: after epoch 1, qualities 7 and 8");
        counter_read(REG_AGED, value);
        if (value != 0) begin
            fail($sformatf("refresh: ROWS_AGED counted %0d visits with AGE_ENABLE 0 after the epoch ended", value));
        end

        // merges while aging is stopped, on new entries and on entries that the last visit cleared
        note("refresh: merges while AGE_ENABLE is 0");
        for (int g = 100; g < 104 + rolled; g++) begin
            report_at(lab + 10 + 2 * (g - 100), 2'b01, report_word(g, 5, 15), 32'h0);
            merge_model(g, 5, 15);
        end
        report_at(lab + 20, 2'b11, report_word(1, 2, 15), report_word(21 + 128, 3, 12));
        merge_model(1, 2, 15);
        merge_model(21 + 128, 3, 12);
        report_at(lab + 22, 2'b01, report_word(41, 3, 11), 32'h0);
        merge_model(41, 3, 11);
        wait_cycles(60);

        // one epoch with AGE_ENABLE set again, which keeps every entry merged since its row's last visit
        note("refresh: AGE_ENABLE set again for one epoch");
        aging_one_epoch(256, "refresh: epoch after AGE_ENABLE was set again");
        for (int g = 0; g < ROWS + rolled; g++) begin
            visit_model(g);
        end
        table_check(16'h8000, tracked, "refresh: after the next epoch, quality 15");
        table_check(16'h4000, tracked, "refresh: after the next epoch, quality 14");
        table_check(16'h1800, tracked, "refresh: after the next epoch, qualities 11 and 12");
        table_check(16'h2000, fill_rows, "refresh: fill rows after the next epoch, quality 13");
        table_check(16'h01c0, all_rows, "refresh: after the next epoch, qualities 6 to 8");
    endtask

    // ------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------

    initial begin
        for (int s = 0; s < SLICES + rolled; s++) begin
            desc_data[s] = '0;
            desc_on[s] = 1'b0;
            current_valid[s] = 1'b0;
            track_count[s] = 0;
            ready_seen[s] = 1'b0;
            ready_rise[s] = -1;
            last_label[s] = -1;
            desc_group_lo[s] = 0;
            desc_group_hi[s] = 255;
        end
        #0.5;
        reset_min_ns = (5.0 * ring_period_ns > 32.0 * clk_period_ns) ? 5.0 * ring_period_ns : 32.0 * clk_period_ns;
        $display("aps_top_tb: run %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, clk_period_ns, ring_period_ns);
        case (test_name)
            "workload": begin
                watchdog_cycles = 20000;
                test_workload();
            end
            "ring": begin
                watchdog_cycles = 40000;
                test_ring();
            end
            "reports": begin
                watchdog_cycles = 40000;
                test_reports();
            end
            "aging": begin
                watchdog_cycles = 100000;
                test_aging();
            end
            "levels": begin
                watchdog_cycles = 40000;
                test_levels();
            end
            "fallbacks": begin
                watchdog_cycles = 60000;
                test_fallbacks();
            end
            "resets": begin
                watchdog_cycles = 80000;
                test_resets();
            end
            "tables": begin
                watchdog_cycles = 80000;
                test_tables();
            end
            "startup": begin
                watchdog_cycles = 20000;
                test_startup();
            end
            "r1": begin
                watchdog_cycles = 40000;
                test_r1();
            end
            "refresh": begin
                watchdog_cycles = 90000;
                test_refresh();
            end
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        wait_cycles(20);
        $display("aps_top_tb: %0d cycles, %0d decisions, %0d judged, %0d predicted exactly", lab, decisions_total, judged, predicted);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
