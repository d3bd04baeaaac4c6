// Leaf locator: walks the split planes of the node table, one level a cycle
// on average. A level takes three cycles around a ring (address, table read,
// compare), so three queries share the ring and the table is read every
// cycle. A query that reaches its leaf before its turn to leave, or finds the
// output full, goes round again and rereads its leaf entry.
module leaf_locator (
    input  wire        clk,
    input  wire        rst,
    input  wire        copy,
    input  wire [3:0]  depth,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [47:0] in_point,
    input  wire        in_saturated,
    input  wire [14:0] in_query,

    output wire [9:0]  node_address,
    input  wire [17:0] node_data,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [47:0] out_point,
    output reg         out_saturated,
    output reg  [14:0] out_query,
    output reg  [9:0]  out_base,
    output reg  [4:0]  out_rows
);

    // slot = {valid, order[1:0], saturated, query[14:0], point[47:0], levels[3:0], heap[8:0]}
    localparam WIDTH = 80;

    reg [WIDTH-1:0] slot_a, slot_b, slot_c;
    reg [17:0]      node;
    reg [1:0]       order_in, order_out;

    assign node_address = {copy, slot_a[8:0]};

    // compare stage
    wire        c_valid     = slot_c[79];
    wire [1:0]  c_order     = slot_c[78:77];
    wire [63:0] c_payload   = slot_c[76:13];
    wire [47:0] c_point     = slot_c[60:13];
    wire [3:0]  c_levels    = slot_c[12:9];
    wire [7:0]  c_heap      = slot_c[7:0];

    wire [1:0]  dimension = node[17:16];
    wire [15:0] coord = dimension == 2'd0 ? c_point[47:32] :
                        dimension == 2'd1 ? c_point[31:16] : c_point[15:0];
    wire        go_left = $signed(coord) < $signed(node[15:0]);
    wire [8:0]  child = go_left ? {c_heap, 1'b1} : {c_heap + 8'd1, 1'b0};

    wire at_leaf = c_levels == 4'd0;
    wire leaving = c_valid && at_leaf && c_order == order_out && !out_valid;
    wire c_free  = !c_valid || leaving;

    assign in_ready = c_free;

    always @(posedge clk) begin
        if (rst) begin
            slot_a    <= {WIDTH{1'b0}};
            slot_b    <= {WIDTH{1'b0}};
            slot_c    <= {WIDTH{1'b0}};
            order_in  <= 2'd0;
            order_out <= 2'd0;
            out_valid <= 1'b0;
        end else begin
            if (c_free) begin
                slot_a <= {in_valid, order_in, in_saturated, in_query, in_point, depth, 9'd0};
                if (in_valid)
                    order_in <= order_in + 2'd1;
            end else if (at_leaf) begin
                slot_a <= slot_c;
            end else begin
                slot_a <= {1'b1, c_order, c_payload, c_levels - 4'd1, child};
            end
            slot_b <= slot_a;
            slot_c <= slot_b;

            if (leaving) begin
                out_valid <= 1'b1;
                order_out <= order_out + 2'd1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        node <= node_data;
        if (leaving) begin
            out_saturated <= slot_c[76];
            out_query     <= slot_c[75:61];
            out_point     <= c_point;
            out_base      <= node[9:0];
            out_rows      <= node[14:10];
        end
    end

endmodule
