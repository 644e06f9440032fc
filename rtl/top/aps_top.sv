// Adaptive path selector top
module aps_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [20:0]  scan_in,
    output logic [20:0]  scan_out,

    input  logic [1:0]   rpt_valid,
    input  logic [63:0]  rpt_data,

    input  logic         tm_depth_valid,
    input  logic [383:0] tm_depth,

    input  logic         s0_desc_valid,
    input  logic [95:0]  s0_desc_data,
    output logic         s0_desc_ready,
    output logic         s0_dec_valid,
    output logic [15:0]  s0_dec_tag,
    output logic [4:0]   s0_dec_uplink,

    input  logic         s1_desc_valid,
    input  logic [95:0]  s1_desc_data,
    output logic         s1_desc_ready,
    output logic         s1_dec_valid,
    output logic [15:0]  s1_dec_tag,
    output logic [4:0]   s1_dec_uplink,

    input  logic         s2_desc_valid,
    input  logic [95:0]  s2_desc_data,
    output logic         s2_desc_ready,
    output logic         s2_dec_valid,
    output logic [15:0]  s2_dec_tag,
    output logic [4:0]   s2_dec_uplink,

    input  logic         s3_desc_valid,
    input  logic [95:0]  s3_desc_data,
    output logic         s3_desc_ready,
    output logic         s3_dec_valid,
    output logic [15:0]  s3_dec_tag,
    output logic [4:0]   s3_dec_uplink
);

    logic         core_rst_n;
    logic         ring_node_rst_n;
    logic [3:0]   slice_rst_n;
    logic         slices_ready;
    logic         all_slices_ready;
    logic [3:0]   desc_ready;
    logic [3:0]   dec_valid;

    logic         merge_valid;
    logic [7:0]   merge_group;
    logic [4:0]   merge_uplink;
    logic [3:0]   merge_quality;
    logic         merge_take;
    logic         queue_empty;
    logic         queue_full;
    logic [1:0]   accepted_reports;
    logic [1:0]   dropped_reports;
    logic         table_ready;
    logic         merge_event;
    logic         age_event;

    logic         upd_valid;
    logic [7:0]   upd_group;
    logic [127:0] upd_row;
    logic [95:0]  lvl_level;

    logic [15:0]  scan_pipeline_in;
    logic [15:0]  scan_pipeline_out;
    logic [15:0]  slice_scan_out;

    logic         age_enable;
    logic [15:0]  age_epoch;
    logic [2:0]   smooth_k;
    logic [83:0]  thresholds;
    logic         cfg_valid;
    logic         cfg_all;
    logic [1:0]   cfg_slice;
    logic [5:0]   cfg_addr;
    logic [15:0]  cfg_data;

    logic         request;
    logic         request_write;
    logic [7:0]   request_address;
    logic [15:0]  request_data;
    logic         acknowledge;
    logic         core_in_reset;
    logic         access;
    logic         access_write;
    logic [7:0]   access_address;
    logic [15:0]  access_data;
    logic [15:0]  access_read_data;
    logic [15:0]  read_data;

    // synchronize the resets
    aps_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    aps_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .rst_n       (ring_node_rst_n)
    );

    // register the reset of each slice
    always_ff @(posedge clk) begin
        slice_rst_n <= {4{core_rst_n}};
    end

    // start table work once every slice is ready
    assign desc_ready = {s3_desc_ready, s2_desc_ready, s1_desc_ready, s0_desc_ready};
    assign dec_valid = {s3_dec_valid, s2_dec_valid, s1_dec_valid, s0_dec_valid};

    assign all_slices_ready = &desc_ready;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            slices_ready <= 1'b0;
        end else begin
            slices_ready <= all_slices_ready;
        end
    end

    // reports and master table
    aps_report_queue u_report_queue (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .rpt_valid        (rpt_valid),
        .rpt_data         (rpt_data),
        .merge_valid      (merge_valid),
        .merge_group      (merge_group),
        .merge_uplink     (merge_uplink),
        .merge_quality    (merge_quality),
        .merge_take       (merge_take),
        .queue_empty      (queue_empty),
        .queue_full       (queue_full),
        .accepted_reports (accepted_reports),
        .dropped_reports  (dropped_reports)
    );

    aps_master_table u_master_table (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .slices_ready_next (all_slices_ready),
        .merge_valid   (merge_valid),
        .merge_group   (merge_group),
        .merge_uplink  (merge_uplink),
        .merge_quality (merge_quality),
        .merge_take    (merge_take),
        .age_enable    (age_enable),
        .age_epoch     (age_epoch),
        .table_ready   (table_ready),
        .merge_event   (merge_event),
        .age_event     (age_event),
        .upd_valid     (upd_valid),
        .upd_group     (upd_group),
        .upd_row       (upd_row)
    );

    // queue levels
    aps_queue_level u_queue_level (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .tm_depth_valid (tm_depth_valid),
        .tm_depth       (tm_depth),
        .smooth_k       (smooth_k),
        .thresholds     (thresholds),
        .lvl_level      (lvl_level)
    );

    // register ring
    aps_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .rst_n           (ring_node_rst_n),
        .in_valid        (ring_in_valid),
        .in_data         (ring_in_data),
        .out_valid       (ring_out_valid),
        .out_data        (ring_out_data),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .core_in_reset   (core_in_reset),
        .read_data       (read_data)
    );

    aps_ring_port u_ring_port (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .core_in_reset    (core_in_reset),
        .access           (access),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_data      (access_data),
        .access_read_data (access_read_data),
        .read_data        (read_data)
    );

    aps_register_file u_register_file (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .access           (access),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_data      (access_data),
        .access_read_data (access_read_data),
        .table_ready      (table_ready),
        .slices_ready     (slices_ready),
        .queue_empty      (queue_empty),
        .queue_full       (queue_full),
        .accepted_reports (accepted_reports),
        .dropped_reports  (dropped_reports),
        .merge_event      (merge_event),
        .age_event        (age_event),
        .decisions        (dec_valid),
        .age_enable       (age_enable),
        .age_epoch        (age_epoch),
        .smooth_k         (smooth_k),
        .thresholds       (thresholds),
        .cfg_valid        (cfg_valid),
        .cfg_all          (cfg_all),
        .cfg_slice        (cfg_slice),
        .cfg_addr         (cfg_addr),
        .cfg_data         (cfg_data)
    );

    // slices
    aps_slice u_slice0 (
        .clk        (clk),
        .rst_n      (slice_rst_n[0]),
        .slice_id   (2'd0),
        .desc_valid (s0_desc_valid),
        .desc_data  (s0_desc_data),
        .desc_ready (s0_desc_ready),
        .dec_valid  (s0_dec_valid),
        .dec_tag    (s0_dec_tag),
        .dec_uplink (s0_dec_uplink),
        .upd_valid  (upd_valid),
        .upd_group  (upd_group),
        .upd_row    (upd_row),
        .lvl_level  (lvl_level),
        .cfg_valid  (cfg_valid),
        .cfg_all    (cfg_all),
        .cfg_slice  (cfg_slice),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .scan_in    (scan_pipeline_in[3:0]),
        .scan_out   (slice_scan_out[3:0])
    );

    aps_slice u_slice1 (
        .clk        (clk),
        .rst_n      (slice_rst_n[1]),
        .slice_id   (2'd1),
        .desc_valid (s1_desc_valid),
        .desc_data  (s1_desc_data),
        .desc_ready (s1_desc_ready),
        .dec_valid  (s1_dec_valid),
        .dec_tag    (s1_dec_tag),
        .dec_uplink (s1_dec_uplink),
        .upd_valid  (upd_valid),
        .upd_group  (upd_group),
        .upd_row    (upd_row),
        .lvl_level  (lvl_level),
        .cfg_valid  (cfg_valid),
        .cfg_all    (cfg_all),
        .cfg_slice  (cfg_slice),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .scan_in    (scan_pipeline_in[7:4]),
        .scan_out   (slice_scan_out[7:4])
    );

    aps_slice u_slice2 (
        .clk        (clk),
        .rst_n      (slice_rst_n[2]),
        .slice_id   (2'd2),
        .desc_valid (s2_desc_valid),
        .desc_data  (s2_desc_data),
        .desc_ready (s2_desc_ready),
        .dec_valid  (s2_dec_valid),
        .dec_tag    (s2_dec_tag),
        .dec_uplink (s2_dec_uplink),
        .upd_valid  (upd_valid),
        .upd_group  (upd_group),
        .upd_row    (upd_row),
        .lvl_level  (lvl_level),
        .cfg_valid  (cfg_valid),
        .cfg_all    (cfg_all),
        .cfg_slice  (cfg_slice),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .scan_in    (scan_pipeline_in[11:8]),
        .scan_out   (slice_scan_out[11:8])
    );

    aps_slice u_slice3 (
        .clk        (clk),
        .rst_n      (slice_rst_n[3]),
        .slice_id   (2'd3),
        .desc_valid (s3_desc_valid),
        .desc_data  (s3_desc_data),
        .desc_ready (s3_desc_ready),
        .dec_valid  (s3_dec_valid),
        .dec_tag    (s3_dec_tag),
        .dec_uplink (s3_dec_uplink),
        .upd_valid  (upd_valid),
        .upd_group  (upd_group),
        .upd_row    (upd_row),
        .lvl_level  (lvl_level),
        .cfg_valid  (cfg_valid),
        .cfg_all    (cfg_all),
        .cfg_slice  (cfg_slice),
        .cfg_addr   (cfg_addr),
        .cfg_data   (cfg_data),
        .scan_en    (scan_en),
        .scan_in    (scan_pipeline_in[15:12]),
        .scan_out   (slice_scan_out[15:12])
    );

    // Each slice chain passes a register beside each of its two ports in the top's column, so
    // that the wire of up to 300 um between a west-edge scan port and a slice has a cycle of its
    // own: within the port budget of the func mode it missed setup at SS. The flow makes these
    // registers scan flops with D and SI on one net, so that they pass the chain on in every mode.
    always_ff @(posedge clk) begin
        scan_pipeline_in <= scan_in[15:0];
        scan_pipeline_out <= slice_scan_out;
    end

    assign scan_out[15:0] = scan_pipeline_out;

    // The flow stitches the top's own chains, so their ports are tied here.
    assign scan_out[20:16] = 5'd0;

    // verilator lint_off UNUSEDSIGNAL
    logic [4:0] top_scan_in;
    // verilator lint_on UNUSEDSIGNAL
    assign top_scan_in = scan_in[20:16];

endmodule
