// A wide value copied into another domain as a whole, one snapshot after another
module value_snapshot #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire [WIDTH-1:0] src_value,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg  [WIDTH-1:0] dst_value
);

    wire             snapshot_valid;
    wire [WIDTH-1:0] snapshot;

    cdc_bus #(.WIDTH(WIDTH)) crossing (
        .src_clk(src_clk), .src_rst(src_rst),
        .src_valid(1'b1), .src_data(src_value), .src_ready(),
        .dst_clk(dst_clk), .dst_rst(dst_rst),
        .dst_valid(snapshot_valid), .dst_data(snapshot), .dst_ready(1'b1)
    );

    always @(posedge dst_clk) begin
        if (dst_rst)
            dst_value <= {WIDTH{1'b0}};
        else if (snapshot_valid)
            dst_value <= snapshot;
    end

endmodule
