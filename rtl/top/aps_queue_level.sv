// Queue level smoother and quantizer
module aps_queue_level (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tm_depth_valid,
    input  logic [383:0] tm_depth,

    input  logic [2:0]   smooth_k,
    input  logic [83:0]  thresholds,

    output logic [95:0]  lvl_level
);

    logic         depth_valid;
    logic [383:0] depth;
    logic         depth_clock;
    logic         average_clock;
    logic [2:0]   shift;

    // register the depths
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            depth_valid <= 1'b0;
        end else begin
            depth_valid <= tm_depth_valid;
        end
    end

    aps_clock_gate u_depth_gate (
        .clk         (clk),
        .enable      (!rst_n || tm_depth_valid),
        .test_enable (scan_en),
        .gated_clk   (depth_clock)
    );

    always_ff @(posedge depth_clock) begin
        depth <= tm_depth;
    end

    aps_clock_gate u_average_gate (
        .clk         (clk),
        .enable      (!rst_n || depth_valid),
        .test_enable (scan_en),
        .gated_clk   (average_clock)
    );

    // clamp the shift
    assign shift = (smooth_k > 3'd4) ? 3'd4 : smooth_k;

    // Every group of eight uplinks compares with its own copy of the thresholds, one cycle
    // behind the registers, so that no threshold bit crosses the column. The keep attribute
    // stops synthesis from merging the equal copies back into one.
    for (genvar group = 0; group < 4; group++) begin : g_group
        logic [83:0] threshold_copy;

        (* keep *)
        always_ff @(posedge clk) begin
            threshold_copy <= thresholds;
        end
    end

    for (genvar uplink = 0; uplink < 32; uplink++) begin : g_uplink
        logic [4:0]  select;
        logic [4:0]  depth_select;
        logic        running;
        logic [15:0] average;
        logic [15:0] masked_average;
        logic [11:0] level_average;
        logic [11:0] uplink_depth;
        logic [15:0] scaled_depth;
        logic        remainder;
        logic [15:0] next_average;
        logic [83:0] threshold_copy;
        logic [6:0]  above_flags;
        logic [2:0]  level;
        logic        first_sum;
        logic        first_carry;
        logic        second_sum;
        logic        second_carry;
        logic        third_carry;

        // Synthesis keeps the shifted average, the carry-save terms and the compare results
        // as nets. Without them ABC folds the adder and the level count into long chains
        // when it recovers area, and the placed paths miss by about 100 ps.
        (* keep *) logic [15:0] shifted_average;
        (* keep *) logic [15:0] partial_sum;
        (* keep *) logic [14:0] partial_carry;
        (* keep *) logic [6:0]  above;

        // Each uplink has its own one-hot copies of the shift, one for the average and one
        // for the depth, to cut the fan-out. A change of SMOOTH_K is seen one cycle later,
        // by the depth and the average alike.
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                select <= 5'b00000;
                depth_select <= 5'b00000;
                running <= 1'b0;
            end else begin
                select <= 5'b00001 << shift;
                depth_select <= 5'b00001 << shift;
                running <= 1'b1;
            end
        end

        // A + ((16d - A) >>> k) equals A - (A >> k) - r + (d << (4 - k)), where r is 1 when
        // the k bits shifted out of A are not all 0. The low four bits of 16d are 0, so the
        // floor of the arithmetic shift falls on A alone and the sum is exact in 16 bits.
        assign uplink_depth = depth[12 * uplink +: 12];

        always_comb begin
            shifted_average = 16'd0;
            scaled_depth = 16'd0;
            remainder = 1'b0;
            for (int amount = 0; amount < 5; amount++) begin
                shifted_average = shifted_average | ((average >> amount) & {16{select[amount]}});
                scaled_depth = scaled_depth | ((16'(uplink_depth) << (4 - amount)) & {16{depth_select[amount]}});
                remainder = remainder | (select[amount] && ((average & 16'((1 << amount) - 1)) != 16'd0));
            end
        end

        // In reset the selects are 0 and the average is masked, so the sum below is 0 and
        // the average needs no reset gate at the end of its loop.
        assign masked_average = average & {16{running}};

        // add A, the inverted shift and the scaled depth, with 1 - r in the free carry bit
        assign partial_sum = masked_average ^ ~shifted_average ^ scaled_depth;
        assign partial_carry = (masked_average[14:0] & ~shifted_average[14:0]) | (masked_average[14:0] & scaled_depth[14:0]) | (~shifted_average[14:0] & scaled_depth[14:0]);

        aps_top_adder #(
            .WIDTH (16)
        ) u_adder (
            .a   (partial_sum),
            .b   ({partial_carry, !remainder}),
            .sum (next_average)
        );

        // The compares take their own copy of the integer part, so that the update
        // loop and the level logic can be placed apart. Both copies are kept, because
        // synthesis would otherwise merge them into one.
        (* keep *)
        always_ff @(posedge average_clock) begin
            average <= next_average;
            level_average <= next_average[15:4];
        end

        // count the thresholds at or below the integer part
        assign threshold_copy = g_group[uplink / 8].threshold_copy;

        for (genvar index = 0; index < 7; index++) begin : g_threshold
            aps_top_compare #(
                .WIDTH (12)
            ) u_compare (
                .a        (level_average),
                .b        (threshold_copy[12 * index +: 12]),
                .at_least (above[index])
            );
        end

        // Register the compare flags, so that the compares and the count with its wire to the
        // broadcast register take a cycle each. In one cycle they placed 53 ps short at SS.
        always_ff @(posedge clk) begin
            above_flags <= above;
        end

        // count the seven flags with a full-adder tree
        assign first_sum = above_flags[0] ^ above_flags[1] ^ above_flags[2];
        assign first_carry = (above_flags[0] & above_flags[1]) | (above_flags[0] & above_flags[2]) | (above_flags[1] & above_flags[2]);
        assign second_sum = above_flags[3] ^ above_flags[4] ^ above_flags[5];
        assign second_carry = (above_flags[3] & above_flags[4]) | (above_flags[3] & above_flags[5]) | (above_flags[4] & above_flags[5]);
        assign level[0] = first_sum ^ second_sum ^ above_flags[6];
        assign third_carry = (first_sum & second_sum) | (first_sum & above_flags[6]) | (second_sum & above_flags[6]);
        assign level[1] = first_carry ^ second_carry ^ third_carry;
        assign level[2] = (first_carry & second_carry) | (first_carry & third_carry) | (second_carry & third_carry);

        // The flags and the level have no reset of their own. The level is 0 from the fourth
        // cycle of a reset on, when the average is 0 and the threshold copies hold their reset values.
        always_ff @(posedge clk) begin
            lvl_level[3 * uplink +: 3] <= level;
        end
    end

endmodule
