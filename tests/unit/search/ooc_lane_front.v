// Out-of-context harness: transform, node table and leaf locator of one lane
module ooc_lane_front (
    input  wire         clk,
    input  wire         rst,
    input  wire         copy,
    input  wire [3:0]   depth,
    input  wire         rotation_load,
    input  wire [161:0] rotation,
    input  wire [95:0]  translation,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [47:0]  in_point,
    input  wire [14:0]  in_query,
    input  wire         node_write,
    input  wire [9:0]   node_address,
    input  wire [17:0]  node_data,
    output wire         leaf_valid,
    input  wire         leaf_ready,
    output wire [47:0]  leaf_point,
    output wire         leaf_saturated,
    output wire [14:0]  leaf_query,
    output wire [9:0]   leaf_base,
    output wire [4:0]   leaf_rows
);

    wire        query_valid, query_ready, query_saturated;
    wire [47:0] query_point;
    wire [14:0] query_number;
    wire [9:0]  read_address;
    wire [17:0] read_data;

    lane_transform transform (
        .clk(clk), .rst(rst), .rotation_load(rotation_load), .rotation(rotation), .translation(translation),
        .in_valid(in_valid), .in_ready(in_ready), .in_point(in_point), .in_query(in_query),
        .out_valid(query_valid), .out_ready(query_ready), .out_point(query_point),
        .out_saturated(query_saturated), .out_query(query_number)
    );

    node_table nodes (
        .clk(clk), .read_address(read_address), .read_data(read_data),
        .write(node_write), .write_address(node_address), .write_data(node_data)
    );

    leaf_locator locator (
        .clk(clk), .rst(rst), .copy(copy), .depth(depth),
        .in_valid(query_valid), .in_ready(query_ready), .in_point(query_point),
        .in_saturated(query_saturated), .in_query(query_number),
        .node_address(read_address), .node_data(read_data),
        .out_valid(leaf_valid), .out_ready(leaf_ready), .out_point(leaf_point),
        .out_saturated(leaf_saturated), .out_query(leaf_query), .out_base(leaf_base), .out_rows(leaf_rows)
    );

endmodule
