// Master path-quality table
module aps_master_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         slices_ready_next,

    input  logic         merge_valid,
    input  logic [7:0]   merge_group,
    input  logic [4:0]   merge_uplink,
    input  logic [3:0]   merge_quality,
    output logic         merge_take,

    input  logic         age_enable,
    input  logic [15:0]  age_epoch,

    output logic         table_ready,
    output logic         merge_event,
    output logic         age_event,

    output logic         upd_valid,
    output logic [7:0]   upd_group,
    output logic [127:0] upd_row
);

    localparam logic [63:0] RESET_ROW_HALF = {16{4'd8}};

    logic         run;
    logic [7:0]   init_count;
    logic         age_slot;
    logic         age_request;
    logic [7:0]   age_group;
    logic         issue_valid;
    logic         issue_age;
    logic [7:0]   issue_group;

    logic         read_valid;
    logic         read_age;
    logic [7:0]   read_group;
    logic [4:0]   read_uplink;
    logic [3:0]   read_quality;
    logic         read_hit_one_ahead;
    logic         read_hit_two_ahead;
    logic         read_hit_three_ahead;
    logic         read_word_hit_one_ahead;
    logic         read_word_hit_two_ahead;
    logic         read_word_hit_three_ahead;
    logic         word_hit_one_ahead;
    logic         word_hit_two_ahead;
    logic         word_hit_three_ahead;

    logic         modify_valid;
    logic         modify_age;
    logic [7:0]   modify_group;
    logic [4:0]   modify_uplink;
    logic [3:0]   modify_quality;
    logic         modify_hit_one_ahead;
    logic         modify_word_hit_one_ahead;
    logic [127:0] modify_row;
    logic [127:0] modify_source;
    logic [127:0] modified_row;
    logic [63:0]  modify_word;
    logic [63:0]  modify_word_source;
    logic [31:0]  modify_refreshed;
    logic [63:0]  modified_word;

    logic         write_valid;
    logic [7:0]   write_group;
    logic [127:0] write_row;
    logic [63:0]  write_word;

    logic [127:0] written_row;
    logic [63:0]  written_word;

    logic [63:0]  read_data [4];
    logic [63:0]  refreshed_read_data;
    logic         refreshed_write;
    logic [127:0] macro_row;
    logic         init_active;
    logic         read_clock;
    logic         modify_clock;
    logic         write_clock;

    // write the reset quality into every row
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_count <= 8'd0;
        end else if (init_active) begin
            init_count <= init_count + 8'd1;
        end
    end

    assign init_active = !init_count[7];
    assign table_ready = init_count[7];

    // Run is registered here from its next-cycle terms, so that it starts beside the ager
    // and the issue logic: the table is ready next cycle once the count reaches 127, and
    // slices_ready_next is the value that the slices-ready register takes at this edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else begin
            run <= (init_count[7] || (init_count[6:0] == 7'h7F)) && slices_ready_next;
        end
    end

    // ager
    aps_ager u_ager (
        .clk         (clk),
        .rst_n       (rst_n),
        .run         (run),
        .age_enable  (age_enable),
        .age_epoch   (age_epoch),
        .age_slot    (age_slot),
        .age_request (age_request),
        .age_group   (age_group)
    );

    // issue one operation per cycle, merges outside the ager slot
    assign merge_take = run && merge_valid && !age_slot;
    assign issue_valid = merge_take || age_request;
    assign issue_age = age_slot;
    assign issue_group = age_slot ? age_group : merge_group;
    assign merge_event = merge_take;
    assign age_event = age_request;

    // Read stage
    // Forwarding is decided at issue against the operations one, two and three ahead.
    // The one ahead forwards at the modify stage, the other two into the read row.
    // Rows g and g + 128 share a refreshed word, so words forward on the 7-bit address.
    // A row hit is its word hit ANDed with bit 7 equality, so that the path from the ager's
    // slot select into these registers, one of the top's longest, gains a single AND2.
    assign word_hit_one_ahead = issue_valid && read_valid && (read_group[6:0] == issue_group[6:0]);
    assign word_hit_two_ahead = issue_valid && modify_valid && (modify_group[6:0] == issue_group[6:0]);
    assign word_hit_three_ahead = issue_valid && write_valid && (write_group[6:0] == issue_group[6:0]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_hit_one_ahead <= 1'b0;
            read_hit_two_ahead <= 1'b0;
            read_hit_three_ahead <= 1'b0;
            read_word_hit_one_ahead <= 1'b0;
            read_word_hit_two_ahead <= 1'b0;
            read_word_hit_three_ahead <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            read_hit_one_ahead <= word_hit_one_ahead && (read_group[7] == issue_group[7]);
            read_hit_two_ahead <= word_hit_two_ahead && (modify_group[7] == issue_group[7]);
            read_hit_three_ahead <= word_hit_three_ahead && (write_group[7] == issue_group[7]);
            read_word_hit_one_ahead <= word_hit_one_ahead;
            read_word_hit_two_ahead <= word_hit_two_ahead;
            read_word_hit_three_ahead <= word_hit_three_ahead;
        end
    end

    always_ff @(posedge clk) begin
        read_age <= issue_age;
        read_group <= issue_group;
        read_uplink <= merge_uplink;
        read_quality <= merge_quality;
    end

    // two banks by group bit 7, each a macro for uplinks 0-15 and one for 16-31
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic       bank_read;
        logic       bank_write;
        logic [6:0] bank_write_address;

        assign bank_read = issue_valid && (issue_group[7] == 1'(bank));
        assign bank_write = init_active || (write_valid && (write_group[7] == 1'(bank)));
        assign bank_write_address = init_active ? init_count[6:0] : write_group[6:0];

        for (genvar half = 0; half < 2; half++) begin : g_half
            aps_sram_128x64 u_table (
                .clk           (clk),
                .read_enable   (bank_read),
                .read_address  (issue_group[6:0]),
                .read_data     (read_data[2 * bank + half]),
                .write_enable  (bank_write),
                .write_address (bank_write_address),
                .write_data    (init_active ? RESET_ROW_HALF : write_row[64 * half +: 64])
            );
        end
    end

    // keep one refreshed bit per entry, row g in word g[6:0], half g[7]
    assign refreshed_write = init_active || write_valid;

    aps_sram_128x64 u_refreshed (
        .clk           (clk),
        .read_enable   (issue_valid),
        .read_address  (issue_group[6:0]),
        .read_data     (refreshed_read_data),
        .write_enable  (refreshed_write),
        .write_address (init_active ? init_count[6:0] : write_group[6:0]),
        .write_data    (init_active ? 64'd0 : write_word)
    );

    // gate the row and word registers by stage
    aps_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (!rst_n || read_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    aps_clock_gate u_modify_gate (
        .clk         (clk),
        .enable      (!rst_n || modify_valid),
        .test_enable (scan_en),
        .gated_clk   (modify_clock)
    );

    aps_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (!rst_n || write_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    // Modify stage
    assign macro_row = read_group[7] ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

    // A row written at this read's own edge reads as X from the macro, so the written copy replaces it.
    always_ff @(posedge read_clock) begin
        if (read_hit_two_ahead) begin
            modify_row <= write_row;
        end else if (read_hit_three_ahead) begin
            modify_row <= written_row;
        end else begin
            modify_row <= macro_row;
        end
    end

    // Like the row, a word written at this read's own edge reads as X, so the written copy replaces it.
    always_ff @(posedge read_clock) begin
        if (read_word_hit_two_ahead) begin
            modify_word <= write_word;
        end else if (read_word_hit_three_ahead) begin
            modify_word <= written_word;
        end else begin
            modify_word <= refreshed_read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            modify_valid <= 1'b0;
            modify_hit_one_ahead <= 1'b0;
            modify_word_hit_one_ahead <= 1'b0;
        end else begin
            modify_valid <= read_valid;
            modify_hit_one_ahead <= read_hit_one_ahead;
            modify_word_hit_one_ahead <= read_word_hit_one_ahead;
        end
    end

    always_ff @(posedge clk) begin
        modify_age <= read_age;
        modify_group <= read_group;
        modify_uplink <= read_uplink;
        modify_quality <= read_quality;
    end

    // take the row and word one ahead
    assign modify_source = modify_hit_one_ahead ? write_row : modify_row;
    assign modify_word_source = modify_word_hit_one_ahead ? write_word : modify_word;

    // pick the row's refreshed half
    assign modify_refreshed = modify_group[7] ? modify_word_source[63:32] : modify_word_source[31:0];

    // lower the qualities not refreshed, or replace one
    for (genvar uplink = 0; uplink < 32; uplink++) begin : g_uplink
        logic [3:0] quality;
        logic [3:0] lowered;
        logic       kept;

        assign quality = modify_source[4 * uplink +: 4];
        assign lowered = (quality == 4'd0) ? 4'd0 : quality - 4'd1;
        assign kept = modify_refreshed[uplink];

        always_comb begin
            if (modify_age) begin
                modified_row[4 * uplink +: 4] = kept ? quality : lowered;
            end else if (modify_uplink == 5'(uplink)) begin
                modified_row[4 * uplink +: 4] = modify_quality;
            end else begin
                modified_row[4 * uplink +: 4] = quality;
            end
        end
    end

    // clear the row's half on a visit, or set the merged bit
    for (genvar half = 0; half < 2; half++) begin : g_refreshed_half
        for (genvar uplink = 0; uplink < 32; uplink++) begin : g_refreshed_bit
            logic refreshed;
            logic own_row;

            assign refreshed = modify_word_source[32 * half + uplink];
            assign own_row = (modify_group[7] == 1'(half));

            always_comb begin
                if (!own_row) begin
                    modified_word[32 * half + uplink] = refreshed;
                end else if (modify_age) begin
                    modified_word[32 * half + uplink] = 1'b0;
                end else if (modify_uplink == 5'(uplink)) begin
                    modified_word[32 * half + uplink] = 1'b1;
                end else begin
                    modified_word[32 * half + uplink] = refreshed;
                end
            end
        end
    end

    // Write stage, also the broadcast
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= modify_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_group <= modify_group;
    end

    always_ff @(posedge modify_clock) begin
        write_row <= modified_row;
        write_word <= modified_word;
    end

    // keep the row and word written at the last edge
    always_ff @(posedge write_clock) begin
        written_row <= write_row;
        written_word <= write_word;
    end

    assign upd_valid = write_valid;
    assign upd_group = write_group;
    assign upd_row = write_row;

endmodule
