// Core side of the ring handshake
module aps_ring_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [15:0] request_data,
    output logic        acknowledge,
    output logic        core_in_reset,

    output logic        access,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_data,
    input  logic [15:0] access_read_data,
    output logic [15:0] read_data
);

    logic request_seen;
    logic capture;
    logic read_wait;
    logic read_done;

    aps_sync u_request_sync (
        .clk      (clk),
        .async_in (request),
        .sync_out (request_seen)
    );

    // capture the held request once on the rising request
    assign capture = rst_n && request_seen && !access && !read_wait && !read_done && !acknowledge;

    // The ring side holds direction, address and data while its request is high,
    // so they are sampled here only after the request has passed the synchronizer.
    always_ff @(posedge clk) begin
        if (capture) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
        end
    end

    // access in the cycle after the capture
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access <= 1'b0;
        end else begin
            access <= capture;
        end
    end

    // register file read data follows the access by two cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_wait <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_wait <= access;
            read_done <= read_wait;
        end
    end

    // acknowledge after the read, until the request falls
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (read_done) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // hold the read data while acknowledged
    always_ff @(posedge clk) begin
        if (read_done) begin
            read_data <= access_read_data;
        end
    end

    // flag the core reset to the ring side
    always_ff @(posedge clk) begin
        core_in_reset <= !rst_n;
    end

endmodule
