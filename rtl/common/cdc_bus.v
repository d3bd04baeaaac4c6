// Held bus across clock domains with a four-phase request and acknowledge.
// The source holds src_data from src_valid until src_done; the destination
// samples it only after the request has passed two flops, so the bus itself
// needs no synchronizer. Either reset returns both sides to idle.
module cdc_bus #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_ready,

    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data,
    input  wire             dst_ready
);

    reg             request;
    reg             acknowledge;
    reg             armed;
    reg [WIDTH-1:0] held;
    wire            ack_at_src;
    wire            dst_rst_at_src;
    wire            armed_at_src;

    sync_bits #(.WIDTH(1)) sync_ack (
        .clk(src_clk), .rst(src_rst), .in(acknowledge), .out(ack_at_src)
    );
    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_dst_rst (
        .clk(src_clk), .rst(1'b0), .in(dst_rst), .out(dst_rst_at_src)
    );

    sync_bits #(.WIDTH(1)) sync_armed (
        .clk(src_clk), .rst(src_rst), .in(armed), .out(armed_at_src)
    );

    // a new request waits until the destination has seen the line low since its
    // reset, or a fast source could raise it again before a slow destination looks
    assign src_ready = !request && !ack_at_src && !dst_rst_at_src && armed_at_src;

    always @(posedge src_clk) begin
        if (src_rst) begin
            request <= 1'b0;
        end else if (src_valid && src_ready) begin
            request <= 1'b1;
            held    <= src_data;
        end else if (request && (ack_at_src || dst_rst_at_src)) begin
            request <= 1'b0;
        end
    end

    // destination
    wire request_at_dst;

    sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_request (
        .clk(dst_clk), .rst(dst_rst), .in(request), .out(request_at_dst)
    );

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            acknowledge <= 1'b0;
            dst_valid   <= 1'b0;
            armed       <= 1'b0;
        end else begin
            if (!request_at_dst)
                armed <= 1'b1;

            if (armed && request_at_dst && !acknowledge && !dst_valid) begin
                dst_valid <= 1'b1;
                dst_data  <= held;
            end else if (dst_valid && dst_ready) begin
                dst_valid   <= 1'b0;
                acknowledge <= 1'b1;
            end else if (!request_at_dst) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
