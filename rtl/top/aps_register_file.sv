// Register file
module aps_register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [15:0] access_data,
    output logic [15:0] access_read_data,

    input  logic        table_ready,
    input  logic        slices_ready,
    input  logic        queue_empty,
    input  logic        queue_full,
    input  logic [1:0]  accepted_reports,
    input  logic [1:0]  dropped_reports,
    input  logic        merge_event,
    input  logic        age_event,
    input  logic [3:0]  decisions,

    output logic        age_enable,
    output logic [15:0] age_epoch,
    output logic [2:0]  smooth_k,
    output logic [83:0] thresholds,

    output logic        cfg_valid,
    output logic        cfg_all,
    output logic [1:0]  cfg_slice,
    output logic [5:0]  cfg_addr,
    output logic [15:0] cfg_data
);

    logic        write;
    logic        read;
    logic [1:0]  config_slice;
    logic        slice_write_all;
    logic        slice_write_one;
    logic        counter_clear [8];
    logic [31:0] counter [8];
    logic [15:0] copy_value [4][39];
    logic [15:0] copy_read [4];
    logic [15:0] own_read_data;
    logic [15:0] own_read;
    logic        copy_selected;
    logic [1:0]  copy_slice;
    logic [15:0] counter_half;
    logic [11:0] threshold_register [7];

    // The status-read select stays a named net for the respin's sticky flag.
    // verilator lint_off UNUSEDSIGNAL
    (* keep *) logic status_read;
    // verilator lint_on UNUSEDSIGNAL

    assign write = access && access_write;
    assign read = access && !access_write;
    assign status_read = read && (access_address == 8'h01);

    // top registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            age_enable <= 1'b1;
            age_epoch <= 16'h0100;
            smooth_k <= 3'd2;
            config_slice <= 2'd0;
        end else if (write) begin
            case (access_address) inside
                8'h02: age_enable <= access_data[0];
                8'h03: age_epoch <= access_data;
                8'h04: smooth_k <= access_data[2:0];
                8'h05: config_slice <= access_data[1:0];
                default: ;
            endcase
        end
    end

    // Each threshold has its own register and write decode. A loop over one
    // packed vector with a variable part-select lost the writes to thresholds
    // 1 to 6 in the netlist that Yosys reads, though the RTL simulated correctly.
    for (genvar index = 0; index < 7; index++) begin : g_threshold
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                threshold_register[index] <= 12'(512 * (index + 1));
            end else if (write && access_address == 8'(8 + index)) begin
                threshold_register[index] <= access_data[11:0];
            end
        end

        assign thresholds[12 * index +: 12] = threshold_register[index];
    end

    // status counters, cleared by a write to either half
    for (genvar index = 0; index < 8; index++) begin : g_clear
        assign counter_clear[index] = write && (access_address[7:4] == 4'h1) && (access_address[3:1] == 3'(index));
    end

    aps_status_counter #(
        .STEP_WIDTH (2)
    ) u_reports_accepted (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (counter_clear[0]),
        .step  (accepted_reports),
        .count (counter[0])
    );

    aps_status_counter #(
        .STEP_WIDTH (2)
    ) u_reports_dropped (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (counter_clear[1]),
        .step  (dropped_reports),
        .count (counter[1])
    );

    aps_status_counter u_reports_merged (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (counter_clear[2]),
        .step  (merge_event),
        .count (counter[2])
    );

    aps_status_counter u_rows_aged (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (counter_clear[3]),
        .step  (age_event),
        .count (counter[3])
    );

    for (genvar slice = 0; slice < 4; slice++) begin : g_decisions
        logic decision_q;
        logic clear_q;

        // The decision comes from a slice up to 300 um away, so it is registered before the count,
        // and the clear is delayed with it to keep a clear in the decision's cycle winning.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                decision_q <= 1'b0;
                clear_q <= 1'b0;
            end else begin
                decision_q <= decisions[slice];
                clear_q <= counter_clear[4 + slice];
            end
        end

        aps_status_counter u_decisions (
            .clk   (clk),
            .rst_n (rst_n),
            .clear (clear_q),
            .step  (decision_q),
            .count (counter[4 + slice])
        );
    end

    // copies of the slice registers
    assign slice_write_all = write && (access_address[7:6] == 2'b01);
    assign slice_write_one = write && (access_address[7:6] == 2'b10);

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        aps_config_copy u_config (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .write_enable   (slice_write_all || (slice_write_one && (config_slice == 2'(slice)))),
            .write_address  (access_address[5:0]),
            .write_data     (access_data),
            .register_value (copy_value[slice])
        );
    end

    // Reads take three cycles, because the copies are spread over the top's column.
    // Each copy first registers its own one-hot select, then its AND-OR mux, and the
    // slice is chosen in the last cycle. The address is held for the whole access.
    for (genvar slice = 0; slice < 4; slice++) begin : g_copy_read
        logic [38:0] select;
        logic [15:0] selected;

        (* keep *)
        always_ff @(posedge clk) begin
            for (int address = 0; address < 39; address++) begin
                select[address] <= access_address[5:0] == 6'(address);
            end
        end

        always_comb begin
            selected = 16'd0;
            for (int address = 0; address < 39; address++) begin
                selected = selected | (copy_value[slice][address] & {16{select[address]}});
            end
        end

        always_ff @(posedge clk) begin
            copy_read[slice] <= selected;
        end
    end

    always_ff @(posedge clk) begin
        own_read <= own_read_data;
        copy_selected <= access_address[7:6] == 2'b01 || access_address[7:6] == 2'b10;
        copy_slice <= config_slice;
    end

    assign access_read_data = copy_selected ? copy_read[copy_slice] : own_read;

    // forward slice writes to the slices
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= slice_write_all || slice_write_one;
        end
    end

    always_ff @(posedge clk) begin
        if (slice_write_all || slice_write_one) begin
            cfg_all <= slice_write_all;
            cfg_slice <= config_slice;
            cfg_addr <= access_address[5:0];
            cfg_data <= access_data;
        end
    end

    // read mux
    assign counter_half = access_address[0] ? counter[access_address[3:1]][31:16] : counter[access_address[3:1]][15:0];

    always_comb begin
        case (access_address) inside
            8'h00: own_read_data = 16'hA957;
            8'h01: own_read_data = {13'd0, queue_full, queue_empty, table_ready && slices_ready};
            8'h02: own_read_data = {15'd0, age_enable};
            8'h03: own_read_data = age_epoch;
            8'h04: own_read_data = {13'd0, smooth_k};
            8'h05: own_read_data = {14'd0, config_slice};
            [8'h08:8'h0E]: own_read_data = {4'd0, threshold_register[access_address[2:0]]};
            [8'h10:8'h1F]: own_read_data = counter_half;
            default: own_read_data = 16'd0;
        endcase
    end

endmodule
